=====================================
render_engine: release notes
=====================================

These are the release notes of render_engine, the two-lane volume ray caster hardened
flat on ASAP7, in two speed grades of the same RTL: render_engine at 1.0 GHz and
render_engine_1100 at 1.1 GHz. Release 1.5 (commit ccb81d8) mends findings D1 to D3
of the design review, faults of release 1.4's layout against the kit's design rule
manual, and lays both grades out again from the floorplan on. It is signed off for the
1.0 GHz grade. Its 1.1 GHz grade is not signed off from a clean checkout, and that
grade's last signed-off release is 1.4 (commit 7b488c0). Section 1 gives release 1.5, section 2 the
notes of release 1.4, section 3 those of release 1.3, section 4 those of release 1.2,
section 5 those of release 1.1, section 6 those of release 1.0.1 and section 7 those
of release 1.0.

1 Release 1.5
=============

1.1 Release
-----------

Release 1.5 is built from commit ccb81d8, whose VERSION file reads 1.5. Run 29
(runs/29_release_15_layout.rst) laid out both grades from the floorplan on with the
changes below, and run 30 (runs/30_eco_hold_buffers.rst) ran both grades' ECO stage
again with its own hold buffers for endpoints that the repair passes over. In the
project's build the 1.0 GHz grade then gave SIGNOFF PASS with 30 checks, its hold at
FF up from run 29's 3.4 ps to 7.0 ps, and the 1.1 GHz grade's stage wrote run 29's
database again, which gave SIGNOFF PASS with 30 checks in both runs. Every own check
passed in both grades, each bad input failing. handoff/ holds run 30's views and
handoff/1100/ run 29's.

From a clean checkout of ccb81d8 with an empty build folder, run 31
(runs/31_release_15_1000.rst) repeated the 1.0 GHz grade's databases and views: make
signoff and ``signoff run --release`` gave SIGNOFF PASS with 31 checks, every own
check passed, and make check-delivered-sdc found all 42 slack items equal. Run 32
(runs/32_release_15_1100.rst) built the 1.1 GHz grade beside it. Its global route
differed from run 29's on the same inputs, because the router's result depends on the
size of the process environment, and on that layout make signoff gave SIGNOFF FAIL:
the rebuilt check found the timing models and SDCs apart from handoff/1100/, and the
hold goal read 5.998 ps against 6 ps on an input port path. Release 1.5 is therefore
signed off for the 1.0 GHz grade alone. Continuous integration passed at ccb81d8 in
818 s in a fresh clone with an empty HOME.

1.2 Changes
-----------

The table lists what changed and why. Findings D1 to D3 of the design review give
each fault with the check that covers it.

====================  ==================================================  ==========================================
Item                  Change                                              Reason
====================  ==================================================  ==========================================
clk pin (D1)          flow/floorplan.tcl draws clk one M5 track wide      The pin was 0.048 um, twice M5's minimum
                      (0.024 um), centred on the M5 track nearest the     width, which rule M5.W.3 forbids; sign-off's
                      die's middle (x = 81.852 um)                        sampled windows missed it
Grid via pads (D2)    flow/pad_keepouts.tcl puts an M3 obstruction 7 nm   The pads' 34 nm edges are short edges,
                      larger on every side over each of the grid's M3     which rule M1.S.2 (for M3) keeps 25 nm
                      via pads before global route; flow/finish.tcl       from other metal; the router came to 18
                      removes them before the final database              nm
Vias onto M1 pins     flow/groute.tcl runs pin access with via-in-pin on  V1 pads stood out of the cells' M1 pins
(D3)                  M1, and the detailed routes of flow/droute.tcl and  and left short edges 18 to 24 nm from
                      flow/eco.tcl pass the same layers                   other M1 (rules M1.S.2, M1.S.4, M1.S.5)
ECO stage hold        flow/eco.tcl puts a BUFx2 of its own, named         The repair rates hold on its own estimate
                      hold_load<N>, in front of each endpoint that the    of the wires once it has run; it read
                      extracted wires put under the 7 ps target and       g_wait[6].old[7] at 7.01 ps where the
                      whose worst hold path after the repair passes no    extracted wires gave 2.97 ps, and left the
                      cell that the repair added, given 50 ps of setup    1.0 GHz grade at 3.4 ps in run 29
                      at SS (ECO_LOAD_SETUP_PS)
Own checks            make check-die-rules measures rule W.3 on M4 to M7  Sign-off's drc samples 38 of the die's
                      and the edge-length spacing rules of M1 to M3, M8   187 windows, and the flow's deck does not
                      and M9 over the whole die, with a generated bad     judge a short edge's gap
                      layout (make check-die-rules-bad, also in
                      continuous integration); scripts/deck_die.py runs
                      the flow's deck over the whole die as a probe
====================  ==================================================  ==========================================

1.3 Figures
-----------

The table compares release 1.5's layout (run 30 at 1.0 GHz, run 29 at 1.1 GHz) with
release 1.4's (run 26), all from their whole sign-off runs. Slacks are the worse of register and port items, in ps.

===========================  ==================  ==================  ==================  ==================
Figure                       1.0 GHz, 1.4        1.0 GHz, 1.5        1.1 GHz, 1.4        1.1 GHz, 1.5
===========================  ==================  ==================  ==================  ==================
Setup, func SS, TT, FF       +27.3, +127.8,      +20.7, +128.2,      +33.1, +123.3,      +34.1, +124.5,
                             +155.3              +155.7              +152.3              +152.6
Hold, func SS, TT, FF        +28.0, +15.5, +7.4  +20.5, +15.4, +8.6  +20.3, +15.4, +7.4  +25.7, +15.6, +9.0
Setup, shift SS, TT, FF      +627.9, +730.8,     +687.1, +769.1,     +623.1, +726.3,     +697.7, +777.4,
                             +789.3              +814.0              +780.9              +822.6
Hold, shift SS, TT, FF       +26.0, +13.5, +7.0  +18.5, +13.4, +7.0  +18.3, +13.4, +6.6  +23.7, +13.6, +7.0
Placed cells                 55,532              55,512              56,201              56,158
Cell area                    8,001.8 um2         8,001.2 um2         8,074.9 um2         8,061.6 um2
Utilization                  57.83%              57.83%              58.29%              58.21%
Wire length                  272,174 um          272,821 um          272,841 um          274,487 um
Power, workload at TT        51.90 mW            51.97 mW            56.45 mW            56.20 mW
Static IR drop               1.01%               1.01%               1.09%               1.09%
Whole-die rules, items       not run             25 of 25            not run             25 of 25
===========================  ==================  ==================  ==================  ==================

Power and IR drop are estimates, because the SRAM views are typical only. The
1.0 GHz grade's functional setup at SS fell by 6.6 ps and its hold at FF rose by
1.2 ps (func) and stayed at 7.0 ps (shift); the 1.1 GHz grade's rose.

1.4 Open items
--------------

The open items of release 1.4 (section 2.4) stand. Release 1.5 adds these.

- The 1.1 GHz grade is not signed off from a clean checkout (run 32). Its global route
  depends on the process environment, and the ECO stage read the input port path
  acc_in_tdata[105] 1.02 ps above sign-off, which left 5.998 ps of hold in shift at FF
  against the goal of 6 ps.
- The GDS and SPEF carry time stamps, so their checksums in render_engine.sha256 are
  not repeated by a rebuild that gives the same geometry and parasitics.
- Sign-off's drc judges 38 of the die's 187 windows of 10 um. make check-die-rules
  covers the whole die for rule W.3 on M4 to M7 and the edge-length spacing rules of
  M1 to M3, M8 and M9 only, and the probe of the flow's whole deck over the whole die
  (scripts/deck_die.py) has not run on release 1.5's layout.
- The router's technology LEF still lacks the manual's edge-length rules. The pad
  keep-outs and via-in-pin on M1 hold the router off the two places where it broke
  them in run 29.

2 Release 1.4
=============

2.1 Release
-----------

Release 1.4 is built from commit 7b488c0, whose VERSION file reads 1.4. Its views and
rows of runs/signoff.csv come from run 26 (runs/26_release_14_signoff.rst), which laid
out both grades from run 25's databases with the scripts of that commit. Each grade's
make signoff gave SIGNOFF PASS in run 26, and every own check passed. From clean
checkouts of 7b488c0 with empty build folders, runs 27 (1.0 GHz) and 28 (1.1 GHz)
repeated it: make signoff and ``signoff run --release`` gave SIGNOFF PASS with 31
checks in each grade, every own check passed with each bad input failing, and make
check-delivered-sdc found all 42 slack items equal in both grades. Run 28's databases
and views equal run 26's byte for byte, and run 27's views passed sign-off's rebuilt
check (runs/27_release_14_1000.rst, runs/28_release_14_1100.rst). Continuous
integration passed at 7b488c0 in 727 s in a fresh clone with an empty HOME, beside
both grades' clean-checkout runs.

