module tcr_plane_iter (
  input  logic        clk,
  input  logic [95:0] entry,
  input  logic [5:0]  x_odd,
  input  logic [5:0]  y_odd,
  output logic [31:0] value
);

  logic signed [31:0] offset;
  logic signed [27:0] slope_x;
  logic signed [27:0] slope_y;
  logic [7:0] exponent;

  assign offset = entry[31:0];
  assign slope_x = entry[59:32];
  assign slope_y = entry[87:60];
  assign exponent = entry[95:88];

  // products
  logic signed [34:0] product_x;
  logic signed [34:0] product_y;
  logic signed [31:0] offset_1;
  logic [7:0] exponent_1;

  always_ff @(posedge clk) begin
    product_x <= 35'(slope_x) * 35'($signed({1'b0, x_odd}));
    product_y <= 35'(slope_y) * 35'($signed({1'b0, y_odd}));
    offset_1 <= offset;
    exponent_1 <= exponent;
  end

  // three-term sum and magnitude
  logic signed [36:0] sum;
  logic [34:0] magnitude_2;
  logic negative_2;
  logic [7:0] exponent_2;

  assign sum = 37'(product_x) + 37'(product_y) + 37'($signed({offset_1, 1'b0}));

  always_ff @(posedge clk) begin
    negative_2 <= sum[36];
    magnitude_2 <= sum[36] ? 35'(-sum) : sum[34:0];
    exponent_2 <= exponent_1;
  end

  // normalize and pack
  logic [5:0] leading;
  logic [22:0] fraction;
  logic signed [9:0] biased;

  always_comb begin
    leading = 6'd34;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (magnitude_2[bit_index]) begin
        leading = 6'(34 - bit_index);
      end
    end
  end

  assign fraction = 23'((magnitude_2 << leading) >> 11);
  assign biased = 10'($signed({2'b00, exponent_2})) + 10'sd9 - 10'($signed({4'b0000, leading}));

  always_ff @(posedge clk) begin
    if (magnitude_2 == '0) begin
      value <= 32'h0000_0000;
    end else if (biased >= 10'sd255) begin
      value <= {negative_2, 8'hff, 23'h0};
    end else if (biased <= 10'sd0) begin
      value <= {negative_2, 31'h0};
    end else begin
      value <= {negative_2, biased[7:0], fraction};
    end
  end

endmodule
