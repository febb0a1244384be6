==========================================================
Run 14: release 1.0.1 from a clean checkout
==========================================================

1 Purpose
=========

Run 14 builds release 1.0.1 from a clean checkout with an empty build folder and signs
it off. Release 1.0.1 changes the abstract (the keep-out open below M5), adds the SRAM
clock check and mends the ECO stage's buffering path. The RTL, the floorplan and the
routed layout must stay those of release 1.0, so the run must repeat run 10's database
and figures, with the new abstract as the one view that moves.

2 Checkout and build
====================

The run commit is b70fe96, whose VERSION file reads 1.0.1. The checkout was a fresh
``git clone`` at that commit, with no uncommitted file (``git status`` empty), and its
build/ was a link to a new, empty folder. ``make signoff`` ran on the Makefile's eight
threads from 15:34:46 and ended with exit 0 at 19:57:26, after 4 hours 22 minutes 39 seconds with a peak of 20.2 GB. A trial of
the 1.1 GHz grade routed on six threads beside it for most of that time, so the two
shared the machine's 15 cores. The table gives the time of each stage from the times
its databases were written.

=============================  ==============  ===============================================
Stage                          Time            Note
=============================  ==============  ===============================================
Synthesis                      5 min 18 s      netlist equal to run 10's
Scan swap and floorplan        7 s
Power grid                     54 s
Timing-driven placement        9 min 31 s
Cloning                        2 min 26 s
Scan stitch                    1 min 32 s
Clock tree                     11 min 4 s
Global route                   5 min 27 s      setup +4.0 ps, hold +7.6 ps, as run 10
Detailed route                 2 h 35 min      peak 19.7 GB, 0 violations
ECO stage                      4 min 15 s      no hold miss, one driver swapped for slew
Fill and GDS                   23 s
Views and chain file           11 min 7 s      three corners, one session each
Sign-off run (make signoff)    42 min          SIGNOFF PASS, 30 checks
Own checks                     13 min          every check and bad input passes
=============================  ==============  ===============================================

3 Database
==========

Detailed route took the violations after passes 0 to 7 to 11,977, 1,383, 893, 22, 12,
9, 8 and 8, exactly as in run 10, and to none after pass 8::

   [INFO DRT-0267] cpu time = 17:46:02, elapsed time = 02:34:08, memory = 17064.73 (MB), peak = 19710.49 (MB)
   droute: 0 violations left

The routed database 5_2_route.odb is equal byte for byte to run 10's (sha256
a04ece42...). The ECO stage, which now extracts in a session of its own, found what it
found in run 10 and took the same action::

   eco: u_register_file/_2889_ AND2x2_ASAP7_75t_R swapped to AND2x2_ASAP7_75t_L for slew
   eco: no hold miss, 0 buffers added, 0 nets rerouted, 1 drivers swapped
   eco: worst hold with both modes' paths 2.51 ps before, 2.51 ps after
   eco: 18 pins over the slew limit before, 0 after

Its database 5_3_eco.odb is equal byte for byte to run 10's (sha256 31519e61...), and
so is the final netlist (db39fd2d...). The Liberty models and SDC files at three
corners, the cloning table and the chain file are equal to those of release 1.0 in
handoff/, and the abstract is equal to the one committed for release 1.0.1, which was
written from run 10's final database. The GDS and SPEF carry the time they were
written, so only their checksums in handoff/render_engine.sha256 change. The flow's
pictures of the placement, the global-route congestion and the final layout are equal
byte for byte to 09_placement.png, 09_congestion.png and 10_layout.png.

4 Sign-off
==========

make signoff's whole sign-off run, on eight jobs, took 42 minutes and passed every
check, the record check against runs/signoff.csv included::

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=51.908 period_ns=1 setup_slack_ns=0.016145 hold_slack_ns=0.002513 ...
   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/render_engine.toml --release -j 8 --out build/signoff_release``
started at 19:03:17, as soon as the views were written, and took 52 minutes 49 seconds
beside make signoff's own sign-off run and the 1.1 GHz trial's ECO stage and views. It
gave the same verdict under the release bars, with nothing open and no check left
out::

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check held the new abstract, the Liberty models and SDC files, the cloning
table and the chain file to the committed views, and the record check found every main
figure equal to runs/signoff.csv at its rounding: setup +16.1 ps (func, SS), hold +2.5
ps (shift, FF), 51.9 mW and 268,037 um of wire, as in run 10. The verdict of each
check is that of run 10 (Run 10: release 1.0 from a clean checkout, section 4), and
runs/signoff.csv was not renewed.

5 Own checks
============

make signoff ran the project's own checks after its sign-off run, on the final
database and views, in 13 minutes. Each passed, and each bad input failed as it should.

================================  ===================================================
Check                             Result on run 14
================================  ===================================================
Floorplan and keep-out, final     50 of 50 items, keep-out wires and vias included
Floorplan bad inputs              M9 settings, turned ray RAM and keep-out wire fail
LANES = 4 simulation, synthesis   pass, and its bad input (a flipped ray) fails
Four-state reset simulation       pass, and its bad input (a flop without reset) fails
Scan shift                        16 chains pass against the chain file; bad lengths,
                                  swapped flops and a changed clock fail
SLVT share                        19.0% (10,517 of 55,395 cells); the bad netlist fails
Fanout after cloning              worst 24 sinks; the placed database before cloning
                                  fails (260 registers over, worst 487)
Abstract against the database     41 of 41 items, the keep-out open on M1 to M4 and
                                  closed on M5 to M9; release 1.0's abstract and the
                                  edited abstract fail
Delivered SDC stand-alone         30 of 30 items; the bad SDC fails
SRAM clock pins                   16 of 16 items, at most 38.54 ps at TT (lane 1's
                                  slice RAM); the weak clock buffer fails on
                                  exactly its two pins at 178.66 ps
Hold buffers by what they feed    1,442: SRAM 0, port registers 554, scan 248,
                                  registers 32, logic 608
================================  ===================================================

make check-delivered-sdc was not run on run 14. Its database is run 10's byte for
byte and the delivered SDC files are unchanged, so run 10's comparison (42 of 42
slack items equal) stands for it.

6 Not run or open
=================

Nothing of the release's checks was left out: the ``--release`` run's list of checks
not run is empty, and signoff/pending holds no row of render_engine. The ECO stage's
buffering path was not exercised, because the block has no hold miss and its slew is
mended by the driver swap. It was shown on run 10's database in run 12, with a partial
sign-off run. What stays open is listed in the release notes (section 5.4).
