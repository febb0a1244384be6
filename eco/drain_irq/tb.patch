--- a/tb/render_engine_tb.sv
+++ b/tb/render_engine_tb.sv
@@ -27,6 +27,7 @@
   localparam int     MAX_BRICKS   = 96;
   localparam int     MAX_WRITES   = 512;
   localparam int     MAX_CASES    = 24;
+  localparam int     DRAIN_BRICKS = 12;
   localparam longint NEVER        = 64'h3fff_ffff_ffff_ffff;
 
   localparam int     VOXEL_STREAM   = 0;
@@ -56,6 +57,10 @@
   localparam int PUSH_FULL    = 7;
   localparam int PUSH_REPEAT  = 8;
   localparam int DISCARD      = 9;
+  localparam int DRAINED      = 10;
+
+  // IRQ_ENABLE fields
+  localparam logic [31:0] IRQ_DRAINED = 32'h8;
 
   // CTRL fields
   localparam logic [31:0] CTRL_RUN    = 32'h1;
@@ -696,6 +701,7 @@
   longint last_out_cycle     = NEVER;
   int     epoch_first_brick  = 0;
   int     bricks_drained     = 0;
+  bit     drained_seen       = 1'b0;
 
   // Faulty voxel beat
   // The load point may wait for the swap, which moves the entry to discard by
@@ -823,8 +829,19 @@
   int acc_out_in_brick = 0;
   int abandoned_beats  = 0;
 
+  // While held, acc_out_tready lets 'acc_out_pass' more beats through and
+  // is then low.
+  bit acc_out_hold = 1'b0;
+  int acc_out_pass = 0;
+
   always @(posedge clk)
-    acc_out_tready <= !gap_now(ACC_OUT_STREAM);
+    if (acc_out_hold) begin
+      if (acc_out_tvalid && acc_out_tready)
+        acc_out_pass--;
+      acc_out_tready <= acc_out_pass > 0;
+    end else begin
+      acc_out_tready <= !gap_now(ACC_OUT_STREAM);
+    end
 
   function automatic string ray_name(int beat, int half);
     int ray;
@@ -872,6 +889,7 @@
     if (beat == BRICK_BEATS - 1) begin
       brick_out_done[b] = cycle;
       bricks_drained++;
+      drained_seen = 1'b1;
     end
     last_out_cycle = cycle;
     acc_out_next++;
@@ -1116,7 +1134,8 @@
                           reset_signature.exists(k) ? reset_signature[k] : "no such reset"));
     end
     if (core) begin
-      core_reset = 1'b1;
+      core_reset   = 1'b1;
+      drained_seen = 1'b0;
       if (!rehearsing)
         rst_n = 1'b0;
     end else begin
@@ -1337,7 +1356,7 @@
   function automatic logic [31:0] field_mask(logic [7:0] address);
     case (address)
       CTRL:       return 32'h0000_0001;
-      IRQ_ENABLE: return 32'h0000_0007;
+      IRQ_ENABLE: return 32'h0000_000f;
       SHEAR:      return 32'h03ff_03ff;
       SAMPLE:     return 32'h0fff_00ff;
       RAMP:       return 32'h00ff_ffff;
@@ -1452,8 +1471,8 @@
   task automatic check_idle_status(int last_brick, int drained);
     logic [31:0] value;
     wait_idle();
