module tcr_gate_pulse_check (
  input logic clk,
  input logic gclk
);

  int clock_rises = 0;
  int gate_rises = 0;
  bit reported = 1'b0;

  initial begin
    tcr_test_gates_tb.gates++;
  end

  always @(posedge clk) begin
    if (tcr_test_gates_tb.checking) begin
      clock_rises++;
    end
  end

  always @(posedge gclk) begin
    if (tcr_test_gates_tb.checking) begin
      gate_rises++;
    end
  end

  // compared on the falling edge, once both counts of the rising edge have settled
  always @(negedge clk) begin
    if (tcr_test_gates_tb.checking && gate_rises != clock_rises && !reported) begin
      $display("test gates: %m passed %0d of %0d clock edges", gate_rises, clock_rises);
      tcr_test_gates_tb.misses++;
      reported = 1'b1;
    end
  end

endmodule

bind tcr_clock_gate tcr_gate_pulse_check u_pulse_check (
  .clk(clk),
  .gclk(gclk)
);
