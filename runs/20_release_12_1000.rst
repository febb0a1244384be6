==============================================================
 Run 20: release 1.2, the 1.0 GHz grade from a clean checkout
==============================================================

1 Purpose
=========

Run 20 builds the 1.0 GHz grade, render_engine, of release 1.2 from a clean checkout
of the release commit with an empty build folder, and signs it off. It replaces run 19,
whose clone lay outside the folder beside which sign-off finds the locked limits and
testbench, so that its lock check was not applicable, and which did not run make
check-delivered-sdc. The run must repeat release 1.1's routed database and run 18's
figures, which runs/signoff.csv records for the grade.

2 Checkout and build
====================

The run commit is b27fb2d, whose VERSION file reads 1.2. The checkout was a fresh
``git clone`` at that commit into a folder beside the project's own, with no
uncommitted file (``git status`` empty) and no build folder. ``make signoff`` ran on
the eight threads that the Makefile's block for the grade sets, from 02:53:20, and
ended with exit 0 at 05:27:31, after 2 hours 34 minutes 11 seconds (9,251 s). The 1.1
GHz grade's release run (run 21) ran on six threads beside it from 03:08:24 in a
clone of its own, so the two shared 14 of the machine's 15 cores. The table gives the
time of each stage from the times its databases were written.

=============================  ==============  ===============================================
Stage                          Time            Note
=============================  ==============  ===============================================
Synthesis                      2 min 53 s      netlist equal to run 18's
Scan swap and floorplan        5 s
Power grid                     33 s
Timing-driven placement        6 min 1 s       3_place.odb equal to run 18's
Cloning                        1 min 11 s
Scan stitch                    52 s
Clock tree                     4 min 40 s      4_3_cts.odb equal to run 18's
Global route                   2 min 35 s      5_1_grt.odb equal to run 18's
Detailed route                 1 h 9 min 41 s  peak 19.1 GB, 0 violations
ECO stage                      30 min 49 s     195 hold buffers in two rounds
Fill and GDS                   2 min 18 s
Views and chain file           5 min 44 s      three corners, one session each
Sign-off run (make signoff)    20 min 32 s     SIGNOFF PASS, 31 checks
Own checks                     6 min 17 s      every check and bad input passes
=============================  ==============  ===============================================

3 Database
==========

Detailed route ended clean::

   [INFO DRT-0267] cpu time = 07:52:52, elapsed time = 01:09:04, memory = 16243.38 (MB), peak = 19055.74 (MB)
   droute: 0 violations left

The routed database 5_2_route.odb is equal byte for byte to release 1.1's (run 15) and
to run 18's (sha256 a04ece42...). The ECO stage repeated run 18's two rounds, to the
hold target of 7 ps::

   eco: round 1 of at most 3 on 5_2_route.odb, hold target 7 ps
   eco: before shift fast hold   2.51 ps, 0 endpoints below 0
   eco: worst hold with both modes' paths 2.51 ps before, 6.68 ps after
   eco: round 1, 187 cells added, 540 nets rerouted in 1 route rounds, 0 routing violations left
   eco: round 2 of at most 3 on 5_3_eco_round1.odb, hold target 7 ps
   eco: worst hold with both modes' paths 6.68 ps before, 7.01 ps after
   eco: round 2, 8 cells added, 24 nets rerouted in 1 route rounds, 0 routing violations left

The stage's log gives 18.6 and 14.1 minutes for its rounds, against 15.7 and 11.7 in
run 18 on an otherwise idle machine. Its database 5_3_eco.odb is run 18's byte for byte
(sha256 c1bc5391...), and so is the final netlist (2dcb03f5...). The abstract, the
Liberty models and SDC files at three corners, the cloning table and the chain file
are equal byte for byte to those committed in handoff/. The GDS and SPEF carry the
time they were written, so only their checksums differ from handoff/render_engine.sha256.

4 Sign-off
==========

make signoff's whole sign-off run, on eight jobs, gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  slack        42 of 42 items passed, 266 s
   PASS  gatesim      24 of 24 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 62 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

The lock check, not applicable in run 19, passed: the locked limits and testbench
equal the checkout's copies.

``signoff run signoff/render_engine.toml --release -j 4`` on the same build, with an
output folder of its own, started at 05:00:51, once the views were written, and took
31 minutes 50 seconds (1,910 s) beside make signoff's own sign-off run and the other
grade's build. It gave the same verdict, with exit 0::

   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

Worst setup and hold of the slack check, in ps, equal to run 18's (the worse of the
register and the output-port item of each):

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +16.2     +23.4
func   TT      +179.2    +14.9
func   FF      +240.3    +7.5
shift  SS      +707.4    +21.4
shift  TT      +797.6    +12.9
shift  FF      +848.4    +7.0
=====  ======  ========  ========

The bench's directed core reset at the load stall logs, on the RTL and in both gatesim
runs of reset_phases::

   load stall: acc_in_tready fell after edge 1 of reset 4 by flow control, as in its rehearsal without the reset, while acc_in beat 8 of brick 1 waited behind the drain of brick 0 at acc_out beat 3

Mutants 30 of 30 and 19 of 20, coverage 100% of lines (681 of 681) and 99% of
branches (198 of 200), the four fault patches caught by the bench, and the hold goal
at +7.0 ps (at least 6).

5 Own checks
============

make signoff ran the project's own checks after its sign-off run. Each passed, and
each bad input failed as it should: floorplan and keep-out with their bad inputs, the
LANES = 4 run, the four-state reset run, the scan shift of 16 chains with its three
bad inputs, the SLVT share (10,517 of 55,590 cells, 18.9%), the fanout after cloning
(worst 24 sinks; the placed database before cloning fails with 260 registers over),
the abstract, the delivered SDC stand-alone and the SRAM clock pins. make hold-buffers
counted 1,637 hold buffers: SRAM 0, port registers 560, scan 294, registers 32, logic
751.

``make check-delivered-sdc`` ran after make signoff, in 2 minutes 43 seconds::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone

6 Not run or open
=================

Nothing of the grade's release run is open. The figures of runs/signoff.csv were not
rewritten: the record check held the build to them.
