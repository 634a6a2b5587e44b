module tcr_recip (
  input  logic        clk,
  input  logic        pass,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // seed table, entry i = floor(2^21 / (513 + 2i)) without its top bit, which is always 1
  logic [10:0] seed_table [256];

  for (genvar index = 0; index < 256; index++) begin : g_seed
    assign seed_table[index] = 11'((1 << 21) / (513 + 2 * index));
  end

  // sign and exponent of the result
  // N reaches 2^24 only for a fraction of zero, so the exponent is chosen here.
  logic [7:0] exponent;
  logic signed [9:0] biased;
  logic [8:0] head;
  logic normal;

  assign exponent = operand[30:23];
  assign biased = (operand[22:0] == 23'h0 ? 10'sd254 : 10'sd253) - 10'($signed({2'b00, exponent}));

  // a lane that passes its operands unchanged multiplies them by exactly 1.0
  always_comb begin
    if (pass) begin
      head = 9'h07f;
      normal = 1'b0;
    end else if (exponent == 8'h00) begin
      head = {operand[31], 8'hff};
      normal = 1'b0;
    end else if (exponent == 8'hff || biased <= 10'sd0) begin
      head = {operand[31], 8'h00};
      normal = 1'b0;
    end else begin
      head = {operand[31], biased[7:0]};
      normal = 1'b1;
    end
  end

  // table lookup
  logic [10:0] seed_1;
  logic [22:0] fraction_1;
  logic [8:0] head_1;
  logic normal_1;

  always_ff @(posedge clk) begin
    seed_1 <= seed_table[operand[22:15]];
    fraction_1 <= operand[22:0];
    head_1 <= head;
    normal_1 <= normal;
  end

  // P = M T, of which D' needs the low 28 bits only
  // P lies within 2^27 of 2^35, so D' = 2^24 + d + z, where d is bits 11 to 27 of P
  // inverted and read as a signed number, and z is set when bits 0 to 10 are all zero.
  logic [27:0] estimate;
  logic signed [16:0] deviation_2;
  logic low_zero_2;
  logic [10:0] seed_2;
  logic [22:0] fraction_2;
  logic [8:0] head_2;
  logic normal_2;

  assign estimate = 28'({1'b1, fraction_1}) * 28'({1'b1, seed_1});

  always_ff @(posedge clk) begin
    deviation_2 <= ~estimate[27:11];
    low_zero_2 <= estimate[10:0] == 11'h000;
    seed_2 <= seed_1;
    fraction_2 <= fraction_1;
    head_2 <= head_1;
    normal_2 <= normal_1;
  end

  // R = floor(T D' / 2^12) = floor((2^24 T + T d + z T) / 2^12)
  logic [11:0] seed;
  logic signed [29:0] deviation_product;
  logic [35:0] refined_sum;
  logic [23:0] refined_3;
  logic [22:0] fraction_3;
  logic [8:0] head_3;
  logic normal_3;

  assign seed = {1'b1, seed_2};
  assign deviation_product = $signed({1'b0, seed}) * deviation_2;
  assign refined_sum = {seed, 24'h000000} + 36'(deviation_product) + (low_zero_2 ? 36'(seed) : 36'h0);

  always_ff @(posedge clk) begin
    refined_3 <= refined_sum[35:12];
    fraction_3 <= fraction_2;
    head_3 <= head_2;
    normal_3 <= normal_2;
  end

  // E from the low 30 bits of M R
  // M R lies less than 2^30 below 2^47, so floor(E / 2^12) is bits 12 to 29 of M R
  // inverted, plus one when bits 0 to 11 are all zero.
  // R is held twice, so that each copy drives half of the next stage's partial products.
  logic [29:0] residual_product;
  logic [17:0] residual_4;
  logic residual_zero_4;
  logic [23:0] refined_4;
  logic [23:0] refined_copy_4;
  logic [8:0] head_4;
  logic normal_4;

  assign residual_product = 30'({1'b1, fraction_3}) * 30'(refined_3);

  always_ff @(posedge clk) begin
    residual_4 <= ~residual_product[29:12];
    residual_zero_4 <= residual_product[11:0] == 12'h000;
    refined_4 <= refined_3;
    refined_copy_4 <= refined_3;
    head_4 <= head_3;
    normal_4 <= normal_3;
  end

  // N = floor((A + 8) / 16) = floor((2^35 R + 2^34 + R floor(E / 2^12)) / 2^35)
  logic [59:0] rounded;

  assign rounded = {1'b0, refined_4, 35'h4_0000_0000}
                 + 60'(refined_4) * 60'(residual_4[8:0])
                 + ((60'(refined_copy_4) * 60'(residual_4[17:9])) << 9)
                 + (residual_zero_4 ? 60'(refined_4) : 60'h0);

  always_ff @(posedge clk) begin
    result <= {head_4, normal_4 ? rounded[57:35] : 23'h0};
  end

endmodule
