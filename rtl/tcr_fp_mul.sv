module tcr_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_special = a[30:23] == 8'hff;
  assign b_special = b[30:23] == 8'hff;
  assign a_nan = a_special && a[22:0] != 23'h0;
  assign b_nan = b_special && b[22:0] != 23'h0;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // partial products in thirds
  logic [31:0] low_1;
  logic [31:0] middle_1;
  logic [31:0] high_1;
  logic [8:0] exponent_sum_1;
  logic sign_1;
  logic nan_1;
  logic infinite_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    low_1 <= 32'(a_significand) * 32'(b_significand[7:0]);
    middle_1 <= 32'(a_significand) * 32'(b_significand[15:8]);
    high_1 <= 32'(a_significand) * 32'(b_significand[23:16]);
    exponent_sum_1 <= 9'(a[30:23]) + 9'(b[30:23]);
    sign_1 <= a[31] ^ b[31];
    nan_1 <= a_nan || b_nan || (a_zero && b_special) || (a_special && b_zero);
    infinite_1 <= a_special || b_special;
    zero_1 <= a_zero || b_zero;
  end

  // final add
  logic [24:0] top;
  logic [24:0] top_2;
  logic signed [9:0] biased_2;
  logic sign_2;
  logic nan_2;
  logic infinite_2;
  logic zero_2;

  assign top = 25'(({high_1, 16'h0000} + 48'({middle_1, 8'h00}) + 48'(low_1)) >> 23);

  always_ff @(posedge clk) begin
    top_2 <= top;
    biased_2 <= 10'($signed({1'b0, exponent_sum_1})) - 10'sd127;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    zero_2 <= zero_1;
  end

  // normalize and pack
  logic signed [9:0] biased;
  logic [22:0] fraction;

  assign biased = top_2[24] ? biased_2 + 10'sd1 : biased_2;
  assign fraction = top_2[24] ? top_2[23:1] : top_2[22:0];

  always_ff @(posedge clk) begin
    if (nan_2) begin
      product <= 32'h7fc0_0000;
    end else if (infinite_2 || biased >= 10'sd255) begin
      product <= {sign_2, 8'hff, 23'h0};
    end else if (zero_2 || biased <= 10'sd0) begin
      product <= {sign_2, 31'h0};
    end else begin
      product <= {sign_2, biased[7:0], fraction};
    end
  end

endmodule
