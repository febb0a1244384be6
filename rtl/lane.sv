// ---------------------------------------------------------------------------
// lane.sv  One ray-casting lane with its two RAMs
// ---------------------------------------------------------------------------

module lane
  import render_pkg::*;
#(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      flush,
  input  logic                      step_valid,
  input  step_t                     step,
  input  logic [11:0]               step_voxel,
  input  view_t                     view,
  output logic [EXCHANGE_WIDTH-1:0] exchange_out,
  input  logic [EXCHANGE_WIDTH-1:0] exchange_left,
  input  logic [EXCHANGE_WIDTH-1:0] exchange_right,
  input  logic                      swap_read,
  input  logic [6:0]                swap_read_addr,
  output logic [63:0]               swap_read_data,
  input  logic                      swap_write,
  input  logic [6:0]                swap_write_addr,
  input  logic [63:0]               swap_write_data,
  output logic                      last_composite_written
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  // Held word k is the slice RAM word of address a + READ_AHEAD - k while the
  // step of address a is in S0. Word a + READ_AHEAD is still in its fetch slot.
  // Voxels are held back to row v - 2, and one word further in the last lane,
  // which passes lane 0 the words of its previous step.
  localparam int HELD_CENTER     = READ_AHEAD;
  localparam int HELD_ABOVE      = READ_AHEAD + LANE_COLUMNS;
  localparam int HELD_TWO_ABOVE  = READ_AHEAD + 2 * LANE_COLUMNS;
  localparam int HELD_BELOW      = READ_AHEAD - LANE_COLUMNS;
  localparam int HELD_VOXEL_LAST = HELD_TWO_ABOVE + (LANE == LANES - 1 ? 1 : 0);

  // Reads run ahead into four slots. The step of address a shifts in the slot
  // of a + READ_AHEAD, and a read is issued while it is 3 addresses ahead of that.
  localparam int FETCH_SLOTS = 4;
  localparam int FETCH_LEAD  = READ_AHEAD + 3;

  localparam int SLICE_WRITE_STAGE = 8;
  localparam int CLASSIFY_STAGE    = 11;
  localparam int RAY_READ_STAGE    = 15;

  // Exchange bundle: the fields up to FIELD_RIGHT_TOP are read by the lane to
  // the right in S1, the RIGHT fields by the lane to the left in S1, and the
  // COLUMN fields by the lane to the right in S0.
  localparam int FIELD_VOXEL           = 0;
  localparam int FIELD_VOXEL_ABOVE     = 12;
  localparam int FIELD_PREVIOUS_TOP    = 24;
  localparam int FIELD_PREVIOUS_BOTTOM = 36;
  localparam int FIELD_SAMPLE          = 48;
  localparam int FIELD_RIGHT_TOP       = 60;
  localparam int FIELD_RIGHT_BOTTOM    = 72;
  localparam int FIELD_RIGHT_SAMPLE    = 84;
  localparam int FIELD_COLUMN_TOP      = 96;
  localparam int FIELD_COLUMN_BOTTOM   = 108;

  // Word of the step -1, 0 or 1 in two's complement
  function automatic logic [11:0] by_step(
    input logic [1:0]  shift,
    input logic [11:0] back,
    input logic [11:0] stay,
    input logic [11:0] ahead
  );
    by_step = shift[1] ? back : (shift[0] ? ahead : stay);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valid bits
  // ---------------------------------------------------------------------------
  // valid marks any step, live a step composited by this lane. A flush
  // drops the steps of an abandoned brick, so that none of them writes a RAM
  // or starts a drain after the next brick has begun.
  logic [SLICE_WRITE_STAGE:1] valid;
  logic [LATENCY-2:1]         live;
  logic [LATENCY-1:1]         last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid <= '0;
      live  <= '0;
      last  <= '0;
    end else begin
      valid <= {valid[SLICE_WRITE_STAGE-1:1], step_valid};
      live  <= {live[LATENCY-3:1], step_valid && step.composite[LANE]};
      last  <= {last[LATENCY-2:1], step_valid && step.last_composite};
    end
  end

  assign last_composite_written = last[LATENCY-1];

  // ---------------------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------------------
  // stage_clock[k] loads the S<k> registers. Stages after the slice RAM write
  // only run for composited steps.
  logic [LATENCY-1:1] stage_enable;
  logic [LATENCY-1:1] stage_clock;

  assign stage_enable[1]                             = step_valid;
  assign stage_enable[SLICE_WRITE_STAGE:2]           = valid[SLICE_WRITE_STAGE-1:1];
  assign stage_enable[LATENCY-1:SLICE_WRITE_STAGE+1] = live[LATENCY-2:SLICE_WRITE_STAGE];

  for (genvar k = 1; k < LATENCY; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Slice RAM read ahead
  // ---------------------------------------------------------------------------
  logic [6:0]  step_next;
  logic [6:0]  read_address;
  logic [6:0]  read_ahead;
  logic        read_aligned;
  logic        read_issue;
  logic        read_pending;
  logic [1:0]  read_slot;
  logic [63:0] slice_read_data;
  logic        slice_write_enable;
  logic [6:0]  slice_write_address;
  logic [63:0] slice_write_data;

  always_ff @(posedge stage_clock[1]) begin
    if (rst) begin
      step_next <= '0;
    end else begin
      step_next <= step.addr + 7'd1;
    end
  end

  // The read address runs FETCH_LEAD or FETCH_LEAD + 1 ahead of the next step.
  // Any other distance, after a reset or a brick abandoned in discard,
  // restarts the read ahead, and the words skipped then only reach slice 0.
  // A read that would meet the write of its own address waits a cycle. Neither
  // case arises in a continuous step stream.
  assign read_ahead   = read_address - step_next;
  assign read_aligned = read_ahead == 7'(FETCH_LEAD) || read_ahead == 7'(FETCH_LEAD + 1);
  assign read_issue   = read_ahead == 7'(FETCH_LEAD) && !(slice_write_enable && slice_write_address == read_address);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address <= '0;
      read_pending <= 1'b0;
    end else begin
      read_address <= read_aligned ? read_address + 7'(read_issue) : step_next + 7'(FETCH_LEAD + 1);
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= read_address[1:0];
  end

  // ---------------------------------------------------------------------------
  // Fetch slots
  // ---------------------------------------------------------------------------
  logic [35:0] fetch_word [FETCH_SLOTS];

  for (genvar k = 0; k < FETCH_SLOTS; k++) begin : g_fetch
    logic        fetch_clock;
    logic [35:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending && read_slot == 2'(k)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
      word <= slice_read_data[35:0];
    end

    assign fetch_word[k] = word;
  end

  // ---------------------------------------------------------------------------
  // S0  held words and row delay
  // ---------------------------------------------------------------------------
  logic [35:0] fetched;
  logic [11:0] held_voxel  [1:HELD_VOXEL_LAST];
  logic [11:0] held_sample [1:HELD_ABOVE];
  logic [11:0] held_older  [1:HELD_CENTER];
  logic [11:0] row_voxel   [LANE_COLUMNS];

  assign fetched = fetch_word[2'(step.addr + 7'(READ_AHEAD))];

  always_ff @(posedge stage_clock[1]) begin
    held_voxel[1]  <= fetched[11:0];
    held_sample[1] <= fetched[23:12];
    held_older[1]  <= fetched[35:24];
    for (int k = 2; k <= HELD_VOXEL_LAST; k++) begin
      held_voxel[k] <= held_voxel[k-1];
    end
    for (int k = 2; k <= HELD_ABOVE; k++) begin
      held_sample[k] <= held_sample[k-1];
    end
    for (int k = 2; k <= HELD_CENTER; k++) begin
      held_older[k] <= held_older[k-1];
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    row_voxel[0] <= step_voxel;
    for (int k = 1; k < LANE_COLUMNS; k++) begin
      row_voxel[k] <= row_voxel[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // S0  v shear step
  // ---------------------------------------------------------------------------
  logic [11:0] column_top;
  logic [11:0] column_bottom;
  logic [11:0] passed_top;
  logic [11:0] passed_bottom;
  logic [11:0] left_column_top;
  logic [11:0] left_column_bottom;

  assign column_top    = by_step(step.shift_v, held_voxel[HELD_TWO_ABOVE], held_voxel[HELD_ABOVE], held_voxel[HELD_CENTER]);
  assign column_bottom = by_step(step.shift_v, held_voxel[HELD_ABOVE], held_voxel[HELD_CENTER], held_voxel[HELD_BELOW]);

  // The left neighbour of lane 0 is the last lane of the previous step.
  if (LANE == LANES - 1) begin : g_previous_column
    assign passed_top    = by_step(step.shift_v, held_voxel[HELD_TWO_ABOVE+1], held_voxel[HELD_ABOVE+1], held_voxel[HELD_CENTER+1]);
    assign passed_bottom = by_step(step.shift_v, held_voxel[HELD_ABOVE+1], held_voxel[HELD_CENTER+1], held_voxel[HELD_BELOW+1]);
  end else begin : g_this_column
    assign passed_top    = column_top;
    assign passed_bottom = column_bottom;
  end

  assign left_column_top    = exchange_left[FIELD_COLUMN_TOP    +: 12];
  assign left_column_bottom = exchange_left[FIELD_COLUMN_BOTTOM +: 12];

  // ---------------------------------------------------------------------------
  // S0  step registers and u shear step of -1
  // ---------------------------------------------------------------------------
  // A u step of -1 moves the lane's previous-slice column to its left
  // neighbour's here, so that S1 treats it as a step of 0 and keeps one 2:1
  // selection behind the exchange.
  logic [6:0]  s1_address;
  logic [7:0]  s1_weight_u;
  logic [7:0]  s1_weight_v;
  logic        s1_shift_u;
  logic [11:0] s1_voxel;
  logic [11:0] s1_voxel_above;
  logic [11:0] s1_previous_top;
  logic [11:0] s1_previous_bottom;
  logic [11:0] s1_sample;
  logic [11:0] s1_sample_above;
  logic [11:0] s1_sample_below;
  logic [11:0] s1_sample_old;

  always_ff @(posedge stage_clock[1]) begin
    s1_address         <= step.addr;
    s1_weight_u        <= step.weight_u;
    s1_weight_v        <= step.weight_v;
    s1_shift_u         <= step.shift_u == 2'd1;
    s1_voxel           <= step_voxel;
    s1_voxel_above     <= row_voxel[LANE_COLUMNS-1];
    s1_previous_top    <= step.shift_u[1] ? left_column_top : column_top;
    s1_previous_bottom <= step.shift_u[1] ? left_column_bottom : column_bottom;
    s1_sample          <= held_sample[HELD_CENTER];
    s1_sample_above    <= held_sample[HELD_ABOVE];
    s1_sample_below    <= held_sample[HELD_BELOW];
    s1_sample_old      <= held_older[HELD_CENTER];
  end

  // The last lane's right neighbour is lane 0 of the next step, one column on.
  logic [11:0] right_facing_top;
  logic [11:0] right_facing_bottom;
  logic [11:0] right_facing_sample;

  if (LANE == 0) begin : g_next_column
    logic [11:0] next_top;
    logic [11:0] next_bottom;
    logic [11:0] next_sample;

    always_ff @(posedge stage_clock[1]) begin
      next_top    <= by_step(step.shift_v, held_voxel[HELD_TWO_ABOVE-1], held_voxel[HELD_ABOVE-1], held_voxel[HELD_CENTER-1]);
      next_bottom <= by_step(step.shift_v, held_voxel[HELD_ABOVE-1], held_voxel[HELD_CENTER-1], fetched[11:0]);
      next_sample <= held_sample[HELD_CENTER-1];
    end

    assign right_facing_top    = next_top;
    assign right_facing_bottom = next_bottom;
    assign right_facing_sample = next_sample;
  end else begin : g_same_column
    assign right_facing_top    = s1_previous_top;
    assign right_facing_bottom = s1_previous_bottom;
    assign right_facing_sample = s1_sample;
  end

  // ---------------------------------------------------------------------------
  // S1  lane exchange
  // ---------------------------------------------------------------------------
  assign exchange_out[FIELD_VOXEL           +: 12] = s1_voxel;
  assign exchange_out[FIELD_VOXEL_ABOVE     +: 12] = s1_voxel_above;
  assign exchange_out[FIELD_PREVIOUS_TOP    +: 12] = s1_previous_top;
  assign exchange_out[FIELD_PREVIOUS_BOTTOM +: 12] = s1_previous_bottom;
  assign exchange_out[FIELD_SAMPLE          +: 12] = s1_sample;
  assign exchange_out[FIELD_RIGHT_TOP       +: 12] = right_facing_top;
  assign exchange_out[FIELD_RIGHT_BOTTOM    +: 12] = right_facing_bottom;
  assign exchange_out[FIELD_RIGHT_SAMPLE    +: 12] = right_facing_sample;
  assign exchange_out[FIELD_COLUMN_TOP      +: 12] = passed_top;
  assign exchange_out[FIELD_COLUMN_BOTTOM   +: 12] = passed_bottom;

  // Lane 0 keeps the last lane's bundle of the previous step, which is its
  // left neighbour column.
  logic [FIELD_RIGHT_TOP-1:0] left_fields;

  if (LANE == 0) begin : g_left_held
    logic [FIELD_RIGHT_TOP-1:0] held;

    always_ff @(posedge stage_clock[2]) begin
      held <= exchange_left[FIELD_RIGHT_TOP-1:0];
    end

    assign left_fields = held;
  end else begin : g_left_direct
    assign left_fields = exchange_left[FIELD_RIGHT_TOP-1:0];
  end

  logic [11:0] left_voxel;
  logic [11:0] left_voxel_above;
  logic [11:0] left_previous_top;
  logic [11:0] left_previous_bottom;
  logic [11:0] left_sample;
  logic [11:0] right_previous_top;
  logic [11:0] right_previous_bottom;
  logic [11:0] right_sample;

  assign left_voxel            = left_fields[FIELD_VOXEL           +: 12];
  assign left_voxel_above      = left_fields[FIELD_VOXEL_ABOVE     +: 12];
  assign left_previous_top     = left_fields[FIELD_PREVIOUS_TOP    +: 12];
  assign left_previous_bottom  = left_fields[FIELD_PREVIOUS_BOTTOM +: 12];
  assign left_sample           = left_fields[FIELD_SAMPLE          +: 12];
  assign right_previous_top    = exchange_right[FIELD_RIGHT_TOP    +: 12];
  assign right_previous_bottom = exchange_right[FIELD_RIGHT_BOTTOM +: 12];
  assign right_sample          = exchange_right[FIELD_RIGHT_SAMPLE +: 12];

  // ---------------------------------------------------------------------------
  // S1  u shear step of 1
  // ---------------------------------------------------------------------------
  logic [11:0] previous_top_left;
  logic [11:0] previous_top_right;
  logic [11:0] previous_bottom_left;
  logic [11:0] previous_bottom_right;

  assign previous_top_left     = s1_shift_u ? s1_previous_top : left_previous_top;
  assign previous_top_right    = s1_shift_u ? right_previous_top : s1_previous_top;
  assign previous_bottom_left  = s1_shift_u ? s1_previous_bottom : left_previous_bottom;
  assign previous_bottom_right = s1_shift_u ? right_previous_bottom : s1_previous_bottom;

  // ---------------------------------------------------------------------------
  // S2 to S15  carried step fields
  // ---------------------------------------------------------------------------
  for (genvar k = 2; k <= RAY_READ_STAGE; k++) begin : g_carry
    logic [6:0]  address;
    logic [11:0] sample;

    if (k == 2) begin : g_first
      always_ff @(posedge stage_clock[k]) begin
        address <= s1_address;
        sample  <= s1_sample;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[k]) begin
        address <= g_carry[k-1].address;
        sample  <= g_carry[k-1].sample;
      end
    end
  end

  for (genvar k = 2; k <= SLICE_WRITE_STAGE; k++) begin : g_voxel
    logic [11:0] voxel;

    if (k == 2) begin : g_first
      always_ff @(posedge stage_clock[k]) begin
        voxel <= s1_voxel;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[k]) begin
        voxel <= g_voxel[k-1].voxel;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Trilinear sample
  // ---------------------------------------------------------------------------
  logic [11:0] sample_new;

  trilinear_interpolator u_trilinear (
    .stage_clock           (stage_clock[8:2]),
    .previous_top_left     (previous_top_left),
    .previous_top_right    (previous_top_right),
    .previous_bottom_left  (previous_bottom_left),
    .previous_bottom_right (previous_bottom_right),
    .current_top_left      (left_voxel_above),
    .current_top_right     (s1_voxel_above),
    .current_bottom_left   (left_voxel),
    .current_bottom_right  (s1_voxel),
    .weight_u              (s1_weight_u),
    .weight_v              (s1_weight_v),
    .weight_z              (view.weight_z),
    .sample                (sample_new)
  );

  // ---------------------------------------------------------------------------
  // S8  slice RAM write
  // ---------------------------------------------------------------------------
  assign slice_write_enable  = valid[SLICE_WRITE_STAGE];
  assign slice_write_address = g_carry[SLICE_WRITE_STAGE].address;
  assign slice_write_data    = {28'd0, g_carry[SLICE_WRITE_STAGE].sample, sample_new, g_voxel[SLICE_WRITE_STAGE].voxel};

  ram_2p_128x64 u_slice_ram (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_address),
    .read_data    (slice_read_data),
    .write_enable (slice_write_enable),
    .write_addr   (slice_write_address),
    .write_data   (slice_write_data)
  );

  // ---------------------------------------------------------------------------
  // Gradient
  // ---------------------------------------------------------------------------
  logic [15:0] magnitude;

  gradient_unit u_gradient (
    .stage_clock  (stage_clock[12:2]),
    .shear_u      (view.shear_u),
    .shear_v      (view.shear_v),
    .sample_left  (left_sample),
    .sample_right (right_sample),
    .sample_above (s1_sample_above),
    .sample_below (s1_sample_below),
    .sample_old   (s1_sample_old),
    .sample_new   (sample_new),
    .magnitude    (magnitude)
  );

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------
  logic [16:0][7:0]  knot_opacity;
  logic [16:0][23:0] knot_colour;
  logic [7:0]        opacity;
  logic [23:0]       sample_colour;

  for (genvar i = 0; i <= 16; i++) begin : g_knot
    assign knot_opacity[i] = view.knots[i][31:24];
    assign knot_colour[i]  = view.knots[i][23:0];
  end

  transfer_function #(
    .CHANNELS (1)
  ) u_opacity_function (
    .stage_clock (stage_clock[CLASSIFY_STAGE+4:CLASSIFY_STAGE+1]),
    .knots       (knot_opacity),
    .sample      (g_carry[CLASSIFY_STAGE].sample),
    .colour      (opacity)
  );

  transfer_function #(
    .CHANNELS (3)
  ) u_colour_function (
    .stage_clock (stage_clock[RAY_READ_STAGE+4:RAY_READ_STAGE+1]),
    .knots       (knot_colour),
    .sample      (g_carry[RAY_READ_STAGE].sample),
    .colour      (sample_colour)
  );

  // ---------------------------------------------------------------------------
  // Opacity
  // ---------------------------------------------------------------------------
  logic [7:0] alpha;

  opacity_modulator u_opacity (
    .stage_clock (stage_clock[17:13]),
    .ramp_low    (view.ramp_low),
    .ramp_slope  (view.ramp_slope),
    .magnitude   (magnitude),
    .opacity     (opacity),
    .alpha       (alpha)
  );

  // ---------------------------------------------------------------------------
  // Compositing and ray RAM
  // ---------------------------------------------------------------------------
  logic        compositor_read_enable;
  logic [6:0]  compositor_read_address;
  logic        compositor_write_enable;
  logic [6:0]  compositor_write_address;
  logic [63:0] compositor_write_data;
  logic        ray_read_enable;
  logic [6:0]  ray_read_address;
  logic [63:0] ray_read_data;
  logic        ray_write_enable;
  logic [6:0]  ray_write_address;
  logic [63:0] ray_write_data;

  compositor u_compositor (
    .clk               (clk),
    .rst               (rst),
    .stage_clock       (stage_clock[21:16]),
    .threshold         (view.threshold),
    .read_request      (live[RAY_READ_STAGE]),
    .address           (g_carry[RAY_READ_STAGE].address),
    .write_request     (live[LATENCY-2]),
    .alpha             (alpha),
    .sample_colour     (sample_colour),
    .ray_read_enable   (compositor_read_enable),
    .ray_read_address  (compositor_read_address),
    .ray_read_data     (ray_read_data),
    .ray_write_enable  (compositor_write_enable),
    .ray_write_address (compositor_write_address),
    .ray_write_data    (compositor_write_data)
  );

  // Swap port mux, used only while no composited step is in the pipeline
  assign ray_read_enable   = compositor_read_enable || swap_read;
  assign ray_read_address  = swap_read ? swap_read_addr : compositor_read_address;
  assign ray_write_enable  = compositor_write_enable || swap_write;
  assign ray_write_address = swap_write ? swap_write_addr : compositor_write_address;
  assign ray_write_data    = swap_write ? swap_write_data : compositor_write_data;
  assign swap_read_data    = ray_read_data;

  ram_2p_128x64 u_ray_ram (
    .clk          (clk),
    .read_enable  (ray_read_enable),
    .read_addr    (ray_read_address),
    .read_data    (ray_read_data),
    .write_enable (ray_write_enable),
    .write_addr   (ray_write_address),
    .write_data   (ray_write_data)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic [LATENCY-1:1] composite_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      composite_history <= '0;
    end else begin
      composite_history <= {composite_history[LATENCY-2:1], step_valid && step.composite[LANE]};
    end
  end

  always_ff @(posedge clk) begin
    slice_ram_address_conflict: assert (rst || !(read_issue && slice_write_enable && read_address == slice_write_address));
    ray_ram_address_conflict:   assert (rst || !(ray_read_enable && ray_write_enable && ray_read_address == ray_write_address));
    composite_write_latency:    assert (rst || !compositor_write_enable || composite_history[LATENCY-1]);
  end

endmodule
