`timescale 1ns / 1ps

module tcr_recip_tb;

  import tcr_model_pkg::*;

  localparam int HISTORY = 64;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;

  logic clk = 1'b0;
  logic pass = 1'b0;
  logic [31:0] operand = '0;
  logic [31:0] result;

  tcr_recip dut (
    .clk(clk),
    .pass(pass),
    .operand(operand),
    .result(result)
  );

  // named checks

  localparam int RCP_LATENCY = 0;
  localparam int RCP_MODEL = 1;
  localparam int RCP_WITHIN_ULP = 2;
  localparam int RCP_POWER_OF_TWO = 3;
  localparam int RCP_UNDERFLOW = 4;
  localparam int RCP_ZERO = 5;
  localparam int RCP_INFINITY = 6;
  localparam int RCP_PASS = 7;
  localparam int CHECKS = 8;

  string check_names [CHECKS] = '{"rcp_latency", "rcp_model", "rcp_within_ulp", "rcp_power_of_two",
                                  "rcp_underflow", "rcp_zero", "rcp_infinity", "rcp_pass"};
  longint passed [CHECKS];
  longint failed [CHECKS];
  int reported = 0;

  function automatic void count(input int check, input bit good, input logic [31:0] value, input bit unit,
                                input logic [31:0] got, input logic [31:0] want);
    if (good) begin
      passed[check]++;
    end else begin
      failed[check]++;
      reported++;
      if (reported <= 30) begin
        $display("FAIL %s: operand %08h pass %0b gave %08h, expected %08h", check_names[check], value, unit, got,
                 want);
      end
    end
  endfunction

  // judging one result

  // Bit flipped in every result before it is judged, to see the checks fail.
  int corrupt_bit = -1;

  function automatic void judge(input logic [31:0] value, input bit unit, input logic [31:0] got);
    logic sign;
    int exponent;
    logic [22:0] fraction;
    longint significand;
    longint quotient;
    longint error;
    logic [31:0] want;

    if (unit) begin
      count(RCP_PASS, got === 32'h3F80_0000, value, unit, got, 32'h3F80_0000);
      return;
    end

    want = fp_rcp(value);
    count(RCP_MODEL, got === want, value, unit, got, want);

    // the same result held to exact division, without the model
    sign = value[31];
    exponent = int'(value[30:23]);
    fraction = value[22:0];
    if (exponent == 0) begin
      count(RCP_ZERO, got === {sign, 8'hFF, 23'h0}, value, unit, got, {sign, 8'hFF, 23'h0});
    end else if (exponent == 255) begin
      count(RCP_INFINITY, got === {sign, 31'h0}, value, unit, got, {sign, 31'h0});
    end else if (fraction == 23'h0 && exponent <= 253) begin
      want = {sign, 8'(254 - exponent), 23'h0};
      count(RCP_POWER_OF_TWO, got === want, value, unit, got, want);
    end else if (exponent >= 253) begin
      count(RCP_UNDERFLOW, got === {sign, 31'h0}, value, unit, got, {sign, 31'h0});
    end else begin
      // 1/x lies strictly inside the binade of biased exponent 253 - e, where its two
      // neighbours have the significands floor(2^47 / M) and that plus one
      significand = longint'({1'b1, fraction});
      quotient = (64'sd1 <<< 47) / significand;
      want = {sign, 8'(253 - exponent), quotient[22:0]};
      error = longint'({1'b1, got[22:0]}) * significand - (64'sd1 <<< 47);
      count(RCP_WITHIN_ULP,
            !$isunknown(got) && got[31] == sign && int'(got[30:23]) == 253 - exponent &&
            error > -significand && error < significand,
            value, unit, got, want);
    end
  endfunction

  // driving

  logic [31:0] sent_operand [HISTORY];
  bit sent_pass [HISTORY];
  longint edges = 0;
  int latency = 0;

  // the result after edge k belongs to the operand taken at edge k - latency + 1
  task automatic clock(input bit next_pass, input logic [31:0] next_operand);
    logic [31:0] seen;
    int earlier;
    pass = next_pass;
    operand = next_operand;
    sent_operand[edges % HISTORY] = next_operand;
    sent_pass[edges % HISTORY] = next_pass;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    if (latency > 0 && edges >= latency - 1) begin
      seen = corrupt_bit >= 0 ? result ^ (32'h1 << corrupt_bit) : result;
      earlier = int'((edges - latency + 1) % HISTORY);
      judge(sent_operand[earlier], sent_pass[earlier], seen);
    end
    edges++;
  endtask

  // A stream of infinities gives +0, so a single zero operand marks its own result.
  task automatic measure_latency();
    bit steady;
    repeat (HISTORY) clock(1'b0, POSITIVE_INFINITY);
    steady = result === 32'h0;
    clock(1'b0, 32'h0);
    for (int waited = 1; waited < HISTORY && latency == 0; waited++) begin
      if (result === POSITIVE_INFINITY) latency = waited;
      else clock(1'b0, POSITIVE_INFINITY);
    end
    if (steady && latency > 0) begin
      passed[RCP_LATENCY]++;
      $display("latency: %0d clocks, from the edge that takes the operand to the one that registers its result",
               latency);
    end else begin
      failed[RCP_LATENCY]++;
      $display("FAIL rcp_latency: no result of the marker within %0d clocks (steady before it: %0b)", HISTORY,
               steady);
    end
  endtask

  // stimulus

  // every fraction with both signs
  int swept [9] = '{0, 1, 2, 126, 127, 128, 253, 254, 255};

  initial begin
    logic [31:0] value;
    bit failing;

    void'($value$plusargs("corrupt_bit=%d", corrupt_bit));
    for (int check = 0; check < CHECKS; check++) begin
      passed[check] = 0;
      failed[check] = 0;
    end

    measure_latency();
    if (latency > 0) begin
      foreach (swept[index]) begin
        for (int fraction = 0; fraction < (1 << 23); fraction++) begin
          clock(1'b0, {1'b0, 8'(swept[index]), 23'(fraction)});
          clock(1'b0, {1'b1, 8'(swept[index]), 23'(fraction)});
        end
      end

      // every exponent with the lowest and highest 512 fractions and 1024 random ones
      for (int exponent = 0; exponent < 256; exponent++) begin
        for (int index = 0; index < 4096; index++) begin
          value = {1'(index), 8'(exponent), 23'(index / 2)};
          if (index >= 1024) value[22:0] = ~23'((index - 1024) / 2);
          if (index >= 2048) value[22:0] = 23'($urandom);
          clock(1'b0, value);
        end
      end

      // pass mixed with ordinary operands
      for (int index = 0; index < (1 << 20); index++) begin
        value = $urandom;
        if (index % 16 == 0) value[30:23] = 8'h00;
        if (index % 16 == 1) value[30:23] = 8'hFF;
        clock($urandom_range(0, 3) == 0, value);
      end
    end

    // drain the pipe
    for (int index = 0; index < HISTORY; index++) clock(1'b0, POSITIVE_INFINITY);

    failing = 1'b0;
    for (int check = 0; check < CHECKS; check++) begin
      $display("%s: %0d passed, %0d failed", check_names[check], passed[check], failed[check]);
      if (failed[check] > 0 || passed[check] == 0) failing = 1'b1;
    end
    if (failing) begin
      $display("RECIP FAIL");
      $fatal(1, "reciprocal unit run failed");
    end
    $display("RECIP PASS");
    $finish;
  end

endmodule
