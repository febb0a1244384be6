// ---------------------------------------------------------------------------
// brick_sequencer.sv  Descriptor queue, brick positions and lane steps
// ---------------------------------------------------------------------------

module brick_sequencer
  import render_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Registers
  input  logic        run,
  input  logic [9:0]  shear_u,
  input  logic [9:0]  shear_v,
  input  logic        push,
  input  logic [31:0] push_window,
  input  logic [31:0] push_slab,
  input  logic [9:0]  push_control,
  output logic        slot_free,
  output logic [1:0]  queued,
  output logic        busy,
  output logic [7:0]  last_sequence,
  output logic        push_full,
  output logic        push_repeat,

  // Voxel input
  input  logic        beam_valid,
  input  logic        beam_last,
  output logic [2:0]  accept_limit,
  output logic        step_half,
  output logic [1:0]  rotation,

  // Lanes
  output logic        step_valid,
  output step_t       step,

  // Accumulator swap
  output logic        load_request,
  output logic        load_from_stream,
  input  logic        load_done,
  output logic        drain_final,
  output logic [7:0]  drain_sequence,
  input  logic        drain_started,
  input  logic        swap_busy,

  // Recovery
  input  logic        load_framing,
  input  logic        resume,
  output logic        voxel_error,
  output logic        discard
);

  localparam int         WIDTH          = LANE_COLUMNS * LANES;
  localparam int         STEPS_PER_BEAM = 4 / LANES;
  localparam logic [2:0] BEAM_COLUMNS   = 3'(STEPS_PER_BEAM - 1);
  localparam int         SLICE_BEAMS    = ROWS * LANE_COLUMNS / STEPS_PER_BEAM;

  typedef struct packed {
    logic [4:0] u_low;
    logic [4:0] u_high;
    logic [3:0] v_low;
    logic [3:0] v_high;
    logic [7:0] depth;
    logic [7:0] phase_u;
    logic [7:0] phase_v;
    logic [1:0] rotation;
    logic [7:0] sequence_number;
    logic       load;
    logic       final_brick;
  } descriptor_t;

  typedef struct packed {
    logic [4:0] u_low;
    logic [4:0] u_high;
    logic [3:0] v_low;
    logic [3:0] v_high;
    logic [7:0] sequence_number;
    logic       final_brick;
  } brick_t;

  descriptor_t             pushed;
  descriptor_t             queue_entry_0;
  descriptor_t             queue_entry_1;
  descriptor_t             queue_head_entry;
  brick_t                  brick;
  logic                    queue_head;
  logic [1:0]              queue_count;
  logic                    queue_tail;
  logic                    sequence_held;
  logic                    repeated;
  logic                    full;
  logic                    push_accept;
  logic                    take;

  logic                    active;
  logic [8:0]              slice;
  logic [3:0]              row;
  logic [2:0]              column;
  logic [8:0]              final_slice;
  logic                    depth_zero;
  logic [7:0]              weight_u;
  logic [7:0]              weight_v;
  logic [1:0]              shift_u;
  logic [1:0]              shift_v;
  logic [1:0]              slice_rotation;
  logic [LANES-1:0]        composite;
  logic                    last_slice;
  logic                    high_ray;
  logic                    marked;
  logic                    slice_three_start;
  logic                    load_ready;

  logic                    beam_first;
  logic                    beam_done;
  logic                    counted_last;
  logic                    misframed;
  logic                    issue;
  logic                    voxel_framing;
  logic                    enter;
  logic                    final_beam;
  logic                    load_point;
  logic                    last_composite;
  logic                    slice_end;
  logic                    brick_end;
  logic                    row_end;

  logic [9:0]              sum_u;
  logic [9:0]              sum_v;
  logic [1:0]              next_shift_u;
  logic [1:0]              next_shift_v;
  logic [8:0]              next_slice;
  logic [3:0]              next_row;
  logic [2:0]              next_column;
  logic [LANES-1:0]        next_composite;
  logic                    next_last_slice;
  logic                    next_high_ray;
  logic                    next_slice_three_start;

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  assign pushed.u_low           = push_window[4:0];
  assign pushed.u_high          = push_window[12:8];
  assign pushed.v_low           = push_window[19:16];
  assign pushed.v_high          = push_window[27:24];
  assign pushed.depth           = push_slab[7:0];
  assign pushed.phase_u         = push_slab[15:8];
  assign pushed.phase_v         = push_slab[23:16];
  assign pushed.rotation        = push_slab[25:24];
  assign pushed.sequence_number = push_control[7:0];
  assign pushed.load            = push_control[8];
  assign pushed.final_brick     = push_control[9];

  assign full        = queue_count == 2'd2;
  assign repeated    = sequence_held && push_control[7:0] == last_sequence;
  assign push_accept = push && !full && !repeated;
  assign queue_tail  = queue_head ^ queue_count[0];

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic        entry_clk;
    descriptor_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_accept && queue_tail == 1'(e)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= pushed;
      end
    end

    if (e == 0) begin : g_first
      assign queue_entry_0 = entry;
    end else begin : g_second
      assign queue_entry_1 = entry;
    end
  end

  assign queue_head_entry = queue_head ? queue_entry_1 : queue_entry_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head    <= 1'b0;
      queue_count   <= 2'd0;
      sequence_held <= 1'b0;
      last_sequence <= 8'd0;
      push_full     <= 1'b0;
      push_repeat   <= 1'b0;
    end else begin
      if (enter) begin
        queue_head  <= queue_tail;
        queue_count <= 2'(push_accept);
      end else begin
        queue_head  <= queue_head ^ take;
        queue_count <= queue_count + 2'(push_accept) - 2'(take);
      end
      if (push_accept) begin
        sequence_held <= 1'b1;
        last_sequence <= push_control[7:0];
      end
      push_full   <= push && full;
      push_repeat <= push && repeated;
    end
  end

  assign slot_free = !full;
  assign queued    = queue_count;

  // ---------------------------------------------------------------------------
  // Step issue
  // ---------------------------------------------------------------------------
  // The load point is the first step of slice 3, or for a brick of depth 0
  // its final beam, so that the drain never reads a ray before its load.
  assign beam_first   = STEPS_PER_BEAM == 1 || !column[0];
  assign beam_done    = STEPS_PER_BEAM == 1 || column[0];
  assign counted_last = row == 4'd15 && (column | BEAM_COLUMNS) == 3'd7;
  assign final_beam   = last_slice && (beam_last || counted_last);
  assign load_point   = slice_three_start || (depth_zero && final_beam && beam_first);
  assign issue        = active && beam_valid && !(load_point && !load_ready);
  assign step_valid   = issue && !misframed;
  assign slice_end    = step_valid && beam_done && (beam_last || counted_last);
  assign brick_end    = slice_end && last_slice;
  assign row_end      = step_valid && column == 3'd7;
  assign take         = run && queue_count != 2'd0 && (!active || brick_end) && !discard;

  // A brick of depth 0, or a window that reaches past the brick, never issues
  // the ray (u_high, v_high), so the final step carries the mark instead.
  assign last_composite = high_ray || (final_beam && beam_done && !marked);

  assign step.addr           = {row, column};
  assign step.weight_u       = weight_u;
  assign step.weight_v       = weight_v;
  assign step.shift_u        = shift_u;
  assign step.shift_v        = shift_v;
  assign step.composite      = 4'(composite);
  assign step.last_composite = last_composite;

  assign step_half = STEPS_PER_BEAM == 2 && column[0];

  // ---------------------------------------------------------------------------
  // Framing and discard
  // ---------------------------------------------------------------------------
  // A beam whose tlast does not match its counted position is a framing error
  // and is not issued. Neither it nor an acc_in framing error can meet a take,
  // so the queue is emptied at the entry to discard without a race. A push in
  // that cycle is kept.
  assign misframed     = beam_last != counted_last;
  assign voxel_framing = issue && misframed;
  assign enter         = voxel_framing || load_framing;

  always_ff @(posedge clk) begin
    if (rst) begin
      discard     <= 1'b1;
      voxel_error <= 1'b0;
    end else begin
      discard     <= enter || (discard && !resume);
      voxel_error <= voxel_framing;
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance limit
  // ---------------------------------------------------------------------------
  // Number of beams, counted from the one being issued and saturated at four,
  // that the voxel input may hold. It stops the stream before the load point
  // while the load is unfinished, and at the end of a brick with no successor.
  // Below four the input also takes nothing after a tlast behind the head
  // beam. Without a successor the limit is kept below four wherever the next
  // such tlast ends the brick: in the last slice, and when the head beam ends
  // the slice before it.
  logic [7:0] beam_index;
  logic [7:0] beams_to_end;
  logic [7:0] beams_to_load;
  logic       load_pending;
  logic       next_brick;
  logic       head_ends;
  logic       next_to_last;
  logic [2:0] end_limit;

  assign beam_index    = 8'({row, column} >> (STEPS_PER_BEAM - 1));
  assign beams_to_end  = 8'(SLICE_BEAMS) - beam_index;
  assign beams_to_load = slice_three_start ? 8'd0 : beams_to_end - 8'(depth_zero);
  assign load_pending  = !load_ready && (depth_zero ? last_slice : slice == 9'd2 || slice_three_start);
  assign next_brick    = run && queue_count != 2'd0;
  assign head_ends     = beam_valid && (beam_last || counted_last);
  assign next_to_last  = slice + 9'd1 == final_slice;

  always_comb begin
    end_limit = 3'd4;
    if (last_slice) begin
      end_limit = head_ends ? 3'd1 : beams_to_end < 8'd3 ? 3'(beams_to_end) : 3'd3;
    end else if (next_to_last && head_ends) begin
      end_limit = 3'd3;
    end
  end

  always_comb begin
    accept_limit = 3'd4;
    if (!active) begin
      accept_limit = next_brick ? 3'd4 : 3'd0;
    end else begin
      if (load_pending && beams_to_load < 8'd4) begin
        accept_limit = 3'(beams_to_load);
      end
      if (!next_brick && end_limit < accept_limit) begin
        accept_limit = end_limit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next position
  // ---------------------------------------------------------------------------
  // The sum runs from -256 to 511, so its top two bits are the step rounded
  // towards minus infinity and its low byte the non-negative weight.
  assign sum_u        = {2'b00, weight_u} + shear_u;
  assign sum_v        = {2'b00, weight_v} + shear_v;
  assign next_shift_u = sum_u[9:8];
  assign next_shift_v = sum_v[9:8];

  always_comb begin
    next_slice  = slice;
    next_row    = row;
    next_column = column + 3'd1;
    if (slice_end) begin
      next_slice  = slice + 9'd1;
      next_row    = 4'd0;
      next_column = 3'd0;
    end else if (row_end) begin
      next_row    = row + 4'd1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_window
    logic [4:0] u;

    assign u = 5'(LANES) * 5'(next_column) + 5'(l);
    assign next_composite[l] = next_slice >= 9'd3
                            && next_row >= brick.v_low && next_row <= brick.v_high
                            && u >= brick.u_low && u <= brick.u_high;
  end

  assign next_last_slice        = next_slice == final_slice;
  assign next_high_ray          = next_last_slice && !depth_zero
                               && next_row == brick.v_high
                               && 5'(next_column) == brick.u_high / 5'(LANES)
                               && 6'(brick.u_high) < 6'(WIDTH);
  assign next_slice_three_start = next_slice == 9'd3 && next_row == 4'd0 && next_column == 3'd0;

  // ---------------------------------------------------------------------------
  // Brick state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || discard) begin
      active            <= 1'b0;
      slice             <= 9'd0;
      row               <= 4'd0;
      column            <= 3'd0;
      composite         <= '0;
      last_slice        <= 1'b0;
      high_ray          <= 1'b0;
      slice_three_start <= 1'b0;
      marked            <= 1'b0;
    end else if (take) begin
      active            <= 1'b1;
      slice             <= 9'd0;
      row               <= 4'd0;
      column            <= 3'd0;
      composite         <= '0;
      last_slice        <= 1'b0;
      high_ray          <= 1'b0;
      slice_three_start <= 1'b0;
      marked            <= 1'b0;
    end else if (brick_end) begin
      active            <= 1'b0;
      composite         <= '0;
      last_slice        <= 1'b0;
      high_ray          <= 1'b0;
      slice_three_start <= 1'b0;
    end else if (step_valid) begin
      slice             <= next_slice;
      row               <= next_row;
      column            <= next_column;
      composite         <= next_composite;
      last_slice        <= next_last_slice;
      high_ray          <= next_high_ray;
      slice_three_start <= next_slice_three_start;
      marked            <= marked || last_composite;
    end
  end

  // Running descriptor
  logic brick_clk;

  clock_gate u_brick_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (brick_clk)
  );

  always_ff @(posedge brick_clk) begin
    if (rst) begin
      brick                 <= '0;
      final_slice           <= 9'd0;
      depth_zero            <= 1'b0;
    end else begin
      brick.u_low           <= queue_head_entry.u_low;
      brick.u_high          <= queue_head_entry.u_high;
      brick.v_low           <= queue_head_entry.v_low;
      brick.v_high          <= queue_head_entry.v_high;
      brick.sequence_number <= queue_head_entry.sequence_number;
      brick.final_brick     <= queue_head_entry.final_brick;
      final_slice           <= 9'(queue_head_entry.depth) + 9'd2;
      depth_zero            <= queue_head_entry.depth == 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice weights, shear steps and beam rotation
  // ---------------------------------------------------------------------------
  logic slice_clk;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (take || slice_end || row_end),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (rst) begin
      weight_u       <= 8'd0;
      weight_v       <= 8'd0;
      shift_u        <= 2'd0;
      shift_v        <= 2'd0;
      slice_rotation <= 2'd0;
      rotation       <= 2'd0;
    end else if (take) begin
      weight_u       <= queue_head_entry.phase_u;
      weight_v       <= queue_head_entry.phase_v;
      shift_u        <= 2'd0;
      shift_v        <= 2'd0;
      slice_rotation <= queue_head_entry.rotation;
      rotation       <= queue_head_entry.rotation;
    end else if (slice_end) begin
      weight_u       <= sum_u[7:0];
      weight_v       <= sum_v[7:0];
      shift_u        <= next_shift_u;
      shift_v        <= next_shift_v;
      slice_rotation <= slice_rotation + next_shift_u + next_shift_v + 2'd1;
      rotation       <= slice_rotation + next_shift_u + next_shift_v + 2'd1;
    end else begin
      rotation       <= rotation + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Load and drain handshakes
  // ---------------------------------------------------------------------------
  logic awaiting_drain;
  logic drain_clk;

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      load_request     <= 1'b0;
      load_from_stream <= 1'b0;
      load_ready       <= 1'b0;
      awaiting_drain   <= 1'b0;
    end else begin
      load_request     <= take;
      load_from_stream <= take ? queue_head_entry.load : load_from_stream;
      load_ready       <= load_done || (load_ready && !(step_valid && load_point));
      awaiting_drain   <= (step_valid && last_composite) || (awaiting_drain && !drain_started);
    end
  end

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (step_valid && last_composite),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      drain_final    <= 1'b0;
      drain_sequence <= 8'd0;
    end else begin
      drain_final    <= brick.final_brick;
      drain_sequence <= brick.sequence_number;
    end
  end

  assign busy = active || awaiting_drain || swap_busy;

endmodule
