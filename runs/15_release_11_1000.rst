============================================================
Run 15: release 1.1, the 1.0 GHz grade from a clean checkout
============================================================

1 Purpose
=========

Run 15 builds the 1.0 GHz grade, render_engine, of release 1.1 from a clean checkout
with an empty build folder and signs it off. Release 1.1 adds the 1.1 GHz grade, and
for it the stage scripts that both grades read take their build folder from FLOW_DIR,
constraints/func.sdc its clock period from CLK_PERIOD_PS, and flow/cts.tcl and
flow/groute.tcl their setup repair margin from SETUP_REPAIR_MARGIN_PS, each with the
1.0 GHz grade's value when unset. The run must show that the 1.0 GHz grade's
databases, views and figures did not move with these scripts.

2 Checkout and build
====================

The run commit is 48fd6d2, whose VERSION file reads 1.1. The checkout was a fresh
``git clone`` at that commit, with no uncommitted file (``git status`` empty), and its
build/ was a link to a new, empty folder. ``make signoff`` ran on the Makefile's eight
threads from 21:10:29 and ended with exit 0 at 01:29:26, after 4 hours 18 minutes 57
seconds with a peak of 19.7 GB. The 1.1 GHz grade's release run (run 16) ran on six
threads beside it from the same commit, and continuous integration ran once in a third
clone during the first twenty minutes, so the three shared the machine's 15 cores. The
table gives the time of each stage from the times its databases were written.

=============================  ==============  ===============================================
Stage                          Time            Note
=============================  ==============  ===============================================
Synthesis                      4 min 22 s      netlist equal to run 14's
Scan swap and floorplan        7 s
Power grid                     46 s            2_3_pdn.odb equal to run 14's
Timing-driven placement        8 min 58 s
Cloning                        2 min 44 s
Scan stitch                    2 min 2 s
Clock tree                     10 min 52 s
Global route                   4 min 38 s      5_1_grt.odb equal to run 14's
Detailed route                 2 h 43 min      peak 19.2 GB, 0 violations
ECO stage                      5 min 23 s      no hold miss, one driver swapped for slew
Fill and GDS                   9 s
Views and chain file           9 min 58 s      three corners, one session each
Sign-off run (make signoff)    33 min          SIGNOFF PASS, 30 checks
Own checks                     13 min          every check and bad input passes
=============================  ==============  ===============================================

3 Database
==========

Detailed route took the violations after passes 0 to 7 to 11,977, 1,383, 893, 22, 12,
9, 8 and 8, exactly as in runs 10 and 14, and to none after pass 8::

   [INFO DRT-0267] cpu time = 18:29:27, elapsed time = 02:42:05, memory = 16674.36 (MB), peak = 19202.51 (MB)
   droute: 0 violations left

The routed database 5_2_route.odb is equal byte for byte to run 14's and run 10's
(sha256 a04ece42...). The ECO stage found what it found in runs 10 and 14 and took the
same action::

   eco: before shift fast hold   2.51 ps, 0 endpoints below 0
   eco: u_register_file/_2889_ AND2x2_ASAP7_75t_R swapped to AND2x2_ASAP7_75t_L for slew
   eco: no hold miss, 0 buffers added, 0 nets rerouted, 1 drivers swapped

Its database 5_3_eco.odb is run 14's byte for byte (sha256 31519e61...), and so is the
final netlist (db39fd2d...). The abstract, the Liberty models and SDC files at three
corners, the cloning table and the chain file are equal byte for byte to those
committed in handoff/ for release 1.0.1. The GDS and SPEF carry the time they were
written, so only their checksums in handoff/render_engine.sha256 change. The flow's
pictures of the placement, the global-route congestion and the final layout are equal
byte for byte to 09_placement.png, 09_congestion.png and 10_layout.png.

4 Sign-off
==========

make signoff's whole sign-off run, on eight jobs, took 33 minutes and passed every
check, the record check against runs/signoff.csv included::

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=51.908 period_ns=1 setup_slack_ns=0.016145 hold_slack_ns=0.002513 ...
   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/render_engine.toml --release -j 4 --out build/signoff_release``
started at 00:44:59, once the views were written, and took 47 minutes 22 seconds
beside make signoff's own sign-off run and run 16's stages. It gave the same verdict
under the release bars, with nothing open and no check left out::

   PASS  rebuilt      12 of 12 items passed, 2 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every main figure equal to runs/signoff.csv at its rounding:
setup +16.1 ps (func, SS), hold +2.5 ps (shift, FF), 51.9 mW and 268,037 um of wire,
as in runs 10 and 14. runs/signoff.csv was not renewed.

5 Own checks
============

make signoff ran the project's own checks after its sign-off run, on the final
database and views, in 13 minutes. Each passed, and each bad input failed as it should.

================================  ===================================================
Check                             Result on run 15
================================  ===================================================
Floorplan and keep-out, final     50 of 50 items, keep-out wires and vias included
Floorplan bad inputs              M9 settings, turned ray RAM and keep-out wire fail
LANES = 4 simulation, synthesis   pass, and its bad input (a flipped ray) fails
Four-state reset simulation       pass, and its bad input (a flop without reset) fails
Scan shift                        16 chains shift from 3 random starts against the
                                  chain file; bad lengths, swapped flops and a changed
                                  clock fail
SLVT share                        19.0% (10,517 of 55,395 cells); the bad netlist fails
Fanout after cloning              worst 24 sinks; the placed database before cloning
                                  fails (260 registers over, worst 487)
Abstract against the database     41 of 41 items; release 1.0's abstract and the
                                  edited abstract fail
Delivered SDC stand-alone         30 of 30 items; the bad SDC fails
SRAM clock pins                   16 of 16 items, at most 38.54 ps at TT, 52.83 ps at
                                  SS and 31.16 ps at FF (lane 1's slice RAM); the weak
                                  clock buffer fails on its two pins alone
Hold buffers by what they feed    1,442: SRAM 0, port registers 554, scan 248,
                                  registers 32, logic 608
================================  ===================================================

make check-delivered-sdc was not run on run 15. Its database and delivered SDC files
are run 10's byte for byte, where it passed with 42 of 42 slack items equal.

6 Not run or open
=================

Nothing of the release's checks was left out: the ``--release`` run's list of checks
not run is empty, and signoff/pending holds no row of render_engine. The ECO stage's
buffering path was not exercised, since the block has no hold miss and its slew is
mended by the driver swap. What stays open is listed in the release notes (section
4.5).
