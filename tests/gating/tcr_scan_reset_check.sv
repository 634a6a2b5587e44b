module tcr_scan_reset_check (
  input logic clk,
  input logic rst_n_pin,
  input logic rst
);

  import tcr_scan_gates_pkg::*;

  localparam int SYNCHRONIZED_RELEASE = 4;

  // In test mode the pin reaches rst through the two plain flops alone, so after each edge
  // rst is the inverse of the pin as it was before the edge before. Judged against the
  // top's test_mode, not the synchronizer's own pin.
  string path;
  logic pin_last = 1'bx;
  logic pin_before = 1'bx;
  logic test_last = 1'bx;
  logic test_before = 1'bx;
  logic rst_seen = 1'bx;
  int test_edges = 0;
  int test_rises = 0;
  int test_falls = 0;
  int releases = 0;
  int faults = 0;
  int release_edges = -1;

  initial begin
    path = gate_path($sformatf("%m"));
    reset_syncs++;
  end

  task automatic fault(input string message);
    faults++;
    if (faults <= 4) show("reset_bypass", $sformatf("%s %s at %0.3f ns", path, message, $realtime));
  endtask

  always @(posedge clk) begin
    pin_before = pin_last;
    test_before = test_last;
    pin_last = rst_n_pin;
    test_last = tcr_scan_gates_tb.test_mode;
    if (release_edges >= 0) release_edges++;
  end

  // a release of the pin in functional use passes the synchronizer first
  always @(posedge rst_n_pin) begin
    release_edges = tcr_scan_gates_tb.test_mode === 1'b0 ? 0 : -1;
  end

  always @(negedge rst_n_pin or tcr_scan_gates_tb.test_mode) begin
    if (release_edges >= 0 && !(rst_n_pin === 1'b1 && tcr_scan_gates_tb.test_mode === 1'b0)) release_edges = -1;
  end

  always @(negedge clk) begin
    if (test_before === 1'b1 && test_last === 1'b1 && (pin_before === 1'b0 || pin_before === 1'b1)) begin
      test_edges++;
      if (rst !== ~pin_before) fault($sformatf("rst %b with the pin at %b two edges back in test mode", rst, pin_before));
      if (rst_seen === 1'b0 && rst === 1'b1) test_rises++;
      if (rst_seen === 1'b1 && rst === 1'b0) test_falls++;
    end
    if (release_edges >= 0 && rst === 1'b0) begin
      releases++;
      if (release_edges != SYNCHRONIZED_RELEASE) begin
        fault($sformatf("released %0d edges after the pin in functional use, not %0d", release_edges, SYNCHRONIZED_RELEASE));
      end
      release_edges = -1;
    end else if (release_edges > SYNCHRONIZED_RELEASE) begin
      fault($sformatf("still in reset %0d edges after the pin was released in functional use", release_edges));
      release_edges = -1;
    end
    rst_seen = rst;
  end

  always @(report) begin
    reset_test_edges += test_edges;
    reset_releases += releases;
    reset_faults += faults;
    if (test_rises == 0 || test_falls == 0 || releases == 0) begin
      uncovered("reset_coverage", $sformatf("%s rose %0d and fell %0d times in test mode, released %0d times in functional use",
                path, test_rises, test_falls, releases));
    end
  end

endmodule

bind tcr_reset_sync tcr_scan_reset_check u_scan_reset_check (
  .clk(clk),
  .rst_n_pin(rst_n_pin),
  .rst(rst)
);
