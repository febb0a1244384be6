// ---------------------------------------------------------------------------
// transfer_function.sv  Knot select and piecewise-linear lerp
// ---------------------------------------------------------------------------

module transfer_function #(
  parameter int CHANNELS = 4
) (
  input  logic [3:0]                  stage_clock,
  input  logic [16:0][CHANNELS*8-1:0] knots,
  input  logic [11:0]                 sample,
  output logic [CHANNELS*8-1:0]       colour
);

  // ---------------------------------------------------------------------------
  // Knot select
  // ---------------------------------------------------------------------------
  // K_i and K_i+1 are one even and one odd knot, so each comes from a mux of
  // half the size, and a swap puts the segment's own knot first.
  logic [8:0][CHANNELS*8-1:0] even_knots;
  logic [7:0][CHANNELS*8-1:0] odd_knots;

  for (genvar k = 0; k <= 8; k++) begin : g_even
    assign even_knots[k] = knots[2*k];
  end

  for (genvar k = 0; k < 8; k++) begin : g_odd
    assign odd_knots[k] = knots[2*k+1];
  end

  logic [3:0]            segment;
  logic [3:0]            even_index;
  logic [CHANNELS*8-1:0] even_knot;
  logic [CHANNELS*8-1:0] odd_knot;

  assign segment    = sample[11:8];
  assign even_index = 4'(segment[3:1]) + 4'(segment[0]);
  assign even_knot  = even_knots[even_index];
  assign odd_knot   = odd_knots[segment[3:1]];

  logic [CHANNELS*8-1:0] select_low;
  logic [CHANNELS*8-1:0] select_high;
  logic [7:0]            select_fraction;

  always_ff @(posedge stage_clock[0]) begin
    select_low      <= segment[0] ? odd_knot : even_knot;
    select_high     <= segment[0] ? even_knot : odd_knot;
    select_fraction <= sample[7:0];
  end

  // ---------------------------------------------------------------------------
  // Differences
  // ---------------------------------------------------------------------------
  logic        [7:0] difference_base     [CHANNELS];
  logic signed [8:0] difference          [CHANNELS];
  logic        [7:0] difference_fraction;

  always_ff @(posedge stage_clock[1]) begin
    for (int c = 0; c < CHANNELS; c++) begin
      difference_base[c] <= select_low[8*c +: 8];
      difference[c]      <= signed'({1'b0, select_high[8*c +: 8]}) - signed'({1'b0, select_low[8*c +: 8]});
    end
    difference_fraction <= select_fraction;
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  logic        [7:0]  product_base [CHANNELS];
  logic signed [16:0] product      [CHANNELS];

  always_ff @(posedge stage_clock[2]) begin
    for (int c = 0; c < CHANNELS; c++) begin
      product_base[c] <= difference_base[c];
      product[c]      <= difference[c] * signed'({1'b0, difference_fraction});
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding
  // ---------------------------------------------------------------------------
  always_ff @(posedge stage_clock[3]) begin
    for (int c = 0; c < CHANNELS; c++) begin
      colour[8*c +: 8] <= 8'(signed'({2'b00, product_base[c]}) + 10'(product[c] >>> 8) + signed'({9'd0, product[c][7]}));
    end
  end

endmodule
