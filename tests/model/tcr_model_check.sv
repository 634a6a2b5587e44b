module tcr_model_check;

  import tcr_model_pkg::*;

  `include "tcr_model_vectors.svh"

  int passed = 0;
  int failed = 0;

  function automatic void compare(input string name, input logic [287:0] got, input logic [287:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, want);
    end
  endfunction

  initial begin
    logic [95:0] entry;
    logic [95:0] entry_s;
    logic [95:0] entry_t;
    logic [95:0] entry_r;
    logic [95:0] entry_q;
    logic [63:0] req;
    logic [31:0] a [3];
    logic [31:0] b [3];
    logic [31:0] s;
    logic [31:0] t;
    logic [31:0] r;
    logic [31:0] sc;
    logic [31:0] tc;
    logic [31:0] ma;
    logic [31:0] value;
    logic [31:0] want;
    logic [7:0] x;
    logic [7:0] y;
    logic [2:0] face;
    logic [2:0] want_face;
    logic [95:0] want_axes;
    logic [3:0] log2_width;
    logic [3:0] log2_height;
    logic cube;
    logic [13:0] lod_bias;
    logic [7:0] lod_offset;
    logic [7:0] want_byte;
    logic seamless;
    logic [287:0] res;
    logic [287:0] want_res;
    int replays;
    logic [3:0] want_replays;
    logic nonfinite;
    logic want_nonfinite;

    // plane evaluation
    for (int index = 0; index < PLANE_COUNT; index++) begin
      {entry, x, y, want} = PLANE_CASES[index];
      compare(PLANE_NAMES[index], 288'(plane_value(entry, int'(x), int'(y))), 288'(want));
    end

    // reciprocal
    for (int index = 0; index < RCP_COUNT; index++) begin
      {value, want} = RCP_CASES[index];
      compare(RCP_NAMES[index], 288'(fp_rcp(value)), 288'(want));
    end

    // multiplication
    for (int index = 0; index < MUL_COUNT; index++) begin
      {s, t, want} = MUL_CASES[index];
      compare(MUL_NAMES[index], 288'(fp_mul(s, t)), 288'(want));
    end

    // cube face selection
    for (int index = 0; index < CUBE_COUNT; index++) begin
      {s, t, r, want_face, want_axes} = CUBE_CASES[index];
      cube_select(s, t, r, face, sc, tc, ma);
      compare(CUBE_NAMES[index], 288'({face, sc, tc, ma}), 288'({want_face, want_axes}));
    end

    // face-local coordinate
    for (int index = 0; index < COORD_COUNT; index++) begin
      {value, want} = COORD_CASES[index];
      compare(COORD_NAMES[index], 288'(cube_coord(value)), 288'(want));
    end

    // level of detail
    for (int index = 0; index < LOD_COUNT; index++) begin
      {a[0], a[1], a[2], b[0], b[1], b[2], log2_width, log2_height, cube, lod_bias, lod_offset, want_byte} =
          LOD_CASES[index];
      compare(LOD_NAMES[index],
              288'(lod(a[0], a[1], a[2], b[0], b[1], b[2], log2_width, log2_height, cube, lod_bias, lod_offset)),
              288'(want_byte));
    end

    // banks read
    for (int index = 0; index < BANKS_COUNT; index++) begin
      {req, want_byte} = BANKS_CASES[index];
      compare(BANKS_NAMES[index], 288'(banks_read(req)), 288'(want_byte));
    end

    // whole quads
    for (int index = 0; index < QUAD_COUNT; index++) begin
      {req, entry_s, entry_t, entry_r, entry_q, seamless, lod_offset, want_res, want_replays, want_nonfinite} =
          QUAD_CASES[index];
      resolve_quad(req, entry_s, entry_t, entry_r, entry_q, seamless, lod_offset, res, replays, nonfinite);
      compare(QUAD_NAMES[index], res, want_res);
      compare({QUAD_NAMES[index], " replays"}, 288'(replays), 288'(want_replays));
      compare({QUAD_NAMES[index], " nonfinite"}, 288'(nonfinite), 288'(want_nonfinite));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