2.2 Changes
-----------

The table lists what changed and why. Findings P1 to P4 of the design review give
each fault with the test or check that covers it.

====================  ==================================================  ==========================================
Item                  Change                                              Reason
====================  ==================================================  ==========================================
Read data (P1)        register_file's read_data has no reset and is       A read acknowledged at reg_clk edge 1 of
                      loaded by reads only, and config_port loads         a core reset returned 0, because the
                      cfg_rdata only at the acknowledge of a read         reset cleared the held data while its
                                                                          acknowledge was in the synchronizer
Access after a core   config_port starts no access after a core reset     A write raised just before a 3-cycle
reset (P2)            until it has seen core_reset_reg_n, through a new   core reset was performed twice, because
                      two-stage synchronizer (u_front_end_sync), go low   the reset ended in clk before the front
                      and high again, except in test_mode                 end entered it
Shift SDC (P3)        constraints/shift.sdc holds the scan flops' SE      Plain OpenSTA clocked 295 of 8,397 flops
                      pins at 1 and leaves scan_en free, bounded to 1 ns  with the delivered shift SDCs, since the
                      to the clock gates' test enables, which take it by  kit's clock gate passes no edge with its
                      a tree of their own (scan_en_flops_buffer feeds     test enable held at 1
                      the flops); flow/views_sdc.tcl writes the pins
Reset bound (P4)      constraints/func.sdc bounds every path from the     Specification section 8.1 relies on 250
                      reset pins to 250 ps and lets the timer follow the  ps from the pin through the clear to the
                      synchronizers' clear arcs                           first retiming flop, setup included
Drain interrupt       rtl/ holds release 1.3's drain interrupt, and the   The block is laid out once with all
                      block is laid out again from the RTL                changes; the ECO's scripts stay in
                                                                          eco/drain_irq/ and run at e898053
Global route          flow/groute.tcl routes in full after the repair     The incremental route stopped with
                                                                          congestion at 1.1 GHz that a full route
                                                                          of the same placement did not have
Bench                 tests/bench/drain_irq.patch (release 1.3's          tb/ is locked
                      eco/drain_irq/tb.patch) is applied by make
                      bench-sources to a copy in build/src, which both
                      grades' bench reads; tests/reset_port holds a
                      bench of its own for P1 and P2 (make reset-port)
Own checks            make check-shift-sdc and check-reset-path, and      Each fault of release 1.3 has a check that
                      make reset-port-bad, each with bad inputs           fails on its files
Delivered SDCs        flow/views_sdc.tcl clears the timer's preset and    write_sdc carried the setting into the
                      clear setting before write_sdc, and make            functional SDCs as a set command, which
                      check-delivered-sdc enables the arcs ahead of the   is not SDC (make check-sdc failed 3 of 30
                      delivered SDCs, as the chip must; its bad input     items), and release 1.4's worst output
                      drops both clocks' hold uncertainty at SS           hold at SS is on reg_clk
====================  ==================================================  ==========================================

2.3 Figures
-----------

The table compares release 1.4's layout (run 26) with release 1.3's ECO databases
(run 22), both from their whole sign-off runs. Slacks are the worse of register and
port items, in ps. At TT and FF the worst functional setup of release 1.4 is the reset
bound of 250 ps, which release 1.3 bounded to 1 ns, and the worst shift setup is
scan_en's bound of 1 ns to the clock gates, which release 1.3 held by case analysis.

===========================  ==================  ==================  ==================  ==================
Figure                       1.0 GHz, 1.3        1.0 GHz, 1.4        1.1 GHz, 1.3        1.1 GHz, 1.4
===========================  ==================  ==================  ==================  ==================
Setup, func SS, TT, FF       +12.2, +178.9,      +27.3, +127.8,      +35.2, +145.5,      +33.1, +123.3,
                             +240.4              +155.3              +189.8              +152.3
Hold, func SS, TT, FF        +22.1, +14.9, +7.5  +28.0, +15.5, +7.4  +20.5, +15.5, +8.3  +20.3, +15.4, +7.4
Setup, shift SS, TT, FF      +708.2, +798.0,     +627.9, +730.8,     +703.3, +795.5,     +623.1, +726.3,
                             +848.8              +789.3              +847.3              +780.9
Hold, shift SS, TT, FF       +20.1, +12.9, +7.0  +26.0, +13.5, +7.0  +18.5, +13.5, +7.0  +18.3, +13.4, +6.6
Placed cells                 56,064              55,532              56,883              56,201
Cell area                    8,138.4 um2         8,001.8 um2         8,213.4 um2         8,074.9 um2
Utilization                  58.69%              57.83%              59.16%              58.29%
Wire length                  269,048 um          272,174 um          270,078 um          272,841 um
Power, workload at TT        51.93 mW            51.90 mW            56.36 mW            56.45 mW
Static IR drop               1.01%               1.01%               1.09%               1.09%
Timed endpoints              34,523              34,467              34,523              34,467
Scan flops                   8,383               8,345               8,383               8,345
===========================  ==================  ==================  ==================  ==================

Power and IR drop are estimates, because the SRAM views are typical only. The RTL
synthesizes to 52,557 cells, and the final databases hold 1,940 hold buffers at 1.0 GHz
and 1,546 at 1.1 GHz (make hold-buffers). The new placement has its own clock tree,
whose skew at the clk registers is 73.6 ps at SS in the 1.0 GHz grade, against 53.2 ps
in the tree of releases 1.0 to 1.3 (integration notes, section 4). The 1.1 GHz grade's
worst hold, +6.6 ps in shift at FF on the input acc_in_tdata[71], lies 0.4 ps under
the ECO stage's own reading of 7.01 ps and above the goal of 6 ps.

2.4 Open items
--------------

The open items of release 1.3 (section 3.5) stand, less the shift SDCs and the reset
bound that this release mends. It adds these.

- The access side's wait after a core reset relies on the front end leaving the reset
  after the clk domain, which holds because reg_clk is ten times slower than clk. A
  reg_clk faster than clk could end the front end's reset unseen and hold off every
  access.
- Sign-off's mutants and faults do not run the register port bench (make
  reset-port), which is a bench of its own.
- The delivered functional SDCs bound the reset path, but a timer follows it through
  the synchronizers' clear only with preset and clear arcs enabled, which no SDC
  command sets. The chip enables them (integration notes, section 3).

3 Release 1.3
=============

3.1 Release
-----------

Release 1.3 is marked by the commit that follows e9f1ab9, whose VERSION file reads
1.3. Commits 7bdcbe0 and e9f1ab9 read VERSION 1.3 too, but would have failed a clean
checkout's make signoff. At 7bdcbe0 the Makefile named the ECO's RTL copies by a
wildcard that make reads before they exist, so the ECO's synthesis would have had no
RTL. At e9f1ab9 the bad input of the ECO's cell check named the 1.0 GHz grade's
databases, which a 1.1 GHz clean checkout does not build. Its views and rows of
runs/signoff.csv come from run 22 (runs/22_drain_irq_eco.rst), whose ECO build
used the scripts of the commit that records it, just before the release commit. Both
ECO configurations gave SIGNOFF PASS with 31 checks in run 22, and make eco-checks
passed in both grades. Runs 23 and 24 built both grades from clean checkouts of
e898053 with empty build folders. Each make signoff gave SIGNOFF PASS with 31 checks
for the frozen design and 32 for its ECO, the lock and record checks among them, and
its own checks passed. Each --release run of the four configurations gave SIGNOFF
PASS, and make check-delivered-sdc and eco-check-delivered-sdc passed 42 of 42 slack
items in both grades. The routed, ECO stage and final databases of the frozen design
are release 1.2's byte for byte, and the ECO's views and netlists are run 22's. The
1.0 GHz grade's make signoff stopped once in the ECO's change, when the kernel ended
its check of the die for want of memory, and its ECO part (make eco-signoff) was run
again in the same checkout (runs/23_release_13_1000.rst). Release 1.3 is signed off.
Continuous
integration passed at 7bdcbe0 in 482 s, and at the release commit e898053 in 511 s,
each in a fresh clone with an empty HOME, with both ECO configurations' lock, design
and bench and the 1.0 GHz ECO's mutants and coverage. The release commit's make eco-synth was run once from an empty build folder
in a fresh clone and wrote the ECO netlist.

