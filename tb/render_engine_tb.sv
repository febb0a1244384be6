// ---------------------------------------------------------------------------
// render_engine_tb.sv  Self-checking top-level testbench of render_engine
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module render_engine_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int     LANES        = 4;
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
  localparam int     MAX_BRICKS   = 64;
  localparam int     MAX_WRITES   = 512;
  localparam int     MAX_CASES    = 9;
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
  // through every value instead of repeating one alignment.
  initial begin
    clk = 1'b0;
    #0.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Run state and error reporting
  // ---------------------------------------------------------------------------
  string  test_name       = "workload";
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

  function automatic int error_total();
    return bench_errors + voxel_protocol_errors + acc_in_protocol_errors + acc_out_protocol_errors
           + register_protocol_errors;
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("RUN %s: %0d bricks, %0d acc_out beats checked, %0d compared bit for bit, %0d errors, %0d cycles",
             test_name, brick_total, beats_checked, beats_compared, error_total(), cycle - run_start);
    $display("FIGURE cycles %0d", cycle - run_start);
    if (error_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_total());
    $finish;
  endfunction

  // The run ends at the next clk edge after too many errors or a fatal one,
  // so that the error path stays small at its many call sites.
  bit aborting = 1'b0;

  function automatic void report_error(string message);
    bench_errors++;
    $display("ERROR [%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void abort_run(string message);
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
  int unsigned random_state [3];
  int unsigned gap_percent  [3];
  int unsigned gap_left     [3];

  function automatic int unsigned draw(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  // Gaps run from 1 to 24 cycles, so some exceed the eight-cycle beam of one row.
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

  logic [67:0]  voxel_beat       [MAX_VOXELS];
  int           voxel_brick      [MAX_VOXELS];
  int           voxel_total      = 0;
  logic [131:0] ray_in_beat      [MAX_RAYS];
  int           ray_in_brick     [MAX_RAYS];
  int           ray_in_total     = 0;
  logic [131:0] ray_out_beat     [MAX_RAYS];
  int           ray_out_brick    [MAX_RAYS];
  bit           ray_out_exact    [MAX_RAYS];
  int           ray_out_total    = 0;

  logic [95:0]  brick_descriptor     [MAX_BRICKS];
  int           brick_total          = 0;
  int           brick_case           [MAX_BRICKS];
  int           brick_depth          [MAX_BRICKS];
  bit           brick_load           [MAX_BRICKS];
  bit           brick_final          [MAX_BRICKS];
  bit           brick_framing        [MAX_BRICKS];
  int           brick_voxel_first    [MAX_BRICKS];
  int           brick_voxel_count    [MAX_BRICKS];
  int           brick_slice3_first   [MAX_BRICKS];
  int           brick_latency_beat   [MAX_BRICKS];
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
    brick_first = brick_total;
    voxel_at    = voxel_total;
    in_at       = ray_in_total;
    out_at      = ray_out_total;
    for (int b = brick_first; b < brick_first + bricks; b++) begin
      window = brick_descriptor[b][95:64];
      slab   = brick_descriptor[b][63:32];
      push   = brick_descriptor[b][31:0];
      u_lo   = int'(window[4:0]);
      u_hi   = int'(window[12:8]);
      v_lo   = int'(window[19:16]);
      v_hi   = int'(window[27:24]);
      if (u_lo < 2 || u_hi > RAY_COLUMNS - 3 || u_lo > u_hi || v_lo < 2 || v_hi > 13 || v_lo > v_hi)
      begin
        abort_run($sformatf("case %s brick %0d has an illegal window 0x%08h", name, b - brick_first, window));
        return;
      end

      brick_case[b]         = c;
      brick_depth[b]        = int'(slab[7:0]);
      brick_load[b]         = push[8];
      brick_final[b]        = push[9];
      brick_framing[b]      = 1'b0;
      brick_voxel_first[b]  = voxel_at;
      brick_voxel_count[b]  = (brick_depth[b] + 3) * SLICE_BEAMS;
      brick_slice3_first[b] = brick_depth[b] > 0 ? voxel_at + 3 * SLICE_BEAMS : -1;
      brick_latency_beat[b] = voxel_at + (brick_depth[b] + 2) * SLICE_BEAMS + v_hi * ROW_BEAMS + u_hi / 4;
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
        ray_out_exact[out_at + k] = 1'b1;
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
    $display("case %s: %0d register writes, %0d bricks, %0d voxel beats, %0d acc_in beats, %0d acc_out beats",
             name, writes, bricks, voxels, rays_in, rays_out);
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
  function automatic void expect_undefined_rays(int b);
    for (int k = 0; k < BRICK_BEATS; k++)
      ray_out_exact[brick_out_first[b] + k] = 1'b0;
  endfunction

  // tlast on beam 'beam' of slice 'slice', and the rest of that slice never sent
  function automatic void voxel_tlast_early(int b, int slice, int beam);
    int at;
    int removed;
    at      = brick_voxel_first[b] + slice * SLICE_BEAMS + beam;
    removed = SLICE_BEAMS - 1 - beam;
    voxel_beat[at][64] = 1'b1;
    for (int i = at + 1; i < voxel_total - removed; i++)
      voxel_beat[i] = voxel_beat[i + removed];
    voxel_total          -= removed;
    brick_voxel_count[b] -= removed;
    if (slice < 3)
      brick_slice3_first[b] -= removed;
    brick_framing[b] = 1'b1;
    expect_undefined_rays(b);
  endfunction

  // no tlast on the last beam of slice 'slice', then 'junk' beats that the
  // engine must discard, the last of them with tlast
  function automatic void voxel_tlast_late(int b, int slice, int junk);
    int at;
    at = brick_voxel_first[b] + slice * SLICE_BEAMS + SLICE_BEAMS - 1;
    voxel_beat[at][64] = 1'b0;
    for (int i = voxel_total - 1; i > at; i--)
      voxel_beat[i + junk] = voxel_beat[i];
    for (int k = 1; k <= junk; k++) begin
      voxel_beat[at + k]  = {3'b000, k == junk, 16'h0bad, 16'h0fff, 16'h0000, 16'(k)};
      voxel_brick[at + k] = b;
    end
    for (int i = voxel_total; i < voxel_total + junk; i++)
      voxel_brick[i] = b;
    voxel_total          += junk;
    brick_voxel_count[b] += junk;
    if (slice < 3)
      brick_slice3_first[b] += junk;
    brick_framing[b] = 1'b1;
    expect_undefined_rays(b);
  endfunction

  // acc_in brick cut short: tlast on beat 'beat', and the rest never sent
  function automatic void acc_in_tlast_early(int b, int beat);
    int at;
    int removed;
    at      = brick_in_first[b] + beat;
    removed = BRICK_BEATS - 1 - beat;
    ray_in_beat[at][128] = 1'b1;
    for (int i = at + 1; i < ray_in_total - removed; i++)
      ray_in_beat[i] = ray_in_beat[i + removed];
    ray_in_total      -= removed;
    brick_in_count[b]  = beat + 1;
    brick_framing[b]   = 1'b1;
    expect_undefined_rays(b);
  endfunction

  // acc_in brick without tlast, then 'junk' beats to be discarded; every ray
  // of the brick was loaded, so its result stays defined
  function automatic void acc_in_tlast_late(int b, int junk);
    int at;
    at = brick_in_first[b] + BRICK_BEATS - 1;
    ray_in_beat[at][128] = 1'b0;
    for (int k = 1; k <= junk; k++) begin
      ray_in_beat[at + k]  = {3'b000, k == junk, 64'h0bad_0bad_0bad_0bad, 64'(k)};
      ray_in_brick[at + k] = b;
    end
    ray_in_total     += junk;
    brick_framing[b]  = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Voxel stream
  // ---------------------------------------------------------------------------
  int     voxel_next         = 0;
  int     voxel_stop         = MAX_VOXELS;
  bit     voxel_enable       = 1'b0;
  longint voxel_accepted     = 0;
  longint first_accept_cycle = NEVER;
  longint last_out_cycle     = NEVER;
  int     epoch_first_brick  = 0;
  int     bricks_drained     = 0;

  function automatic void note_voxel_accept(int i);
    int b;
    b = voxel_brick[i];
    if (brick_push_start[b] == NEVER)
      report_error($sformatf("voxel beat %0d of brick %0d was taken before the brick was pushed",
                             i - brick_voxel_first[b], b));
    if (i == brick_voxel_first[b] + brick_voxel_count[b] - 1)
      brick_last_accept[b] = cycle;
    if (i == brick_latency_beat[b])
      brick_latency_accept[b] = cycle;
    if (first_accept_cycle == NEVER)
      first_accept_cycle = cycle;
    voxel_accepted++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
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
  bit acc_in_enable = 1'b0;

  function automatic void note_acc_in_accept(int i);
    int b;
    b = ray_in_brick[i];
    if (brick_push_start[b] == NEVER)
      report_error($sformatf("acc_in beat %0d of brick %0d was taken before the brick was pushed",
                             i - brick_in_first[b], b));
    if (i == brick_in_first[b] + brick_in_count[b] - 1)
      brick_in_done[b] = cycle;
  endfunction

  // acc_in_tready stays low while no pushed brick waits for a load
  always @(posedge clk)
    if (armed && rst_n && acc_in_tready
        && (acc_in_next >= ray_in_total || brick_push_start[ray_in_brick[acc_in_next]] == NEVER))
      report_error("acc_in_tready high with no load pending");

  always @(posedge clk) begin
    if (!rst_n) begin
      acc_in_tvalid <= 1'b0;
    end else begin
      if (acc_in_tvalid && acc_in_tready) begin
        note_acc_in_accept(acc_in_next);
        acc_in_next = acc_in_next + 1;
      end
      if (!acc_in_tvalid || acc_in_tready) begin
        if (acc_in_enable && acc_in_next < ray_in_total && !gap_now(ACC_IN_STREAM)) begin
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
    if (acc_out_tlast != expected[128] || acc_out_tuser != expected[129])
      report_error($sformatf("brick %0d beat %0d: tlast %0b tuser %0b, expected %0b %0b",
                             b, beat, acc_out_tlast, acc_out_tuser, expected[128], expected[129]));
    if (ray_out_exact[acc_out_next]) begin
      for (int half = 0; half < 2; half++)
        if (acc_out_tdata[64 * half +: 64] != expected[64 * half +: 64])
          report_error($sformatf("brick %0d beat %0d %s: 0x%013h, expected 0x%013h", b, beat, ray_name(beat, half),
                                 acc_out_tdata[64 * half +: 64], expected[64 * half +: 64]));
      beats_compared++;
    end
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

  always @(posedge clk) begin
    if (!rst_n)
      acc_out_in_brick = 0;
    else if (armed && acc_out_tvalid && acc_out_tready)
      note_acc_out_beat();
  end

  // ---------------------------------------------------------------------------
  // Voxel stalls
  // ---------------------------------------------------------------------------
  // voxel_tready may be low only with no brick running, or at the first beam
  // of slice 3 while the swap with the neighbours is unfinished. The grace
  // covers the few cycles from the last swap beat to the ray RAM write.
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
    if (brick_framing[b] || (position == 0 && b > 0 && brick_framing[b - 1]))
      return;
    if (position == 0) begin
      if (b != epoch_first_brick && brick_push_ack[b] < brick_last_accept[b - 1])
        report_error($sformatf("voxel_tready low between brick %0d and brick %0d, which was already queued", b - 1, b));
    end else if (voxel_next == brick_slice3_first[b]) begin
      if (swap_pending(b))
        brick_stalls[b]++;
      else
        report_error($sformatf("voxel_tready low at slice 3 of brick %0d after its swap had finished", b));
    end else begin
      report_error($sformatf("voxel_tready low in brick %0d at beam %0d", b, position));
    end
  endfunction

  always @(posedge clk)
    if (armed && check_stalls && rst_n && !voxel_tready)
      check_voxel_stall();

  // ---------------------------------------------------------------------------
  // Ports during reset
  // ---------------------------------------------------------------------------
  function automatic void check_core_ports_quiet(string when);
    if (voxel_tready || acc_in_tready || acc_out_tvalid)
      report_error($sformatf("%s: voxel_tready %0b acc_in_tready %0b acc_out_tvalid %0b, expected all low",
                             when, voxel_tready, acc_in_tready, acc_out_tvalid));
  endfunction

  always @(negedge rst_n)
    if (armed) begin
      #0.001;
      check_core_ports_quiet("at the core reset");
      if (cfg_ack)
        report_error("cfg_ack high at the core reset");
    end

  always @(posedge clk)
    if (armed && !rst_n)
      check_core_ports_quiet("during the core reset");

  always @(negedge reg_rst_n)
    if (armed) begin
      #0.001;
      if (cfg_ack)
        report_error("cfg_ack high at the register-domain reset");
    end

  always @(posedge reg_clk)
    if (armed && (!rst_n || !reg_rst_n) && cfg_ack)
      report_error("cfg_ack high during a reset");

  // ---------------------------------------------------------------------------
  // Protocol checkers
  // ---------------------------------------------------------------------------
  axis_protocol_checker #(.WIDTH(65), .NAME("voxel")) voxel_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .armed   (armed),
    .tvalid  (voxel_tvalid),
    .tready  (voxel_tready),
    .payload ({voxel_tlast, voxel_tdata}),
    .errors  (voxel_protocol_errors)
  );

  axis_protocol_checker #(.WIDTH(129), .NAME("acc_in")) acc_in_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .armed   (armed),
    .tvalid  (acc_in_tvalid),
    .tready  (acc_in_tready),
    .payload ({acc_in_tlast, acc_in_tdata}),
    .errors  (acc_in_protocol_errors)
  );

  axis_protocol_checker #(.WIDTH(130), .NAME("acc_out")) acc_out_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .armed   (armed),
    .tvalid  (acc_out_tvalid),
    .tready  (acc_out_tready),
    .payload ({acc_out_tuser, acc_out_tlast, acc_out_tdata}),
    .errors  (acc_out_protocol_errors)
  );

  register_port_checker register_checker (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rst_n        (rst_n),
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

  initial begin : host
    forever begin
      wait (host_issued != host_served);
      raise_request(host_write, host_address, host_wdata);
      finish_request(host_address, host_rdata);
      host_served++;
    end
  end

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
    $display("register port: cfg_ack seen %0d reg_clk edges after cfg_req at the earliest", ack_edges_min);
    if (ack_edges_min < 3)
      abort_run("cfg_ack returns too soon to place a reset inside the handshake");
  endtask

  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      CTRL:       return 32'h0000_0001;
      IRQ_ENABLE: return 32'h0000_0007;
      SHEAR:      return 32'h01ff_01ff;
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
    expect_status(32'hffff_01ff, value, "STATUS after the last brick");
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
  // Streams restart at brick 'restart', whose first beats are offered in the
  // first cycle after the reset.
  function automatic void point_streams_at(int restart);
    voxel_next   = restart < brick_total ? brick_voxel_first[restart] : voxel_total;
    acc_out_next = restart < brick_total ? brick_out_first[restart] : ray_out_total;
    acc_in_next  = ray_in_total;
    for (int b = brick_total - 1; b >= restart; b--)
      if (brick_load[b])
        acc_in_next = brick_in_first[b];
    voxel_stop        = MAX_VOXELS;
    epoch_first_brick = restart;
    bricks_drained    = 0;
  endfunction

  task automatic core_reset_pulse(real low_ns, int restart);
    rst_n = 1'b0;
    point_streams_at(restart);
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic assert_between_edges();
    @(posedge clk);
    #(0.37 * clk_period);
  endtask

  task automatic power_on_reset();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #0.6;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #40.3;
    reg_rst_n = 1'b1;
    #2.9;
    rst_n     = 1'b1;
    repeat (6) @(posedge reg_clk);
    run_start = cycle;
    armed     = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // Every register of case 'c' reads zero after a core reset
  task automatic check_reset_values(int c, string what);
    expect_status(32'h0000_01ff, 32'h0000_0041, what);
    expect_register(BRICK_COUNT, 32'hffff_ffff, 32'h0, what);
    expect_register(CTRL, 32'hffff_ffff, 32'h0, what);
    if (c >= 0)
      for (int k = 0; k < case_write_count[c]; k++)
        expect_register(register_write[case_write_first[c] + k][39:32], 32'hffff_ffff, 32'h0, what);
  endtask

  task automatic run_cases();
    start_streams();
    push_bricks(0, brick_total - 1);
    wait_for_drain(brick_total - 1);
    check_idle_status(brick_total - 1, brick_total);
  endtask

  task automatic run_workload();
    longint cycles;
    longint composited;
    int     latency;
    int     latency_max;

    watchdog = 2 * voxel_total + 100000;
    run_cases();

    cycles      = last_out_cycle - first_accept_cycle + 1;
    composited  = 0;
    latency_max = 0;
    for (int b = 0; b < brick_total; b++) begin
      composited += longint'(brick_composited[b]);
      latency = int'(brick_first_out[b] - brick_latency_accept[b]) - DRAIN_START;
      if (latency != LATENCY)
        report_error($sformatf("brick %0d: first acc_out beat %0d cycles after its last composited beam, expected %0d",
                               b, latency + DRAIN_START, LATENCY + DRAIN_START));
      if (latency > latency_max)
        latency_max = latency;
    end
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

  // Core reset during a drain with a full queue, then during a load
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
    voxel_stop = brick_voxel_first[1] + 64;
    wait_for_slot();
    push_brick(3);
    expect_status(32'h0000_000f, 32'h0000_000a, "queue full again");
    wait (acc_out_next >= brick_out_first[0] + 128);

    // reset in mid-drain, then accesses in the first cycle after it
    assert_between_edges();
    $display("core reset in the drain of brick 0 after %0d of its beats, %0d bricks queued", acc_out_next, 2);
    core_reset_pulse(10.63 * clk_period, 4);
    gap_percent[ACC_OUT_STREAM] = 0;
    check_reset_values(0, "first access after the core reset");
    write_register(STATUS, 32'h1 << CORE_RESET);
    write_case_registers(4);
    repeat (1000) @(posedge clk);
    if (voxel_next != brick_voxel_first[4] || acc_out_next != brick_out_first[4])
      report_error("the engine moved after a core reset with no brick pushed");
    expect_status(32'h0000_01ff, 32'h0000_0001, "idle after the core reset");
    push_brick(4);
    wait_for_drain(4);

    // reset in mid-load
    push_bricks(5, 5);
    wait (acc_in_next >= brick_in_first[5] + 100);
    assert_between_edges();
    $display("core reset in the load of brick 5 after %0d of its acc_in beats", acc_in_next - brick_in_first[5]);
    core_reset_pulse(7.41 * clk_period, 6);
    check_reset_values(5, "first access after the second core reset");
    write_register(STATUS, 32'h1 << CORE_RESET);
    view_case = -1;
    write_case_registers(6);
    repeat (1000) @(posedge clk);
    if (voxel_next != brick_voxel_first[6] || acc_in_next != brick_in_first[6])
      report_error("a stream moved after a core reset with no brick pushed");
    push_brick(6);
    wait_for_drain(6);
    check_idle_status(6, 1);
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
    $display("register-domain reset %0d reg_clk edges after the push request, before its acknowledge",
             ack_edges_min - 2);
    reg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    #(6.0 * REG_HALF_NS + 1.234);
    reg_rst_n = 1'b1;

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
    reg_rst_n   = 1'b0;
    acks_before = acknowledges;
    raise_request(1'b0, STATUS, 32'h0);
    repeat (3 * ack_edges_min) @(posedge reg_clk);
    if (cfg_ack || acknowledges != acks_before)
      report_error("a request was acknowledged under reg_rst_n in test_mode");
    cfg_req = 1'b0;
    next_host_cycle();
    reg_rst_n = 1'b1;
    check_idle_status(1, 2);

    // core reset
    assert_between_edges();
    core_reset_pulse(4.3 * clk_period, brick_total);
    check_reset_values(0, "first access after a core reset in test_mode");
    write_register(STATUS, 32'h1 << CORE_RESET);

    next_host_cycle();
    test_mode = 1'b0;
    expect_status(32'h0000_01ff, 32'h0000_0001, "idle after test_mode");
  endtask

  // A read of CTRL (set to 1) with a core reset that falls while its
  // acknowledge crosses back to reg_clk, or while cfg_ack is already high.
  // Either way the request, still raised, is served once more after the
  // reset, against reset values.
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
    core_reset_pulse(5.0 * 2.0 * REG_HALF_NS + 3.3, restart);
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
    expect_status(32'h0000_01ff, 32'h0000_0041, "STATUS after the core reset");
    write_register(STATUS, 32'h1 << CORE_RESET);

    // reset with cfg_ack high
    write_register(CTRL, 32'h0000_0001);
    read_across_core_reset(1'b1, 1);
    expect_status(32'h0000_01ff, 32'h0000_0041, "STATUS after the second core reset");
    write_register(STATUS, 32'h1 << CORE_RESET);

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

  // Framing errors go into the bricks as they are loaded
  function automatic void add_framing_error(int b);
    case (b)
      0: voxel_tlast_early(b, 1, 60);
      1: voxel_tlast_late(b, 2, 5);
      3: acc_in_tlast_early(b, 100);
      4: acc_in_tlast_late(b, 3);
      6: voxel_tlast_early(b, 2, 60);
      7: voxel_tlast_early(b, 4, 60);
      default: ;
    endcase
  endfunction

  // Slice 2 of brick 'b' ends early while its load is held back, so the first
  // beams of slice 3 wait in the voxel input. The flag is cleared before the
  // load goes on, and a second flag after it means that a waiting beam was lost.
  task automatic hold_load_behind_early_slice(int b);
    wait (voxel_next >= brick_slice3_first[b]);
    repeat (50) @(posedge clk);
    // The one beat already offered when the hold began may have been taken.
    if (acc_in_next > brick_in_first[b] + 1)
      report_error("the load of the brick went on while acc_in was held back");
    expect_framing_flag(VOXEL_ERROR, "voxel tlast early in slice 2 with the load held back");
    acc_in_enable = 1'b1;
  endtask

  task automatic run_framing();
    irq_override = 6;

    // Sequence numbers wrap past 255 here, so every bit of them changes
    next_sequence = 251;
    start_streams();

    for (int b = 0; b < brick_total; b++) begin
      if (b == 6)
        acc_in_enable = 1'b0;
      push_bricks(b, b);
      if (b == 6)
        hold_load_behind_early_slice(b);
      wait_for_drain(b);
      wait_idle();
      case (b)
        0:       expect_framing_flag(VOXEL_ERROR, "voxel tlast early");
        1:       expect_framing_flag(VOXEL_ERROR, "voxel tlast late");
        3:       expect_framing_flag(ACC_IN_ERROR, "acc_in tlast early");
        4:       expect_framing_flag(ACC_IN_ERROR, "acc_in tlast late");
        6:       expect_no_framing_flag("the slices after the early tlast");
        7:       expect_framing_flag(VOXEL_ERROR, "voxel tlast early in the last slice");
        default: expect_no_framing_flag($sformatf("clean brick %0d", b));
      endcase
      expect_status(32'hffff_0000, {8'(brick_sequence[b]), 8'(brick_sequence[b]), 16'h0},
                    $sformatf("sequence numbers after brick %0d", b));
    end
    if (acc_in_next != ray_in_total)
      report_error("acc_in beats left untaken after the framing errors");
    check_idle_status(brick_total - 1, brick_total);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin : main
    int unsigned seed;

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

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    // tests/cases/bench_bad holds the threshold case with one bit of one
    // expected ray inverted, and +test=threshold +cases=tests/cases/bench_bad
    // must end in BENCH FAIL.
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    for (int s = 0; s < 3; s++) begin
      random_state[s] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (s + 1);
      gap_percent[s]  = 0;
      gap_left[s]     = 0;
    end

    power_on_reset();
    check_reset_values(-1, "after the power-on reset");

    // writes elsewhere with ones at the W1C positions
    write_register(8'h07, 32'hffff_ffff);
    write_register(IRQ_ENABLE, 32'h0000_01f0);
    expect_status(32'h0000_01ff, 32'h0000_0041, "STATUS after writes to other addresses");

    write_register(STATUS, 32'h1 << CORE_RESET);
    expect_status(32'h0000_01ff, 32'h0000_0001, "core_reset cleared");
    if (cfg_irq)
      report_error("cfg_irq high with IRQ_ENABLE clear");

    case (test_name)
      "workload":       plan_case("workload");
      "shear_gaps":     plan_case("shear");
      "seam":           plan_case("seam");
      "gradient":       begin plan_case("gradient_flat"); plan_case("gradient_steep"); end
      "threshold":      plan_case("threshold");
      "core_reset":     begin for (int k = 0; k < 5; k++) plan_case("small"); plan_case("small_load"); plan_case("small_load"); end
      "reg_reset":      for (int k = 0; k < 3; k++) plan_case("small");
      "core_reset_cfg": for (int k = 0; k < 2; k++) plan_case("small");
      "framing":        begin
                          for (int k = 0; k < 3; k++) plan_case("small");
                          for (int k = 0; k < 4; k++) plan_case("small_load");
                          plan_case("small");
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
      "core_reset":     run_core_reset();
      "reg_reset":      run_register_reset();
      "core_reset_cfg": run_core_reset_register();
      "framing":        run_framing();
      "backpressure":   run_backpressure();
      default:          run_cases();
    endcase
    finish_run();
  end

endmodule
