module tcr_operand_buffer
  import tcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic in_valid,
  input  logic [OPERAND_W-1:0] in_data,
  input  logic op_take,
  output logic op_valid,
  output logic [OPERAND_W-1:0] op_data
);

  localparam int DEPTH = CREDITS;

  logic [2:0] count;
  logic [2:0] count_next;
  logic empty_q;
  logic [DEPTH-1:0][OPERAND_W-1:0] entry_data;
  logic [1:0] head_ptr;
  logic [1:0] tail_ptr;
  logic empty;
  logic push;
  logic pop;

  // bypass while empty, credits keep the buffer from overflowing
  assign empty = empty_q;
  assign op_valid = in_valid | ~empty;
  assign op_data = empty ? in_data : entry_data[head_ptr];
  assign push = in_valid & ~(empty & op_take);
  assign pop = op_take & ~empty;

  assign count_next = count + {2'b0, push} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      empty_q <= 1'b1;
      head_ptr <= '0;
      tail_ptr <= '0;
    end else begin
      count <= count_next;
      empty_q <= (count_next == 3'd0);
      if (pop) begin
        head_ptr <= head_ptr + 2'd1;
      end
      if (push) begin
        tail_ptr <= tail_ptr + 2'd1;
      end
    end
  end

  // one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    tcr_clock_gate u_gate (
      .clk(clk),
      .enable(push && tail_ptr == 2'(entry)),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[entry] <= in_data;
    end
  end

endmodule
