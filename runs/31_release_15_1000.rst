=============================================================
 Run 31: release 1.5, the 1.0 GHz grade from a clean checkout
=============================================================

1 Purpose
=========

Run 31 builds the 1.0 GHz grade of release 1.5, render_engine, from a clean checkout
of the release commit with an empty build folder, and signs it off. It must repeat
run 30's layout and figures.

2 Checkout and build
====================

The run commit is ccb81d8, whose VERSION file reads 1.5. The checkout was a fresh
``git clone`` at that commit into /work/rel15_1000, beside the project's own folder,
with no uncommitted file, and its build/ a link to an empty folder. The Makefile's
eight threads were used. make droute, make eco and make signoff ran one after the
other from 00:29:46 and ended with exit 0 at 03:32:10, after 3 hours 2 minutes. The
1.1 GHz grade's release run (run 32) ran beside it in a clone of its own, and
continuous integration and one session of the scripts of the integration notes ran
beside both for their first hour.

=============================  ===============================================
Stage                          Note
=============================  ===============================================
Synthesis to global route      databases equal to run 29's byte for byte
Detailed route                 1 h 11 min, peak 20.1 GB, 0 violations; database
                               equal to run 29's byte for byte
ECO stage                      two rounds, 249 and 7 cells, as in run 30; database
                               equal to run 30's byte for byte
Fill, GDS, views, chain file   final database and netlist equal to run 30's
Sign-off run                   SIGNOFF PASS, 31 checks
Own checks                     every check and bad input passes
=============================  ===============================================

The ECO stage repeated run 30's rounds::

   eco: worst hold with both modes' paths -4.70 ps before, 6.63 ps after
   eco: round 1, 249 cells added, 727 nets rerouted in 1 route rounds, 0 routing violations left
   eco: worst hold with both modes' paths 6.63 ps before, 7.01 ps after
   eco: round 2, 7 cells added, 17 nets rerouted in 1 route rounds, 0 routing violations left

3 Views
=======

The sign-off run's rebuilt check passed 12 of 12 items: each view that the
configuration names under [[rebuilt]] equals the one in handoff/ that run 30 wrote.
The GDS and the SPEF differ from run 30's in their time stamps alone (KLayout's
LayoutDiff finds the same geometry, and the SPEF differs in its DATE line), so the
checksums of render_engine.sha256 for those two files are not repeated by a rebuild.

4 Sign-off
==========

make signoff's sign-off run gave::

   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

with setup +20.7 ps and hold +7.0 ps, as in run 30. ``signoff run
signoff/render_engine.toml --release -j 4`` then ran until 04:06:01 and gave::

   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

Its lock (3 of 3), rebuilt (12 of 12), goals (6 of 6), faults (4 of 4) and record
(19 of 19) checks passed among the 31, and drc passed 3 of 3 items on 38 of the die's
187 windows.

5 Own checks
============

make signoff's own checks passed, each bad input failing as it should::

   check_floorplan: 50 passed, 0 failed, 0 not run
   check_lef: 41 passed, 0 failed
   check_sdc: 30 passed, 0 failed
   check_sram_clock: 16 passed, 0 failed
   check_reset_path: 7 passed, 0 failed
   die_rules: 25 items, 0 failed, 0 open; PASS
   VT PASS: SLVT 10523 of 55074 cells (19.1%), at most 32%
   FANOUT PASS: 8345 registers, worst 24 sinks, limit 24

make check-delivered-sdc then found every slack item equal with the delivered SDCs,
and its bad SDC failed as demanded::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone
