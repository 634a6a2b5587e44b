module tcr_recip (
  input  logic        clk,
  input  logic        pass,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // seed table, entry i = floor(2^21 / (513 + 2i))
  logic [11:0] seed_table [256];

  for (genvar index = 0; index < 256; index++) begin : g_seed
    assign seed_table[index] = 12'((1 << 21) / (513 + 2 * index));
  end

  // table lookup
  logic [11:0] seed_1;
  logic [23:0] significand_1;
  logic [7:0] exponent_1;
  logic sign_1;
  logic zero_1;
  logic infinite_1;
  logic pass_1;

  always_ff @(posedge clk) begin
    pass_1 <= pass;
    seed_1 <= seed_table[operand[22:15]];
    significand_1 <= {1'b1, operand[22:0]};
    exponent_1 <= operand[30:23];
    sign_1 <= operand[31];
    zero_1 <= operand[30:23] == 8'h00;
    infinite_1 <= operand[30:23] == 8'hff;
  end

  // P = M T
  logic [35:0] estimate_2;
  logic [11:0] seed_2;
  logic [7:0] exponent_2;
  logic sign_2;
  logic zero_2;
  logic infinite_2;
  logic pass_2;

  always_ff @(posedge clk) begin
    pass_2 <= pass_1;
    estimate_2 <= 36'(significand_1) * 36'(seed_1);
    seed_2 <= seed_1;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    zero_2 <= zero_1;
    infinite_2 <= infinite_1;
  end

  // R = floor(T D' / 2^12), with D' = floor((2^36 - P) / 2^11)
  logic [24:0] inverted_high;
  logic low_zero;
  logic [23:0] refined_3;
  logic [7:0] exponent_3;
  logic sign_3;
  logic zero_3;
  logic infinite_3;
  logic pass_3;

  assign inverted_high = ~estimate_2[35:11];
  assign low_zero = estimate_2[10:0] == 11'h000;

  // D' is the inverted high part plus one when the low part of P is zero. That
  // increment enters the product as one more partial product row, not as a carry chain.
  always_ff @(posedge clk) begin
    pass_3 <= pass_2;
    refined_3 <= 24'((37'(seed_2) * 37'(inverted_high) + (low_zero ? 37'(seed_2) : 37'h0)) >> 12);
    exponent_3 <= exponent_2;
    sign_3 <= sign_2;
    zero_3 <= zero_2;
    infinite_3 <= infinite_2;
  end

  // normalize and pack
  logic signed [9:0] biased;
  logic [22:0] fraction;

  assign biased = refined_3[23] ? 10'sd253 - 10'($signed({2'b00, exponent_3}))
                                : 10'sd252 - 10'($signed({2'b00, exponent_3}));
  assign fraction = refined_3[23] ? refined_3[22:0] : {refined_3[21:0], 1'b0};

  // a lane that passes its operands unchanged multiplies them by exactly 1.0
  always_ff @(posedge clk) begin
    if (pass_3) begin
      result <= 32'h3f80_0000;
    end else if (zero_3) begin
      result <= {sign_3, 8'hff, 23'h0};
    end else if (infinite_3 || biased <= 10'sd0) begin
      result <= {sign_3, 31'h0};
    end else begin
      result <= {sign_3, biased[7:0], fraction};
    end
  end

endmodule
