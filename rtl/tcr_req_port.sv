module tcr_req_port
  import tcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic cfg_valid,
  input  logic cfg_seamless,
  input  logic [7:0] cfg_lod_offset,
  input  logic req_valid,
  output logic req_ready,
  input  logic [REQ_W-1:0] req_data,
  output logic mode_error,
  output logic fresh,
  output logic reg_buffer,
  input  logic [TICKET_W-1:0] fresh_ticket,
  output logic [TICKET_W-1:0] reg_ticket_now,
  output logic queue_empty,
  output logic queue_buffer,
  output logic [TICKET_W-1:0] queue_ticket_now,
  output logic head_valid,
  output logic [ISSUE_W-1:0] head_word,
  input  logic issue,
  output logic empty
);

  logic accept;
  logic [1:0] mode;
  logic reserved;
  logic need_r;
  logic need_q;
  logic [BANKS-1:0] banks;
  logic [INFO_W-1:0] info;
  logic [ISSUE_W-1:0] word;

  logic ready_q;
  logic reg_clk;
  logic reg_valid;
  logic reg_fresh;
  logic reg_reserved;
  logic [ISSUE_W-1:0] reg_word;
  logic [TICKET_W-1:0] reg_ticket;
  logic reg_valid_next;

  logic [1:0] queue_valid;
  logic [1:0][ISSUE_W-1:0] queue_word;
  logic [1:0][TICKET_W-1:0] queue_ticket;
  logic head_ptr;
  logic tail_ptr;
  logic queue_full;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic issue_reg;
  logic issue_queue;
  logic load;
  logic move;

  assign accept = req_valid & req_ready;

  // decode at the port
  assign mode = req_data[REQ_MODE_LSB +: 2];
  assign reserved = (mode == MODE_RSVD);
  assign need_r = (mode == MODE_CUBE);
  assign need_q = (mode == MODE_PROJ);

  always_comb begin
    banks = '0;
    banks[req_data[REQ_SLOT_S_LSB +: 3]] = 1'b1;
    banks[req_data[REQ_SLOT_T_LSB +: 3]] = 1'b1;
    if (need_r) begin
      banks[req_data[REQ_SLOT_R_LSB +: 3]] = 1'b1;
    end
    if (need_q) begin
      banks[req_data[REQ_SLOT_Q_LSB +: 3]] = 1'b1;
    end
  end

  always_comb begin
    info = '0;
    info[INFO_TAG_LSB +: 12] = req_data[REQ_TAG_LSB +: 12];
    info[INFO_MODE_LSB +: 2] = reserved ? MODE_2D : mode;
    info[INFO_QX_LSB +: 4] = req_data[REQ_QX_LSB +: 4];
    info[INFO_QY_LSB +: 4] = req_data[REQ_QY_LSB +: 4];
    info[INFO_LOG2W_LSB +: 4] = req_data[REQ_LOG2W_LSB +: 4];
    info[INFO_LOG2H_LSB +: 4] = req_data[REQ_LOG2H_LSB +: 4];
    info[INFO_BIAS_LSB +: 14] = req_data[REQ_BIAS_LSB +: 14];
    info[INFO_SEAMLESS] = cfg_seamless;
    info[INFO_OFFSET_LSB +: 8] = cfg_lod_offset;
  end

  assign word = {need_q, need_r, req_data[REQ_SLOT_S_LSB +: 12], banks, req_data[REQ_BUFFER], req_data[REQ_PRIM_LSB +: 7], info};

  // request register
  assign reg_ticket_now = reg_fresh ? fresh_ticket : reg_ticket;
  assign reg_valid_next = accept | (reg_valid & ~issue_reg & ~move);

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_valid <= 1'b0;
      reg_fresh <= 1'b0;
    end else begin
      reg_valid <= reg_valid_next;
      reg_fresh <= accept;
    end
  end

  tcr_clock_gate u_reg_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode),
    .gclk(reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    reg_word <= word;
    reg_reserved <= reserved;
  end

  always_ff @(posedge clk) begin
    if (reg_fresh) begin
      reg_ticket <= fresh_ticket;
    end
  end

  assign mode_error = reg_fresh & reg_reserved;
  assign fresh = reg_fresh;
  assign reg_buffer = reg_word[ISSUE_ADDR_LSB + 7];

  // two-entry queue
  assign queue_empty = ~|queue_valid;
  assign queue_full = &queue_valid;
  assign queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};

  assign queue_buffer = queue_word[head_ptr][ISSUE_ADDR_LSB + 7];
  assign queue_ticket_now = queue_ticket[head_ptr];
  assign head_valid = queue_empty ? reg_valid : 1'b1;
  assign head_word = queue_empty ? reg_word : queue_word[head_ptr];

  assign issue_reg = issue & queue_empty;
  assign issue_queue = issue & ~queue_empty;
  assign load = reg_valid & ~queue_full;
  assign move = load & ~issue_reg;
  assign queue_count_next = queue_count + {1'b0, move} - {1'b0, issue_queue};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      head_ptr <= 1'b0;
      tail_ptr <= 1'b0;
    end else begin
      if (issue_queue) begin
        queue_valid[head_ptr] <= 1'b0;
        head_ptr <= ~head_ptr;
      end
      if (move) begin
        queue_valid[tail_ptr] <= 1'b1;
        tail_ptr <= ~tail_ptr;
      end
    end
  end

  // The tail is written whenever there is room, to keep the issue decision off the gate
  // enables.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;

    tcr_clock_gate u_gate (
      .clk(clk),
      .enable(load && tail_ptr == 1'(entry)),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_word[entry] <= reg_word;
      queue_ticket[entry] <= reg_ticket_now;
    end
  end

  // ready for the next cycle, with room for one more request
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~(reg_valid_next & (queue_count_next == 2'd2));
    end
  end

  assign req_ready = ready_q & cfg_valid & ~rst;
  assign empty = ~reg_valid & queue_empty;

endmodule
