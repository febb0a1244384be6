// ---------------------------------------------------------------------------
// render_pkg.sv  Shared constants and types of render_engine
// ---------------------------------------------------------------------------

package render_pkg;

  // ---------------------------------------------------------------------------
  // Geometry and timing
  // ---------------------------------------------------------------------------
  localparam int ROWS           = 16;
  localparam int LANE_COLUMNS   = 8;
  localparam int LANE_WORDS     = ROWS * LANE_COLUMNS;
  localparam int READ_AHEAD     = LANE_COLUMNS + 1;
  localparam int LATENCY        = 22;
  localparam int DRAIN_START    = 4;
  localparam int EXCHANGE_WIDTH = 120;

  // ---------------------------------------------------------------------------
  // Register addresses
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_IRQ_ENABLE  = 8'h02;
  localparam logic [7:0] ADDR_BRICK_COUNT = 8'h03;
  localparam logic [7:0] ADDR_SHEAR       = 8'h04;
  localparam logic [7:0] ADDR_SAMPLE      = 8'h05;
  localparam logic [7:0] ADDR_RAMP        = 8'h06;
  localparam logic [7:0] ADDR_WINDOW      = 8'h08;
  localparam logic [7:0] ADDR_SLAB        = 8'h09;
  localparam logic [7:0] ADDR_PUSH        = 8'h0A;
  localparam logic [7:0] ADDR_KNOT_FIRST  = 8'h10;
  localparam logic [7:0] ADDR_KNOT_LAST   = 8'h20;

  // ---------------------------------------------------------------------------
  // View parameters, static while a brick runs
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [16:0][31:0] knots;
    logic [9:0]        shear_u;
    logic [9:0]        shear_v;
    logic [7:0]        weight_z;
    logic [11:0]       threshold;
    logic [15:0]       ramp_low;
    logic [7:0]        ramp_slope;
  } view_t;

  // ---------------------------------------------------------------------------
  // One lane step, as issued by the brick sequencer
  // ---------------------------------------------------------------------------
  // shift_u and shift_v are the shear steps -1, 0 or 1 in two's complement.
  typedef struct packed {
    logic [6:0] addr;
    logic [7:0] weight_u;
    logic [7:0] weight_v;
    logic [1:0] shift_u;
    logic [1:0] shift_v;
    logic [3:0] composite;
    logic       last_composite;
  } step_t;

  // ---------------------------------------------------------------------------
  // Ray word
  // ---------------------------------------------------------------------------
  localparam int RAY_RED   = 0;
  localparam int RAY_GREEN = 12;
  localparam int RAY_BLUE  = 24;
  localparam int RAY_TRANS = 36;
  localparam int RAY_MASK  = 48;

endpackage
