module tcr_quad_collect #(
  parameter int LANES = tcr_pkg::LANES,
  parameter int BEAT_W = 1,
  parameter int FIELDS_W = 31
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  advance,
  // multiplier outputs, which are the LOD inputs
  input  logic                  lod_valid,
  input  logic                  lod_last,
  input  logic                  lod_replay,
  input  logic [BEAT_W-1:0]     lod_beat,
  input  logic [LANES-1:0]      lod_flag,
  input  logic [FIELDS_W-1:0]   lod_fields,
  input  logic [LANES*32-1:0]   lod_a,
  input  logic [LANES*32-1:0]   lod_b,
  // results three clocks later
  input  logic                  result_valid,
  input  logic                  result_replay,
  input  logic [BEAT_W-1:0]     result_beat,
  input  logic [11:0]           result_tag,
  input  logic [LANES*3-1:0]    result_face,
  input  logic [LANES*32-1:0]   result_s,
  input  logic [LANES*32-1:0]   result_t,
  // gathered quad
  output logic                  quad_valid,
  output logic [FIELDS_W-1:0]   quad_fields,
  output logic [3*32-1:0]       quad_a,
  output logic [3*32-1:0]       quad_b,
  output logic [11:0]           quad_tag,
  output logic [4*67-1:0]       quad_result
);

  // LOD inputs of pixels 0 to 2, a replay overwrites its flagged pixels
  logic valid_clk;

  tcr_clock_gate u_valid_gate (
    .clk(clk),
    .enable((advance && (lod_valid || quad_valid)) || rst),
    .test_enable(test_mode),
    .gclk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= lod_valid && lod_last;
    end
  end

  logic fields_clk;

  tcr_clock_gate u_fields_gate (
    .clk(clk),
    .enable(advance && lod_valid),
    .test_enable(test_mode),
    .gclk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    quad_fields <= lod_fields;
  end

  for (genvar pixel = 0; pixel < 3; pixel++) begin : g_lod
    localparam int LANE = pixel % LANES;
    localparam int BEAT = pixel / LANES;

    logic pixel_clk;

    tcr_clock_gate u_gate (
      .clk(clk),
      .enable(advance && lod_valid && lod_beat == BEAT_W'(BEAT) && (!lod_replay || lod_flag[LANE])),
      .test_enable(test_mode),
      .gclk(pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      quad_a[pixel*32 +: 32] <= lod_a[LANE*32 +: 32];
      quad_b[pixel*32 +: 32] <= lod_b[LANE*32 +: 32];
    end
  end

  // results of the pixels' own faces
  logic tag_clk;

  tcr_clock_gate u_tag_gate (
    .clk(clk),
    .enable(advance && result_valid && !result_replay),
    .test_enable(test_mode),
    .gclk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    quad_tag <= result_tag;
  end

  logic [4/LANES-1:0] beat_clk;

  for (genvar beat = 0; beat < 4 / LANES; beat++) begin : g_beat
    tcr_clock_gate u_gate (
      .clk(clk),
      .enable(advance && result_valid && !result_replay && result_beat == BEAT_W'(beat)),
      .test_enable(test_mode),
      .gclk(beat_clk[beat])
    );
  end

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_result
    localparam int LANE = pixel % LANES;
    localparam int BEAT = pixel / LANES;

    always_ff @(posedge beat_clk[BEAT]) begin
      quad_result[pixel*67 +: 67] <= {result_face[LANE*3 +: 3],
                                      result_t[LANE*32 +: 32],
                                      result_s[LANE*32 +: 32]};
    end
  end

endmodule
