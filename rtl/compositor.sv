// ---------------------------------------------------------------------------
// compositor.sv  Front-to-back ray update through the ray RAM
// ---------------------------------------------------------------------------

module compositor
  import render_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [21:16] stage_clock,
  input  logic [11:0]  threshold,
  input  logic         read_request,
  input  logic [6:0]   address,
  input  logic         write_request,
  input  logic [7:0]   alpha,
  input  logic [23:0]  sample_colour,
  output logic         ray_read_enable,
  output logic [6:0]   ray_read_address,
  input  logic [63:0]  ray_read_data,
  output logic         ray_write_enable,
  output logic [6:0]   ray_write_address,
  output logic [63:0]  ray_write_data
);

  localparam int RAY_BITS = RAY_MASK + 1;

  // (p + 128) >> 8, with the half taken as a carry in
  function automatic logic [12:0] rounded(
    input logic [19:0] product
  );
    rounded = 13'(product >> 8) + 13'(product[7]);
  endfunction

  // ---------------------------------------------------------------------------
  // S15  ray read
  // ---------------------------------------------------------------------------
  // A read never meets the write of its own address in a continuous step
  // stream. The guard only acts after a slice cut short by a framing error,
  // whose rays are undefined, and keeps the RAM ports legal there.
  assign ray_read_enable  = read_request && !(ray_write_enable && ray_write_address == address);
  assign ray_read_address = address;

  logic [6:0] s16_address;

  always_ff @(posedge stage_clock[16]) begin
    s16_address <= address;
  end

  // ---------------------------------------------------------------------------
  // S16  ray word
  // ---------------------------------------------------------------------------
  logic [RAY_BITS-1:0] s17_ray;
  logic [6:0]          s17_address;

  always_ff @(posedge stage_clock[17]) begin
    s17_ray     <= ray_read_data[RAY_BITS-1:0];
    s17_address <= s16_address;
  end

  // ---------------------------------------------------------------------------
  // S17  T alpha
  // ---------------------------------------------------------------------------
  logic [19:0]         s18_weight_product;
  logic [RAY_BITS-1:0] s18_ray;
  logic [6:0]          s18_address;

  always_ff @(posedge stage_clock[18]) begin
    s18_weight_product <= s17_ray[RAY_TRANS +: 12] * alpha;
    s18_ray            <= s17_ray;
    s18_address        <= s17_address;
  end

  // ---------------------------------------------------------------------------
  // S18  weight rounding
  // ---------------------------------------------------------------------------
  logic [11:0]         s19_weight;
  logic [RAY_BITS-1:0] s19_ray;
  logic [6:0]          s19_address;

  always_ff @(posedge stage_clock[19]) begin
    s19_weight  <= 12'(rounded(s18_weight_product));
    s19_ray     <= s18_ray;
    s19_address <= s18_address;
  end

  // ---------------------------------------------------------------------------
  // S19  colour products, transmittance
  // ---------------------------------------------------------------------------
  logic [19:0]      s20_product [3];
  logic [2:0][11:0] s20_colour;
  logic [11:0]      s20_transmittance;
  logic             s20_mask;
  logic [6:0]       s20_address;

  always_ff @(posedge stage_clock[20]) begin
    for (int c = 0; c < 3; c++) begin
      s20_product[c] <= s19_weight * sample_colour[8*c +: 8];
    end
    s20_colour        <= s19_ray[RAY_RED +: 36];
    s20_transmittance <= s19_ray[RAY_TRANS +: 12] - s19_weight;
    s20_mask          <= s19_ray[RAY_MASK];
    s20_address       <= s19_address;
  end

  // ---------------------------------------------------------------------------
  // S20  colour sums, saturation and mask
  // ---------------------------------------------------------------------------
  logic [12:0]      colour_sum [3];
  logic [2:0][11:0] colour_new;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      colour_sum[c] = 13'(s20_colour[c]) + rounded(s20_product[c]);
      colour_new[c] = colour_sum[c][12] ? 12'd4095 : colour_sum[c][11:0];
    end
  end

  logic [2:0][11:0] s21_colour;
  logic [11:0]      s21_transmittance;
  logic             s21_mask;

  always_ff @(posedge stage_clock[21]) begin
    s21_colour        <= colour_new;
    s21_transmittance <= s20_transmittance;
    s21_mask          <= s20_transmittance < threshold;
    ray_write_address <= s20_address;
  end

  // Masked ray left unwritten
  always_ff @(posedge clk) begin
    if (rst) begin
      ray_write_enable <= 1'b0;
    end else begin
      ray_write_enable <= write_request && !s20_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // S21  ray write
  // ---------------------------------------------------------------------------
  assign ray_write_data = {{(64 - RAY_BITS){1'b0}}, s21_mask, s21_transmittance, s21_colour};

endmodule
