module tcr_sequencer
  import tcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic request_fresh,
  input  logic reg_buffer,
  output logic [TICKET_W-1:0] fresh_ticket,
  input  logic [TICKET_W-1:0] reg_ticket,
  input  logic queue_empty,
  input  logic queue_buffer,
  input  logic [TICKET_W-1:0] queue_ticket,
  input  logic head_valid,
  input  logic [BANKS-1:0] head_banks,
  output logic issue,
  output logic [BANKS-1:0] bank_read,
  input  logic write_fresh,
  input  logic write_fresh_buffer,
  input  logic [2*TICKET_W-1:0] writes_accepted,
  input  logic [2*TICKET_W-1:0] writes_performed,
  output logic [2*TICKET_W-1:0] requests_accepted,
  output logic [2*TICKET_W-1:0] requests_issued,
  input  logic op_take,
  output logic credits_full
);

  logic head_buffer;
  logic [TICKET_W-1:0] accepted_writes;
  logic [TICKET_W-1:0] performed_reg;
  logic [TICKET_W-1:0] performed_queue;
  logic ordered;
  logic [1:0] gap;
  logic [2:0] credits;
  logic [TICKET_W-1:0] accepted [2];
  logic [TICKET_W-1:0] issued [2];

  // ticket of a request accepted at the last edge, counting a write accepted at that same edge
  assign accepted_writes = reg_buffer ? writes_accepted[TICKET_W +: TICKET_W] : writes_accepted[0 +: TICKET_W];
  assign fresh_ticket = accepted_writes + {{(TICKET_W-1){1'b0}}, write_fresh & (write_fresh_buffer == reg_buffer)};

  // issue, with both candidates compared ahead of the head select
  assign performed_reg = reg_buffer ? writes_performed[TICKET_W +: TICKET_W] : writes_performed[0 +: TICKET_W];
  assign performed_queue = queue_buffer ? writes_performed[TICKET_W +: TICKET_W] : writes_performed[0 +: TICKET_W];
  assign ordered = queue_empty ? (performed_reg == reg_ticket) : (performed_queue == queue_ticket);
  assign head_buffer = queue_empty ? reg_buffer : queue_buffer;
  assign issue = head_valid & ordered & (credits != 3'd0) & (gap == 2'd0);
  assign bank_read = issue ? head_banks : '0;

  // spacing of BEATS clocks
  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= 2'd0;
    end else if (issue) begin
      gap <= 2'(BEATS - 1);
    end else if (gap != 2'd0) begin
      gap <= gap - 2'd1;
    end
  end

  // operand buffer credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - {2'b0, issue} + {2'b0, op_take};
    end
  end

  assign credits_full = (credits == 3'(CREDITS));

  // requests per buffer, accepted and issued
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        accepted[b] <= '0;
        issued[b] <= '0;
      end else begin
        if (request_fresh & (reg_buffer == b[0])) begin
          accepted[b] <= accepted[b] + 1'b1;
        end
        if (issue & (head_buffer == b[0])) begin
          issued[b] <= issued[b] + 1'b1;
        end
      end
    end

    assign requests_accepted[b * TICKET_W +: TICKET_W] = accepted[b];
    assign requests_issued[b * TICKET_W +: TICKET_W] = issued[b];
  end

endmodule