3.2 Changes
-----------

The table lists what changed and why.

====================  ==================================================  ==========================================
Item                  Change                                              Reason
====================  ==================================================  ==========================================
Drain interrupt       STATUS bit 10 (drained, W1C) is set by every        The host learnt of a drained brick only
                      counted drain, and IRQ_ENABLE bit 3 adds it to      by polling STATUS.busy, BRICK_COUNT or
                      cfg_irq (specification section 6.2)                 done_sequence
RTL and testbench     eco/drain_irq/rtl.patch and tb.patch, which make    rtl/ and tb/ stay as released, so make
                      applies to copies under each grade's build folder   still builds release 1.2
ECO script            eco/drain_irq/eco.tcl, change.tcl and route.tcl     A released block takes a functional change
                      make the change on the released final database      on its frozen database
                      by explicit commands, then the frozen hold repair,
                      finish and view steps run on the ECO's folder
Configurations        signoff/render_engine_drain_irq.toml and            Each ECO is signed off in its own
                      signoff/render_engine_1100_drain_irq.toml, with     configuration, with its grade's locked
                      [frozen], goals on moved, removed and added cells   limits unchanged
                      and a fault that cuts the ECO's irq term
Views                 handoff/drain_irq/ and handoff/1100/drain_irq/      handoff/ and handoff/1100/ keep release
                                                                          1.2's views, which the frozen
                                                                          configurations compare
Own checks            scripts/check_eco_cells.tcl holds the added logic   Sign-off's cells_added counts both kinds
                      cells and hold buffers apart, and the four-state,   together, and the own checks must run on
                      LANES = 4, scan shift and SLVT scripts take the     the ECO's RTL and database
                      patched RTL and their own build folders
Continuous            make ci also runs both ECO configurations' lock,    As for the frozen configurations
integration           design and bench, and the 1.0 GHz ECO's mutants
                      and coverage
README                cut from 32,153 to about 11,000 characters, the     A user had to dig for the build commands
                      history moved here and to runs/runs.rst             and the status
====================  ==================================================  ==========================================

3.3 The ECO's cells
-------------------

The change is the same list in both grades, 23 logic cells and 2 flops. It has four
more cells than the estimate of specification section 13.2, because the core reset is
inverted once for each of its five uses, each from another copy of its register, so
that no register drives more than 24 sinks. The table gives the cells that it
creates, all named under u_register_file/.

=============================  ===================  ===========================================
Cell                           Master               Function
=============================  ===================  ===========================================
drained_flag$_SDFF_PP0_        SDFHx1_ASAP7_75t_L   STATUS.drained
irq_enable[3]$_SDFFE_PP0P_     SDFHx1_ASAP7_75t_L   IRQ_ENABLE bit 3
drain_irq_address_0_inv        INVx1_ASAP7_75t_R    address bit 0
drain_irq_address_1_inv        INVx1_ASAP7_75t_R    address bit 1
drain_irq_high_decode          AND3x1_ASAP7_75t_R   address bits 7 to 5 zero
drain_irq_low_decode           AND3x1_ASAP7_75t_R   address bits 4 to 2 zero
drain_irq_status_decode        AND4x1_ASAP7_75t_R   address of STATUS
drain_irq_enable_decode        AND4x1_ASAP7_75t_R   address of IRQ_ENABLE
drain_irq_write_and            AND2x2_ASAP7_75t_R   write strobe
drain_irq_reset_inv_drained    INVx1_ASAP7_75t_R    core reset, inverted for drained
drain_irq_reset_inv_enable     INVx1_ASAP7_75t_R    core reset, inverted for IRQ_ENABLE bit 3
drain_irq_reset_inv_irq        INVx1_ASAP7_75t_R    core reset, inverted for the irq term
drain_irq_reset_inv_read_10    INVx1_ASAP7_75t_R    core reset, inverted for read_data[10]
drain_irq_reset_inv_read_3     INVx1_ASAP7_75t_R    core reset, inverted for read_data[3]
drain_irq_clear_and            AND3x1_ASAP7_75t_R   W1C of bit 10
drain_irq_drained_keep         NOR2x1_ASAP7_75t_R   drained held unless cleared
drain_irq_drained_next         OA21x2_ASAP7_75t_R   drained next state
drain_irq_enable_write         NAND2x1_ASAP7_75t_R  write to IRQ_ENABLE, inverted
drain_irq_enable_keep          NAND2x1_ASAP7_75t_R  enable held unless written
drain_irq_enable_next          OA211x2_ASAP7_75t_R  IRQ_ENABLE bit 3 next state
drain_irq_drained_inv          INVx1_ASAP7_75t_R    drained, true
drain_irq_enable_inv           INVx1_ASAP7_75t_R    IRQ_ENABLE bit 3, true
drain_irq_irq_term             AO31x2_ASAP7_75t_R   fourth term of the registered irq
drain_irq_read_10_term         AO31x2_ASAP7_75t_R   STATUS bit 10 in read_data[10]
drain_irq_read_3_term          AO31x2_ASAP7_75t_R   IRQ_ENABLE bit 3 in read_data[3]
=============================  ===================  ===========================================

No start cell was moved, removed or resized. The D pins of irq, read_data[10] and
read_data[3] moved to the AO31 outputs, and the SI pin of irq_enable[1] to the QN of
irq_enable[3], so that both flops join scan chain 10 (553 to 555 flops) behind
push_repeat_flag. Both flops hang on one leaf net of the ungated tree
(clknet_leaf_7_clk_regs at 1.0 GHz, clknet_leaf_4_clk_regs at 1.1 GHz), which gains two
sinks and no cell. The frozen hold repair then added 8 hold buffers in each grade, and
6 slew buffers (load_slew4791 to load_slew4796) at 1.0 GHz, on paths that the nets
routed again had moved. Sign-off counts 39 and 33 added cells, 0 moved, removed or
resized, and 333 and 165 nets routed again. Fill is not among them. make eco-checks
counts 31 and 25 logic cells and flops (the slew buffers among them) against the
target of 40, and 8 hold buffers in each grade against the target of 20.

3.4 Figures
-----------

The table compares each grade's ECO with its release 1.2 database, both from their
whole sign-off runs (runs 18 and 22). The 1.0 GHz grade's worst setup fell by 4 ps at
SS, on a path that the nets routed again had moved, and stays met. Slacks are the worse of register and port
items, in ps.

===========================  ==================  ==================  ==================  ==================
Figure                       1.0 GHz, 1.2        1.0 GHz, 1.3        1.1 GHz, 1.2        1.1 GHz, 1.3
===========================  ==================  ==================  ==================  ==================
Setup, func SS, TT, FF       +16.2, +179.2,      +12.2, +178.9,      +35.2, +145.2,      +35.2, +145.5,
                             +240.3              +240.4              +188.7              +189.8
Hold, func SS, TT, FF        +23.4, +14.9, +7.5  +22.1, +14.9, +7.5  +18.8, +15.2, +8.3  +20.5, +15.5, +8.3
Setup, shift SS, TT, FF      +707.4, +797.6,     +708.2, +798.0,     +710.6, +800.3,     +703.3, +795.5,
                             +848.4              +848.8              +851.4              +847.3
Hold, shift SS, TT, FF       +21.4, +12.9, +7.0  +20.1, +12.9, +7.0  +16.8, +13.2, +7.0  +18.5, +13.5, +7.0
Placed cells                 56,025              56,064              56,850              56,883
Cell area                    8,134.4 um2         8,138.4 um2         8,209.9 um2         8,213.4 um2
Utilization                  58.67%              58.69%              59.14%              59.16%
Wire length                  268,316 um          269,048 um          269,385 um          270,078 um
Power, workload at TT        51.92 mW            51.93 mW            56.36 mW            56.36 mW
Static IR drop               1.01%               1.01%               1.09%               1.09%
Timed endpoints              34,515              34,523              34,515              34,523
===========================  ==================  ==================  ==================  ==================

Power and IR drop are estimates, because the SRAM views are typical only. The patched
RTL synthesizes to 52,551 cells against the frozen RTL's 52,804. That netlist serves
the equivalence check alone, and the difference comes from synthesis, not from the
change.

3.5 Open items
--------------

The open items of release 1.2 (section 4.7) stand. The ECO adds these.

