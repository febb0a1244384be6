// ---------------------------------------------------------------------------
// synchronizer.sv  Two-stage synchronizer with synchronous clear
// ---------------------------------------------------------------------------

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= '0;
      data_out    <= '0;
    end else begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end
  end

endmodule
