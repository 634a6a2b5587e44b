// The kit's sequential models keep their state in tables, which a testbench cannot set.
// These follow the same cell functions with a variable for the state. Flops update by
// nonblocking assignment, so that a clock edge reaching them a few deltas apart through
// the zero-delay clock tree still reads the values from before the edge.

module tcr_capture_scan_flop (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  logic state;
  int index;

  assign QN = state;

  initial begin
    index = tcr_capture_pkg::enrol($sformatf("%m"));
  end

  always @(tcr_capture_pkg::deposit) begin
    state = tcr_capture_pkg::load[index];
  end

  always @(posedge CLK) begin
    if (tcr_capture_pkg::frozen) begin
      tcr_capture_pkg::captured[index] = ~(SE ? SI : D);
    end else begin
      state <= ~(SE ? SI : D);
    end
  end

endmodule

module tcr_capture_flop (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  assign QN = state;

  always @(tcr_capture_pkg::unscanned_restores) begin
    state = 1'bx;
  end

  always @(posedge CLK) begin
    if (!tcr_capture_pkg::frozen) begin
      state <= ~D;
    end
  end

endmodule

// clear wins over set, as in the kit's table
module tcr_capture_reset_flop (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;
  int restores = 0;

  assign QN = state;

  always @(tcr_capture_pkg::unscanned_restores or RESETN or SETN) begin
    if (restores != tcr_capture_pkg::unscanned_restores) begin
      restores = tcr_capture_pkg::unscanned_restores;
      state = 1'bx;
    end
    if (RESETN === 1'b0) begin
      state = 1'b1;
    end else if (SETN === 1'b0) begin
      state = 1'b0;
    end else if (RESETN !== 1'b1 || SETN !== 1'b1) begin
      state = 1'bx;
    end
  end

  always @(posedge CLK) begin
    if (!tcr_capture_pkg::frozen && RESETN === 1'b1 && SETN === 1'b1) begin
      state <= ~D;
    end
  end

endmodule

// transparent while the clock is low
module tcr_capture_latch (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module tcr_capture_clock_gate (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // The pin as the gate sees it. A fault forced on ENA would reach the whole net behind
  // the port, so a pin fault is forced here.
  wire enable = ENA;

  always_latch begin
    if (!CLK) begin
      enable_latch = enable | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
