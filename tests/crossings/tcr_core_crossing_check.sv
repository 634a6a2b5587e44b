module tcr_core_crossing_check (
  input logic        clk,
  input logic        rst,
  input logic        cfg_req_seen,
  input logic        snap_req_seen,
  input logic        down_ack_seen,
  input logic        cfg_take,
  input logic        snap_take,
  input logic        x_cfg_seamless,
  input logic [7:0]  x_cfg_lod_offset,
  input logic [1:0]  x_cfg_clear,
  input logic        x_cfg_ack,
  input logic        x_snap_ack,
  input logic        x_snap_idle,
  input logic        x_snap_wq_empty,
  input logic [1:0]  x_snap_err,
  input logic [31:0] x_snap_quads,
  input logic [31:0] x_snap_replays,
  input logic [31:0] x_snap_stalls,
  input logic        x_core_down
);

  logic [99:0] snapshot;
  logic [10:0] config_word;
  int          config_takes = 0;
  int          snapshot_takes = 0;
  int          held_edges = 0;

  assign snapshot = {x_snap_idle, x_snap_wq_empty, x_snap_err, x_snap_quads, x_snap_replays, x_snap_stalls};
  assign config_word = {x_cfg_seamless, x_cfg_lod_offset, x_cfg_clear};

  default clocking @(posedge clk);
  endclocking

  // held data
  // The APB side loads the snapshot without a synchronizer, so the copy must stay put
  // from the edge after the take until the acknowledge falls.
  snapshot_held: assert property (x_snap_ack |=> $stable(snapshot))
    else $error("crossing snapshot_held: x_snap_* changed while x_snap_ack was high, now idle %b wq_empty %b err %b quads %0d replays %0d stalls %0d",
                x_snap_idle, x_snap_wq_empty, x_snap_err, x_snap_quads, x_snap_replays, x_snap_stalls);

  // cfg_req_seen is high at the take and at the edge after it, so this covers one core
  // period on each side of the take.
  config_steady: assert property (cfg_req_seen |-> $stable(config_word))
    else $error("crossing config_steady: x_cfg_* changed in the core period before an edge with cfg_req_seen high, now seamless %b lod_offset %h clear %b",
                x_cfg_seamless, x_cfg_lod_offset, x_cfg_clear);

  // one take per request
  // A core reset clears the acknowledge, so a request that is still seen after the reset
  // is taken again.
  config_taken_once: assert property (cfg_take |=> !cfg_take until (!cfg_req_seen || rst))
    else $error("crossing config_taken_once: x_cfg_* taken again for a request already acknowledged");

  snapshot_taken_once: assert property (snap_take |=> !snap_take until (!snap_req_seen || rst))
    else $error("crossing snapshot_taken_once: x_snap_* taken again for a request already acknowledged");

  // handshake levels
  cfg_ack_held: assert property (x_cfg_ack && cfg_req_seen && !rst |=> x_cfg_ack)
    else $error("crossing cfg_ack_held: x_cfg_ack fell while the request was still seen");

  cfg_ack_waits: assert property (!x_cfg_ack && !cfg_req_seen |=> !x_cfg_ack)
    else $error("crossing cfg_ack_waits: x_cfg_ack rose without a request seen");

  snap_ack_held: assert property (x_snap_ack && snap_req_seen && !rst |=> x_snap_ack)
    else $error("crossing snap_ack_held: x_snap_ack fell while the request was still seen");

  snap_ack_waits: assert property (!x_snap_ack && !snap_req_seen |=> !x_snap_ack)
    else $error("crossing snap_ack_waits: x_snap_ack rose without a request seen");

  snap_ack_taken: assert property (!x_snap_ack && !snap_take |=> !x_snap_ack)
    else $error("crossing snap_ack_taken: x_snap_ack rose without a take");

  core_down_held: assert property (x_core_down && !down_ack_seen |=> x_core_down)
    else $error("crossing core_down_held: x_core_down fell before its acknowledge was seen");

  core_down_waits: assert property (!x_core_down && down_ack_seen |=> !x_core_down)
    else $error("crossing core_down_waits: x_core_down rose while the previous acknowledge was still seen");

  // activity
  always @(posedge clk) begin
    if (cfg_take === 1'b1) config_takes++;
    if (snap_take === 1'b1) snapshot_takes++;
    if (x_snap_ack === 1'b1) held_edges++;
  end

  final begin
    $display("crossings core: %0d configuration takes, %0d snapshot takes, %0d edges with the snapshot held",
             config_takes, snapshot_takes, held_edges);
  end

endmodule
