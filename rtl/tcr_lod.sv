module tcr_lod (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [3*32-1:0]     a,
  input  logic [3*32-1:0]     b,
  input  logic [3:0]          log2_width,
  input  logic [3:0]          log2_height,
  input  logic                cube,
  input  logic signed [13:0]  bias,
  input  logic signed [7:0]   offset,
  output logic                busy,
  output logic                out_valid,
  output logic [7:0]          lod
);

  function automatic logic [7:0] largest(input logic [7:0] first, input logic [7:0] second,
                                         input logic [7:0] third);
    logic [7:0] pair;
    pair = first >= second ? first : second;
    largest = pair >= third ? pair : third;
  endfunction

  function automatic logic [23:0] aligned(input logic [30:0] value, input logic [7:0] top);
    logic [7:0] shift;
    shift = top - value[30:23];
    if (value[30:23] == 8'h00 || shift >= 8'd24) begin
      aligned = 24'h0;
    end else begin
      aligned = {1'b1, value[22:0]} >> shift;
    end
  endfunction

  function automatic logic [24:0] distance(input logic [23:0] first, input logic first_sign,
                                           input logic [23:0] second, input logic second_sign);
    if (first_sign != second_sign) begin
      distance = 25'(first) + 25'(second);
    end else if (first >= second) begin
      distance = 25'(first - second);
    end else begin
      distance = 25'(second - first);
    end
  endfunction

  // L = 16 (k + base) + g in sixteenths, where base = E - 150 + n - c
  function automatic logic signed [14:0] level(input logic [24:0] difference,
                                               input logic signed [9:0] base);
    logic [4:0] top;
    logic [3:0] below;
    logic signed [10:0] whole;
    top = 5'd0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (difference[bit_index]) begin
        top = 5'(bit_index);
      end
    end
    below = 4'((difference << (5'd24 - top)) >> 20);
    whole = 11'(base) + 11'($signed({1'b0, top}));
    level = {whole, below};
  endfunction

  // exponent alignment
  logic [7:0] top_a;
  logic [7:0] top_b;
  logic nonfinite;

  assign top_a = largest(a[30:23], a[62:55], a[94:87]);
  assign top_b = largest(b[30:23], b[62:55], b[94:87]);
  assign nonfinite = a[30:23] == 8'hff || a[62:55] == 8'hff || a[94:87] == 8'hff
                  || b[30:23] == 8'hff || b[62:55] == 8'hff || b[94:87] == 8'hff;

  logic valid_1;
  logic [23:0] magnitude_a_1 [3];
  logic [23:0] magnitude_b_1 [3];
  logic [2:0] sign_a_1;
  logic [2:0] sign_b_1;
  logic signed [9:0] base_a_1;
  logic signed [9:0] base_b_1;
  logic signed [14:0] adjust_1;
  logic nonfinite_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 3; pixel++) begin
      magnitude_a_1[pixel] <= aligned(a[pixel*32 +: 31], top_a);
      magnitude_b_1[pixel] <= aligned(b[pixel*32 +: 31], top_b);
      sign_a_1[pixel] <= a[pixel*32 + 31];
      sign_b_1[pixel] <= b[pixel*32 + 31];
    end
    base_a_1 <= 10'(top_a) + 10'(log2_width) - 10'(cube) - 10'sd150;
    base_b_1 <= 10'(top_b) + 10'(log2_height) - 10'(cube) - 10'sd150;
    adjust_1 <= 15'(bias) + 15'($signed({offset, 5'h00}));
    nonfinite_1 <= nonfinite;
  end

  // differences
  logic valid_2;
  logic [24:0] difference_2 [4];
  logic signed [9:0] base_a_2;
  logic signed [9:0] base_b_2;
  logic signed [14:0] adjust_2;
  logic nonfinite_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    difference_2[0] <= distance(magnitude_a_1[1], sign_a_1[1], magnitude_a_1[0], sign_a_1[0]);
    difference_2[1] <= distance(magnitude_a_1[2], sign_a_1[2], magnitude_a_1[0], sign_a_1[0]);
    difference_2[2] <= distance(magnitude_b_1[1], sign_b_1[1], magnitude_b_1[0], sign_b_1[0]);
    difference_2[3] <= distance(magnitude_b_1[2], sign_b_1[2], magnitude_b_1[0], sign_b_1[0]);
    base_a_2 <= base_a_1;
    base_b_2 <= base_b_1;
    adjust_2 <= adjust_1;
    nonfinite_2 <= nonfinite_1;
  end

  // log2 of each difference and the larger of each pair
  logic signed [14:0] level_2 [4];
  logic [3:0] nonzero_2;

  for (genvar index = 0; index < 4; index++) begin : g_level
    assign level_2[index] = level(difference_2[index], index < 2 ? base_a_2 : base_b_2);
    assign nonzero_2[index] = difference_2[index] != 25'h0;
  end

  logic valid_3;
  logic signed [14:0] level_a_3;
  logic signed [14:0] level_b_3;
  logic present_a_3;
  logic present_b_3;
  logic signed [14:0] adjust_3;
  logic nonfinite_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (!nonzero_2[1] || (nonzero_2[0] && level_2[0] >= level_2[1])) begin
      level_a_3 <= level_2[0];
    end else begin
      level_a_3 <= level_2[1];
    end
    if (!nonzero_2[3] || (nonzero_2[2] && level_2[2] >= level_2[3])) begin
      level_b_3 <= level_2[2];
    end else begin
      level_b_3 <= level_2[3];
    end
    present_a_3 <= nonzero_2[0] || nonzero_2[1];
    present_b_3 <= nonzero_2[2] || nonzero_2[3];
    adjust_3 <= adjust_2;
    nonfinite_3 <= nonfinite_2;
  end

  // bias, floor to 3 fraction bits and saturate
  logic signed [14:0] level_max;
  logic signed [19:0] lambda;
  logic signed [14:0] rounded;

  assign level_max = !present_b_3 || (present_a_3 && level_a_3 >= level_b_3) ? level_a_3 : level_b_3;
  assign lambda = 20'($signed({level_max, 4'h0})) + 20'(adjust_3);
  assign rounded = 15'(lambda >>> 5);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  assign busy = valid_1 || valid_2 || valid_3 || out_valid;

  always_ff @(posedge clk) begin
    if (nonfinite_3) begin
      lod <= 8'sd127;
    end else if (!present_a_3 && !present_b_3) begin
      lod <= 8'h80;
    end else if (rounded > 15'sd127) begin
      lod <= 8'sd127;
    end else if (rounded < -15'sd128) begin
      lod <= 8'h80;
    end else begin
      lod <= rounded[7:0];
    end
  end

endmodule
