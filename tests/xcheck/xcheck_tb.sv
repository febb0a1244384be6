// ---------------------------------------------------------------------------
// xcheck_tb.sv  Four-state reset run: no unknown control output
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  // Every input other than the clocks and resets stays at zero.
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
    .acc_out_tready (1'b0),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (8'h0),
    .cfg_wdata      (32'h0),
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
  initial begin
    clk = 1'b0;
    #0.25;
    forever #0.5 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #2.718;
    forever #5.007 reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  localparam int OUTPUTS = 8;

  string names [OUTPUTS] = '{"voxel_tready", "acc_in_tready", "acc_out_tvalid", "acc_out_tlast",
                             "acc_out_tuser", "cfg_ack", "cfg_irq", "scan_out"};

  function automatic bit unknown(int index);
    case (index)
      0:       return $isunknown(voxel_tready);
      1:       return $isunknown(acc_in_tready);
      2:       return $isunknown(acc_out_tvalid);
      3:       return $isunknown(acc_out_tlast);
      4:       return $isunknown(acc_out_tuser);
      5:       return $isunknown(cfg_ack);
      6:       return $isunknown(cfg_irq);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Outputs are sampled at both edges of clk and at every reg_clk edge, from
  // three reg_clk cycles after the first reset on. Each output is reported once
  // a phase.
  string phase   = "power-on reset";
  bit    armed   = 1'b0;
  int    samples = 0;
  int    errors  = 0;
  bit    seen [OUTPUTS];

  task automatic check_outputs();
    samples++;
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown(i)) begin
        if (!seen[i])
          $display("ERROR [%0.3f ns] %s is unknown during the %s", $realtime, names[i], phase);
        seen[i] = 1'b1;
        errors++;
      end
  endtask

  always @(clk or reg_clk)
    if (armed)
      check_outputs();

  task automatic enter(string name);
    phase = name;
    foreach (seen[i])
      seen[i] = 1'b0;
    $display("[%0.3f ns] %s", $realtime, name);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // The resets start unknown and fall between clock edges, so the first edge
  // of each domain meets an asserted reset.
  initial begin
    rst_n     = 1'bx;
    reg_rst_n = 1'bx;
    #0.3;
    enter("power-on reset");
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    // The retiming flops behind the synchronizers have no asynchronous clear,
    // so the port gates are known after the second edge of their clock and the
    // logic after the third. Checking starts once both domains are there.
    repeat (3) @(posedge reg_clk);
    #0.1;
    armed = 1'b1;
    repeat (3) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    #2.9;
    rst_n = 1'b1;
    enter("run after the power-on reset");
    repeat (20) @(posedge reg_clk);

    #3.3;
    enter("core reset alone");
    rst_n = 1'b0;
    #25.1;
    rst_n = 1'b1;
    enter("run after the core reset");
    repeat (20) @(posedge reg_clk);

    #4.4;
    enter("register reset alone");
    reg_rst_n = 1'b0;
    #30.7;
    reg_rst_n = 1'b1;
    enter("run after the register reset");
    repeat (20) @(posedge reg_clk);

    $display("RUN xcheck: %0d samples of %0d control outputs, %0d unknown", samples, OUTPUTS, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
