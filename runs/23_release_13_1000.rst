=============================================================
 Run 23: release 1.3, the 1.0 GHz grade from a clean checkout
=============================================================

1 Purpose
=========

Run 23 builds the 1.0 GHz grade of release 1.3, render_engine and its drain interrupt
ECO, from a clean checkout of the release commit with an empty build folder, and signs
both configurations off. It must repeat release 1.2's databases (run 20) and run 22's
ECO.

2 Checkout and build
====================

The run commit is e898053, whose VERSION file reads 1.3. The checkout was a fresh
``git clone`` at that commit into a folder beside the project's own, with no
uncommitted file and no build folder. ``make signoff`` ran on the eight threads that
the Makefile's block for the grade sets, from 23:21:08. The 1.1 GHz grade's release
run (run 24) ran beside it in a clone of its own, and release 1.4's run 25 shared the
machine for part of the time.

make signoff built the frozen design, signed it off and ran its own checks, and then
stopped in the ECO's change at 02:04:26 with exit 2::

   Error: eco.tcl, 197 child killed: kill signal
   Error: eco.tcl, 197 child process exited abnormally

The kernel's log gives the cause::

   Out of memory: Killed process 17737 (openroad.bin) total-vm:12197936kB, anon-rss:11519484kB

The killed process was the change's check of the die, 11.5 GB, while run 24's ECO
stage, run 25's detailed route and this run's change held the rest of the machine's
47 GB. The change's rounds then compared the die against a check that had not run,
and the third round stopped on 575 markers. The partial round databases were removed,
run 25's detailed routes were not started again, and ``make eco-signoff``, the part of
make signoff that had not run, was started in the same checkout at 02:57:12 once run 24 had left its ECO
stage. It rebuilt the ECO from the released final database and ended with exit 0 at
04:21:55, after 1 hour 24 minutes 43 seconds.

=============================  ==============  ===============================================
Stage                          Ended           Note
=============================  ==============  ===============================================
Synthesis to global route      23:35:40        each database written as in run 20
Detailed route                 00:38:32        1 h 3 min, peak 19.6 GB, 0 violations
ECO stage                      01:04:20        two rounds, 187 and 8 hold buffers
Fill, GDS, views, chain file   01:11:12
Sign-off run (frozen)          01:27:56        SIGNOFF PASS, 31 checks
Own checks (frozen)            01:34:32        every check and bad input passes
ECO change, first try          02:04:26        stopped: its check killed for memory
ECO change                     03:18:23        three rounds, 80, 96 and 154 nets
ECO hold repair                03:45:44        two rounds, 13 and 1 cells (8 hold, 6 slew)
ECO fill, GDS, views           03:52:45
Sign-off run (ECO)             04:13:57        SIGNOFF PASS, 32 checks
Own checks (ECO)               04:21:55        make eco-checks passes
=============================  ==============  ===============================================

3 Databases
===========

The routed database 5_2_route.odb is release 1.2's byte for byte (sha256 a04ece42...),
and so are the ECO stage's 5_3_eco.odb (c1bc5391...) and the final netlist
(2dcb03f5...). The frozen views, the abstract, Liberty and SDC files at three
corners, the cloning table and the chain file, equal those in handoff/ byte for byte.
The ECO's change repeated run 22's rounds::

   eco: 574 markers on the released database
   eco: round 1, 80 nets routed in 1 route rounds, 1 new markers between two nets
   eco: round 2, 96 nets routed in 1 route rounds, 2 new markers between two nets
   eco: round 3, 154 nets routed in 1 route rounds, 0 new markers between two nets

The repair added 13 and 1 cells in its two rounds, 8 hold buffers and the 6 slew
buffers of run 22. The ECO's views are those in handoff/drain_irq/ byte for byte, and
its netlist checksum equals the committed one. The GDS and SPEF carry the time they
were written, so only their checksums differ. The ECO's synthesis (01:37:20) was not
run again, since its inputs had not changed.

4 Sign-off
==========

make signoff's frozen sign-off run gave::

   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

make eco-signoff's sign-off run gave::

   SIGNOFF PASS render_engine_drain_irq: 32 passed; not applicable: antenna, levels

Its frozen, goals, faults, rebuilt and record checks passed among the 32. Worst setup
and hold of the ECO's slack check, in ps, equal to run 22's (the worse of the register
and the output-port item of each):

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +12.2     +22.1
func   TT      +178.9    +14.9
func   FF      +240.4    +7.5
shift  SS      +708.2    +20.1
shift  TT      +798.0    +12.9
shift  FF      +848.8    +7.0
=====  ======  ========  ========

``signoff run signoff/render_engine.toml --release -j 4``, in an output folder of its
own once the views were written, ran from 01:32:57 to 02:04:48 and gave::

   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/render_engine_drain_irq.toml --release -j 4`` ran from 03:53:29,
once the ECO's views were written, to 04:28:33, beside make eco-signoff's own sign-off
run, and gave::

   SIGNOFF PASS render_engine_drain_irq: 32 passed; not applicable: antenna, levels

Its lock, rebuilt (12 of 12), frozen (7 of 7), goals (9 of 9), faults (5 of 5) and
record (19 of 19) checks passed among the 32.

5 Own checks
============

The frozen design's own checks passed, and each bad input failed as it should: the
floorplan and keep-out with their bad inputs, the LANES = 4 run, the four-state reset
run, the scan shift of 16 chains with its three bad inputs, the SLVT share (10,517 of
55,590 cells, 18.9%), the fanout after cloning (worst 24 sinks), the abstract (41 of
41), the delivered SDC stand-alone (30 of 30) and the SRAM clock pins (16 of 16).
make hold-buffers counted 1,637 hold buffers, as in run 20.

The ECO's own checks passed: scripts/check_eco_cells.tcl counted 31 logic cells and
flops (at most 40, the 6 slew buffers among them) and 8 hold buffers (at most 20), and
its bad input, release 1.2's hold repair, failed on its 195 hold buffers alone; the
scan shift of 16 chains, the SLVT share (10,519 of 55,629 cells, 18.9%), the fanout
(8,383 registers, worst 24 sinks), the abstract (41 of 41), the delivered SDC (30 of
30) and the SRAM clock pins (16 of 16) passed, and make eco-hold-endpoints found no
endpoint under 6 ps.

``make check-delivered-sdc eco-check-delivered-sdc`` then ran in 6 minutes 2 seconds
and gave, for the frozen views and the ECO's in turn::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone

6 Not run or open
=================

Nothing of the grade's release run is open. make signoff needed a second start of its
ECO part, for the machine's memory, not for a fault of the project, and that part
rebuilt the ECO from the released database as make signoff does. The figures of
runs/signoff.csv were not rewritten: the record check held both builds to them. The
delivered shift SDCs still hold scan_en and the reset bound is 1 ns, findings P3 and
P4 of the design review, which release 1.4 mends.
