module tcr
  import tcr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic req_valid,
  output logic req_ready,
  input  logic [63:0] req_data,
  input  logic coef_valid,
  output logic coef_ready,
  input  logic [127:0] coef_data,
  output logic res_valid,
  input  logic res_ready,
  output logic [287:0] res_data,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic rst;
  logic prst;

  logic cfg_valid;
  logic cfg_seamless;
  logic [7:0] cfg_lod_offset;
  logic mode_error;
  logic idle;
  logic wq_empty;

  wire req_accept = req_valid & req_ready;

  logic request_fresh;
  logic reg_buffer;
  logic [TICKET_W-1:0] fresh_ticket;
  logic [TICKET_W-1:0] reg_ticket;
  logic queue_empty;
  logic queue_buffer;
  logic [TICKET_W-1:0] queue_ticket;
  logic head_valid;
  logic [ISSUE_W-1:0] head_word;
  logic issue;
  logic requests_empty;
  logic [BANKS-1:0] bank_read;
  logic [ADDR_W-1:0] read_address;
  logic [2*TICKET_W-1:0] requests_accepted;
  logic [2*TICKET_W-1:0] requests_issued;
  logic credits_full;

  logic write_fresh;
  logic write_fresh_buffer;
  logic [2*TICKET_W-1:0] writes_accepted;
  logic [2*TICKET_W-1:0] writes_performed;
  logic [BANKS-1:0] write_go;
  logic [BANKS-1:0] write_head;
  logic [BANKS-1:0] read_head;
  logic [ADDR_W-1:0] write_address;
  logic [ENTRY_W-1:0] write_data;

  logic [BANKS*ENTRY_W-1:0] read_data;
  logic [BANKS-1:0] bank_busy;

  logic xbar_valid;
  logic [OPERAND_W-1:0] xbar_data;
  logic op_valid;
  logic [OPERAND_W-1:0] op_data;
  logic op_take;

  logic adv;
  logic res_push;
  logic [RES_W-1:0] push_data;
  logic res_nonfinite;
  logic [1:0] replay_count;
  logic datapath_busy;
  logic east_busy;
  logic sent;
  logic stall;

  // register crossing
  logic x_prst;
  logic x_cfg_req;
  logic x_cfg_seamless;
  logic [7:0] x_cfg_lod_offset;
  logic [1:0] x_cfg_clear;
  logic x_cfg_ack;
  logic x_cfg_need;
  logic x_snap_req;
  logic x_snap_ack;
  logic x_snap_idle;
  logic x_snap_wq_empty;
  logic [1:0] x_snap_err;
  logic [31:0] x_snap_quads;
  logic [31:0] x_snap_replays;
  logic [31:0] x_snap_stalls;
  logic x_core_down;
  logic x_core_down_ack;

  // resets
  tcr_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  tcr_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_pin(presetn),
    .test_mode(test_mode),
    .rst(prst)
  );

  // request path
  tcr_req_port u_req_port (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .cfg_valid(cfg_valid),
    .cfg_seamless(cfg_seamless),
    .cfg_lod_offset(cfg_lod_offset),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .mode_error(mode_error),
    .fresh(request_fresh),
    .reg_buffer(reg_buffer),
    .fresh_ticket(fresh_ticket),
    .reg_ticket_now(reg_ticket),
    .queue_empty(queue_empty),
    .queue_buffer(queue_buffer),
    .queue_ticket_now(queue_ticket),
    .head_valid(head_valid),
    .head_word(head_word),
    .issue(issue),
    .empty(requests_empty)
  );

  tcr_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .request_fresh(request_fresh),
    .reg_buffer(reg_buffer),
    .fresh_ticket(fresh_ticket),
    .reg_ticket(reg_ticket),
    .queue_empty(queue_empty),
    .queue_buffer(queue_buffer),
    .queue_ticket(queue_ticket),
    .head_valid(head_valid),
    .head_banks(head_word[ISSUE_BANKS_LSB +: BANKS]),
    .issue(issue),
    .bank_read(bank_read),
    .write_fresh(write_fresh),
    .write_fresh_buffer(write_fresh_buffer),
    .writes_accepted(writes_accepted),
    .writes_performed(writes_performed),
    .requests_accepted(requests_accepted),
    .requests_issued(requests_issued),
    .op_take(op_take),
    .credits_full(credits_full)
  );

  tcr_write_path u_write_path (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .write_fresh(write_fresh),
    .write_fresh_buffer(write_fresh_buffer),
    .writes_accepted(writes_accepted),
    .writes_performed(writes_performed),
    .requests_accepted(requests_accepted),
    .requests_issued(requests_issued),
    .bank_read(bank_read),
    .write_go(write_go),
    .write_head(write_head),
    .write_address(write_address),
    .write_data(write_data),
    .wq_empty(wq_empty)
  );

  // coefficient store
  assign read_address = head_word[ISSUE_ADDR_LSB +: ADDR_W];
  assign read_head = head_valid ? head_word[ISSUE_BANKS_LSB +: BANKS] : '0;

  tcr_bank_station u_bank [BANKS-1:0] (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .read(bank_read),
    .read_head(read_head),
    .read_address(read_address),
    .write(write_go),
    .write_head(write_head),
    .write_address(write_address),
    .write_data(write_data),
    .read_data(read_data),
    .busy(bank_busy)
  );

  tcr_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .issue(issue),
    .issue_word(head_word),
    .read_data(read_data),
    .out_valid(xbar_valid),
    .out_data(xbar_data)
  );

  tcr_operand_buffer u_operand_buffer (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .in_valid(xbar_valid),
    .in_data(xbar_data),
    .op_take(op_take),
    .op_valid(op_valid),
    .op_data(op_data)
  );

  // arithmetic and east port
  tcr_datapath u_datapath (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .adv(adv),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_take(op_take),
    .res_push(res_push),
    .res_data(push_data),
    .res_nonfinite(res_nonfinite),
    .replay_count(replay_count),
    .busy(datapath_busy)
  );

  tcr_east_port u_east_port (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .push(res_push),
    .push_data(push_data),
    .adv(adv),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .busy(east_busy),
    .sent(sent),
    .stall(stall)
  );

  // status
  assign idle = requests_empty & credits_full & wq_empty & ~|bank_busy & ~datapath_busy & ~east_busy;

  // registers
  tcr_apb_regs u_apb_regs (
    .pclk(pclk),
    .prst(prst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .x_prst(x_prst),
    .x_cfg_req(x_cfg_req),
    .x_cfg_seamless(x_cfg_seamless),
    .x_cfg_lod_offset(x_cfg_lod_offset),
    .x_cfg_clear(x_cfg_clear),
    .x_cfg_ack(x_cfg_ack),
    .x_cfg_need(x_cfg_need),
    .x_snap_req(x_snap_req),
    .x_snap_ack(x_snap_ack),
    .x_snap_idle(x_snap_idle),
    .x_snap_wq_empty(x_snap_wq_empty),
    .x_snap_err(x_snap_err),
    .x_snap_quads(x_snap_quads),
    .x_snap_replays(x_snap_replays),
    .x_snap_stalls(x_snap_stalls),
    .x_core_down(x_core_down),
    .x_core_down_ack(x_core_down_ack)
  );

  tcr_core_regs u_core_regs (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .mode_error(mode_error),
    .nonfinite(res_push & res_nonfinite),
    .replay_count(replay_count),
    .sent(sent),
    .stall(stall),
    .idle(idle),
    .wq_empty(wq_empty),
    .cfg_valid(cfg_valid),
    .cfg_seamless(cfg_seamless),
    .cfg_lod_offset(cfg_lod_offset),
    .x_prst(x_prst),
    .x_cfg_req(x_cfg_req),
    .x_cfg_seamless(x_cfg_seamless),
    .x_cfg_lod_offset(x_cfg_lod_offset),
    .x_cfg_clear(x_cfg_clear),
    .x_cfg_ack(x_cfg_ack),
    .x_cfg_need(x_cfg_need),
    .x_snap_req(x_snap_req),
    .x_snap_ack(x_snap_ack),
    .x_snap_idle(x_snap_idle),
    .x_snap_wq_empty(x_snap_wq_empty),
    .x_snap_err(x_snap_err),
    .x_snap_quads(x_snap_quads),
    .x_snap_replays(x_snap_replays),
    .x_snap_stalls(x_snap_stalls),
    .x_core_down(x_core_down),
    .x_core_down_ack(x_core_down_ack)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
