// ---------------------------------------------------------------------------
// trilinear_interpolator.sv  Trilinear sample from two voxel slices
// ---------------------------------------------------------------------------

module trilinear_interpolator (
  input  logic [8:2]  stage_clock,
  input  logic [11:0] previous_top_left,
  input  logic [11:0] previous_top_right,
  input  logic [11:0] previous_bottom_left,
  input  logic [11:0] previous_bottom_right,
  input  logic [11:0] current_top_left,
  input  logic [11:0] current_top_right,
  input  logic [11:0] current_bottom_left,
  input  logic [11:0] current_bottom_right,
  input  logic [7:0]  weight_u,
  input  logic [7:0]  weight_v,
  input  logic [7:0]  weight_z,
  output logic [11:0] sample
);

  // Rows 0 and 1 belong to the previous slice, rows 2 and 3 to the current one
  localparam int ROWS = 4;

  // a + ((p + 128) >>> 8), with the half taken as a carry in
  function automatic logic signed [14:0] rounded_sum(
    input logic        [11:0] base,
    input logic signed [20:0] product
  );
    rounded_sum = signed'({3'b000, base}) + 15'(product >>> 8) + signed'({14'd0, product[7]});
  endfunction

  // ---------------------------------------------------------------------------
  // S1  u differences
  // ---------------------------------------------------------------------------
  logic [11:0] left_value  [ROWS];
  logic [11:0] right_value [ROWS];

  assign left_value[0]  = previous_top_left;
  assign left_value[1]  = previous_bottom_left;
  assign left_value[2]  = current_top_left;
  assign left_value[3]  = current_bottom_left;

  assign right_value[0] = previous_top_right;
  assign right_value[1] = previous_bottom_right;
  assign right_value[2] = current_top_right;
  assign right_value[3] = current_bottom_right;

  logic        [11:0] s2_base       [ROWS];
  logic signed [12:0] s2_difference [ROWS];
  logic        [7:0]  s2_weight_u;
  logic        [7:0]  s2_weight_v;

  always_ff @(posedge stage_clock[2]) begin
    for (int i = 0; i < ROWS; i++) begin
      s2_base[i]       <= left_value[i];
      s2_difference[i] <= signed'({1'b0, right_value[i]}) - signed'({1'b0, left_value[i]});
    end
    s2_weight_u <= weight_u;
    s2_weight_v <= weight_v;
  end

  // ---------------------------------------------------------------------------
  // S2  u products
  // ---------------------------------------------------------------------------
  logic        [11:0] s3_base    [ROWS];
  logic signed [20:0] s3_product [ROWS];
  logic        [7:0]  s3_weight_v;

  always_ff @(posedge stage_clock[3]) begin
    for (int i = 0; i < ROWS; i++) begin
      s3_base[i]    <= s2_base[i];
      s3_product[i] <= s2_difference[i] * signed'({1'b0, s2_weight_u});
    end
    s3_weight_v <= s2_weight_v;
  end

  // ---------------------------------------------------------------------------
  // S3  u rounding, v differences
  // ---------------------------------------------------------------------------
  // Index 0 is the previous slice (P), index 1 the current slice (Q).
  logic        [11:0] s4_base       [2];
  logic signed [12:0] s4_difference [2];
  logic        [7:0]  s4_weight_v;

  always_ff @(posedge stage_clock[4]) begin
    for (int i = 0; i < 2; i++) begin
      s4_base[i]       <= 12'(rounded_sum(s3_base[2*i], s3_product[2*i]));
      s4_difference[i] <= 13'(rounded_sum(s3_base[2*i+1], s3_product[2*i+1]) - rounded_sum(s3_base[2*i], s3_product[2*i]));
    end
    s4_weight_v <= s3_weight_v;
  end

  // ---------------------------------------------------------------------------
  // S4  v products
  // ---------------------------------------------------------------------------
  logic        [11:0] s5_base    [2];
  logic signed [20:0] s5_product [2];

  always_ff @(posedge stage_clock[5]) begin
    for (int i = 0; i < 2; i++) begin
      s5_base[i]    <= s4_base[i];
      s5_product[i] <= s4_difference[i] * signed'({1'b0, s4_weight_v});
    end
  end

  // ---------------------------------------------------------------------------
  // S5  v rounding, slice difference
  // ---------------------------------------------------------------------------
  logic        [11:0] s6_base;
  logic signed [12:0] s6_difference;

  always_ff @(posedge stage_clock[6]) begin
    s6_base       <= 12'(rounded_sum(s5_base[0], s5_product[0]));
    s6_difference <= 13'(rounded_sum(s5_base[1], s5_product[1]) - rounded_sum(s5_base[0], s5_product[0]));
  end

  // ---------------------------------------------------------------------------
  // S6  slice product
  // ---------------------------------------------------------------------------
  logic        [11:0] s7_base;
  logic signed [20:0] s7_product;

  always_ff @(posedge stage_clock[7]) begin
    s7_base    <= s6_base;
    s7_product <= s6_difference * signed'({1'b0, weight_z});
  end

  // ---------------------------------------------------------------------------
  // S7  slice rounding
  // ---------------------------------------------------------------------------
  always_ff @(posedge stage_clock[8]) begin
    sample <= 12'(rounded_sum(s7_base, s7_product));
  end

endmodule
