// ---------------------------------------------------------------------------
// reset_port_tb.sv  Register port accesses met by a core reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_port_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam real CLK_START_NS = 0.5;
  localparam real REG_START_NS = 0.8;
  localparam real REG_HALF_NS  = 5.0;
  localparam real CLEAR_NS     = 0.25;
  localparam real PHASE_LOW    = 0.1;
  localparam real PHASE_HIGH   = 0.4;
  localparam real SET_UP_DELAY = 1.0;
  localparam int  RESET_CYCLES = 3;
  localparam int  LEAVE_EDGE   = 4;
  localparam int  SETTLE_EDGES = 20;
  localparam int  ACK_TIMEOUT  = 400;
  localparam int  PHASE_SEARCH = 2000;
  localparam int  READ_LAST    = 90;
  localparam int  WRITE_LAST   = 40;
  localparam int  NO_RESET     = -1;

  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] WINDOW = 8'h08;
  localparam logic [7:0] SLAB   = 8'h09;
  localparam logic [7:0] PUSH   = 8'h0A;

  localparam logic [31:0] RESUME       = 32'h0000_0002;
  localparam logic [31:0] CORE_RESET   = 32'h0000_0040;
  localparam logic [31:0] IDLE_STATUS  = 32'h0000_0001;
  localparam logic [31:0] RESET_STATUS = 32'h0000_0241;
  localparam logic [31:0] ONE_QUEUED   = 32'h0000_0004;
  localparam logic [31:0] PUSH_REPEAT  = 32'h0000_0100;
  localparam logic [31:0] WINDOW_VALUE = 32'h0d02_0d02;
  localparam logic [31:0] SLAB_VALUE   = 32'h003c_5a02;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;

  logic         voxel_tready;
  logic         acc_in_tready;
  logic [127:0] acc_out_tdata;
  logic         acc_out_tvalid;
  logic         acc_out_tlast;
  logic         acc_out_tuser;

  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;

  logic [15:0]  scan_out;

  render_engine dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .voxel_tdata    (64'h0),
    .voxel_tvalid   (1'b0),
    .voxel_tlast    (1'b0),
    .voxel_tready   (voxel_tready),
    .acc_in_tdata   (128'h0),
    .acc_in_tvalid  (1'b0),
    .acc_in_tlast   (1'b0),
    .acc_in_tready  (acc_in_tready),
    .acc_out_tdata  (acc_out_tdata),
    .acc_out_tvalid (acc_out_tvalid),
    .acc_out_tlast  (acc_out_tlast),
    .acc_out_tuser  (acc_out_tuser),
    .acc_out_tready (1'b1),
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
  // clk is built from whole picoseconds, so that 909 ps stays 909 ps. At
  // 1000 ps every reg_clk edge comes 0.3 of a clk period after a clk edge.
  int  period_ps = 1000;
  real clk_period;

  initial begin
    real high;
    if (!$value$plusargs("period_ps=%d", period_ps))
      period_ps = 1000;
    clk_period = period_ps / 1000.0;
    high       = (period_ps / 2) / 1000.0;
    clk        = 1'b0;
    #(CLK_START_NS);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_START_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
      #(REG_HALF_NS);
    end
  end

  realtime last_clk_rise = 0.0;
  realtime last_reg_rise = 0.0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge reg_clk)
    last_reg_rise = $realtime;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  string trial_name   = "power-up";
  int    errors       = 0;
  int    trial_errors = 0;

  function automatic void report_error(string message);
    errors++;
    trial_errors++;
    $display("ERROR [%0.3f ns] %s: %s", $realtime, trial_name, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset and its reg_clk edges
  // ---------------------------------------------------------------------------
  bit reset_asserted  = 1'b0;
  bit reset_released  = 1'b0;
  int assertion_edges = 0;
  int release_edges   = 0;

  always @(posedge reg_clk) begin
    if (reset_asserted)
      assertion_edges++;
    if (reset_released)
      release_edges++;
  end

  // Assertion clear of edges
  function automatic bit clear_of_edges();
    realtime now;
    now = $realtime;
    return now > last_clk_rise && last_clk_rise + clk_period - now >= CLEAR_NS && now > last_reg_rise
           && last_reg_rise + 2.0 * REG_HALF_NS - now >= CLEAR_NS;
  endfunction

  task automatic core_reset(int offset);
    #(offset * clk_period);
    if (!clear_of_edges())
      report_error($sformatf("bench fault: the assertion at %0.3f ns is not clear of an edge", $realtime));
    rst_n          = 1'b0;
    reset_asserted = 1'b1;
    #(RESET_CYCLES * clk_period);
    rst_n          = 1'b1;
    reset_released = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------------------
  // The port is sampled at the falling edge of reg_clk, where it holds what a
  // host flop takes at the next rising edge, without a race against the
  // engine's own flops.
  bit      watching       = 1'b0;
  int      acknowledges   = 0;
  logic    previous_ack   = 1'b0;
  realtime request_time   = 0.0;
  realtime first_ack_time = 0.0;

  always @(negedge reg_clk) begin
    if (watching) begin
      // unknown values
      if ($isunknown(cfg_ack))
        report_error($sformatf("cfg_ack is %b", cfg_ack));
      else if (cfg_ack && $isunknown(cfg_rdata))
        report_error($sformatf("cfg_rdata is 0x%08h while cfg_ack is high", cfg_rdata));

      // acknowledges seen
      if (cfg_ack === 1'b1 && previous_ack !== 1'b1) begin
        if (acknowledges == 0)
          first_ack_time = last_reg_rise;
        acknowledges++;
      end

      // gated acknowledge
      if (reset_asserted && assertion_edges >= 2 && !(reset_released && release_edges >= LEAVE_EDGE)
          && cfg_ack !== 1'b0)
        report_error($sformatf("cfg_ack %b after edge %0d of the core reset, expected low", cfg_ack,
                               assertion_edges));
    end
    previous_ack = cfg_ack;
  end

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------
  // The host samples the port as the monitors do and drives its outputs
  // output_delay after a rising edge of reg_clk. ack_edge is the edge of the
  // core reset after which it saw cfg_ack high, or -1 before the assertion.
  real output_delay = SET_UP_DELAY;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int ack_edge, output bit answered);
    int edges;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    read_data = 'x;
    ack_edge  = -1;
    answered  = 1'b0;

    // wait for cfg_ack
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      report_error($sformatf("no cfg_ack within %0d reg_clk cycles for the access to 0x%02h", ACK_TIMEOUT, address));
    end else begin
      answered  = 1'b1;
      read_data = cfg_rdata;
      ack_edge  = reset_asserted ? assertion_edges : -1;
    end

    // drop the request
    @(posedge reg_clk);
    #(output_delay);
    cfg_req = 1'b0;
    edges   = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (cfg_ack !== 1'b0 && edges < ACK_TIMEOUT);
    if (cfg_ack !== 1'b0)
      report_error($sformatf("cfg_ack stays high after the access to 0x%02h", address));
    @(posedge reg_clk);
    #(output_delay);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          ack_edge;
    bit          answered;
    register_access(1'b1, address, data, ignored, ack_edge, answered);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int ack_edge;
    bit answered;
    register_access(1'b0, address, 32'h0, data, ack_edge, answered);
  endtask

  // ---------------------------------------------------------------------------
  // Trial steps
  // ---------------------------------------------------------------------------
  // Power-up reset of both domains
  task automatic power_up();
    watching        = 1'b0;
    reset_asserted  = 1'b0;
    reset_released  = 1'b0;
    assertion_edges = 0;
    release_edges   = 0;
    output_delay    = SET_UP_DELAY;
    cfg_req         = 1'b0;
    cfg_write       = 1'b0;
    cfg_addr        = 8'h0;
    cfg_wdata       = 32'h0;
    @(negedge reg_clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period / 2.0);
    rst_n = 1'b1;
    repeat (LEAVE_EDGE + 2) @(posedge reg_clk);
    #(output_delay);
  endtask

  task automatic set_up(bit descriptor);
    logic [31:0] status;
    write_register(CTRL, RESUME);
    write_register(STATUS, CORE_RESET);
    if (descriptor) begin
      write_register(WINDOW, WINDOW_VALUE);
      write_register(SLAB, SLAB_VALUE);
    end
    read_register(STATUS, status);
    if (status !== IDLE_STATUS)
      report_error($sformatf("STATUS 0x%08h after the set-up, expected 0x%08h", status, IDLE_STATUS));
  endtask

  // The request is raised at the middle of a clk cycle, a little after a
  // reg_clk edge that lies 0.1 to 0.4 of a clk period after a clk edge. At
  // 909 ps the two clocks drift by 1 ps a reg_clk cycle, so such an edge may
  // take a few hundred cycles to come round. The alignment keeps every reset
  // assertion at least 250 ps before the next edge of either clock.
  task automatic raise_point();
    real phase;
    for (int k = 0; k < PHASE_SEARCH; k++) begin
      @(posedge reg_clk);
      phase = ($realtime - last_clk_rise) / clk_period;
      if (phase >= PHASE_LOW && phase <= PHASE_HIGH) begin
        output_delay = (0.5 - phase) * clk_period;
        #(output_delay);
        return;
      end
    end
    report_error("bench fault: no reg_clk edge in the phase window");
    $finish;
  endtask

  // Access with a core reset
  task automatic access_under_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
                                    input int offset, output logic [31:0] read_data, output int ack_edge,
                                    output bit answered);
    raise_point();
    request_time = $realtime;
    acknowledges = 0;
    previous_ack = cfg_ack;
    watching     = 1'b1;
    fork
      register_access(write, address, data, read_data, ack_edge, answered);
      if (offset != NO_RESET)
        core_reset(offset);
    join
    repeat (SETTLE_EDGES) @(posedge reg_clk);
    watching = 1'b0;
    #(output_delay);
    if (acknowledges != 1)
      report_error($sformatf("%0d acknowledges for one request, expected exactly one", acknowledges));
  endtask

  function automatic string offset_name(int case_number, int offset);
    if (offset == NO_RESET)
      return $sformatf("case %0d without a reset", case_number);
    return $sformatf("case %0d offset %0d", case_number, offset);
  endfunction

  function automatic string ack_place(int ack_edge);
    if (ack_edge < 0)
      return "before the core reset";
    if (ack_edge == 0)
      return "before edge 1 of the core reset";
    return $sformatf("after edge %0d of the core reset", ack_edge);
  endfunction

  // ---------------------------------------------------------------------------
  // Case 1: read of STATUS
  // ---------------------------------------------------------------------------
  // Up to edge 1 of the reset the acknowledge is the one without the reset,
  // with the idle STATUS. A later one serves the request after the reset,
  // against reset values.
  task automatic read_trial(int offset);
    logic [31:0] data;
    logic [31:0] expected;
    int          ack_edge;
    bit          answered;

    trial_name   = offset_name(1, offset);
    trial_errors = 0;
    power_up();
    set_up(1'b0);
    access_under_reset(1'b0, STATUS, 32'h0, offset, data, ack_edge, answered);

    if (answered) begin
      expected = ack_edge <= 1 ? IDLE_STATUS : RESET_STATUS;
      if (data !== expected)
        report_error($sformatf("cfg_rdata 0x%08h with cfg_ack %s, expected 0x%08h", data, ack_place(ack_edge),
                               expected));
    end
    if (offset == NO_RESET)
      $display("RUN case 1 without a reset: cfg_ack rises %0.1f clk cycles after cfg_req",
               (first_ack_time - request_time) / clk_period);
    $display("trial %s: cfg_rdata 0x%08h with cfg_ack %s, %0d acknowledges, %0d errors", trial_name, data,
             ack_place(ack_edge), acknowledges, trial_errors);
  endtask

  // ---------------------------------------------------------------------------
  // Case 2: descriptor push
  // ---------------------------------------------------------------------------
  // A push acknowledged up to edge 1 of the reset took place before it and is
  // cleared by it. A later acknowledge serves the push once after the reset,
  // against reset values, so it is queued and no sequence number is held
  // before it.
  task automatic push_trial(int offset);
    logic [31:0] ignored;
    logic [31:0] status;
    logic [31:0] expected;
    logic [7:0]  sequence_number;
    int          ack_edge;
    bit          answered;
    string       repeat_note;

    trial_name      = offset_name(2, offset);
    trial_errors    = 0;
    sequence_number = 8'(offset + 2);
    power_up();
    set_up(1'b1);
    access_under_reset(1'b1, PUSH, {24'h0, sequence_number}, offset, ignored, ack_edge, answered);
    read_register(STATUS, status);

    if (offset == NO_RESET)
      expected = IDLE_STATUS | ONE_QUEUED | {8'h0, sequence_number, 16'h0};
    else if (ack_edge <= 1)
      expected = RESET_STATUS;
    else
      expected = RESET_STATUS | ONE_QUEUED | {8'h0, sequence_number, 16'h0};
    repeat_note = (status & PUSH_REPEAT) != 0 ? ", push_repeat shows a second push" : "";
    if (answered && status !== expected)
      report_error($sformatf("STATUS 0x%08h after the push of %0d acknowledged %s, expected 0x%08h%s", status,
                             sequence_number, ack_place(ack_edge), expected, repeat_note));
    if (offset == NO_RESET)
      $display("RUN case 2 without a reset: cfg_ack rises %0.1f clk cycles after cfg_req",
               (first_ack_time - request_time) / clk_period);
    $display("trial %s: STATUS 0x%08h after the push acknowledged %s, %0d acknowledges, %0d errors", trial_name,
             status, ack_place(ack_edge), acknowledges, trial_errors);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  function automatic string offset_list(int offsets[$]);
    string text;
    text = "";
    foreach (offsets[i])
      text = {text, $sformatf(" %0d", offsets[i])};
    return text;
  endfunction

  initial begin : main
    int read_failed[$];
    int push_failed[$];

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = 8'h0;
    cfg_wdata = 32'h0;
    #1;
    $display("RUN clk %0d ps, reg_clk %0.1f ns", period_ps, 2.0 * REG_HALF_NS);

    // read of STATUS
    read_trial(NO_RESET);
    for (int offset = 0; offset <= READ_LAST; offset++) begin
      read_trial(offset);
      if (trial_errors != 0)
        read_failed.push_back(offset);
    end
    $display("RUN case 1, read of STATUS with a core reset 0 to %0d clk cycles after cfg_req: %0d of %0d offsets fail%s",
             READ_LAST, read_failed.size(), READ_LAST + 1, offset_list(read_failed));

    // descriptor push
    push_trial(NO_RESET);
    for (int offset = 0; offset <= WRITE_LAST; offset++) begin
      push_trial(offset);
      if (trial_errors != 0)
        push_failed.push_back(offset);
    end
    $display("RUN case 2, push with a core reset 0 to %0d clk cycles after cfg_req: %0d of %0d offsets fail%s",
             WRITE_LAST, push_failed.size(), WRITE_LAST + 1, offset_list(push_failed));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
