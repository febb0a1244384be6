// ---------------------------------------------------------------------------
// render_engine.sv  Volume rendering engine top level
// ---------------------------------------------------------------------------

module render_engine
  import render_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // Voxel stream
  input  logic [63:0]  voxel_tdata,
  input  logic         voxel_tvalid,
  input  logic         voxel_tlast,
  output logic         voxel_tready,

  // Accumulator streams
  input  logic [127:0] acc_in_tdata,
  input  logic         acc_in_tvalid,
  input  logic         acc_in_tlast,
  output logic         acc_in_tready,
  output logic [127:0] acc_out_tdata,
  output logic         acc_out_tvalid,
  output logic         acc_out_tlast,
  output logic         acc_out_tuser,
  input  logic         acc_out_tready,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_synchronized_n;
  logic reg_synchronized_n;
  logic core_reg_synchronized_n;
  logic core_retimed_n;
  logic reg_retimed_n;
  logic core_reg_retimed_n;
  logic core_reset_n;
  logic reg_reset_n;
  logic core_reset_reg_n;
  logic rst;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_synchronized_n)
  );

  reset_synchronizer u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_synchronized_n)
  );

  reset_synchronizer u_core_reset_reg (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reg_synchronized_n)
  );

  // Two retiming flops follow each synchronizer, so the port gates change
  // only just after an edge of their own clock. An asserting reset can catch
  // the first flop in its setup window, and the second resolves it.
  always_ff @(posedge clk) begin
    core_retimed_n <= core_synchronized_n;
    core_reset_n   <= core_retimed_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_retimed_n      <= reg_synchronized_n;
    reg_reset_n        <= reg_retimed_n;
    core_reg_retimed_n <= core_reg_synchronized_n;
    core_reset_reg_n   <= core_reg_retimed_n;
  end

  assign rst = !core_reset_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Register port and register file
  // ---------------------------------------------------------------------------
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        irq;
  view_t       view;
  logic        run;
  logic        resume;
  logic        push;
  logic [31:0] push_window;
  logic [31:0] push_slab;
  logic [9:0]  push_control;
  logic        slot_free;
  logic [1:0]  queued;
  logic        busy;
  logic [7:0]  last_sequence;
  logic        push_full;
  logic        push_repeat;
  logic        voxel_error;
  logic        acc_in_error;
  logic        drain_done;
  logic [7:0]  drain_done_sequence;
  logic        discard;

  config_port u_config_port (
    .reg_clk          (reg_clk),
    .reg_reset_n      (reg_reset_n),
    .core_reset_reg_n (core_reset_reg_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_irq          (cfg_irq),
    .clk              (clk),
    .rst              (rst),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .read_data        (read_data),
    .irq              (irq)
  );

  register_file u_register_file (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .access              (access),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .read_data           (read_data),
    .irq                 (irq),
    .view                (view),
    .run                 (run),
    .resume              (resume),
    .push                (push),
    .push_window         (push_window),
    .push_slab           (push_slab),
    .push_control        (push_control),
    .slot_free           (slot_free),
    .queued              (queued),
    .busy                (busy),
    .last_sequence       (last_sequence),
    .push_full           (push_full),
    .push_repeat         (push_repeat),
    .voxel_error         (voxel_error),
    .acc_in_error        (acc_in_error),
    .drain_done          (drain_done),
    .drain_done_sequence (drain_done_sequence),
    .discard             (discard)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and voxel input
  // ---------------------------------------------------------------------------
  logic                   beam_valid;
  logic                   beam_last;
  logic [2:0]             accept_limit;
  logic                   step_half;
  logic [1:0]             rotation;
  logic                   step_valid;
  step_t                  step;
  logic [LANES-1:0][11:0] step_voxel;
  logic                   load_request;
  logic                   load_from_stream;
  logic                   load_done;
  logic                   drain_final;
  logic [7:0]             drain_sequence;
  logic                   drain_started;
  logic                   swap_busy;
  logic                   load_framing;

  brick_sequencer #(
    .LANES (LANES)
  ) u_brick_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run              (run),
    .shear_u          (view.shear_u),
    .shear_v          (view.shear_v),
    .push             (push),
    .push_window      (push_window),
    .push_slab        (push_slab),
    .push_control     (push_control),
    .slot_free        (slot_free),
    .queued           (queued),
    .busy             (busy),
    .last_sequence    (last_sequence),
    .push_full        (push_full),
    .push_repeat      (push_repeat),
    .beam_valid       (beam_valid),
    .beam_last        (beam_last),
    .accept_limit     (accept_limit),
    .step_half        (step_half),
    .rotation         (rotation),
    .step_valid       (step_valid),
    .step             (step),
    .load_request     (load_request),
    .load_from_stream (load_from_stream),
    .load_done        (load_done),
    .drain_final      (drain_final),
    .drain_sequence   (drain_sequence),
    .drain_started    (drain_started),
    .swap_busy        (swap_busy),
    .load_framing     (load_framing),
    .resume           (resume),
    .voxel_error      (voxel_error),
    .discard          (discard)
  );

  voxel_input #(
    .LANES (LANES)
  ) u_voxel_input (
    .clk           (clk),
    .rst           (rst),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .voxel_tdata   (voxel_tdata),
    .voxel_tvalid  (voxel_tvalid),
    .voxel_tlast   (voxel_tlast),
    .voxel_tready  (voxel_tready),
    .accept_limit  (accept_limit),
    .step_valid    (step_valid),
    .step_half     (step_half),
    .rotation      (rotation),
    .beam_valid    (beam_valid),
    .beam_last     (beam_last),
    .step_voxel    (step_voxel),
    .discard       (discard),
    .resume        (resume)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES*EXCHANGE_WIDTH-1:0] exchange_out;
  logic [LANES*EXCHANGE_WIDTH-1:0] exchange_left;
  logic [LANES*EXCHANGE_WIDTH-1:0] exchange_right;
  logic [LANES-1:0]                swap_read;
  logic [6:0]                      swap_read_addr;
  logic [LANES-1:0][63:0]          swap_read_data;
  logic [LANES-1:0]                swap_write;
  logic [6:0]                      swap_write_addr;
  logic [LANES-1:0][63:0]          swap_write_data;
  logic [LANES-1:0]                last_composite_written;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk                    (clk),
      .rst                    (rst),
      .scan_en                (scan_en),
      .flush                  (discard),
      .step_valid             (step_valid),
      .step                   (step),
      .step_voxel             (step_voxel[l]),
      .view                   (view),
      .exchange_out           (exchange_out[l*EXCHANGE_WIDTH +: EXCHANGE_WIDTH]),
      .exchange_left          (exchange_left[l*EXCHANGE_WIDTH +: EXCHANGE_WIDTH]),
      .exchange_right         (exchange_right[l*EXCHANGE_WIDTH +: EXCHANGE_WIDTH]),
      .swap_read              (swap_read[l]),
      .swap_read_addr         (swap_read_addr),
      .swap_read_data         (swap_read_data[l]),
      .swap_write             (swap_write[l]),
      .swap_write_addr        (swap_write_addr),
      .swap_write_data        (swap_write_data[l]),
      .last_composite_written (last_composite_written[l])
    );
  end

  lane_exchange #(
    .LANES (LANES),
    .WIDTH (EXCHANGE_WIDTH)
  ) u_lane_exchange (
    .clk        (clk),
    .step_valid (step_valid),
    .lane_out   (exchange_out),
    .from_left  (exchange_left),
    .from_right (exchange_right)
  );

  // ---------------------------------------------------------------------------
  // Accumulator swap
  // ---------------------------------------------------------------------------
  accumulator_swap #(
    .LANES (LANES)
  ) u_accumulator_swap (
    .clk                    (clk),
    .rst                    (rst),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .acc_in_tdata           (acc_in_tdata),
    .acc_in_tvalid          (acc_in_tvalid),
    .acc_in_tlast           (acc_in_tlast),
    .acc_in_tready          (acc_in_tready),
    .acc_out_tdata          (acc_out_tdata),
    .acc_out_tvalid         (acc_out_tvalid),
    .acc_out_tlast          (acc_out_tlast),
    .acc_out_tuser          (acc_out_tuser),
    .acc_out_tready         (acc_out_tready),
    .load_request           (load_request),
    .load_from_stream       (load_from_stream),
    .load_done              (load_done),
    .drain_final            (drain_final),
    .drain_sequence         (drain_sequence),
    .drain_started          (drain_started),
    .busy                   (swap_busy),
    .drain_done             (drain_done),
    .drain_done_sequence    (drain_done_sequence),
    .framing_error          (acc_in_error),
    .discard                (discard),
    .resume                 (resume),
    .load_framing           (load_framing),
    .last_composite_written (last_composite_written),
    .swap_read              (swap_read),
    .swap_read_addr         (swap_read_addr),
    .swap_read_data         (swap_read_data),
    .swap_write             (swap_write),
    .swap_write_addr        (swap_write_addr),
    .swap_write_data        (swap_write_data)
  );

endmodule
