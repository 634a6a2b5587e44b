module tcr_east_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         push,
  input  logic [287:0] push_data,
  output logic         adv,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [287:0] res_data,
  output logic         busy,
  output logic         sent,
  output logic         stall
);

  logic         out_valid;
  logic         out_free;
  logic         out_load;
  logic         out_clock;
  logic [287:0] out_next;
  logic         skid_valid;
  logic         skid_clock;
  logic [287:0] skid_data;

  // handshake and status
  assign res_valid = out_valid & ~rst;
  assign sent = res_valid & res_ready;
  assign stall = res_valid & ~res_ready;
  assign busy = out_valid | skid_valid;

  // output register
  assign out_free = ~out_valid | res_ready;
  assign out_load = out_free & (skid_valid | push);
  assign out_next = skid_valid ? skid_data : push_data;

  // res_ready reaches the 288 data flops only through this enable
  tcr_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | rst),
    .test_enable(test_mode),
    .gclk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      res_data <= '0;
    end else begin
      res_data <= out_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | push;
    end
  end

  // skid entry
  // A push only comes while adv is 1, when the entry is empty, so every push may be
  // written into it. It counts as held only when the output register cannot take it.
  tcr_clock_gate u_skid_gate (
    .clk(clk),
    .enable(push | rst),
    .test_enable(test_mode),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~out_free & (skid_valid | push);
    end
  end

  // advance while the entry will be free
  always_ff @(posedge clk) begin
    if (rst) begin
      adv <= 1'b0;
    end else begin
      adv <= out_free | ~(skid_valid | push);
    end
  end

endmodule
