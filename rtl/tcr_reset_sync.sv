module tcr_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_sync;
  logic       reset_source;
  logic       reset_stage;

  // synchronizer, cleared by the pin
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      release_sync <= 2'b00;
    end else begin
      release_sync <= {release_sync[0], 1'b1};
    end
  end

  // In test mode the pin drives the plain flops directly, so the tester controls the
  // reset and scan can load it like any other register.
  assign reset_source = test_mode ? ~rst_n_pin : ~release_sync[1];

  // logic reset
  always_ff @(posedge clk) begin
    reset_stage <= reset_source;
    rst <= reset_stage;
  end

endmodule
