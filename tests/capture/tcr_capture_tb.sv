`timescale 1ns / 1ps

module tcr_capture_tb;

  import tcr_capture_pkg::*;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in;

  logic rst_n;
  logic presetn;
  logic req_valid;
  logic [63:0] req_data;
  logic coef_valid;
  logic [127:0] coef_data;
  logic res_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;

  wire req_ready;
  wire coef_ready;
  wire res_valid;
  wire [287:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [CHAINS-1:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tcr_capture_sites sites ();

  localparam int OBSERVED_BITS = 5 + $bits(res_data) + $bits(apb_prdata) + CHAINS;

  wire [OBSERVED_BITS-1:0] observed = {req_ready, coef_ready, res_valid, res_data, apb_prdata, apb_pready,
                                       apb_pslverr, scan_out};

  // patterns
  // A pattern is drawn from its own number, so every process of a run sees the same ones.
  longint unsigned random_state;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40];
  endfunction

  function automatic logic [127:0] random_bits(int width);
    logic [127:0] value = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      value[bit_index] = random_bit();
    end
    return value;
  endfunction

  int seed = 1;
  int chain_length [CHAINS];
  bit chain_parity [CHAINS];
  int chain_flop [CHAINS][$];
  bit inversion [];
  int flop_gate [];
  int chained [$];
  string flop_name [];

  logic [CHAINS-1:0] drawn_scan_in;

  task automatic draw_pattern(int pattern);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 32) ^ longint'(pattern + 1) * 64'hbf58_476d_1ce4_e5b9;
    repeat (16) void'(random_bit());
    foreach (load[index]) begin
      load[index] = 1'bx;
    end
    foreach (chain_flop[chain, position]) begin
      load[chain_flop[chain][position]] = random_bit();
    end
    rst_n = random_bit();
    presetn = random_bit();
    req_valid = random_bit();
    req_data = random_bits($bits(req_data));
    coef_valid = random_bit();
    coef_data = random_bits($bits(coef_data));
    res_ready = random_bit();
    apb_psel = random_bit();
    apb_penable = random_bit();
    apb_pwrite = random_bit();
    apb_paddr = random_bits($bits(apb_paddr));
    apb_pwdata = random_bits($bits(apb_pwdata));
    apb_pstrb = random_bits($bits(apb_pstrb));
    apb_pprot = random_bits($bits(apb_pprot));
    drawn_scan_in = random_bits(CHAINS);
    scan_in = drawn_scan_in;
  endtask

  task automatic pulse();
    clk = 1'b1;
    pclk = 1'b1;
    #1;
    clk = 1'b0;
    pclk = 1'b0;
    #1;
  endtask

  task automatic set_state();
    ->deposit;
    restore();
  endtask

  // frozen scan flops keep their state, so only the flops outside the chains are set again
  int macros_restored = 0;

  task automatic restore();
    unscanned_restores++;
    captured = load;
    sites.restore_macros(macros_restored);
    #1;
  endtask

  // a bit counts only where both runs know it
  function automatic bit outputs_differ(logic [OBSERVED_BITS-1:0] good, logic [OBSERVED_BITS-1:0] faulty);
    if ((good ^ faulty) === '0) begin
      return 1'b0;
    end
    for (int bit_index = 0; bit_index < OBSERVED_BITS; bit_index++) begin
      if (good[bit_index] !== faulty[bit_index] && !$isunknown(good[bit_index]) && !$isunknown(faulty[bit_index])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int first_difference(logic good []);
    foreach (chained[position]) begin
      automatic int index = chained[position];
      if (captured[index] !== good[index] && !$isunknown(captured[index]) && !$isunknown(good[index])) begin
        return index;
      end
    end
    return -1;
  endfunction

  // inputs
  task automatic read_chains(string path);
    string line;
    string name;
    int file;
    int chain;
    int position;
    int length;
    int parity;
    int flip;
    int gate;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    inversion = new[flops];
    flop_gate = new[flops];
    flop_name = new[flops];
    foreach (flop_gate[index]) begin
      flop_gate[index] = -1;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d parity %d", chain, length, parity) == 3) begin
        chain_length[chain] = length;
        chain_parity[chain] = parity;
      end else if ($sscanf(line, "flop %d %d %d %d %s", chain, position, flip, gate, name) == 5) begin
        if (!index_of.exists(name)) begin
          $fatal(1, "chain %0d flop %s is no scan flop of the netlist", chain, name);
        end
        if (position != chain_flop[chain].size()) begin
          $fatal(1, "chain %0d lists position %0d out of order", chain, position);
        end
        chain_flop[chain].push_back(index_of[name]);
        inversion[index_of[name]] = flip;
        flop_gate[index_of[name]] = gate;
        flop_name[index_of[name]] = name;
        chained.push_back(index_of[name]);
      end else begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
    end
    $fclose(file);
    foreach (chain_flop[chain]) begin
      if (chain_flop[chain].size() != chain_length[chain] || chain_length[chain] == 0) begin
        $fatal(1, "chain %0d has %0d flops, its header says %0d", chain, chain_flop[chain].size(), chain_length[chain]);
      end
    end
  endtask

  bit stuck [];

  task automatic read_faults(string path);
    string line;
    string kind;
    int file;
    int fault;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    stuck = new[sites.FAULTS];
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", fault, kind, value) != 3 || fault < 0 || fault >= sites.FAULTS) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      stuck[fault] = value;
    end
    $fclose(file);
  endtask

  // functional preload
  // Every bank is written and then read in functional mode, so that each macro holds
  // known read data through the patterns, while test_mode keeps its chip enable low.
  localparam int BANKS = 8;
  localparam int PRELOAD_PRIMITIVE = 42;
  localparam int PRELOAD_TIMEOUT = 200;
  localparam int PRELOAD_DRAIN = 32;

  int preload_cycles = 0;

  task automatic preload_cycle(string what, int waited);
    if (waited >= PRELOAD_TIMEOUT) begin
      $fatal(1, "preload: %s not accepted within %0d cycles", what, PRELOAD_TIMEOUT);
    end
    pulse();
    preload_cycles++;
  endtask

  task automatic preload();
    logic [95:0] entry;
    bit accepted;

    random_state = 64'h6a09_e667_f3bc_c908 ^ (longint'(seed) << 32);
    repeat (16) void'(random_bit());
    frozen = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_data = '0;
    coef_valid = 1'b0;
    coef_data = '0;
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    // both domains through reset
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      preload_cycle("reset", cycle);
    end
    rst_n = 1'b1;
    presetn = 1'b1;

    // one entry in every bank, all at one primitive of buffer 0
    for (int bank = 0; bank < BANKS; bank++) begin
      entry = random_bits(96);
      coef_data = '0;
      coef_data[95:0] = entry;
      coef_data[102:96] = PRELOAD_PRIMITIVE;
      coef_data[103] = 1'b0;
      coef_data[106:104] = bank;
      coef_valid = 1'b1;
      #1;
      for (int waited = 0; ; waited++) begin
        accepted = coef_ready === 1'b1;
        preload_cycle($sformatf("the write to bank %0d", bank), waited);
        if (accepted) begin
          break;
        end
      end
      coef_valid = 1'b0;
    end

    // 2D requests, each naming two banks as slot_s and slot_t
    for (int pair = 0; pair < BANKS / 2; pair++) begin
      req_data = '0;
      req_data[11:0] = pair;
      req_data[12] = 1'b0;
      req_data[19:13] = PRELOAD_PRIMITIVE;
      req_data[21:20] = 2'd0;
      req_data[24:22] = 2 * pair;
      req_data[27:25] = 2 * pair + 1;
      req_valid = 1'b1;
      #1;
      for (int waited = 0; ; waited++) begin
        accepted = req_ready === 1'b1;
        preload_cycle($sformatf("the request for banks %0d and %0d", 2 * pair, 2 * pair + 1), waited);
        if (accepted) begin
          break;
        end
      end
      req_valid = 1'b0;
    end

    for (int cycle = 0; cycle < PRELOAD_DRAIN; cycle++) begin
      preload_cycle("drain", cycle);
    end
    if (sites.unknown_macros() != 0) begin
      $fatal(1, "preload: %0d of %0d macros hold unknown read data", sites.unknown_macros(), sites.MACROS);
    end
    test_mode = 1'b1;
    #1;
    $display("capture preload: %0d macros hold known read data after %0d cycles", sites.MACROS, preload_cycles);
  endtask

  // one pattern shifted in, captured and shifted out through every chain, against the same
  // pattern set by deposit
  task automatic shift_check();
    int longest = 0;
    int wrong = 0;
    int unknown = 0;
    int outputs_wrong = 0;
    logic unloaded [];
    logic [OBSERVED_BITS-1:0] shifted_before;
    logic [OBSERVED_BITS-1:0] shifted_after;
    logic [OBSERVED_BITS-1:0] deposited_before;
    logic [OBSERVED_BITS-1:0] deposited_after;
    logic good [];

    foreach (chain_length[chain]) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    draw_pattern(0);
    unloaded = new[flops];

    frozen = 1'b0;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      foreach (chain_flop[chain]) begin
        automatic int position = longest - 1 - cycle;
        if (position < chain_length[chain]) begin
          automatic int index = chain_flop[chain][position];
          scan_in[chain] = load[index] ^ inversion[index];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      #1;
      pulse();
    end
    scan_in = drawn_scan_in;
    scan_en = 1'b0;
    #1;
    shifted_before = observed;
    pulse();
    shifted_after = observed;
    scan_en = 1'b1;
    #1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      foreach (chain_flop[chain]) begin
        automatic int position = chain_length[chain] - 1 - cycle;
        if (position >= 0) begin
          automatic int index = chain_flop[chain][position];
          unloaded[index] = scan_out[chain] ^ inversion[index] ^ chain_parity[chain];
        end
      end
      pulse();
    end

    scan_en = 1'b0;
    frozen = 1'b1;
    set_state();
    deposited_before = observed;
    pulse();
    good = captured;
    load = good;
    set_state();
    deposited_after = observed;

    foreach (chained[position]) begin
      automatic int index = chained[position];
      wrong += unloaded[index] !== good[index];
      unknown += $isunknown(good[index]);
    end
    for (int bit_index = 0; bit_index < OBSERVED_BITS; bit_index++) begin
      outputs_wrong += shifted_before[bit_index] !== deposited_before[bit_index];
      outputs_wrong += shifted_after[bit_index] !== deposited_after[bit_index];
    end
    $display("capture shift: %s, %0d of %0d unloaded bits and %0d of %0d port bits differ from the deposited pattern, %0d bits unknown in both",
             wrong == 0 && outputs_wrong == 0 ? "PASS" : "FAIL", wrong, chained.size(), outputs_wrong, 2 * OBSERVED_BITS,
             unknown);
  endtask

  // faults of this process, dropped at their first detection
  task automatic fault_run(int shard, int shards, int patterns);
    int mine [$];
    int detected_at [];
    string detected_by [];
    int excited [];
    logic site [];
    logic good [];
    logic would_load [];
    logic [OBSERVED_BITS-1:0] good_before;
    logic [OBSERVED_BITS-1:0] good_after;
    int gates = sites.GATES;
    logic enable [] = new[gates];
    logic test_enable [] = new[gates];
    int changing [] = new[gates];
    int unknown [] = new[gates];
    int test_open [] = new[gates];
    int enable_unknown [] = new[gates];
    int enable_count [][2] = new[gates];
    int chances [][2] = new[gates];
    int unknown_data [][2] = new[gates];
    int own_value [][2] = new[gates];

    for (int fault = shard; fault < sites.FAULTS; fault += shards) begin
      mine.push_back(fault);
    end
    detected_at = new[sites.FAULTS];
    detected_by = new[sites.FAULTS];
    excited = new[sites.FAULTS];
    site = new[sites.FAULTS];
    foreach (detected_at[fault]) begin
      detected_at[fault] = -1;
    end

    frozen = 1'b1;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      int remaining = 0;

      // good machine before and at the edge
      draw_pattern(pattern);
      set_state();
      good_before = observed;
      foreach (mine[position]) begin
        site[mine[position]] = sites.site_value(mine[position]);
      end
      for (int gate = 0; gate < gates; gate++) begin
        enable[gate] = sites.gate_ena(gate);
        test_enable[gate] = sites.gate_se(gate);
      end
      pulse();
      good = captured;

      // what each register would load with every gate open, for the reasons of misses
      restore();
      sites.open_gates();
      #1;
      pulse();
      would_load = captured;
      sites.close_gates();
      foreach (changing[gate]) begin
        changing[gate] = 0;
        unknown[gate] = 0;
      end
      foreach (chained[position]) begin
        automatic int index = chained[position];
        automatic int gate = flop_gate[index];
        if (gate >= 0) begin
          changing[gate] += would_load[index] !== load[index] && !$isunknown(would_load[index]) && !$isunknown(load[index]);
          unknown[gate] += $isunknown(would_load[index]);
        end
      end
      // counted whatever the test enable holds, which shows how the gate would fare without it
      for (int gate = 0; gate < gates; gate++) begin
        test_open[gate] += test_enable[gate] !== 1'b0;
        if ($isunknown(enable[gate])) begin
          enable_unknown[gate]++;
        end else begin
          enable_count[gate][enable[gate]]++;
          chances[gate][enable[gate]] += changing[gate] > 0;
          unknown_data[gate][enable[gate]] += changing[gate] == 0 && unknown[gate] > 0;
          own_value[gate][enable[gate]] += changing[gate] == 0 && unknown[gate] == 0;
        end
      end

      // faults at the ports before the edge and in the registers after it
      foreach (mine[position]) begin
        automatic int fault = mine[position];
        automatic int index;
        if (detected_at[fault] >= 0) begin
          continue;
        end
        excited[fault] += site[fault] === !stuck[fault];
        restore();
        sites.apply_fault(fault);
        #1;
        if (outputs_differ(good_before, observed)) begin
          detected_at[fault] = pattern;
          detected_by[fault] = "ports before the edge";
        end else begin
          pulse();
          index = first_difference(good);
          if (index >= 0) begin
            detected_at[fault] = pattern;
            detected_by[fault] = flop_name[index];
          end
        end
        sites.remove_fault(fault);
        #1;
        remaining += detected_at[fault] < 0;
      end

      // faults at the ports after the edge, from the good machine's new state, which every
      // fault left undetected so far has reached too
      if (remaining > 0) begin
        load = good;
        set_state();
        good_after = observed;
        foreach (mine[position]) begin
          automatic int fault = mine[position];
          if (detected_at[fault] >= 0) begin
            continue;
          end
          restore();
          sites.apply_fault(fault);
          #1;
          if (outputs_differ(good_after, observed)) begin
            detected_at[fault] = pattern;
            detected_by[fault] = "ports after the edge";
          end
          sites.remove_fault(fault);
          #1;
        end
      end
    end

    foreach (mine[position]) begin
      automatic int fault = mine[position];
      if (detected_at[fault] >= 0) begin
        $display("fault %0d detected %0d %s", fault, detected_at[fault], detected_by[fault]);
      end else begin
        $display("fault %0d undetected %0d", fault, excited[fault]);
      end
    end
    if (shard == 0) begin
      for (int gate = 0; gate < gates; gate++) begin
        $display("gate %0d open %0d unknown %0d enable0 %0d chances0 %0d unknown0 %0d own0 %0d enable1 %0d chances1 %0d unknown1 %0d own1 %0d",
                 gate, test_open[gate], enable_unknown[gate],
                 enable_count[gate][0], chances[gate][0], unknown_data[gate][0], own_value[gate][0],
                 enable_count[gate][1], chances[gate][1], unknown_data[gate][1], own_value[gate][1]);
      end
    end
    $display("macro outputs restored %0d", macros_restored);
    $display("shard %0d of %0d: %0d faults, %0d patterns", shard, shards, mine.size(), patterns);
  endtask

  initial begin
    string chains_path;
    string faults_path;
    int shard;
    int shards;
    int patterns;

    if (!$value$plusargs("chains=%s", chains_path) || !$value$plusargs("faults=%s", faults_path)) begin
      $fatal(1, "no chain or fault list given (+chains=FILE +faults=FILE)");
    end
    if (!$value$plusargs("shard=%d", shard)) begin
      shard = 0;
    end
    if (!$value$plusargs("shards=%d", shards)) begin
      shards = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 256;
    end
    void'($value$plusargs("seed=%d", seed));

    // every scan flop has enrolled by now
    #1;
    load = new[flops];
    captured = new[flops];
    read_chains(chains_path);
    read_faults(faults_path);
    if (chained.size() != flops) begin
      $display("capture note: %0d scan flops outside the chains stay unknown", flops - chained.size());
    end

    if ($test$plusargs("preload")) begin
      preload();
    end
    sites.keep_macros();

    if ($test$plusargs("shift")) begin
      shift_check();
    end else begin
      fault_run(shard, shards, patterns);
    end
    $finish;
  end

endmodule
