// ---------------------------------------------------------------------------
// clock_gate.sv  Integrated clock gate with test enable
// ---------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate so that synchronous resets reach gated banks.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
