`timescale 1ns / 1ps

module tcr_latency_tb;

  import tcr_tb_pkg::*;

  // expected clocks from the request register to the iterator operand register
  parameter int LATENCY = 5;
  localparam int LIMIT = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  initial begin
    #3.337;
    forever #5.0 pclk = ~pclk;
  end

  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [127:0] coef_data = '0;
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
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  logic [95:0] store [8];
  int passed = 0;
  int failed = 0;

  // edge counts of the last acceptance and the datapath's first take after it
  longint edges = 0;
  longint accepted_edge = -1;
  longint taken_edge = -1;

  always @(posedge clk) begin
    edges++;
    if (dut.req_accept === 1'b1) begin
      accepted_edge = edges;
      taken_edge = -1;
    end
    if (dut.u_datapath.op_take === 1'b1 && accepted_edge >= 0 && taken_edge < 0) taken_edge = edges;
  end

  // inputs change at the falling edge, away from the sampling edge
  task automatic write_entry(input int bank, input logic [95:0] value);
    @(negedge clk);
    coef_valid = 1'b1;
    coef_data = make_write(bank, 0, 9, value, 21'h0);
    do @(posedge clk); while (coef_ready !== 1'b1);
    @(negedge clk);
    coef_valid = 1'b0;
    store[bank] = value;
  endtask

  task automatic measure(input string role, input int bank, input logic [63:0] request);
    logic [287:0] expected;
    int replays;
    bit nonfinite;
    int clocks;
    int waited;
    repeat (20) @(posedge clk);
    accepted_edge = -1;
    @(negedge clk);
    req_valid = 1'b1;
    req_data = request;
    do @(posedge clk); while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
    waited = 0;
    while (res_valid !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    expected_result(request, store[request_slot(request, 0)], store[request_slot(request, 1)],
                    store[request_slot(request, 2)], store[request_slot(request, 3)], CONFIG_DEFAULT,
                    expected, replays, nonfinite);
    clocks = taken_edge < 0 ? -1 : int'(taken_edge - accepted_edge);
    if (clocks == LATENCY && clocks <= LIMIT && res_data === expected) begin
      passed++;
      $display("bank %0d as %s: %0d clocks from acceptance to operand (limit %0d)", bank, role, clocks, LIMIT);
    end else begin
      failed++;
      $display("bank %0d as %s: %0d clocks from acceptance to operand, expected %0d (limit %0d)", bank, role,
               clocks, LATENCY, LIMIT);
      if (res_data !== expected) begin
        $display("  result %s", result_text(res_data));
        $display("  model  %s", result_text(expected));
      end
    end
    @(posedge clk);
  endtask

  initial begin
    void'($urandom(5));
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    while (req_ready !== 1'b1) @(posedge clk);

    for (int bank = 0; bank < 8; bank++) write_entry(bank, random_entry());
    for (int bank = 0; bank < 8; bank++) begin
      measure("slot_s", bank, make_request(bank, 0, 9, 0, bank, (bank + 1) % 8, 0, 0, 1, 2, 6, 6, 0));
      measure("slot_t", bank, make_request(bank, 0, 9, 0, (bank + 1) % 8, bank, 0, 0, 1, 2, 6, 6, 0));
      measure("slot_q", bank, make_request(bank, 0, 9, 1, (bank + 1) % 8, (bank + 2) % 8, 0, bank, 1, 2, 6, 6, 0));
      measure("slot_r", bank, make_request(bank, 0, 9, 2, (bank + 1) % 8, (bank + 2) % 8, bank, 0, 1, 2, 6, 6, 0));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "coefficient read latency missed");
    $finish;
  end

  initial begin
    #20000;
    $display("0 passed, 1 failed");
    $fatal(1, "latency test did not finish");
  end

endmodule
