// ---------------------------------------------------------------------------
// gradient_unit.sv  Central differences and squared gradient magnitude
// ---------------------------------------------------------------------------

module gradient_unit (
  input  logic [12:2] stage_clock,
  input  logic [9:0]  shear_u,
  input  logic [9:0]  shear_v,
  input  logic [11:0] sample_left,
  input  logic [11:0] sample_right,
  input  logic [11:0] sample_above,
  input  logic [11:0] sample_below,
  input  logic [11:0] sample_old,
  input  logic [11:0] sample_new,
  output logic [15:0] magnitude
);

  // Squares are split as g = 64 h + l with h = g >>> 6 and l = g[5:0], so that
  // g^2 = 4096 h^2 + 128 h l + l^2 takes one stage of small products and one sum.
  function automatic logic signed [25:0] square_sum(
    input logic        [12:0] high_square,
    input logic signed [13:0] middle,
    input logic        [11:0] low_square
  );
    square_sum = signed'({1'b0, high_square, 12'd0}) + (26'(middle) <<< 7) + signed'({14'd0, low_square});
  endfunction

  // (p + 128) >>> 8, with the half taken as a carry in
  function automatic logic signed [13:0] rounded(
    input logic signed [20:0] product
  );
    rounded = 14'(product >>> 8) + signed'({13'd0, product[7]});
  endfunction

  // ---------------------------------------------------------------------------
  // S1  central differences in u and v
  // ---------------------------------------------------------------------------
  // Index 0 is u, index 1 is v.
  logic signed [12:0] s2_gradient [2];
  logic        [11:0] s2_old;

  always_ff @(posedge stage_clock[2]) begin
    s2_gradient[0] <= signed'({1'b0, sample_right}) - signed'({1'b0, sample_left});
    s2_gradient[1] <= signed'({1'b0, sample_below}) - signed'({1'b0, sample_above});
    s2_old         <= sample_old;
  end

  // ---------------------------------------------------------------------------
  // S2  shear products, square parts
  // ---------------------------------------------------------------------------
  logic signed [9:0]  shear [2];
  logic signed [6:0]  high  [2];
  logic        [5:0]  low   [2];

  assign shear[0] = shear_u;
  assign shear[1] = shear_v;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      high[i] = 7'(s2_gradient[i] >>> 6);
      low[i]  = s2_gradient[i][5:0];
    end
  end

  logic signed [20:0] s3_shear_product [2];
  logic        [12:0] s3_high_square   [2];
  logic signed [13:0] s3_middle        [2];
  logic        [11:0] s3_low_square    [2];
  logic        [11:0] s3_old;

  always_ff @(posedge stage_clock[3]) begin
    for (int i = 0; i < 2; i++) begin
      s3_shear_product[i] <= s2_gradient[i] * shear[i];
      s3_high_square[i]   <= 13'(14'(high[i]) * 14'(high[i]));
      s3_middle[i]        <= high[i] * signed'({1'b0, low[i]});
      s3_low_square[i]    <= low[i] * low[i];
    end
    s3_old <= s2_old;
  end

  // ---------------------------------------------------------------------------
  // S3  shear correction, g_u^2 + g_v^2
  // ---------------------------------------------------------------------------
  logic signed [13:0] s4_correction;
  logic        [24:0] s4_square_sum;
  logic        [11:0] s4_old;

  always_ff @(posedge stage_clock[4]) begin
    s4_correction <= rounded(s3_shear_product[0]) + rounded(s3_shear_product[1]);
    s4_square_sum <= 25'(square_sum(s3_high_square[0], s3_middle[0], s3_low_square[0]) + square_sum(s3_high_square[1], s3_middle[1], s3_low_square[1]));
    s4_old        <= s3_old;
  end

  // ---------------------------------------------------------------------------
  // S4 to S7  wait for the new sample
  // ---------------------------------------------------------------------------
  logic signed [13:0] s8_correction;
  logic        [11:0] s8_old;

  for (genvar k = 5; k <= 8; k++) begin : g_wait
    logic signed [13:0] correction;
    logic        [11:0] old;
    if (k == 5) begin : g_first
      always_ff @(posedge stage_clock[k]) begin
        correction <= s4_correction;
        old        <= s4_old;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[k]) begin
        correction <= g_wait[k-1].correction;
        old        <= g_wait[k-1].old;
      end
    end
  end

  assign s8_correction = g_wait[8].correction;
  assign s8_old        = g_wait[8].old;

  logic [24:0] s11_square_sum;

  for (genvar k = 5; k <= 11; k++) begin : g_square_sum
    logic [24:0] value;
    if (k == 5) begin : g_first
      always_ff @(posedge stage_clock[k]) begin
        value <= s4_square_sum;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[k]) begin
        value <= g_square_sum[k-1].value;
      end
    end
  end

  assign s11_square_sum = g_square_sum[11].value;

  // ---------------------------------------------------------------------------
  // S8  g_r less the correction
  // ---------------------------------------------------------------------------
  logic signed [14:0] s9_raw;

  always_ff @(posedge stage_clock[9]) begin
    s9_raw <= signed'({3'b000, sample_new}) - signed'({3'b000, s8_old}) - 15'(s8_correction);
  end

  // ---------------------------------------------------------------------------
  // S9  clamp g_z
  // ---------------------------------------------------------------------------
  logic signed [12:0] s10_gradient_z;

  always_ff @(posedge stage_clock[10]) begin
    if (s9_raw > 15'sd4095) begin
      s10_gradient_z <= 13'sd4095;
    end else if (s9_raw < -15'sd4095) begin
      s10_gradient_z <= -13'sd4095;
    end else begin
      s10_gradient_z <= 13'(s9_raw);
    end
  end

  // ---------------------------------------------------------------------------
  // S10  square parts of g_z
  // ---------------------------------------------------------------------------
  logic signed [6:0] high_z;
  logic        [5:0] low_z;

  assign high_z = 7'(s10_gradient_z >>> 6);
  assign low_z  = s10_gradient_z[5:0];

  logic        [12:0] s11_high_square;
  logic signed [13:0] s11_middle;
  logic        [11:0] s11_low_square;

  always_ff @(posedge stage_clock[11]) begin
    s11_high_square <= 13'(14'(high_z) * 14'(high_z));
    s11_middle      <= high_z * signed'({1'b0, low_z});
    s11_low_square  <= low_z * low_z;
  end

  // ---------------------------------------------------------------------------
  // S11  sum of squares
  // ---------------------------------------------------------------------------
  logic [25:0] s12_sum;

  always_ff @(posedge stage_clock[12]) begin
    s12_sum <= 26'(square_sum(s11_high_square, s11_middle, s11_low_square) + signed'({1'b0, s11_square_sum}));
  end

  assign magnitude = s12_sum[25:10];

endmodule
