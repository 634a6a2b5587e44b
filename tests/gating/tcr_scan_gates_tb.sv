`timescale 1ns / 1ps

module tcr_scan_gates_tb;

  import tcr_tb_pkg::*;
  import tcr_scan_gates_pkg::*;

  localparam int FUNCTIONAL_EDGES = 1500;
  localparam int CAPTURE_EDGES = 600;
  localparam int SCAN_ROUNDS = 80;
  localparam int ENTRIES = 8;
  localparam int WATCHDOG_NS = 20000;

  logic clk = 1'b0;
  logic pclk = 1'b0;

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

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic coef_valid = 1'b0;
  logic [127:0] coef_data = '0;
  logic res_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;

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
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  bit checking = 1'b0;
  bit filling = 1'b0;
  bit traffic = 1'b0;
  bit apb_hold = 1'b1;
  bit apb_busy = 1'b0;
  int clock_edges [MODES];
  int requests [MODES];
  int writes [MODES];
  int results [MODES];
  int apb_transfers [MODES];
  int apb_timeouts = 0;
  int falls_low = 0;
  int falls_high = 0;
  int errors = 0;

  function automatic int mode_now();
    return mode_of(test_mode, scan_en);
  endfunction

  // Inputs move at a random point of a clock phase, never on an edge, so that the gate
  // latches and the checkers see one value at each edge.
  function automatic real phase_offset();
    return $urandom_range(50, 400) / 1000.0;
  endfunction

  always @(posedge clk) begin
    if (checking && mode_now() != MODE_NONE) clock_edges[mode_now()]++;
  end

  // requests read only entries that were written, so that no unknown reaches a control bit
  function automatic logic [63:0] random_request();
    int mode;
    int bias;
    mode = random_mode(40, 30, 30, 2);
    bias = $urandom_range(0, 1023) - 512;
    return make_request($urandom_range(0, 4095), $urandom_range(0, 1), $urandom_range(0, ENTRIES - 1), mode,
                        $urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 7),
                        mode == 1 ? $urandom_range(6, 7) : $urandom_range(0, 7),
                        $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 12),
                        $urandom_range(0, 12), bias);
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      #(phase_offset());
      if (traffic && $urandom_range(0, 3) != 0) begin
        req_valid = 1'b1;
        req_data = random_request();
        do @(posedge clk); while (req_ready !== 1'b1);
        if (mode_now() != MODE_NONE) requests[mode_now()]++;
      end else begin
        req_valid = 1'b0;
      end
    end
  end

  // coefficient writes, every entry once in order, then random entries
  int fill_index = 0;

  initial begin
    int bank;
    int buffer;
    int entry;
    forever begin
      @(negedge clk);
      #(phase_offset());
      if (filling || traffic && $urandom_range(0, 2) == 0) begin
        if (filling) begin
          bank = fill_index % 8;
          buffer = (fill_index / 8) % 2;
          entry = fill_index / 16;
          fill_index++;
          if (fill_index == 16 * ENTRIES) filling = 1'b0;
        end else begin
          bank = $urandom_range(0, 7);
          buffer = $urandom_range(0, 1);
          entry = $urandom_range(0, ENTRIES - 1);
        end
        coef_valid = 1'b1;
        coef_data = make_write(bank, buffer, entry, bank >= 6 ? random_q_entry() : random_entry(), 21'h0);
        do @(posedge clk); while (coef_ready !== 1'b1);
        if (mode_now() != MODE_NONE) writes[mode_now()]++;
      end else begin
        coef_valid = 1'b0;
      end
    end
  end

  // result sink
  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready && mode_now() != MODE_NONE) results[mode_now()]++;
  end

  initial begin
    forever begin
      @(negedge clk);
      #(phase_offset());
      res_ready = $urandom_range(0, 3) != 0;
    end
  end

  // APB: snapshots by reads, configuration and error writes
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= 4'hF;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    if (apb_pready !== 1'b1) apb_timeouts++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (mode_now() != MODE_NONE) apb_transfers[mode_now()]++;
  endtask

  localparam logic [11:0] READ_ADDRESSES [5] = '{ADDR_STATUS, ADDR_ERR, ADDR_QUADS, ADDR_REPLAYS, ADDR_STALLS};

  initial begin
    forever begin
      @(posedge pclk);
      if (!apb_hold && traffic && $urandom_range(0, 1) == 0) begin
        apb_busy = 1'b1;
        case ($urandom_range(0, 3))
          0: apb_transfer(1'b1, ADDR_CTRL, {16'h0, 8'($urandom_range(0, 255)), 7'h0, 1'($urandom_range(0, 1))});
          1: apb_transfer(1'b1, ADDR_ERR, 32'h3);
          default: apb_transfer(1'b0, READ_ADDRESSES[$urandom_range(0, 4)], 32'h0);
        endcase
        apb_busy = 1'b0;
      end
    end
  end

  // resets, each held over several edges of its clock
  task automatic pulse_core_reset();
    @(negedge clk);
    #(phase_offset());
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    #(phase_offset());
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
  endtask

  task automatic pulse_apb_reset();
    apb_hold = 1'b1;
    while (apb_busy) @(posedge pclk);
    @(posedge pclk);
    #2.5;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    apb_hold = 1'b0;
  endtask

  // scan_en moves in the low phase, where the gate latches are transparent, two times
  // in three, and in the high phase otherwise
  task automatic set_scan_en(input logic value);
    if ($urandom_range(0, 2) != 0) @(negedge clk);
    else @(posedge clk);
    #(phase_offset());
    if (!value && clk == 1'b0) falls_low++;
    if (!value && clk == 1'b1) falls_high++;
    scan_en = value;
  endtask

  task automatic set_test_mode(input logic value);
    @(negedge clk);
    #(phase_offset());
    test_mode = value;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("SCAN GATES FAIL");
    $fatal(1, "no verdict after %0d ns", WATCHDOG_NS);
  end

  task automatic report_traffic(input int mode);
    $display("scan gates: %s: %0d clock edges, %0d requests, %0d writes, %0d results, %0d APB transfers",
             MODE_NAMES[mode], clock_edges[mode], requests[mode], writes[mode], results[mode], apb_transfers[mode]);
  endtask

  initial begin
    // both resets released in functional use
    repeat (4) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    repeat (12) @(posedge clk);
    @(negedge clk);
    #(phase_offset());
    rst_n = 1'b1;
    repeat (12) @(posedge clk);

    // every entry that a request can read is written first
    filling = 1'b1;
    while (filling) @(posedge clk);
    repeat (40) @(posedge clk);

    // functional use, with a core and an APB reset in mid-traffic
    @(negedge clk);
    #(phase_offset());
    checking = 1'b1;
    traffic = 1'b1;
    apb_hold = 1'b0;
    repeat (FUNCTIONAL_EDGES / 2) @(posedge clk);
    pulse_core_reset();
    pulse_apb_reset();
    repeat (FUNCTIONAL_EDGES / 2) @(posedge clk);

    // capture with traffic, and both resets through the bypass
    set_test_mode(1'b1);
    repeat (CAPTURE_EDGES / 2) @(posedge clk);
    pulse_core_reset();
    pulse_apb_reset();
    repeat (CAPTURE_EDGES / 2) @(posedge clk);

    // Each scan round shifts, then captures for one to four edges. Shifting overwrites the
    // queue entries, which can leave the core waiting for ever, so one round in three
    // resets the core through the bypass while it shifts.
    for (int round = 0; round < SCAN_ROUNDS; round++) begin
      set_scan_en(1'b1);
      if (round % 3 == 0) begin
        @(negedge clk);
        #(phase_offset());
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        #(phase_offset());
        rst_n = 1'b1;
      end
      repeat ($urandom_range(1, 24)) @(posedge clk);
      if (round == SCAN_ROUNDS / 2) pulse_apb_reset();
      set_scan_en(1'b0);
      repeat ($urandom_range(1, 4)) @(posedge clk);
    end

    // functional use again
    set_test_mode(1'b0);
    repeat (FUNCTIONAL_EDGES / 2) @(posedge clk);
    pulse_core_reset();
    repeat (100) @(posedge clk);
    @(negedge clk);
    #(phase_offset());
    checking = 1'b0;
    traffic = 1'b0;

    -> report;
    #1;

    if (gates == 0) begin
      show("gates_coverage", "no clock gate checker is bound");
      errors++;
    end
    if (macros == 0 || reset_syncs == 0) begin
      show("sram_coverage", $sformatf("%0d macro and %0d reset synchronizer checkers bound", macros, reset_syncs));
      errors++;
    end
    for (int mode = 0; mode < MODES; mode++) begin
      report_traffic(mode);
      if (mode != MODE_SHIFT && (requests[mode] == 0 || results[mode] == 0 || apb_transfers[mode] == 0)) begin
        show("traffic", $sformatf("no request, result or APB transfer in %s", MODE_NAMES[mode]));
        errors++;
      end
    end
    $display("scan gates: %0d gates, edges checked in shift %0d, capture %0d, functional %0d", gates,
             edges_checked[MODE_SHIFT], edges_checked[MODE_CAPTURE], edges_checked[MODE_FUNCTIONAL]);
    $display("scan gates: misses in shift %0d, capture %0d, functional %0d", gate_misses[MODE_SHIFT],
             gate_misses[MODE_CAPTURE], gate_misses[MODE_FUNCTIONAL]);
    $display("scan gates: scan_en fell %0d times with the clock low and %0d times with it high, %0d gate edges after a fall with the clock low judged with the enable at 0",
             falls_low, falls_high, falls_blocked);
    $display("scan gates: %0d SRAM chip enables, %0d checks with test_mode 1, %0d faults, %0d enabled in functional use",
             macros, enable_checks, enable_faults, functional_enables);
    $display("scan gates: %0d reset synchronizers, %0d edges checked in test mode, %0d releases in functional use, %0d faults",
             reset_syncs, reset_test_edges, reset_releases, reset_faults);
    $display("scan gates: %0d APB transfers without pready in 64 pclk cycles", apb_timeouts);
    errors += gate_misses[MODE_SHIFT] + gate_misses[MODE_CAPTURE] + gate_misses[MODE_FUNCTIONAL]
              + enable_faults + reset_faults + coverage_faults;

    if (errors != 0) begin
      $display("SCAN GATES FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("SCAN GATES PASS");
    $finish;
  end

endmodule
