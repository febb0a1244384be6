// ---------------------------------------------------------------------------
// lane_exchange.sv  Neighbour bundles between lanes
// ---------------------------------------------------------------------------

module lane_exchange #(
  parameter int LANES = 4,
  parameter int WIDTH = 64
) (
  input  logic                   clk,
  input  logic                   step_valid,
  input  logic [LANES*WIDTH-1:0] lane_out,
  output logic [LANES*WIDTH-1:0] from_left,
  output logic [LANES*WIDTH-1:0] from_right
);

  // Lane 0 gets the last lane's bundle of the same step and holds it itself for
  // the next step. The last lane gets lane 0's bundle, which lane 0 fills with
  // its next step's column. The S0 column words that the last lane passes to
  // lane 0 are those of its previous step.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign from_left[l*WIDTH +: WIDTH]  = lane_out[((l + LANES - 1) % LANES)*WIDTH +: WIDTH];
    assign from_right[l*WIDTH +: WIDTH] = lane_out[((l + 1) % LANES)*WIDTH +: WIDTH];
  end

endmodule
