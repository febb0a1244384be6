==============================================================
 Run 21: release 1.2, the 1.1 GHz grade from a clean checkout
==============================================================

1 Purpose
=========

Run 21 builds the 1.1 GHz grade, render_engine_1100, of release 1.2 from a clean
checkout of the release commit with an empty build folder, with the plain command
that the README gives, and signs it off. Release 1.1's run of the grade (run 16) needed
THREADS=6 on the command line; release 1.2 sets six threads in the Makefile's block
for the grade. The run must repeat release 1.1's routed database and run 18's figures,
which runs/signoff.csv records for the grade.

2 Checkout and build
====================

The run commit is b27fb2d, whose VERSION file reads 1.2. The checkout was a fresh
``git clone`` at that commit into a folder beside the project's own, with no
uncommitted file (``git status`` empty) and no build folder. ``make GRADE=1100
signoff``, with no other setting, ran on the six threads that the Makefile's block for
the grade sets, from 03:08:24, and ended with exit 0 at 06:05:32, after 2 hours 57
minutes 8 seconds (10,628 s). The 1.0 GHz grade's release run (run 20) ran on eight
threads beside it from 02:53:20 in a clone of its own. The table gives the time of
each stage from the times its databases were written.

=============================  ================  ===============================================
Stage                          Time              Note
=============================  ================  ===============================================
Synthesis                      2 min 41 s        netlist equal to run 18's
Scan swap and floorplan        4 s
Power grid                     32 s
Timing-driven placement        5 min 53 s        3_place.odb equal to run 18's
Cloning                        1 min 11 s
Scan stitch                    46 s
Clock tree                     4 min 38 s        4_3_cts.odb equal to run 18's
Global route                   3 min 3 s         5_1_grt.odb equal to run 18's
Detailed route                 1 h 23 min 48 s   peak 17.8 GB, 0 violations
ECO stage                      33 min 25 s       215 cells in two rounds
Fill and GDS                   1 min 59 s
Views and chain file           5 min 13 s        three corners, one session each
Sign-off run (make signoff)    26 min 21 s       SIGNOFF PASS, 31 checks
Own checks                     7 min 34 s        every check and bad input passes
=============================  ================  ===============================================

3 Database
==========

Detailed route ended clean::

   [INFO DRT-0267] cpu time = 07:41:22, elapsed time = 01:23:09, memory = 16112.32 (MB), peak = 17844.02 (MB)
   droute: 0 violations left

The routed database 5_2_route.odb is equal byte for byte to release 1.1's (run 16) and
to run 18's (sha256 28de5920...). The ECO stage repeated run 18's two rounds, the
second routing again the nets of the two corner-spacing markers that the first
round's route made and its check of the die found::

   eco: round 1 of at most 3 on 5_2_route.odb, hold target 7 ps
   eco: before shift fast hold  -0.94 ps, 2 endpoints below 0 g_lane[1].u_lane/g_carry[11].sample[5]$_DFF_P_/D
   eco: 214 buffers added, 0 other cells moved, 0 resized, 186 nets over them released, 607 nets to route
   eco: route round 1, 2 new markers in the check of the die
   eco: worst hold with both modes' paths -0.94 ps before, 6.86 ps after
   eco: round 1, 214 cells added, 607 nets rerouted in 1 route rounds, 2 routing violations left
   eco: round 2 of at most 3 on 5_3_eco_round1.odb, hold target 7 ps
   eco: 2 markers left by the round before, 4 of their nets to route again
   eco: route round 1, 0 new markers in the check of the die
   eco: worst hold with both modes' paths 6.86 ps before, 7.00 ps after
   eco: round 2, 1 cells added, 7 nets rerouted in 1 route rounds, 0 routing violations left

The stage's log gives 21.6 and 13.4 minutes for its rounds, against 18.8 and 12.4 in
run 18. Its database 5_3_eco.odb is run 18's byte for byte (sha256 bb3ee117...), and so
is the final netlist (c1a8965b...). The abstract, the Liberty models and SDC files at
three corners, the cloning table and the chain file are equal byte for byte to those
committed in handoff/1100. The GDS and SPEF carry the time they were written, so only
their checksums differ from handoff/1100/render_engine.sha256.

4 Sign-off
==========

make GRADE=1100 signoff's whole sign-off run, on six jobs, gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  slack        42 of 42 items passed, 350 s
   PASS  bench        16 of 16 items passed, 676 s
   PASS  coverage     3 of 3 items passed, 845 s
   PASS  gatesim      24 of 24 items passed, 1172 s
   PASS  mutants      2 of 2 items passed, 1215 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 88 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS render_engine_1100: 31 passed; not applicable: frozen, antenna, levels

The lock check passed: the locked limits and testbench equal the checkout's copies.

``signoff run signoff/render_engine_1100.toml --release -j 4`` on the same build, with
an output folder of its own, started at 05:31:55, once the views were written, and
took 35 minutes 13 seconds (2,113 s) beside make signoff's own sign-off run. It gave
the same verdict, with exit 0::

   SIGNOFF PASS render_engine_1100: 31 passed; not applicable: frozen, antenna, levels

Worst setup and hold of the slack check, in ps, equal to run 18's (the worse of the
register and the output-port item of each):

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +35.2     +18.8
func   TT      +145.2    +15.2
func   FF      +188.7    +8.3
shift  SS      +710.6    +16.8
shift  TT      +800.3    +13.2
shift  FF      +851.4    +7.0
=====  ======  ========  ========

The bench's directed core reset at the load stall logs, on the RTL and in both gatesim
runs of reset_phases::

   load stall: acc_in_tready fell after edge 1 of reset 4 by flow control, as in its rehearsal without the reset, while acc_in beat 9 of brick 1 waited behind the drain of brick 0 at acc_out beat 4

Mutants 30 of 30 and 19 of 20, coverage 100% of lines (681 of 681) and 99% of
branches (198 of 200), the four fault patches caught by the bench, and the hold goal
at +7.0 ps (at least 6).

5 Own checks
============

make GRADE=1100 signoff ran the project's own checks after its sign-off run. Each
passed, and each bad input failed as it should: floorplan and keep-out with their bad
inputs, the LANES = 4 run, the four-state reset run, the scan shift of 16 chains with
its three bad inputs, the SLVT share (10,747 of 56,415 cells, 19.0%), the fanout after
cloning (worst 24 sinks), the abstract, the delivered SDC stand-alone and the SRAM
clock pins. make hold-buffers counted 1,529 hold buffers: SRAM 9, port registers 537,
scan 321, registers 83, logic 579.

``make GRADE=1100 check-delivered-sdc`` ran after make signoff, in 3 minutes 36
seconds::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone

6 Not run or open
=================

Nothing of the grade's release run is open. The figures of runs/signoff.csv were not
rewritten: the record check held the build to them.
