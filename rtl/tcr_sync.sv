module tcr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
`ifndef TCR_SYNC_JITTER
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end
`else
  // Simulation only. Each change of a bit reaches q after two or three edges, as a
  // metastable first stage may take one edge more to settle. A free-running LFSR
  // makes the choice, so it follows the edge at which each change arrives.
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] late = '0;
  logic [15:0] noise = 16'hace1;

  always_ff @(posedge clk) begin
    noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    first_stage <= d;
    second_stage <= first_stage;
    for (int index = 0; index < WIDTH; index++) begin
      if (d[index] != first_stage[index]) begin
        late[index] <= noise[index % 16];
      end
      q[index] <= late[index] ? second_stage[index] : first_stage[index];
    end
  end
`endif

endmodule
