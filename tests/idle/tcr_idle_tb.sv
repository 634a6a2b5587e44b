`timescale 1ns / 1ps

module tcr_idle_tb;

  import tcr_idle_pkg::*;

  // clocks and resets
  // The window opens at the first clk edge from +window_start_ns on, so that the netlist
  // run can take its activity from that time.
  localparam int PERIOD_PS = 909;

  int window_clocks;
  real window_start_ns;
  bit on_netlist;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) / 1000.0);
      clk = 1'b1;
      #((PERIOD_PS / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.337;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // ports, all quiet
  logic req_ready;
  logic coef_ready;
  logic res_valid;
  logic [287:0] res_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  tcr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(64'd0),
    .coef_valid(1'b0),
    .coef_ready(coef_ready),
    .coef_data(128'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // port state in the window
  int errors = 0;
  int port_faults = 0;

  always @(posedge clk) begin
    if (window_open && (req_ready !== 1'b1 || coef_ready !== 1'b1 || res_valid !== 1'b0)) begin
      port_faults++;
      if (port_faults <= 5) begin
        $error("idle port: req_ready %b coef_ready %b res_valid %b at %0.3f ns", req_ready, coef_ready, res_valid, $realtime);
      end
    end
  end

  initial begin
    int pulsing;
    if (!$value$plusargs("window_clocks=%d", window_clocks)) window_clocks = 4096;
    if (!$value$plusargs("window_start_ns=%f", window_start_ns)) window_start_ns = 2000.0;
    on_netlist = $test$plusargs("netlist");

    // both resets, APB first, as the bench gives them
    repeat (4) @(posedge pclk);
    #1.234;
    presetn = 1'b1;
    repeat (12) @(posedge clk);
    #((PERIOD_PS - 130) / 1000.0);
    rst_n = 1'b1;

    // settling
    @(posedge clk);
    while ($realtime < window_start_ns) @(posedge clk);
    $display("idle window: %0d clocks from %0.3f ns", window_clocks, $realtime);
    window_open = 1'b1;
    repeat (window_clocks) @(posedge clk);
    window_open = 1'b0;
    $display("idle window: closed at %0.3f ns", $realtime);
    -> window_closed;
    #1;

    // every listed gate must exist, so that a renamed gate does not leave a stale line
    pulsing = 0;
    foreach (gates[name]) begin
      if (gates[name].pulses > 0) pulsing++;
      if (gates[name].clocks != window_clocks) begin
        $error("idle gate %s: saw %0d of %0d clocks", name, gates[name].clocks, window_clocks);
        errors++;
      end
    end
    foreach (reasons[name]) begin
      if (!gates.exists(name)) begin
        $error("idle gates: listed gate %s is no clock gate of the design", name);
        errors++;
      end
    end
    if (on_netlist) begin
      $display("idle gates: not watched on a netlist");
    end else if (gates.size() == 0) begin
      $error("idle gates: no clock gate watched, the checker is not bound");
      errors++;
    end else begin
      $display("idle gates: %0d watched, %0d pulse in idle, %0d listed", gates.size(), pulsing, reasons.size());
    end
    errors += port_faults + unlisted;

    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
