// ---------------------------------------------------------------------------
// chain.v  Three scan flops, two behind a clock gate
// ---------------------------------------------------------------------------

module shift_chain (
  input  clk,
  input  scan_en,
  input  scan_in,
  input  enable,
  input  data_in,
  output scan_out
);

  wire gated_clk;
  wire gated_0_q, gated_1_q, ungated_q;

  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  // Gated bank
  SDFHx1_ASAP7_75t_R gated_0 (.CLK(gated_clk), .D(data_in),   .SE(scan_en), .SI(scan_in),   .QN(gated_0_q));
  SDFHx1_ASAP7_75t_R gated_1 (.CLK(gated_clk), .D(gated_0_q), .SE(scan_en), .SI(gated_0_q), .QN(gated_1_q));

  // Ungated flop at the end of the chain
  SDFHx1_ASAP7_75t_R ungated (.CLK(clk), .D(gated_1_q), .SE(scan_en), .SI(gated_1_q), .QN(ungated_q));

  assign scan_out = ungated_q;

endmodule
