// arithmetic units of the mutant copy, which take the results of the original copy
// and assert that their own clock and inputs match those of its units

module tcr_plane_iter_shared #(
  parameter int LANE = 0,
  parameter int COMPONENT = 0
) (
  input  logic        clk,
  input  logic [95:0] entry,
  input  logic [5:0]  x_odd,
  input  logic [5:0]  y_odd,
  output logic [31:0] value
);
  assign value = mutant20_miter.original.g_iterator[LANE].g_component[COMPONENT].u_iter.value;
  always_comb begin
    assert (clk == mutant20_miter.original.g_iterator[LANE].g_component[COMPONENT].u_iter.clk);
    assert (entry == mutant20_miter.original.g_iterator[LANE].g_component[COMPONENT].u_iter.entry);
    assert (x_odd == mutant20_miter.original.g_iterator[LANE].g_component[COMPONENT].u_iter.x_odd);
    assert (y_odd == mutant20_miter.original.g_iterator[LANE].g_component[COMPONENT].u_iter.y_odd);
  end
endmodule

module tcr_recip_shared #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        pass,
  input  logic [31:0] operand,
  output logic [31:0] result
);
  assign result = mutant20_miter.original.g_recip[LANE].u_recip.result;
  always_comb begin
    assert (clk == mutant20_miter.original.g_recip[LANE].u_recip.clk);
    assert (pass == mutant20_miter.original.g_recip[LANE].u_recip.pass);
    assert (operand == mutant20_miter.original.g_recip[LANE].u_recip.operand);
  end
endmodule

module tcr_fp_mul_shared #(
  parameter int LANE = 0,
  parameter bit SECOND = 0
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);
  if (SECOND) begin : g_second
    assign product = mutant20_miter.original.g_multiply[LANE].u_multiply_second.product;
    always_comb begin
      assert (clk == mutant20_miter.original.g_multiply[LANE].u_multiply_second.clk);
      assert (a == mutant20_miter.original.g_multiply[LANE].u_multiply_second.a);
      assert (b == mutant20_miter.original.g_multiply[LANE].u_multiply_second.b);
    end
  end else begin : g_first
    assign product = mutant20_miter.original.g_multiply[LANE].u_multiply_first.product;
    always_comb begin
      assert (clk == mutant20_miter.original.g_multiply[LANE].u_multiply_first.clk);
      assert (a == mutant20_miter.original.g_multiply[LANE].u_multiply_first.a);
      assert (b == mutant20_miter.original.g_multiply[LANE].u_multiply_first.b);
    end
  end
endmodule

module tcr_cube_back_shared #(
  parameter int LANE = 0,
  parameter bit SECOND = 0
) (
  input  logic        clk,
  input  logic        bypass,
  input  logic [31:0] value,
  output logic [31:0] coordinate
);
  if (SECOND) begin : g_second
    assign coordinate = mutant20_miter.original.g_back[LANE].u_back_t.coordinate;
    always_comb begin
      assert (clk == mutant20_miter.original.g_back[LANE].u_back_t.clk);
      assert (bypass == mutant20_miter.original.g_back[LANE].u_back_t.bypass);
      assert (value == mutant20_miter.original.g_back[LANE].u_back_t.value);
    end
  end else begin : g_first
    assign coordinate = mutant20_miter.original.g_back[LANE].u_back_s.coordinate;
    always_comb begin
      assert (clk == mutant20_miter.original.g_back[LANE].u_back_s.clk);
      assert (bypass == mutant20_miter.original.g_back[LANE].u_back_s.bypass);
      assert (value == mutant20_miter.original.g_back[LANE].u_back_s.value);
    end
  end
endmodule

module tcr_lod_shared (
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
  assign busy = mutant20_miter.original.u_lod.busy;
  assign out_valid = mutant20_miter.original.u_lod.out_valid;
  assign lod = mutant20_miter.original.u_lod.lod;
  always_comb begin
    assert (clk == mutant20_miter.original.u_lod.clk);
    assert (rst == mutant20_miter.original.u_lod.rst);
    assert (in_valid == mutant20_miter.original.u_lod.in_valid);
    assert (a == mutant20_miter.original.u_lod.a);
    assert (b == mutant20_miter.original.u_lod.b);
    assert (log2_width == mutant20_miter.original.u_lod.log2_width);
    assert (log2_height == mutant20_miter.original.u_lod.log2_height);
    assert (cube == mutant20_miter.original.u_lod.cube);
    assert (bias == mutant20_miter.original.u_lod.bias);
    assert (offset == mutant20_miter.original.u_lod.offset);
  end
endmodule
