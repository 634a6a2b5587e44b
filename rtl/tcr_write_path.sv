module tcr_write_path
  import tcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic coef_valid,
  output logic coef_ready,
  input  logic [COEF_W-1:0] coef_data,
  output logic write_fresh,
  output logic write_fresh_buffer,
  output logic [2*TICKET_W-1:0] writes_accepted,
  output logic [2*TICKET_W-1:0] writes_performed,
  input  logic [2*TICKET_W-1:0] requests_accepted,
  input  logic [2*TICKET_W-1:0] requests_issued,
  input  logic [BANKS-1:0] bank_read,
  output logic [BANKS-1:0] write_go,
  output logic [BANKS-1:0] write_head,
  output logic [ADDR_W-1:0] write_address,
  output logic [ENTRY_W-1:0] write_data,
  output logic wq_empty
);

  localparam int DEPTH = 4;

  logic accept;
  logic ready_q;
  logic north_clk;

  logic north_valid;
  logic north_fresh;
  logic [WRITE_W-1:0] north_word;
  logic [TICKET_W-1:0] north_ticket;
  logic [TICKET_W-1:0] north_ticket_now;
  logic north_buffer;
  logic north_valid_next;

  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0][WRITE_W-1:0] queue_word;
  logic [DEPTH-1:0][TICKET_W-1:0] queue_ticket;
  logic [1:0] head_ptr;
  logic [1:0] tail_ptr;
  logic queue_empty;
  logic queue_full;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic move;
  logic pop;

  logic [WRITE_W-1:0] head_word;
  logic [TICKET_W-1:0] head_ticket;
  logic head_buffer;
  logic [2:0] head_bank;
  logic [TICKET_W-1:0] issued_requests;
  logic eligible;
  logic [BANKS-1:0] head_banks;

  logic [TICKET_W-1:0] accepted [2];
  logic [TICKET_W-1:0] performed [2];

  assign accept = coef_valid & coef_ready;

  // north register
  assign north_buffer = north_word[WRITE_ADDR_LSB + 7];
  assign north_ticket_now = north_fresh ? (north_buffer ? requests_accepted[TICKET_W +: TICKET_W] : requests_accepted[0 +: TICKET_W]) : north_ticket;
  assign north_valid_next = accept | (north_valid & ~move);

  always_ff @(posedge clk) begin
    if (rst) begin
      north_valid <= 1'b0;
      north_fresh <= 1'b0;
    end else begin
      north_valid <= north_valid_next;
      north_fresh <= accept;
    end
  end

  tcr_clock_gate u_north_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode),
    .gclk(north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_word <= {coef_data[COEF_BANK_LSB +: 3], coef_data[COEF_BUFFER], coef_data[COEF_PRIM_LSB +: 7], coef_data[ENTRY_W-1:0]};
  end

  always_ff @(posedge clk) begin
    if (north_fresh) begin
      north_ticket <= north_ticket_now;
    end
  end

  assign write_fresh = north_fresh;
  assign write_fresh_buffer = north_buffer;

  // four-entry queue
  assign queue_empty = ~|queue_valid;
  assign queue_full = &queue_valid;

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_count = queue_count + {2'b0, queue_valid[i]};
    end
  end

  assign head_word = queue_word[head_ptr];
  assign head_ticket = queue_ticket[head_ptr];
  assign head_buffer = head_word[WRITE_ADDR_LSB + 7];
  assign head_bank = head_word[WRITE_BANK_LSB +: 3];

  // the head waits for older requests to its buffer, then for a cycle in which its bank is not read
  assign issued_requests = head_buffer ? requests_issued[TICKET_W +: TICKET_W] : requests_issued[0 +: TICKET_W];
  assign eligible = queue_valid[head_ptr] & (issued_requests == head_ticket);
  assign head_banks = BANKS'(1) << head_bank;
  assign write_head = eligible ? head_banks : '0;
  assign write_go = write_head & ~bank_read;
  assign pop = |write_go;
  assign write_address = head_word[WRITE_ADDR_LSB +: ADDR_W];
  assign write_data = head_word[ENTRY_W-1:0];

  assign move = north_valid & ~queue_full;
  assign queue_count_next = queue_count + {2'b0, move} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      head_ptr <= '0;
      tail_ptr <= '0;
    end else begin
      if (pop) begin
        queue_valid[head_ptr] <= 1'b0;
        head_ptr <= head_ptr + 2'd1;
      end
      if (move) begin
        queue_valid[tail_ptr] <= 1'b1;
        tail_ptr <= tail_ptr + 2'd1;
      end
    end
  end

  // one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    tcr_clock_gate u_gate (
      .clk(clk),
      .enable(move && tail_ptr == 2'(entry)),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_word[entry] <= north_word;
      queue_ticket[entry] <= north_ticket_now;
    end
  end

  // writes per buffer, accepted and performed
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        accepted[b] <= '0;
        performed[b] <= '0;
      end else begin
        if (north_fresh & (north_buffer == b[0])) begin
          accepted[b] <= accepted[b] + 1'b1;
        end
        if (pop & (head_buffer == b[0])) begin
          performed[b] <= performed[b] + 1'b1;
        end
      end
    end

    assign writes_accepted[b * TICKET_W +: TICKET_W] = accepted[b];
    assign writes_performed[b * TICKET_W +: TICKET_W] = performed[b];
  end

  // ready for the next cycle, with room for one more write
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~(north_valid_next & (queue_count_next == 3'(DEPTH)));
    end
  end

  assign coef_ready = ready_q & ~rst;
  assign wq_empty = ~north_valid & queue_empty;

endmodule
