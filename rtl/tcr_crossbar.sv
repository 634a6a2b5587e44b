module tcr_crossbar
  import tcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic issue,
  input  logic [ISSUE_W-1:0] issue_word,
  input  logic [BANKS*ENTRY_W-1:0] read_data,
  output logic out_valid,
  output logic [OPERAND_W-1:0] out_data
);

  localparam int DELAY = 3;
  localparam int FIELDS_W = INFO_W + 14;

  logic [FIELDS_W-1:0] issue_fields;
  logic [DELAY-1:0] stage_valid;
  logic [DELAY-1:0][FIELDS_W-1:0] stage_fields;
  logic [FIELDS_W-1:0] fields;
  logic [2:0] slot_s;
  logic [2:0] slot_t;
  logic [2:0] slot_r;
  logic [2:0] slot_q;
  logic need_r;
  logic need_q;
  logic [ENTRY_W-1:0] entry_s;
  logic [ENTRY_W-1:0] entry_t;
  logic [ENTRY_W-1:0] entry_r;
  logic [ENTRY_W-1:0] entry_q;
  logic valid_q;
  logic [OPERAND_W-1:0] data_q;

  // request fields beside the read, edges 1 to 3
  assign issue_fields = {issue_word[ISSUE_NEED_Q], issue_word[ISSUE_NEED_R], issue_word[ISSUE_SLOTS_LSB +: 12], issue_word[ISSUE_INFO_LSB +: INFO_W]};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DELAY-2:0], issue};
    end
  end

  // each stage of the delay line and the output register clock only with a read in them
  logic [DELAY:0] stage_load;
  logic [DELAY:0] stage_clk;

  assign stage_load = {stage_valid, issue};

  for (genvar stage = 0; stage <= DELAY; stage++) begin : g_stage
    tcr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(test_mode),
      .gclk(stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_fields[0] <= issue_fields;
  end

  for (genvar stage = 1; stage < DELAY; stage++) begin : g_fields
    always_ff @(posedge stage_clk[stage]) begin
      stage_fields[stage] <= stage_fields[stage-1];
    end
  end

  // selects
  assign fields = stage_fields[DELAY-1];
  assign slot_s = fields[INFO_W +: 3];
  assign slot_t = fields[INFO_W + 3 +: 3];
  assign slot_r = fields[INFO_W + 6 +: 3];
  assign slot_q = fields[INFO_W + 9 +: 3];
  assign need_r = fields[INFO_W + 12];
  assign need_q = fields[INFO_W + 13];

  // r and q are zero when not read, so that no stale or unknown value reaches the datapath
  assign entry_s = read_data[slot_s * ENTRY_W +: ENTRY_W];
  assign entry_t = read_data[slot_t * ENTRY_W +: ENTRY_W];
  assign entry_r = need_r ? read_data[slot_r * ENTRY_W +: ENTRY_W] : '0;
  assign entry_q = need_q ? read_data[slot_q * ENTRY_W +: ENTRY_W] : '0;

  // output register, edge 4
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= stage_valid[DELAY-1];
    end
  end

  always_ff @(posedge stage_clk[DELAY]) begin
    data_q <= {fields[INFO_W-1:0], entry_q, entry_r, entry_t, entry_s};
  end

  assign out_valid = valid_q;
  assign out_data = data_q;

endmodule
