// ---------------------------------------------------------------------------
// accumulator_swap.sv  Ray accumulator drain and load at brick changes
// ---------------------------------------------------------------------------

module accumulator_swap
  import render_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [127:0]           acc_in_tdata,
  input  logic                   acc_in_tvalid,
  input  logic                   acc_in_tlast,
  output logic                   acc_in_tready,

  output logic [127:0]           acc_out_tdata,
  output logic                   acc_out_tvalid,
  output logic                   acc_out_tlast,
  output logic                   acc_out_tuser,
  input  logic                   acc_out_tready,

  // Brick sequencer
  input  logic                   load_request,
  input  logic                   load_from_stream,
  output logic                   load_done,
  input  logic                   drain_final,
  input  logic [7:0]             drain_sequence,
  output logic                   drain_started,
  output logic                   busy,

  // Register file
  output logic                   drain_done,
  output logic [7:0]             drain_done_sequence,
  output logic                   framing_error,

  // Recovery
  input  logic                   discard,
  input  logic                   resume,
  output logic                   load_framing,

  // Lanes
  input  logic [LANES-1:0]       last_composite_written,
  output logic [LANES-1:0]       swap_read,
  output logic [6:0]             swap_read_addr,
  input  logic [LANES-1:0][63:0] swap_read_data,
  output logic [LANES-1:0]       swap_write,
  output logic [6:0]             swap_write_addr,
  output logic [LANES-1:0][63:0] swap_write_data
);

  localparam int          PAIRS         = LANES / 2;
  localparam int          BEATS         = LANE_WORDS * PAIRS;
  localparam logic [7:0]  LAST_BEAT     = 8'(BEATS - 1);
  localparam int          RAY_BITS      = RAY_MASK + 1;
  localparam int          BEAT_BITS     = 2 * RAY_BITS;
  localparam int          TRIGGER_DELAY = DRAIN_START - 3;
  localparam logic [63:0] FRESH_RAY     = 64'(12'hfff) << RAY_TRANS;

  // ---------------------------------------------------------------------------
  // Drain reads
  // ---------------------------------------------------------------------------
  // The first read comes DRAIN_START - 3 cycles after the edge of the
  // compositor's last write, so that the first beat can transfer on acc_out
  // exactly DRAIN_START cycles after that edge. A brick whose last write comes
  // after the entry to discard is not drained.
  logic [TRIGGER_DELAY-1:0] trigger;
  logic                     reading;
  logic [7:0]               read_beat;
  logic                     read_final;
  logic [7:0]               read_sequence;
  logic                     read_issue;
  logic                     reads_complete;
  logic [1:0]               occupancy;
  logic                     in_flight;
  logic                     in_flight_pair;
  logic                     in_flight_last;
  logic                     in_flight_final;
  logic [7:0]               in_flight_sequence;

  logic                     out_valid;
  logic [1:0]               skid_count;
  logic                     skid_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger <= '0;
    end else begin
      trigger <= TRIGGER_DELAY'({trigger, |last_composite_written && !discard});
    end
  end

  assign drain_started = trigger[TRIGGER_DELAY-1];

  assign occupancy      = 2'(out_valid) + skid_count;
  assign read_issue     = reading && 3'(occupancy) + 3'(in_flight) <= 3'd2;
  assign reads_complete = read_issue && read_beat == LAST_BEAT;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading   <= 1'b0;
      read_beat <= 8'd0;
      in_flight <= 1'b0;
    end else begin
      if (drain_started) begin
        reading   <= 1'b1;
        read_beat <= 8'd0;
      end else if (read_issue) begin
        reading   <= !reads_complete;
        read_beat <= read_beat + 8'd1;
      end
      in_flight <= read_issue;
    end
  end

  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (drain_started),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (rst) begin
      read_final    <= 1'b0;
      read_sequence <= 8'd0;
    end else begin
      read_final    <= drain_final;
      read_sequence <= drain_sequence;
    end
  end

  logic flight_clk;

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (read_issue),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (rst) begin
      in_flight_pair     <= 1'b0;
      in_flight_last     <= 1'b0;
      in_flight_final    <= 1'b0;
      in_flight_sequence <= 8'd0;
    end else begin
      in_flight_pair     <= 1'(read_beat % 8'(PAIRS));
      in_flight_last     <= read_beat == LAST_BEAT;
      in_flight_final    <= read_final;
      in_flight_sequence <= read_sequence;
    end
  end

  assign swap_read_addr = 7'(read_beat / 8'(PAIRS));

  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign swap_read[l] = read_issue && 8'(l / 2) == read_beat % 8'(PAIRS);
  end

  // Read data, valid only in the cycle after the read
  logic [BEAT_BITS-1:0] arrival_data;

  always_comb begin
    arrival_data = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (32'(in_flight_pair) == p) begin
        arrival_data = {swap_read_data[2*p+1][RAY_BITS-1:0], swap_read_data[2*p][RAY_BITS-1:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------
  // Read data that the output register cannot take goes to a two-entry skid.
  // Reads are issued only while the output, the skid and the read in flight
  // hold at most two beats, so the skid never overflows.
  logic                 out_load;
  logic                 from_skid;
  logic                 to_skid;
  logic                 skid_tail;
  logic [BEAT_BITS-1:0] skid_data     [2];
  logic [1:0]           skid_last;
  logic [1:0]           skid_final;
  logic [7:0]           skid_sequence [2];
  logic [BEAT_BITS-1:0] out_data;
  logic                 out_last;
  logic                 out_final;
  logic [7:0]           out_sequence;

  assign out_load  = acc_out_tready || !out_valid;
  assign from_skid = out_load && skid_count != 2'd0;
  assign to_skid   = in_flight && !(out_load && skid_count == 2'd0);
  assign skid_tail = skid_head ^ skid_count[0];

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;
    logic                 last;
    logic                 final_brick;
    logic [7:0]           sequence_number;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_flight && skid_tail == 1'(e)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data            <= arrival_data;
      last            <= in_flight_last;
      final_brick     <= in_flight_final;
      sequence_number <= in_flight_sequence;
    end

    assign skid_data[e]     = data;
    assign skid_last[e]     = last;
    assign skid_final[e]    = final_brick;
    assign skid_sequence[e] = sequence_number;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(to_skid) - 2'(from_skid);
      skid_head  <= skid_head ^ from_skid;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_last     <= 1'b0;
      out_final    <= 1'b0;
      out_sequence <= 8'd0;
    end else if (skid_count != 2'd0) begin
      out_valid    <= 1'b1;
      out_last     <= skid_last[skid_head];
      out_final    <= skid_final[skid_head];
      out_sequence <= skid_sequence[skid_head];
    end else begin
      out_valid    <= in_flight;
      out_last     <= in_flight_last;
      out_final    <= in_flight_final;
      out_sequence <= in_flight_sequence;
    end
  end

  always_ff @(posedge out_clk) begin
    if (skid_count != 2'd0) begin
      out_data <= skid_data[skid_head];
    end else begin
      out_data <= arrival_data;
    end
  end

  assign acc_out_tdata  = {15'd0, out_data[BEAT_BITS-1:RAY_BITS], 15'd0, out_data[RAY_BITS-1:0]};
  assign acc_out_tvalid = out_valid && reset_n;
  assign acc_out_tlast  = out_last;
  assign acc_out_tuser  = out_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done          <= 1'b0;
      drain_done_sequence <= 8'd0;
    end else begin
      drain_done          <= out_valid && out_last && acc_out_tready;
      drain_done_sequence <= out_sequence;
    end
  end

  // ---------------------------------------------------------------------------
  // acc_in input registers
  // ---------------------------------------------------------------------------
  // As on the voxel stream, two entries take the port in turn while ready is
  // high. Ready also counts the beats that the load still needs, and falls
  // after a beat with tlast, so that no beat of a later brick is taken. That
  // takes acc_in_tvalid and acc_in_tlast through two gates into the ready flop,
  // because a brick that ends early by tlast is known only from the beat
  // itself. In discard every beat is dropped, and ready stays high up to the
  // cycle of the resume.
  logic                 in_ready;
  logic                 in_pointer;
  logic [1:0]           in_valid;
  logic [1:0]           in_last;
  logic [BEAT_BITS-1:0] in_data [2];
  logic                 in_head;
  logic                 in_present;
  logic                 in_pop;
  logic                 in_next_pointer;
  logic                 in_next_busy;
  logic [1:0]           in_occupancy;
  logic                 in_window;
  logic                 last_held;
  logic                 last_arriving;

  logic                 load_active;
  logic                 load_stream;
  logic                 load_finished;
  logic [7:0]           load_beat;
  logic [1:0]           undrained;
  logic                 gate_open;
  logic                 load_slot;
  logic                 misframed;
  logic                 load_write;

  for (genvar e = 0; e < 2; e++) begin : g_input
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;
    logic                 last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_ready && in_pointer == 1'(e)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {acc_in_tdata[64 +: RAY_BITS], acc_in_tdata[0 +: RAY_BITS]};
      last <= acc_in_tlast;
    end

    assign in_data[e] = data;
    assign in_last[e] = last;
  end

  assign in_head    = in_valid[in_pointer] ? in_pointer : !in_pointer;
  assign in_present = |in_valid;
  assign in_pop     = load_write && load_stream;

  assign in_next_pointer = in_ready ? !in_pointer : in_pointer;
  assign in_next_busy    = in_valid[in_next_pointer] && !(in_pop && in_head == in_next_pointer);
  assign in_occupancy    = 2'(in_valid[0]) + 2'(in_valid[1]);
  assign last_held       = |(in_valid & in_last);
  assign last_arriving   = in_ready && acc_in_tvalid && acc_in_tlast;
  assign in_window       = load_active && load_stream && !load_finished
                        && 9'(load_beat) + 9'(in_occupancy) + 9'(in_ready) + 9'd1 <= 9'(BEATS);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pointer <= 1'b0;
      in_valid   <= 2'b00;
      in_ready   <= 1'b0;
    end else begin
      in_pointer <= in_next_pointer;
      for (int e = 0; e < 2; e++) begin
        if (discard) begin
          in_valid[e] <= 1'b0;
        end else if (in_ready && in_pointer == 1'(e)) begin
          in_valid[e] <= acc_in_tvalid;
        end else if (in_pop && in_head == 1'(e)) begin
          in_valid[e] <= 1'b0;
        end
      end
      in_ready   <= (discard && !resume) || (in_window && !in_next_busy && !last_held && !last_arriving);
    end
  end

  assign acc_in_tready = in_ready && reset_n;

  // ---------------------------------------------------------------------------
  // Load writes
  // ---------------------------------------------------------------------------
  // undrained counts bricks whose rays are in the ray RAM and not yet read by
  // their drain. While the previous brick's drain is behind, a beat is written
  // only after the drain has read its address. A beat whose tlast does not
  // match its count is a framing error and is not written.
  assign gate_open    = undrained < 2'd2 || (reading && load_beat < read_beat);
  assign load_slot    = load_active && !load_finished && gate_open && !discard;
  assign misframed    = in_last[in_head] != (load_beat == LAST_BEAT);
  assign load_write   = load_slot && (!load_stream || (in_present && !misframed));
  assign load_framing = load_slot && load_stream && in_present && misframed;

  // Discard drops the load, and undrained keeps only a drain that has
  // started.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_active   <= 1'b0;
      load_stream   <= 1'b0;
      load_finished <= 1'b0;
      load_beat     <= 8'd0;
      load_done     <= 1'b0;
      undrained     <= 2'd0;
      framing_error <= 1'b0;
    end else if (discard) begin
      load_active   <= 1'b0;
      load_finished <= 1'b0;
      load_done     <= 1'b0;
      undrained     <= 2'(|trigger || (reading && !reads_complete));
      framing_error <= 1'b0;
    end else begin
      if (load_request) begin
        load_active   <= 1'b1;
        load_stream   <= load_from_stream;
        load_finished <= 1'b0;
        load_beat     <= 8'd0;
      end else if (load_write) begin
        load_finished <= load_beat == LAST_BEAT || (load_stream && in_last[in_head]);
        load_beat     <= load_beat + 8'd1;
      end else if (load_finished && undrained < 2'd2) begin
        load_active   <= 1'b0;
        load_finished <= 1'b0;
      end
      load_done     <= load_active && load_finished && undrained < 2'd2;
      undrained     <= undrained + 2'(load_request) - 2'(reads_complete);
      framing_error <= load_framing;
    end
  end

  assign swap_write_addr = 7'(load_beat / 8'(PAIRS));

  for (genvar l = 0; l < LANES; l++) begin : g_write
    logic [RAY_BITS-1:0] ray;

    assign ray                = in_data[in_head][(l % 2) * RAY_BITS +: RAY_BITS];
    assign swap_write[l]      = load_write && 8'(l / 2) == load_beat % 8'(PAIRS);
    assign swap_write_data[l] = load_stream ? 64'(ray) : FRESH_RAY;
  end

  assign busy = |trigger || reading || in_flight || out_valid || skid_count != 2'd0 || load_active;

endmodule
