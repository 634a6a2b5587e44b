`timescale 1ns / 1ps

module tcr_xprop_tb;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #3.337;
    forever #5.0 pclk = ~pclk;
  end

  // ports
  // Data inputs are X whenever their valid or select is low, so that no control output can
  // lean on a value that the sender never promised.
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid = 1'b0;
  logic [63:0] req_data = 'x;
  logic coef_valid = 1'b0;
  logic [127:0] coef_data = 'x;
  logic res_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0] apb_pstrb = 'x;
  logic [2:0] apb_pprot = 'x;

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
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // monitor
  // Each domain's outputs are checked at every edge of its clock from the sixth edge
  // with its reset pin low, by which time the logic reset has asserted and reached the
  // output registers, and on to the end of the run.
  localparam int OUTPUTS = 6;
  localparam int PHASES = 5;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"req_ready", "coef_ready", "res_valid", "scan_out", "apb_pready", "apb_pslverr"};

  string phase_names [PHASES] = '{"power-up, idle", "power-up, traffic", "core reset alone, in traffic",
                                   "APB reset alone, in traffic", "core reset held, res_ready low"};
  int phase = 0;
  int samples [PHASES][OUTPUTS];
  int unknowns [PHASES][OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int core_low_edges = 0;
  int apb_low_edges = 0;

  initial begin
    foreach (first_unknown[index]) first_unknown[index] = -1.0;
  end

  function automatic void sample(int index, logic [7:0] value);
    samples[phase][index]++;
    if ($isunknown(value)) begin
      unknowns[phase][index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = $realtime;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_low_edges < 6) core_low_edges++;
    if (core_low_edges >= 6) begin
      sample(0, req_ready);
      sample(1, coef_ready);
      sample(2, res_valid);
      sample(3, scan_out);
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_low_edges < 6) apb_low_edges++;
    if (apb_low_edges >= 6) begin
      sample(4, apb_pready);
      sample(5, apb_pslverr);
    end
  end

  // transfers
  localparam int TIMEOUT = 4000;

  int requests_sent = 0;
  int results_taken = 0;
  int stale_results = 0;
  bit watch_stale = 1'b0;

  int phase_requests [PHASES];
  int phase_results [PHASES];

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results_taken++;
      phase_results[phase]++;
    end
    if (watch_stale && res_valid !== 1'b0) stale_results++;
  end

  // entry of (bank, buffer 0, entry): a small plane with exponent 127
  function automatic logic [127:0] coefficient(int bank, int entry);
    logic [127:0] word = '0;
    word[31:0] = (32'sd1 <<< 22) + bank * 32'sd65536 + entry * 32'sd4096;
    word[59:32] = 28'sd1024 * (bank + 1);
    word[87:60] = -28'sd512 * (entry + 1);
    word[95:88] = 8'd127;
    word[102:96] = 7'(entry);
    word[103] = 1'b0;
    word[106:104] = 3'(bank);
    return word;
  endfunction

  // request of one quad: mode 0 2D, 1 projective, 2 cube
  function automatic logic [63:0] request(int number);
    logic [63:0] word = '0;
    word[11:0] = 12'(number);
    word[12] = 1'b0;
    word[19:13] = 7'(number % 4);
    word[21:20] = 2'(number % 3);
    word[24:22] = 3'd0;
    word[27:25] = 3'd1;
    word[30:28] = 3'd2;
    word[33:31] = 3'd3;
    word[37:34] = 4'(number);
    word[41:38] = 4'(number / 3);
    word[45:42] = 4'd8;
    word[49:46] = 4'd8;
    word[63:50] = 14'd0;
    return word;
  endfunction

  // a transfer that is cut off by a reset is dropped, so every wait has a limit
  task automatic send_request(int number);
    int waited = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_data = request(number);
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < TIMEOUT);
    if (req_ready === 1'b1) begin
      requests_sent++;
      phase_requests[phase]++;
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_data = 'x;
  endtask

  task automatic write_coefficient(int bank, int entry);
    int waited = 0;
    @(negedge clk);
    coef_valid = 1'b1;
    coef_data = coefficient(bank, entry);
    do begin
      @(posedge clk);
      waited++;
    end while (coef_ready !== 1'b1 && waited < TIMEOUT);
    @(negedge clk);
    coef_valid = 1'b0;
    coef_data = 'x;
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? 4'hf : 4'h0;
    apb_pprot = 3'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TIMEOUT / 10);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    apb_pprot = 'x;
  endtask

  task automatic drain(int target);
    for (int cycle = 0; cycle < TIMEOUT && results_taken < target; cycle++) @(posedge clk);
  endtask

  task automatic traffic(int first, int count);
    fork
      for (int number = first; number < first + count; number++) send_request(number);
      begin
        apb_access(1'b1, 12'h004, 32'h0000_0801);
        apb_access(1'b0, 12'h000, 'x);
        apb_access(1'b0, 12'h008, 'x);
        apb_access(1'b0, 12'h010, 'x);
        apb_access(1'b1, 12'h000, 32'h1);
        apb_access(1'b0, 12'h040, 'x);
      end
    join
  endtask

  // res_ready follows a fixed pattern while results flow
  bit ready_pattern = 1'b0;
  int unsigned ready_state = 32'h1234_5678;

  always @(negedge clk) begin
    if (ready_pattern) begin
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      res_ready = ready_state[3:0] != 4'd0;
    end
  end

  // scenario
  initial begin
    string order;
    bit good;
    int expected_results;
    if (!$value$plusargs("release=%s", order)) order = "core";

    // power-up from X, both pins low, one released well ahead of the other, and res_ready low
    // so that no result register is flushed by a transfer
    phase = 0;
    #100;
    if (order == "core") rst_n = 1'b1;
    else presetn = 1'b1;
    #100;
    if (order == "core") presetn = 1'b1;
    else rst_n = 1'b1;
    #1500;

    phase = 1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 4; entry++) write_coefficient(bank, entry);
    end
    ready_pattern = 1'b1;
    traffic(0, 12);
    drain(requests_sent);

    // the core pin falls between edges while quads are in flight and APB reads wait on the core
    phase = 2;
    fork
      traffic(12, 12);
      begin
        repeat (9) @(posedge clk);
        #0.213 rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #0.107 rst_n = 1'b1;
      end
    join
    send_request(24);
    repeat (400) @(posedge clk);

    // the APB pin falls during a CTRL write, which waits on the core
    phase = 3;
    fork
      traffic(25, 8);
      begin
        repeat (3) @(posedge pclk);
        #1.9 presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #2.3 presetn = 1'b1;
        apb_access(1'b0, 12'h004, 'x);
      end
    join
    repeat (400) @(posedge clk);

    // the core reset is held while res_ready is low and quads wait behind it
    phase = 4;
    ready_pattern = 1'b0;
    @(negedge clk) res_ready = 1'b0;
    for (int number = 33; number < 41; number++) send_request(number);
    repeat (200) @(posedge clk);
    #0.151 rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #0.107 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    watch_stale = 1'b1;
    repeat (200) @(posedge clk);
    @(negedge clk) res_ready = 1'b1;
    repeat (200) @(posedge clk);
    watch_stale = 1'b0;
    expected_results = results_taken + 2;
    send_request(41);
    send_request(42);
    drain(expected_results);

    // report
    foreach (phase_names[index]) begin
      string figures;
      figures = "";
      good = 1'b1;
      foreach (OUTPUT_NAMES[output_index]) begin
        figures = {figures, $sformatf("%s%s %0d/%0d", output_index ? ", " : "", OUTPUT_NAMES[output_index],
                                      unknowns[index][output_index], samples[index][output_index])};
        good &= samples[index][output_index] > 0 && unknowns[index][output_index] == 0;
      end
      if (index == 4) begin
        figures = {figures, $sformatf(", stale results %0d, results after release %0d/2", stale_results,
                                      results_taken - expected_results + 2)};
        good &= stale_results == 0 && results_taken == expected_results;
      end
      $display("xprop %s release, %s: %s, unknown/sampled %s, requests %0d, results %0d", order,
               phase_names[index], good ? "PASS" : "FAIL", figures, phase_requests[index], phase_results[index]);
      if (!good) $error("xprop %s release, %s fails", order, phase_names[index]);
    end
    foreach (OUTPUT_NAMES[index]) begin
      if (first_unknown[index] >= 0) begin
        $display("xprop %s release: %s first unknown at %0.3f ns", order, OUTPUT_NAMES[index], first_unknown[index]);
      end
    end
    $finish;
  end

endmodule
