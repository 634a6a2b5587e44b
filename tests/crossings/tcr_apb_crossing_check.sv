module tcr_apb_crossing_check (
  input logic        pclk,
  input logic        prst,
  input logic        core_in_reset,
  input logic        cfg_ack_seen,
  input logic        snap_ack_seen,
  input logic        snapshot_load,
  input logic        x_cfg_req,
  input logic        x_cfg_seamless,
  input logic [7:0]  x_cfg_lod_offset,
  input logic [1:0]  x_cfg_clear,
  input logic        x_snap_req,
  input logic        x_snap_ack,
  input logic        x_snap_idle,
  input logic        x_snap_wq_empty,
  input logic [1:0]  x_snap_err,
  input logic [31:0] x_snap_quads,
  input logic [31:0] x_snap_replays,
  input logic [31:0] x_snap_stalls,
  input logic        x_core_down,
  input logic        x_core_down_ack
);

  logic [99:0] snapshot;
  logic [10:0] config_word;
  logic        acknowledged = 1'b0;
  logic        reset_reported = 1'b0;
  int          snapshot_loads = 0;
  int          reported_loads = 0;
  int          config_sends = 0;

  assign snapshot = {x_snap_idle, x_snap_wq_empty, x_snap_err, x_snap_quads, x_snap_replays, x_snap_stalls};
  assign config_word = {x_cfg_seamless, x_cfg_lod_offset, x_cfg_clear};

  default clocking @(posedge pclk);
  endclocking

  // held data
  config_held: assert property (x_cfg_req || cfg_ack_seen |=> $stable(config_word))
    else $error("crossing config_held: x_cfg_* changed while x_cfg_req or cfg_ack_seen was high, now seamless %b lod_offset %h clear %b",
                x_cfg_seamless, x_cfg_lod_offset, x_cfg_clear);

  // acknowledged marks a take for the present request with no core reset reported since
  // the request rose. The core side holds each rise of x_snap_ack to a take.
  always @(posedge pclk) begin
    if (x_snap_req !== 1'b1) begin
      acknowledged <= 1'b0;
      reset_reported <= 1'b0;
    end
  end

  always @(posedge x_core_down) begin
    if (x_snap_req === 1'b1) reset_reported <= 1'b1;
  end

  always @(posedge x_snap_ack) begin
    acknowledged <= x_snap_req === 1'b1 && !reset_reported && x_core_down !== 1'b1;
  end

  // A core reset clears x_snap_ack while this side may still see the acknowledge, so
  // x_snap_ack must be high at the load only while no reset is reported.
  snapshot_acknowledged: assert property (snapshot_load |-> acknowledged && (x_snap_ack || x_core_down))
    else $error("crossing snapshot_acknowledged: snapshot loaded into apb_prdata with x_snap_ack %b, x_core_down %b and %s take since the request rose",
                x_snap_ack, x_core_down, acknowledged ? "a" : "no clean");

  snapshot_steady: assert property (snapshot_load |-> $stable(snapshot))
    else $error("crossing snapshot_steady: x_snap_* changed in the pclk period before the load, now idle %b wq_empty %b err %b quads %0d replays %0d stalls %0d",
                x_snap_idle, x_snap_wq_empty, x_snap_err, x_snap_quads, x_snap_replays, x_snap_stalls);

  // handshake levels
  cfg_req_held: assert property (x_cfg_req && !cfg_ack_seen && !prst |=> x_cfg_req)
    else $error("crossing cfg_req_held: x_cfg_req fell before its acknowledge was seen");

  cfg_req_waits: assert property (!x_cfg_req && cfg_ack_seen |=> !x_cfg_req)
    else $error("crossing cfg_req_waits: x_cfg_req rose while the previous acknowledge was still seen");

  snap_req_held: assert property (x_snap_req && !snap_ack_seen && !core_in_reset && !prst |=> x_snap_req)
    else $error("crossing snap_req_held: x_snap_req fell before its acknowledge was seen");

  snap_req_waits: assert property (!x_snap_req && snap_ack_seen |=> !x_snap_req)
    else $error("crossing snap_req_waits: x_snap_req rose while the previous acknowledge was still seen");

  core_down_ack_held: assert property (x_core_down_ack && core_in_reset && !prst |=> x_core_down_ack)
    else $error("crossing core_down_ack_held: x_core_down_ack fell while x_core_down was still seen");

  core_down_ack_waits: assert property (!x_core_down_ack && !core_in_reset |=> !x_core_down_ack)
    else $error("crossing core_down_ack_waits: x_core_down_ack rose without x_core_down seen");

  // activity
  always @(posedge pclk) begin
    if (snapshot_load === 1'b1) snapshot_loads++;
    if (snapshot_load === 1'b1 && x_core_down === 1'b1) reported_loads++;
    if (x_cfg_req === 1'b1 && cfg_ack_seen === 1'b1) config_sends++;
  end

  final begin
    $display("crossings apb: %0d snapshot loads, %0d of them with a core reset reported, %0d configuration sends",
             snapshot_loads, reported_loads, config_sends);
  end

endmodule
