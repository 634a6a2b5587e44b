`timescale 1ns / 1ps

module tcr_tb;

  import tcr_model_pkg::*;
  import tcr_tb_pkg::*;

  localparam int LANES = tcr_pkg::LANES;

  // clocks and resets

  real period_ns;
  int period_ps;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // pclk runs at 10 ns with a phase that shares no edge with clk
  initial begin
    #3.337;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // ports

  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [127:0] coef_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [287:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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

  // run state

  string test_name = "modes";
  string runs[$];
  string current_run = "";
  event run_started;
  int seed = 1;
  int errors = 0;
  int checks = 0;
  bit checks_on = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // coefficient store mirror, in acceptance order

  logic [95:0] store [8][2][128];
  bit known [8][2][128];
  int recent_writes[$];

  // an entry that may hold either its mirror value or this other one
  int either_buffer = -1;
  int either_entry = -1;
  logic [95:0] either_value;

  // configuration that the core holds; either one while a change is in flight
  config_t config_now = CONFIG_DEFAULT;
  config_t config_other = CONFIG_DEFAULT;
  bit config_either = 1'b0;
  logic [31:0] ctrl_shadow = 32'h1;

  typedef struct {
    logic [63:0] request;
    logic [287:0] result_a;
    logic [287:0] result_b;
    int replays_a;
    int replays_b;
    bit nonfinite_a;
    bit nonfinite_b;
    bit either;
    int number;
    bit first_after_core_reset;
    bit first_after_apb_reset;
  } expected_t;

  expected_t expected_queue[$];

  // bench counts since the last core reset
  int accepted_requests = 0;
  int accepted_writes = 0;
  int sent_results = 0;
  int sent_replays = 0;
  int sent_replays_most = 0;
  int stall_cycles = 0;
  bit seen_nonfinite = 1'b0;
  bit seen_reserved = 1'b0;
  int lod_high = 0;
  int lod_low = 0;
  int lod_middle = 0;
  int sensitive_first = 0;
  int first_core_checked = 0;
  int first_apb_checked = 0;
  int writes_behind_requests = 0;
  int results_during_apb_reset = 0;
  int writes_during_apb_reset = 0;

  // stimulus queues and knobs

  logic [63:0] request_queue[$];
  logic [127:0] write_queue[$];
  logic [127:0] stream_list[$];
  int stream_index = 0;
  int stream_passes = 0;
  bit stream_on = 1'b0;
  int request_gap = 0;
  int request_idle = 0;
  int idle_left = 0;
  int write_gap = 0;
  int next_tag = 0;

  typedef enum int {READY_HIGH, READY_LOW, READY_PATTERN, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  bit [7:0] ready_pattern = 8'h1;
  int ready_period = 1;
  int ready_step = 0;
  int ready_percent = 100;

  // reset observation, counted in edges of the domain's clock
  int core_fall_edges = 0;
  int core_rise_edges = 0;
  bit core_rise_seen = 1'b0;
  bit core_blocked = 1'b1;
  bit after_core_reset = 1'b0;
  bit first_write_pending = 1'b0;
  int first_write_entry = -1;
  int apb_fall_edges = 0;
  int apb_rise_edges = 0;
  bit apb_rise_seen = 1'b0;
  config_t config_before_apb_reset = CONFIG_DEFAULT;
  bit apb_blocked = 1'b1;
  bit after_apb_reset = 1'b0;
  realtime last_clk_rise = 0.0;
  longint clk_edges = 0;

  // request driver
  always @(posedge clk) begin
    if (!req_valid || req_ready === 1'b1) begin
      if (req_valid) idle_left = request_idle;
      if (idle_left == 0 && request_queue.size() > 0 && $urandom_range(0, 99) >= request_gap) begin
        req_valid <= 1'b1;
        req_data <= request_queue.pop_front();
      end else begin
        if (idle_left > 0) idle_left--;
        req_valid <= 1'b0;
        req_data <= {$urandom, $urandom};
      end
    end
  end

  // coefficient driver
  always @(posedge clk) begin
    if (!coef_valid || coef_ready === 1'b1) begin
      if (write_queue.size() > 0 && $urandom_range(0, 99) >= write_gap) begin
        coef_valid <= 1'b1;
        coef_data <= write_queue.pop_front();
      end else if (stream_on && stream_list.size() > 0) begin
        coef_valid <= 1'b1;
        coef_data <= stream_list[stream_index];
        stream_index = (stream_index + 1) % stream_list.size();
        if (stream_index == 0) stream_passes++;
      end else begin
        coef_valid <= 1'b0;
        coef_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // result sink
  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW: res_ready <= 1'b0;
      READY_PATTERN: begin
        res_ready <= ready_pattern[ready_step % ready_period];
        ready_step <= (ready_step + 1) % ready_period;
      end
      default: res_ready <= $urandom_range(0, 99) < ready_percent;
    endcase
  end

  function automatic bit entry_known(input logic [63:0] request);
    logic [7:0] banks;
    banks = request_banks(request);
    for (int bank = 0; bank < 8; bank++) begin
      if (banks[bank] && !known[bank][request_buffer(request)][request_primitive(request)]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void predict(input logic [63:0] request, input config_t setting,
                                  output logic [287:0] result, output int replays,
                                  output bit nonfinite);
    int buffer;
    int entry;
    buffer = request_buffer(request);
    entry = request_primitive(request);
    expected_result(request, store[request_slot(request, 0)][buffer][entry],
                    store[request_slot(request, 1)][buffer][entry],
                    store[request_slot(request, 2)][buffer][entry],
                    store[request_slot(request, 3)][buffer][entry], setting, result, replays, nonfinite);
  endfunction

  function automatic int entry_index(input int bank, input int buffer, input int entry);
    return bank * 256 + buffer * 128 + entry;
  endfunction

  function automatic void take_write(input logic [127:0] data);
    int bank;
    int buffer;
    int entry;
    bank = int'(data[106:104]);
    buffer = int'(data[103]);
    entry = int'(data[102:96]);
    for (int index = 0; index < expected_queue.size(); index++) begin
      if (request_buffer(expected_queue[index].request) == buffer) begin
        writes_behind_requests++;
        break;
      end
    end
    store[bank][buffer][entry] = data[95:0];
    known[bank][buffer][entry] = 1'b1;
    recent_writes.push_back(entry_index(bank, buffer, entry));
    accepted_writes++;
    if (first_write_pending) begin
      first_write_pending = 1'b0;
      first_write_entry = entry_index(bank, buffer, entry);
      $display("note: first write after core reset accepted %0d edges after rst_n rose, bank %0d buffer %0d entry %0d",
               core_rise_edges, bank, buffer, entry);
    end
  endfunction

  function automatic void take_request(input logic [63:0] request);
    expected_t item;
    logic [287:0] other;
    logic [7:0] banks;
    logic [95:0] kept [8];
    int replays;
    bit nonfinite;
    item.request = request;
    item.number = accepted_requests;
    accepted_requests++;
    if (!entry_known(request)) begin
      fail($sformatf("bench: request %016h reads an entry that is not known", request));
    end
    predict(request, config_now, item.result_a, item.replays_a, item.nonfinite_a);
    item.either = config_either;
    item.result_b = item.result_a;
    item.replays_b = item.replays_a;
    item.nonfinite_b = item.nonfinite_a;
    if (config_either) predict(request, config_other, item.result_b, item.replays_b, item.nonfinite_b);
    if (!config_either && request_buffer(request) == either_buffer && request_primitive(request) == either_entry) begin
      banks = request_banks(request);
      for (int bank = 0; bank < 8; bank++) begin
        kept[bank] = store[bank][either_buffer][either_entry];
        if (banks[bank]) store[bank][either_buffer][either_entry] = either_value;
      end
      predict(request, config_now, item.result_b, item.replays_b, item.nonfinite_b);
      for (int bank = 0; bank < 8; bank++) store[bank][either_buffer][either_entry] = kept[bank];
      item.either = 1'b1;
    end
    if (request_mode(request) == 3) seen_reserved = 1'b1;
    item.first_after_core_reset = after_core_reset;
    item.first_after_apb_reset = after_apb_reset && !config_either;
    if (after_core_reset) begin
      after_core_reset = 1'b0;
      predict(request, CONFIG_DEFAULT, other, replays, nonfinite);
      if (other != item.result_a) sensitive_first++;
      $display("note: first request after core reset accepted %0d edges after rst_n rose, tag %03h, CTRL %08h",
               core_rise_edges, request[11:0], ctrl_shadow);
    end
    if (item.first_after_apb_reset) begin
      after_apb_reset = 1'b0;
      predict(request, config_before_apb_reset, other, replays, nonfinite);
      if (other != item.result_a) sensitive_first++;
      $display("note: first request after APB reset accepted %0d pclk edges after presetn rose, tag %03h",
               apb_rise_edges, request[11:0]);
    end
    expected_queue.push_back(item);
  endfunction

  function automatic void take_result(input logic [287:0] result);
    expected_t item;
    bit match_a;
    bit match_b;
    if (expected_queue.size() == 0) begin
      fail($sformatf("result with no request outstanding: %s", result_text(result)));
      return;
    end
    item = expected_queue.pop_front();
    match_a = result === item.result_a;
    match_b = item.either && result === item.result_b;
    checks++;
    if (!match_a && !match_b) begin
      fail($sformatf("run %s quad %0d request %016h (mode %0d buffer %0d entry %0d)", current_run,
                     item.number, item.request, request_mode(item.request),
                     request_buffer(item.request), request_primitive(item.request)));
      if (errors <= 40) begin
        $display("  expected %s", result_text(item.result_a));
        if (item.either) $display("  or       %s", result_text(item.result_b));
        $display("  got      %s", result_text(result));
      end
    end
    // where both configurations give this result, REPLAYS may count either one's replays
    sent_results++;
    if (match_a && match_b) begin
      sent_replays += item.replays_a < item.replays_b ? item.replays_a : item.replays_b;
      sent_replays_most += item.replays_a > item.replays_b ? item.replays_a : item.replays_b;
    end else begin
      sent_replays += match_a ? item.replays_a : item.replays_b;
      sent_replays_most += match_a ? item.replays_a : item.replays_b;
    end
    if (match_a ? item.nonfinite_a : item.nonfinite_b) seen_nonfinite = 1'b1;
    if (result[275:268] == 8'd127) lod_high++;
    else if (result[275:268] == 8'h80) lod_low++;
    else lod_middle++;
    if (item.first_after_core_reset) first_core_checked++;
    if (item.first_after_apb_reset) first_apb_checked++;
  endfunction

  // transfer monitor
  bit monitor_on = 1'b0;
  logic [287:0] held_result;
  bit held = 1'b0;
  int result_edges[$];
  bit record_results = 1'b0;
  logic [287:0] kept_results[$];
  bit keep_results = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
    last_clk_rise = $realtime;
    if (!rst_n) core_fall_edges++;
    else core_rise_edges++;
    core_blocked = (!rst_n && core_fall_edges >= 4) || (rst_n && core_rise_seen && core_rise_edges <= 4);
    if (core_blocked) monitor_on = 1'b1;

    if (checks_on && core_blocked && (req_ready !== 1'b0 || coef_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail($sformatf("port handshake not held off in core reset: req_ready %b coef_ready %b res_valid %b",
                     req_ready, coef_ready, res_valid));
    end

    // outputs mean nothing until the first reset has acted
    if (monitor_on) begin
      if (checks_on && held && rst_n && (res_valid !== 1'b1 || res_data !== held_result)) begin
        fail("res_valid lowered or res_data changed before the transfer");
      end
      held = res_valid === 1'b1 && res_ready !== 1'b1;
      held_result = res_data;

      if (coef_valid && coef_ready === 1'b1) begin
        take_write(coef_data);
        if (!presetn) writes_during_apb_reset++;
      end
      if (req_valid && req_ready === 1'b1) take_request(req_data);
      if (res_valid === 1'b1 && res_ready) begin
        take_result(res_data);
        if (record_results) result_edges.push_back(int'(clk_edges));
        if (keep_results) kept_results.push_back(res_data);
        if (!presetn) results_during_apb_reset++;
      end
      if (res_valid === 1'b1 && !res_ready) stall_cycles++;
    end
  end

  // mean clocks between results, after the first few
  function automatic real rate(input int skip);
    int count;
    count = result_edges.size() - skip;
    if (count < 2) return 1000.0;
    return real'(result_edges[result_edges.size() - 1] - result_edges[skip]) / real'(count - 1);
  endfunction

  // handshakes move only on a rising clk edge
  always @(req_ready or coef_ready or res_valid) begin
    if (checks_on && $realtime != last_clk_rise) begin
      fail($sformatf("req_ready %b coef_ready %b res_valid %b changed away from a rising clk edge",
                     req_ready, coef_ready, res_valid));
    end
  end

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_rise_seen = 1'b0;
  end

  // Requests still inside are discarded and the entries of recent writes become
  // uncertain, since such a write may have been lost.
  always @(posedge rst_n) begin
    core_rise_edges = 0;
    core_rise_seen = core_fall_edges >= 3;
    expected_queue.delete();
    foreach (recent_writes[index]) begin
      known[recent_writes[index] / 256][(recent_writes[index] / 128) % 2][recent_writes[index] % 128] = 1'b0;
    end
    recent_writes.delete();
    accepted_requests = 0;
    sent_results = 0;
    sent_replays = 0;
    sent_replays_most = 0;
    stall_cycles = 0;
    seen_nonfinite = 1'b0;
    seen_reserved = 1'b0;
    after_core_reset = checks_on;
    first_write_pending = checks_on;
  end

  // APB reset: the core takes the defaults, and requests accepted while the pin is
  // low may still carry the old configuration
  always @(negedge presetn) begin
    apb_fall_edges = 0;
    apb_rise_seen = 1'b0;
    config_before_apb_reset = config_now;
    config_other = config_now;
    config_now = CONFIG_DEFAULT;
    config_either = config_other != CONFIG_DEFAULT;
    ctrl_shadow = 32'h1;
  end

  always @(posedge presetn) begin
    apb_rise_edges = 0;
    apb_rise_seen = apb_fall_edges >= 3;
    config_now = CONFIG_DEFAULT;
    config_either = 1'b0;
    after_apb_reset = checks_on;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_fall_edges++;
    else apb_rise_edges++;
    apb_blocked = (!presetn && apb_fall_edges >= 4) || (presetn && apb_rise_seen && apb_rise_edges <= 4);
    if (checks_on && apb_blocked && apb_pready !== 1'b0) fail("apb_pready not held off in APB reset");
  end

  // APB master, one access at a time

  bit apb_busy = 1'b0;
  bit apb_pending = 1'b0;
  bit command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [3:0] command_strobe;
  bit command_now;
  logic [31:0] answer_data;
  bit answer_error;
  bit answer_done;
  int apb_waits = 0;
  int waits = 0;

  always begin
    wait (apb_pending);
    if (!command_now) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= command_write;
    apb_paddr <= command_address;
    apb_pwdata <= command_write ? command_data : 32'($urandom);
    apb_pstrb <= command_write ? command_strobe : 4'h0;
    apb_pprot <= 3'($urandom);
    @(posedge pclk);
    apb_penable <= 1'b1;
    answer_done = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) break;
      if (apb_pready === 1'b1) begin
        answer_data = apb_prdata;
        answer_error = apb_pslverr;
        answer_done = 1'b1;
        break;
      end
      waits++;
      if (waits == 2000) begin
        fail($sformatf("APB access to %03h never completed", command_address));
        break;
      end
    end
    if (waits > apb_waits) apb_waits = waits;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom);
    apb_paddr <= 12'($urandom_range(0, 7) * 4);
    apb_pwdata <= $urandom;
    apb_pstrb <= 4'($urandom);
    apb_pending = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output bit error, output bit done, input bit start_now = 1'b0);
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    command_write = write;
    command_address = address;
    command_data = data;
    command_strobe = strobe;
    command_now = start_now;
    apb_pending = 1'b1;
    wait (!apb_pending);
    read_data = answer_data;
    error = answer_error;
    done = answer_done;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit done;
    apb_access(1'b0, address, '0, 4'h0, value, error, done);
    if (!done) fail($sformatf("APB read of %03h abandoned", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output bit error);
    logic [31:0] unused;
    bit done;
    apb_access(1'b1, address, value, strobe, unused, error, done);
    if (!done) fail($sformatf("APB write of %03h abandoned", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input bit error,
                             input string what);
    logic [31:0] got;
    bit got_error;
    apb_read(address, got, got_error);
    check(got === value && got_error === error,
          $sformatf("%s: read %03h gave %08h error %b, expected %08h error %b", what, address, got,
                    got_error, value, error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input bit error, input string what);
    bit got_error;
    apb_write(address, value, strobe, got_error);
    check(got_error === error, $sformatf("%s: write %03h gave error %b, expected %b", what, address,
                                         got_error, error));
  endtask

  // a CTRL write; requests accepted while it is in flight may take either value
  task automatic write_ctrl(input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] next;
    bit error;
    next = ctrl_shadow;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) next[8 * lane +: 8] = value[8 * lane +: 8];
    end
    next = next & 32'h0000_FF01;
    config_other = ctrl_config(next);
    config_either = config_other != config_now;
    apb_write(ADDR_CTRL, value, strobe, error);
    check(!error, "CTRL write answered with an error");
    ctrl_shadow = next;
    config_now = ctrl_config(next);
    config_either = 1'b0;
  endtask

  // A snapshot read that a core reset overlaps returns the in-reset outcome or a value
  // that the core held before the reset. Reads run with the core idle, so that value is
  // the bench's own count.
  function automatic bit in_reset_outcome(input logic [11:0] address, input logic [31:0] value, input bit error);
    if (address == ADDR_STATUS) return value == 32'h4 && !error;
    return value == 32'h0 && error;
  endfunction

  function automatic void held_range(input logic [11:0] address, output logic [31:0] low, output logic [31:0] high);
    case (address)
      ADDR_STATUS: low = 32'h3;
      ADDR_ERR: low = {30'h0, seen_nonfinite, seen_reserved};
      ADDR_QUADS: low = sent_results;
      ADDR_REPLAYS: low = sent_replays;
      default: low = stall_cycles;
    endcase
    high = address == ADDR_REPLAYS ? sent_replays_most : low;
  endfunction

  task automatic read_counters(input string what);
    logic [31:0] error_bits;
    logic [31:0] replays;
    bit error;
    error_bits = {30'h0, seen_nonfinite, seen_reserved};
    expect_read(ADDR_QUADS, sent_results, 1'b0, {what, ", QUADS"});
    apb_read(ADDR_REPLAYS, replays, error);
    check(!error && replays >= sent_replays && replays <= sent_replays_most,
          $sformatf("%s, REPLAYS %0d error %b, bench counted %0d to %0d", what, replays, error, sent_replays,
                    sent_replays_most));
    expect_read(ADDR_STALLS, stall_cycles, 1'b0, {what, ", STALLS"});
    expect_read(ADDR_ERR, error_bits, 1'b0, {what, ", ERR"});
  endtask

  // waiting

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || req_valid || write_queue.size() > 0 ||
           (coef_valid && !stream_on) || expected_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("no progress: %0d requests, %0d writes, %0d results outstanding",
                       request_queue.size() + req_valid, write_queue.size() + coef_valid,
                       expected_queue.size()));
        finish();
      end
    end
  endtask

  // Everything accepted so far has been performed once STATUS shows IDLE and WQ_EMPTY.
  task automatic settle();
    logic [31:0] status;
    bit error;
    bit idle;
    stream_on = 1'b0;
    ready_mode = READY_HIGH;
    drain();
    idle = 1'b0;
    for (int attempt = 0; attempt < 8 && !idle; attempt++) begin
      apb_read(ADDR_STATUS, status, error);
      check(!error, "STATUS read answered with an error");
      idle = status[1:0] == 2'b11;
    end
    check(idle, $sformatf("STATUS never showed IDLE and WQ_EMPTY after the traffic stopped (%08h)", status));
    check(status[31:2] == 30'h0, $sformatf("STATUS %08h outside reset", status));
    recent_writes.delete();
  endtask

  task automatic finish();
    $display("summary: %0d checks, %0d writes, lod high %0d low %0d between %0d, longest APB wait %0d",
             checks, accepted_writes, lod_high, lod_low, lod_middle, apb_waits);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  // stimulus

  function automatic void queue_write(input int bank, input int buffer, input int entry,
                                      input logic [95:0] value);
    write_queue.push_back(make_write(bank, buffer, entry, value, 21'($urandom)));
  endfunction

  function automatic void fill(input int buffer, input int first, input int count);
    for (int entry = first; entry < first + count; entry++) begin
      for (int bank = 0; bank < 8; bank++) begin
        queue_write(bank, buffer, entry, random_entry());
      end
    end
  endfunction

  function automatic void fill_projective(input int buffer, input int first, input int count);
    for (int entry = first; entry < first + count; entry++) begin
      for (int bank = 0; bank < 8; bank++) begin
        queue_write(bank, buffer, entry, bank >= 6 ? random_q_entry() : random_entry());
      end
    end
  endfunction

  function automatic int take_tag();
    next_tag = (next_tag + 1) % 4096;
    return next_tag;
  endfunction

  function automatic logic [63:0] random_request(input int mode, input int buffer, input int first,
                                                 input int count);
    int bias;
    int slot_q;
    bias = $urandom_range(0, 7) == 0 ? int'(14'($urandom)) : $urandom_range(0, 1023) - 512;
    slot_q = mode == 1 ? $urandom_range(6, 7) : $urandom_range(0, 7);
    return make_request(take_tag(), buffer, first + $urandom_range(0, count - 1), mode,
                        $urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 7), slot_q,
                        $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 12),
                        $urandom_range(0, 12), bias);
  endfunction


  function automatic void queue_requests(input int count, input int weight_2d, input int weight_projective,
                                         input int weight_cube, input int weight_reserved,
                                         input int buffer_choice, input int first, input int span);
    int buffer;
    for (int index = 0; index < count; index++) begin
      buffer = buffer_choice < 0 ? $urandom_range(0, 1) : buffer_choice;
      request_queue.push_back(random_request(random_mode(weight_2d, weight_projective, weight_cube,
                                                         weight_reserved), buffer, first, span));
    end
  endfunction

  function automatic void queue_rewrites(input int count, input int buffer_choice, input int first,
                                         input int span);
    int buffer;
    for (int index = 0; index < count; index++) begin
      buffer = buffer_choice < 0 ? $urandom_range(0, 1) : buffer_choice;
      queue_write($urandom_range(0, 7), buffer, first + $urandom_range(0, span - 1), random_entry());
    end
  endfunction

  // A cube quad whose pixel 0 lies on one face and pixels 1 to 3 on another. One
  // role ramps from 0.5 D at pixel 0 to 4.5 D at pixel 3, one stays at 2 D and one
  // at 0.25 D, with the roles spread over the s, t and r slots and random signs.
  function automatic void queue_span_entries(input int buffer, input int entry, input int slot_s,
                                             input int slot_t, input int slot_r, input int x0,
                                             input int y0);
    longint size;
    logic [95:0] roles [3];
    int order [3];
    int slots [3];
    int pick;
    logic [7:0] exponent;
    size = longint'($urandom_range(1 << 18, 1 << 22)) * 4;
    exponent = 8'($urandom_range(118, 134));
    roles[0] = ramp_entry(exponent, size / 2, size, size, x0, y0);
    roles[1] = make_entry(exponent, 32'(size), 28'h0, 28'h0);
    roles[2] = make_entry(exponent, 32'(size / 8), 28'h0, 28'h0);
    for (int role = 0; role < 3; role++) begin
      if ($urandom_range(0, 1)) begin
        roles[role][31:0] = -roles[role][31:0];
        roles[role][59:32] = -roles[role][59:32];
        roles[role][87:60] = -roles[role][87:60];
      end
    end
    order = '{0, 1, 2};
    for (int role = 2; role > 0; role--) begin
      pick = $urandom_range(0, role);
      {order[role], order[pick]} = {order[pick], order[role]};
    end
    slots = '{slot_s, slot_t, slot_r};
    for (int role = 0; role < 3; role++) queue_write(slots[role], buffer, entry, roles[order[role]]);
  endfunction

  function automatic logic [63:0] span_request(input int buffer, input int entry);
    int quad_x;
    int quad_y;
    quad_x = entry % 16;
    quad_y = (entry / 16) % 16;
    return make_request(take_tag(), buffer, entry, 2, 0, 1, 2, 3, quad_x, quad_y,
                        $urandom_range(4, 10), $urandom_range(4, 10), $urandom_range(0, 255) - 128);
  endfunction

  function automatic void queue_spans(input int count, input int buffer_choice, input int first,
                                     input int span);
    for (int index = 0; index < count; index++) begin
      request_queue.push_back(span_request(buffer_choice < 0 ? $urandom_range(0, 1) : buffer_choice,
                                           first + $urandom_range(0, span - 1)));
    end
  endfunction

  function automatic void queue_span_set(input int buffer, input int first, input int count);
    for (int entry = first; entry < first + count; entry++) begin
      queue_span_entries(buffer, entry, 0, 1, 2, 2 * (entry % 16), 2 * ((entry / 16) % 16));
    end
  endfunction

  // resets

  task automatic start();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1.234;
    presetn = 1'b1;
    repeat (12) @(posedge clk);
    #((period_ps - 130) / 1000.0);
    rst_n = 1'b1;
    wait_request_ready();
    checks_on = 1'b1;
    cycles(4);
  endtask

  // The APB side sees the core in reset for a few pclk cycles after the reset ends.
  task automatic wait_core_running();
    logic [31:0] status;
    bit error;
    status = 32'h4;
    for (int attempt = 0; attempt < 10 && status[2]; attempt++) apb_read(ADDR_STATUS, status, error);
    check(!status[2], "STATUS.CORE_RESET still set well after the core reset");
  endtask

  task automatic wait_request_ready();
    int waited;
    waited = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited == 2000) begin
        fail("req_ready never rose after reset");
        finish();
      end
    end
  endtask

  // rst_n falls fall_ps before a rising clk edge, stays low for edges edges and
  // rises rise_ps before another
  task automatic core_reset(input int fall_ps, input int edges, input int rise_ps);
    @(posedge clk);
    #((period_ps - fall_ps) / 1000.0);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #((period_ps - rise_ps) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real phase_ns, input int edges);
    @(posedge pclk);
    #(phase_ns);
    presetn = 1'b0;
    repeat (edges) @(posedge pclk);
    #(phase_ns);
    presetn = 1'b1;
  endtask

  // rewrite what a reset left uncertain, then read every known entry of the range back
  task automatic restore_and_sweep(input int first, input int count);
    for (int bank = 0; bank < 8; bank++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int entry = first; entry < first + count; entry++) begin
          if (!known[bank][buffer][entry]) queue_write(bank, buffer, entry, random_entry());
        end
      end
    end
    settle();
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int entry = first; entry < first + count; entry++) begin
        request_queue.push_back(make_request(take_tag(), buffer, entry, 1, 0, 1, 0, 2, entry % 16,
                                             0, 6, 6, 0));
        request_queue.push_back(make_request(take_tag(), buffer, entry, 1, 3, 4, 0, 5, entry % 16,
                                             1, 6, 6, 0));
        request_queue.push_back(make_request(take_tag(), buffer, entry, 0, 6, 7, 0, 0, entry % 16,
                                             2, 6, 6, 0));
      end
    end
    settle();
  endtask

  // tests

  task automatic test_modes();
    fill(0, 0, 32);
    fill(1, 0, 32);
    fill_projective(0, 32, 16);
    settle();

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    request_gap = 20;
    write_gap = 30;
    queue_requests(120, 3, 0, 0, 0, -1, 0, 32);
    queue_requests(80, 1, 3, 0, 0, 0, 32, 16);
    queue_rewrites(120, -1, 0, 32);
    drain();
    settle();
    check(!seen_reserved, "bench: a reserved request went out early");
    read_counters("2D and projective");

    ready_mode = READY_RANDOM;
    ready_percent = 60;
    queue_requests(160, 2, 2, 0, 1, -1, 0, 32);
    queue_requests(40, 0, 1, 0, 0, 0, 32, 16);
    queue_rewrites(100, -1, 0, 32);
    drain();
    settle();
    check(seen_reserved, "bench: no reserved request was sent");
    read_counters("with reserved requests");
    expect_write(ADDR_ERR, 32'h1, 4'hF, 1'b0, "ERR.MODE clear");
    seen_reserved = 1'b0;
    expect_read(ADDR_ERR, {30'h0, seen_nonfinite, 1'b0}, 1'b0, "ERR after clearing MODE");

    // a reserved request right after the clear has completed must set MODE again
    request_gap = 0;
    expect_write(ADDR_ERR, 32'h1, 4'hF, 1'b0, "ERR.MODE clear before a reserved request");
    queue_requests(1, 0, 0, 0, 1, -1, 0, 32);
    drain();
    settle();
    check(seen_reserved, "bench: the reserved request was not accepted");
    read_counters("reserved request after the clear");
  endtask

  task automatic test_cube();
    fill(0, 0, 32);
    fill(1, 0, 32);
    queue_span_set(0, 64, 32);
    queue_span_set(1, 64, 32);
    settle();

    ready_mode = READY_RANDOM;
    ready_percent = 70;
    request_gap = 10;
    queue_requests(120, 0, 0, 1, 0, -1, 0, 32);
    queue_rewrites(60, -1, 0, 32);
    drain();

    // spanning quads back to back, then under East back-pressure
    request_gap = 0;
    ready_mode = READY_HIGH;
    queue_spans(24, -1, 64, 32);
    drain();
    ready_mode = READY_PATTERN;
    ready_pattern = 8'b0011;
    ready_period = 4;
    queue_spans(40, -1, 64, 32);
    drain();
    ready_pattern = 8'b01;
    ready_period = 2;
    for (int index = 0; index < 40; index++) begin
      if (index % 3 == 0) queue_requests(1, 0, 0, 1, 0, -1, 0, 32);
      else queue_spans(1, -1, 64, 32);
    end
    drain();

    // Spanning quads offered every 5 clocks must leave every 5 clocks, since each
    // takes at most 4; likewise 2D quads offered every 3 clocks.
    ready_mode = READY_HIGH;
    for (int round = 0; round < 2; round++) begin
      real interval;
      request_idle = round == 0 ? 4 : 2;
      for (int index = 0; index < 40; index++) begin
        if (round == 0) queue_spans(1, -1, 64, 32);
        else request_queue.push_back(random_request(0, $urandom_range(0, 1), 0, 32));
      end
      result_edges.delete();
      record_results = 1'b1;
      drain();
      record_results = 1'b0;
      interval = rate(8);
      $display("note: quads offered every %0d clocks left every %.3f clocks", request_idle + 1, interval);
      check(interval <= (request_idle + 1) * 1.01, $sformatf("quads offered every %0d clocks left every %.3f clocks",
                                                             request_idle + 1, interval));
    end
    request_idle = 0;
    settle();
    read_counters("SEAMLESS on");

    write_ctrl(32'h0000_0000, 4'hF);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    queue_requests(60, 0, 0, 1, 0, -1, 0, 32);
    queue_spans(40, -1, 64, 32);
    drain();
    settle();
    read_counters("SEAMLESS off");

    write_ctrl(32'h0000_E801, 4'hF);
    ready_mode = READY_PATTERN;
    ready_pattern = 8'b011;
    ready_period = 3;
    queue_requests(40, 0, 0, 1, 0, -1, 0, 32);
    queue_spans(40, -1, 64, 32);
    queue_rewrites(40, -1, 0, 32);
    drain();
    settle();
    read_counters("SEAMLESS on, LOD_OFFSET -3");
    check(sent_replays > 0, "bench: no pixel was replayed");
  endtask

  task automatic test_backpressure();
    bit [7:0] patterns [8] = '{8'b1, 8'b01, 8'b011, 8'b001, 8'b0011, 8'b0001, 8'b0111, 8'b0101};
    int periods [8] = '{1, 2, 3, 3, 4, 4, 4, 4};
    fill(0, 0, 32);
    fill(1, 0, 32);
    queue_span_set(0, 64, 16);
    settle();

    for (int round = 0; round < 8; round++) begin
      ready_pattern = patterns[round];
      ready_period = periods[round];
      ready_step = 0;
      ready_mode = READY_PATTERN;
      queue_requests(36, 2, 1, 1, 0, -1, 0, 32);
      queue_spans(8, 0, 64, 16);
      queue_rewrites(20, 1, 0, 32);
      drain();
    end
    settle();
    read_counters("after the fixed patterns");
  endtask

  task automatic test_stall_random();
    int percents [4] = '{30, 55, 80, 95};
    fill(0, 0, 32);
    fill(1, 0, 32);
    queue_span_set(0, 64, 16);
    settle();

    for (int round = 0; round < 4; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = percents[round];
      request_gap = 30;
      write_gap = 40;
      queue_requests(100, 3, 2, 2, 0, -1, 0, 32);
      queue_spans(10, 0, 64, 16);
      queue_rewrites(80, -1, 0, 32);
      drain();
    end
    settle();
    read_counters("after random stalls");
  endtask

  // Queued requests must not see writes accepted after them across a buffer swap, and a
  // burst after idle must not split its reads while setup writes the same banks.
  task automatic test_ordering();
    int behind;
    int coef_waits;
    int write_clocks [2];
    fill(0, 0, 16);
    fill(1, 0, 16);
    settle();

    for (int round = 0; round < 3; round++) begin
      behind = writes_behind_requests;
      ready_mode = READY_LOW;
      queue_requests(40, 2, 1, 1, 0, 0, 0, 16);
      queue_requests(12, 2, 1, 1, 0, 1, 0, 16);
      queue_requests(12, 2, 1, 1, 0, 0, 0, 16);
      cycles(round == 2 ? 10 : 60);
      fill(0, 0, 16);
      coef_waits = 0;
      for (int index = 0; index < 300; index++) begin
        @(posedge clk);
        if (coef_valid && coef_ready !== 1'b1) coef_waits++;
      end
      $display("note: tile swap %0d, %0d writes accepted behind queued requests, coef_ready low %0d cycles",
               round, writes_behind_requests - behind, coef_waits);
      check(writes_behind_requests > behind, "bench: no write was accepted behind a queued request");
      ready_mode = READY_HIGH;
      settle();
    end

    for (int round = 0; round < 8; round++) begin
      int mode;
      int bank;
      int waited;
      cycles(40);
      mode = round % 3;
      bank = 2 * (round % 4);
      if (round >= 4) begin
        for (int index = 0; index < 16; index++) begin
          queue_write(bank + index % 2, index / 8, $urandom_range(0, 15), random_entry());
        end
        cycles(round - 3);
      end
      for (int index = 0; index < 8; index++) begin
        request_queue.push_back(make_request(take_tag(), 0, $urandom_range(0, 15), mode, bank, bank + 1, bank,
                                             bank + 1, $urandom_range(0, 15), $urandom_range(0, 15), 5, 5, 0));
      end
      if (round < 4) begin
        for (int index = 0; index < 16; index++) begin
          queue_write(bank + index % 2, index / 8, $urandom_range(0, 15), random_entry());
        end
      end
      drain();
      waited = 0;
      while (coef_ready !== 1'b1 && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      check(coef_ready === 1'b1, "coef_ready still low after the burst, the write queue did not drain");
      settle();
    end
    read_counters("after the ordering rounds");

    // writes to a bank that no request names go as fast beside requests as alone
    for (int round = 0; round < 2; round++) begin
      longint begun;
      for (int index = 0; index < 200; index++) queue_write(1, 1, $urandom_range(0, 15), random_entry());
      if (round == 1) begin
        for (int index = 0; index < 150; index++) begin
          request_queue.push_back(make_request(take_tag(), 0, $urandom_range(0, 15), $urandom_range(0, 3), 2, 3,
                                               4, 5, $urandom_range(0, 15), $urandom_range(0, 15), 5, 5, 0));
        end
        while (!req_valid) @(posedge clk);
      end
      begun = clk_edges;
      while (write_queue.size() > 0 || coef_valid) @(posedge clk);
      write_clocks[round] = int'(clk_edges - begun);
      settle();
    end
    $display("note: 200 writes to bank 1 took %0d clocks alone and %0d beside requests that do not name it",
             write_clocks[0], write_clocks[1]);
    check(write_clocks[1] <= write_clocks[0] + write_clocks[0] / 20 + 4,
          "requests that do not name a bank slowed the writes to it");
  endtask

  task automatic test_core_reset();
    int fall_phases [5];
    int rise_phases [5];
    int held_high;
    fall_phases = '{3, period_ps / 6, period_ps / 2, period_ps * 3 / 4, period_ps - 3};
    rise_phases = '{period_ps - 3, 3, period_ps / 3, period_ps * 2 / 3, period_ps / 10};
    held_high = 0;
    fill(0, 0, 32);
    fill(1, 0, 32);
    fill(0, 100, 12);
    fill(1, 100, 12);
    settle();

    // mid-traffic: requests read primitives 0 to 7 while writes go to 8 to 31 and 100 to 111
    for (int round = 0; round < 5; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      request_gap = 0;
      write_gap = 30;
      queue_requests(60, 2, 1, 1, 0, -1, 0, 8);
      queue_rewrites(60, -1, 8, 24);
      queue_rewrites(40, -1, 100, 12);
      cycles(20 + $urandom_range(0, 40));
      request_gap = 0;
      write_gap = 0;
      cycles(2);
      if (req_valid && coef_valid) held_high++;
      first_write_entry = -1;
      core_reset(fall_phases[round], 8 + round, rise_phases[round]);
      drain();
      check(first_write_entry >= 0, "bench: no write accepted after the core reset");
      settle();
      expect_read(ADDR_CTRL, ctrl_shadow, 1'b0, "CTRL kept over a core reset");
      read_counters("after a core reset");
      restore_and_sweep(0, 32);
      restore_and_sweep(100, 12);
    end
    check(held_high >= 4, "bench: req_valid and coef_valid were not both high at the resets");
    check(first_core_checked >= 5, "bench: first requests after the resets not checked");

    // pipeline full and res_ready low
    ready_mode = READY_LOW;
    request_gap = 0;
    queue_requests(8, 1, 1, 1, 0, -1, 0, 32);
    cycles(120);
    core_reset(period_ps / 4, 10, period_ps / 2);
    ready_mode = READY_HIGH;
    for (int index = 0; index < 120; index++) begin
      @(posedge clk);
      if (request_queue.size() == 0 && !req_valid && accepted_requests == 0 && res_valid === 1'b1) begin
        fail("a result appeared after the core reset with no new request");
      end
    end
    drain();
    settle();
    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS idle after the reset");
    read_counters("after a reset with the pipeline full");
    queue_requests(20, 1, 1, 1, 0, -1, 0, 32);
    drain();
    settle();
    read_counters("end of the reset run");

    test_mode_write();
    read_counters("after the test mode writes");
  endtask

  // A write accepted while test_mode is 1 may be lost, but never half performed. Each
  // request reads one bank, so its result shows whether that bank kept a mix.
  task automatic test_mode_write();
    logic [95:0] old_entry;
    logic [95:0] new_entry;
    int entry;
    entry = 31;
    old_entry = make_entry(8'd130, 32'h0123_4567, 28'h001_2345, 28'h002_3456);
    new_entry = make_entry(8'd131, 32'h0765_4321, 28'h003_4567, 28'h004_5678);
    for (int bank = 0; bank < 8; bank++) queue_write(bank, 0, entry, old_entry);
    settle();

    @(posedge clk);
    test_mode <= 1'b1;
    cycles(4);
    for (int bank = 0; bank < 8; bank++) queue_write(bank, 0, entry, new_entry);
    drain();
    cycles(20);
    test_mode <= 1'b0;
    cycles(4);

    for (int bank = 0; bank < 8; bank++) store[bank][0][entry] = old_entry;
    either_buffer = 0;
    either_entry = entry;
    either_value = new_entry;
    for (int bank = 0; bank < 8; bank++) begin
      request_queue.push_back(make_request(take_tag(), 0, entry, 0, bank, bank, 0, 0, bank, 3, 6, 6, 0));
    end
    settle();
    either_buffer = -1;
    either_entry = -1;
    for (int bank = 0; bank < 8; bank++) queue_write(bank, 0, entry, random_entry());
    settle();
  endtask

  // the traffic of one APB reset round: a few random quads, then spanning quads
  // whose LOD tells the configurations apart
  task automatic sensitive_traffic();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    request_gap = 10;
    write_gap = 20;
    queue_requests(20, 1, 1, 1, 0, -1, 0, 32);
    queue_spans(100, 0, 64, 16);
    queue_rewrites(120, -1, 32, 32);
    while (request_queue.size() > 90) @(posedge clk);
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    bit done;
    int sensitive;
    fill(0, 0, 64);
    fill(1, 0, 64);
    queue_span_set(0, 64, 16);
    settle();

    for (int writes = 1; writes <= 2; writes++) begin
      write_ctrl(32'h0000_1000, 4'hF);
      if (writes == 2) write_ctrl(32'h0000_F800, 4'h2);
      sensitive = sensitive_first;
      results_during_apb_reset = 0;
      writes_during_apb_reset = 0;
      sensitive_traffic();
      @(posedge pclk);
      #(2.5 + writes);
      presetn = 1'b0;
      repeat (12) @(posedge pclk);
      #(4.1);
      presetn = 1'b1;
      apb_access(1'b0, ADDR_CTRL, '0, 4'h0, value, error, done, 1'b1);
      check(done && !error && value == 32'h1, $sformatf("CTRL after the APB reset reads %08h", value));
      drain();
      check(first_apb_checked == writes, "bench: first request after the APB reset not checked");
      check(sensitive_first > sensitive, "bench: first request after the APB reset insensitive to CTRL");
      check(results_during_apb_reset > 0 && writes_during_apb_reset > 0, "core traffic stopped during the APB reset");
      settle();
      expect_read(ADDR_CTRL, 32'h1, 1'b0, "CTRL after the APB reset");
      expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after the APB reset");
      read_counters("after an APB reset");
    end

    // an access in flight is abandoned
    fork
      apb_access(1'b0, ADDR_QUADS, '0, 4'h0, value, error, done);
      begin
        wait (apb_psel && apb_penable);
        #1.0;
        presetn = 1'b0;
      end
    join
    $display("note: QUADS read %s when presetn fell", done ? "had completed" : "was abandoned");
    repeat (6) @(posedge pclk);
    #(1.7);
    presetn = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after an abandoned access");

    // core reset alone after one and after two CTRL writes
    for (int writes = 1; writes <= 2; writes++) begin
      write_ctrl(32'h0000_0800, 4'hF);
      if (writes == 2) write_ctrl(32'h0000_2000, 4'h3);
      // Which request is accepted first after the reset depends on the result path's
      // timing, and not every spanning quad tells the configurations apart, so the
      // round is repeated until one that does comes first.
      sensitive = sensitive_first;
      for (int round = 0; round < 4 && sensitive_first == sensitive; round++) begin
        sensitive_traffic();
        core_reset(writes == 1 ? 3 : period_ps / 2, 12, period_ps / 4);
        drain();
      end
      check(sensitive_first > sensitive, "bench: first request after the core reset insensitive to CTRL");
      settle();
      expect_read(ADDR_CTRL, ctrl_shadow, 1'b0, "CTRL after the core reset");
      restore_and_sweep(32, 32);
    end
    read_counters("end of the APB reset run");
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit error;
    bit done;
    logic [11:0] unmapped [4] = '{12'h01C, 12'h020, 12'h100, 12'hFFC};
    logic [11:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_QUADS, ADDR_REPLAYS, ADDR_STALLS};

    // register map
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID");
    expect_read(12'h003, ID_VALUE, 1'b0, "ID with address bits 1:0 set");
    expect_read(12'h01B, 32'h0, 1'b0, "STALLS with address bits 1:0 set");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS idle");
    read_counters("after reset");
    write_ctrl(32'hFFFF_FFFF, 4'hF);
    expect_read(ADDR_CTRL, 32'h0000_FF01, 1'b0, "CTRL all ones");
    write_ctrl(32'h1234_5A00, 4'h2);
    expect_read(ADDR_CTRL, 32'h0000_5A01, 1'b0, "CTRL byte 1");
    write_ctrl(32'hFFFF_FF00, 4'h1);
    expect_read(ADDR_CTRL, 32'h0000_5A00, 1'b0, "CTRL byte 0");
    write_ctrl(32'hFFFF_FFFF, 4'h0);
    expect_read(ADDR_CTRL, 32'h0000_5A00, 1'b0, "CTRL no strobe");
    write_ctrl(32'h00FF_C301, 4'h5);
    expect_read(ADDR_CTRL, 32'h0000_5A01, 1'b0, "CTRL bytes 0 and 2");
    write_ctrl(32'h0000_0001, 4'hF);
    expect_read(12'h006, 32'h1, 1'b0, "CTRL with address bits 1:0 set");

    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, 1'b1, "unmapped read");
      expect_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, 1'b1, "unmapped write");
    end
    foreach (read_only[index]) expect_write(read_only[index], 32'hFFFF_FFFF, 4'hF, 1'b1, "read-only write");
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after writes");
    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after writes");
    expect_read(ADDR_CTRL, 32'h1, 1'b0, "CTRL after writes elsewhere");
    read_counters("after writes to read-only registers");

    // counters against the bench's own counts
    fill(0, 0, 32);
    fill(1, 0, 32);
    queue_span_set(0, 64, 16);
    queue_write(0, 0, 40, make_entry(8'd255, 32'h4000_0000, 28'h0, 28'h0));
    queue_write(1, 0, 40, constant_entry(32'h3F80_0000));
    settle();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    queue_requests(40, 2, 1, 1, 1, -1, 0, 32);
    queue_spans(16, 0, 64, 16);
    request_queue.push_back(make_request(take_tag(), 0, 40, 0, 0, 1, 0, 0, 3, 3, 4, 4, 0));
    // snapshots taken while traffic runs
    for (int index = 0; index < 6; index++) begin
      int counted;
      counted = sent_results;
      apb_read(ADDR_QUADS, value, error);
      check(!error && value + 2 >= counted && value <= sent_results,
            $sformatf("QUADS %0d read in traffic, bench counted %0d to %0d", value, counted, sent_results));
      expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID in traffic");
    end
    drain();
    settle();
    check(seen_nonfinite && seen_reserved && sent_replays > 0 && stall_cycles > 0,
          "bench: counters and ERR not all exercised");
    read_counters("after traffic");
    expect_write(ADDR_ERR, 32'h3, 4'h0, 1'b0, "ERR write without strobes");
    expect_read(ADDR_ERR, 32'h3, 1'b0, "ERR kept by a write without strobes");
    expect_write(ADDR_ERR, 32'h1, 4'hF, 1'b0, "ERR clear MODE");
    expect_read(ADDR_ERR, 32'h2, 1'b0, "ERR after clearing MODE");
    expect_write(ADDR_ERR, 32'hFFFF_FFFE, 4'hF, 1'b0, "ERR clear NONFINITE");
    expect_read(ADDR_ERR, 32'h0, 1'b0, "ERR after clearing NONFINITE");
    seen_nonfinite = 1'b0;
    seen_reserved = 1'b0;

    // during a core reset
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h4, 1'b0, "STATUS in core reset");
    expect_read(ADDR_ERR, 32'h0, 1'b1, "ERR read in core reset");
    expect_read(ADDR_QUADS, 32'h0, 1'b1, "QUADS read in core reset");
    expect_read(ADDR_REPLAYS, 32'h0, 1'b1, "REPLAYS read in core reset");
    expect_read(ADDR_STALLS, 32'h0, 1'b1, "STALLS read in core reset");
    expect_write(ADDR_ERR, 32'h3, 4'hF, 1'b1, "ERR write in core reset");
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID in core reset");
    write_ctrl(32'h0000_1300, 4'hF);
    expect_read(ADDR_CTRL, 32'h0000_1300, 1'b0, "CTRL written in core reset");
    expect_write(12'h020, 32'h0, 4'hF, 1'b1, "unmapped write in core reset");
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    wait_request_ready();
    wait_core_running();
    read_counters("after the core reset");
    expect_read(ADDR_STATUS, 32'h3, 1'b0, "STATUS after the core reset");
    queue_requests(12, 0, 0, 1, 0, 0, 0, 32);
    queue_spans(8, 0, 64, 16);
    drain();
    check(first_core_checked > 0, "bench: first request after the core reset not checked");
    settle();
    read_counters("traffic after the core reset");

    // accesses in flight when the core reset asserts
    // A CTRL write completes as if started in reset. A read completes so, or with the
    // value held before the reset.
    for (int round = 0; round < 10; round++) begin
      real delays [6] = '{0.3, 2.0, 1.1, 1.1, 5.0, 9.0};
      real delay;
      realtime fall;
      logic [11:0] address;
      logic [31:0] written;
      logic [31:0] low;
      logic [31:0] high;
      delay = round < 6 ? delays[round] : 1.1 + 5.0 * (round - 6);
      address = round == 1 ? ADDR_ERR : (round == 3 ? ADDR_STATUS : ADDR_QUADS);
      written = {16'h0, 8'(8'h21 + round), 7'h0, 1'(round)};
      held_range(address, low, high);
      fork
        if (round >= 6) write_ctrl(written, 4'hF);
        else apb_access(1'b0, address, '0, 4'h0, value, error, done);
        begin
          wait (apb_psel && apb_penable);
          #(delay);
          rst_n = 1'b0;
          fall = $realtime;
        end
      join
      if (round < 6) begin
        check(done && (in_reset_outcome(address, value, error) || (!error && value >= low && value <= high)),
              $sformatf("read of %03h in flight at the core reset gave %08h error %b, held %0d", address, value,
                        error, low));
      end else begin
        expect_read(ADDR_CTRL, written, 1'b0, "CTRL written as the core reset asserted");
      end
      repeat (2) @(posedge pclk);
      expect_read(ADDR_STATUS, 32'h4, 1'b0, "STATUS in core reset");
      @(posedge clk);
      #0.45;
      rst_n = 1'b1;
      wait_request_ready();
      if (round >= 6) begin
        queue_requests(8, 0, 0, 1, 0, 0, 0, 32);
        queue_spans(8, 0, 64, 16);
      end
      settle();
    end
    read_counters("end of the APB run");
  endtask

  // Snapshot reads that a core reset overlaps. Each read starts with non-zero counters
  // and ERR, so that a copy taken after the reset, which reads 0, is told apart from
  // the copy that the core held before it. No traffic runs during the read, so the core
  // holds one value from the start of the access to the reset. No read follows the
  // traffic before it, so the copy left from the last read is older and differs too.

  int snapshot_in_reset = 0;
  int snapshot_held_over_reset = 0;
  int snapshot_before_reset = 0;
  bit [9:0] snapshot_phases = '0;

  // two of three cycles ready, so that results stall whatever the result path's depth
  task automatic snapshot_traffic();
    ready_mode = READY_PATTERN;
    ready_pattern = 8'b011;
    ready_period = 3;
    ready_step = 0;
    request_gap = 0;
    queue_requests(1, 0, 0, 0, 1, 0, 0, 32);
    queue_spans(2, 0, 64, 16);
    queue_requests(3, 1, 1, 1, 0, 0, 0, 32);
    drain();
    ready_mode = READY_HIGH;
    cycles(8);
  endtask

  // rst_n falls offset_ns after the setup phase of the read begins and stays low for
  // length_ns
  task automatic snapshot_over_reset(input logic [11:0] address, input real offset_ns, input real length_ns);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit done;
    bit in_reset;
    bit held;
    realtime begun;
    realtime fall;
    realtime finished;
    int phase;

    held_range(address, low, high);
    check(address == ADDR_STATUS || low != 0, $sformatf("bench: register %03h is 0 before the read", address));

    @(posedge pclk);
    fork
      begin
        apb_access(1'b0, address, '0, 4'h0, value, error, done);
        finished = $realtime;
      end
      begin
        wait (apb_psel === 1'b1);
        begun = $realtime;
      end
      begin
        #(10.0 + offset_ns);
        rst_n = 1'b0;
        fall = $realtime;
        phase = int'(($realtime - last_clk_rise) * 10.0 / period_ns);
        snapshot_phases[phase > 9 ? 9 : phase] = 1'b1;
        #(length_ns);
        rst_n = 1'b1;
      end
    join

    in_reset = done && in_reset_outcome(address, value, error);
    held = done && !error && value >= low && value <= high;
    if (fall < begun) begin
      check(in_reset, $sformatf("read of %03h begun %.2f ns after rst_n fell gave %08h error %b", address,
                                begun - fall, value, error));
    end else if (fall < finished) begin
      if (in_reset) snapshot_in_reset++;
      else if (held) snapshot_held_over_reset++;
      check(in_reset || held,
            $sformatf("read of %03h with rst_n low %.2f ns after it began, for %.2f ns, gave %08h error %b, neither the held %0d nor the in-reset outcome",
                      address, fall - begun, length_ns, value, error, low));
    end else begin
      snapshot_before_reset++;
      check(held, $sformatf("read of %03h done before the core reset gave %08h error %b, held %0d", address, value,
                            error, low));
    end

    wait_request_ready();
    wait_core_running();
  endtask

  task automatic test_snapshot_reset();
    logic [11:0] addresses [5] = '{ADDR_QUADS, ADDR_REPLAYS, ADDR_STALLS, ADDR_ERR, ADDR_STATUS};
    real short_lengths [8] = '{0.2, 0.9, 2.6, 5.3, 8.8, 12.4, 16.1, 19.3};
    real long_lengths [4] = '{20.5, 27.0, 41.0, 66.0};
    int round;
    fill(0, 0, 32);
    queue_span_set(0, 64, 16);
    settle();

    // resets shorter than two pclk periods, in steps of 0.37 ns from before the setup
    // phase to after the completion
    round = 0;
    for (int step = 0; step < 220; step++) begin
      snapshot_traffic();
      snapshot_over_reset(addresses[round % 5], -6.0 + 0.37 * step, short_lengths[round % 8]);
      round++;
    end

    // longer resets, in steps of 1.27 ns
    for (int step = 0; step < 64; step++) begin
      snapshot_traffic();
      snapshot_over_reset(addresses[round % 5], -6.0 + 1.27 * step, long_lengths[round % 4]);
      round++;
    end

    $display("note: %0d snapshot reads and core resets: %0d in reset, %0d with the held copy, %0d done before the fall; clk phases %b",
             round, snapshot_in_reset, snapshot_held_over_reset, snapshot_before_reset, snapshot_phases);
    check(snapshot_in_reset > 0 && snapshot_held_over_reset > 0 && snapshot_before_reset > 0,
          "bench: the reads did not reach every outcome");
    check(snapshot_phases == '1, "bench: the resets did not fall at every tenth of the clk period");
    snapshot_traffic();
    read_counters("end of the snapshot reset run");
  endtask

  // ERR writes that a core reset overlaps, swept as the snapshot reads above. They follow
  // the reads in run snapshot_reset because sign-off's testbench takes at most twelve
  // runs. Each write clears the flags that the traffic before it set, and a read before
  // the write shows that no clear from an earlier round reached them.

  int err_in_reset = 0;
  int err_without_error = 0;
  int err_before_reset = 0;
  int err_latest_edge = 0;
  real err_latest_ns = 0.0;

  // rst_n falls offset_ns after the setup phase of the write begins and stays low for
  // length_ns
  task automatic err_over_reset(input real offset_ns, input real length_ns);
    logic [31:0] unused;
    bit error;
    bit done;
    realtime start;
    realtime begun;
    realtime fall;
    realtime finished;
    int edges;

    expect_read(ADDR_ERR, {30'h0, seen_nonfinite, seen_reserved}, 1'b0, "ERR before the write");
    check(seen_reserved, "bench: no ERR flag set before the write");

    @(posedge pclk);
    start = $realtime;
    fork
      begin
        apb_access(1'b1, ADDR_ERR, 32'h3, 4'hF, unused, error, done);
        finished = $realtime;
      end
      begin
        wait (apb_psel === 1'b1);
        begun = $realtime;
      end
      begin
        #(10.0 + offset_ns);
        rst_n = 1'b0;
        fall = $realtime;
        #(length_ns);
        rst_n = 1'b1;
      end
    join

    // rising pclk edges after the fall, up to the one that ends the write
    edges = int'((finished - start) / 10.0) - int'($floor((fall - start) / 10.0));
    check(done, "ERR write over a core reset abandoned");
    if (fall >= finished) begin
      err_before_reset++;
      check(!error, "err_in_reset: ERR write done before the core reset ended with an error");
    end else begin
      if (fall >= begun && error) begin
        err_in_reset++;
      end else if (fall >= begun) begin
        err_without_error++;
        if (edges > err_latest_edge) err_latest_edge = edges;
        if (finished - fall > err_latest_ns) err_latest_ns = finished - fall;
      end
      // in reset, or no error by the fifth edge after a fall within the access
      check(error || (fall >= begun && edges <= 5),
            $sformatf("err_in_reset: ERR write with rst_n falling %.2f ns after its setup phase began, low for %.2f ns, ended without an error %.2f ns after the fall, at pclk edge %0d",
                      fall - begun, length_ns, finished - fall, edges));
    end

    wait_request_ready();
    wait_core_running();
  endtask

  // CTRL writes over a core reset; the core takes the value after the reset in every case
  task automatic ctrl_over_reset(input real offset_ns, input real length_ns);
    logic [31:0] written;
    written = {16'h0, 8'($urandom), 7'h0, 1'($urandom)};
    @(posedge pclk);
    fork
      write_ctrl(written, 4'hF);
      begin
        #(10.0 + offset_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
      end
    join
    wait_request_ready();
    wait_core_running();
    expect_read(ADDR_CTRL, written, 1'b0, "CTRL written over a core reset");
  endtask

  task automatic writes_over_reset();
    real short_lengths [8] = '{0.2, 0.9, 2.6, 5.3, 8.8, 12.4, 16.1, 19.3};
    real long_lengths [4] = '{20.5, 27.0, 41.0, 66.0};
    int round;
    round = 0;
    for (int step = 0; step < 220; step++) begin
      snapshot_traffic();
      err_over_reset(-6.0 + 0.37 * step, short_lengths[round % 8]);
      round++;
    end
    for (int step = 0; step < 64; step++) begin
      snapshot_traffic();
      err_over_reset(-6.0 + 1.27 * step, long_lengths[round % 4]);
      round++;
    end
    $display("note: %0d ERR writes and core resets: %0d in reset, %0d without an error (latest %.2f ns, pclk edge %0d after the fall), %0d done before the fall",
             round, err_in_reset, err_without_error, err_latest_ns, err_latest_edge, err_before_reset);
    check(err_in_reset > 0 && err_without_error > 0 && err_before_reset > 0, "bench: the writes did not reach every outcome");

    for (int step = 0; step < 64; step++) begin
      snapshot_traffic();
      ctrl_over_reset(-6.0 + 1.27 * step, step % 2 == 1 ? long_lengths[(step / 2) % 4] : short_lengths[(step / 2) % 8]);
    end
    snapshot_traffic();
    read_counters("end of the write sweep");
  endtask

  // special values; each case writes its planes to banks 0 to 3 of one entry
  typedef struct {
    logic [95:0] s;
    logic [95:0] t;
    logic [95:0] r;
    logic [95:0] q;
    int mode;
    int quad_x;
    int quad_y;
    int size;
    int bias;
  } special_t;

  special_t cases[$];

  function automatic void add_case(input logic [95:0] s, input logic [95:0] t, input logic [95:0] r,
                                   input logic [95:0] q, input int mode, input int size, input int bias);
    special_t item;
    item.s = s;
    item.t = t;
    item.r = r;
    item.q = q;
    item.mode = mode;
    item.quad_x = cases.size() % 16;
    item.quad_y = (cases.size() / 16) % 16;
    item.size = size;
    item.bias = bias;
    cases.push_back(item);
  endfunction

  task automatic run_cases();
    int base;
    base = 0;
    while (base < cases.size()) begin
      for (int index = base; index < cases.size() && index < base + 128; index++) begin
        queue_write(0, 0, index - base, cases[index].s);
        queue_write(1, 0, index - base, cases[index].t);
        queue_write(2, 0, index - base, cases[index].r);
        queue_write(3, 0, index - base, cases[index].q);
      end
      settle();
      for (int index = base; index < cases.size() && index < base + 128; index++) begin
        request_queue.push_back(make_request(take_tag(), 0, index - base, cases[index].mode, 0, 1, 2, 3,
                                             cases[index].quad_x, cases[index].quad_y, cases[index].size,
                                             cases[index].size, cases[index].bias));
      end
      settle();
      base += 128;
    end
    cases.delete();
  endtask

  task automatic test_special();
    logic [95:0] zero;
    logic [95:0] one;
    logic [95:0] two;
    logic [95:0] minus_one;
    logic [95:0] half;
    logic [95:0] positive_infinity;
    logic [95:0] negative_infinity;
    logic [95:0] positive_tiny;
    logic [95:0] negative_zero;
    logic [95:0] huge;
    logic [95:0] least_normal;
    logic [22:0] exact_floor_fractions [33] = '{
        23'h124910, 23'h124950, 23'h12765C, 23'h1C9500, 23'h44B400, 23'h4CCC90, 23'h017000, 23'h03D000,
        23'h0AF000, 23'h0F1000, 23'h11B000, 23'h14D340, 23'h165000, 23'h189626, 23'h199000, 23'h1FB000,
        23'h205000, 23'h28D000, 23'h31F000, 23'h37F000, 23'h4D5000, 23'h527000, 23'h5BB000, 23'h607000,
        23'h679000, 23'h6E7000, 23'h72D000, 23'h7C1000, 23'h7D3500, 23'h7FF000, 23'h7FFFEF, 23'h031A60,
        23'h400600};
    int x0;
    int y0;
    zero = '0;
    one = constant_entry(32'h3F80_0000);
    two = constant_entry(32'h4000_0000);
    minus_one = constant_entry(32'hBF80_0000);
    half = constant_entry(32'h3F00_0000);
    positive_infinity = make_entry(8'd255, 32'h4000_0000, 28'h0, 28'h0);
    negative_infinity = make_entry(8'd255, 32'hC000_0000, 28'h0, 28'h0);
    positive_tiny = make_entry(8'd1, 32'h0000_0100, 28'h0, 28'h0);
    negative_zero = make_entry(8'd1, 32'hFFFF_FF00, 28'h0, 28'h0);
    huge = constant_entry(32'h7F7F_FFFF);
    least_normal = constant_entry(32'h0080_0001);

    // plane evaluation
    add_case(zero, zero, zero, zero, 0, 5, 0);
    add_case(positive_infinity, negative_infinity, zero, zero, 0, 5, 0);
    add_case(positive_tiny, negative_zero, zero, zero, 0, 5, 0);
    add_case(make_entry(8'd250, 32'h1000_0000, 28'h0400_0000, 28'h0200_0000), one, zero, zero, 0, 4, 0);
    add_case(make_entry(8'd17, 32'h0000_0080, 28'h0000_0100, 28'h0000_0040), one, zero, zero, 0, 4, 0);
    add_case(make_entry(8'd24, 32'hFFFF_FF80, 28'hFFF_FF00, 28'h0), least_normal, zero, zero, 0, 4, 0);
    add_case(huge, least_normal, zero, zero, 0, 15, 0);
    add_case(make_entry(8'd0, 32'h7FFF_FFFF, 28'h7FF_FFFF, 28'h7FF_FFFF),
             make_entry(8'd255, 32'h8000_0000, 28'h800_0000, 28'h800_0000), zero, zero, 0, 0, 0);
    for (int bit_index = 1; bit_index < 33; bit_index++) begin
      logic [31:0] offset;
      offset = (32'h1 << (bit_index - 1)) | (32'($urandom) & ((32'h1 << (bit_index - 1)) - 1));
      add_case(make_entry(8'd140, offset, 28'h0, 28'h0), make_entry(8'd140, -offset, 28'h0, 28'h0), zero, zero,
               0, 3, 0);
    end
    add_case(make_entry(8'd140, 32'h0, 28'h1, 28'h0), make_entry(8'd140, 32'h0, 28'hFFF_FFFF, 28'h2), zero, zero,
             0, 3, 0);
    cases[cases.size() - 1].quad_x = 0;
    cases[cases.size() - 1].quad_y = 0;
    for (int corner = 0; corner < 4; corner++) begin
      add_case(make_entry(8'd100, 32'h7FFF_FFFF, 28'h7FF_FFFF, 28'h7FF_FFFF),
               make_entry(8'd110, 32'h8000_0000, 28'h800_0000, 28'h800_0000), zero, zero, 0, 3, 0);
      cases[cases.size() - 1].quad_x = corner % 2 == 0 ? 15 : 14;
      cases[cases.size() - 1].quad_y = corner / 2 == 0 ? 15 : 13;
      add_case(make_entry(8'd120, 32'h4000_0000 + 32'($urandom_range(0, 1 << 20)),
                          28'h7FF_FFFF - 28'($urandom_range(0, 1 << 20)), 28'h400_0000),
               make_entry(8'd120, 32'hC000_0000, 28'h800_0000, 28'hC00_0000 - 28'($urandom_range(0, 1 << 20))),
               zero, zero, 0, 3, 0);
      cases[cases.size() - 1].quad_x = 15 - corner;
      cases[cases.size() - 1].quad_y = 15;
    end

    // projective division
    add_case(one, constant_entry(32'hC000_0000), zero, zero, 1, 5, 0);
    add_case(zero, one, zero, zero, 1, 5, 0);
    add_case(one, two, zero, constant_entry(32'hC080_0000), 1, 5, 0);
    add_case(one, minus_one, zero, negative_zero, 1, 5, 0);
    add_case(one, positive_infinity, zero, positive_infinity, 1, 5, 0);
    add_case(constant_entry(32'h7200_0000), one, zero, least_normal, 1, 5, 0);
    add_case(constant_entry(32'h0D80_0000), one, zero, constant_entry(32'h7280_0000), 1, 5, 0);
    add_case(one, two, zero, huge, 1, 5, 0);
    add_case(one, two, zero, positive_tiny, 1, 5, 0);
    for (int index = 0; index < 32; index++) begin
      logic [31:0] value;
      value = {1'(index / 16), 8'(124 + index % 4), 23'h7F_FFFF - 23'(index % 16 / 4 * 3)};
      add_case(one, random_entry(), zero, constant_entry(value), 1, 5, 0);
      add_case(constant_entry(value ^ 32'h8000_0000), one, constant_entry(value), zero, 2, 5, 0);
    end
    for (int index = 0; index < 24; index++) begin
      add_case(random_entry(), random_entry(), zero,
               constant_entry({1'($urandom), 8'($urandom_range(1, 254)), 23'($urandom)}), 1, $urandom_range(0, 15), 0);
    end

    // Divisors whose last bit turns on an exact floor of the reciprocal's steps: the low 11
    // bits of M T are zero and D' one lower would change N, or the low 12 bits of E are zero
    // and floor(E / 2^12) one lower would change N, or they are 2^11 and one higher would.
    // These are all such fractions of the 2^23.
    foreach (exact_floor_fractions[index]) begin
      add_case(one, random_entry(), zero,
               constant_entry({1'($urandom), 8'($urandom_range(1, 252)), exact_floor_fractions[index]}), 1, 5, 0);
    end

    // reciprocals with a biased exponent of 0, and the negative infinity
    add_case(one, two, zero, constant_entry(32'h7F00_0000), 1, 5, 0);
    add_case(one, two, zero, constant_entry(32'hFEC0_0001), 1, 5, 0);
    add_case(one, two, zero, negative_infinity, 1, 5, 0);

    // cube selection
    add_case(zero, zero, zero, zero, 2, 5, 0);
    add_case(negative_zero, negative_zero, negative_zero, zero, 2, 5, 0);
    add_case(one, one, one, zero, 2, 5, 0);
    add_case(minus_one, one, minus_one, zero, 2, 5, 0);
    add_case(minus_one, one, half, zero, 2, 5, 0);
    add_case(one, half, minus_one, zero, 2, 5, 0);
    add_case(minus_one, minus_one, half, zero, 2, 5, 0);
    add_case(two, one, half, zero, 2, 5, 0);
    add_case(constant_entry(32'hC000_0000), negative_zero, zero, zero, 2, 5, 0);
    add_case(positive_infinity, one, one, zero, 2, 5, 0);
    add_case(one, negative_infinity, one, zero, 2, 5, 0);
    add_case(positive_infinity, positive_infinity, positive_infinity, zero, 2, 5, 0);

    // replayed pixels whose reference component is zero or of the wrong sign:
    // pixel 0 on +Z, pixels 1 to 3 on X with z at 0, 0 and -R
    x0 = 2 * (cases.size() % 16);
    y0 = 2 * ((cases.size() / 16) % 16);
    add_case(ramp_entry(8'd128, 64'sd1 << 22, 64'sd1 << 24, 64'sd1 << 24, x0, y0), constant_entry(32'h3E80_0000),
             ramp_entry(8'd128, 64'sd1 << 24, -(64'sd1 << 23), -(64'sd1 << 23), x0, y0), zero, 2, 6, 0);
    x0 = 2 * (cases.size() % 16);
    y0 = 2 * ((cases.size() / 16) % 16);
    add_case(ramp_entry(8'd128, 64'sd1 << 24, -(64'sd1 << 23), -(64'sd1 << 23), x0, y0),
             ramp_entry(8'd128, 64'sd1 << 20, 64'sd1 << 24, 64'sd1 << 24, x0, y0), constant_entry(32'h3E80_0000),
             zero, 2, 6, 0);
    x0 = 2 * (cases.size() % 16);
    y0 = 2 * ((cases.size() / 16) % 16);
    add_case(ramp_entry(8'd128, -(64'sd1 << 24), 64'sd1 << 23, 64'sd1 << 23, x0, y0), constant_entry(32'h3E80_0000),
             ramp_entry(8'd128, 64'sd1 << 20, -(64'sd1 << 24), -(64'sd1 << 24), x0, y0), zero, 2, 6, 0);
    x0 = 2 * (cases.size() % 16);
    y0 = 2 * ((cases.size() / 16) % 16);
    add_case(ramp_entry(8'd128, 64'sd1 << 22, 64'sd1 << 24, 64'sd1 << 24, x0, y0), zero,
             ramp_entry(8'd128, 64'sd1 << 24, 0, 0, x0, y0), zero, 2, 6, 0);
    x0 = 2 * (cases.size() % 16);
    y0 = 2 * ((cases.size() / 16) % 16);
    add_case(zero, ramp_entry(8'd128, 64'sd1 << 22, 64'sd1 << 24, 64'sd1 << 24, x0, y0),
             ramp_entry(8'd128, 64'sd1 << 24, -(64'sd1 << 23), -(64'sd1 << 23), x0, y0), zero, 2, 6, 0);

    // level of detail at both ends
    add_case(one, one, zero, zero, 0, 8, 8191);
    add_case(make_entry(8'd128, 32'h0, 28'h040_0000, 28'h010_0000), one, zero, zero, 0, 8, 8191);
    add_case(make_entry(8'd128, 32'h0, 28'h040_0000, 28'h010_0000), one, zero, zero, 0, 8, -8192);
    add_case(make_entry(8'd160, 32'h0, 28'h7FF_FFFF, 28'h7FF_FFFF), one, zero, zero, 0, 15, 0);
    add_case(make_entry(8'd60, 32'h0, 28'h000_0001, 28'h000_0001), one, zero, zero, 0, 0, 0);
    add_case(make_entry(8'd128, 32'h0, 28'h040_0000, 28'h010_0000), make_entry(8'd128, 32'h0, 28'hFC0_0000, 28'h0),
             zero, zero, 0, 8, 100);
    add_case(zero, one, zero, zero, 1, 5, 0);
    for (int index = 0; index < 8; index++) begin
      add_case(random_entry(), random_entry(), random_entry(), zero, 2, $urandom_range(0, 15), int'(14'($urandom)));
    end
    run_cases();
    read_counters("after the special values");
    check(seen_nonfinite, "bench: no result coordinate was an infinity or the NaN");
    check(lod_high > 0 && lod_low > 0, "bench: LOD did not saturate at both ends");

    // LOD_OFFSET at both ends
    for (int round = 0; round < 2; round++) begin
      write_ctrl(round == 0 ? 32'h0000_7F01 : 32'h0000_8001, 4'hF);
      for (int index = 0; index < 6; index++) begin
        add_case(make_entry(8'd128, 32'h0, 28'h040_0000 >> index, 28'h010_0000), one, zero, zero, 0, 8, 0);
        add_case(make_entry(8'd128, 32'h0, 28'h040_0000 << index, 28'h010_0000), half, zero, zero, 0, 12, -4000);
      end
      run_cases();
    end
    write_ctrl(32'h0000_0001, 4'hF);

    expect_write(ADDR_ERR, 32'h2, 4'hF, 1'b0, "ERR clear NONFINITE");
    seen_nonfinite = 1'b0;
    add_case(one, two, zero, zero, 0, 5, 0);
    add_case(one, two, zero, two, 1, 5, 0);
    run_cases();
    read_counters("after clearing NONFINITE");
  endtask

  // face and edge of a direction on a face edge, with 1 for the coordinate's high edge,
  // 0 for its low edge and -1 for a coordinate inside the face
  function automatic void face_edge_expected(input int shape, input int signs, output logic [2:0] face,
                                             output int edge_s, output int edge_t);
    bit negative_x;
    bit negative_y;
    bit negative_z;
    negative_x = signs[0];
    negative_y = signs[1];
    negative_z = signs[2];
    if (shape == 0) begin
      face = negative_y ? 3'd3 : 3'd2;
      edge_s = negative_x ? 0 : 1;
      edge_t = -1;
    end else begin
      face = negative_z ? 3'd5 : 3'd4;
      edge_s = shape == 2 ? -1 : (negative_x ^ negative_z ? 0 : 1);
      edge_t = shape == 1 ? -1 : (negative_y ? 1 : 0);
    end
  endfunction

  // Cube directions with |sc| = |ma|: x = y on the Y faces, and x = z, y = z or all three
  // equal on the Z faces, each with all eight signs. The X faces have no such edge, because
  // a tie goes to y or z. Where ma is a power of two, rcp(ma) is exact, so u is exactly +-1
  // and the coordinate exactly 1.0 or +0. Other ma may have rcp(ma) below 1/ma, which leaves
  // the coordinate one step inside the edge, at 0x3F7FFFFF, 0x33000000 or 0x33800000.
  task automatic face_edges();
    logic [95:0] major [2];
    logic [95:0] minor [2];
    logic [95:0] planes [3];
    logic [31:0] magnitude;
    logic [31:0] offset;
    logic [27:0] slope_x;
    logic [27:0] slope_y;
    logic [7:0] exponent;
    logic [2:0] face;
    logic [31:0] value;
    logic [31:0] edge_value;
    int edge_s;
    int edge_t;
    int edge_side;
    int rounds = 6;
    int index;
    int coordinates;
    int on_edge;
    int short_of_edge;
    int errors_before;
    bit exact;

    // two rounds of powers of two, then ramps whose fractions differ by pixel
    errors_before = errors;
    for (int round = 0; round < rounds; round++) begin
      if (round < 2) begin
        magnitude = round == 0 ? 32'h3F80_0000 : {1'b0, 8'($urandom_range(100, 150)), 23'h0};
        major[0] = constant_entry(magnitude);
        major[1] = constant_entry(magnitude | 32'h8000_0000);
        minor[0] = constant_entry(magnitude - 32'h0080_0000);
        minor[1] = constant_entry((magnitude - 32'h0080_0000) | 32'h8000_0000);
      end else begin
        exponent = 8'($urandom_range(118, 136));
        offset = 32'h1000_0000 + 32'($urandom_range(0, 1 << 27));
        slope_x = 28'($signed(20'($urandom)));
        slope_y = 28'($signed(20'($urandom)));
        major[0] = make_entry(exponent, offset, slope_x, slope_y);
        major[1] = make_entry(exponent, -offset, -slope_x, -slope_y);
        minor[0] = make_entry(exponent - 8'd2, offset, slope_x, slope_y);
        minor[1] = make_entry(exponent - 8'd2, -offset, -slope_x, -slope_y);
      end
      // shapes x = y, x = z, y = z and x = y = z, the other axis on the smaller plane
      for (int shape = 0; shape < 4; shape++) begin
        for (int signs = 0; signs < 8; signs++) begin
          for (int axis = 0; axis < 3; axis++) begin
            if (shape == 3 || (shape == 0 && axis < 2) || (shape == 1 && axis != 1) || (shape == 2 && axis > 0)) begin
              planes[axis] = major[signs[axis]];
            end else begin
              planes[axis] = minor[signs[axis]];
            end
          end
          add_case(planes[0], planes[1], planes[2], '0, 2, 6, 0);
        end
      end
    end
    kept_results.delete();
    keep_results = 1'b1;
    run_cases();
    keep_results = 1'b0;
    check(kept_results.size() == 32 * rounds,
          $sformatf("face_edges: %0d results for %0d quads", kept_results.size(), 32 * rounds));

    coordinates = 0;
    on_edge = 0;
    short_of_edge = 0;
    for (int round = 0; round < rounds; round++) begin
      exact = round < 2;
      for (int shape = 0; shape < 4; shape++) begin
        for (int signs = 0; signs < 8; signs++) begin
          index = 32 * round + 8 * shape + signs;
          face_edge_expected(shape, signs, face, edge_s, edge_t);
          for (int pixel = 0; pixel < 4 && index < kept_results.size(); pixel++) begin
            check(kept_results[index][67 * pixel + 64 +: 3] == face,
                  $sformatf("face_edges: quad %0d pixel %0d on face %0d, expected %0d", index, pixel,
                            kept_results[index][67 * pixel + 64 +: 3], face));
            for (int part = 0; part < 2; part++) begin
              edge_side = part == 0 ? edge_s : edge_t;
              if (edge_side >= 0) begin
                value = kept_results[index][67 * pixel + 32 * part +: 32];
                edge_value = edge_side == 1 ? 32'h3F80_0000 : 32'h0000_0000;
                coordinates++;
                checks++;
                if (value == edge_value) begin
                  on_edge++;
                end else if (!exact && (edge_side == 1 ? value == 32'h3F7F_FFFF
                                                       : value == 32'h3300_0000 || value == 32'h3380_0000)) begin
                  short_of_edge++;
                end else begin
                  fail($sformatf("face_edges: quad %0d pixel %0d %s on face %0d is %08h, expected %08h%s", index,
                                 pixel, part == 0 ? "s" : "t", face, value, edge_value,
                                 exact ? " exactly" : " or one step inside"));
                end
              end
            end
          end
        end
      end
    end
    $display("note: %0d face-edge coordinates, %0d exactly on the edge, %0d one step inside", coordinates, on_edge,
             short_of_edge);
    $display("note: face_edges found %0d errors", errors - errors_before);
  endtask

  // a coordinate divided by q = +-2^power exactly, with the flush to zero and infinity
  function automatic logic [31:0] scaled_exactly(input logic [31:0] value, input int power, input logic negative);
    logic sign;
    int biased;
    sign = value[31] ^ negative;
    if (value[30:23] == 8'h00) return {sign, 31'h0};
    if (value[30:23] == 8'hFF) return {sign, value[30:0]};
    biased = int'(value[30:23]) - power;
    if (biased >= 255) return {sign, 8'hFF, 23'h0};
    if (biased <= 0) return {sign, 31'h0};
    return {sign, 8'(biased), value[22:0]};
  endfunction

  // Projective quads whose q is a power of two. Each follows a 2D quad of the same planes
  // and pixels, whose s and t it must return divided by q exactly, and unchanged for
  // q = 1. Both quads are also checked against the model.
  task automatic test_projective_exact();
    logic [31:0] divisors [10] = '{32'h3F80_0000, 32'hBF80_0000, 32'h4000_0000, 32'h3F00_0000, 32'h3E00_0000,
                                   32'h4200_0000, 32'hC100_0000, 32'h4080_0000, 32'h3580_0000, 32'h4980_0000};
    int quads = 48;
    logic [95:0] s;
    logic [95:0] t;
    logic [287:0] plain;
    logic [287:0] divided;
    logic [31:0] divisor;
    logic [31:0] want;
    int power;
    int coordinates;
    int inexact;
    int unchanged;
    int scaled;
    int inexact_all;
    int errors_before;

    errors_before = errors;
    foreach (divisors[index]) begin
      for (int quad = 0; quad < quads; quad++) begin
        s = random_entry();
        t = random_entry();
        add_case(s, t, '0, constant_entry(divisors[index]), 0, 6, 0);
        add_case(s, t, '0, constant_entry(divisors[index]), 1, 6, 0);
        cases[cases.size() - 1].quad_x = cases[cases.size() - 2].quad_x;
        cases[cases.size() - 1].quad_y = cases[cases.size() - 2].quad_y;
      end
    end
    kept_results.delete();
    keep_results = 1'b1;
    run_cases();
    keep_results = 1'b0;
    check(kept_results.size() == 2 * quads * 10,
          $sformatf("projective_exact: %0d results for %0d quads", kept_results.size(), 2 * quads * 10));

    unchanged = 0;
    scaled = 0;
    inexact_all = 0;
    foreach (divisors[index]) begin
      divisor = divisors[index];
      power = int'(divisor[30:23]) - 127;
      coordinates = 0;
      inexact = 0;
      for (int quad = 0; quad < quads && 2 * (index * quads + quad) + 1 < kept_results.size(); quad++) begin
        plain = kept_results[2 * (index * quads + quad)];
        divided = kept_results[2 * (index * quads + quad) + 1];
        for (int pixel = 0; pixel < 4; pixel++) begin
          for (int part = 0; part < 2; part++) begin
            want = scaled_exactly(plain[67 * pixel + 32 * part +: 32], power, divisor[31]);
            coordinates++;
            checks++;
            if (divided[67 * pixel + 32 * part +: 32] !== want) begin
              inexact++;
              fail($sformatf("projective_exact: q %08h quad %0d pixel %0d %s: 2D %08h, projective %08h, expected %08h",
                             divisor, quad, pixel, part == 0 ? "s" : "t", plain[67 * pixel + 32 * part +: 32],
                             divided[67 * pixel + 32 * part +: 32], want));
            end
          end
          check(divided[67 * pixel + 64 +: 3] == 3'd7, "projective_exact: face of a projective pixel is not 7");
        end
      end
      if (divisor == 32'h3F80_0000) unchanged += coordinates - inexact;
      else scaled += coordinates - inexact;
      inexact_all += inexact;
      $display("note: q = %08h, %0d coordinates, %0d not divided exactly", divisor, coordinates, inexact);
    end
    $display("note: %0d coordinates unchanged by q = 1, %0d divided exactly by another power of two", unchanged,
             scaled);
    $display("note: projective_exact found %0d errors, %0d of them coordinates not divided exactly",
             errors - errors_before, inexact_all);
  endtask

  // Sustained rate. Tile A in buffer 0 never spans faces and tile B in buffer 1 is
  // made of spanning quads. Setup streams one tile while the other resolves.

  function automatic logic [63:0] workload_request(input int buffer);
    int mode;
    mode = random_mode(5, 2, 2, 0);
    return make_request(take_tag(), buffer, $urandom_range(0, 127), mode, $urandom_range(0, 5),
                        $urandom_range(0, 5), 7, 6, $urandom_range(0, 15), $urandom_range(0, 15),
                        $urandom_range(6, 11), $urandom_range(6, 11), $urandom_range(0, 255) - 128);
  endfunction

  task automatic test_workload();
    real clocks_per_quad;
    real span_clocks_per_quad;

    for (int entry = 0; entry < 128; entry++) begin
      for (int bank = 0; bank < 8; bank++) queue_write(bank, 0, entry, workload_entry(bank));
    end
    settle();

    // tile A resolves while tile B streams in
    stream_list.delete();
    for (int entry = 0; entry < 64; entry++) begin
      queue_span_entries(1, entry, 0, 1, 2, 2 * (entry % 16), 2 * ((entry / 16) % 16));
      for (int bank = 3; bank < 8; bank++) queue_write(bank, 1, entry, workload_entry(bank));
    end
    while (write_queue.size() > 0) stream_list.push_back(write_queue.pop_front());
    stream_index = 0;
    stream_passes = 0;
    stream_on = 1'b1;
    ready_mode = READY_HIGH;
    request_gap = 0;
    for (int index = 0; index < 700; index++) request_queue.push_back(workload_request(0));
    result_edges.delete();
    record_results = 1'b1;
    drain();
    record_results = 1'b0;
    clocks_per_quad = rate(20);
    while (stream_passes < 1) @(posedge clk);

    // tile B resolves while tile A is rewritten
    stream_list.delete();
    for (int entry = 0; entry < 128; entry++) begin
      for (int bank = 0; bank < 8; bank++) begin
        stream_list.push_back(make_write(bank, 0, entry, workload_entry(bank), 21'h0));
      end
    end
    stream_index = 0;
    queue_spans(300, 1, 0, 64);
    result_edges.delete();
    record_results = 1'b1;
    drain();
    record_results = 1'b0;
    span_clocks_per_quad = rate(20);
    stream_on = 1'b0;
    settle();

    // tiles alternate with mixed traffic and light back-pressure
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int tile = 0; tile < 4; tile++) begin
      for (int index = 0; index < 150; index++) begin
        if (tile % 2 == 1 && index % 8 == 0) queue_spans(1, 1, 0, 64);
        else request_queue.push_back(workload_request(tile % 2));
      end
      for (int entry = 64; entry < 128; entry++) begin
        for (int bank = 0; bank < 8; bank++) queue_write(bank, 1 - tile % 2, entry, workload_entry(bank));
      end
      drain();
    end
    settle();
    read_counters("after the workload");

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE clocks_per_quad %.3f", clocks_per_quad);
    $display("FIGURE span_clocks_per_quad %.3f", span_clocks_per_quad);
    check(clocks_per_quad <= 2.05, $sformatf("clocks per quad %.3f above 2.05", clocks_per_quad));
    check(span_clocks_per_quad <= 4.05, $sformatf("clocks per spanning quad %.3f above 4.05", span_clocks_per_quad));
  endtask

  // everything at random, one episode after another
  bit reader_on = 1'b0;

  task automatic background_reader();
    logic [31:0] value;
    bit error;
    bit done;
    int counted;
    forever begin
      repeat ($urandom_range(2, 12)) @(posedge pclk);
      if (reader_on && presetn && rst_n && !apb_busy) begin
        counted = sent_results;
        case ($urandom_range(0, 2))
          0: begin
            apb_access(1'b0, ADDR_ID, '0, 4'h0, value, error, done);
            if (done) check(value == ID_VALUE && !error, $sformatf("ID read in traffic gave %08h", value));
          end
          1: begin
            apb_access(1'b0, ADDR_QUADS, '0, 4'h0, value, error, done);
            if (done && !error) begin
              check(value + 2 >= counted && value <= sent_results,
                    $sformatf("QUADS %0d read in traffic, bench counted %0d to %0d", value, counted, sent_results));
            end
          end
          default: apb_access(1'b0, ADDR_STATUS, '0, 4'h0, value, error, done);
        endcase
      end
    end
  endtask

  task automatic test_random();
    fill(0, 0, 32);
    fill(1, 0, 32);
    fill(0, 32, 32);
    fill(1, 32, 32);
    queue_span_set(0, 64, 16);
    queue_span_set(1, 64, 16);
    settle();
    fork
      background_reader();
    join_none
    reader_on = 1'b1;

    for (int episode = 0; episode < 48; episode++) begin
      int event_kind;
      int count;
      event_kind = $urandom_range(0, 9);
      case ($urandom_range(0, 3))
        0: ready_mode = READY_HIGH;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = $urandom_range(20, 100);
        end
        default: begin
          ready_mode = READY_PATTERN;
          ready_period = $urandom_range(1, 8);
          ready_pattern = 8'($urandom) | 8'h1;
          ready_step = 0;
        end
      endcase
      request_gap = $urandom_range(0, 3) == 0 ? $urandom_range(0, 60) : 0;
      write_gap = $urandom_range(0, 60);
      count = $urandom_range(30, 80);
      if (event_kind >= 7) settle();
      queue_requests(count, $urandom_range(1, 4), $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 1),
                     -1, 0, 32);
      queue_spans($urandom_range(0, 12), -1, 64, 16);
      if (event_kind >= 7) queue_rewrites($urandom_range(20, 80), -1, 32, 32);
      else queue_rewrites($urandom_range(0, 80), -1, 0, 32);
      cycles($urandom_range(10, 60));
      case (event_kind)
        5, 6: write_ctrl({16'h0, 8'($urandom_range(0, 255)), 7'h0, 1'($urandom)}, 4'($urandom));
        7, 8: begin
          // writes go to primitives 32 to 63, which no request of this episode reads
          reader_on = 1'b0;
          while (apb_busy) @(posedge pclk);
          core_reset($urandom_range(2, period_ps - 2), $urandom_range(4, 30), $urandom_range(2, period_ps - 2));
          reader_on = 1'b1;
        end
        9: begin
          reader_on = 1'b0;
          while (apb_busy) @(posedge pclk);
          apb_reset(0.5 + $urandom_range(0, 8000) / 1000.0, $urandom_range(6, 20));
          reader_on = 1'b1;
        end
        default: ;
      endcase
      drain();
      if (event_kind >= 7 || episode % 6 == 5) begin
        reader_on = 1'b0;
        settle();
        read_counters($sformatf("episode %0d", episode));
        restore_and_sweep(32, 32);
        reader_on = 1'b1;
      end
    end
    reader_on = 1'b0;
    settle();
    read_counters("end of the random run");
  endtask

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 250;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run %s still going after %0d us", test_name, limit_us);
    errors++;
    finish();
  end

  initial begin
    string name;
    void'($value$plusargs("test=%s", test_name));
    name = "";
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        runs.push_back(name);
        name = "";
      end else begin
        name = {name, test_name.substr(index, index)};
      end
    end

    // the seed follows the first run's name, so that a run keeps its stimulus when others follow it
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int index = 0; index < runs[0].len(); index++) seed = seed * 31 + runs[0][index];
    void'($urandom(seed));
    for (int bank = 0; bank < 8; bank++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int entry = 0; entry < 128; entry++) begin
          store[bank][buffer][entry] = '0;
          known[bank][buffer][entry] = 1'b0;
        end
      end
    end
    $display("run %s, clk period %0d ps", test_name, period_ps);
    start();
    foreach (runs[index]) begin
      if (!(runs[index] inside {"modes", "cube", "backpressure", "stall_random", "ordering", "core_reset", "apb_reset",
                                "apb", "snapshot_reset", "special", "projective_exact", "workload", "random"})) begin
        fail($sformatf("unknown run %s", runs[index]));
        finish();
      end
    end
    current_run = runs.pop_front();
    -> run_started;
  end

  // the next of the runs that +test names, separated by commas, or the end
  task automatic end_run();
    if (runs.size() == 0) begin
      finish();
    end else begin
      current_run = runs.pop_front();
      -> run_started;
    end
  endtask

  // one process a run, to keep each one's compiled code apart
  initial begin
    forever begin
      @(run_started);
      if (current_run == "modes") begin
        test_modes();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "cube") begin
        test_cube();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "backpressure") begin
        test_backpressure();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "stall_random") begin
        test_stall_random();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "ordering") begin
        test_ordering();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "core_reset") begin
        test_core_reset();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "apb_reset") begin
        test_apb_reset();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "apb") begin
        test_apb();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "snapshot_reset") begin
        test_snapshot_reset();
        writes_over_reset();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "special") begin
        test_special();
        face_edges();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "projective_exact") begin
        test_projective_exact();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "workload") begin
        test_workload();
        end_run();
      end
    end
  end

  initial begin
    forever begin
      @(run_started);
      if (current_run == "random") begin
        test_random();
        end_run();
      end
    end
  end

endmodule
