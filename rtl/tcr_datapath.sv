module tcr_datapath (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          adv,
  input  logic                          op_valid,
  input  logic [tcr_pkg::OPERAND_W-1:0] op_data,
  output logic                          op_take,
  output logic                          res_push,
  output logic [287:0]                  res_data,
  output logic                          res_nonfinite,
  output logic [1:0]                    replay_count,
  output logic                          busy
);

  import tcr_pkg::*;

  localparam int BEAT_W = BEATS > 1 ? $clog2(BEATS) : 1;
  localparam int INFO_LSB = 4 * ENTRY_W;

  // quad fields carried beside each beat
  localparam int QUAD_W = 42;
  localparam int CONTROL_W = 3 + BEAT_W + LANES + QUAD_W + 3 * LANES;
  localparam int OPERANDS_W = 64 * LANES;
  localparam int RECIP_DEPTH = 5;
  localparam int MULTIPLY_DEPTH = 3;
  localparam int BACK_DEPTH = 3;

  logic hold;
  logic held_valid;
  logic advance_ahead;

  assign advance_ahead = adv && !hold;

  // Each stage group clocks only while it holds a beat or one is about to enter it, so
  // that a bubble still clears its valid bits and an empty or idle group stays off.
  logic operand_valid;
  logic [2:0] iterator_valid;
  logic array_valid;
  logic [RECIP_DEPTH-1:0] recip_valid;
  logic [MULTIPLY_DEPTH-1:0] multiply_valid;
  logic [BACK_DEPTH-1:0] back_valid;
  logic quad_valid;
  logic lod_busy;

  logic ahead_enable;
  logic array_enable;
  logic recip_enable;
  logic multiply_enable;
  logic back_enable;
  logic lod_enable;

  assign ahead_enable = advance_ahead && (op_valid || operand_valid || iterator_valid != '0 || held_valid);
  assign array_enable = adv && (held_valid || array_valid);
  assign recip_enable = adv && (array_valid || recip_valid != '0);
  assign multiply_enable = adv && (recip_valid[RECIP_DEPTH-1] || multiply_valid != '0);
  assign back_enable = adv && (multiply_valid[MULTIPLY_DEPTH-1] || back_valid != '0);
  assign lod_enable = adv && (quad_valid || lod_busy);

  // stage group clocks
  logic clk_operand;
  logic clk_ahead;
  logic clk_array;
  logic clk_recip;
  logic clk_multiply;
  logic clk_back;
  logic clk_lod;

  tcr_clock_gate u_gate_operand (
    .clk(clk),
    .enable(op_take || rst),
    .test_enable(test_mode),
    .gclk(clk_operand)
  );

  tcr_clock_gate u_gate_ahead (
    .clk(clk),
    .enable(ahead_enable || rst),
    .test_enable(test_mode),
    .gclk(clk_ahead)
  );

  tcr_clock_gate u_gate_array (
    .clk(clk),
    .enable(array_enable || rst),
    .test_enable(test_mode),
    .gclk(clk_array)
  );

  tcr_clock_gate u_gate_recip (
    .clk(clk),
    .enable(recip_enable || rst),
    .test_enable(test_mode),
    .gclk(clk_recip)
  );

  tcr_clock_gate u_gate_multiply (
    .clk(clk),
    .enable(multiply_enable || rst),
    .test_enable(test_mode),
    .gclk(clk_multiply)
  );

  tcr_clock_gate u_gate_back (
    .clk(clk),
    .enable(back_enable || rst),
    .test_enable(test_mode),
    .gclk(clk_back)
  );

  tcr_clock_gate u_gate_lod (
    .clk(clk),
    .enable(lod_enable || rst),
    .test_enable(test_mode),
    .gclk(clk_lod)
  );

  // iterator operand register
  logic [BEAT_W-1:0] operand_beat;
  logic operand_last;
  logic [3*ENTRY_W-1:0] operand_entry;
  logic [1:0] operand_mode;
  logic operand_seamless;
  logic [QUAD_W-1:0] operand_quad;
  logic cube_request;

  assign operand_last = operand_beat == BEAT_W'(BEATS - 1);
  assign op_take = !rst && op_valid && advance_ahead && (!operand_valid || operand_last);
  assign cube_request = op_data[INFO_LSB + INFO_MODE_LSB +: 2] == MODE_CUBE;

  always_ff @(posedge clk_ahead) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_beat <= '0;
    end else if (!operand_valid || operand_last) begin
      operand_valid <= op_valid;
      operand_beat <= '0;
    end else begin
      operand_beat <= operand_beat + BEAT_W'(1);
    end
  end

  // r and q are never both needed, so the third iterator takes r for cube and q otherwise
  always_ff @(posedge clk_operand) begin
    operand_entry <= {cube_request ? op_data[2*ENTRY_W +: ENTRY_W] : op_data[3*ENTRY_W +: ENTRY_W],
                      op_data[0 +: 2*ENTRY_W]};
    operand_mode <= op_data[INFO_LSB + INFO_MODE_LSB +: 2];
    operand_seamless <= op_data[INFO_LSB + INFO_SEAMLESS];
    operand_quad <= {op_data[INFO_LSB + INFO_OFFSET_LSB +: 8],
                     op_data[INFO_LSB + INFO_BIAS_LSB +: 14],
                     op_data[INFO_LSB + INFO_LOG2H_LSB +: 4],
                     op_data[INFO_LSB + INFO_LOG2W_LSB +: 4],
                     op_data[INFO_LSB + INFO_TAG_LSB +: 12]};
  end

  // plane iterators
  logic [LANES*96-1:0] direction;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_iterator
    for (genvar component = 0; component < 3; component++) begin : g_component
      // Every iterator has its own copy of the quad position and beat, because one
      // shared copy drives about 170 partial product gates.
      logic [3:0] quad_x;
      logic [3:0] quad_y;
      logic [BEAT_W-1:0] beat;
      logic [1:0] pixel;

      always_ff @(posedge clk_operand) begin
        quad_x <= op_data[INFO_LSB + INFO_QX_LSB +: 4];
        quad_y <= op_data[INFO_LSB + INFO_QY_LSB +: 4];
      end

      always_ff @(posedge clk_ahead) begin
        if (rst || !operand_valid || operand_last) begin
          beat <= '0;
        end else begin
          beat <= beat + BEAT_W'(1);
        end
      end

      assign pixel = 2'(32'(beat) * LANES + lane);

      tcr_plane_iter u_iter (
        .clk(clk_ahead),
        .entry(operand_entry[component*ENTRY_W +: ENTRY_W]),
        .x_odd({quad_x, pixel[0], 1'b1}),
        .y_odd({quad_y, pixel[1], 1'b1}),
        .value(direction[lane*96 + component*32 +: 32])
      );
    end
  end

  logic [2:0][BEAT_W-1:0] iterator_beat;
  logic [2:0][1:0] iterator_mode;
  logic [2:0] iterator_seamless;
  logic [2:0][QUAD_W-1:0] iterator_quad;

  always_ff @(posedge clk_ahead) begin
    if (rst) begin
      iterator_valid <= '0;
    end else begin
      iterator_valid <= {iterator_valid[1:0], operand_valid};
    end
  end

  always_ff @(posedge clk_ahead) begin
    iterator_beat <= {iterator_beat[1:0], operand_beat};
    iterator_mode <= {iterator_mode[1:0], operand_mode};
    iterator_seamless <= {iterator_seamless[1:0], operand_seamless};
    iterator_quad <= {iterator_quad[1:0], operand_quad};
  end

  // cube front
  logic [LANES*3-1:0] front_face;
  logic [LANES-1:0] front_flag;
  logic [2:0] front_reference;

  tcr_cube_front #(
    .LANES(LANES)
  ) u_cube_front (
    .clk(clk_ahead),
    .valid(iterator_valid[2]),
    .first_beat(iterator_beat[2] == '0),
    .cube(iterator_mode[2] == MODE_CUBE),
    .seamless(iterator_seamless[2]),
    .direction(direction),
    .face(front_face),
    .flag(front_flag),
    .reference(front_reference)
  );

  // replay stage and reciprocal array input register
  logic array_last;
  logic array_replay;
  logic array_cube;
  logic [BEAT_W-1:0] array_beat;
  logic [LANES-1:0] array_flag;
  logic [QUAD_W-1:0] array_quad;
  logic [LANES*3-1:0] array_face;
  logic [LANES*32-1:0] array_divisor;
  logic [LANES*32-1:0] array_first;
  logic [LANES*32-1:0] array_second;
  logic [LANES-1:0] array_unit;
  logic replay_busy;

  tcr_replay #(
    .LANES(LANES),
    .BEAT_W(BEAT_W),
    .QUAD_W(QUAD_W)
  ) u_replay (
    .clk_ahead(clk_ahead),
    .clk_array(clk_array),
    .rst(rst),
    .adv(adv),
    .in_valid(iterator_valid[2]),
    .in_beat(iterator_beat[2]),
    .in_mode(iterator_mode[2]),
    .in_quad(iterator_quad[2]),
    .in_direction(direction),
    .in_face(front_face),
    .in_flag(front_flag),
    .in_reference(front_reference),
    .hold(hold),
    .held(held_valid),
    .replay_count(replay_count),
    .busy(replay_busy),
    .out_valid(array_valid),
    .out_last(array_last),
    .out_replay(array_replay),
    .out_cube(array_cube),
    .out_beat(array_beat),
    .out_flag(array_flag),
    .out_quad(array_quad),
    .out_face(array_face),
    .out_divisor(array_divisor),
    .out_first(array_first),
    .out_second(array_second),
    .out_unit(array_unit)
  );

  // reciprocal array
  logic [LANES*32-1:0] reciprocal;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_recip
    tcr_recip u_recip (
      .clk(clk_recip),
      .pass(array_unit[lane]),
      .operand(array_divisor[lane*32 +: 32]),
      .result(reciprocal[lane*32 +: 32])
    );
  end

  logic [RECIP_DEPTH-1:0][CONTROL_W-1:0] recip_control;
  logic [RECIP_DEPTH-1:0][OPERANDS_W-1:0] recip_operands;

  always_ff @(posedge clk_recip) begin
    if (rst) begin
      recip_valid <= '0;
    end else begin
      recip_valid <= {recip_valid[RECIP_DEPTH-2:0], array_valid};
    end
  end

  always_ff @(posedge clk_recip) begin
    recip_control <= {recip_control[RECIP_DEPTH-2:0],
                      array_last, array_replay, array_cube, array_beat, array_flag, array_quad, array_face};
    recip_operands <= {recip_operands[RECIP_DEPTH-2:0], array_second, array_first};
  end

  // projection multipliers
  logic [LANES*32-1:0] product_first;
  logic [LANES*32-1:0] product_second;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_multiply
    tcr_fp_mul u_multiply_first (
      .clk(clk_multiply),
      .a(recip_operands[RECIP_DEPTH-1][lane*32 +: 32]),
      .b(reciprocal[lane*32 +: 32]),
      .product(product_first[lane*32 +: 32])
    );

    tcr_fp_mul u_multiply_second (
      .clk(clk_multiply),
      .a(recip_operands[RECIP_DEPTH-1][32*LANES + lane*32 +: 32]),
      .b(reciprocal[lane*32 +: 32]),
      .product(product_second[lane*32 +: 32])
    );
  end

  logic [MULTIPLY_DEPTH-1:0][CONTROL_W-1:0] multiply_control;

  always_ff @(posedge clk_multiply) begin
    if (rst) begin
      multiply_valid <= '0;
    end else begin
      multiply_valid <= {multiply_valid[MULTIPLY_DEPTH-2:0], recip_valid[RECIP_DEPTH-1]};
    end
  end

  always_ff @(posedge clk_multiply) begin
    multiply_control <= {multiply_control[MULTIPLY_DEPTH-2:0], recip_control[RECIP_DEPTH-1]};
  end

  logic product_last;
  logic product_replay;
  logic product_cube;
  logic [BEAT_W-1:0] product_beat;
  logic [LANES-1:0] product_flag;
  logic [QUAD_W-1:0] product_quad;
  logic [LANES*3-1:0] product_face;

  assign {product_last, product_replay, product_cube, product_beat, product_flag, product_quad, product_face}
    = multiply_control[MULTIPLY_DEPTH-1];

  // cube back
  logic [LANES*32-1:0] coordinate_s;
  logic [LANES*32-1:0] coordinate_t;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_back
    tcr_cube_back u_back_s (
      .clk(clk_back),
      .bypass(!product_cube),
      .value(product_first[lane*32 +: 32]),
      .coordinate(coordinate_s[lane*32 +: 32])
    );

    tcr_cube_back u_back_t (
      .clk(clk_back),
      .bypass(!product_cube),
      .value(product_second[lane*32 +: 32]),
      .coordinate(coordinate_t[lane*32 +: 32])
    );
  end

  localparam int BACK_W = 1 + BEAT_W + 12 + 3 * LANES;

  logic [BACK_DEPTH-1:0][BACK_W-1:0] back_control;
  logic back_replay;
  logic [BEAT_W-1:0] back_beat;
  logic [11:0] back_tag;
  logic [LANES*3-1:0] back_face;

  always_ff @(posedge clk_back) begin
    if (rst) begin
      back_valid <= '0;
    end else begin
      back_valid <= {back_valid[BACK_DEPTH-2:0], multiply_valid[MULTIPLY_DEPTH-1]};
    end
  end

  always_ff @(posedge clk_back) begin
    back_control <= {back_control[BACK_DEPTH-2:0], product_replay, product_beat, product_quad[11:0], product_face};
  end

  assign {back_replay, back_beat, back_tag, back_face} = back_control[BACK_DEPTH-1];

  // quad collection
  logic [30:0] quad_fields;
  logic [3*32-1:0] quad_a;
  logic [3*32-1:0] quad_b;
  logic [11:0] quad_tag;
  logic [4*67-1:0] quad_result;

  tcr_quad_collect #(
    .LANES(LANES),
    .BEAT_W(BEAT_W),
    .FIELDS_W(31)
  ) u_collect (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .advance(adv),
    .lod_valid(multiply_valid[MULTIPLY_DEPTH-1]),
    .lod_last(product_last),
    .lod_replay(product_replay),
    .lod_beat(product_beat),
    .lod_flag(product_flag),
    .lod_fields({product_quad[41:12], product_cube}),
    .lod_a(product_first),
    .lod_b(product_second),
    .result_valid(back_valid[BACK_DEPTH-1]),
    .result_replay(back_replay),
    .result_beat(back_beat),
    .result_tag(back_tag),
    .result_face(back_face),
    .result_s(coordinate_s),
    .result_t(coordinate_t),
    .quad_valid(quad_valid),
    .quad_fields(quad_fields),
    .quad_a(quad_a),
    .quad_b(quad_b),
    .quad_tag(quad_tag),
    .quad_result(quad_result)
  );

  // level of detail
  logic lod_valid;
  logic [7:0] lod;

  tcr_lod u_lod (
    .clk(clk_lod),
    .rst(rst),
    .in_valid(quad_valid),
    .a(quad_a),
    .b(quad_b),
    .log2_width(quad_fields[4:1]),
    .log2_height(quad_fields[8:5]),
    .cube(quad_fields[0]),
    .bias(quad_fields[22:9]),
    .offset(quad_fields[30:23]),
    .busy(lod_busy),
    .out_valid(lod_valid),
    .lod(lod)
  );

  // The results are complete three clocks after the LOD inputs, so they join the
  // LOD pipeline at its last register.
  logic [11:0] tag_4;
  logic [4*67-1:0] result_4;
  logic nonfinite_4;
  logic [7:0] nonfinite;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_nonfinite
    assign nonfinite[2*pixel] = quad_result[pixel*67 + 23 +: 8] == 8'hff;
    assign nonfinite[2*pixel+1] = quad_result[pixel*67 + 55 +: 8] == 8'hff;
  end

  always_ff @(posedge clk_lod) begin
    tag_4 <= quad_tag;
    result_4 <= quad_result;
    nonfinite_4 <= nonfinite != '0;
  end

  assign res_push = lod_valid && adv && !rst;
  assign res_data = {tag_4, lod, result_4};
  assign res_nonfinite = lod_valid && nonfinite_4;

  assign busy = operand_valid || iterator_valid != '0 || replay_busy || recip_valid != '0
             || multiply_valid != '0 || back_valid != '0 || quad_valid || lod_busy;

endmodule
