============================================================
Run 16: release 1.1, the 1.1 GHz grade from a clean checkout
============================================================

1 Purpose
=========

Run 16 builds the 1.1 GHz grade, render_engine_1100, of release 1.1 from a clean
checkout with an empty build folder and runs its whole sign-off. Run 13 first built the
grade, with its stages to global route at commit 302d809 and its ECO stage, views and
sign-off at 18889d4, so it was not a run of one commit. Run 16 is, and must repeat run
13's database and figures, which runs/signoff.csv records for the grade.

2 Checkout and build
====================

The run commit is 48fd6d2, whose VERSION file reads 1.1. The checkout was a fresh
``git clone`` at that commit, with no uncommitted file (``git status`` empty), and its
build/ was a link to a new, empty folder. ``make GRADE=1100 THREADS=6 signoff`` ran on
six threads, the thread count of run 13, from 21:10:28 and ended with exit 0 at
02:19:06, after 5 hours 8 minutes 37 seconds with a peak of 18.5 GB. Run 15 ran on
eight threads beside it from the same commit. The table gives the time of each stage
from the times its databases were written.

=============================  ==============  ===============================================
Stage                          Time            Note
=============================  ==============  ===============================================
Synthesis                      4 min 44 s      netlist equal to run 13's and to run 15's
Scan swap and floorplan        5 s
Power grid                     45 s            2_3_pdn.odb equal to run 13's and run 15's
Timing-driven placement        8 min 46 s
Cloning                        2 min 58 s
Scan stitch                    2 min 3 s
Clock tree                     11 min 39 s
Global route                   5 min 22 s      5_1_grt.odb equal to run 13's
Detailed route                 3 h 9 min       peak 18.0 GB, 0 violations
ECO stage                      18 min 9 s      46 hold buffers, 143 nets in one round
Fill and GDS                   3 min 29 s
Views and chain file           10 min 36 s     three corners, one session each
Sign-off run (make signoff)    37 min          SIGNOFF OPEN, 26 checks pass
Own checks                     13 min          every check and bad input passes
=============================  ==============  ===============================================

3 Database
==========

Detailed route took the violations after passes 0 to 5 to 12,201, 1,485, 764, 50, 1
and 1, and to none after pass 6::

   [INFO DRT-0267] cpu time = 17:23:09, elapsed time = 03:07:59, memory = 15883.70 (MB), peak = 18027.68 (MB)
   droute: 0 violations left

The routed database 5_2_route.odb is equal byte for byte to run 13's (sha256
28de5920...). The ECO stage found and mended what it did in run 13::

   eco: before shift fast hold  -0.94 ps, 2 endpoints below 0 g_lane[1].u_lane/g_carry[11].sample[5]$_DFF_P_/D
   eco: 46 buffers added, 0 other cells moved, 0 resized, 54 nets over them released, 143 nets to route
   eco: route round 1, 0 routing violations
   eco: after  shift fast hold   3.81 ps, 0 endpoints below 0
   eco: 46 cells added, 143 nets rerouted in 1 rounds, 0 routing violations left

Its database 5_3_eco.odb is run 13's byte for byte (sha256 8bc61c6e...), and so is the
final netlist (7bfc0385...). The abstract, the Liberty models and SDC files at three
corners, the cloning table and the chain file are equal byte for byte to those
committed in handoff/1100. The GDS and SPEF carry the time they were written, so only
their checksums in handoff/1100/render_engine.sha256 change. The flow's pictures of the
placement, the global-route congestion and the final layout are equal byte for byte to
13_placement.png, 13_congestion.png and 13_layout.png.

4 Sign-off
==========

