`timescale 1ns / 1ps

// A core reset must clear every valid bit of the datapath even while adv is 0, when the
// stage gates are open only through the reset term of their enables. Quads stream at
// the full rate until every stage holds a beat, res_ready then falls, and the core reset
// is applied to the stopped pipeline.
module tcr_reset_full_tb;

  localparam int TIMEOUT = 4000;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #3.337;
    forever #5.0 pclk = ~pclk;
  end

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic res_ready = 1'b1;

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
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .coef_valid(1'b0),
    .coef_ready(coef_ready),
    .coef_data(128'h0),
    .res_valid(res_valid),
    .res_ready(res_ready),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int tag = 0;
  int waited;

  // 2D requests of slot 0, so that no unwritten coefficient reaches a control bit
  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      tag <= tag + 1;
      req_data <= {52'h0, 12'(tag + 1)};
    end
  end

  task automatic fail(input string message);
    $display("reset full: %s", message);
    errors++;
  endtask

  // every stage group that holds a beat when the reset comes
  function automatic string occupied();
    return $sformatf("operand %0b, iterators %03b, hold %0b, array %0b, reciprocal %05b, multiply %03b, back %03b, quad %0b, lod %0b",
                     dut.u_datapath.operand_valid, dut.u_datapath.iterator_valid, dut.u_datapath.held_valid,
                     dut.u_datapath.array_valid, dut.u_datapath.recip_valid, dut.u_datapath.multiply_valid,
                     dut.u_datapath.back_valid, dut.u_datapath.quad_valid, dut.u_datapath.lod_busy);
  endfunction

  // both resets held over several pclk edges, so that the APB side is reset too
  initial begin
    repeat (100) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;

    waited = 0;
    while (req_ready !== 1'b1 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) fail("req_ready never rose after the first reset");

    // fill at the full rate, then stop the pipeline
    req_valid <= 1'b1;
    repeat (60) @(posedge clk);
    res_ready <= 1'b0;
    repeat (40) @(posedge clk);
    $display("reset full: occupied at the reset: %s", occupied());
    if (!dut.u_datapath.array_valid || dut.u_datapath.recip_valid == '0 || dut.u_datapath.multiply_valid == '0
        || dut.u_datapath.back_valid == '0 || dut.u_datapath.iterator_valid == '0) begin
      fail("a stage group was empty when the reset came");
    end
    if (dut.u_east_port.adv !== 1'b0) fail("adv was not 0 when the reset came");

    // core reset on the stopped pipeline
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    res_ready = 1'b1;

    waited = 0;
    while (dut.rst !== 1'b0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (dut.u_datapath.busy !== 1'b0) fail($sformatf("datapath busy after the reset: %s", occupied()));
    if (dut.u_east_port.busy !== 1'b0) fail("East port busy after the reset");

    repeat (100) begin
      @(posedge clk);
      if (res_valid !== 1'b0) begin
        fail("a result left after the reset with no new request");
        break;
      end
    end

    if (errors != 0) begin
      $display("RESET FULL FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("RESET FULL PASS");
    $finish;
  end

endmodule
