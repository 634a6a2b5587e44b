module tcr_cube_back (
  input  logic        clk,
  input  logic        bypass,
  input  logic [31:0] value,
  output logic [31:0] coordinate
);

  // clamp and fixed point
  logic nan;
  logic saturated;
  logic [7:0] shift;
  logic [29:0] scaled;
  logic [30:0] magnitude;

  assign nan = value[30:23] == 8'hff && value[22:0] != 23'h0;
  assign saturated = value[30:0] >= 31'h3f80_0000;
  assign shift = 8'd126 - value[30:23];
  assign scaled = shift >= 8'd30 ? 30'h0 : 30'({1'b1, value[22:0], 6'h00} >> shift);

  always_comb begin
    if (nan || value[30:23] == 8'h00) begin
      magnitude = 31'h0;
    end else if (saturated) begin
      magnitude = 31'h4000_0000;
    end else begin
      magnitude = {1'b0, scaled};
    end
  end

  logic bypass_1;
  logic negative_1;
  logic [30:0] magnitude_1;

  always_ff @(posedge clk) begin
    bypass_1 <= bypass;
    negative_1 <= value[31] && (bypass || !nan);
    magnitude_1 <= bypass ? value[30:0] : magnitude;
  end

  // W = U + 2^30
  logic bypass_2;
  logic [31:0] word_2;

  always_ff @(posedge clk) begin
    bypass_2 <= bypass_1;
    if (bypass_1) begin
      word_2 <= {negative_1, magnitude_1};
    end else if (negative_1) begin
      word_2 <= 32'h4000_0000 - 32'(magnitude_1);
    end else begin
      word_2 <= 32'h4000_0000 + 32'(magnitude_1);
    end
  end

  // convert W 2^-31 to FP32
  logic [4:0] top;
  logic [22:0] fraction;

  always_comb begin
    top = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (word_2[bit_index]) begin
        top = 5'(bit_index);
      end
    end
  end

  assign fraction = 23'(({word_2, 23'h0} << (5'd31 - top)) >> 31);

  always_ff @(posedge clk) begin
    if (bypass_2) begin
      coordinate <= word_2;
    end else if (word_2 == 32'h0) begin
      coordinate <= 32'h0;
    end else begin
      coordinate <= {1'b0, 8'(7'd96 + 7'(top)), fraction};
    end
  end

endmodule
