package tcr_model_pkg;

  localparam logic [31:0] FP_NAN = 32'h7FC00000;
  localparam logic [31:0] FP_ONE = 32'h3F800000;

  // field access

  function automatic logic fp_is_zero(input logic [31:0] value);
    return value[30:23] == 8'd0;
  endfunction

  function automatic logic fp_is_inf(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  function automatic logic fp_is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic fp_is_nonfinite(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  function automatic logic [11:0] req_tag(input logic [63:0] req);
    return req[11:0];
  endfunction

  function automatic logic [1:0] req_mode(input logic [63:0] req);
    return req[21:20];
  endfunction

  function automatic logic [2:0] req_slot_s(input logic [63:0] req);
    return req[24:22];
  endfunction

  function automatic logic [2:0] req_slot_t(input logic [63:0] req);
    return req[27:25];
  endfunction

  function automatic logic [2:0] req_slot_r(input logic [63:0] req);
    return req[30:28];
  endfunction

  function automatic logic [2:0] req_slot_q(input logic [63:0] req);
    return req[33:31];
  endfunction

  function automatic logic [3:0] req_quad_x(input logic [63:0] req);
    return req[37:34];
  endfunction

  function automatic logic [3:0] req_quad_y(input logic [63:0] req);
    return req[41:38];
  endfunction

  function automatic logic [3:0] req_log2_width(input logic [63:0] req);
    return req[45:42];
  endfunction

  function automatic logic [3:0] req_log2_height(input logic [63:0] req);
    return req[49:46];
  endfunction

  function automatic logic signed [13:0] req_lod_bias(input logic [63:0] req);
    return req[63:50];
  endfunction

  function automatic logic [2:0] res_face(input logic [287:0] res, input int pixel);
    return res[67 * pixel + 64 +: 3];
  endfunction

  function automatic logic [31:0] res_s(input logic [287:0] res, input int pixel);
    return res[67 * pixel +: 32];
  endfunction

  function automatic logic [31:0] res_t(input logic [287:0] res, input int pixel);
    return res[67 * pixel + 32 +: 32];
  endfunction

  function automatic logic [7:0] res_lod(input logic [287:0] res);
    return res[275:268];
  endfunction

  function automatic logic [11:0] res_tag(input logic [287:0] res);
    return res[287:276];
  endfunction

  // bit scan and packing

  function automatic int msb_index(input longint unsigned value);
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        return bit_index;
      end
    end
    return -1;
  endfunction

  // magnitude times 2^power, truncated, flushed to a signed zero or infinity
  function automatic logic [31:0] fp_from_integer(input logic sign, input longint unsigned magnitude,
                                                   input int power);
    int top;
    int biased;
    longint unsigned fraction;

    if (magnitude == 0) begin
      return {sign, 31'd0};
    end

    top = msb_index(magnitude);
    biased = top + power + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (biased <= 0) begin
      return {sign, 31'd0};
    end

    if (top >= 23) begin
      fraction = magnitude >> (top - 23);
    end else begin
      fraction = magnitude << (23 - top);
    end
    return {sign, biased[7:0], fraction[22:0]};
  endfunction

  // plane evaluation

  function automatic logic [31:0] plane_value(input logic [95:0] entry, input int x, input int y);
    longint offset;
    longint slope_x;
    longint slope_y;
    longint value;
    int exponent;

    offset = {{32{entry[31]}}, entry[31:0]};
    slope_x = {{36{entry[59]}}, entry[59:32]};
    slope_y = {{36{entry[87]}}, entry[87:60]};
    exponent = int'(entry[95:88]);

    value = 2 * offset + slope_x * longint'(2 * x + 1) + slope_y * longint'(2 * y + 1);
    if (value < 0) begin
      return fp_from_integer(1'b1, longint'(-value), exponent - 152);
    end
    return fp_from_integer(1'b0, value, exponent - 152);
  endfunction

  // reciprocal

  function automatic logic [31:0] fp_rcp(input logic [31:0] value);
    logic sign;
    int exponent;
    int index;
    int biased;
    longint unsigned significand;
    longint unsigned table_value;
    longint unsigned product;
    longint unsigned difference;
    longint unsigned estimate;
    longint unsigned residual;
    longint unsigned correction;
    longint unsigned refined;
    longint unsigned rounded;
    logic [22:0] fraction;

    sign = value[31];
    if (fp_is_zero(value)) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (fp_is_nonfinite(value)) begin
      return {sign, 31'd0};
    end

    // first step from the table
    exponent = int'(value[30:23]);
    index = int'(value[22:15]);
    significand = 64'h800000 | 64'(value[22:0]);
    table_value = 64'(2097152 / (513 + 2 * index));
    product = significand * table_value;
    difference = (64'd1 << 36) - product;
    estimate = (table_value * (difference >> 11)) >> 12;

    // second step from the residual, rounded to nearest
    residual = (64'd1 << 47) - significand * estimate;
    correction = (estimate * (residual >> 12)) >> 31;
    refined = 16 * estimate + correction;
    rounded = (refined + 8) >> 4;

    if (rounded[24]) begin
      fraction = 23'd0;
      biased = 254 - exponent;
    end else begin
      fraction = rounded[22:0];
      biased = 253 - exponent;
    end
    if (biased <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, biased[7:0], fraction};
  endfunction

  // multiplication

  function automatic logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
    logic sign;
    longint unsigned product;

    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return FP_NAN;
    end
    if ((fp_is_zero(a) && fp_is_inf(b)) || (fp_is_inf(a) && fp_is_zero(b))) begin
      return FP_NAN;
    end

    sign = a[31] ^ b[31];
    if (fp_is_inf(a) || fp_is_inf(b)) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (fp_is_zero(a) || fp_is_zero(b)) begin
      return {sign, 31'd0};
    end

    product = (64'h800000 | 64'(a[22:0])) * (64'h800000 | 64'(b[22:0]));
    return fp_from_integer(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  // cube mapping

  function automatic void face_axes(input logic [2:0] face, input logic [31:0] s, input logic [31:0] t,
                                    input logic [31:0] r, output logic [31:0] sc,
                                    output logic [31:0] tc, output logic [31:0] ma);
    case (face)
      3'd0: begin
        sc = {~r[31], r[30:0]};
        tc = {~t[31], t[30:0]};
        ma = {1'b0, s[30:0]};
      end
      3'd1: begin
        sc = r;
        tc = {~t[31], t[30:0]};
        ma = {1'b0, s[30:0]};
      end
      3'd2: begin
        sc = s;
        tc = r;
        ma = {1'b0, t[30:0]};
      end
      3'd3: begin
        sc = s;
        tc = {~r[31], r[30:0]};
        ma = {1'b0, t[30:0]};
      end
      3'd4: begin
        sc = s;
        tc = {~t[31], t[30:0]};
        ma = {1'b0, r[30:0]};
      end
      default: begin
        sc = {~s[31], s[30:0]};
        tc = {~t[31], t[30:0]};
        ma = {1'b0, r[30:0]};
      end
    endcase
  endfunction

  function automatic void cube_select(input logic [31:0] s, input logic [31:0] t, input logic [31:0] r,
                                      output logic [2:0] face, output logic [31:0] sc,
                                      output logic [31:0] tc, output logic [31:0] ma);
    if (r[30:0] >= s[30:0] && r[30:0] >= t[30:0]) begin
      face = {2'd2, r[31]};
    end else if (t[30:0] >= s[30:0]) begin
      face = {2'd1, t[31]};
    end else begin
      face = {2'd0, s[31]};
    end
    face_axes(face, s, t, r, sc, tc, ma);
  endfunction

  function automatic logic [31:0] cube_coord(input logic [31:0] u);
    logic [31:0] clamped;
    int exponent;
    longint unsigned significand;
    longint unsigned magnitude;
    longint fixed;

    if (fp_is_nan(u)) begin
      clamped = 32'd0;
    end else if (u[30:0] > FP_ONE[30:0]) begin
      clamped = {u[31], FP_ONE[30:0]};
    end else begin
      clamped = u;
    end

    exponent = int'(clamped[30:23]);
    significand = 64'h800000 | 64'(clamped[22:0]);
    if (exponent == 0) begin
      magnitude = 0;
    end else if (exponent >= 120) begin
      magnitude = significand << (exponent - 120);
    end else if (120 - exponent >= 24) begin
      magnitude = 0;
    end else begin
      magnitude = significand >> (120 - exponent);
    end

    fixed = clamped[31] ? -longint'(magnitude) : longint'(magnitude);
    return fp_from_integer(1'b0, fixed + (64'd1 << 30), -31);
  endfunction

  // level of detail

  function automatic longint lod_integer(input logic [31:0] value, input int largest);
    longint unsigned magnitude;
    int shift;

    if (fp_is_zero(value)) begin
      return 0;
    end
    shift = largest - int'(value[30:23]);
    if (shift >= 24) begin
      return 0;
    end
    magnitude = (64'h800000 | 64'(value[22:0])) >> shift;
    return value[31] ? -longint'(magnitude) : longint'(magnitude);
  endfunction

  function automatic int lod_sixteenths(input longint difference, input int exponent, input int size,
                                        input int cube_shift);
    longint unsigned magnitude;
    longint unsigned mantissa;
    int top;

    magnitude = difference < 0 ? longint'(-difference) : difference;
    top = msb_index(magnitude);
    if (top >= 4) begin
      mantissa = magnitude >> (top - 4);
    end else begin
      mantissa = magnitude << (4 - top);
    end
    return 16 * (top + exponent - 150 + size - cube_shift) + int'(mantissa[3:0]);
  endfunction

  function automatic logic [7:0] lod(input logic [31:0] a0, a1, a2, b0, b1, b2,
                                     input logic [3:0] log2_width, input logic [3:0] log2_height,
                                     input logic cube, input logic signed [13:0] lod_bias,
                                     input logic signed [7:0] lod_offset);
    int exponent_a;
    int exponent_b;
    longint differences [4];
    int exponents [4];
    int sizes [4];
    logic found;
    int largest;
    int level;
    int lambda;
    int result;

    if (fp_is_nonfinite(a0) || fp_is_nonfinite(a1) || fp_is_nonfinite(a2) ||
        fp_is_nonfinite(b0) || fp_is_nonfinite(b1) || fp_is_nonfinite(b2)) begin
      return 8'd127;
    end

    exponent_a = int'(a0[30:23]);
    if (int'(a1[30:23]) > exponent_a) exponent_a = int'(a1[30:23]);
    if (int'(a2[30:23]) > exponent_a) exponent_a = int'(a2[30:23]);
    exponent_b = int'(b0[30:23]);
    if (int'(b1[30:23]) > exponent_b) exponent_b = int'(b1[30:23]);
    if (int'(b2[30:23]) > exponent_b) exponent_b = int'(b2[30:23]);

    differences[0] = lod_integer(a1, exponent_a) - lod_integer(a0, exponent_a);
    differences[1] = lod_integer(a2, exponent_a) - lod_integer(a0, exponent_a);
    differences[2] = lod_integer(b1, exponent_b) - lod_integer(b0, exponent_b);
    differences[3] = lod_integer(b2, exponent_b) - lod_integer(b0, exponent_b);
    exponents = '{exponent_a, exponent_a, exponent_b, exponent_b};
    sizes = '{int'(log2_width), int'(log2_width), int'(log2_height), int'(log2_height)};

    found = 1'b0;
    largest = 0;
    for (int index = 0; index < 4; index++) begin
      if (differences[index] != 0) begin
        level = lod_sixteenths(differences[index], exponents[index], sizes[index], int'(cube));
        if (!found || level > largest) begin
          largest = level;
        end
        found = 1'b1;
      end
    end
    if (!found) begin
      return 8'h80;
    end

    lambda = 16 * largest + int'(lod_bias) + 32 * int'(lod_offset);
    result = lambda >>> 5;
    if (result > 127) begin
      return 8'd127;
    end
    if (result < -128) begin
      return 8'h80;
    end
    return result[7:0];
  endfunction

  // whole quad

  function automatic void resolve_quad(input logic [63:0] req, input logic [95:0] entry_s,
                                       input logic [95:0] entry_t, input logic [95:0] entry_r,
                                       input logic [95:0] entry_q, input logic seamless,
                                       input logic [7:0] lod_offset, output logic [287:0] res,
                                       output int replays, output logic nonfinite);
    logic [31:0] s;
    logic [31:0] t;
    logic [31:0] r;
    logic [31:0] q;
    logic [31:0] reciprocal;
    logic [31:0] sc;
    logic [31:0] tc;
    logic [31:0] ma;
    logic [31:0] component;
    logic [31:0] result_s [4];
    logic [31:0] result_t [4];
    logic [2:0] face [4];
    logic [31:0] lod_a [4];
    logic [31:0] lod_b [4];
    logic [2:0] reference;
    logic [1:0] mode;
    int x;
    int y;

    mode = req_mode(req);
    replays = 0;
    nonfinite = 1'b0;
    reference = 3'd0;

    for (int pixel = 0; pixel < 4; pixel++) begin
      x = 2 * int'(req_quad_x(req)) + pixel % 2;
      y = 2 * int'(req_quad_y(req)) + pixel / 2;
      s = plane_value(entry_s, x, y);
      t = plane_value(entry_t, x, y);

      case (mode)
        2'd1: begin
          q = plane_value(entry_q, x, y);
          reciprocal = fp_rcp(q);
          result_s[pixel] = fp_mul(s, reciprocal);
          result_t[pixel] = fp_mul(t, reciprocal);
          face[pixel] = 3'd7;
          lod_a[pixel] = result_s[pixel];
          lod_b[pixel] = result_t[pixel];
        end
        2'd2: begin
          r = plane_value(entry_r, x, y);
          cube_select(s, t, r, face[pixel], sc, tc, ma);
          reciprocal = fp_rcp(ma);
          lod_a[pixel] = fp_mul(sc, reciprocal);
          lod_b[pixel] = fp_mul(tc, reciprocal);
          result_s[pixel] = cube_coord(lod_a[pixel]);
          result_t[pixel] = cube_coord(lod_b[pixel]);

          if (pixel == 0) begin
            reference = face[0];
          end

          // replay onto the reference face, for the level of detail only
          if (seamless && face[pixel] != reference) begin
            replays++;
            face_axes(reference, s, t, r, sc, tc, ma);
            case (reference[2:1])
              2'd0: component = s;
              2'd1: component = t;
              default: component = r;
            endcase
            if (fp_is_zero(component) || component[31] != reference[0]) begin
              lod_a[pixel] = fp_is_zero(sc) ? 32'd0 : {sc[31], FP_ONE[30:0]};
              lod_b[pixel] = fp_is_zero(tc) ? 32'd0 : {tc[31], FP_ONE[30:0]};
            end else begin
              reciprocal = fp_rcp(ma);
              lod_a[pixel] = fp_mul(sc, reciprocal);
              lod_b[pixel] = fp_mul(tc, reciprocal);
            end
          end
        end
        default: begin
          result_s[pixel] = s;
          result_t[pixel] = t;
          face[pixel] = 3'd7;
          lod_a[pixel] = s;
          lod_b[pixel] = t;
        end
      endcase

      if (fp_is_nonfinite(result_s[pixel]) || fp_is_nonfinite(result_t[pixel])) begin
        nonfinite = 1'b1;
      end
    end

    res = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      res[67 * pixel +: 32] = result_s[pixel];
      res[67 * pixel + 32 +: 32] = result_t[pixel];
      res[67 * pixel + 64 +: 3] = face[pixel];
    end
    res[275:268] = lod(lod_a[0], lod_a[1], lod_a[2], lod_b[0], lod_b[1], lod_b[2],
                       req_log2_width(req), req_log2_height(req), mode == 2'd2,
                       req_lod_bias(req), lod_offset);
    res[287:276] = req_tag(req);
  endfunction

  // coefficient reads

  function automatic logic [7:0] banks_read(input logic [63:0] req);
    logic [7:0] banks;

    banks = 8'd0;
    banks[req_slot_s(req)] = 1'b1;
    banks[req_slot_t(req)] = 1'b1;
    if (req_mode(req) == 2'd1) begin
      banks[req_slot_q(req)] = 1'b1;
    end
    if (req_mode(req) == 2'd2) begin
      banks[req_slot_r(req)] = 1'b1;
    end
    return banks;
  endfunction

endpackage
