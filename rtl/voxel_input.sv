// ---------------------------------------------------------------------------
// voxel_input.sv  Voxel stream input registers and rotator
// ---------------------------------------------------------------------------

module voxel_input #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [63:0]            voxel_tdata,
  input  logic                   voxel_tvalid,
  input  logic                   voxel_tlast,
  output logic                   voxel_tready,

  input  logic [2:0]             accept_limit,
  input  logic                   step_valid,
  input  logic                   step_half,
  input  logic [1:0]             rotation,
  output logic                   beam_valid,
  output logic                   beam_last,
  output logic [LANES-1:0][11:0] step_voxel,

  input  logic                   discard,
  input  logic                   resume
);

  localparam int STEPS_PER_BEAM = 4 / LANES;

  logic             ready;
  logic             write_pointer;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_last;
  logic [1:0][63:0] entry_data;
  logic             read_pointer;
  logic             present;
  logic             beam_done;
  logic             consume;
  logic             next_pointer;
  logic             next_busy;
  logic [2:0]       occupancy;
  logic             window;
  logic [1:0]       held;
  logic             pace;
  logic             capture;
  logic [1:0]       head_beam;
  logic             last_arriving;
  logic             last_waiting;
  logic             last_stop;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // Two entries take the port in turn while ready is high, whatever tvalid is,
  // so that the stream inputs land in registers with no logic in front.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ready && write_pointer == 1'(e)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= voxel_tdata;
      last <= voxel_tlast;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  // Oldest entry first
  assign read_pointer = entry_valid[write_pointer] ? write_pointer : !write_pointer;
  assign present      = |entry_valid;
  assign beam_valid   = present && !discard;
  assign beam_last    = entry_last[read_pointer];

  // ---------------------------------------------------------------------------
  // Beam consumption
  // ---------------------------------------------------------------------------
  assign beam_done = STEPS_PER_BEAM == 1 || step_half;
  assign consume   = step_valid && beam_done;

  // ---------------------------------------------------------------------------
  // Entry state and ready
  // ---------------------------------------------------------------------------
  // Ready for the next cycle needs the entry that the next capture will use
  // to be empty or emptied in this cycle, and the held beams, a beat taken at
  // this edge and one more to fit in the limit.
  assign next_pointer = ready ? !write_pointer : write_pointer;
  assign next_busy    = entry_valid[next_pointer] && !(consume && read_pointer == next_pointer);
  assign occupancy    = 3'(entry_valid[0]) + 3'(entry_valid[1]);
  assign capture      = ready && voxel_tvalid;
  assign window       = occupancy + 3'(capture) + 3'd1 <= accept_limit;

  // Below a limit of four the next tlast behind the head beam can end the
  // brick, so ready falls after it. voxel_tvalid and voxel_tlast reach the
  // ready flop because an early tlast shows only in its own beat. The head
  // beam's tlast is in the sequencer's limit.
  assign head_beam     = beam_valid ? 2'(1 << read_pointer) : 2'b00;
  assign last_arriving = capture && voxel_tlast;
  assign last_waiting  = |(entry_valid & entry_last & ~head_beam);
  assign last_stop     = accept_limit < 3'd4 && (last_arriving || last_waiting);

  // With two lanes a beam is taken only when the lanes are free for it in the
  // next cycle, so every beam enters them in the cycle after its acceptance.
  assign held = 2'(occupancy) - 2'(consume);
  assign pace = STEPS_PER_BEAM == 1
             || (!ready && (held == 2'd0 || (held == 2'd1 && step_valid && !step_half)));

  // In discard every beat is dropped, and ready stays high up to the cycle
  // of the resume, so that the first beat taken after it starts a brick.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      entry_valid   <= 2'b00;
      ready         <= 1'b0;
    end else begin
      write_pointer <= next_pointer;
      for (int e = 0; e < 2; e++) begin
        if (discard) begin
          entry_valid[e] <= 1'b0;
        end else if (ready && write_pointer == 1'(e)) begin
          entry_valid[e] <= voxel_tvalid;
        end else if (consume && read_pointer == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      ready <= (discard && !resume) || (window && !next_busy && pace && !last_stop);
    end
  end

  assign voxel_tready = ready && reset_n;

  // ---------------------------------------------------------------------------
  // Rotator
  // ---------------------------------------------------------------------------
  // Column m of the beam sits in container (m + rotation) mod 4. With two
  // lanes the second step of a beam takes columns 2 and 3.
  for (genvar l = 0; l < LANES; l++) begin : g_rotate
    logic [1:0] container;

    assign container     = 2'(l) + (step_half ? 2'(LANES) : 2'd0) + rotation;
    assign step_voxel[l] = entry_data[read_pointer][16*container +: 12];
  end

endmodule
