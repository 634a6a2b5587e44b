module tcr_cube_front #(
  parameter int LANES = tcr_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  valid,
  input  logic                  first_beat,
  input  logic                  cube,
  input  logic                  seamless,
  input  logic [LANES*96-1:0]   direction,
  output logic [LANES*3-1:0]    face,
  output logic [LANES-1:0]      flag,
  output logic [2:0]            reference
);

  function automatic logic [2:0] major_face(input logic [95:0] vector);
    logic [30:0] magnitude_x;
    logic [30:0] magnitude_y;
    logic [30:0] magnitude_z;
    magnitude_x = vector[30:0];
    magnitude_y = vector[62:32];
    magnitude_z = vector[94:64];
    if (magnitude_z >= magnitude_x && magnitude_z >= magnitude_y) begin
      major_face = {2'd2, vector[95]};
    end else if (magnitude_y >= magnitude_x) begin
      major_face = {2'd1, vector[63]};
    end else begin
      major_face = {2'd0, vector[31]};
    end
  endfunction

  // pixel 0 of the quad sets the reference face for the later beats
  logic [2:0] reference_face;
  logic [2:0] own_face [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign own_face[lane] = major_face(direction[lane*96 +: 96]);
    assign face[lane*3 +: 3] = cube ? own_face[lane] : tcr_pkg::FACE_NONE;
    assign flag[lane] = valid && cube && seamless && own_face[lane] != reference;
  end

  assign reference = first_beat ? own_face[0] : reference_face;

  always_ff @(posedge clk) begin
    if (valid && first_beat) begin
      reference_face <= own_face[0];
    end
  end

endmodule
