package tcr_tb_pkg;

  typedef struct packed {
    logic seamless;
    logic [7:0] lod_offset;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{seamless: 1'b1, lod_offset: 8'h00};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR = 12'h00C;
  localparam logic [11:0] ADDR_QUADS = 12'h010;
  localparam logic [11:0] ADDR_REPLAYS = 12'h014;
  localparam logic [11:0] ADDR_STALLS = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h54435201;

  function automatic config_t ctrl_config(input logic [31:0] word);
    config_t value;
    value.seamless = word[0];
    value.lod_offset = word[15:8];
    return value;
  endfunction

  // entries and writes

  // Functions that many unrolled loops call carry a no_inline_task pragma, which
  // keeps one compiled copy of each.

  function automatic logic [95:0] make_entry(input logic [7:0] exponent, input logic [31:0] offset,
                                             input logic [27:0] slope_x, input logic [27:0] slope_y);
    /* verilator no_inline_task */
    return {exponent, slope_y, slope_x, offset};
  endfunction

  function automatic logic [127:0] make_write(input int bank, input int buffer, input int entry,
                                              input logic [95:0] value, input logic [20:0] reserved);
    /* verilator no_inline_task */
    logic [127:0] data;
    data = '0;
    data[95:0] = value;
    data[102:96] = entry[6:0];
    data[103] = buffer[0];
    data[106:104] = bank[2:0];
    data[127:107] = reserved;
    return data;
  endfunction

  // A plane whose value is the FP32 number given at every pixel. V = 2 o with
  // o = 2^23 + f puts the leading one of V at bit 24, so the stored exponent is E + 1.
  function automatic logic [95:0] constant_entry(input logic [31:0] value);
    logic [31:0] offset;
    if (value[30:23] == 8'h0) return '0;
    offset = {8'h0, 1'b1, value[22:0]};
    if (value[31]) offset = -offset;
    return make_entry(value[30:23] + 8'd1, offset, 28'h0, 28'h0);
  endfunction

  // a plane with V = base + 2 slope (x - x0) + 2 slope (y - y0) around the pixel (x0, y0)
  function automatic logic [95:0] ramp_entry(input logic [7:0] exponent, input longint base,
                                             input longint slope_x, input longint slope_y,
                                             input int x0, input int y0);
    longint offset;
    offset = (base - slope_x * (2 * x0 + 1) - slope_y * (2 * y0 + 1)) / 2;
    return make_entry(exponent, offset[31:0], slope_x[27:0], slope_y[27:0]);
  endfunction

  function automatic logic [95:0] random_entry();
    /* verilator no_inline_task */
    logic [31:0] offset;
    logic [27:0] slope_x;
    logic [27:0] slope_y;
    logic [7:0] exponent;
    offset = $urandom_range(0, 1) ? $urandom : 32'($signed($urandom) >>> $urandom_range(1, 31));
    slope_x = 28'($signed(28'($urandom)) >>> ($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 27)));
    slope_y = 28'($signed(28'($urandom)) >>> ($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 27)));
    case ($urandom_range(0, 9))
      0: exponent = 8'($urandom);
      1: exponent = 8'($urandom_range(0, 40));
      default: exponent = 8'($urandom_range(110, 145));
    endcase
    return make_entry(exponent, offset, slope_x, slope_y);
  endfunction

  // q planes stay away from zero most of the time
  function automatic logic [95:0] random_q_entry();
    logic [31:0] offset;
    offset = $urandom_range(0, 3) == 0 ? 32'h7FFF_FFFF - 32'($urandom_range(0, 1 << 16)) : {2'b01, 30'($urandom)};
    if ($urandom_range(0, 3) == 0) offset = -offset;
    return make_entry(8'($urandom_range(115, 135)), offset, 28'($signed(28'($urandom)) >>> 8),
                      28'($signed(28'($urandom)) >>> 8));
  endfunction

  // planes of the sustained workload: banks 0 to 5 moderate, 6 a q plane, 7 far larger
  // than the others, so that a cube quad taking r from bank 7 never spans faces
  function automatic logic [95:0] workload_entry(input int bank);
    logic [31:0] offset;
    if (bank == 7) begin
      offset = {2'b01, 30'($urandom)};
      if ($urandom_range(0, 1)) offset = -offset;
      return make_entry(8'd150, offset, 28'h0, 28'h0);
    end
    if (bank == 6) return random_q_entry();
    return make_entry(8'($urandom_range(118, 126)), $urandom, 28'($signed(28'($urandom)) >>> $urandom_range(4, 12)),
                      28'($signed(28'($urandom)) >>> $urandom_range(4, 12)));
  endfunction

  // requests

  function automatic int random_mode(input int weight_2d, input int weight_projective,
                                     input int weight_cube, input int weight_reserved);
    int pick;
    pick = $urandom_range(0, weight_2d + weight_projective + weight_cube + weight_reserved - 1);
    if (pick < weight_2d) return 0;
    if (pick < weight_2d + weight_projective) return 1;
    if (pick < weight_2d + weight_projective + weight_cube) return 2;
    return 3;
  endfunction

  function automatic logic [63:0] make_request(input int tag, input int buffer, input int entry,
                                               input int mode, input int slot_s, input int slot_t,
                                               input int slot_r, input int slot_q, input int quad_x,
                                               input int quad_y, input int log2_width,
                                               input int log2_height, input int lod_bias);
    /* verilator no_inline_task */
    logic [63:0] request;
    request[11:0] = tag[11:0];
    request[12] = buffer[0];
    request[19:13] = entry[6:0];
    request[21:20] = mode[1:0];
    request[24:22] = slot_s[2:0];
    request[27:25] = slot_t[2:0];
    request[30:28] = slot_r[2:0];
    request[33:31] = slot_q[2:0];
    request[37:34] = quad_x[3:0];
    request[41:38] = quad_y[3:0];
    request[45:42] = log2_width[3:0];
    request[49:46] = log2_height[3:0];
    request[63:50] = lod_bias[13:0];
    return request;
  endfunction

  function automatic int request_buffer(input logic [63:0] request);
    return int'(request[12]);
  endfunction

  function automatic int request_primitive(input logic [63:0] request);
    return int'(request[19:13]);
  endfunction

  function automatic int request_mode(input logic [63:0] request);
    return int'(request[21:20]);
  endfunction

  function automatic int request_slot(input logic [63:0] request, input int index);
    return int'(request[22 + 3 * index +: 3]);
  endfunction

  // banks that the request reads, one bit per bank
  function automatic logic [7:0] request_banks(input logic [63:0] request);
    logic [7:0] banks;
    banks = '0;
    banks[request_slot(request, 0)] = 1'b1;
    banks[request_slot(request, 1)] = 1'b1;
    if (request_mode(request) == 2) banks[request_slot(request, 2)] = 1'b1;
    if (request_mode(request) == 1) banks[request_slot(request, 3)] = 1'b1;
    return banks;
  endfunction

  // one copy of the model, which is large
  function automatic void expected_result(input logic [63:0] request, input logic [95:0] entry_s,
                                          input logic [95:0] entry_t, input logic [95:0] entry_r,
                                          input logic [95:0] entry_q, input config_t setting,
                                          output logic [287:0] result, output int replays,
                                          output bit nonfinite);
    /* verilator no_inline_task */
    logic flag;
    tcr_model_pkg::resolve_quad(request, entry_s, entry_t, entry_r, entry_q, setting.seamless,
                                setting.lod_offset, result, replays, flag);
    nonfinite = flag;
  endfunction

  // results

  function automatic string result_text(input logic [287:0] result);
    string text;
    text = "";
    for (int pixel = 0; pixel < 4; pixel++) begin
      text = {text, $sformatf("p%0d s %08h t %08h face %0d; ", pixel, result[67 * pixel +: 32],
                              result[67 * pixel + 32 +: 32], result[67 * pixel + 64 +: 3])};
    end
    text = {text, $sformatf("lod %02h tag %03h", result[275:268], result[287:276])};
    return text;
  endfunction

endpackage
