module tcr_scan_gate_check (
  input logic clk,
  input logic enable,
  input logic gclk
);

  import tcr_scan_gates_pkg::*;

  // The gate is judged against test_mode and scan_en at the top, never against its own
  // test enable pin, so that a gate wired to the wrong pin is seen.
  string path;
  int edges [MODES];
  int enable_low [MODES];
  int enable_high [MODES];
  int misses [MODES];
  int blocked_after_fall = 0;
  int rises = 0;
  int unknown_rises = 0;
  bit judging = 1'b0;
  bit fell_while_low = 1'b0;
  bit after_fall = 1'b0;
  int mode;
  logic expected;
  logic enable_at_edge;

  initial begin
    path = gate_path($sformatf("%m"));
    gates++;
  end

  always @(negedge tcr_scan_gates_tb.scan_en) begin
    if (clk === 1'b0) fell_while_low = 1'b1;
  end

  // the enable and the mode just before the edge, which the latch holds through the high phase
  always @(posedge clk) begin
    mode = mode_of(tcr_scan_gates_tb.test_mode, tcr_scan_gates_tb.scan_en);
    judging = tcr_scan_gates_tb.checking && mode != MODE_NONE;
    enable_at_edge = enable;
    expected = tcr_scan_gates_tb.scan_en | enable;
    after_fall = fell_while_low;
    fell_while_low = 1'b0;
  end

  always @(posedge gclk) begin
    if (gclk === 1'b1) rises++;
    else unknown_rises++;
  end

  // A gate can pass a clock edge only while the clock is high, so every rise of gclk
  // since the last falling edge belongs to the rising edge in between.
  always @(negedge clk) begin
    if (judging) begin
      edges[mode]++;
      if (enable_at_edge === 1'b0) enable_low[mode]++;
      if (enable_at_edge === 1'b1) enable_high[mode]++;
      if (after_fall && expected === 1'b0) blocked_after_fall++;
      if (expected !== 1'b0 && expected !== 1'b1 || unknown_rises != 0 || rises != int'(expected)) begin
        misses[mode]++;
        if (misses[mode] <= 2) begin
          show({"gates_", MODE_NAMES[mode]}, $sformatf("%s passed %0d edges (%0d unknown) where %0s expected at %0.3f ns, enable %b",
               path, rises, unknown_rises, expected === 1'b1 ? "1" : expected === 1'b0 ? "0" : "no known count",
               $realtime, enable_at_edge));
        end
      end
    end
    rises = 0;
    unknown_rises = 0;
  end

  // per gate totals and coverage
  always @(report) begin
    for (int index = 0; index < MODES; index++) begin
      edges_checked[index] += edges[index];
      gate_misses[index] += misses[index];
    end
    falls_blocked += blocked_after_fall;
    if (edges[MODE_SHIFT] == 0 || edges[MODE_CAPTURE] == 0 || edges[MODE_FUNCTIONAL] == 0) begin
      uncovered("gates_coverage", $sformatf("%s judged at %0d shift, %0d capture and %0d functional edges", path,
                edges[MODE_SHIFT], edges[MODE_CAPTURE], edges[MODE_FUNCTIONAL]));
    end
    if (enable_low[MODE_SHIFT] == 0) begin
      uncovered("gates_coverage", $sformatf("%s never had its enable at 0 in shift", path));
    end
    if (enable_low[MODE_CAPTURE] == 0 || enable_high[MODE_CAPTURE] == 0) begin
      uncovered("gates_coverage", $sformatf("%s had its enable at 0 at %0d and at 1 at %0d capture edges", path,
                enable_low[MODE_CAPTURE], enable_high[MODE_CAPTURE]));
    end
    if (enable_low[MODE_FUNCTIONAL] == 0 || enable_high[MODE_FUNCTIONAL] == 0) begin
      uncovered("gates_coverage", $sformatf("%s had its enable at 0 at %0d and at 1 at %0d functional edges", path,
                enable_low[MODE_FUNCTIONAL], enable_high[MODE_FUNCTIONAL]));
    end
    if (blocked_after_fall == 0) begin
      uncovered("gates_coverage", $sformatf("%s never had its enable at 0 at an edge after scan_en fell with the clock low", path));
    end
  end

endmodule

bind tcr_clock_gate tcr_scan_gate_check u_scan_gate_check (
  .clk(clk),
  .enable(enable),
  .gclk(gclk)
);
