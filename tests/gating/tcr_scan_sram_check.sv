module tcr_scan_sram_check (
  input logic ce_in
);

  import tcr_scan_gates_pkg::*;

  string path;
  int checks = 0;
  int enables = 0;
  int faults = 0;

  initial begin
    path = gate_path($sformatf("%m"));
    macros++;
  end

  // both edges of the core clock, since test_mode and the enables move between them
  always @(posedge tcr_scan_gates_tb.clk or negedge tcr_scan_gates_tb.clk) begin
    if (tcr_scan_gates_tb.checking) begin
      if (tcr_scan_gates_tb.test_mode !== 1'b0) begin
        checks++;
        if (ce_in !== 1'b0) begin
          faults++;
          if (faults <= 2) begin
            show("sram_enable", $sformatf("%s chip enable %b with test_mode %b at %0.3f ns", path, ce_in,
                 tcr_scan_gates_tb.test_mode, $realtime));
          end
        end
      end else if (ce_in === 1'b1) begin
        enables++;
      end
    end
  end

  always @(report) begin
    enable_checks += checks;
    enable_faults += faults;
    if (enables > 0) functional_enables++;
    if (checks == 0 || enables == 0) begin
      uncovered("sram_coverage", $sformatf("%s judged at %0d edges in test mode, enabled at %0d in functional use",
                path, checks, enables));
    end
  end

endmodule

bind fakeram_256x64 tcr_scan_sram_check u_scan_sram_check (.ce_in(ce_in));
bind fakeram7_256x32 tcr_scan_sram_check u_scan_sram_check (.ce_in(ce_in));