-    value = 32'h0000_0001 | (last_accepted << 16) | (brick_sequence[last_brick] << 24);
-    expect_status(32'hffff_03ff, value, "STATUS after the last brick");
+    value = 32'h0000_0001 | (last_accepted << 16) | (brick_sequence[last_brick] << 24) | (drained_seen << DRAINED);
+    expect_status(32'hffff_07ff, value, "STATUS after the last brick");
     expect_register(BRICK_COUNT, 32'hffff_ffff, drained, "BRICK_COUNT after the last brick");
   endtask
 
@@ -1524,7 +1543,7 @@
   task automatic check_reset_values(int c, bit judge_discard, string what);
     logic [31:0] status;
     logic [31:0] mask;
-    mask = judge_discard ? 32'h0000_03ff : 32'h0000_01ff;
+    mask = judge_discard ? 32'h0000_07ff : 32'h0000_05ff;
     read_register(STATUS, status);
     if ((status & mask) != (32'h0000_0241 & mask))
       report_error($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", what, status,
@@ -1533,6 +1552,7 @@
       discard_confirmed = 1'b1;
     expect_register(BRICK_COUNT, 32'hffff_ffff, 32'h0, what);
     expect_register(CTRL, 32'hffff_ffff, 32'h0, what);
+    expect_register(IRQ_ENABLE, 32'hffff_ffff, 32'h0, what);
     if (c >= 0)
       for (int k = 0; k < case_write_count[c]; k++)
         expect_register(register_write[case_write_first[c] + k][39:32], 32'hffff_ffff, 32'h0, what);
@@ -1668,6 +1688,7 @@
   // mid-brick while both sources go on sending the old brick
   task automatic run_core_reset();
     logic [31:0] data;
+    int          errors;
 
     start_streams();
     write_case_registers(0);
@@ -1702,9 +1723,12 @@
     repeat (1000) @(posedge clk);
     if (voxel_next != brick_voxel_first[4] || acc_out_next != brick_out_first[4])
       report_error("the engine moved after a core reset with no brick pushed");
-    expect_status(32'h0000_03ff, 32'h0000_0001, "idle after the core reset");
+    errors = error_total();
+    expect_status(32'h0000_07ff, 32'h0000_0001, "idle after the core reset");
+    drain_check(errors, "STATUS.drained clear 1000 cycles after the core reset that abandoned the drain of brick 0");
     push_brick(4);
     wait_for_drain(4);
+    drained_before_core_reset(4);
 
     // reset in mid-load, which the neighbor upstream slows so that the
     // reset meets it
@@ -1714,7 +1738,10 @@
     assert_between_edges();
     core_reset_pulse(7.41 * clk_period, 6,
                      $sformatf("core reset in the load of brick 5 after %0d of its acc_in beats", acc_in_next - brick_in_first[5]));
+    errors = error_total();
     set_up_after_core_reset(5, "first access after the second core reset");
+    expect_irq_steady(1'b0, "after the core reset in the load of brick 5");
+    drain_check(errors, "core reset in the load of brick 5: STATUS.drained and IRQ_ENABLE read zero, cfg_irq low");
     view_case = -1;
     write_case_registers(6);
     repeat (1000) @(posedge clk);
@@ -1729,6 +1756,8 @@
     push_bricks(8, 9);
     wait_for_drain(9);
     check_idle_status(9, 2);
+
+    run_drain_interrupt(10);
   endtask
 
   // Brick 'b' loads and streams when the core reset falls, and the fabric and
@@ -1755,7 +1784,7 @@
     write_register(STATUS, 32'h1 << CORE_RESET);
     wait_for_sources("core reset with both sources busy");
     sources_hold_beats = 1'b0;
-    expect_status(32'h0000_020e, 32'h0000_0200, "discard after the old brick's beats");
+    expect_status(32'h0000_060e, 32'h0000_0200, "discard after the old brick's beats");
     expect_register(BRICK_COUNT, 32'hffff_ffff, 32'h0, "BRICK_COUNT after the old brick's beats");
     view_case = -1;
     resume_at(b + 1, 1'b0, "resume after the core reset with both sources busy");
@@ -1843,7 +1872,7 @@
 
     next_host_cycle();
     test_mode = 1'b0;
-    expect_status(32'h0000_03ff, 32'h0000_0001, "idle after test_mode");
+    expect_status(32'h0000_07ff, 32'h0000_0001, "idle after test_mode");
   endtask
 
   // A read of CTRL (set to 1) with a core reset that falls while its
@@ -1908,7 +1937,7 @@
       @(posedge reg_clk);
     if (!cfg_irq)
       report_error({what, ": cfg_irq stays low"});
-    write_register(IRQ_ENABLE, 32'(irq_override) | 32'h0000_01f0);
+    write_register(IRQ_ENABLE, 32'(irq_override) | 32'h0000_05f0);
     expect_status(32'h0000_0030, mask & 32'h0000_0030, {what, ", after a write to IRQ_ENABLE"});
     write_register(STATUS, mask);
     expect_status(32'h0000_0030, 32'h0, {what, ", flag cleared"});
@@ -1950,7 +1979,7 @@
     wait_for_drain(clean);
     wait_for_sources(what);
     repeat (64) @(posedge clk);
-    expect_status(32'hff00_020f, {8'(brick_sequence[clean]), 24'h000201},
+    expect_status(32'hff00_060f, {8'(brick_sequence[clean]), 24'h000201} | (drained_seen << DRAINED),
                   {what, ": discard with the engine idle after the drain"});
     expect_register(BRICK_COUNT, 32'hffff_ffff, bricks_drained, {what, ": BRICK_COUNT"});
     expect_framing_flag(flag, what);
@@ -2297,6 +2326,292 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Drain interrupt
+  // ---------------------------------------------------------------------------
+  task automatic expect_irq(bit level, string what);
+    for (int k = 0; k < 8 && cfg_irq !== level; k++)
+      @(posedge reg_clk);
+    if (cfg_irq !== level)
+      report_error($sformatf("%s: cfg_irq stays %0b", what, cfg_irq));
+  endtask
+
+  task automatic expect_irq_steady(bit level, string what);
+    for (int k = 0; k < 8; k++) begin
+      @(posedge reg_clk);
+      if (cfg_irq !== level) begin
+        report_error($sformatf("%s: cfg_irq %0b, expected %0b", what, cfg_irq, level));
+        return;
+      end
+    end
+  endtask
+
+  function automatic void drain_check(int errors_before, string what);
+    string verdict;
+    verdict = error_total() == errors_before ? "ok" : "FAILED";
+    note($sformatf("drain_irq: %s: %s", what, verdict));
+  endfunction
+
+  function automatic logic [31:0] idle_status(int last_brick);
+    return 32'h0000_0001 | (last_accepted << 16) | (brick_sequence[last_brick] << 24) | (drained_seen << DRAINED);
+  endfunction
+
+  // Brick 'b' was the last counted drain before a core reset in the next
+  // brick's load. The drain interrupt is enabled alone, so cfg_irq follows
+  // STATUS.drained until the reset clears both.
+  task automatic drained_before_core_reset(int b);
+    logic [31:0] status;
+    int          errors;
+    errors = error_total();
+    read_register(STATUS, status);
+    if (!status[DRAINED] || status[31:24] != 8'(brick_sequence[b]))
+      report_error($sformatf("STATUS 0x%08h after the drain of brick %0d, expected drained and done_sequence %0d", status,
+                             b, brick_sequence[b]));
+    write_register(IRQ_ENABLE, IRQ_DRAINED);
+    expect_register(IRQ_ENABLE, 32'hffff_ffff, IRQ_DRAINED, "IRQ_ENABLE with the drain interrupt alone");
+    expect_irq(1'b1, "drain interrupt enabled with STATUS.drained set");
+    drain_check(errors, $sformatf("STATUS 0x%08h after the counted drain of brick %0d, then IRQ_ENABLE 0x%08h %s", status,
+                                  b, IRQ_DRAINED, "and cfg_irq high"));
+  endtask
+
+  // The request is raised 1 ns after a reg_clk edge that lies 0.3 to 0.5 of
+  // a clk period after a clk edge. The reg_clk edges that carry it then stay
+  // clear of the clk edges, so it reaches clk in the same cycle at every
+  // trial.
+  realtime last_clk_rise = 0.0;
+
+  always @(posedge clk)
+    last_clk_rise = $realtime;
+
+  task automatic wait_for_mid_phase(output longint reference);
+    real phase;
+    for (int k = 0; k < 200; k++) begin
+      @(posedge reg_clk);
+      phase = ($realtime - last_clk_rise) / clk_period;
+      if (phase >= 0.3 && phase <= 0.5) begin
+        reference = cycle;
+        return;
+      end
+    end
+    abort_run("drain_irq: no reg_clk edge in the middle of a clk period in 200 edges");
+  endtask
+
+  // Beat 127 of brick 'b' waits with acc_out_tready low while a STATUS access
+  // is raised. acc_out_tready rises at clk edge reference + release_offset +
+  // 2, so that the beat transfers at the next edge.
+  task automatic drain_against_access(int b, int release_offset, bit write, logic [31:0] data,
+                                      output logic [31:0] read_data, output longint ack_offset);
+    longint reference;
+
+    wait (acc_out_next == brick_out_first[b] + BRICK_BEATS - 1);
+    @(negedge clk);
+    for (int k = 0; k < 64 && !acc_out_tvalid; k++)
+      @(negedge clk);
+    if (!acc_out_tvalid || !acc_out_tlast || acc_out_tready) begin
+      abort_run($sformatf("beat 127 of brick %0d is not held: tvalid %0b tlast %0b tready %0b", b, acc_out_tvalid,
+                          acc_out_tlast, acc_out_tready));
+      return;
+    end
+
+    wait_for_mid_phase(reference);
+    fork
+      begin
+        #(HOST_SKEW_NS);
+        cfg_req   = 1'b1;
+        cfg_write = write;
+        cfg_addr  = STATUS;
+        cfg_wdata = data;
+        finish_request(STATUS, read_data);
+      end
+      begin
+        wait (cycle > reference + release_offset);
+        #(0.3 * clk_period);
+        acc_out_pass = 1;
+      end
+      begin
+        wait (cfg_ack);
+        ack_offset = cycle - reference;
+      end
+    join
+    wait_for_drain(b);
+    @(negedge clk);
+    acc_out_hold = 1'b0;
+  endtask
+
+  // Brick 'b' is pushed with its last beat to be held, STATUS.drained is
+  // cleared, and the brick drains against the access. Brick 'previous' is
+  // the last one counted before it.
+  task automatic drain_trial(int b, int previous, int release_offset, bit write, bit irq_low,
+                             output logic [31:0] read_data, output longint ack_offset);
+    @(negedge clk);
+    acc_out_pass = BRICK_BEATS - 1;
+    acc_out_hold = 1'b1;
+    push_bricks(b, b);
+    write_register(STATUS, 32'h1 << DRAINED);
+    drained_seen = 1'b0;
+    expect_status(32'hff00_0400, {8'(brick_sequence[previous]), 24'h0}, $sformatf("before the drain of brick %0d", b));
+    if (irq_low)
+      expect_irq(1'b0, $sformatf("drain interrupt before the drain of brick %0d", b));
+    drain_against_access(b, release_offset, write, 32'h1 << DRAINED, read_data, ack_offset);
+  endtask
+
+  // A read that takes place before the drain returns the previous
+  // done_sequence with drained clear, and one after it the brick's own with
+  // drained set.
+  task automatic drain_read_trial(int b, int previous, int release_offset, output bit after, output longint ack_offset);
+    logic [31:0] status;
+    int          errors;
+    string       order;
+    errors = error_total();
+    drain_trial(b, previous, release_offset, 1'b0, 1'b0, status, ack_offset);
+    after = status[31:24] == 8'(brick_sequence[b]);
+    if (!after && status[31:24] != 8'(brick_sequence[previous]))
+      report_error($sformatf("STATUS read across the drain of brick %0d returned 0x%08h, %s %0d or %0d", b, status,
+                             "expected done_sequence", brick_sequence[previous], brick_sequence[b]));
+    if (status[DRAINED] != after)
+      report_error($sformatf("STATUS read across the drain of brick %0d returned 0x%08h: %s", b, status,
+                             "drained differs from the load of done_sequence"));
+    order = after ? "after the drain, drained set with done_sequence" : "before the drain, drained clear";
+    drain_check(errors, $sformatf("beat 127 of brick %0d released at +%0d, STATUS read 0x%08h %s", b, release_offset,
+                                  status, order));
+  endtask
+
+  task automatic run_drain_interrupt(int first);
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] ignored;
+    int          errors;
+    int          b;
+    int          low;
+    int          high;
+    int          middle;
+    bit          after;
+    longint      ack_offset;
+
+    // set by the counted drain of the previous brick, then cleared
+    errors = error_total();
+    read_register(STATUS, status);
+    read_register(BRICK_COUNT, count);
+    if (!status[DRAINED] || status[31:24] != 8'(brick_sequence[first - 1]))
+      report_error($sformatf("STATUS 0x%08h after the drain of brick %0d, expected drained and done_sequence %0d", status,
+                             first - 1, brick_sequence[first - 1]));
+    drain_check(errors, $sformatf("STATUS 0x%08h after the counted drain of brick %0d, drained set", status, first - 1));
+    errors = error_total();
+    write_register(STATUS, 32'h1 << DRAINED);
+    drained_seen = 1'b0;
+    expect_status(32'hffff_ffff, idle_status(first - 1), "drained cleared after the drain");
+    drain_check(errors, $sformatf("W1C of drained after the drain, STATUS 0x%08h", idle_status(first - 1)));
+
+    // abandoned in discard
+    errors = error_total();
+    b = first;
+    brick_abandoned[b] = 1'b1;
+    write_register(IRQ_ENABLE, IRQ_DRAINED);
+    voxel_stop  = brick_voxel_first[b + 1];
+    acc_in_stop = acc_in_next;
+    push_bricks(b, b);
+    wait_for_discard("drain_irq: voxel tlast early");
+    wait_for_sources("drain_irq: voxel tlast early");
+    repeat (3 * brick_voxel_count[b]) @(posedge clk);
+    expect_status(32'hff00_063f, {8'(brick_sequence[b - 1]), 24'h000211}, $sformatf("brick %0d abandoned in discard", b));
+    expect_register(BRICK_COUNT, 32'hffff_ffff, count, $sformatf("BRICK_COUNT after brick %0d was abandoned", b));
+    expect_irq_steady(1'b0, $sformatf("drain interrupt after brick %0d was abandoned", b));
+    drain_check(errors, $sformatf("brick %0d abandoned in discard by a voxel framing error, %s", b,
+                                  "drained clear, BRICK_COUNT unchanged, cfg_irq low with IRQ_ENABLE 0x00000008"));
+    errors = error_total();
+    write_register(STATUS, 32'h1 << DRAINED);
+    expect_status(32'h0000_0410, 32'h0000_0010, "voxel_error kept by a W1C write of drained");
+    write_register(STATUS, 32'h1 << VOXEL_ERROR);
+    expect_status(32'h0000_0410, 32'h0, "voxel_error cleared");
+    drain_check(errors, "W1C of drained keeps voxel_error, W1C of voxel_error clears it");
+    write_register(IRQ_ENABLE, 32'h7);
+    resume_at(b + 1, 1'b1, "drain_irq: resume after the abandoned brick");
+    release_sources();
+
+    // The access precedes its acknowledge, so beat 127 released at the
+    // acknowledge drains after it. The bisection finds the release at which
+    // the access and the drain fall in one clk cycle.
+    b++;
+    drain_read_trial(b, first - 1, 0, after, ack_offset);
+    if (!after) begin
+      abort_run("drain_irq: beat 127 released at the reference edge drained after the STATUS read");
+      return;
+    end
+    low  = 0;
+    high = int'(ack_offset);
+    while (high - low > 1) begin
+      if (b >= first + DRAIN_BRICKS - 3) begin
+        abort_run("drain_irq: too few bricks for the bisection");
+        return;
+      end
+      b++;
+      middle = (low + high) / 2;
+      drain_read_trial(b, b - 1, middle, after, ack_offset);
+      if (after)
+        low = middle;
+      else
+        high = middle;
+    end
+    note($sformatf("drain_irq: %s %0d cycles after the reference edge meets the access, %s, %s",
+                   "the drain of beat 127 released", high, "measured by the STATUS reads above",
+                   "each raised 1 ns after a reg_clk edge 0.3 to 0.5 of a clk period after a clk edge"));
+
+    // W1C one cycle after the drain, then in its cycle
+    errors = error_total();
+    b++;
+    drain_trial(b, b - 1, high - 1, 1'b1, 1'b0, ignored, ack_offset);
+    drained_seen = 1'b0;
+    expect_status(32'hffff_ffff, idle_status(b), $sformatf("W1C one cycle after the drain of brick %0d", b));
+    drain_check(errors, $sformatf("W1C of drained one cycle after the drain of brick %0d (release +%0d), drained clear",
+                                  b, high - 1));
+
+    errors = error_total();
+    write_register(IRQ_ENABLE, IRQ_DRAINED);
+    b++;
+    drain_trial(b, b - 1, high, 1'b1, 1'b1, ignored, ack_offset);
+    expect_status(32'hffff_ffff, idle_status(b), $sformatf("W1C in the cycle of the drain of brick %0d", b));
+    drain_check(errors, $sformatf("W1C of drained in the cycle of the drain of brick %0d (release +%0d), %s", b, high,
+                                  "drained stays set"));
+    errors = error_total();
+    expect_irq(1'b1, $sformatf("drain interrupt after the drain of brick %0d", b));
+    drain_check(errors, "cfg_irq low before the drain and high after it, with IRQ_ENABLE 0x00000008");
+
+    // enable and the other causes
+    errors = error_total();
+    write_register(IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0, "drain interrupt disabled");
+    drain_check(errors, "IRQ_ENABLE cleared with drained set, cfg_irq fell");
+    errors = error_total();
+    write_register(IRQ_ENABLE, 32'h6);
+    expect_register(IRQ_ENABLE, 32'hffff_ffff, 32'h6, "IRQ_ENABLE with both framing interrupts");
+    expect_irq_steady(1'b0, "framing interrupts with STATUS.drained set");
+    drain_check(errors, "IRQ_ENABLE 0x00000006 reads back, cfg_irq stays low with drained set");
+    errors = error_total();
+    write_register(IRQ_ENABLE, 32'hffff_fff8);
+    expect_register(IRQ_ENABLE, 32'hffff_ffff, IRQ_DRAINED, "IRQ_ENABLE after a write of ones above bit 2");
+    expect_irq(1'b1, "drain interrupt enabled again");
+    drain_check(errors, "IRQ_ENABLE reads 0x00000008 after a write of 0xfffffff8, cfg_irq rose");
+    errors = error_total();
+    write_register(STATUS, 32'hffff_fbff);
+    expect_status(32'hffff_ffff, idle_status(b), "W1C of every bit but drained");
+    expect_irq_steady(1'b1, "W1C of every bit but drained");
+    drain_check(errors, $sformatf("STATUS reads 0x%08h after a W1C write of 0xfffffbff, cfg_irq stays high",
+                                  idle_status(b)));
+    errors = error_total();
+    write_register(STATUS, 32'h1 << DRAINED);
+    drained_seen = 1'b0;
+    expect_status(32'hffff_ffff, idle_status(b), "W1C of drained with the interrupt enabled");
+    expect_irq(1'b0, "drained cleared");
+    drain_check(errors, $sformatf("STATUS reads 0x%08h after a W1C write of drained, cfg_irq fell", idle_status(b)));
+    errors = error_total();
+    write_register(IRQ_ENABLE, 32'h9);
+    expect_irq(1'b1, "slot-free interrupt beside the drain interrupt");
+    write_register(IRQ_ENABLE, 32'h7);
+    drain_check(errors, "cfg_irq high by slot_free with IRQ_ENABLE 0x00000009, as before");
+
+    check_idle_status(b, int'(count) + b - first);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
   // Every pass starts from the same state of the bench and its inputs
@@ -2346,6 +2661,7 @@
     last_out_cycle     = NEVER;
     epoch_first_brick  = 0;
     bricks_drained     = 0;
+    drained_seen       = 1'b0;
     framing_accept     = NEVER;
     framing_ends       = 1'b0;
     framing_brick      = 0;
@@ -2356,6 +2672,8 @@
     acc_in_valid_seen  = 1'b0;
     acc_out_next       = 0;
     acc_out_in_brick   = 0;
+    acc_out_hold       = 1'b0;
+    acc_out_pass       = 0;
     abandoned_beats    = 0;
     check_stalls       = 1'b0;
     ready_before       = 1'b0;
@@ -2411,11 +2729,11 @@
 
     // writes elsewhere with ones at the W1C positions
     write_register(8'h07, 32'hffff_ffff);
-    write_register(IRQ_ENABLE, 32'h0000_01f0);
-    expect_status(32'h0000_03ff, 32'h0000_0041, "STATUS after writes to other addresses");
+    write_register(IRQ_ENABLE, 32'h0000_05f0);
+    expect_status(32'h0000_07ff, 32'h0000_0041, "STATUS after writes to other addresses");
 
     write_register(STATUS, 32'h1 << CORE_RESET);
-    expect_status(32'h0000_03ff, 32'h0000_0001, "core_reset cleared");
+    expect_status(32'h0000_07ff, 32'h0000_0001, "core_reset cleared");
     if (cfg_irq)
       report_error("cfg_irq high with IRQ_ENABLE clear");
 
@@ -2441,6 +2759,7 @@
                           for (int k = 0; k < 5; k++) plan_case("small");
                           for (int k = 0; k < 4; k++) plan_case("small_load");
                           plan_case("small");
+                          for (int k = 0; k < DRAIN_BRICKS; k++) plan_case("small");
                         end
       "reset_phases":   for (int k = 0; k < (episode == 0 ? 8 : 3); k++) plan_case("small_load");
       "reg_reset":      for (int k = 0; k < 3; k++) plan_case("small");
@@ -2460,6 +2779,9 @@
       if (test_name == "framing")
         add_framing_error(brick_total - 1);
     end
+    // first brick of the drain interrupt case
+    if (test_name == "core_reset")
+      voxel_tlast_early(10, 1, 60);
 
     case (test_name)
       "workload":       run_workload();
