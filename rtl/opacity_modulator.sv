// ---------------------------------------------------------------------------
// opacity_modulator.sv  Gradient ramp and opacity scaling
// ---------------------------------------------------------------------------

module opacity_modulator (
  input  logic [17:13] stage_clock,
  input  logic [15:0]  ramp_low,
  input  logic [7:0]   ramp_slope,
  input  logic [15:0]  magnitude,
  input  logic [7:0]   opacity,
  output logic [7:0]   alpha
);

  // ---------------------------------------------------------------------------
  // S12  magnitude above the ramp start, clamped to 0 .. 4095
  // ---------------------------------------------------------------------------
  logic signed [16:0] excess;

  assign excess = signed'({1'b0, magnitude}) - signed'({1'b0, ramp_low});

  logic [11:0] s13_excess;

  always_ff @(posedge stage_clock[13]) begin
    if (excess <= 17'sd0) begin
      s13_excess <= 12'd0;
    end else if (excess > 17'sd4095) begin
      s13_excess <= 12'd4095;
    end else begin
      s13_excess <= 12'(excess);
    end
  end

  // ---------------------------------------------------------------------------
  // S13  ramp product
  // ---------------------------------------------------------------------------
  logic [19:0] s14_ramp_product;

  always_ff @(posedge stage_clock[14]) begin
    s14_ramp_product <= s13_excess * ramp_slope;
  end

  // ---------------------------------------------------------------------------
  // S14  ramp rounding, limited to 256
  // ---------------------------------------------------------------------------
  logic [16:0] ramp;

  assign ramp = 17'(s14_ramp_product >> 4) + 17'(s14_ramp_product[3]);

  logic [8:0] s15_ramp;

  always_ff @(posedge stage_clock[15]) begin
    if (ramp > 17'd256) begin
      s15_ramp <= 9'd256;
    end else begin
      s15_ramp <= 9'(ramp);
    end
  end

  // ---------------------------------------------------------------------------
  // S15  opacity product
  // ---------------------------------------------------------------------------
  logic [16:0] s16_alpha_product;

  always_ff @(posedge stage_clock[16]) begin
    s16_alpha_product <= opacity * s15_ramp;
  end

  // ---------------------------------------------------------------------------
  // S16  alpha rounding
  // ---------------------------------------------------------------------------
  always_ff @(posedge stage_clock[17]) begin
    alpha <= 8'(9'(s16_alpha_product >> 8) + 9'(s16_alpha_product[7]));
  end

endmodule