- The directed case measures the register port's latency in the bench, because the
  specification gives no cycle count for it. It does not test a core reset in the cycle
  of a counted drain, or a write to IRQ_ENABLE in the cycle of an event, whose outcomes
  the interface description states.
- The change routes again every net that crosses a new cell, and every net near a
  marker that a round leaves, so its wires reach far beyond the register file (333
  and 165 nets routed again with the hold repair's) and moved other paths by a few
  picoseconds. The router misses corner spacing against the wires that it holds, so
  each grade needed two or three rounds of the change before its check of the die
  found no new marker.
- The ECO has no spare cells. A later functional change is again made by new cells on
  the database, with fill taken out and put back.

4 Release 1.2
=============

4.1 Release
-----------

Release 1.2 is built from commit b27fb2d, whose VERSION file reads 1.2. Each grade was
built from a fresh clone of that commit, placed beside the project's folder so that
sign-off finds the locked limits and testbench, with no uncommitted file and no build
folder, both at once on 14 of the machine's 15 cores.

- Run 20 (Run 20: release 1.2, the 1.0 GHz grade from a clean checkout): ``make
  signoff`` on the eight threads of the Makefile's block for the grade built render_engine
  from the RTL to the GDS and the hand-off views, ran the whole `signoff` run and the
  project's own checks, and ended with exit 0 after 2 hours 34 minutes 11 seconds
  (detailed route 1 hour 10 minutes, ECO stage 31 minutes, its sign-off run 21
  minutes). ``signoff run signoff/render_engine.toml --release -j 4`` on the same
  build took 31 minutes 50 seconds, and ``make check-delivered-sdc`` 2 minutes 43
  seconds (42 of 42 slack items equal; its bad SDC differs as it should). Both
  sign-off runs gave::

     SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

- Run 21 (Run 21: release 1.2, the 1.1 GHz grade from a clean checkout): ``make
  GRADE=1100 signoff``, with no other setting, on the six threads of the Makefile's
  block for the grade, built render_engine_1100 in build/1100 and ended with exit 0
  after 2 hours 57 minutes 8 seconds (detailed route 1 hour 24 minutes, ECO stage 33
  minutes, its sign-off run 26 minutes). ``signoff run
  signoff/render_engine_1100.toml --release -j 4`` took 35 minutes 13 seconds, and
  ``make GRADE=1100 check-delivered-sdc`` 3 minutes 36 seconds (42 of 42 slack items
  equal; its bad SDC differs as it should). Both sign-off runs gave::

     SIGNOFF PASS render_engine_1100: 31 passed; not applicable: frozen, antenna, levels

Each grade's routed database (5_2_route.odb) equals release 1.1's byte for byte (1.0
GHz a04ece42..., 1.1 GHz 28de5920...), and so do its synthesized netlist and its
placement, clock-tree and global-route databases with run 18's. Each ECO database and
final netlist equals run 18's, and the built abstract, Liberty, SDC, cloning table and
chain file equal the committed views of the grade; the GDS and SPEF carry the time
they were written, so only their checksums differ. The record check held every main
figure to runs/signoff.csv (19 of 19 items in each run), and the lock check passed in
all four sign-off runs. The figures of section 4.5 are run 18's and were repeated by
runs 20 and 21.

Run 19 (Run 19: release 1.2, the 1.0 GHz grade from a clean checkout) was a first
clean-checkout run of the 1.0 GHz grade at b27fb2d with the same verdict and databases,
but its clone lay outside the folder beside which sign-off finds the lock, so its lock
check was not applicable, and make check-delivered-sdc was not run. Run 20 replaces
it.

Continuous integration failed at commit 0350b36 (fresh clone, empty HOME, 1,095 s),
where its model test found the hand-written fault patches under tests/cases/faults and
a hand-edited tests/cases/README.rst that make cases did not write. Commit 694032c
leaves the patches out of that comparison, and commit 5baf01d has make cases write
their paragraph of tests/cases/README.rst. Continuous integration then passed in a
fresh clone with an empty HOME at 5ffac5a in 579 s, beside the 1.1 GHz grade's ECO
stage on six threads, at b27fb2d in 555 s, beside the 1.0 GHz grade's clean-checkout
make signoff on eight threads, and at 55cf2a4, which adds the records of runs 20 and
21, in 653 s on an otherwise idle machine.

4.2 Changes
-----------

The RTL, the floorplan and every stage up to the routed database are release 1.1's,
and each grade's routed database (5_2_route.odb) equals release 1.1's byte for byte
(run 18). The table lists what changed and why.

==================  ==================================================  ==================================
Item                Change                                              Reason
==================  ==================================================  ==================================
Hold margin         the ECO stage repairs hold on the extracted wires   a chip that times the block flat
                    to a target of 7 ps (ECO_HOLD_TARGET_PS in the      has read a block's inner hold 4 to
                    Makefile, stamped), which both its entry test and   6 ps worse on this kit; release
                    its repair read, in up to three rounds, each a      1.1 left +2.5 ps (1.0 GHz) and
                    session of its own (ECO_HOLD_ROUNDS)                +3.8 ps (1.1 GHz) at FF in shift
Hold goal           each grade's sign-off configuration holds a goal    so that sign-off judges the 6 ps
                    of at least 6 ps of worst hold slack                that the chip needs
ECO route check     once a route round is clean, the router's check     run 17's check of the changed
                    over the whole die is compared with the same check  nets' tiles dropped two M2
                    of the round's input, and the nets of each new      corner-spacing markers that its
                    marker between two nets are routed again            first 1.1 GHz round made
ECO clock nets      clock nets keep their wires: none is released       run 17's first trial routed 27
                    beside a new cell or routed again for a marker      clock nets again and moved the
                                                                        skew of their paths
Reset check         up to edge 2 after an assertion every port must be  the old check failed a flow-
                    what the block drives without the reset, learnt by  control fall of acc_in_tready at
                    a rehearsal of each reset; from edge 2 every gated  909 ps and excused any early
                    port must be low; no port or lane count excused     voxel_tready at two lanes
                    (specification section 8.1)
Directed reset      reset_phases adds a core reset at the edge where    the failing case stays in the
                    acc_in_tready falls behind the previous brick's     bench, and its log shows the fall
                    drain, and fails unless that fall is seen
Fault patches       four [[fault]] patches in each configuration gate   a bench must be seen to fail an
                    voxel_tready, acc_in_tready, acc_out_tvalid and     early gate
                    cfg_ack by the first retiming flop
Thread count        each grade's block of the Makefile sets THREADS     make GRADE=1100 signoff built on
                    (8 and 6), and every stage's input stamp holds it   eight threads, not the released six
Hold endpoints      make hold-endpoints counts the endpoints under a    to count what the repair must
                    hold margin by mode, corner and what they feed,     mend, and to show what it left
                    with their setup slack at SS
==================  ==================================================  ==================================

4.3 Hold before the repair
--------------------------

``make hold-endpoints`` on release 1.1's final databases (runs 15 and 16) counted the
endpoints under 6 ps of hold by mode, corner and what they feed, with the worst setup
slack at SS of the paths into them (Run 17: 6 ps of hold for the chip's flat timing,
section 2). None lay under 6 ps at SS or TT.

=======  =====  ======  =====  ====  ========  ====  ========  ===========
Grade    Mode   Corner  Total  SRAM  Port      Scan  Other     Worst setup
                                     register        register  at SS
=======  =====  ======  =====  ====  ========  ====  ========  ===========
1.0 GHz  func   FF         10     7         0     0         3     +710.0 ps
1.0 GHz  shift  FF         90    14         0    12        64     +584.4 ps
1.1 GHz  func   FF          2     1         0     0         1     +116.4 ps
1.1 GHz  shift  FF         81    13         2    15        51     +116.4 ps
=======  =====  ======  =====  ====  ========  ====  ========  ===========

Sign-off's own table of run 15 lists 93 shift endpoints under 6 ps; the other three are
voxel_tdata input paths that the script reads 0.49 ps higher.

4.4 The ECO stage's hold target
-------------------------------

The target is 7 ps (ECO_HOLD_TARGET_PS), the goal of 6 ps plus the gap between the
stage's own view and sign-off's, rounded up. On run 15's database the stage's view
(both modes at once, clk at 10 ps of hold uncertainty, SPEF from its own extraction)
read every register, scan and SRAM endpoint within 0.01 ps of sign-off's, but input
port paths up to 0.49 ps better, and its repair's estimate of new wires read up to
0.96 ps above their extraction in run 17's trial b. The extracted worst hold decides
whether another round follows, so the estimate's gap is taken up by rounds, and the
target keeps the port paths' gap. The stage leaves without repair only when the worst
hold already reaches the target.

4.5 Figures
-----------

Run 18 (Run 18: the ECO stage's check of the whole die, and both grades' views) built
both grades from the RTL on the final settings; their views and rows of
runs/signoff.csv are renewed from those builds. The routed databases are release
1.1's byte for byte.

The 1.0 GHz grade (release 1.1: run 15; release 1.2: run 18 at commit e2a293b, whose
ECO stage at commit 09f84c2 wrote the same database byte for byte):

==================================  ==============  ==========================  ==========================
Figure                              Limit           Release 1.1                 Release 1.2
==================================  ==============  ==========================  ==========================
Verdict, make signoff               SIGNOFF PASS    PASS, 30 checks             PASS, 30 checks
Setup, func at SS, TT and FF        0 ps            +16.1, +178.4, +240.4 ps    +16.2, +179.2, +240.3 ps
Setup, shift at SS                  0 ps            +707.5 ps                   +707.4 ps
Hold, func at SS, TT and FF         6 ps (goal)     +23.4, +13.5, +4.5 ps       +23.4, +14.9, +7.5 ps
Hold, shift at SS, TT and FF        6 ps (goal)     +21.4, +11.5, +2.5 ps       +21.4, +12.9, +7.0 ps
Hold buffers                        none            1,442                       1,637
Placed cells, final utilization     none            55,830, 58.6%               56,025, 58.7%
Cell area                           none            8,120.17 um2                8,134.39 um2
Clock slew, register clock pins     60 ps           32.3 ps                     32.9 ps
SLVT share                          32% or less     19.0%                       18.9%
Power, 64-cube workload at TT       none            51.9 mW (estimate)          51.9 mW (estimate)
Wire length                         none            268,037 um                  268,316 um
==================================  ==============  ==========================  ==========================

The 1.1 GHz grade (release 1.1: run 16; release 1.2: run 18 at commit 09f84c2):

==================================  ==============  ==========================  ==========================
Figure                              Limit           Release 1.1                 Release 1.2
==================================  ==============  ==========================  ==========================
Verdict, make signoff               SIGNOFF PASS    OPEN, 26 pass, 4 open on    PASS, 30 checks
                                                    the old reset check
Setup, func at SS, TT and FF        0 ps            +35.2, +144.8, +190.3 ps    +35.2, +145.2, +188.7 ps
Setup, shift at SS                  0 ps            +710.6 ps                   +710.6 ps
Hold, func at SS, TT and FF         6 ps (goal)     +19.6, +12.1, +5.8 ps       +18.8, +15.2, +8.3 ps
Hold, shift at SS, TT and FF        6 ps (goal)     +17.6, +10.1, +3.8 ps       +16.8, +13.2, +7.0 ps
Hold buffers                        none            1,360                       1,529
Placed cells, final utilization     none            56,681, 59.1%               56,850, 59.1%
SLVT share                          32% or less     19.1%                       19.0%
Power, 64-cube workload at TT       none            56.3 mW (estimate)          56.4 mW (estimate)
Wire length                         none            269,102 um                  269,385 um
==================================  ==============  ==========================  ==========================

Worst setup at SS moved by +0.1 ps (1.0 GHz) and 0.0 ps (1.1 GHz), and no setup figure
lost more than 1.6 ps (the 1.1 GHz grade's func at FF). In the ECO stage the 1.0 GHz
grade took 187 buffers and 540 routed nets in round 1 (+2.51 to +6.68 ps in the
stage's view) and 8 buffers and 24 nets in round 2 (to +7.01 ps); the 1.1 GHz grade
took 214 cells and 607 nets in round 1 (-0.94 to +6.86 ps) and 1 cell and 7 nets in
round 2 (to +7.00 ps), the 7 including the four nets of two corner-spacing markers
that round 1's route made and its check of the die found. The stage took about 30
minutes in each grade on this machine. The 1.1 GHz grade's final database holds 169
more placed cells and hold buffers than release 1.1's, where its ECO stage reported
215 added cells. The 46 are release 1.1's own ECO cells. Both releases' stages start
from the same routed database (1,320 hold buffers among 56,635 placed cells), and
release 1.1's stage had added 46 cells to it (40 hold buffers and 6 slew buffers),
which release 1.2's databases do not hold. A comparison of build/1100/flow/5_3_eco.odb
with its input build/1100/flow/5_2_route.odb, cell by cell in one OpenROAD session,
lists the 215 as 209 hold buffers (hold5930 to hold6138, BUFx2_ASAP7_75t_R, 208 in
round 1 and one in round 2) and 6 slew buffers from repair_design on three nets
(load_slew5924, load_slew5925, wire5926, load_slew5927, wire5928 and load_slew5929),
and no cell removed or resized. 215 less 46 gives 169, as does 209 less 40. make
hold-buffers counts only cells named hold, so it leaves the slew buffers out. make
hold-endpoints on each final database counts no endpoint under 6 ps at any corner in
either mode (run 18).

make hold-buffers sorts the 1.0 GHz grade's 1,637 hold buffers by what they feed: port
input registers 560, scan inputs 294, other registers 32 and logic ahead of registers
751, none an SRAM input. Release 1.1 had 1,442 (554, 248, 32 and 608), and the ECO
stage's repair added the other 195 (specification section 10.3 gives the budget).

The 1.0 GHz grade's build in run 18 wrote the views and rows of runs/signoff.csv of run
17 (commit 9714b50) again, and commit 299f95b renewed only its GDS and SPEF checksums.
The 1.1 GHz grade's views were renewed from run 18's build at commit f1b7eea. Its
Liberty and SDC changed, because the hold buffers moved its timing, while its LEF,
cloning table and chain file stay run 13's byte for byte.

4.6 The reset check
-------------------

Specification section 8.1 now states the rule that the testbench holds. Up to edge 2
after an assertion every port is what the block would drive without the reset, which
the testbench learns by rehearsing each reset from the power-on reset of its episode
with the same random draws and clock phases. Every gated port is low from edge 3 until
the domain leaves reset, and from edge 2 when the assertion lies clear of an edge, as
in every bench case. No port and no lane count is excused.

- reset_phases adds a core reset at the edge where acc_in_tready falls by flow control
  behind the previous brick's drain, placed by a scout pass, and fails unless that fall
  is seen. At 1.0 ns its log reads "load stall: acc_in_tready fell after edge 1 of reset
  4 by flow control, as in its rehearsal without the reset, while acc_in beat 8 of
  brick 1 waited behind the drain of brick 0 at acc_out beat 3" on the RTL and in
  gatesim (run 18's 1.0 GHz sign-off run), and at 0.909 ns "... while acc_in beat 9 of brick 1 waited
  behind the drain of brick 0 at acc_out beat 4" on the RTL and in gatesim (run 18's
  1.1 GHz sign-off run).
- Four [[fault]] patches in each configuration (tests/cases/faults) gate voxel_tready,
  acc_in_tready, acc_out_tvalid and cfg_ack by the first retiming flop, so that the
  port falls after edge 1. The bench fails each on the ports' values up to edge 2, and
  sign-off's faults check passed 4 of 4 in each configuration (run 18's sign-off runs of both grades).
- Release 1.1's bench, run once against the voxel_tready patch, passed all its twelve
  runs: it did not catch the early gate.
- Mutants 30 of 30 and 19 of 20 and coverage 100% of lines and 99% of branches in both
  configurations, as in release 1.1's 1.0 GHz grade, read in run 18's sign-off runs of both grades.
- The four render_engine_1100 rows left signoff/pending, which holds no row.

4.7 Open items
--------------

The open items of release 1.1 (section 5.5) stand, less the first two, which this
release closes, and these are added:

- No chip has timed either grade flat, so the 4 to 6 ps by which a top's flat timing
  has read a block's inner hold worse on this kit is the sign-off tool's figure, not
  one measured on this block.
- The ECO stage acts only on markers between two nets that the round's input lacks;
  markers of one net alone, which sign-off passed in runs 17 and 18, are left.
- A net that the ECO stage routes again for a marker and that the incremental global
  route leaves without guides gets broad guides of the stage's own. In run 18 the incremental global route
  gave every such net guides in the round's own session, so the broad guides were
  tried only on the flow's small example design.
- A marker against a clock net can only be mended on its other net, because clock nets
  keep their wires. The stage's check runs in 40 um tiles, each in a session of its own
  apart from the route, since the router's check of the whole die at once needed over
  40 GB, and a route after a check in the same session took the check's stale copy of
  the design (run 18).
- The ECO stage reads shift hold with scan_en free, since OpenSTA times no register
  behind a clock gate whose SE is held at 1, so its shift port budgets count from a
  later mean clock arrival than sign-off's. Its repair uses the functional SDC with both
  enables free, which finds sign-off's shift misses, and its shift report reads
  cfg_wdata paths about 1.4 ps under that merged view.
- The testbench learns the ports' values without a reset by rehearsing each reset from
  the power-on reset of its episode, which takes the twelve runs from about 15 s to
  about 22 s of simulation. The rehearsal is exact only while nothing but the reset
  differs, and the testbench checks that each rehearsal meets its reset at the same
  time, cycle, beats and port history. An early gate is seen only where the port would
  be high after edge 1 without the reset, and reset_phases fails unless every gated
  port is so in one of its resets.


5 Release 1.1
=============

5.1 Release
-----------

Release 1.1 is built from commit 48fd6d2, whose VERSION file reads 1.1. Each grade was
built from a fresh clone of that commit with no uncommitted file and an empty build
folder, both at once on the machine's 15 cores.

- Run 15 (Run 15: release 1.1, the 1.0 GHz grade from a clean checkout): ``make
  signoff`` on the Makefile's eight threads built render_engine from the RTL to the GDS
  and the hand-off views, ran the whole `signoff` run and the project's own checks, and
  ended with exit 0 after 4 hours 18 minutes 57 seconds (detailed route 2 hours 43
  minutes, its sign-off run 33 minutes). ``signoff run signoff/render_engine.toml
  --release -j 4`` on the same build took 47 minutes 22 seconds. Both gave::

     SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

- Run 16 (Run 16: release 1.1, the 1.1 GHz grade from a clean checkout): ``make
  GRADE=1100 THREADS=6 signoff`` built render_engine_1100 in build/1100 on six threads,
  the thread count of its first routed run, and ended with exit 0 after 5 hours 8
  minutes 37 seconds (detailed route 3 hours 9 minutes, its sign-off run 37 minutes).
  Its routed database, final netlist and committed views are run 13's byte for byte.
  Its sign-off run gave::

     SIGNOFF OPEN render_engine_1100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

  The four open checks all stand on one bench item, listed in signoff/pending (section
  1.5). ``signoff run signoff/render_engine_1100.toml --release -j 4`` on the same
  build took 45 minutes 12 seconds and, since the release bars take no open item,
  gave::

     SIGNOFF FAIL render_engine_1100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

  So the 1.1 GHz grade is released with that item open and is not signed off.

The repository keeps no tags, so these notes name the run commit. The commit that adds
these notes, the two runs' records and the release builds' checksums changes nothing
that a stage or a check reads.

Continuous integration passed in a fresh clone with an empty HOME at 48fd6d2 in
1,113 s, beside both grades' release runs, which held 14 of the machine's 15 cores, and
at 0a008c7, which adds release 1.1's records, in 1,039 s on an otherwise idle machine.
At 384244c, which runs the same steps, it passed in 977 s on an otherwise idle
machine. The table gives the time of each step at 384244c.

=============================================  ============  ===========
Step                                           Branch        Time
=============================================  ============  ===========
Synthesis                                      flow          4 min 56 s
Scan swap and floorplan                        flow          7 s
Power grid                                     flow          54 s
Timing-driven placement                        flow          8 min 57 s
Early sign-off run and floorplan checks        flow          1 min 20 s
1.0 GHz grade's test (lock, design, bench)     RTL checks    50 s
1.1 GHz grade's test                           RTL checks    50 s
Mutants                                        RTL checks    3 min 10 s
Coverage                                       RTL checks    47 s
Model tests                                    RTL checks    17 s
Whole run, with tool installation              both          16 min 17 s
=============================================  ============  ===========

The RTL checks run on 7 cores beside synthesis and placement, which take the flow's 8
threads of the machine's 15 cores, and the early sign-off run beside the floorplan
checks. The RTL checks' log is printed when both branches have ended.

5.2 Changes
-----------

==================  ==================================================  ==================================
Item                Change                                              Reason
==================  ==================================================  ==================================
1.1 GHz grade       signoff/render_engine_1100.toml with the locked     the accelerator's faster bin runs
                    limits at 0.909 ns, design_1100.json,               its engines at 1.1 GHz
                    flow/config_1100.mk; make GRADE=1100 builds in
                    build/1100 and hands off in handoff/1100
Stage scripts       FLOW_DIR gives the build folder, CLK_PERIOD_PS      one set of scripts serves both
                    the period on func.sdc's set clk_period line,       grades; unset, each gives the
                    SETUP_REPAIR_MARGIN_PS the clock tree and global    1.0 GHz grade's value
                    route stages' setup margin
Path classes        make path-classes sorts a stage's failing setup     to plan the grade from its paths
                    endpoints by unit and cause
Continuous          runs make GRADE=1100 test beside the 1.0 GHz        the grade's lock, design and bench
integration         grade's checks                                      checks in every run
==================  ==================================================  ==================================

The 1.0 GHz grade did not move: run 15's routed and ECO databases, final netlist,
pictures and every committed view are release 1.0.1's byte for byte, and its sign-off
figures equal runs/signoff.csv (the record check passed 19 of 19 items). Only the GDS
and SPEF checksums in handoff/render_engine.sha256 change, as their date stamps.

5.3 The 1.1 GHz grade
---------------------

At 909 ps the 1.0 GHz flow reached global route with a worst setup slack of -0.2 ps and
85 endpoints below 25 ps (Run 11: the 1.1 GHz grade's clock with the 1.0 GHz flow). The
failing paths were long in logic and held by the repair's own margin of 5 ps, not by
wire, skew or fanout, so the grade raises that margin. The table lists what the grade
changes in each part of the flow, and what it bought, as worst setup at the slow
corner.

=========  ============================================  ==============================================
Part       Change                                        What it bought
=========  ============================================  ==============================================
Synthesis  none: ABC is given 909 ps, and the netlist    nothing; the netlist is the same
           is the 1.0 GHz grade's byte for byte
Vt         none: the same flavours, LVT, RVT and SLVT    SLVT share 19.1% against 19.0%, by the repairs
           for the repairs                               alone
Sizing     setup repair margin 20 ps in the clock tree   clock tree +3.2 to +18.6 ps, global route -0.2
           and global route stages, against 5 ps         to +19.1 ps with 85 to 30 endpoints below
                                                         25 ps (runs 11 and 13); sign-off +35.2 ps
Placement  none: the same floorplan, regions and         placement is timing-driven on the grade's own
           padding                                       constraints
Clock      none: the same tree settings                  skew 56.3 ps and latency 291 ps at SS, against
                                                         53.2 and 293
=========  ============================================  ==============================================

The extracted wires at sign-off added 16 ps over the global route's estimate, a
measurement and not a change. SLVT on the critical cones, a faster mapping of the deep
units, flop resizing and a lower cloning limit were weighed on the global route's paths
and not needed (Run 13: the 1.1 GHz grade with its own repair margin, section 2).

5.4 Figures
-----------

==================================  ==============  ==========================  ==========================
Figure                              Limit           render_engine, run 15       render_engine_1100, run 16
==================================  ==============  ==========================  ==========================
Verdict, make signoff               SIGNOFF PASS    PASS, 30 checks             OPEN, 26 pass, 4 open
Clock                               grade           1.0 ns                      0.909 ns
Setup, func at SS, TT and FF        0 ps            +16.1, +178.4, +240.4 ps    +35.2, +144.8, +190.3 ps
Hold, func at SS, TT and FF         0 ps            +23.4, +13.5, +4.5 ps       +19.6, +12.1, +5.8 ps
Hold, shift at SS, TT and FF        0 ps            +21.4, +11.5, +2.5 ps       +17.6, +10.1, +3.8 ps
SLVT share                          32% or less     19.0%                       19.1%
Placed cells, final utilization     none            55,830, 58.6%               56,681, 59.1%
Hold buffers                        none            1,442                       1,360
Static IR drop                      3%              1.01% (estimate)            1.09% (estimate)
Power, 64-cube workload at TT       none            51.9 mW, SRAMs 30.1         56.3 mW, SRAMs 32.2
                                                    (estimate)                  (estimate)
Throughput, latency                 85%, 23 cycles  99.96%, 23 cycles           99.96%, 23 cycles
Wire length                         none            268,037 um                  269,102 um
==================================  ==============  ==========================  ==========================

Both grades start from the frozen outline at 53.88% utilization. The 1.1 GHz grade's
views are in handoff/1100, and the integration notes (section 12) give its clocks and
figures.

5.5 Open items
--------------

signoff/pending holds no row of render_engine, so no check of the 1.0 GHz grade is
waived. The open items of releases 1.0.1 (section 6.4) and 1.0 (section 7.6) stand for
both grades, and these are added:

- render_engine_1100 is not signed off. At 0.909 ns the locked testbench's
  reset_phases run fails its check that acc_in_tready falls two or three edges after a
  core reset in mid-load: the accumulator swap's ready flop falls one edge after by its
  own flow control, before the synchronized reset reaches the port's gate. The port
  accepts no transfer in reset, as the requirements ask, and the testbench excuses the
  same case for voxel_tready at two lanes, so the check is stricter than the
  requirement. The same RTL and testbench pass at 1.0 ns. bench, coverage, mutants and
  gatesim stand open on this one item in four rows of signoff/pending. The testbench
  and RTL are locked for the grade, and a change to either is a later job for both
  grades.
- Hold at FF is thin in both grades: +2.5 ps (1.0 GHz) and +3.8 ps (1.1 GHz), both in
  the shift mode, on register-to-register and register-to-SRAM paths. No chip has
  timed the block flat with its own netlist and parasitics, and on this kit a block's
  internal hold has read 4 to 6 ps worse in a top's flat timing than alone (the
  sign-off tool's notes on closing), so a chip's flat timing may find hold misses
  inside the block.
- Both grades' views carry the cell name render_engine, so a chip takes one grade.
- Run 16 repeats run 13's databases, final netlist and views byte for byte on six
  threads. The grade has not been built on another thread count.
- The scan shift and SLVT checks keep their scratch files in build/ownchecks for both
  grades, so the two grades' own checks must not run at the same time.

6 Release 1.0.1
===============

6.1 Release
-----------

Release 1.0.1 is built from commit b70fe96, whose VERSION file reads 1.0.1. Its run,
run 14 (Run 14: release 1.0.1 from a clean checkout), started from a fresh clone of
that commit with no uncommitted file and an empty build folder. ``make signoff`` on the
Makefile's eight threads built the block from the RTL to the GDS and the hand-off views,
ran the whole `signoff` run and the project's own checks, and ended with exit 0 after
4 hours 22 minutes 39 seconds (detailed route 2 hours 35 minutes, its sign-off
run 42 minutes). Its sign-off run gave::

   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/render_engine.toml --release -j 8`` on the same build took
52 minutes 49 seconds beside make signoff's own sign-off run and gave the same verdict under the
release bars, with nothing open and no check left out. The repository keeps no tags,
so these notes name the run commit. The commit that adds these notes, run 14's record
and the release build's checksums changes nothing that a stage or a check reads.
Continuous integration passed in 17.8 minutes at commit 3de659a and at b70fe96, each
beside other flow runs.

6.2 Changes
-----------

Release 1.0 left three faults for chip integration and the block's next ECO. The
table lists what release 1.0.1 changes for each, and why.

==================  ==================================================  ==================================
Item                Change                                              Reason
==================  ==================================================  ==================================
Abstract            open on M1 to M4 and on the cell layers over the    release 1.0's abstract obstructed
                    keep-out, obstructed there on M5 to M9, which the   the keep-out on every layer, so
                    block draws (flow/views.tcl,                        the chip could neither place nor
                    flow/keepout_layers.tcl)                            reach its thermal monitor there
Abstract check      make check-lef holds the keep-out open below M5     the check held the keep-out
                    and closed on the drawn layers, and rejects         obstructed on M1 to M4
                    release 1.0's abstract
SRAM clock pins     make check-sram-clock holds the eight SRAM clock    sign-off's clock slew check covers
                    pins to 60 ps at TT, with SS and FF as figures      the register clock pins only
ECO stage           extraction in a session of its own, and the nets    the buffering path left an M2
                    over a changed cell routed with it                  short at a new buffer, and lost
                                                                        11 M2 shapes on the way to the GDS
==================  ==================================================  ==================================

The short came from the new buffer's only M2 access point, on a track that a held wire
of a passing net used, and the lost shapes from extract_parasitics, which rewrites the
wires of its own session and drops their patches (Run 12: the ECO stage's buffering
path on run 10's database). On run 10's routed database, with buffers in place of the
driver swap, the stage added 12 cells, routed 37 nets in one round with no violation
left, and passed routing, DRC, LVS, electrical and slack. The release keeps the swap,
which the stage still writes byte for byte as in release 1.0.

6.3 Figures
-----------

No figure of the sign-off run moved. Run 14's routed database, ECO database and final
netlist are run 10's byte for byte, its sign-off figures equal runs/signoff.csv (the
record check passed 19 of 19 items), and runs/signoff.csv was not renewed. The table
gives the main figures and the views that changed.

=================================  ==========================  ==========================
Figure or view                     Release 1.0 (run 10)        Release 1.0.1 (run 14)
=================================  ==========================  ==========================
Verdict, make signoff              PASS, 30 checks             PASS, 30 checks
Setup, worst (func, SS)            +16.1 ps                    +16.1 ps
Hold, worst (shift, FF)            +2.5 ps                     +2.5 ps
Power, 64-cube workload            51.9 mW (estimate)          51.9 mW (estimate)
Wire length                        268,037 um                  268,037 um
Final netlist                      db39fd2d...                 db39fd2d...
Abstract, keep-out on M1 to M4     obstructed                  open
Abstract check                     25 items                    41 items
SRAM clock pin slew, TT            not checked                 at most 38.5 ps of 60
GDS, SPEF checksums                c688f70e..., 8631404f...    36434caa..., 017853cf...
=================================  ==========================  ==========================

The SRAM clock pins read at most 52.8 ps at SS and 31.2 ps at FF, lane 1's slice RAM
being the slowest at every corner (integration notes, section 4).

6.4 Open items
--------------

signoff/pending holds no row of this configuration, so no check of the 1.0 GHz block
is waived. The open items of release 1.0 (section 7.6) stand, less the three that this
release closes, and these are added:

- The kit's technology LEF has no OVERLAP layer, so the abstract cannot state the
  keep-out as a notch in the block's outline, and the chip places the monitor inside
  the block's box by its own floorplan (integration notes, section 8.1). This was tried
  in a small top with a stand-in cell, without routing.
- make check-lef finds the layers that the block draws in the keep-out with the same
  query as the abstract's writer, so a layer that the query missed would be missed by
  both.
- The ECO stage's buffering path has had no whole sign-off run and no hold-only case.
- The ECO stage holds every unchanged wire as a special wire while it routes, so a new
  wire beside a clock net that stays held keeps only the default spacing. Slew is still
  mended by a faster flavour of the driver first, which changes no wire. A stopped ECO
  stage leaves its child extraction running.
- make check-sram-clock expects the pins of two lanes by name (slice and ray RAM of
  each lane), so a change of LANES must change it.

7 Release 1.0
=============

7.1 Release
-----------

Release 1.0 of render_engine is the two-lane volume ray caster hardened flat on ASAP7
at 1.0 GHz, signed off by the machine's `signoff` command. Its run, run 10 (Run 10:
release 1.0 from a clean checkout), is built from commit 9f55472, whose VERSION file
reads 1.0. Commit 757d39c adds these notes, the run's record and the release build's
checksums of the GDS, netlist and SPEF, and changes no RTL, constraint, flow script,
check or committed view other than those checksums.

The release run started from a fresh clone of 9f55472 with no uncommitted file and an
empty build folder. ``make signoff`` on the Makefile's eight threads built the block
from the RTL to the GDS and the hand-off views, ran the whole `signoff` run and the
project's own checks, and ended with exit 0 after 4 hours 32 minutes (detailed route
2 hours 56 minutes, its sign-off run 32 minutes 52 seconds). Its sign-off run gave::

   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/render_engine.toml --release -j 8`` on the same build took 32
minutes 19 seconds and gave the same verdict under the release bars, with nothing open
and no check left out. Its record check found every main figure within the record's
tolerance of runs/signoff.csv, and in fact equal to it at the file's rounding. The
release build's final netlist and every committed view are equal byte for byte to
those of run 09, the closure run that the figures of the README were first taken from
(Run 10: release 1.0 from a clean checkout, section 5). The figures below are the
release run's.

7.2 Frozen values
-----------------

The RTL of commit 30a19a8 is frozen with two lanes (the block specification, section
12.3). The table gives the values frozen with it.

=====================  =====================================================
Value                  Frozen
=====================  =====================================================
LANES                  2
LATENCY                22 cycles from a step's entry to its ray RAM write
DRAIN_START            4 cycles
Core                   159.408 x 99.630 um (369 rows of 0.270 um)
Die                    163.728 x 103.950 um (core margin 2.160 um)
Die area               17,019.53 um2
Starting utilization   53.88%
=====================  =====================================================

7.3 Verdict by check
--------------------

The table gives the verdict of every check in the release run (``--release``). Four
checks have nothing to judge in this block, and the reason is given in place of the
items.

============  ========  ======  ==========================================================
Check         Verdict   Items   Result
============  ========  ======  ==========================================================
lock          pass      2       locked limits copied unchanged and included
design        pass      14      design description complete
bench         pass      16      12 runs bit-exact with the model, goals measured
coverage      pass      3       lines 100%, branches 99% (198 of 200)
mutants       pass      2       30 of 30 and 19 of 20 caught
gatesim       pass      24      synthesized netlist passes the bench from four starts
size          pass      2       49,713 cells, buffers and ties aside
equiv         pass      6       final netlist equal to the synthesized one (scan_en = 0)
rtl           pass      6       synthesized netlist equal to the RTL (scan_en = 0)
structure     pass      7       no unlisted latch, loop or constant output
crossings     pass      9       every crossing synchronized as listed
frozen        n/a       0       the configuration freezes nothing
placement     pass      4       every cell placed, legal and inside the die
macros        pass      7       SRAMs inside the die, on grid, without overlap
grid          pass      7       supplies connected
routing       pass      6       0 of 56,347 nets open, 0 violations
antenna       n/a       0       the kit has no antenna rules
power         pass      4       51.9 mW at TT on the 64-cube workload (estimate)
ir            pass      2       1.01% static drop, at most 3% (estimate)
drc           pass      3       258 rules clean
lvs           pass      7       layout matches the netlist
corners       pass      11      SS, TT and FF in both modes
parasitics    pass      3       every net extracted at each corner
slack         pass      42      setup and hold met in both modes at every corner
clocks        pass      16      skew at port registers, clock slew
electrical    pass      13      slew and capacitance within Liberty's limits
sdc           pass      23      constraints hold at three corners
constrained   pass      19      every port and path constrained
exceptions    pass      3       16 exceptions, each with its reason and paths
rebuilt       pass      12      committed views equal the built ones
levels        n/a       0       no hardened block inside
goals         pass      5       throughput, latency, die area
faults        n/a       0       no project fault is listed
record        pass      19      main figures equal to runs/signoff.csv
============  ========  ======  ==========================================================

7.4 Targets
-----------

The table compares the targets with the release run's results. Figures that rest on
the SRAMs' views are estimates, because those views are typical only.

==================================  ======================  ==========================  ========
Target                              Limit                   Measured                    Status
==================================  ======================  ==========================  ========
Throughput over the 64-cube volume  85% or more             99.96%                      met
Latency, beam to ray RAM write      23 cycles (frozen)      23 cycles                   met
Die area (frozen outline)           17,019.50 to 17,019.55  17,019.53 um2               met
                                    um2
Bench runs bit-exact with model     all                     12 of 12                    met
Mutants caught                      26 of 30, 14 of 20      30 of 30, 19 of 20          met
Coverage, lines and branches        90%                     100% and 99%                met
Cells                               about 50,000            52,804 after synthesis      met
Core clock, setup at slow corner    1.0 GHz                 +16.1 ps                    met
Hold at fast and slow corners       0 ps                    +2.5 ps (shift, FF)         met
Hold buffers on SRAM inputs         about 750               0 of 1,442 hold buffers     met
Fanout after cloning                24 sinks                24 (260 registers cloned)   met
Starting utilization                54%                     53.88%                      met
Outline aspect                      1.6                     1.6000                      met
Four-state reset simulation         no unknown output       pass                        met
SLVT share                          32% or less             19.0%                       met
Scan shift through every chain      pass                    pass, 16 chains, order and  met
                                                            clock as the chain file
Routing, DRC, LVS, antennas         clean                   no router or DRC            met
                                                            violation, LVS clean (the
                                                            kit has no antenna rules)
Clock slew, port buffers            signoff's limits        32.3 ps, every port         met
                                                            buffered
Slew and capacitance                Liberty's limits        within, after the ECO       met
                                                            stage's driver swap
Static IR drop                      3%                      1.01% (estimate)            met
Power, 64-cube workload             none                    51.9 mW, SRAMs 30.1         info
                                                            (estimate)
==================================  ======================  ==========================  ========

7.5 Views delivered
-------------------

The hand-off folder handoff/ holds the views of the release build. Sign-off's rebuilt
check held each committed view to the one just built. The table lists the views.

=================================  =========================================================
File                               Content
=================================  =========================================================
render_engine.lef                  abstract: pins on their edges and layers, VDD and VSS on
                                   M8 and M9, obstructions on every layer
render_engine_slow.lib             timing model at SS, written in a session of its own
render_engine_typical.lib          timing model at TT
render_engine_fast.lib             timing model at FF
render_engine_func_CORNER.sdc      functional constraints at slow, typical and fast, in
                                   standard SDC commands only
render_engine_shift_CORNER.sdc     scan shift constraints at slow, typical and fast
render_engine.chains               16 scan chains in shift order, with clock and inversion
render_engine_clones.tsv           260 cloned registers with fanout and placed slack before
                                   and after cloning
render_engine.sha256               checksums of the GDS, netlist and SPEF
=================================  =========================================================

Each timing model is written without the SDC's driving cells, so that the chip's own
drivers time the ports. Every exception of the delivered SDC keeps the reason written
above it in the project's SDC, as its -comment or, for case analysis, as a comment.

The GDS (83 MB, 10.7 MB compressed), the gate-level netlist and the SPEF are not
committed, because the repository holds no layout, netlist or parasitics.
render_engine.sha256 holds the checksums of the release build's files, and ``make
views`` writes them again from the final database. The GDS and SPEF carry the time
they were written, so a rebuild changes their checksums; the netlist's is the same in
run 09 and the release run. The integration notes give the pin map, budgets, clocks,
resets, scan, power and keep-out.

7.6 Open items
--------------

signoff/pending is empty, so no check is waived. The list gives what stays open or
unmeasured, with its figure and reason.

- SRAM-based figures are estimates. The macros' views are typical only, so sign-off
  derates their arcs and marks every path through them as an estimate. Power is
  51.9 mW, of which 30.1 mW is the SRAMs' (the macro Liberty's 22.1 mW for the four
  plus sign-off's 2 mW for each). On the specification's 2 mW for each SRAM the block
  draws about 29.8 mW. The static drop of 1.01% rests on the same power.
- One control mutant of 20 survives: the compositor's ray RAM read guard
  (rtl/compositor.sv, line 40) cannot act for any legal input since a framing error
  flushes the lanes, and neither can the slice RAM read restart in the lane. Coverage
  misses two branches, of the accumulator swap's pair select and of the voxel input,
  that serve four lanes only.
- The abstract obstructs M1 to M9 over the whole die, the keep-out included, so the
  chip's placer cannot take the keep-out from the abstract alone (integration notes,
  section 8).
