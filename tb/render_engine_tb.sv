// ---------------------------------------------------------------------------
// render_engine_tb.sv  Self-checking top-level testbench of render_engine
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module render_engine_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int     LANES        = 2;
  localparam int     RAY_COLUMNS  = 8 * LANES;
  localparam int     ROW_BEAMS    = RAY_COLUMNS / 4;
  localparam int     SLICE_BEAMS  = 16 * ROW_BEAMS;
  localparam int     BRICK_BEATS  = RAY_COLUMNS * 16 / 2;
  localparam int     LATENCY      = 22;
  localparam int     DRAIN_START  = 4;
  localparam int     SWAP_GRACE   = 16;
  localparam int     MAX_ERRORS   = 20;
  localparam int     ACK_TIMEOUT  = 400;
  localparam real    REG_HALF_NS  = 5.007;
  localparam real    REG_PHASE_NS = 2.718;

  localparam int     MAX_VOXELS   = 1 << 18;
  localparam int     MAX_RAYS     = 1 << 14;
  localparam int     MAX_BRICKS   = 96;
  localparam int     MAX_WRITES   = 512;
  localparam int     MAX_CASES    = 24;
  localparam longint NEVER        = 64'h3fff_ffff_ffff_ffff;

  localparam int     VOXEL_STREAM   = 0;
  localparam int     ACC_IN_STREAM  = 1;
  localparam int     ACC_OUT_STREAM = 2;

  // register map
  localparam logic [7:0] CTRL        = 8'h00;
  localparam logic [7:0] STATUS      = 8'h01;
  localparam logic [7:0] IRQ_ENABLE  = 8'h02;
  localparam logic [7:0] BRICK_COUNT = 8'h03;
  localparam logic [7:0] SHEAR       = 8'h04;
  localparam logic [7:0] SAMPLE      = 8'h05;
  localparam logic [7:0] RAMP        = 8'h06;
  localparam logic [7:0] WINDOW      = 8'h08;
  localparam logic [7:0] SLAB        = 8'h09;
  localparam logic [7:0] PUSH        = 8'h0A;
  localparam logic [7:0] KNOT_FIRST  = 8'h10;
  localparam logic [7:0] KNOT_LAST   = 8'h20;

  // STATUS fields
  localparam int SLOT_FREE    = 0;
  localparam int BUSY         = 1;
  localparam int VOXEL_ERROR  = 4;
  localparam int ACC_IN_ERROR = 5;
  localparam int CORE_RESET   = 6;
  localparam int PUSH_FULL    = 7;
  localparam int PUSH_REPEAT  = 8;
  localparam int DISCARD      = 9;

  // CTRL fields
  localparam logic [31:0] CTRL_RUN    = 32'h1;
  localparam logic [31:0] CTRL_RESUME = 32'h2;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         core_reset;
  logic         reg_reset;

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

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  render_engine dut (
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real    clk_period   = 1.0;
  longint cycle        = 0;
  longint run_start    = 0;
  longint watchdog     = 400000;
  bit     armed        = 1'b0;

  // reg_clk runs 0.14% slow of 10 ns, so its phase against clk drifts
  // through every value instead of repeating one alignment. Both clocks stop
  // between passes and start again together, so that every pass sees the
  // same phases.
  bit clocks_running = 1'b0;

  initial forever begin
    wait (clocks_running);
    clk = 1'b0;
    #0.25;
    while (clocks_running)
      #(clk_period / 2.0) clk = ~clk;
    clk = 1'b0;
  end

  initial forever begin
    wait (clocks_running);
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    while (clocks_running)
      #(REG_HALF_NS) reg_clk = ~reg_clk;
    reg_clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Run state and error reporting
  // ---------------------------------------------------------------------------
  string  test_name       = "workload";
  bit     recovery_checks = 1'b0;
  string  cases_root      = "tests/cases";
  int     bench_errors    = 0;
  longint beats_compared  = 0;
  longint beats_checked   = 0;
  bit     finished        = 1'b0;

  int     voxel_protocol_errors;
  int     acc_in_protocol_errors;
  int     acc_out_protocol_errors;
  int     register_protocol_errors;
  int     acknowledges;
  int     reset_timing_errors [5];

  logic   core_window;
  logic   reg_window;
  logic   core_reg_window;

  function automatic int error_total();
    return bench_errors + voxel_protocol_errors + acc_in_protocol_errors + acc_out_protocol_errors
           + register_protocol_errors + reset_timing_errors.sum();
  endfunction

  // Passes
  // A run with resets is simulated once in full and then once more for each
  // reset, from the power-on reset of its episode up to that reset, which the
  // rehearsal asserts on the bench's side alone. Every pass starts the clocks
  // from the same phases, so the rehearsal repeats the run cycle for cycle and
  // shows what the ports do without the reset.
  localparam int SCOUT_PASS     = 0;
  localparam int FULL_PASS      = 1;
  localparam int REHEARSAL_PASS = 2;

  // A run of several episodes starts each from its own power-on reset, so
  // that a rehearsal replays only the episode of its reset.
  int      episode         = 0;
  int      pass_number     = 0;
  int      pass_kind       = FULL_PASS;
  int      rehearsed_reset = -1;
  bit      pass_ended      = 1'b0;
  bit      judged          = 1'b0;
  bit      quiet           = 1'b0;
  realtime pass_origin     = 0.0;

  // Figures of the full passes, which the rehearsals leave alone
  bit      full_done       = 1'b0;
  int      full_bricks     = 0;
  longint  full_checked    = 0;
  longint  full_compared   = 0;
  int      full_abandoned  = 0;
  longint  full_cycles     = 0;

  function automatic void add_full_figures();
    full_bricks    += brick_total;
    full_checked   += beats_checked;
    full_compared  += beats_compared;
    full_abandoned += abandoned_beats;
    full_cycles    += cycle - run_start;
  endfunction

  function automatic void note(string message);
    if (!quiet)
      $display("%s", message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (!full_done && pass_kind == FULL_PASS)
      add_full_figures();
    $display("RUN %s: %0d bricks, %0d acc_out beats checked, %0d compared bit for bit, %0d errors, %0d cycles",
             test_name, full_bricks, full_checked, full_compared, error_total(), full_cycles);
    if (full_abandoned > 0)
      $display("%0d acc_out beats of abandoned bricks", full_abandoned);
    $display("FIGURE cycles %0d", full_cycles);
    if (error_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_total());
    $finish;
  endfunction

  // The run ends at the next clk edge after too many errors or a fatal one,
  // so that the error path stays small at its many call sites.
  bit aborting = 1'b0;

  // A rehearsal judges nothing after its own assertion, which leaves the
  // block running where the bench expects it in reset.
  bit unjudged = 1'b0;

  function automatic void report_error(string message);
    if (unjudged)
      return;
    bench_errors++;
    $display("ERROR [%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void abort_run(string message);
    if (unjudged)
      return;
    report_error(message);
    aborting = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (aborting || error_total() >= MAX_ERRORS)
      finish_run();
    if (cycle - run_start > watchdog) begin
      report_error($sformatf("watchdog: the run took more than %0d cycles", watchdog));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Random gaps
  // ---------------------------------------------------------------------------
  localparam int RESET_DRAW = 3;

  int unsigned random_state [4];
  int unsigned gap_percent  [4];
  int unsigned gap_left     [4];

  function automatic int unsigned draw(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  // Gaps run from 1 to 24 cycles, so some exceed the eight cycles of one row of beams.
  function automatic bit gap_now(int stream);
    if (gap_left[stream] > 0) begin
      gap_left[stream]--;
      return 1'b1;
    end
    if (gap_percent[stream] == 0)
      return 1'b0;
    if (draw(stream) % 100 < gap_percent[stream]) begin
      gap_left[stream] = draw(stream) % 24;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario: cases, bricks and the three streams
  // ---------------------------------------------------------------------------
  logic [31:0]  case_sizes       [8];
  logic [39:0]  register_write   [MAX_WRITES];
  int           write_total      = 0;
  int           case_total       = 0;
  string        case_name        [MAX_CASES];
  int           case_write_first [MAX_CASES];
  int           case_write_count [MAX_CASES];
  bit           case_negative_u  [MAX_CASES];
  bit           case_negative_v  [MAX_CASES];

  logic [67:0]  voxel_beat       [MAX_VOXELS];
  int           voxel_brick      [MAX_VOXELS];
  int           voxel_total      = 0;
  logic [131:0] ray_in_beat      [MAX_RAYS];
  int           ray_in_brick     [MAX_RAYS];
  int           ray_in_total     = 0;
  logic [131:0] ray_out_beat     [MAX_RAYS];
  int           ray_out_brick    [MAX_RAYS];
  int           ray_out_total    = 0;

  logic [95:0]  brick_descriptor     [MAX_BRICKS];
  int           brick_total          = 0;
  int           brick_case           [MAX_BRICKS];
  int           brick_depth          [MAX_BRICKS];
  bit           brick_load           [MAX_BRICKS];
  bit           brick_final          [MAX_BRICKS];
  bit           brick_abandoned      [MAX_BRICKS];
  int           brick_error_voxel    [MAX_BRICKS];
  int           brick_error_acc_in   [MAX_BRICKS];
  int           brick_voxel_first    [MAX_BRICKS];
  int           brick_voxel_count    [MAX_BRICKS];
  int           brick_load_beat      [MAX_BRICKS];
  int           brick_latency_beat   [MAX_BRICKS];
  int           brick_latency        [MAX_BRICKS];
  int           brick_composited     [MAX_BRICKS];
  int           brick_in_first       [MAX_BRICKS];
  int           brick_in_count       [MAX_BRICKS];
  int           brick_out_first      [MAX_BRICKS];
  int           brick_sequence       [MAX_BRICKS];
  int           brick_stalls         [MAX_BRICKS];
  longint       brick_push_start     [MAX_BRICKS];
  longint       brick_push_ack       [MAX_BRICKS];
  longint       brick_last_accept    [MAX_BRICKS];
  longint       brick_latency_accept [MAX_BRICKS];
  longint       brick_in_done        [MAX_BRICKS];
  longint       brick_first_out      [MAX_BRICKS];
  longint       brick_out_done       [MAX_BRICKS];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string case_file(string name, string file);
    string path;
    path = {cases_root, "/", name, "/", file};
    if (!file_exists(path))
      abort_run({"missing case file ", path});
    return path;
  endfunction

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------
  // Every file is read behind a sentinel, so a file with more or fewer lines
  // than sizes.hex announces fails the run instead of leaving stale entries.
  string plan      [MAX_CASES];
  int    plan_total = 0;

  function automatic void plan_case(string name);
    plan[plan_total] = name;
    plan_total++;
  endfunction

  task automatic append_case(string name);
    int c;
    int writes;
    int bricks;
    int voxels;
    int rays_in;
    int rays_out;
    int brick_first;
    int voxel_at;
    int in_at;
    int out_at;
    logic [31:0] window;
    logic [31:0] slab;
    logic [31:0] push;
    int u_lo;
    int u_hi;
    int v_lo;
    int v_hi;
    int u_first;
    int v_first;

    if (case_total == MAX_CASES) begin
      abort_run("too many cases in one run");
      return;
    end
    c = case_total;
    case_total++;
    case_name[c] = name;

    for (int i = 0; i < 8; i++)
      case_sizes[i] = '1;
    $readmemh(case_file(name, "sizes.hex"), case_sizes);
    for (int i = 0; i < 5; i++)
      if (case_sizes[i] === '1) begin
        abort_run({"sizes.hex of case ", name, " has fewer than five lines"});
        return;
      end
    if (case_sizes[5] !== '1) begin
      abort_run({"sizes.hex of case ", name, " has more than five lines"});
      return;
    end

    writes   = case_sizes[0];
    bricks   = case_sizes[1];
    voxels   = case_sizes[2];
    rays_in  = case_sizes[3];
    rays_out = case_sizes[4];
    if (write_total + writes >= MAX_WRITES || brick_total + bricks > MAX_BRICKS || voxel_total + voxels >= MAX_VOXELS
        || ray_in_total + rays_in >= MAX_RAYS || ray_out_total + rays_out >= MAX_RAYS)
      abort_run({"case ", name, " does not fit the bench's arrays"});
    if (bricks == 0 || writes == 0)
      abort_run({"case ", name, " has no bricks or no register writes"});
    if (aborting)
      return;

    // registers
    for (int i = write_total; i <= write_total + writes; i++)
      register_write[i] = '1;
    $readmemh(case_file(name, "registers.hex"), register_write, write_total);
    for (int i = write_total; i < write_total + writes; i++)
      if (register_write[i] === '1) begin
        abort_run({"registers.hex of case ", name, " is shorter than sizes.hex says"});
        break;
      end
    if (register_write[write_total + writes] !== '1)
      abort_run({"registers.hex of case ", name, " is longer than sizes.hex says"});
    if (register_write[write_total + writes - 1] !== {CTRL, 32'h1})
      abort_run({"registers.hex of case ", name, " does not end with CTRL.run set"});
    case_write_first[c] = write_total;
    case_write_count[c] = writes;
    case_negative_u[c]  = 1'b0;
    case_negative_v[c]  = 1'b0;
    for (int i = write_total; i < write_total + writes; i++)
      if (register_write[i][39:32] == SHEAR) begin
        case_negative_u[c] = register_write[i][9];
        case_negative_v[c] = register_write[i][25];
      end
    write_total += writes;

    // bricks
    for (int i = brick_total; i <= brick_total + bricks && i < MAX_BRICKS; i++)
      brick_descriptor[i] = '1;
    $readmemh(case_file(name, "bricks.hex"), brick_descriptor, brick_total);
    for (int i = brick_total; i < brick_total + bricks; i++)
      if (brick_descriptor[i] === '1) begin
        abort_run({"bricks.hex of case ", name, " is shorter than sizes.hex says"});
        break;
      end
    if (brick_total + bricks < MAX_BRICKS && brick_descriptor[brick_total + bricks] !== '1)
      abort_run({"bricks.hex of case ", name, " is longer than sizes.hex says"});

    // voxel beats
    for (int i = voxel_total; i <= voxel_total + voxels; i++)
      voxel_beat[i] = '1;
    $readmemh(case_file(name, "voxels.hex"), voxel_beat, voxel_total);
    for (int i = voxel_total; i < voxel_total + voxels; i++)
      if (voxel_beat[i][67:65] != 3'b000) begin
        abort_run({"voxels.hex of case ", name, " is shorter than sizes.hex says"});
        break;
      end
    if (voxel_beat[voxel_total + voxels][67:65] != 3'b111)
      abort_run({"voxels.hex of case ", name, " is longer than sizes.hex says"});

    // accumulator beats
    for (int i = ray_in_total; i <= ray_in_total + rays_in; i++)
      ray_in_beat[i] = '1;
    if (rays_in > 0)
      $readmemh(case_file(name, "rays_in.hex"), ray_in_beat, ray_in_total);
    for (int i = ray_in_total; i < ray_in_total + rays_in; i++)
      if (ray_in_beat[i][131:129] != 3'b000) begin
        abort_run({"rays_in.hex of case ", name, " is shorter than sizes.hex says"});
        break;
      end
    if (ray_in_beat[ray_in_total + rays_in][131:129] != 3'b111)
      abort_run({"rays_in.hex of case ", name, " is longer than sizes.hex says"});

    for (int i = ray_out_total; i <= ray_out_total + rays_out; i++)
      ray_out_beat[i] = '1;
    $readmemh(case_file(name, "rays_out.hex"), ray_out_beat, ray_out_total);
    for (int i = ray_out_total; i < ray_out_total + rays_out; i++)
      if (ray_out_beat[i][131:130] != 2'b00) begin
        abort_run({"rays_out.hex of case ", name, " is shorter than sizes.hex says"});
        break;
      end
    if (ray_out_beat[ray_out_total + rays_out][131:130] != 2'b11)
      abort_run({"rays_out.hex of case ", name, " is longer than sizes.hex says"});

    if (aborting)
      return;

    // brick bookkeeping and framing of the files
    // A negative shear moves the composited window by one along its axis.
    brick_first = brick_total;
    voxel_at    = voxel_total;
    in_at       = ray_in_total;
    out_at      = ray_out_total;
    u_first     = case_negative_u[c] ? 3 : 2;
    v_first     = case_negative_v[c] ? 3 : 2;
    for (int b = brick_first; b < brick_first + bricks; b++) begin
      window = brick_descriptor[b][95:64];
      slab   = brick_descriptor[b][63:32];
      push   = brick_descriptor[b][31:0];
      u_lo   = int'(window[4:0]);
      u_hi   = int'(window[12:8]);
      v_lo   = int'(window[19:16]);
      v_hi   = int'(window[27:24]);
      if (u_lo < u_first || u_hi > RAY_COLUMNS - 5 + u_first || u_lo > u_hi || v_lo < v_first || v_hi > 11 + v_first
          || v_lo > v_hi)
      begin
        abort_run($sformatf("case %s brick %0d has an illegal window 0x%08h", name, b - brick_first, window));
        return;
      end

      brick_case[b]         = c;
      brick_depth[b]        = int'(slab[7:0]);
      brick_load[b]         = push[8];
      brick_final[b]        = push[9];
      brick_abandoned[b]    = 1'b0;
      brick_error_voxel[b]  = -1;
      brick_error_acc_in[b] = -1;
      brick_voxel_first[b]  = voxel_at;
      brick_voxel_count[b]  = (brick_depth[b] + 3) * SLICE_BEAMS;
      brick_load_beat[b]    = voxel_at + 3 * SLICE_BEAMS - int'(brick_depth[b] == 0);
      brick_latency_beat[b] = voxel_at + (brick_depth[b] + 2) * SLICE_BEAMS + v_hi * ROW_BEAMS + u_hi / 4;
      brick_latency[b]      = LATENCY + (u_hi % 4) / LANES;
      if (brick_depth[b] == 0) begin
        brick_latency_beat[b] = brick_load_beat[b];
        brick_latency[b]      = LATENCY + 3 / LANES;
      end
      brick_composited[b]   = (u_hi - u_lo + 1) * (v_hi - v_lo + 1) * brick_depth[b];
      brick_sequence[b]     = 0;
      brick_stalls[b]       = 0;
      brick_push_start[b]     = NEVER;
      brick_push_ack[b]       = NEVER;
      brick_last_accept[b]    = NEVER;
      brick_latency_accept[b] = NEVER;
      brick_in_done[b]        = NEVER;
      brick_first_out[b]      = NEVER;
      brick_out_done[b]       = NEVER;

      for (int k = 0; k < brick_voxel_count[b]; k++) begin
        if (voxel_at + k >= voxel_total + voxels) begin
          abort_run({"voxels.hex of case ", name, " holds fewer beats than its bricks need"});
          return;
        end
        voxel_brick[voxel_at + k] = b;
        if (voxel_beat[voxel_at + k][64] != (k % SLICE_BEAMS == SLICE_BEAMS - 1)) begin
          abort_run($sformatf("voxels.hex of case %s: tlast misplaced at beat %0d", name, voxel_at + k - voxel_total));
          return;
        end
      end
      voxel_at += brick_voxel_count[b];

      if (brick_load[b]) begin
        brick_in_first[b] = in_at;
        brick_in_count[b] = BRICK_BEATS;
        for (int k = 0; k < BRICK_BEATS; k++) begin
          ray_in_brick[in_at + k] = b;
          if (ray_in_beat[in_at + k][128] != (k == BRICK_BEATS - 1)) begin
            abort_run($sformatf("rays_in.hex of case %s: tlast misplaced at beat %0d", name, in_at + k - ray_in_total));
            return;
          end
        end
        in_at += BRICK_BEATS;
      end else begin
        brick_in_first[b] = -1;
        brick_in_count[b] = 0;
      end

      brick_out_first[b] = out_at;
      for (int k = 0; k < BRICK_BEATS; k++) begin
        ray_out_brick[out_at + k] = b;
        if (ray_out_beat[out_at + k][128] != (k == BRICK_BEATS - 1) || ray_out_beat[out_at + k][129] != brick_final[b]) begin
          abort_run($sformatf("rays_out.hex of case %s: tlast or tuser wrong at beat %0d", name, out_at + k - ray_out_total));
          return;
        end
      end
      out_at += BRICK_BEATS;
    end

    if (voxel_at != voxel_total + voxels || in_at != ray_in_total + rays_in || out_at != ray_out_total + rays_out)
      abort_run({"the beat counts of case ", name, " do not match its bricks"});
    brick_total   += bricks;
    voxel_total   += voxels;
    ray_in_total  += rays_in;
    ray_out_total += rays_out;
    note($sformatf("case %s: %0d register writes, %0d bricks, %0d voxel beats, %0d acc_in beats, %0d acc_out beats",
                   name, writes, bricks, voxels, rays_in, rays_out));
  endtask

  function automatic bit same_registers(int a, int b);
    if (a < 0 || b < 0 || case_write_count[a] != case_write_count[b])
      return 1'b0;
    for (int k = 0; k < case_write_count[a]; k++)
      if (register_write[case_write_first[a] + k] != register_write[case_write_first[b] + k])
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Framing errors written into the streams of the last brick
  // ---------------------------------------------------------------------------
  // The sources go on sending the rest of the faulty brick, which the engine
  // must drop in discard.

  // tlast on beam 'beam' of slice 'slice'
  function automatic void voxel_tlast_early(int b, int slice, int beam);
    int at;
    at = brick_voxel_first[b] + slice * SLICE_BEAMS + beam;
    voxel_beat[at][64]   = 1'b1;
    brick_error_voxel[b] = at;
  endfunction

  // no tlast on the last beam of slice 'slice'
  function automatic void voxel_tlast_missing(int b, int slice);
    int at;
    at = brick_voxel_first[b] + slice * SLICE_BEAMS + SLICE_BEAMS - 1;
    voxel_beat[at][64]   = 1'b0;
    brick_error_voxel[b] = at;
  endfunction

  // acc_in brick with tlast on beat 'beat'
  function automatic void acc_in_tlast_early(int b, int beat);
    int at;
    at = brick_in_first[b] + beat;
    ray_in_beat[at][128]  = 1'b1;
    brick_error_acc_in[b] = at;
  endfunction

  // acc_in brick without tlast, then 'junk' beats from the neighbor, the last
  // of them with tlast
  function automatic void acc_in_tlast_missing(int b, int junk);
    int at;
    at = brick_in_first[b] + BRICK_BEATS - 1;
    ray_in_beat[at][128] = 1'b0;
    for (int k = 1; k <= junk; k++) begin
      ray_in_beat[at + k]  = {3'b000, k == junk, 64'h0bad_0bad_0bad_0bad, 64'(k)};
      ray_in_brick[at + k] = b;
    end
    ray_in_total         += junk;
    brick_error_acc_in[b] = at;
  endfunction

  // ---------------------------------------------------------------------------
  // Voxel stream
  // ---------------------------------------------------------------------------
  int     voxel_next         = 0;
  int     voxel_stop         = MAX_VOXELS;
  bit     voxel_enable       = 1'b0;
  bit     sources_hold_beats = 1'b0;
  bit     discard_expected   = 1'b0;
  bit     discard_confirmed  = 1'b0;
  longint voxel_accepted     = 0;
  longint first_accept_cycle = NEVER;
  longint last_out_cycle     = NEVER;
  int     epoch_first_brick  = 0;
  int     bricks_drained     = 0;

  // Faulty voxel beat
  // The load point may wait for the swap, which moves the entry to discard by
  // an unknown number of cycles, so a faulty beat there is not timed. It is
  // the first beam of slice 3, or in a brick of depth 0 the beam that ends
  // it, also by an early tlast. Every other faulty beat is issued in the
  // cycle after it is taken.
  longint framing_accept = NEVER;
  bit     framing_ends   = 1'b0;
  int     framing_brick  = 0;

  function automatic void note_voxel_framing(int i, int b);
    if (i == brick_load_beat[b] || (brick_depth[b] == 0 && i >= brick_voxel_first[b] + 2 * SLICE_BEAMS))
      return;
    framing_accept = cycle;
    framing_brick  = b;
    framing_ends   = i >= brick_voxel_first[b] + (brick_depth[b] + 2) * SLICE_BEAMS
                  && (b + 1 >= brick_total || brick_push_start[b + 1] == NEVER);
  endfunction

  // A two-lane beam is two lane steps, so outside discard no beam is taken
  // in the cycle after another.
  longint previous_accept = NEVER;

  function automatic void note_voxel_accept(int i);
    int b;
    b = voxel_brick[i];
    if (brick_push_start[b] == NEVER)
      report_error($sformatf("voxel beat %0d of brick %0d was taken before the brick was pushed",
                             i - brick_voxel_first[b], b));
    if (LANES == 2 && !discard_expected && cycle == previous_accept + 1)
      report_error($sformatf("voxel beat %0d of brick %0d taken in the cycle after the previous beat",
                             i - brick_voxel_first[b], b));
    previous_accept = cycle;
    if (i == brick_voxel_first[b] + brick_voxel_count[b] - 1)
      brick_last_accept[b] = cycle;
    if (i == brick_latency_beat[b])
      brick_latency_accept[b] = cycle;
    if (i == brick_error_voxel[b]) begin
      discard_expected = 1'b1;
      note_voxel_framing(i, b);
    end
    if (first_accept_cycle == NEVER)
      first_accept_cycle = cycle;
    voxel_accepted++;
  endfunction

  // The fabric drops its beat at a core reset, unless it is told to hold it
  // and go on with the brick.
  always @(posedge clk) begin
    if ((core_reset || core_window) && !sources_hold_beats) begin
      voxel_tvalid <= 1'b0;
    end else begin
      if (voxel_tvalid && voxel_tready) begin
        note_voxel_accept(voxel_next);
        voxel_next = voxel_next + 1;
      end
      if (!voxel_tvalid || voxel_tready) begin
        if (voxel_enable && voxel_next < voxel_total && voxel_next < voxel_stop && !gap_now(VOXEL_STREAM)) begin
          voxel_tvalid <= 1'b1;
          voxel_tdata  <= voxel_beat[voxel_next][63:0];
          voxel_tlast  <= voxel_beat[voxel_next][64];
        end else begin
          voxel_tvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator input stream
  // ---------------------------------------------------------------------------
  int acc_in_next   = 0;
  int acc_in_stop   = MAX_RAYS;
  bit acc_in_enable = 1'b0;

  function automatic void note_acc_in_accept(int i);
    int b;
    b = ray_in_brick[i];
    if (brick_push_start[b] == NEVER)
      report_error($sformatf("acc_in beat %0d of brick %0d was taken before the brick was pushed",
                             i - brick_in_first[b], b));
    if (i == brick_in_first[b] + brick_in_count[b] - 1)
      brick_in_done[b] = cycle;
    if (i == brick_error_acc_in[b])
      discard_expected = 1'b1;
  endfunction

  // acc_in_tready stays low while no pushed brick waits for a load, except in discard
  bit acc_in_valid_seen = 1'b0;

  always @(posedge clk)
    if (armed && !core_reset && !core_window && !discard_expected && acc_in_tready
        && (acc_in_next >= ray_in_total || brick_push_start[ray_in_brick[acc_in_next]] == NEVER))
      report_error("acc_in_tready high with no load pending");

  always @(posedge clk)
    if (armed && acc_in_tvalid)
      acc_in_valid_seen = 1'b1;

  always @(posedge clk) begin
    if ((core_reset || core_window) && !sources_hold_beats) begin
      acc_in_tvalid <= 1'b0;
    end else begin
      if (acc_in_tvalid && acc_in_tready) begin
        note_acc_in_accept(acc_in_next);
        acc_in_next = acc_in_next + 1;
      end
      if (!acc_in_tvalid || acc_in_tready) begin
        if (acc_in_enable && acc_in_next < ray_in_total && acc_in_next < acc_in_stop && !gap_now(ACC_IN_STREAM)) begin
          acc_in_tvalid <= 1'b1;
          acc_in_tdata  <= ray_in_beat[acc_in_next][127:0];
          acc_in_tlast  <= ray_in_beat[acc_in_next][128];
        end else begin
          acc_in_tvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator output stream
  // ---------------------------------------------------------------------------
  int acc_out_next     = 0;
  int acc_out_in_brick = 0;
  int abandoned_beats  = 0;

  always @(posedge clk)
    acc_out_tready <= !gap_now(ACC_OUT_STREAM);

  function automatic string ray_name(int beat, int half);
    int ray;
    ray = 2 * beat + half;
    return $sformatf("ray (%0d, %0d)", ray % RAY_COLUMNS, ray / RAY_COLUMNS);
  endfunction

  function automatic void note_acc_out_beat();
    logic [131:0] expected;
    int           b;
    int           beat;

    if (acc_out_tlast != (acc_out_in_brick == BRICK_BEATS - 1))
      report_error($sformatf("acc_out framing: tlast %0b on beat %0d of a brick", acc_out_tlast, acc_out_in_brick));
    acc_out_in_brick = acc_out_in_brick == BRICK_BEATS - 1 ? 0 : acc_out_in_brick + 1;

    if (acc_out_next >= ray_out_total) begin
      report_error("acc_out beat beyond the expected stream");
      return;
    end
    b        = ray_out_brick[acc_out_next];
    beat     = acc_out_next - brick_out_first[b];
    expected = ray_out_beat[acc_out_next];
    if (brick_push_start[b] == NEVER)
      report_error($sformatf("acc_out beat %0d of brick %0d, which was never pushed", beat, b));
    if (brick_abandoned[b]) begin
      if (beat == 0)
        report_error($sformatf("acc_out carries brick %0d, which was abandoned", b));
      abandoned_beats++;
      acc_out_next++;
      return;
    end
    if (acc_out_tlast != expected[128] || acc_out_tuser != expected[129])
      report_error($sformatf("brick %0d beat %0d: tlast %0b tuser %0b, expected %0b %0b",
                             b, beat, acc_out_tlast, acc_out_tuser, expected[128], expected[129]));
    for (int half = 0; half < 2; half++)
      if (acc_out_tdata[64 * half +: 64] != expected[64 * half +: 64])
        report_error($sformatf("brick %0d beat %0d %s: 0x%013h, expected 0x%013h", b, beat, ray_name(beat, half),
                               acc_out_tdata[64 * half +: 64], expected[64 * half +: 64]));
    beats_compared++;
    beats_checked++;

    if (beat == 0)
      brick_first_out[b] = cycle;
    if (beat == BRICK_BEATS - 1) begin
      brick_out_done[b] = cycle;
      bricks_drained++;
    end
    last_out_cycle = cycle;
    acc_out_next++;
  endfunction

  // Beats that a reset cuts short are not judged
  always @(posedge clk) begin
    if (core_reset || core_window)
      acc_out_in_brick = 0;
    else if (armed && acc_out_tvalid && acc_out_tready)
      note_acc_out_beat();
  end

  // ---------------------------------------------------------------------------
  // Voxel stalls
  // ---------------------------------------------------------------------------
  // voxel_tready may be low only with no brick running, or at the load point
  // while the swap with the neighbours is unfinished. The grace covers the
  // few cycles from the last swap beat to the ray RAM write.
  bit check_stalls = 1'b0;

  function automatic bit swap_pending(int b);
    longint ready;
    ready = 0;
    if (b != epoch_first_brick) begin
      if (brick_out_done[b - 1] == NEVER)
        return 1'b1;
      ready = brick_out_done[b - 1];
    end
    if (brick_load[b]) begin
      if (brick_in_done[b] == NEVER)
        return 1'b1;
      if (brick_in_done[b] > ready)
        ready = brick_in_done[b];
    end
    return cycle <= ready + longint'(SWAP_GRACE);
  endfunction

  function automatic void check_voxel_stall();
    int b;
    int position;
    if (voxel_next >= voxel_total)
      return;
    b        = voxel_brick[voxel_next];
    position = voxel_next - brick_voxel_first[b];
    if (brick_abandoned[b])
      return;
    if (position == 0) begin
      if (b != epoch_first_brick && brick_push_ack[b] < brick_last_accept[b - 1])
        report_error($sformatf("voxel_tready low between brick %0d and brick %0d, which was already queued", b - 1, b));
    end else if (voxel_next == brick_load_beat[b]) begin
      if (swap_pending(b))
        brick_stalls[b]++;
      else
        report_error($sformatf("voxel_tready low at the load point of brick %0d after its swap had finished", b));
    end else begin
      report_error($sformatf("voxel_tready low in brick %0d at beam %0d", b, position));
    end
  endfunction

  // With two lanes voxel_tready is high at most every other cycle, so a low
  // cycle is a stall only after another low one.
  logic ready_before = 1'b0;

  always @(posedge clk) begin
    if (armed && check_stalls && !core_reset && !core_window && !voxel_tready && (LANES == 4 || !ready_before))
      check_voxel_stall();
    ready_before <= voxel_tready;
  end

  // ---------------------------------------------------------------------------
  // Discard
  // ---------------------------------------------------------------------------
  // Once STATUS.discard has been read as set, both readies stay high until the
  // host writes CTRL.resume. Only the first miss of each discard is reported.
  bit discard_reported = 1'b0;

  always @(posedge clk)
    if (armed && discard_confirmed && !core_window && !discard_reported && (!voxel_tready || !acc_in_tready)) begin
      report_error($sformatf("in discard: voxel_tready %0b acc_in_tready %0b, expected both high",
                             voxel_tready, acc_in_tready));
      discard_reported = 1'b1;
    end

  // Readies around a voxel framing error
  // The faulty beat is taken at edge E and the engine enters discard at E + 1.
  // No brick runs from E + 1, so voxel_tready is low until E + 2, after which
  // both readies are high. A faulty beat in the last slice with no successor
  // queued also ends its brick, so voxel_tready is low from E on.
  always @(posedge clk)
    if (armed && !core_reset && !core_window && framing_accept != NEVER) begin
      if (cycle == framing_accept + 1 && framing_ends && voxel_tready)
        report_error($sformatf("voxel_tready high after the beat that ended brick %0d with no successor queued",
                               framing_brick));
      if (cycle == framing_accept + 2 && voxel_tready)
        report_error($sformatf("voxel_tready high in the cycle of the entry to discard, framing error in brick %0d",
                               framing_brick));
      if (cycle == framing_accept + 3) begin
        if (!voxel_tready || !acc_in_tready)
          report_error($sformatf("%s %0d: voxel_tready %0b acc_in_tready %0b, expected both high",
                                 "edge after the entry to discard, framing error in brick", framing_brick,
                                 voxel_tready, acc_in_tready));
        framing_accept = NEVER;
      end
    end

  // ---------------------------------------------------------------------------
  // Ports during reset
  // ---------------------------------------------------------------------------
  // Each checker holds its window from the assertion to the fourth edge after
  // the release. The core window also stands for a core reset wherever the
  // bench's own streams and monitors must not act. core_reset and reg_reset
  // are the bench's own levels, which follow the pins except in a rehearsal.
  int   reset_index = 0;
  logic rehearsing  = 1'b0;

  reset_port_checker #(.NAME("voxel_tready")) voxel_reset_checker (
    .clk         (clk),
    .rst_n       (!core_reset),
    .armed       (armed),
    .bypass      (test_mode),
    .port        (voxel_tready),
    .pass        (pass_number),
    .reset_index (reset_index),
    .rehearsing  (rehearsing),
    .judged      (judged),
    .errors      (reset_timing_errors[0]),
    .window      (core_window)
  );

  reset_port_checker #(.NAME("acc_in_tready")) acc_in_reset_checker (
    .clk         (clk),
    .rst_n       (!core_reset),
    .armed       (armed),
    .bypass      (test_mode),
    .port        (acc_in_tready),
    .pass        (pass_number),
    .reset_index (reset_index),
    .rehearsing  (rehearsing),
    .judged      (judged),
    .errors      (reset_timing_errors[1]),
    .window      ()
  );

  reset_port_checker #(.NAME("acc_out_tvalid")) acc_out_reset_checker (
    .clk         (clk),
    .rst_n       (!core_reset),
    .armed       (armed),
    .bypass      (test_mode),
    .port        (acc_out_tvalid),
    .pass        (pass_number),
    .reset_index (reset_index),
    .rehearsing  (rehearsing),
    .judged      (judged),
    .errors      (reset_timing_errors[2]),
    .window      ()
  );

  reset_port_checker #(.NAME("cfg_ack")) ack_reset_checker (
    .clk         (reg_clk),
    .rst_n       (!reg_reset),
    .armed       (armed),
    .bypass      (test_mode),
    .port        (cfg_ack),
    .pass        (pass_number),
    .reset_index (reset_index),
    .rehearsing  (rehearsing),
    .judged      (judged),
    .errors      (reset_timing_errors[3]),
    .window      (reg_window)
  );

  // cfg_ack under the core reset, which reaches reg_clk through its own
  // synchronizer. The check of changes at edges is made once, above.
  reset_port_checker #(.NAME("cfg_ack"), .EDGES(1'b0)) ack_core_reset_checker (
    .clk         (reg_clk),
    .rst_n       (!core_reset),
    .armed       (armed),
    .bypass      (test_mode),
    .port        (cfg_ack),
    .pass        (pass_number),
    .reset_index (reset_index),
    .rehearsing  (rehearsing),
    .judged      (judged),
    .errors      (reset_timing_errors[4]),
    .window      (core_reg_window)
  );

  // ---------------------------------------------------------------------------
  // Reset assertion and rehearsal
  // ---------------------------------------------------------------------------
  // Every reset after the power-on reset is numbered in its pass. The full
  // pass keeps a description and a signature of each, and the rehearsal of
  // reset k must meet it at the same time, cycle and beats.
  int    reset_count = 0;
  int    reset_total = 0;
  bit    reset_core      [int];
  string reset_signature [int];

  // The four gated ports over the last 16 clk edges
  logic [63:0] port_history = '0;

  always @(posedge clk)
    port_history <= {port_history[59:0], voxel_tready, acc_in_tready, acc_out_tvalid, cfg_ack};

  function automatic string pass_signature();
    return $sformatf("%0.3f ns into the pass, clk cycle %0d, voxel beat %0d, acc_in beat %0d, acc_out beat %0d, ports %h",
                     $realtime - pass_origin, cycle, voxel_next, acc_in_next, acc_out_next, port_history);
  endfunction

  // The pass ends once both clocks have passed edge 2 and its falling edge
  // after the rehearsed assertion.
  task automatic end_rehearsal(int k, bit core);
    string pin;
    #0.001;
    armed = 1'b0;
    repeat (3) @(posedge reg_clk);
    unjudged = 1'b0;
    if (!ack_reset_checker.has_rehearsal(k) && !core)
      report_error($sformatf("rehearsal of reset %0d recorded no cfg_ack", k));
    if (core && !(voxel_reset_checker.has_rehearsal(k) && acc_in_reset_checker.has_rehearsal(k)
                  && acc_out_reset_checker.has_rehearsal(k) && ack_core_reset_checker.has_rehearsal(k)))
      report_error($sformatf("rehearsal of reset %0d recorded the ports only in part", k));
    pin = core ? "rst_n" : "reg_rst_n";
    $display("rehearsal %0d: the episode again from its power-on reset up to reset %0d, which left %s high, %0d cycles",
             k, k, pin, cycle - run_start);
    pass_ended = 1'b1;
  endtask

  task automatic assert_reset(bit core, string what);
    int k;
    k = reset_count;
    reset_count++;
    reset_index = k;
    rehearsing  = pass_kind == REHEARSAL_PASS && k == rehearsed_reset;
    if (pass_kind == FULL_PASS) begin
      reset_core[k]      = core;
      reset_signature[k] = pass_signature();
      note($sformatf("reset %0d: %s", k, what));
    end else if (rehearsing && (!reset_signature.exists(k) || reset_signature[k] != pass_signature() || reset_core[k] != core)) begin
      abort_run($sformatf("the rehearsal of reset %0d left the run: %s, against %s in the run", k, pass_signature(),
                          reset_signature.exists(k) ? reset_signature[k] : "no such reset"));
    end
    if (core) begin
      core_reset = 1'b1;
      if (!rehearsing)
        rst_n = 1'b0;
    end else begin
      reg_reset = 1'b1;
      if (!rehearsing)
        reg_rst_n = 1'b0;
    end
    if (rehearsing) begin
      unjudged = 1'b1;
      fork
        end_rehearsal(k, core);
      join_none
    end
  endtask

  function automatic void release_reset(bit core);
    if (core) begin
      core_reset = 1'b0;
      rst_n      = 1'b1;
    end else begin
      reg_reset = 1'b0;
      reg_rst_n = 1'b1;
    end
  endfunction

  // Judged once every rehearsal has run
  int high_after_first [5];

  task automatic judge_resets();
    string what;
    for (int p = 0; p < 5; p++)
      high_after_first[p] = 0;
    for (int k = 0; k < reset_total; k++) begin
      what = $sformatf("reset %0d", k);
      if (reset_core[k]) begin
        voxel_reset_checker.judge(k, what);
        acc_in_reset_checker.judge(k, what);
        acc_out_reset_checker.judge(k, what);
        ack_core_reset_checker.judge(k, what);
        $display("reset %0d: %s; %s; %s; %s", k, voxel_reset_checker.describe(k), acc_in_reset_checker.describe(k),
                 acc_out_reset_checker.describe(k), ack_core_reset_checker.describe(k));
        high_after_first[0] += int'(voxel_reset_checker.high_without_reset(k, 1) === 1'b1);
        high_after_first[1] += int'(acc_in_reset_checker.high_without_reset(k, 1) === 1'b1);
        high_after_first[2] += int'(acc_out_reset_checker.high_without_reset(k, 1) === 1'b1);
        high_after_first[4] += int'(ack_core_reset_checker.high_without_reset(k, 1) === 1'b1);
      end else begin
        ack_reset_checker.judge(k, what);
        $display("reset %0d: %s", k, ack_reset_checker.describe(k));
        high_after_first[3] += int'(ack_reset_checker.high_without_reset(k, 1) === 1'b1);
      end
    end
    $display("resets with the port high after edge 1 without the reset: voxel_tready %0d, acc_in_tready %0d, %s %0d, %s",
             high_after_first[0], high_after_first[1], "acc_out_tvalid", high_after_first[2],
             $sformatf("cfg_ack %0d under reg_rst_n and %0d under rst_n", high_after_first[3], high_after_first[4]));
  endtask

  // ---------------------------------------------------------------------------
  // Protocol checkers
  // ---------------------------------------------------------------------------
  axis_protocol_checker #(.WIDTH(65), .NAME("voxel")) voxel_checker (
    .clk     (clk),
    .rst_n   (!core_reset && !core_window),
    .armed   (armed),
    .tvalid  (voxel_tvalid),
    .tready  (voxel_tready),
    .payload ({voxel_tlast, voxel_tdata}),
    .errors  (voxel_protocol_errors)
  );

  axis_protocol_checker #(.WIDTH(129), .NAME("acc_in")) acc_in_checker (
    .clk     (clk),
    .rst_n   (!core_reset && !core_window),
    .armed   (armed),
    .tvalid  (acc_in_tvalid),
    .tready  (acc_in_tready),
    .payload ({acc_in_tlast, acc_in_tdata}),
    .errors  (acc_in_protocol_errors)
  );

  axis_protocol_checker #(.WIDTH(130), .NAME("acc_out")) acc_out_checker (
    .clk     (clk),
    .rst_n   (!core_reset && !core_window),
    .armed   (armed),
    .tvalid  (acc_out_tvalid),
    .tready  (acc_out_tready),
    .payload ({acc_out_tuser, acc_out_tlast, acc_out_tdata}),
    .errors  (acc_out_protocol_errors)
  );

  register_port_checker register_checker (
    .reg_clk      (reg_clk),
    .reg_rst_n    (!reg_reset),
    .rst_n        (!core_reset),
    .reset_window (reg_window || core_reg_window),
    .armed        (armed),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .errors       (register_protocol_errors),
    .acknowledges (acknowledges)
  );

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------
  int          ack_edges     = 0;
  int          ack_edges_min = 0;
  logic        sampled_ack   = 1'b0;
  logic [31:0] sampled_rdata = 32'h0;

  // The host samples the port at the reg_clk edge and drives it 1 ns later,
  // as a registered host would. A task that assigned at the edge itself could
  // be seen by the engine's flops at that same edge.
  localparam real HOST_SKEW_NS = 1.0;

  always @(posedge reg_clk) begin
    sampled_ack   <= cfg_ack;
    sampled_rdata <= cfg_rdata;
  end

  task automatic next_host_cycle();
    @(posedge reg_clk);
    #(HOST_SKEW_NS);
  endtask

  task automatic raise_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    next_host_cycle();
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
  endtask

  task automatic finish_request(input logic [7:0] address, output logic [31:0] read_data);
    int edges;
    edges = 0;
    do begin
      next_host_cycle();
      edges++;
      if (edges > ACK_TIMEOUT)
        abort_run($sformatf("no cfg_ack for the access to 0x%02h", address));
    end while (!sampled_ack);
    read_data = sampled_rdata;
    ack_edges = edges;
    cfg_req   = 1'b0;
    edges = 0;
    do begin
      next_host_cycle();
      edges++;
      if (edges > ACK_TIMEOUT)
        abort_run($sformatf("cfg_ack stuck high after the access to 0x%02h", address));
    end while (sampled_ack);
  endtask

  // One process performs every access, so the handshake code exists once
  bit          host_write    = 1'b0;
  logic [7:0]  host_address  = 8'h0;
  logic [31:0] host_wdata    = 32'h0;
  logic [31:0] host_rdata    = 32'h0;
  int          host_issued   = 0;
  int          host_served   = 0;

  task automatic host_loop();
    forever begin
      wait (host_issued != host_served);
      raise_request(host_write, host_address, host_wdata);
      finish_request(host_address, host_rdata);
      host_served++;
    end
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    host_write   = write;
    host_address = address;
    host_wdata   = data;
    host_issued++;
    wait (host_served == host_issued);
    read_data = host_rdata;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             what, address, data, value, mask));
  endtask

  // The earliest edge at which an acknowledge can reach the host, measured
  // over several reads, places the resets that must fall inside a handshake.
  task automatic calibrate_acknowledge();
    logic [31:0] data;
    ack_edges_min = ACK_TIMEOUT;
    for (int k = 0; k < 6; k++) begin
      read_register(STATUS, data);
      if (ack_edges < ack_edges_min)
        ack_edges_min = ack_edges;
    end
    note($sformatf("register port: cfg_ack seen %0d reg_clk edges after cfg_req at the earliest", ack_edges_min));
    if (ack_edges_min < 3)
      abort_run("cfg_ack returns too soon to place a reset inside the handshake");
  endtask

  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      CTRL:       return 32'h0000_0001;
      IRQ_ENABLE: return 32'h0000_0007;
      SHEAR:      return 32'h03ff_03ff;
      SAMPLE:     return 32'h0fff_00ff;
      RAMP:       return 32'h00ff_ffff;
      WINDOW:     return 32'h0f0f_1f1f;
      SLAB:       return 32'h03ff_ffff;
      default:    return (address >= KNOT_FIRST && address <= KNOT_LAST) ? 32'hffff_ffff : 32'h0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // View registers and brick descriptors
  // ---------------------------------------------------------------------------
  int view_case      = -1;
  int irq_override   = -1;
  int next_sequence  = 1;
  int last_accepted  = 0;

  task automatic write_case_registers(int c);
    logic [39:0] entry;
    for (int k = 0; k < case_write_count[c]; k++) begin
      entry = register_write[case_write_first[c] + k];
      write_register(entry[39:32], entry[31:0]);
    end
    if (irq_override >= 0)
      write_register(IRQ_ENABLE, irq_override);

    for (int k = 0; k < case_write_count[c]; k++) begin
      entry = register_write[case_write_first[c] + k];
      if (entry[39:32] == IRQ_ENABLE && irq_override >= 0)
        entry[31:0] = irq_override;
      expect_register(entry[39:32], field_mask(entry[39:32]), entry[31:0], {"read back of case ", case_name[c]});
    end
    view_case = c;
  endtask

  task automatic wait_for_slot();
    logic [31:0] status;
    forever begin
      read_register(STATUS, status);
      if (status[SLOT_FREE])
        return;
      for (int k = 0; k < 32 && !cfg_irq; k++)
        @(posedge reg_clk);
    end
  endtask

  function automatic logic [31:0] push_word(int b);
    brick_sequence[b] = next_sequence;
    return {brick_descriptor[b][31:8], 8'(next_sequence)};
  endfunction

  function automatic void advance_sequence();
    next_sequence = next_sequence == 255 ? 1 : next_sequence + 1;
  endfunction

  task automatic write_descriptor(int b);
    write_register(WINDOW, brick_descriptor[b][95:64]);
    write_register(SLAB, brick_descriptor[b][63:32]);
  endtask

  task automatic push_brick(int b);
    logic [31:0] push;
    logic [31:0] status;
    write_descriptor(b);
    push = push_word(b);
    brick_push_start[b] = cycle;
    write_register(PUSH, push);
    brick_push_ack[b] = cycle;
    read_register(STATUS, status);
    if (status[23:16] != push[7:0] || status[PUSH_FULL] || status[PUSH_REPEAT])
      report_error($sformatf("push of brick %0d (sequence %0d) refused, STATUS 0x%08h", b, push[7:0], status));
    last_accepted = int'(push[7:0]);
    advance_sequence();
  endtask

  task automatic wait_for_drain(int b);
    wait (acc_out_next >= brick_out_first[b] + BRICK_BEATS);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int k = 0; k < 200; k++) begin
      read_register(STATUS, status);
      if (!status[BUSY] && status[3:2] == 2'd0)
        return;
    end
    abort_run($sformatf("the engine stays busy, STATUS 0x%08h", status));
  endtask

  // Bricks from 'first' up to 'last' are pushed as slots free up; a case with
  // other view registers waits for the engine to go idle, since those
  // registers act at once.
  task automatic push_bricks(int first, int last);
    for (int b = first; b <= last; b++) begin
      if (view_case < 0 || !same_registers(brick_case[b], view_case)) begin
        if (b > 0 && brick_push_start[b - 1] != NEVER) begin
          wait_for_drain(b - 1);
          wait_idle();
        end
        write_case_registers(brick_case[b]);
      end
      wait_for_slot();
      push_brick(b);
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    expect_register(STATUS, mask, value, what);
  endtask

  // Idle engine after the last brick: queue empty, counters and sequence numbers
  task automatic check_idle_status(int last_brick, int drained);
    logic [31:0] value;
    wait_idle();
    value = 32'h0000_0001 | (last_accepted << 16) | (brick_sequence[last_brick] << 24);
    expect_status(32'hffff_03ff, value, "STATUS after the last brick");
    expect_register(BRICK_COUNT, 32'hffff_ffff, drained, "BRICK_COUNT after the last brick");
  endtask

  task automatic start_streams();
    voxel_enable  = 1'b1;
    acc_in_enable = 1'b1;
    check_stalls  = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Streams restart at brick 'restart'. The sources stay idle until the
  // set-up after the reset releases them.
  function automatic void point_streams_at(int restart);
    voxel_next   = restart < brick_total ? brick_voxel_first[restart] : voxel_total;
    acc_out_next = restart < brick_total ? brick_out_first[restart] : ray_out_total;
    acc_in_next  = ray_in_total;
    for (int b = brick_total - 1; b >= restart; b--)
      if (brick_load[b])
        acc_in_next = brick_in_first[b];
    voxel_stop        = voxel_next;
    acc_in_stop       = acc_in_next;
    epoch_first_brick = restart;
  endfunction

  function automatic void release_sources();
    voxel_stop  = MAX_VOXELS;
    acc_in_stop = MAX_RAYS;
  endfunction

  task automatic core_reset_pulse(real low_ns, int restart, string what);
    assert_reset(1'b1, what);
    discard_expected = 1'b1;
    bricks_drained   = 0;
    point_streams_at(restart);
    #(low_ns);
    release_reset(1'b1);
  endtask

  task automatic assert_between_edges();
    @(posedge clk);
    #(0.37 * clk_period);
  endtask

  task automatic power_on_reset();
    #0.6;
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    core_reset = 1'b1;
    reg_reset  = 1'b1;
    #40.3;
    release_reset(1'b0);
    #2.9;
    release_reset(1'b1);
    repeat (6) @(posedge reg_clk);
    run_start        = cycle;
    discard_expected = 1'b1;
    armed            = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // Every register of case 'c' reads zero after a core reset, and the engine
  // discards until CTRL.resume. Runs that do not test recovery leave
  // STATUS.discard unjudged, so that they pass before and after it exists.
  task automatic check_reset_values(int c, bit judge_discard, string what);
    logic [31:0] status;
    logic [31:0] mask;
    mask = judge_discard ? 32'h0000_03ff : 32'h0000_01ff;
    read_register(STATUS, status);
    if ((status & mask) != (32'h0000_0241 & mask))
      report_error($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", what, status,
                             32'h0000_0241 & mask, mask));
    if (judge_discard && status[DISCARD])
      discard_confirmed = 1'b1;
    expect_register(BRICK_COUNT, 32'hffff_ffff, 32'h0, what);
    expect_register(CTRL, 32'hffff_ffff, 32'h0, what);
    if (c >= 0)
      for (int k = 0; k < case_write_count[c]; k++)
        expect_register(register_write[case_write_first[c] + k][39:32], 32'hffff_ffff, 32'h0, what);
  endtask

  // ---------------------------------------------------------------------------
  // Discard and resume
  // ---------------------------------------------------------------------------
  task automatic resume_inputs(bit run, string what);
    discard_confirmed = 1'b0;
    discard_reported  = 1'b0;
    write_register(CTRL, run ? CTRL_RUN | CTRL_RESUME : CTRL_RESUME);
    discard_expected = 1'b0;
    expect_register(CTRL, 32'hffff_ffff, run ? CTRL_RUN : 32'h0, {what, ": CTRL after CTRL.resume"});
    expect_status(32'h1 << DISCARD, 32'h0, {what, ": STATUS.discard after CTRL.resume"});
  endtask

  // The first accesses after a core reset, then CTRL.resume and the sources
  task automatic set_up_after_core_reset(int c, string what);
    check_reset_values(c, 1'b1, what);
    write_register(STATUS, 32'h1 << CORE_RESET);
    resume_inputs(1'b0, what);
    release_sources();
  endtask

  task automatic wait_for_discard(string what);
    logic [31:0] status;
    for (int k = 0; k < 40; k++) begin
      read_register(STATUS, status);
      if (status[DISCARD]) begin
        discard_confirmed = 1'b1;
        return;
      end
    end
    abort_run($sformatf("%s: STATUS.discard stays clear, STATUS 0x%08h", what, status));
  endtask

  // The sources send what they hold, up to their stops, and go idle
  task automatic wait_for_sources(string what);
    for (int k = 0; k < 4 * SLICE_BEAMS * 8; k++) begin
      if (voxel_next >= voxel_stop && acc_in_next >= acc_in_stop && !voxel_tvalid && !acc_in_tvalid)
        return;
      @(posedge clk);
    end
    abort_run($sformatf("%s: %0d voxel beats and %0d acc_in beats of the abandoned bricks were not taken", what,
                        voxel_stop - voxel_next, acc_in_stop - acc_in_next));
  endtask

  // Streams restart at brick 'next' after the abandoned ones. The sources stay
  // idle until the caller sets their stops after CTRL.resume.
  task automatic resume_at(int next, bit run, string what);
    point_streams_at(next);
    resume_inputs(run, what);
  endtask

  task automatic run_cases();
    bit fresh;

    // With no brick to load, the neighbor upstream stays idle
    fresh = ray_in_total == 0;
    start_streams();
    acc_in_enable = !fresh;
    push_bricks(0, brick_total - 1);
    wait_for_drain(brick_total - 1);
    check_idle_status(brick_total - 1, brick_total);
    if (fresh) begin
      if (acc_in_valid_seen)
        report_error("acc_in_tvalid rose in a run without a loading brick");
      $display("fresh rays: %0d bricks with load clear, acc_in_tvalid low for the whole run", brick_total);
    end
  endtask

  // With acc_out_tready held high, the first beat of a brick comes exactly
  // DRAIN_START cycles after the ray RAM write of its last composited beam.
  function automatic int check_latencies();
    int latency;
    int latency_max;
    latency_max = 0;
    for (int b = 0; b < brick_total; b++) begin
      latency = int'(brick_first_out[b] - brick_latency_accept[b]) - DRAIN_START;
      if (latency != brick_latency[b])
        report_error($sformatf("brick %0d: first acc_out beat %0d cycles after its last composited beam, expected %0d",
                               b, latency + DRAIN_START, brick_latency[b] + DRAIN_START));
      if (latency > latency_max)
        latency_max = latency;
    end
    return latency_max;
  endfunction

  task automatic run_timed_cases();
    int latency_max;
    run_cases();
    latency_max = check_latencies();
    $display("latency: %0d cycles at the most from a last composited beam to its ray RAM write", latency_max);
  endtask

  task automatic run_workload();
    longint cycles;
    longint composited;
    int     latency_max;

    watchdog = 3 * voxel_total + 100000;
    run_cases();

    cycles      = last_out_cycle - first_accept_cycle + 1;
    composited  = 0;
    for (int b = 0; b < brick_total; b++)
      composited += longint'(brick_composited[b]);
    latency_max = check_latencies();
    $display("workload: %0d beams accepted in %0d cycles, %0d composited samples", voxel_accepted, cycles, composited);
    $display("FIGURE throughput_pct %.2f", 100.0 * 4.0 * voxel_accepted / (LANES * cycles));
    $display("FIGURE composited_pct %.2f", 100.0 * composited / (LANES * cycles));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_shear_gaps();
    gap_percent[VOXEL_STREAM]   = 10;
    gap_percent[ACC_IN_STREAM]  = 10;
    gap_percent[ACC_OUT_STREAM] = 8;
    run_cases();
  endtask

  task automatic run_backpressure();
    gap_percent[ACC_IN_STREAM]  = 30;
    gap_percent[ACC_OUT_STREAM] = 40;
    run_cases();
    for (int b = 1; b < brick_total; b++)
      if (brick_stalls[b] == 0)
        report_error($sformatf("brick %0d: the slowed swap never held the voxel stream", b));
  endtask

  // Core reset during a drain with a full queue, then during a load, then in
  // mid-brick while both sources go on sending the old brick
  task automatic run_core_reset();
    logic [31:0] data;

    start_streams();
    write_case_registers(0);

    // queue filled while the voxel stream is held, then brick 0 drains slowly
    // under brick 1, which is held in its first slice
    voxel_stop = 0;
    gap_percent[ACC_OUT_STREAM] = 35;
    push_brick(0);
    push_brick(1);
    push_brick(2);
    expect_status(32'h0000_000f, 32'h0000_000a, "two bricks queued behind a running one");
    write_descriptor(3);
    data = push_word(3);
    write_register(PUSH, data);
    expect_status(32'h00ff_0180, {8'h0, 8'(brick_sequence[2]), 16'h0080}, "push into a full queue");
    write_register(STATUS, 32'h1 << PUSH_FULL);
    expect_status(32'h0000_0180, 32'h0, "push_full cleared");
    voxel_stop = brick_voxel_first[1] + SLICE_BEAMS / 2;
    wait_for_slot();
    push_brick(3);
    expect_status(32'h0000_000f, 32'h0000_000a, "queue full again");
    wait (acc_out_next >= brick_out_first[0] + BRICK_BEATS / 2);

    // reset in mid-drain, then accesses in the first cycle after it
    assert_between_edges();
    core_reset_pulse(10.71 * clk_period, 4,
                     $sformatf("core reset in the drain of brick 0 after %0d of its beats, %0d bricks queued", acc_out_next, 2));
    gap_percent[ACC_OUT_STREAM] = 0;
    set_up_after_core_reset(0, "first access after the core reset");
    write_case_registers(4);
    repeat (1000) @(posedge clk);
    if (voxel_next != brick_voxel_first[4] || acc_out_next != brick_out_first[4])
      report_error("the engine moved after a core reset with no brick pushed");
    expect_status(32'h0000_03ff, 32'h0000_0001, "idle after the core reset");
    push_brick(4);
    wait_for_drain(4);

    // reset in mid-load, which the neighbor upstream slows so that the
    // reset meets it
    gap_percent[ACC_IN_STREAM] = 50;
    push_bricks(5, 5);
    wait (acc_in_next >= brick_in_first[5] + BRICK_BEATS / 2);
    assert_between_edges();
    core_reset_pulse(7.41 * clk_period, 6,
                     $sformatf("core reset in the load of brick 5 after %0d of its acc_in beats", acc_in_next - brick_in_first[5]));
    set_up_after_core_reset(5, "first access after the second core reset");
    view_case = -1;
    write_case_registers(6);
    repeat (1000) @(posedge clk);
    if (voxel_next != brick_voxel_first[6] || acc_in_next != brick_in_first[6])
      report_error("a stream moved after a core reset with no brick pushed");
    push_brick(6);
    wait_for_drain(6);

    hold_sources_through_core_reset(7);
    gap_percent[ACC_IN_STREAM] = 0;
    release_sources();
    push_bricks(8, 9);
    wait_for_drain(9);
    check_idle_status(9, 2);
  endtask

  // Brick 'b' loads and streams when the core reset falls, and the fabric and
  // the neighbor upstream go on with its beats across the reset. The engine
  // takes and drops them in discard, and the host writes CTRL.resume after
  // their last beat.
  task automatic hold_sources_through_core_reset(int b);
    push_bricks(b, b);
    wait (acc_in_next >= brick_in_first[b] + BRICK_BEATS / 2 && voxel_next >= brick_voxel_first[b] + 100);
    voxel_stop         = brick_voxel_first[b] + brick_voxel_count[b];
    acc_in_stop        = brick_in_first[b] + BRICK_BEATS;
    sources_hold_beats = 1'b1;
    assert_between_edges();
    brick_abandoned[b] = 1'b1;
    assert_reset(1'b1, $sformatf("core reset in brick %0d after %0d voxel and %0d acc_in beats, %s", b,
                                 voxel_next - brick_voxel_first[b], acc_in_next - brick_in_first[b],
                                 "with both sources holding the rest"));
    discard_expected = 1'b1;
    bricks_drained   = 0;
    #(5.37 * clk_period);
    release_reset(1'b1);

    check_reset_values(brick_case[b], 1'b1, "first access after the core reset with both sources busy");
    write_register(STATUS, 32'h1 << CORE_RESET);
    wait_for_sources("core reset with both sources busy");
    sources_hold_beats = 1'b0;
    expect_status(32'h0000_020e, 32'h0000_0200, "discard after the old brick's beats");
    expect_register(BRICK_COUNT, 32'hffff_ffff, 32'h0, "BRICK_COUNT after the old brick's beats");
    view_case = -1;
    resume_at(b + 1, 1'b0, "resume after the core reset with both sources busy");
  endtask

  // Register-domain reset after a push has crossed and before its acknowledge
  task automatic run_register_reset();
    logic [7:0]  unused [4] = '{8'h07, 8'h0b, 8'h21, 8'hff};
    logic [31:0] push;
    int          acks_before;

    start_streams();
    write_case_registers(0);

    // unused addresses and read-only registers
    foreach (unused[k]) begin
      write_register(unused[k], 32'hffff_ffff);
      expect_register(unused[k], 32'hffff_ffff, 32'h0, "unused address");
    end
    write_register(BRICK_COUNT, 32'h1234_5678);
    expect_register(BRICK_COUNT, 32'hffff_ffff, 32'h0, "BRICK_COUNT is read only");
    expect_register(PUSH, 32'hffff_ffff, 32'h0, "PUSH reads zero");
    calibrate_acknowledge();

    push_brick(0);
    wait (voxel_next >= brick_voxel_first[0] + 200);

    write_descriptor(1);
    push = push_word(1);
    brick_push_start[1] = cycle;
    acks_before = acknowledges;
    raise_request(1'b1, PUSH, push);
    repeat (ack_edges_min - 2) @(posedge reg_clk);
    #(REG_HALF_NS);
    if (cfg_ack || acknowledges != acks_before)
      report_error("the push was acknowledged before the register-domain reset could fall");
    assert_reset(1'b0, $sformatf("register-domain reset %0d reg_clk edges after the push request, before its acknowledge",
                                 ack_edges_min - 2));
    cfg_req = 1'b0;
    #(6.0 * REG_HALF_NS + 1.234);
    release_reset(1'b0);

    // retry in the first reg_clk cycle after the reset
    write_register(PUSH, push);
    brick_push_ack[1] = cycle;
    last_accepted = int'(push[7:0]);
    advance_sequence();
    expect_status(32'h00ff_0180, {8'h0, push[7:0], 16'h0100}, "the retried push");
    write_register(STATUS, 32'h1 << PUSH_REPEAT);
    expect_status(32'h0000_0180, 32'h0, "push_repeat cleared");

    wait_for_drain(1);
    repeat (1500) @(posedge clk);
    if (voxel_next != brick_voxel_first[2] || acc_out_next != brick_out_first[2])
      report_error("a third brick was cast");
    check_idle_status(1, 2);

    test_mode_resets();
  endtask

  // In test_mode the reset synchronizers are bypassed, so each reset pin acts
  // on its domain directly. A request raised under reg_rst_n gets no cfg_ack.
  task automatic test_mode_resets();
    int acks_before;

    next_host_cycle();
    test_mode = 1'b1;

    // register-domain reset
    assert_reset(1'b0, "register-domain reset in test_mode, with a request raised under it");
    acks_before = acknowledges;
    raise_request(1'b0, STATUS, 32'h0);
    repeat (3 * ack_edges_min) @(posedge reg_clk);
    if (cfg_ack || acknowledges != acks_before)
      report_error("a request was acknowledged under reg_rst_n in test_mode");
    cfg_req = 1'b0;
    next_host_cycle();
    release_reset(1'b0);
    check_idle_status(1, 2);

    // core reset
    assert_between_edges();
    core_reset_pulse(4.3 * clk_period, brick_total, "core reset in test_mode with the engine idle");
    set_up_after_core_reset(0, "first access after a core reset in test_mode");

    next_host_cycle();
    test_mode = 1'b0;
    expect_status(32'h0000_03ff, 32'h0000_0001, "idle after test_mode");
  endtask

  // A read of CTRL (set to 1) with a core reset that falls while its
  // acknowledge crosses back to reg_clk, or while cfg_ack is already high.
  // Either way the request, still raised, is served once more after the
  // reset, against reset values. The reset also falls clear of a clk edge.
  task automatic read_across_core_reset(bit acknowledged, int restart);
    logic [31:0] data;
    int          acks_before;

    acks_before = acknowledges;
    raise_request(1'b0, CTRL, 32'h0);
    if (acknowledged) begin
      wait (sampled_ack);
      #0.5;
    end else begin
      repeat (ack_edges_min - 2) @(posedge reg_clk);
      #(REG_HALF_NS);
      if (cfg_ack || acknowledges != acks_before)
        report_error("the read was acknowledged before the core reset could fall");
    end
    assert_between_edges();
    core_reset_pulse(5.0 * 2.0 * REG_HALF_NS + 3.3, restart,
                     $sformatf("core reset in a read of CTRL with cfg_ack %0b", cfg_ack));
    finish_request(CTRL, data);
    if (data != 32'h0)
      report_error($sformatf("the read served after the core reset returned 0x%08h, expected the reset value 0", data));
    repeat (20) @(posedge reg_clk);
    if (acknowledges != acks_before + 1 + int'(acknowledged))
      report_error($sformatf("the read was acknowledged %0d times, expected %0d", acknowledges - acks_before,
                             1 + int'(acknowledged)));
  endtask

  task automatic run_core_reset_register();
    start_streams();
    write_case_registers(0);
    calibrate_acknowledge();
    push_brick(0);
    wait (voxel_next >= brick_voxel_first[0] + 200);

    // reset before the acknowledge reaches the port, in mid-brick
    read_across_core_reset(1'b0, 1);
    set_up_after_core_reset(-1, "STATUS after the core reset");

    // reset with cfg_ack high
    write_register(CTRL, 32'h0000_0001);
    read_across_core_reset(1'b1, 1);
    set_up_after_core_reset(-1, "STATUS after the second core reset");

    write_case_registers(1);
    push_brick(1);
    wait_for_drain(1);
    check_idle_status(1, 1);
  endtask

  // Framing errors on the voxel and acc_in streams, each followed by a clean brick
  task automatic expect_framing_flag(int bit_index, string what);
    logic [31:0] mask;
    mask = 32'h1 << bit_index;
    expect_status(32'h0000_0030, mask & 32'h0000_0030, what);
    for (int k = 0; k < 8 && !cfg_irq; k++)
      @(posedge reg_clk);
    if (!cfg_irq)
      report_error({what, ": cfg_irq stays low"});
    write_register(IRQ_ENABLE, 32'(irq_override) | 32'h0000_01f0);
    expect_status(32'h0000_0030, mask & 32'h0000_0030, {what, ", after a write to IRQ_ENABLE"});
    write_register(STATUS, mask);
    expect_status(32'h0000_0030, 32'h0, {what, ", flag cleared"});
    for (int k = 0; k < 8 && cfg_irq; k++)
      @(posedge reg_clk);
    if (cfg_irq)
      report_error({what, ": cfg_irq stays high after the flag was cleared"});
  endtask

  task automatic expect_no_framing_flag(string what);
    expect_status(32'h0000_0030, 32'h0, what);
    if (cfg_irq)
      report_error({what, ": cfg_irq high"});
  endtask

  // Framing errors go into the bricks as they are loaded. Each faulty brick
  // follows a clean one whose drain is slowed, so that the error meets a
  // drain under way.
  function automatic void add_framing_error(int b);
    case (b)
      1: voxel_tlast_early(b, 1, 60);
      4: voxel_tlast_missing(b, 2);
      6: acc_in_tlast_early(b, 100);
      8: acc_in_tlast_missing(b, BRICK_BEATS);
      11: voxel_tlast_early(b, brick_depth[b] + 2, 0);
      12: voxel_tlast_early(b, brick_depth[b] + 2, SLICE_BEAMS / 2);
      13: voxel_tlast_early(b, brick_depth[b] + 2, SLICE_BEAMS - 2);
      15: voxel_tlast_early(b, 2, 10);
      default: ;
    endcase
  endfunction

  // After a framing error in brick 'faulty': discard, the drain of brick
  // 'clean' completed, bricks up to 'last' abandoned with the queue, and
  // nothing counted for them
  task automatic recover(int clean, int faulty, int last, int flag, string what);
    wait_for_discard(what);
    expect_status(32'h0000_000c | 32'h1 << flag, 32'h1 << flag, {what, ": flag set and queue emptied"});
    wait_for_drain(clean);
    wait_for_sources(what);
    repeat (64) @(posedge clk);
    expect_status(32'hff00_020f, {8'(brick_sequence[clean]), 24'h000201},
                  {what, ": discard with the engine idle after the drain"});
    expect_register(BRICK_COUNT, 32'hffff_ffff, bricks_drained, {what, ": BRICK_COUNT"});
    expect_framing_flag(flag, what);
    resume_at(last + 1, 1'b1, what);
  endtask

  task automatic run_framing();
    irq_override = 6;
    for (int b = 0; b < brick_total; b++)
      brick_abandoned[b] = b inside {1, 2, 4, 6, 8, 11, 12, 13, 15};

    // Sequence numbers wrap past 255 here, so every bit of them changes.
    // The sources stop at the end of each faulty brick, so that no beat of a
    // later brick is offered while the inputs discard.
    next_sequence = 251;
    gap_percent[ACC_OUT_STREAM] = 50;
    voxel_stop  = voxel_next;
    acc_in_stop = acc_in_next;
    start_streams();
    expect_no_framing_flag("before the first brick");

    // voxel tlast early, with brick 2 queued and the fabric sending part of it
    push_bricks(0, 2);
    expect_status(32'h0000_000f, 32'h0000_000a, "voxel tlast early: two bricks queued behind a running one");
    voxel_stop = brick_voxel_first[2] + 100;
    recover(0, 1, 2, VOXEL_ERROR, "voxel tlast early");

    // voxel tlast missing, and a push while the inputs discard
    push_bricks(3, 4);
    voxel_stop = brick_voxel_first[5];
    wait_for_discard("voxel tlast missing");
    wait_for_drain(3);
    wait_for_sources("voxel tlast missing");
    push_brick(5);
    repeat (200) @(posedge clk);
    expect_status(32'h0000_020f, 32'h0000_0205, "voxel tlast missing: a push queued in discard, no brick started");
    expect_register(BRICK_COUNT, 32'hffff_ffff, bricks_drained, "voxel tlast missing: BRICK_COUNT");
    expect_framing_flag(VOXEL_ERROR, "voxel tlast missing");
    resume_at(5, 1'b1, "voxel tlast missing");

    // acc_in tlast early
    voxel_stop  = brick_voxel_first[7];
    acc_in_stop = brick_in_first[7];
    push_bricks(6, 6);
    recover(5, 6, 6, ACC_IN_ERROR, "acc_in tlast early");

    // acc_in brick of 256 beats, as a neighbor with four lanes sends it
    push_bricks(7, 8);
    voxel_stop  = brick_voxel_first[9];
    acc_in_stop = brick_in_first[9];
    recover(7, 8, 8, ACC_IN_ERROR, "acc_in brick of 256 beats");

    // two clean bricks back to back, with the neighbor upstream stopping
    // before the load of brick 15
    gap_percent[ACC_OUT_STREAM] = 0;
    release_sources();
    acc_in_stop = brick_in_first[15];
    push_bricks(9, 10);
    wait_for_drain(10);
    if (acc_in_next != acc_in_stop)
      report_error("acc_in beats left untaken after the framing errors");
    check_idle_status(10, 6);

    // voxel tlast early in the last slice of a lone brick, whose beats the
    // fabric offers before the push: at the first beam of the slice, in
    // mid-slice with voxel gaps, and at the next to last beam
    for (int b = 11; b <= 13; b++) begin
      gap_percent[VOXEL_STREAM] = b == 12 ? 30 : 0;
      voxel_stop = brick_voxel_first[b + 1];
      push_bricks(b, b);
      recover(10, b, b, VOXEL_ERROR, $sformatf("voxel tlast early in the last slice of brick %0d", b));
    end

    // clean brick after them
    gap_percent[VOXEL_STREAM] = 0;
    voxel_stop = MAX_VOXELS;
    push_bricks(14, 14);
    wait_for_drain(14);
    check_idle_status(14, 7);

    // voxel tlast early in slice 2 of a loading brick of depth 0, which makes
    // that beam the load point. The neighbor upstream holds back half of the
    // load, and the beam must wait for it before the engine enters discard.
    acc_in_stop = brick_in_first[15] + BRICK_BEATS / 2;
    voxel_stop  = brick_voxel_first[16];
    push_bricks(15, 15);
    wait (acc_in_next >= acc_in_stop && voxel_next > brick_error_voxel[15]);
    repeat (200) @(posedge clk);
    expect_status(32'h0000_0230, 32'h0, "voxel tlast early in a brick of depth 0 before its load ends");
    acc_in_stop = brick_in_first[15] + BRICK_BEATS;
    recover(14, 15, 15, VOXEL_ERROR, "voxel tlast early in a brick of depth 0");

    // clean brick after it
    release_sources();
    push_bricks(16, 16);
    wait_for_drain(16);
    check_idle_status(16, 8);
  endtask

  // ---------------------------------------------------------------------------
  // Resets at random phases
  // ---------------------------------------------------------------------------
  // Each reset falls a random fraction of a period after an edge of its own
  // clock and lasts up to 'periods' more whole periods. The fraction is at
  // most 0.70, which leaves at least 250 ps to the next edge at either clk
  // period, so every assertion is clear of an edge.
  function automatic real assertion_phase();
    return 0.02 + 0.68 * real'(draw(RESET_DRAW) % 1000) / 1000.0;
  endfunction

  function automatic real random_fraction();
    return 0.02 + 0.96 * real'(draw(RESET_DRAW) % 1000) / 1000.0;
  endfunction

  // The release falls at a random phase of its own
  function automatic real random_length(real period, real phase, int periods);
    real release_phase;
    real length;
    release_phase = random_fraction();
    length = real'(draw(RESET_DRAW) % (periods + 1)) + release_phase - phase;
    if (length < 0.2)
      length += 1.0;
    return period * length;
  endfunction

  // After the release the inputs discard, with both readies high
  task automatic expect_discard_readies();
    repeat (6) @(posedge clk);
    @(negedge clk);
    if (!voxel_tready || !acc_in_tready)
      report_error($sformatf("%s: voxel_tready %0b acc_in_tready %0b, expected both high in discard",
                             "six edges after the core reset's release", voxel_tready, acc_in_tready));
  endtask

  function automatic void abandon_up_to(int b);
    for (int k = epoch_first_brick; k <= b; k++)
      if (brick_out_done[k] == NEVER)
        brick_abandoned[k] = 1'b1;
  endfunction

  // A core reset while brick 'b' streams its voxels ('part' 0), loads ('part'
  // 1) or drains ('part' 2). Every brick up to 'b' is abandoned, and the
  // streams restart at 'b' + 1.
  task automatic core_reset_at_random(int b, int part, int periods);
    real   phase;
    real   length;
    int    beat;
    string where;

    beat = int'(draw(RESET_DRAW) % 100);
    case (part)
      0: begin
        beat += brick_voxel_first[b] + 65;
        wait (voxel_next >= beat);
        where = $sformatf("at voxel beat %0d", voxel_next - brick_voxel_first[b]);
      end
      1: begin
        beat += brick_in_first[b] + 10;
        wait (acc_in_next >= beat);
        where = $sformatf("at acc_in beat %0d", acc_in_next - brick_in_first[b]);
      end
      default: begin
        beat += brick_out_first[b] + 10;
        wait (acc_out_next >= beat);
        where = $sformatf("at acc_out beat %0d", acc_out_next - brick_out_first[b]);
      end
    endcase
    phase  = assertion_phase();
    length = random_length(clk_period, phase, periods);
    @(posedge clk);
    #(phase * clk_period);
    abandon_up_to(b);
    core_reset_pulse(length, b + 1,
                     $sformatf("core reset in brick %0d %s, %0.2f of a period after an edge, for %0.2f ns", b, where,
                               phase, length));
    expect_discard_readies();
    set_up_after_core_reset(brick_case[b], "first access after a core reset at a random phase");
    view_case = -1;
  endtask

  // A core reset one cycle before acc_in_tready falls by flow control, while
  // an acc_in beat of brick 'b' waits behind the drain of brick b - 1, which a
  // slow acc_out holds back. The scout pass finds that fall, and every later
  // pass asserts the reset 0.37 of a period after the edge before it, so that
  // the fall comes at edge 1. A second core reset follows in discard, where
  // both readies are high.
  longint load_stall_cycle  = NEVER;
  int     load_stall_brick  = 0;
  int     load_stall_beat   = 0;
  int     load_stall_drain  = 0;
  int     load_stall_reset  = -1;

  task automatic scout_load_stall(int b);
    logic was_ready;
    int   taken;
    int   drained;

    wait (acc_in_next > brick_in_first[b]);
    @(negedge clk);
    was_ready = acc_in_tready;
    forever begin
      @(negedge clk);
      taken   = acc_in_next - brick_in_first[b];
      drained = acc_out_next - brick_out_first[b - 1];
      if (was_ready && !acc_in_tready && acc_in_tvalid && taken < BRICK_BEATS - 2 && brick_first_out[b - 1] != NEVER
          && brick_out_done[b - 1] == NEVER && taken >= drained) begin
        load_stall_cycle = cycle;
        load_stall_brick = b;
        load_stall_beat  = taken;
        load_stall_drain = drained;
        $display("scout: acc_in_tready falls by flow control at clk cycle %0d, %s %0d of brick %0d, %s %0d of brick %0d",
                 cycle, "with acc_in beats taken", taken, b, "behind the drain at acc_out beat", drained, b - 1);
        return;
      end
      if (taken >= BRICK_BEATS - 2) begin
        abort_run($sformatf("scout: acc_in_tready never fell behind the drain of brick %0d in the load of brick %0d",
                            b - 1, b));
        return;
      end
      was_ready = acc_in_tready;
    end
  endtask

  task automatic core_reset_at_load_stall(int b);
    // the scout pass ends at the fall
    if (pass_kind == SCOUT_PASS) begin
      scout_load_stall(b);
      pass_ended = 1'b1;
      wait (!pass_ended);
    end
    if (load_stall_cycle == NEVER || cycle >= load_stall_cycle - 1) begin
      abort_run($sformatf("no place for the core reset at the load stall of brick %0d", b));
      return;
    end

    wait (cycle == load_stall_cycle - 1);
    #(0.37 * clk_period);
    abandon_up_to(b);
    load_stall_reset = reset_count;
    core_reset_pulse(6.3 * clk_period, b + 1,
                     $sformatf("core reset in brick %0d at acc_in beat %0d, 0.37 of a period before clk cycle %0d",
                               b, acc_in_next - brick_in_first[b], load_stall_cycle));
    expect_discard_readies();

    wait (!core_window && !core_reg_window);
    @(posedge clk);
    #(0.37 * clk_period);
    core_reset_pulse(4.6 * clk_period, b + 1, "core reset in discard, with voxel_tready and acc_in_tready high");
    expect_discard_readies();
    set_up_after_core_reset(brick_case[b], "first access after the core resets at the load stall and in discard");
    view_case = -1;
  endtask

  // The fall at the load stall is the block's own, seen with the reset and
  // without it
  function automatic void judge_load_stall();
    logic [1:0] seen;
    logic [1:0] alone;
    int         k;
    k     = load_stall_reset;
    seen  = {acc_in_reset_checker.seen_with_reset(k, 1), acc_in_reset_checker.seen_with_reset(k, 0)};
    alone = {acc_in_reset_checker.high_without_reset(k, 1), acc_in_reset_checker.high_without_reset(k, 0)};
    if (seen !== 2'b01 || alone !== 2'b01) begin
      report_error($sformatf("%s %0d: acc_in_tready %b then %b with the reset and %b then %b without it, %s", "reset", k,
                             seen[0], seen[1], alone[0], alone[1], "expected high before edge 1 and low after it"));
      return;
    end
    $display("load stall: acc_in_tready fell after edge 1 of reset %0d by flow control, as in its rehearsal %s",
             k, $sformatf("without the reset, while acc_in beat %0d of brick %0d waited behind the drain of brick %0d at acc_out beat %0d",
                          load_stall_beat, load_stall_brick, load_stall_brick - 1, load_stall_drain));
  endfunction

  // Each gated port must be high after edge 1 without the reset in some
  // reset of the run, or a port gated one edge early would pass.
  function automatic void judge_reset_phases();
    string names [4] = '{"voxel_tready", "acc_in_tready", "acc_out_tvalid", "cfg_ack"};
    judge_load_stall();
    for (int p = 0; p < 4; p++)
      if (high_after_first[p] == 0)
        report_error($sformatf("no reset of the run met %s high after edge 1 without the reset", names[p]));
  endfunction

  // A register-domain reset at a random phase of a STATUS read, while brick
  // 'b' streams. The brick is not disturbed.
  task automatic register_reset_at_random(int b, int periods);
    real phase;
    real length;
    int  edges;

    wait (voxel_next >= brick_voxel_first[b] + 100);
    edges  = int'(draw(RESET_DRAW) % (ack_edges_min + 2));
    phase  = assertion_phase();
    length = random_length(2.0 * REG_HALF_NS, phase, periods);
    raise_request(1'b0, STATUS, 32'h0);
    repeat (edges) @(posedge reg_clk);
    #(phase * 2.0 * REG_HALF_NS);
    assert_reset(1'b0, $sformatf("register-domain reset %0d reg_clk edges into a read with cfg_ack %0b, %s, for %0.2f ns",
                                 edges, cfg_ack, $sformatf("%0.2f of a period after an edge", phase), length));
    cfg_req = 1'b0;
    #(length);
    release_reset(1'b0);

    expect_status(32'h0000_03f0, 32'h0, "first access after a register-domain reset");
    wait_for_drain(b);
  endtask

  // Episode 0 holds the core resets at random phases, episode 1 the core
  // resets at the load stall and in discard, and episode 2 the
  // register-domain resets. The last random core reset and the first
  // register-domain reset last less than two periods.
  task automatic run_reset_phases();
    int parts   [4] = '{0, 1, 2, 0};
    int periods [4] = '{20, 20, 20, 1};

    gap_percent[ACC_OUT_STREAM] = 30;
    start_streams();
    write_case_registers(0);
    calibrate_acknowledge();

    case (episode)
      0: begin
        for (int k = 0; k < 4; k++) begin
          push_bricks(2 * k, 2 * k + 1);
          core_reset_at_random(2 * k + 1, parts[k], periods[k]);
        end
      end
      1: begin
        gap_percent[ACC_OUT_STREAM] = 60;
        push_bricks(0, 1);
        core_reset_at_load_stall(1);
        gap_percent[ACC_OUT_STREAM] = 30;
        push_bricks(2, 2);
        wait_for_drain(2);
        check_idle_status(2, 1);
      end
      default: begin
        for (int b = 0; b < 3; b++) begin
          push_bricks(b, b);
          register_reset_at_random(b, b == 0 ? 1 : 20);
        end
        check_idle_status(2, 3);
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  // Every pass starts from the same state of the bench and its inputs
  int unsigned seed = 1;

  function automatic void begin_pass(int kind, int rehearsed, int first_index);
    pass_number++;
    pass_kind       = kind;
    rehearsed_reset = rehearsed;
    pass_ended      = 1'b0;
    unjudged        = 1'b0;
    judged          = kind == FULL_PASS;
    quiet           = kind != FULL_PASS;
    rehearsing      = 1'b0;
    reset_index     = first_index;
    reset_count     = first_index;

    cycle     = 0;
    run_start = 0;
    watchdog  = 400000;
    armed     = 1'b0;

    beats_compared = 0;
    beats_checked  = 0;
    for (int s = 0; s < 4; s++) begin
      random_state[s] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (s + 1) + 32'h85eb_ca6b * episode;
      gap_percent[s]  = 0;
      gap_left[s]     = 0;
    end

    write_total   = 0;
    case_total    = 0;
    voxel_total   = 0;
    ray_in_total  = 0;
    ray_out_total = 0;
    brick_total   = 0;
    plan_total    = 0;

    voxel_next         = 0;
    voxel_stop         = MAX_VOXELS;
    voxel_enable       = 1'b0;
    sources_hold_beats = 1'b0;
    discard_expected   = 1'b0;
    discard_confirmed  = 1'b0;
    voxel_accepted     = 0;
    first_accept_cycle = NEVER;
    last_out_cycle     = NEVER;
    epoch_first_brick  = 0;
    bricks_drained     = 0;
    framing_accept     = NEVER;
    framing_ends       = 1'b0;
    framing_brick      = 0;
    previous_accept    = NEVER;
    acc_in_next        = 0;
    acc_in_stop        = MAX_RAYS;
    acc_in_enable      = 1'b0;
    acc_in_valid_seen  = 1'b0;
    acc_out_next       = 0;
    acc_out_in_brick   = 0;
    abandoned_beats    = 0;
    check_stalls       = 1'b0;
    ready_before       = 1'b0;
    discard_reported   = 1'b0;

    ack_edges     = 0;
    ack_edges_min = 0;
    sampled_ack   = 1'b0;
    sampled_rdata = 32'h0;
    host_write    = 1'b0;
    host_address  = 8'h0;
    host_wdata    = 32'h0;
    host_rdata    = 32'h0;
    host_issued   = 0;
    host_served   = 0;
    view_case     = -1;
    irq_override  = -1;
    next_sequence = 1;
    last_accepted = 0;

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
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 16'h0;
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
    core_reset     = 1'b0;
    reg_reset      = 1'b0;
    port_history   = '0;
  endfunction

  task automatic scenario();
    // Every set-up leaves the discard of the reset with CTRL.resume. Runs that
    // test recovery also check that the discard was there.
    power_on_reset();
    check_reset_values(-1, recovery_checks, "after the power-on reset");
    if (recovery_checks) begin
      resume_inputs(1'b0, "set-up after the power-on reset");
    end else begin
      write_register(CTRL, CTRL_RESUME);
      discard_expected = 1'b0;
    end

    // writes elsewhere with ones at the W1C positions
    write_register(8'h07, 32'hffff_ffff);
    write_register(IRQ_ENABLE, 32'h0000_01f0);
    expect_status(32'h0000_03ff, 32'h0000_0041, "STATUS after writes to other addresses");

    write_register(STATUS, 32'h1 << CORE_RESET);
    expect_status(32'h0000_03ff, 32'h0000_0001, "core_reset cleared");
    if (cfg_irq)
      report_error("cfg_irq high with IRQ_ENABLE clear");

    case (test_name)
      "workload":       plan_case("workload");
      "shear_gaps":     plan_case("shear");
      "seam":           plan_case("seam");
      "gradient":       begin
                          plan_case("gradient_flat");
                          plan_case("gradient_steep");
                          plan_case("gradient_odd");
                          plan_case("gradient_clamp");
                          plan_case("empty_load");
                        end
      "threshold":      begin plan_case("threshold"); plan_case("saturation"); end
      "signed_shear":   begin
                          plan_case("shear_negative");
                          plan_case("shear_extreme");
                          plan_case("shear_near_zero");
                          plan_case("shear_mixed");
                        end
      "core_reset":     begin
                          for (int k = 0; k < 5; k++) plan_case("small");
                          for (int k = 0; k < 4; k++) plan_case("small_load");
                          plan_case("small");
                        end
      "reset_phases":   for (int k = 0; k < (episode == 0 ? 8 : 3); k++) plan_case("small_load");
      "reg_reset":      for (int k = 0; k < 3; k++) plan_case("small");
      "core_reset_cfg": for (int k = 0; k < 2; k++) plan_case("small");
      "framing":        begin
                          for (int k = 0; k < 5; k++) plan_case("small");
                          for (int k = 0; k < 5; k++) plan_case("small_load");
                          for (int k = 0; k < 5; k++) plan_case("small");
                          plan_case("empty_load");
                          plan_case("small");
                        end
      "backpressure":   for (int k = 0; k < 2; k++) plan_case("shear");
      default:          abort_run({"unknown test ", test_name});
    endcase
    for (int k = 0; k < plan_total; k++) begin
      append_case(plan[k]);
      if (test_name == "framing")
        add_framing_error(brick_total - 1);
    end

    case (test_name)
      "workload":       run_workload();
      "shear_gaps":     run_shear_gaps();
      "signed_shear":   run_shear_gaps();
      "reset_phases":   run_reset_phases();
      "core_reset":     run_core_reset();
      "reg_reset":      run_register_reset();
      "core_reset_cfg": run_core_reset_register();
      "framing":        run_framing();
      "backpressure":   run_backpressure();
      default:          run_timed_cases();
    endcase
  endtask

  // The clocks stop for 20 ns between passes, long enough for a reg_clk
  // half period, and start again together.
  task automatic run_pass(int kind, int rehearsed, int first_index);
    clocks_running = 1'b0;
    #20;
    begin_pass(kind, rehearsed, first_index);
    pass_origin    = $realtime;
    clocks_running = 1'b1;
    fork
      begin
        scenario();
        pass_ended = 1'b1;
      end
      host_loop();
    join_none
    wait (pass_ended);
    disable fork;
  endtask

  function automatic bit scout_needed();
    return test_name == "reset_phases" && episode == 1;
  endfunction

  int episode_total  = 1;
  int episode_resets = 0;
  int episode_first  = 0;
  int stage          = 0;

  initial begin : main

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    // tests/cases/bench_bad holds the threshold and saturation cases with one
    // bit of one expected threshold ray inverted, and +test=threshold
    // +cases=tests/cases/bench_bad must end in BENCH FAIL on that ray alone.
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    recovery_checks = test_name inside {"core_reset", "reg_reset", "core_reset_cfg", "framing", "reset_phases"};

    // Each episode has its full pass, then one rehearsal for each of its
    // resets, and the episode at the load stall a scout pass first. run_pass
    // is called from one place, since every call inlines the whole scenario.
    episode_total = test_name == "reset_phases" ? 3 : 1;
    episode_first = 0;
    stage         = scout_needed() ? -1 : 0;
    while (episode < episode_total && !aborting) begin
      run_pass(stage < 0 ? SCOUT_PASS : stage == 0 ? FULL_PASS : REHEARSAL_PASS, episode_first + stage - 1, episode_first);
      if (stage < 0 && load_stall_cycle == NEVER)
        abort_run("the scout pass found no load stall");
      if (stage == 0) begin
        add_full_figures();
        episode_resets = reset_count - episode_first;
        if (error_total() > 0) begin
          if (reset_count > 0)
            $display("resets not rehearsed, since the run has failed");
          break;
        end
      end
      stage++;
      if (stage > episode_resets) begin
        episode_first += episode_resets;
        reset_total    = episode_first;
        episode++;
        stage = scout_needed() ? -1 : 0;
      end
    end
    full_done      = 1'b1;
    clocks_running = 1'b0;
    quiet          = 1'b0;

    // verdicts, once every reset has its rehearsal
    if (episode == episode_total && reset_total > 0 && error_total() == 0 && !aborting) begin
      judge_resets();
      if (test_name == "reset_phases")
        judge_reset_phases();

      // the checkers' error counts reach error_total() after an update
      #1;
    end
    finish_run();
  end

endmodule
