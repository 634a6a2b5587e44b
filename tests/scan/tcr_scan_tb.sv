`timescale 1ns / 1ps

module tcr_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  tcr dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .req_valid(1'b0),
    .req_ready(),
    .req_data(64'd0),
    .coef_valid(1'b0),
    .coef_ready(),
    .coef_data(128'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths from the stitching record
  int expected [CHAINS];
  string clocks [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    string domains;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    foreach (expected[chain_index]) begin
      expected[chain_index] = -1;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d clocks %s", chain, length, domains) == 3
          && chain >= 0 && chain < CHAINS) begin
        expected[chain] = length;
        clocks[chain] = domains;
      end
    end
    $fclose(file);
    foreach (expected[chain_index]) begin
      if (expected[chain_index] <= 0) begin
        $fatal(1, "%s lists no length for chain %0d", path, chain_index);
      end
    end
  endtask

  // shift
  // Each cycle samples scan_out and drives scan_in first, then gives one rising edge on
  // clk and one on pclk, the latter moved by skew. A skew of 2.5 ns either way breaks any
  // crossing between the two trees that lacks its lockup latch.
  logic pattern [CHAINS][];
  logic observed [CHAINS][];

  task automatic shift(input int cycles, input real skew, input int seed);
    int unsigned state [CHAINS];
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1) ^ seed;
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[chain][cycle] = state[chain][0];
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      fork
        begin
          #3.0 clk = 1'b1;
          #4.0 clk = 1'b0;
        end
        begin
          #(3.0 + skew) pclk = 1'b1;
          #4.0 pclk = 1'b0;
        end
        #10.0;
      join
    end
  endtask

  // SDFH holds QN, so every flop inverts and the chain inverts when its length is odd
  function automatic int mismatches(int chain, int length);
    int count = 0;
    logic invert = length[0];
    for (int cycle = length; cycle < observed[chain].size(); cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // shortest delay at which the output repeats the input, or -1
  function automatic int measured_length(int chain);
    int cycles = observed[chain].size();
    for (int length = 0; length < cycles - MARGIN; length++) begin
      bit match = 1'b1;
      for (int cycle = length; cycle < cycles && match; cycle++) begin
        match = observed[chain][cycle] === (pattern[chain][cycle - length] ^ length[0]);
      end
      if (match) begin
        return length;
      end
    end
    return -1;
  endfunction

  function automatic int leading_unknowns(int chain);
    int count = 0;
    while (count < observed[chain].size() && $isunknown(observed[chain][count])) begin
      count++;
    end
    return count;
  endfunction

  function automatic string shown(int length);
    return length < 0 ? "none" : $sformatf("%0d", length);
  endfunction

  real skews [3] = '{0.0, 2.5, -2.5};

  initial begin
    int longest;
    int unknowns [CHAINS];
    int lengths [CHAINS][3];
    int errors [CHAINS];
    int compared [CHAINS];

    read_chains();
    longest = 0;
    foreach (expected[chain]) begin
      longest = expected[chain] > longest ? expected[chain] : longest;
      errors[chain] = 0;
      compared[chain] = 0;
    end

    // the first pass starts from power-up X, so scan_out stays unknown for as many shifts as the chain has flops
    foreach (skews[pass]) begin
      shift(2 * longest + MARGIN, skews[pass], 17 * pass + 1);
      foreach (expected[chain]) begin
        if (pass == 0) begin
          unknowns[chain] = leading_unknowns(chain);
        end
        lengths[chain][pass] = measured_length(chain);
        errors[chain] += mismatches(chain, expected[chain]);
        compared[chain] += observed[chain].size() - expected[chain];
      end
    end

    foreach (expected[chain]) begin
      bit good;
      good = errors[chain] == 0 && unknowns[chain] == expected[chain];
      foreach (skews[pass]) begin
        good &= lengths[chain][pass] == expected[chain];
      end
      $display("scan chain %0d: %s, length %s/%s/%s at pclk skew 0, +2.5, -2.5 ns, expected %0d, X until bit %0d, %0d of %0d bits wrong, clocks %s",
               chain, good ? "PASS" : "FAIL", shown(lengths[chain][0]), shown(lengths[chain][1]),
               shown(lengths[chain][2]), expected[chain], unknowns[chain], errors[chain], compared[chain], clocks[chain]);
      if (!good) begin
        $error("scan chain %0d fails", chain);
      end
    end
    $finish;
  end

endmodule