- Sign-off's clock slew check covers the 8,393 register clock pins, at most 32.3 ps at
  TT against 60 ps. The SRAM clock pins, outside that check, read up to 38.5 ps in the
  same timing listing.
- The ECO stage's buffering path has not routed clean on any run: it left one M2 short
  at a new buffer on runs 08 and 09. The release took the driver swap path, which
  changes no wire, so an ECO that adds buffers must pass LVS before it is used.
- The port outputs are undefined at power-up until the second clock edge under reset,
  because the retiming flops behind the reset synchronizers have no asynchronous clear
  (the block specification, section 8.1).
- The scan shift simulation runs both clocks in phase. Each flop's clock is checked by
  tracing its clock pin to its port in the database, not by simulation.
- The four-state reset simulation runs on a synthesized netlist, because Icarus cannot
  parse the RTL's packed array parameters, and the LANES = 4 simulation holds
  acc_out_tready high, so backpressure at four lanes is not tested.
- The clock-tree and global-route stages print a hold-buffer count that leaves out
  buffers inside the lanes' hierarchy. make hold-buffers gives the whole count.
- The register file's placement region guides only the global placer, because the
  detailed placer crashes on grouped cells with padding.
- Continuous integration stops at placement, so its floorplan check reports the
  keep-out's six routed items as not run. They run on the final database in make
  check-floorplan-final, which make signoff calls.