make GRADE=1100 signoff's whole sign-off run, on six jobs, took 37 minutes. Its record
check held every main figure to the grade's rows in runs/signoff.csv, written by run
13::

   PASS  rebuilt      12 of 12 items passed
   OPEN  bench        15 of 16 items passed, 949 s
   OPEN  coverage     1 of 2 items passed, 1282 s
   OPEN  mutants      0 of 1 items passed, 1482 s
   OPEN  gatesim      22 of 24 items passed, 1585 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=56.343 period_ns=0.909 setup_slack_ns=0.035163 hold_slack_ns=0.003813 ...
   SIGNOFF OPEN render_engine_1100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

The four open checks stand on the one bench item of signoff/pending, the reset_phases
run::

   fail run/test=reset_phases: BENCH FAIL 1 errors, after: ERROR [15854.270 ns] acc_in_tready fell after edge 1 of a core reset in mid-load, expected edge 2 or 3

acc_in_tready is the accumulator swap's ready flop gated by core_reset_n
(rtl/accumulator_swap.sv). core_reset_n follows the asynchronous reset synchronizer
and two retiming flops (rtl/render_engine.sv), so it falls after edge 2 of the reset
at the earliest, and at edge 1 the ready flop still takes its functional next state.
Its fall after edge 1 therefore comes from the flop's own flow control, as the bench's
check allows for voxel_tready at two lanes.

``signoff run signoff/render_engine_1100.toml --release -j 4 --out
build/signoff_release`` started at 01:29:00, once the views were written, and took 45
minutes 12 seconds beside make signoff's own sign-off run. The release bars take no
open item, so it gave the same four checks as failures, with exit 1::

   FAIL  bench        15 of 16 items passed, 1235 s
   FAIL  gatesim      22 of 24 items passed, 2070 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL render_engine_1100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

Worst setup and hold of the slack check, in ps, equal to run 13's:

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +35.2     +19.6
func   TT      +144.8    +12.1
func   FF      +190.3    +5.8
shift  SS      +710.6    +17.6
shift  TT      +800.3    +10.1
shift  FF      +851.4    +3.8
=====  ======  ========  ========

5 Own checks
============

make GRADE=1100 signoff ran the project's own checks after its sign-off run. Each
passed, and each bad input failed as it should.

================================  ===================================================
Check                             Result on run 16
================================  ===================================================
Floorplan and keep-out, final     50 of 50 items, keep-out wires and vias included
Floorplan bad inputs              M9 settings, turned ray RAM and keep-out wire fail
LANES = 4 simulation, synthesis   pass, and its bad input (a flipped ray) fails
Four-state reset simulation       pass, and its bad input (a flop without reset) fails
Scan shift                        16 chains shift from 3 random starts against the
                                  chain file; bad lengths, swapped flops and a changed
                                  clock fail
SLVT share                        19.1% (10,747 of 56,246 cells); the bad netlist fails
Fanout after cloning              worst 24 sinks; the placed database before cloning
                                  fails (260 registers over, worst 487)
Abstract against the database     41 of 41 items; release 1.0's abstract and the
                                  edited abstract fail
Delivered SDC stand-alone         30 of 30 items; the bad SDC fails
Delivered SDC slack               42 of 42 slack items equal to the sign-off run's;
                                  the bad SDC differs on hold/func/SS and
                                  output_hold/func/SS alone
SRAM clock pins                   16 of 16 items, at most 38.57 ps at TT, 52.92 ps at
                                  SS and 31.17 ps at FF (lane 1's slice RAM)
Hold buffers by what they feed    1,360: SRAM 9, port registers 537, scan 274,
                                  registers 83, logic 457
================================  ===================================================

make GRADE=1100 check-delivered-sdc is not part of make signoff. It ran once on run
16's build after make signoff had ended, in 6 minutes on eight threads, with the
result in the table: it had not run on the grade before.

6 Not run or open
=================

The grade is not signed off: bench, coverage, mutants and gatesim stand open on the
reset_phases item, and the ``--release`` run fails on them. The testbench and RTL are
locked for the grade. Hold in shift at FF is +3.8 ps. What stays open is listed in the
release notes (section 4.5).
