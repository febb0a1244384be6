===================================================================
 Run 26: release 1.4's layout of both grades, to views and sign-off
===================================================================

1 Purpose
=========

Run 26 takes both grades of release 1.4 from run 25's databases to their views and
whole sign-off: the 1.0 GHz grade from its ECO stage, the 1.1 GHz grade from its
global route. It ran on the Makefile's thread counts (8 and 6), one heavy stage of
each grade at a time beside the other, and peaked at 32 GB of the machine's 47 GB.

2 Layout of the 1.1 GHz grade
=============================

The detailed route ended with no violation in 80 minutes on six threads::

   [INFO DRT-0267] cpu time = 06:52:58, elapsed time = 01:20:32, memory = 16365.97 (MB), peak = 18204.48 (MB)
   droute: 0 violations left

The ECO stage repaired hold in two rounds. The first round's route left five markers
between nets, and the second routed their nets again::

   eco: before shift fast hold  -3.59 ps, 6 endpoints below 0 g_lane[0].u_lane/u_slice_ram/u_macro/wdata_in[22]
   eco: round 1, 273 cells added, 768 nets rerouted in 1 route rounds, 5 routing violations left
   eco: 5 markers left by the round before, 4 of their nets to route again
   eco: worst hold with both modes' paths 6.80 ps before, 7.01 ps after
   eco: round 2, 5 cells added, 18 nets rerouted in 1 route rounds, 0 routing violations left

Neither grade had a pin over the slew limit, so the ECO stage swapped no driver.

3 Delivered functional SDCs
===========================

The 1.0 GHz grade's first make signoff gave SIGNOFF PASS, with only the rebuilt and
record checks failing until the views were copied to handoff/ and the figures
recorded. Its own checks then stopped in make check-sdc::

   FAIL  sdc/render_engine_func_slow.sdc/commands  commands outside the SDC standard: set
   check_sdc: 27 passed, 3 failed

write_sdc had carried constraints/func.sdc's "set ::sta_preset_clear_arcs_enabled 1"
into each functional view SDC as "set sta_preset_clear_arcs_enabled 1", which is a
setting of the timer and not an SDC command. flow/views_sdc.tcl now clears it before
write_sdc. The delivered SDCs then no longer enable the clear arcs, and make
check-delivered-sdc found two items apart::

   FAIL  setup/func/TT  project 0.127760 ns, delivered 0.223780 ns
   FAIL  setup/func/FF  project 0.155320 ns, delivered 0.229820 ns

Those two are the reset bound's paths through the synchronizers' clear, which a timer
follows only with the arcs enabled. The chip must enable them (integration notes,
section 3), so scripts/delivered_sdc_slack.sh now sets them ahead of the delivered
functional SDC, and all 42 items were equal. Its bad input removed clk's hold
uncertainty at SS, which moved hold/func/SS alone, because release 1.4's worst output
hold at SS is on cfg_rdata, a reg_clk port. The bad input now removes both clocks'
hold uncertainty at SS, and the comparison fails on hold/func/SS and
output_hold/func/SS, as the script demands.

4 Sign-off
==========

After make handoff and a run with --record, make signoff and make GRADE=1100 signoff
each gave SIGNOFF PASS, and every own check passed, each bad input failing as it
should::

   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS render_engine_1100: 30 passed; not applicable: frozen, antenna, levels, record

The 1.1 GHz grade's run was the one with --record, whose record check has nothing to
compare. The table gives the own checks that the faults of release 1.4 added, in both
grades.

=================================  ========================================  ========================================
Check                              1.0 GHz                                   1.1 GHz
=================================  ========================================  ========================================
check-shift-sdc, each shift SDC    8,345 of 8,345 scan flops clocked, every  8,345 of 8,345 scan flops clocked, every
                                   SI pin and 16 of 16 scan_out timed        SI pin and 16 of 16 scan_out timed
check-reset-path, worst at SS      156.3 ps + 19.6 ps setup, +74.1 ps        160.0 ps + 20.5 ps setup, +69.5 ps
reset-port, 91 read and 41 write   0 offsets fail                            0 offsets fail
offsets
check-sdc                          30 of 30                                  30 of 30
check-delivered-sdc                42 of 42 items equal                      42 of 42 items equal (run 28)
=================================  ========================================  ========================================

The other own checks gave floorplan 50 of 50, LEF 41 of 41, SRAM clock pins 16 of 16,
the scan shift of all 16 chains, an SLVT share of 19.1% and at most 24 sinks after
cloning in both grades.

5 Figures
=========

The table gives each grade's whole sign-off figures. Slacks are the worse of register
and port items, in ps. Power and IR drop are estimates, because the SRAM views are
typical only.

=======================  ======================  ======================
Figure                   1.0 GHz                 1.1 GHz
=======================  ======================  ======================
Setup, func SS, TT, FF   +27.3, +127.8, +155.3   +33.1, +123.3, +152.3
Hold, func SS, TT, FF    +28.0, +15.5, +7.4      +20.3, +15.4, +7.4
Setup, shift SS, TT, FF  +627.9, +730.8, +789.3  +623.1, +726.3, +780.9
Hold, shift SS, TT, FF   +26.0, +13.5, +7.0      +18.3, +13.4, +6.6
Placed cells             55,532                  56,201
Hold buffers             1,940                   1,546
Utilization              57.83%                  58.29%
Wire length              272,174 um              272,841 um
Power, workload at TT    51.9 mW                 56.4 mW
Static IR drop           1.01%                   1.09%
=======================  ======================  ======================

The worst setup at TT and FF is the reset bound's path in func and scan_en's bound to
the clock gates in shift. The 1.1 GHz grade's worst hold, +6.61 ps in shift at FF from
the input acc_in_tdata[71], lies 0.4 ps under the ECO stage's own reading of 7.01 ps,
and above the goal of 6 ps. The SS clock skew at the clk registers is 73.6 ps at 1.0
GHz (53.2 ps in release 1.3's tree).

6 Not run
=========

The figures of this record come from the project's build folder, which held run 25's
databases. The clean-checkout release runs 27 and 28 build both grades again from an
empty folder.
