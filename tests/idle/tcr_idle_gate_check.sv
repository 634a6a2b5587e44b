module tcr_idle_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  import tcr_idle_pkg::*;

  string path;
  string list_name;
  int pulses = 0;
  int clocks = 0;

  initial begin
    path = gate_path($sformatf("%m"));
    if (!$value$plusargs("idle_gates=%s", list_name)) list_name = "tests/cases/idle_gates.tsv";
    read_list(list_name);
  end

  always @(posedge gclk) begin
    if (window_open) pulses++;
  end

  always @(posedge clk) begin
    if (window_open) clocks++;
  end

  always @(window_closed) begin
    gates[path] = '{pulses: pulses, clocks: clocks, listed: reasons.exists(path)};
    if (pulses == 0) begin
      $display("idle gate %s: off, 0 pulses in %0d clocks%s", path, clocks,
               reasons.exists(path) ? ", listed though off" : "");
    end else if (reasons.exists(path)) begin
      $display("idle gate %s: pulses %0d in %0d clocks, listed (%s)", path, pulses, clocks, reasons[path]);
    end else begin
      $display("idle gate %s: pulses %0d in %0d clocks, not listed", path, pulses, clocks);
      unlisted++;
      $error("idle gate %s pulses in idle and is not listed", path);
    end
  end

endmodule
