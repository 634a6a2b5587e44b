module tcr_replay #(
  parameter int LANES = tcr_pkg::LANES,
  parameter int BEAT_W = 1,
  parameter int QUAD_W = 42
) (
  input  logic                  clk_ahead,
  input  logic                  clk_array,
  input  logic                  rst,
  input  logic                  adv,
  input  logic                  in_valid,
  input  logic [BEAT_W-1:0]     in_beat,
  input  logic [1:0]            in_mode,
  input  logic [QUAD_W-1:0]     in_quad,
  input  logic [LANES*96-1:0]   in_direction,
  input  logic [LANES*3-1:0]    in_face,
  input  logic [LANES-1:0]      in_flag,
  input  logic [2:0]            in_reference,
  output logic                  hold,
  output logic                  held,
  output logic [1:0]            replay_count,
  output logic                  busy,
  output logic                  out_valid,
  output logic                  out_last,
  output logic                  out_replay,
  output logic                  out_cube,
  output logic [BEAT_W-1:0]     out_beat,
  output logic [LANES-1:0]      out_flag,
  output logic [QUAD_W-1:0]     out_quad,
  output logic [LANES*3-1:0]    out_face,
  output logic [LANES*32-1:0]   out_divisor,
  output logic [LANES*32-1:0]   out_first,
  output logic [LANES*32-1:0]   out_second,
  output logic [LANES-1:0]      out_unit
);

  localparam logic [31:0] ONE = 32'h3f80_0000;

  // hold register, which loads only when the groups ahead advance
  logic held_valid;
  logic [BEAT_W-1:0] held_beat;
  logic [1:0] held_mode;
  logic [QUAD_W-1:0] held_quad;
  logic [LANES*96-1:0] held_direction;
  logic [LANES*3-1:0] held_face;
  logic [LANES-1:0] held_flag;
  logic [2:0] held_reference;

  always_ff @(posedge clk_ahead) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_ahead) begin
    held_beat <= in_beat;
    held_mode <= in_mode;
    held_quad <= in_quad;
    held_direction <= in_direction;
    held_face <= in_face;
    held_flag <= in_flag;
    held_reference <= in_reference;
  end

  // second pass
  logic second;

  assign hold = held_valid && held_flag != '0 && !second;

  always_ff @(posedge clk_array) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= hold;
    end
  end

  always_comb begin
    replay_count = 2'd0;
    if (adv && !rst && held_valid && second) begin
      for (int lane = 0; lane < LANES; lane++) begin
        replay_count = replay_count + 2'(held_flag[lane]);
      end
    end
  end

  // operand select
  function automatic logic [31:0] marker(input logic sign, input logic [7:0] exponent);
    marker = exponent == 8'h00 ? 32'h0 : {sign, ONE[30:0]};
  endfunction

  logic [LANES*32-1:0] divisor;
  logic [LANES*32-1:0] first;
  logic [LANES*32-1:0] second_operand;
  logic [LANES-1:0] unit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic replayed;
    logic [2:0] face;
    logic [31:0] major;
    logic [31:0] sc;
    logic [31:0] tc;
    logic unprojected;

    assign x = held_direction[lane*96 +: 32];
    assign y = held_direction[lane*96 + 32 +: 32];
    assign z = held_direction[lane*96 + 64 +: 32];
    assign replayed = second && held_flag[lane];
    assign face = replayed ? held_reference : held_face[lane*3 +: 3];

    always_comb begin
      case (face)
        3'd0: begin
          major = x;
          sc = {~z[31], z[30:0]};
          tc = {~y[31], y[30:0]};
        end
        3'd1: begin
          major = x;
          sc = z;
          tc = {~y[31], y[30:0]};
        end
        3'd2: begin
          major = y;
          sc = x;
          tc = z;
        end
        3'd3: begin
          major = y;
          sc = x;
          tc = {~z[31], z[30:0]};
        end
        3'd4: begin
          major = z;
          sc = x;
          tc = {~y[31], y[30:0]};
        end
        default: begin
          major = z;
          sc = {~x[31], x[30:0]};
          tc = {~y[31], y[30:0]};
        end
      endcase
    end

    // a replayed pixel behind or on the reference plane projects to the face edge
    assign unprojected = replayed && (major[30:23] == 8'h00 || major[31] != held_reference[0]);

    always_comb begin
      if (held_mode == tcr_pkg::MODE_CUBE) begin
        divisor[lane*32 +: 32] = {1'b0, major[30:0]};
        first[lane*32 +: 32] = unprojected ? marker(sc[31], sc[30:23]) : sc;
        second_operand[lane*32 +: 32] = unprojected ? marker(tc[31], tc[30:23]) : tc;
        unit[lane] = unprojected;
      end else begin
        divisor[lane*32 +: 32] = z;
        first[lane*32 +: 32] = x;
        second_operand[lane*32 +: 32] = y;
        unit[lane] = held_mode != tcr_pkg::MODE_PROJ;
      end
    end
  end

  assign held = held_valid;
  assign busy = held_valid || out_valid;

  // reciprocal array input register
  always_ff @(posedge clk_array) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= held_valid;
    end
  end

  always_ff @(posedge clk_array) begin
    out_last <= held_beat == BEAT_W'(4 / LANES - 1) && !hold;
    out_replay <= second;
    out_cube <= held_mode == tcr_pkg::MODE_CUBE;
    out_beat <= held_beat;
    out_flag <= held_flag;
    out_quad <= held_quad;
    out_face <= held_face;
    out_divisor <= divisor;
    out_first <= first;
    out_second <= second_operand;
    out_unit <= unit;
  end

endmodule
