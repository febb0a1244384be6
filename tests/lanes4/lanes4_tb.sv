// ---------------------------------------------------------------------------
// lanes4_tb.sv  Short self-checking run of render_engine at LANES = 4
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module lanes4_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int     LANES       = 4;
  localparam int     RAY_COLUMNS = 8 * LANES;
  localparam int     ROW_BEAMS   = RAY_COLUMNS / 4;
  localparam int     SLICE_BEAMS = 16 * ROW_BEAMS;
  localparam int     BRICK_BEATS = RAY_COLUMNS * 16 / 2;
  localparam int     LATENCY     = 22;
  localparam int     DRAIN_START = 4;
  localparam int     GAP_PERCENT = 10;
  localparam int     MAX_ERRORS  = 20;
  localparam int     ACK_TIMEOUT = 400;
  localparam longint WATCHDOG    = 50000;
  localparam real    REG_HALF_NS = 5.007;

  localparam int     MAX_WRITES  = 64;
  localparam int     MAX_BRICKS  = 8;
  localparam int     MAX_VOXELS  = 8192;
  localparam int     MAX_RAYS    = 2048;
  localparam longint NEVER       = 64'h3fff_ffff_ffff_ffff;

  localparam logic [7:0] CTRL        = 8'h00;
  localparam logic [7:0] STATUS      = 8'h01;
  localparam logic [7:0] BRICK_COUNT = 8'h03;
  localparam logic [7:0] WINDOW      = 8'h08;
  localparam logic [7:0] SLAB        = 8'h09;
  localparam logic [7:0] PUSH        = 8'h0A;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;

  logic [63:0]  voxel_tdata;
  logic         voxel_tvalid;
  logic         voxel_tlast;
  logic         voxel_tready;

  logic [127:0] acc_in_tdata;
  logic         acc_in_tvalid;
  logic         acc_in_tlast;
  logic         acc_in_tready;

  logic [127:0] acc_out_tdata;
  logic         acc_out_tvalid;
  logic         acc_out_tlast;
  logic         acc_out_tuser;
  logic         acc_out_tready;

  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;

  logic [15:0]  scan_out;

  render_engine #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .voxel_tdata    (voxel_tdata),
    .voxel_tvalid   (voxel_tvalid),
    .voxel_tlast    (voxel_tlast),
    .voxel_tready   (voxel_tready),
    .acc_in_tdata   (acc_in_tdata),
    .acc_in_tvalid  (acc_in_tvalid),
    .acc_in_tlast   (acc_in_tlast),
    .acc_in_tready  (acc_in_tready),
    .acc_out_tdata  (acc_out_tdata),
    .acc_out_tvalid (acc_out_tvalid),
    .acc_out_tlast  (acc_out_tlast),
    .acc_out_tuser  (acc_out_tuser),
    .acc_out_tready (acc_out_tready),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_irq        (cfg_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  longint cycle = 0;

  initial begin
    clk = 1'b0;
    #0.25;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #2.718;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Errors and end of run
  // ---------------------------------------------------------------------------
  int  errors         = 0;
  int  beats_compared = 0;
  bit  finished       = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("RUN lanes4: %0d acc_out beats compared bit for bit, %0d errors, %0d cycles",
             beats_compared, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void report_error(string message);
    errors++;
    $display("ERROR [%0t] %s", $time, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void abort_run(string message);
    report_error(message);
    finish_run();
  endfunction

  always @(posedge clk)
    if (cycle > WATCHDOG)
      abort_run($sformatf("watchdog: no end after %0d cycles", WATCHDOG));

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  string        cases = "tests/cases/lanes4_small";
  logic [31:0]  sizes          [8];
  logic [39:0]  register_write [MAX_WRITES];
  logic [95:0]  brick_word     [MAX_BRICKS];
  logic [67:0]  voxel_beat     [MAX_VOXELS];
  logic [131:0] ray_in_beat    [MAX_RAYS];
  logic [131:0] ray_out_beat   [MAX_RAYS];
  int           writes;
  int           bricks;
  int           voxels;
  int           rays_in;
  int           rays_out;

  function automatic string case_file(string name);
    string path;
    int    fd;
    path = {cases, "/", name};
    fd   = $fopen(path, "r");
    if (fd == 0)
      abort_run({"missing case file ", path});
    else
      $fclose(fd);
    return path;
  endfunction

  // Every file is read over a sentinel of all ones, so that a line count other
  // than the one in sizes.hex fails the run.
  task automatic load_case();
    for (int i = 0; i < 8; i++)
      sizes[i] = '1;
    $readmemh(case_file("sizes.hex"), sizes);
    if (sizes[4] === '1 || sizes[5] !== '1)
      abort_run("sizes.hex does not hold five counts");
    writes   = sizes[0];
    bricks   = sizes[1];
    voxels   = sizes[2];
    rays_in  = sizes[3];
    rays_out = sizes[4];
    if (writes >= MAX_WRITES || bricks >= MAX_BRICKS || voxels >= MAX_VOXELS || rays_in >= MAX_RAYS
        || rays_out >= MAX_RAYS || bricks == 0)
      abort_run("the case does not fit the bench");
    if (rays_out != bricks * BRICK_BEATS || voxels % SLICE_BEAMS != 0)
      abort_run($sformatf("the case is not one of %0d lanes", LANES));

    foreach (register_write[i])
      register_write[i] = '1;
    foreach (brick_word[i])
      brick_word[i] = '1;
    foreach (voxel_beat[i])
      voxel_beat[i] = '1;
    foreach (ray_in_beat[i])
      ray_in_beat[i] = '1;
    foreach (ray_out_beat[i])
      ray_out_beat[i] = '1;

    $readmemh(case_file("registers.hex"), register_write);
    $readmemh(case_file("bricks.hex"), brick_word);
    $readmemh(case_file("voxels.hex"), voxel_beat);
    if (rays_in > 0)
      $readmemh(case_file("rays_in.hex"), ray_in_beat);
    $readmemh(case_file("rays_out.hex"), ray_out_beat);

    if (register_write[writes - 1] === '1 || register_write[writes] !== '1)
      abort_run("registers.hex does not match sizes.hex");
    if (brick_word[bricks - 1] === '1 || brick_word[bricks] !== '1)
      abort_run("bricks.hex does not match sizes.hex");
    if (voxel_beat[voxels - 1][67:65] != 3'b000 || voxel_beat[voxels][67:65] != 3'b111)
      abort_run("voxels.hex does not match sizes.hex");
    if ((rays_in > 0 && ray_in_beat[rays_in - 1][131:129] != 3'b000) || ray_in_beat[rays_in][131:129] != 3'b111)
      abort_run("rays_in.hex does not match sizes.hex");
    if (ray_out_beat[rays_out - 1][131:130] != 2'b00 || ray_out_beat[rays_out][131:130] != 2'b11)
      abort_run("rays_out.hex does not match sizes.hex");
    $display("case %s: %0d register writes, %0d bricks, %0d voxel beats, %0d acc_in beats, %0d acc_out beats",
             cases, writes, bricks, voxels, rays_in, rays_out);
  endtask

  // ---------------------------------------------------------------------------
  // Latency of each brick
  // ---------------------------------------------------------------------------
  // The drain of a brick starts DRAIN_START cycles after the ray RAM write of
  // its last composited beam. With four lanes a beam is one step, so that
  // write comes LATENCY cycles after the beam whatever its columns.
  int     latency_beat   [MAX_BRICKS];
  int     latency_offset [MAX_BRICKS];
  longint latency_accept [MAX_BRICKS];
  longint first_out      [MAX_BRICKS];

  task automatic plan_latency();
    int first;
    int depth;
    int u_hi;
    int v_hi;
    first = 0;
    for (int b = 0; b < bricks; b++) begin
      depth             = int'(brick_word[b][39:32]);
      u_hi              = int'(brick_word[b][76:72]);
      v_hi              = int'(brick_word[b][91:88]);
      latency_beat[b]   = first + (depth + 2) * SLICE_BEAMS + v_hi * ROW_BEAMS + u_hi / 4;
      latency_offset[b] = LATENCY + (u_hi % 4) / LANES + DRAIN_START;
      latency_accept[b] = NEVER;
      first_out[b]      = NEVER;
      first += (depth + 3) * SLICE_BEAMS;
    end
    if (first != voxels)
      abort_run("voxels.hex does not hold the beams of its bricks");
  endtask

  // ---------------------------------------------------------------------------
  // Random gaps
  // ---------------------------------------------------------------------------
  int unsigned random_state = 32'h2545_f491;

  function automatic bit gap_now();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % 100 < GAP_PERCENT;
  endfunction

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------
  // A beam is one lane step, so the engine takes a beam a clock. With 10%
  // gaps in the stream most beams are taken in the cycle after another.
  bit     streams_on      = 1'b0;
  int     voxel_next      = 0;
  int     acc_in_next     = 0;
  int     acc_out_next    = 0;
  longint last_accept     = NEVER;
  int     paired_accepts  = 0;

  always @(posedge clk) begin
    if (voxel_tvalid && voxel_tready) begin
      for (int b = 0; b < bricks; b++)
        if (voxel_next == latency_beat[b])
          latency_accept[b] = cycle;
      if (cycle == last_accept + 1)
        paired_accepts++;
      last_accept = cycle;
      voxel_next  = voxel_next + 1;
    end
    if (!voxel_tvalid || voxel_tready) begin
      if (streams_on && voxel_next < voxels && !gap_now()) begin
        voxel_tvalid <= 1'b1;
        voxel_tdata  <= voxel_beat[voxel_next][63:0];
        voxel_tlast  <= voxel_beat[voxel_next][64];
      end else begin
        voxel_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (acc_in_tvalid && acc_in_tready)
      acc_in_next = acc_in_next + 1;
    if (!acc_in_tvalid || acc_in_tready) begin
      if (streams_on && acc_in_next < rays_in && !gap_now()) begin
        acc_in_tvalid <= 1'b1;
        acc_in_tdata  <= ray_in_beat[acc_in_next][127:0];
        acc_in_tlast  <= ray_in_beat[acc_in_next][128];
      end else begin
        acc_in_tvalid <= 1'b0;
      end
    end
  end

  function automatic void check_acc_out();
    logic [131:0] expected;
    int           b;
    int           beat;
    int           ray;
    if (acc_out_next >= rays_out) begin
      report_error("acc_out beat beyond the expected stream");
      return;
    end
    expected = ray_out_beat[acc_out_next];
    b        = acc_out_next / BRICK_BEATS;
    beat     = acc_out_next % BRICK_BEATS;
    if (beat == 0)
      first_out[b] = cycle;
    if ({acc_out_tuser, acc_out_tlast} != expected[129:128])
      report_error($sformatf("brick %0d beat %0d: tuser %0b tlast %0b, expected %0b %0b", b, beat,
                             acc_out_tuser, acc_out_tlast, expected[129], expected[128]));
    for (int half = 0; half < 2; half++) begin
      ray = 2 * beat + half;
      if (acc_out_tdata[64 * half +: 64] !== expected[64 * half +: 64])
        report_error($sformatf("brick %0d ray (%0d, %0d): 0x%013h, expected 0x%013h", b, ray % RAY_COLUMNS,
                               ray / RAY_COLUMNS, acc_out_tdata[64 * half +: 64], expected[64 * half +: 64]));
    end
    beats_compared++;
    acc_out_next++;
  endfunction

  always @(posedge clk)
    if (acc_out_tvalid && acc_out_tready)
      check_acc_out();

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int edges;
    @(posedge reg_clk);
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    edges = 0;
    do begin
      @(posedge reg_clk);
      if (++edges > ACK_TIMEOUT)
        abort_run($sformatf("no cfg_ack for the access to 0x%02h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      if (++edges > ACK_TIMEOUT)
        abort_run($sformatf("cfg_ack stuck after the access to 0x%02h", address));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic push_brick(int b);
    logic [31:0] status;
    do
      read_register(STATUS, status);
    while (!status[0]);
    write_register(WINDOW, brick_word[b][95:64]);
    write_register(SLAB, brick_word[b][63:32]);
    write_register(PUSH, brick_word[b][31:0]);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin : main
    logic [31:0] status;
    logic [31:0] count;
    int          latency;

    cfg_req        = 1'b0;
    cfg_write      = 1'b0;
    cfg_addr       = 8'h0;
    cfg_wdata      = 32'h0;
    voxel_tvalid   = 1'b0;
    voxel_tdata    = 64'h0;
    voxel_tlast    = 1'b0;
    acc_in_tvalid  = 1'b0;
    acc_in_tdata   = 128'h0;
    acc_in_tlast   = 1'b0;
    acc_out_tready = 1'b1;

    void'($value$plusargs("cases=%s", cases));
    load_case();
    plan_latency();

    // power-on reset
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #40.3;
    reg_rst_n = 1'b1;
    #2.9;
    rst_n     = 1'b1;
    repeat (6) @(posedge reg_clk);

    // the set-up leaves the discard of the reset
    write_register(CTRL, 32'h2);
    for (int k = 0; k < writes; k++)
      write_register(register_write[k][39:32], register_write[k][31:0]);
    streams_on = 1'b1;
    for (int b = 0; b < bricks; b++)
      push_brick(b);
    wait (acc_out_next == rays_out);
    repeat (50) @(posedge clk);

    // streams and status at the end
    if (voxel_next != voxels || acc_in_next != rays_in)
      report_error($sformatf("%0d of %0d voxel beats and %0d of %0d acc_in beats taken", voxel_next, voxels,
                             acc_in_next, rays_in));
    if (2 * paired_accepts < voxels)
      report_error($sformatf("%0d of %0d voxel beats taken in the cycle after the previous one, expected half or more",
                             paired_accepts, voxels));
    for (int b = 0; b < bricks; b++) begin
      latency = int'(first_out[b] - latency_accept[b]);
      if (latency != latency_offset[b])
        report_error($sformatf("brick %0d: first acc_out beat %0d cycles after its last composited beam, expected %0d",
                               b, latency, latency_offset[b]));
    end
    read_register(STATUS, status);
    read_register(BRICK_COUNT, count);
    if (status[9:4] != 6'b000100 || status[3:0] != 4'b0001 || status[31:24] != brick_word[bricks - 1][7:0])
      report_error($sformatf("STATUS 0x%08h at the end, expected idle, no error flags and the last sequence", status));
    if (count != bricks)
      report_error($sformatf("BRICK_COUNT %0d, expected %0d", count, bricks));
    finish_run();
  end

endmodule
