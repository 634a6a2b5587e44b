`timescale 1ns / 1ps

// With test_mode high and no traffic every gate enable is low, so a gate passes the
// clock only through its test enable. Scan shift needs that at every gate.
module tcr_test_gates_tb;

  localparam int CHECKED_EDGES = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.4545 clk = ~clk;
  always #5.0 pclk = ~pclk;

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b1;

  wire req_ready;
  wire coef_ready;
  wire res_valid;
  wire [287:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  tcr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(64'h0),
    .coef_valid(1'b0),
    .coef_ready(coef_ready),
    .coef_data(128'h0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_pstrb(4'h0),
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  int gates = 0;
  int misses = 0;
  bit checking = 1'b0;

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (16) @(posedge clk);

    @(negedge clk);
    checking = 1'b1;
    repeat (CHECKED_EDGES) @(posedge clk);
    @(negedge clk);
    #0.1;
    checking = 1'b0;

    $display("test gates: %0d gates, %0d edges checked in test mode, %0d misses", gates, CHECKED_EDGES, misses);
    if (gates == 0 || misses != 0) begin
      $display("TEST GATES FAIL");
      $fatal(1, "a clock gate did not pass every edge in test mode");
    end
    $display("TEST GATES PASS");
    $finish;
  end

endmodule
