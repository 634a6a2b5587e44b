package tcr_pkg;

  localparam int LANES = 2;
  localparam int BEATS = 4 / LANES;

  localparam int REQ_W = 64;
  localparam int COEF_W = 128;
  localparam int RES_W = 288;
  localparam int ENTRY_W = 96;

  // request fields
  localparam int REQ_TAG_LSB = 0;
  localparam int REQ_BUFFER = 12;
  localparam int REQ_PRIM_LSB = 13;
  localparam int REQ_MODE_LSB = 20;
  localparam int REQ_SLOT_S_LSB = 22;
  localparam int REQ_SLOT_T_LSB = 25;
  localparam int REQ_SLOT_R_LSB = 28;
  localparam int REQ_SLOT_Q_LSB = 31;
  localparam int REQ_QX_LSB = 34;
  localparam int REQ_QY_LSB = 38;
  localparam int REQ_LOG2W_LSB = 42;
  localparam int REQ_LOG2H_LSB = 46;
  localparam int REQ_BIAS_LSB = 50;

  // coefficient write fields
  localparam int COEF_OFFSET_LSB = 0;
  localparam int COEF_SLOPE_X_LSB = 32;
  localparam int COEF_SLOPE_Y_LSB = 60;
  localparam int COEF_EXP_LSB = 88;
  localparam int COEF_PRIM_LSB = 96;
  localparam int COEF_BUFFER = 103;
  localparam int COEF_BANK_LSB = 104;

  // modes
  localparam logic [1:0] MODE_2D = 2'd0;
  localparam logic [1:0] MODE_PROJ = 2'd1;
  localparam logic [1:0] MODE_CUBE = 2'd2;
  localparam logic [1:0] MODE_RSVD = 2'd3;

  // result fields
  localparam int RES_PIXEL_W = 67;
  localparam int RES_LOD_LSB = 268;
  localparam int RES_TAG_LSB = 276;
  localparam logic [2:0] FACE_NONE = 3'd7;

  // quad fields carried beside the coefficients
  localparam int INFO_W = 53;
  localparam int INFO_TAG_LSB = 0;
  localparam int INFO_MODE_LSB = 12;
  localparam int INFO_QX_LSB = 14;
  localparam int INFO_QY_LSB = 18;
  localparam int INFO_LOG2W_LSB = 22;
  localparam int INFO_LOG2H_LSB = 26;
  localparam int INFO_BIAS_LSB = 30;
  localparam int INFO_SEAMLESS = 44;
  localparam int INFO_OFFSET_LSB = 45;

  // operand word: s, t, r, q entries from bit 0 up, then the quad fields
  localparam int OPERAND_W = 4 * ENTRY_W + INFO_W;

  // coefficient store
  localparam int BANKS = 8;
  localparam int ADDR_W = 8;
  localparam int TICKET_W = 3;
  localparam int CREDITS = 4;

  // issued request fields
  localparam int ISSUE_INFO_LSB = 0;
  localparam int ISSUE_ADDR_LSB = INFO_W;
  localparam int ISSUE_BANKS_LSB = ISSUE_ADDR_LSB + ADDR_W;
  localparam int ISSUE_SLOTS_LSB = ISSUE_BANKS_LSB + BANKS;
  localparam int ISSUE_NEED_R = ISSUE_SLOTS_LSB + 12;
  localparam int ISSUE_NEED_Q = ISSUE_NEED_R + 1;
  localparam int ISSUE_W = ISSUE_NEED_Q + 1;

  // queued write fields
  localparam int WRITE_ADDR_LSB = ENTRY_W;
  localparam int WRITE_BANK_LSB = WRITE_ADDR_LSB + ADDR_W;
  localparam int WRITE_W = WRITE_BANK_LSB + 3;

endpackage
