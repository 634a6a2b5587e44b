module mutant20_miter
  import tcr_pkg::*;
(
  input logic rst,
  input logic adv,
  input logic op_valid,
  input logic [OPERAND_W-1:0] op_data
);

  // clock, toggling at every step of the proof and low at the first
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // both copies, functional mode
  logic original_op_take, mutant_op_take;
  logic original_res_push, mutant_res_push;
  logic [287:0] original_res_data, mutant_res_data;
  logic original_res_nonfinite, mutant_res_nonfinite;
  logic [1:0] original_replay_count, mutant_replay_count;
  logic original_busy, mutant_busy;

  tcr_datapath original (
    .clk, .rst, .test_mode(1'b0), .adv, .op_valid, .op_data,
    .op_take(original_op_take), .res_push(original_res_push), .res_data(original_res_data),
    .res_nonfinite(original_res_nonfinite), .replay_count(original_replay_count), .busy(original_busy)
  );

  tcr_datapath_mutant mutant (
    .clk, .rst, .test_mode(1'b0), .adv, .op_valid, .op_data,
    .op_take(mutant_op_take), .res_push(mutant_res_push), .res_data(mutant_res_data),
    .res_nonfinite(mutant_res_nonfinite), .replay_count(mutant_replay_count), .busy(mutant_busy)
  );

  logic equal_ports;
  assign equal_ports = original_op_take == mutant_op_take && original_res_push == mutant_res_push
                    && original_res_data == mutant_res_data
                    && original_res_nonfinite == mutant_res_nonfinite
                    && original_replay_count == mutant_replay_count && original_busy == mutant_busy;

  // every register but the flags, listed from the netlist
  logic equal_registers;
`include "mutant20_registers.svh"

  // A flag may differ only in a stage that holds no beat. The replay stage reads its
  // flags during a second pass, which needs a held beat.
  localparam int FLAG = 3 * LANES + 42;
  logic flags_unread;
  logic second_held;

  always_comb begin
    flags_unread = (original.u_replay.held_flag == mutant.u_replay.held_flag || !original.u_replay.held_valid)
                && (original.u_replay.out_flag == mutant.u_replay.out_flag || !original.u_replay.out_valid);
    for (int stage = 0; stage < RECIP_STAGES; stage++) begin
      flags_unread &= original.recip_control[stage][FLAG +: LANES] == mutant.recip_control[stage][FLAG +: LANES]
                      || !original.recip_valid[stage];
    end
    for (int stage = 0; stage < 3; stage++) begin
      flags_unread &= original.multiply_control[stage][FLAG +: LANES] == mutant.multiply_control[stage][FLAG +: LANES]
                      || !original.multiply_valid[stage];
    end
  end

  assign second_held = !original.u_replay.second || original.u_replay.held_valid;

  // power-up alike, two edges of reset, then any inputs
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd0) begin
      assume (equal_registers);
      assume (original.u_replay.held_flag == mutant.u_replay.held_flag);
      assume (original.u_replay.out_flag == mutant.u_replay.out_flag);
      assume (original.recip_control == mutant.recip_control);
      assume (original.multiply_control == mutant.multiply_control);
    end
    if (edges < 2'd2) begin
      assume (rst);
    end
    if (edges != 2'd0) begin
      assert (equal_ports);
      assert (equal_registers);
      assert (flags_unread);
      assert (second_held);
    end
  end

endmodule
