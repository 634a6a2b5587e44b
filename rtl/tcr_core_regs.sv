module tcr_core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        mode_error,
  input  logic        nonfinite,
  input  logic [1:0]  replay_count,
  input  logic        sent,
  input  logic        stall,
  input  logic        idle,
  input  logic        wq_empty,
  output logic        cfg_valid,
  output logic        cfg_seamless,
  output logic [7:0]  cfg_lod_offset,
  input  logic        x_prst,
  input  logic        x_cfg_req,
  input  logic        x_cfg_seamless,
  input  logic [7:0]  x_cfg_lod_offset,
  input  logic [1:0]  x_cfg_clear,
  output logic        x_cfg_ack,
  output logic        x_cfg_need,
  input  logic        x_snap_req,
  output logic        x_snap_ack,
  output logic        x_snap_idle,
  output logic        x_snap_wq_empty,
  output logic [1:0]  x_snap_err,
  output logic [31:0] x_snap_quads,
  output logic [31:0] x_snap_replays,
  output logic [31:0] x_snap_stalls,
  output logic        x_core_down,
  input  logic        x_core_down_ack
);

  logic        apb_in_reset;
  logic        down_ack_seen;
  logic        unreported;
  logic        req_clean;
  logic        cfg_req_seen;
  logic        snap_req_seen;
  logic        cfg_take;
  logic        snap_take;
  logic        sent_q;
  logic        stall_q;
  logic [1:0]  err;
  logic [31:0] quads;
  logic [31:0] replays;
  logic [31:0] stalls;
  logic        cfg_clk;
  logic        quads_clk;
  logic        replays_clk;
  logic        stalls_clk;
  logic        snap_clk;

  // synchronizers
  tcr_sync u_prst_sync (
    .clk(clk),
    .d(x_prst),
    .q(apb_in_reset)
  );

  tcr_sync u_down_ack_sync (
    .clk(clk),
    .d(x_core_down_ack),
    .q(down_ack_seen)
  );

  tcr_sync u_cfg_req_sync (
    .clk(clk),
    .d(x_cfg_req),
    .q(cfg_req_seen)
  );

  tcr_sync u_snap_req_sync (
    .clk(clk),
    .d(x_snap_req),
    .q(snap_req_seen)
  );

  // configuration receive
  assign cfg_take = cfg_req_seen & ~x_cfg_ack & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_cfg_ack <= 1'b0;
    end else begin
      x_cfg_ack <= cfg_req_seen;
    end
  end

  tcr_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_take | rst),
    .test_enable(test_mode),
    .gclk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_seamless <= 1'b1;
      cfg_lod_offset <= 8'd0;
    end else if (cfg_take) begin
      cfg_seamless <= x_cfg_seamless;
      cfg_lod_offset <= x_cfg_lod_offset;
    end
  end

  // reset report
  // x_core_down is raised by a core reset and held until the APB side has acknowledged
  // it and the reset has ended. A new report waits for the acknowledge to return to 0,
  // so the APB side sees every reset, however short.
  always_ff @(posedge clk) begin
    if (x_core_down) begin
      x_core_down <= rst | ~down_ack_seen;
    end else begin
      x_core_down <= (rst | unreported) & ~down_ack_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unreported <= 1'b1;
    end else if (x_core_down) begin
      unreported <= 1'b0;
    end
  end

  // A request that was already raised while the core was down or the APB side was in
  // reset may carry a value older than a write that completed at once. Only a request
  // seen rising after both have ended can make the configuration valid.
  always_ff @(posedge clk) begin
    if (rst | x_core_down | unreported | apb_in_reset) begin
      req_clean <= 1'b0;
    end else if (~cfg_req_seen) begin
      req_clean <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (apb_in_reset | x_core_down | unreported) begin
      cfg_valid <= 1'b0;
    end else if (cfg_take & req_clean) begin
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_cfg_need <= 1'b1;
    end else if (cfg_take & req_clean & ~x_core_down & ~unreported) begin
      x_cfg_need <= 1'b0;
    end
  end

  // error flags
  always_ff @(posedge clk) begin
    if (rst) begin
      err <= 2'b00;
    end else if (cfg_take) begin
      err <= (err & ~x_cfg_clear) | {nonfinite, mode_error};
    end else begin
      err <= err | {nonfinite, mode_error};
    end
  end

  // counters
  // sent and stall follow res_ready within the cycle, so they are registered first.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      sent_q <= sent;
      stall_q <= stall;
    end
  end

  // Each counter clocks only when it counts. The registers of this unit keep their load
  // conditions, because test_mode opens every gate and they must hold their values
  // through it.
  tcr_clock_gate u_quads_gate (
    .clk(clk),
    .enable(sent_q | rst),
    .test_enable(test_mode),
    .gclk(quads_clk)
  );

  always_ff @(posedge quads_clk) begin
    if (rst) begin
      quads <= 32'd0;
    end else begin
      quads <= quads + {31'd0, sent_q};
    end
  end

  tcr_clock_gate u_replays_gate (
    .clk(clk),
    .enable((replay_count != 2'd0) | rst),
    .test_enable(test_mode),
    .gclk(replays_clk)
  );

  always_ff @(posedge replays_clk) begin
    if (rst) begin
      replays <= 32'd0;
    end else begin
      replays <= replays + {30'd0, replay_count};
    end
  end

  tcr_clock_gate u_stalls_gate (
    .clk(clk),
    .enable(stall_q | rst),
    .test_enable(test_mode),
    .gclk(stalls_clk)
  );

  always_ff @(posedge stalls_clk) begin
    if (rst) begin
      stalls <= 32'd0;
    end else begin
      stalls <= stalls + {31'd0, stall_q};
    end
  end

  // snapshot
  // The held copy has no reset, so a core reset cannot change it while the APB side
  // reads it. No take or acknowledge is made while the reset is reported, because the
  // APB side can still load on an acknowledge from before the reset, and a request
  // still seen after a short reset would otherwise be taken again just before that load.
  assign snap_take = snap_req_seen & ~x_snap_ack & ~x_core_down & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_snap_ack <= 1'b0;
    end else begin
      x_snap_ack <= snap_req_seen & ~x_core_down;
    end
  end

  tcr_clock_gate u_snap_gate (
    .clk(clk),
    .enable(snap_take),
    .test_enable(test_mode),
    .gclk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (snap_take) begin
      x_snap_idle <= idle;
      x_snap_wq_empty <= wq_empty;
      x_snap_err <= err;
      x_snap_quads <= quads;
      x_snap_replays <= replays;
      x_snap_stalls <= stalls;
    end
  end

endmodule
