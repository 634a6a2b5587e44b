module tcr_apb_regs (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        x_prst,
  output logic        x_cfg_req,
  output logic        x_cfg_seamless,
  output logic [7:0]  x_cfg_lod_offset,
  output logic [1:0]  x_cfg_clear,
  input  logic        x_cfg_ack,
  input  logic        x_cfg_need,
  output logic        x_snap_req,
  input  logic        x_snap_ack,
  input  logic        x_snap_idle,
  input  logic        x_snap_wq_empty,
  input  logic [1:0]  x_snap_err,
  input  logic [31:0] x_snap_quads,
  input  logic [31:0] x_snap_replays,
  input  logic [31:0] x_snap_stalls,
  input  logic        x_core_down,
  output logic        x_core_down_ack
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_ERR = 10'd3;
  localparam logic [9:0] WORD_QUADS = 10'd4;
  localparam logic [9:0] WORD_REPLAYS = 10'd5;
  localparam logic [9:0] WORD_STALLS = 10'd6;

  localparam logic [31:0] ID_VALUE = 32'h5443_5201;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0004;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SEND,
    ACCESS_SNAPSHOT
  } access_state_t;

  access_state_t state;
  logic          pready_q;
  logic          core_in_reset;
  logic          cfg_ack_seen;
  logic          cfg_need_seen;
  logic          snap_ack_seen;
  logic [9:0]    word;
  logic          access_start;
  logic          unmapped;
  logic          core_word;
  logic [1:0]    clear_mask;
  logic          ctrl_write;
  logic          err_write;
  logic          ctrl_seamless;
  logic [7:0]    ctrl_lod_offset;
  logic          send_pending;
  logic [1:0]    clear_pending;
  logic          send_start;
  logic          send_done;
  logic          send_covers;
  logic          snap_done;
  logic          complete;
  logic          complete_error;
  logic [31:0]   complete_data;
  logic [31:0]   snap_word;
  logic [31:0]   ctrl_value;

  assign x_prst = prst;
  assign apb_pready = pready_q & ~prst;

  // synchronizers
  tcr_sync u_core_down_sync (
    .clk(pclk),
    .d(x_core_down),
    .q(core_in_reset)
  );

  tcr_sync u_cfg_ack_sync (
    .clk(pclk),
    .d(x_cfg_ack),
    .q(cfg_ack_seen)
  );

  tcr_sync u_cfg_need_sync (
    .clk(pclk),
    .d(x_cfg_need),
    .q(cfg_need_seen)
  );

  tcr_sync u_snap_ack_sync (
    .clk(pclk),
    .d(x_snap_ack),
    .q(snap_ack_seen)
  );

  // decode
  assign word = apb_paddr[11:2];
  assign access_start = (state == ACCESS_IDLE) & apb_psel & apb_penable & ~pready_q;
  assign unmapped = word > WORD_STALLS;
  assign core_word = (word == WORD_STATUS) | (word == WORD_ERR) | (word == WORD_QUADS) | (word == WORD_REPLAYS) | (word == WORD_STALLS);
  assign clear_mask = apb_pwdata[1:0] & {2{apb_pstrb[0]}};
  assign ctrl_write = access_start & apb_pwrite & (word == WORD_CTRL);
  assign err_write = access_start & apb_pwrite & (word == WORD_ERR) & ~core_in_reset;
  assign ctrl_value = {16'd0, ctrl_lod_offset, 7'd0, ctrl_seamless};

  // control register
  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_seamless <= 1'b1;
      ctrl_lod_offset <= 8'd0;
    end else if (ctrl_write) begin
      if (apb_pstrb[0]) begin
        ctrl_seamless <= apb_pwdata[0];
      end
      if (apb_pstrb[1]) begin
        ctrl_lod_offset <= apb_pwdata[15:8];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      x_core_down_ack <= 1'b0;
    end else begin
      x_core_down_ack <= core_in_reset;
    end
  end

  // configuration send
  // A send carries the control register and the pending error clear. It starts after
  // a write, after this side's reset, or while the core asks, once the previous
  // acknowledge has returned to 0. None starts while the core is seen down, because
  // writes then complete at once and the core must take them from a later send.
  assign send_start = ~x_cfg_req & ~cfg_ack_seen & ~core_in_reset & (send_pending | cfg_need_seen);
  assign send_done = x_cfg_req & cfg_ack_seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      x_cfg_req <= 1'b0;
    end else if (send_start) begin
      x_cfg_req <= 1'b1;
    end else if (send_done) begin
      x_cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (send_start) begin
      x_cfg_seamless <= ctrl_seamless;
      x_cfg_lod_offset <= ctrl_lod_offset;
      x_cfg_clear <= clear_pending;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      send_pending <= 1'b1;
    end else if (ctrl_write | err_write) begin
      send_pending <= 1'b1;
    end else if (send_start) begin
      send_pending <= 1'b0;
    end
  end

  // An error clear that ends in error because the core entered reset is dropped.
  always_ff @(posedge pclk) begin
    if (prst) begin
      clear_pending <= 2'b00;
    end else if (err_write) begin
      clear_pending <= clear_mask | (send_start ? 2'b00 : clear_pending);
    end else if (send_start) begin
      clear_pending <= 2'b00;
    end else if ((state == ACCESS_SEND) & core_in_reset) begin
      clear_pending <= 2'b00;
    end
  end

  // a write waits for a send that started after it
  always_ff @(posedge pclk) begin
    if (prst) begin
      send_covers <= 1'b0;
    end else if (state != ACCESS_SEND) begin
      send_covers <= 1'b0;
    end else if (send_start) begin
      send_covers <= 1'b1;
    end
  end

  // snapshot request
  assign snap_done = x_snap_req & snap_ack_seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      x_snap_req <= 1'b0;
    end else if (state != ACCESS_SNAPSHOT) begin
      x_snap_req <= 1'b0;
    end else if (core_in_reset | snap_done) begin
      x_snap_req <= 1'b0;
    end else if (~snap_ack_seen) begin
      x_snap_req <= 1'b1;
    end
  end

  always_comb begin
    case (word)
      WORD_STATUS: snap_word = {30'd0, x_snap_wq_empty, x_snap_idle};
      WORD_ERR: snap_word = {30'd0, x_snap_err};
      WORD_QUADS: snap_word = x_snap_quads;
      WORD_REPLAYS: snap_word = x_snap_replays;
      default: snap_word = x_snap_stalls;
    endcase
  end

  // access sequence
  always_comb begin
    complete = 1'b0;
    complete_error = 1'b0;
    complete_data = 32'd0;
    case (state)
      ACCESS_IDLE: begin
        if (access_start) begin
          if (unmapped) begin
            complete = 1'b1;
            complete_error = 1'b1;
          end else if (apb_pwrite) begin
            if (word == WORD_CTRL) begin
              complete = core_in_reset;
            end else begin
              complete = (word != WORD_ERR) | core_in_reset;
              complete_error = 1'b1;
            end
          end else if (word == WORD_ID) begin
            complete = 1'b1;
            complete_data = ID_VALUE;
          end else if (word == WORD_CTRL) begin
            complete = 1'b1;
            complete_data = ctrl_value;
          end else if (core_in_reset) begin
            complete = 1'b1;
            complete_error = word != WORD_STATUS;
            complete_data = (word == WORD_STATUS) ? STATUS_IN_RESET : 32'd0;
          end
        end
      end
      ACCESS_SEND: begin
        complete = core_in_reset | (send_covers & send_done);
        complete_error = core_in_reset & (word == WORD_ERR);
      end
      ACCESS_SNAPSHOT: begin
        complete = core_in_reset | snap_done;
        complete_error = core_in_reset & (word != WORD_STATUS);
        if (core_in_reset) begin
          complete_data = (word == WORD_STATUS) ? STATUS_IN_RESET : 32'd0;
        end else if (snap_done) begin
          complete_data = snap_word;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= ACCESS_IDLE;
    end else if (complete) begin
      state <= ACCESS_IDLE;
    end else if (access_start & apb_pwrite) begin
      state <= ACCESS_SEND;
    end else if (access_start & core_word) begin
      state <= ACCESS_SNAPSHOT;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      pready_q <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      pready_q <= complete;
      if (complete) begin
        apb_prdata <= complete_data;
        apb_pslverr <= complete_error;
      end
    end
  end

endmodule
