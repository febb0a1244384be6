// ---------------------------------------------------------------------------
// register_file.sv  Control, status, view and descriptor registers
// ---------------------------------------------------------------------------

module register_file
  import render_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register port
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,
  output logic        irq,

  // Lanes and sequencer
  output view_t       view,
  output logic        run,
  output logic        resume,
  output logic        push,
  output logic [31:0] push_window,
  output logic [31:0] push_slab,
  output logic [9:0]  push_control,

  // Status sources
  input  logic        slot_free,
  input  logic [1:0]  queued,
  input  logic        busy,
  input  logic [7:0]  last_sequence,
  input  logic        push_full,
  input  logic        push_repeat,
  input  logic        voxel_error,
  input  logic        acc_in_error,
  input  logic        drain_done,
  input  logic [7:0]  drain_done_sequence,
  input  logic        discard
);

  logic        write_access;
  logic        read_access;
  logic [3:0]  irq_enable;
  logic        voxel_error_flag;
  logic        acc_in_error_flag;
  logic        core_reset_flag;
  logic        push_full_flag;
  logic        push_repeat_flag;
  logic        drained_flag;
  logic [31:0] brick_count;
  logic [7:0]  done_sequence;
  logic [31:0] shear;
  logic [31:0] sample;
  logic [31:0] ramp;
  logic [31:0] window;
  logic [31:0] slab;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        clear;

  assign write_access = access && access_write;
  assign read_access  = access && !access_write;

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------
  // A W1C write loses against an event in the same cycle, so the bit stays set.
  assign clear = write_access && access_address == ADDR_STATUS;

  always_ff @(posedge clk) begin
    if (rst) begin
      run               <= 1'b0;
      irq_enable        <= 4'd0;
      voxel_error_flag  <= 1'b0;
      acc_in_error_flag <= 1'b0;
      core_reset_flag   <= 1'b1;
      push_full_flag    <= 1'b0;
      push_repeat_flag  <= 1'b0;
      drained_flag      <= 1'b0;
      irq               <= 1'b0;
      resume            <= 1'b0;
    end else begin
      if (write_access && access_address == ADDR_CTRL) begin
        run <= access_data[0];
      end
      if (write_access && access_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_data[3:0];
      end
      voxel_error_flag  <= voxel_error  || (voxel_error_flag  && !(clear && access_data[4]));
      acc_in_error_flag <= acc_in_error || (acc_in_error_flag && !(clear && access_data[5]));
      core_reset_flag   <= core_reset_flag && !(clear && access_data[6]);
      push_full_flag    <= push_full    || (push_full_flag    && !(clear && access_data[7]));
      push_repeat_flag  <= push_repeat  || (push_repeat_flag  && !(clear && access_data[8]));
      // Set by every counted drain, the event that loads BRICK_COUNT and
      // done_sequence.
      drained_flag      <= drain_done   || (drained_flag      && !(clear && access_data[10]));
      resume            <= write_access && access_address == ADDR_CTRL && access_data[1];
      irq               <= (irq_enable[0] && slot_free)
                        || (irq_enable[1] && voxel_error_flag)
                        || (irq_enable[2] && acc_in_error_flag)
                        || (irq_enable[3] && drained_flag);
    end
  end

  assign status = {done_sequence, last_sequence, 5'd0, drained_flag, discard, push_repeat_flag, push_full_flag,
                   core_reset_flag, acc_in_error_flag, voxel_error_flag, queued, busy, slot_free};

  // Drained bricks
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (drain_done),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      brick_count   <= 32'd0;
      done_sequence <= 8'd0;
    end else begin
      brick_count   <= brick_count + 32'd1;
      done_sequence <= drain_done_sequence;
    end
  end

  // ---------------------------------------------------------------------------
  // View and descriptor banks
  // ---------------------------------------------------------------------------
  localparam int BANKS = 5;

  localparam logic [BANKS-1:0][7:0] BANK_ADDRESS = {ADDR_SLAB, ADDR_WINDOW, ADDR_RAMP, ADDR_SAMPLE, ADDR_SHEAR};

  localparam logic [BANKS-1:0][31:0] BANK_MASK = {
    32'h03ff_ffff,
    32'h0f0f_1f1f,
    32'h00ff_ffff,
    32'h0fff_00ff,
    32'h03ff_03ff
  };

  logic [BANKS-1:0][31:0] bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        bank_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_access && access_address == BANK_ADDRESS[b]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        value <= 32'd0;
      end else begin
        value <= access_data & BANK_MASK[b];
      end
    end

    assign bank[b] = value;
  end

  assign shear  = bank[0];
  assign sample = bank[1];
  assign ramp   = bank[2];
  assign window = bank[3];
  assign slab   = bank[4];

  // Transfer function knots
  logic [16:0][31:0] knots;

  for (genvar k = 0; k < 17; k++) begin : g_knot
    logic        knot_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_access && access_address == ADDR_KNOT_FIRST + 8'(k)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (knot_clk)
    );

    always_ff @(posedge knot_clk) begin
      if (rst) begin
        value <= 32'd0;
      end else begin
        value <= access_data;
      end
    end

    assign knots[k] = value;
  end

  assign view.knots      = knots;
  assign view.shear_u    = shear[9:0];
  assign view.shear_v    = shear[25:16];
  assign view.weight_z   = sample[7:0];
  assign view.threshold  = sample[27:16];
  assign view.ramp_low   = ramp[15:0];
  assign view.ramp_slope = ramp[23:16];

  // Descriptor push
  logic push_clk;

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (write_access && access_address == ADDR_PUSH),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (rst) begin
      push_control <= 10'd0;
    end else begin
      push_control <= access_data[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
    end else begin
      push <= write_access && access_address == ADDR_PUSH;
    end
  end

  assign push_window = window;
  assign push_slab   = slab;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDR_CTRL        : read_value = {31'd0, run};
      ADDR_STATUS      : read_value = status;
      ADDR_IRQ_ENABLE  : read_value = {28'd0, irq_enable};
      ADDR_BRICK_COUNT : read_value = brick_count;
      ADDR_SHEAR       : read_value = shear;
      ADDR_SAMPLE      : read_value = sample;
      ADDR_RAMP        : read_value = ramp;
      ADDR_WINDOW      : read_value = window;
      ADDR_SLAB        : read_value = slab;
      default          : read_value = 32'd0;
    endcase
    for (int k = 0; k < 17; k++) begin
      if (access_address == ADDR_KNOT_FIRST + 8'(k)) begin
        read_value = knots[k];
      end
    end
  end

  // read_data is held through a core reset, because an acknowledge already in
  // the reg_clk synchronizer still captures it. The port captures it only after
  // a read, so it needs no reset.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
