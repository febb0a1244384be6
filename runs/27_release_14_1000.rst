=============================================================
 Run 27: release 1.4, the 1.0 GHz grade from a clean checkout
=============================================================

1 Purpose
=========

Run 27 builds the 1.0 GHz grade of release 1.4, render_engine, from a clean checkout
of the release commit with an empty build folder, and signs it off. It must repeat
run 26's layout and figures.

2 Checkout and build
====================

The run commit is 7b488c0, whose VERSION file reads 1.4. The checkout was a fresh
``git clone`` at that commit into a folder beside the project's own, with no
uncommitted file and no build folder. ``make signoff`` ran on the eight threads that
the Makefile's block for the grade sets, from 09:30:45, and ended with exit 0 at
12:16:45, after 2 hours 46 minutes (9,960 s). The 1.1 GHz grade's first release run
ran beside it in a clone of its own until its detailed route was stopped at 11:25
(run 28, section 2).

=============================  ===============================================
Stage                          Note
=============================  ===============================================
Synthesis to global route      240 registers cloned over 23 data sinks, 55,276 cells
                               at global route as in run 25
Detailed route                 1 h 0 min, peak 20.0 GB, 0 violations
ECO stage                      two rounds, 244 and 11 hold buffers, as in run 25
Fill, GDS, views, chain file
Sign-off run                   SIGNOFF PASS, 31 checks
Own checks                     every check and bad input passes
=============================  ===============================================

The detailed route's last lines::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:15:46, elapsed time = 01:00:01, memory = 17367.04 (MB), peak = 19963.52 (MB)

The ECO stage repeated run 25's rounds::

   eco: worst hold with both modes' paths -2.34 ps before, 6.29 ps after
   eco: round 1, 244 cells added, 736 nets rerouted in 1 route rounds, 0 routing violations left
   eco: worst hold with both modes' paths 6.29 ps before, 7.00 ps after
   eco: round 2, 11 cells added, 33 nets rerouted in 1 route rounds, 0 routing violations left

3 Views
=======

The sign-off run's rebuilt check passed 12 of 12 items: each view that the
configuration names under [[rebuilt]] equals the one in handoff/ that run 26 wrote.
The clone's build folder did not outlast the session, so the databases were not
compared with run 26's byte for byte, and the final database's cells were not counted.

4 Sign-off
==========

make signoff's sign-off run gave::

   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

with the figures line::

   figures: ... synth_cells=52557 ... cell_area_um2=8001.8 wire_length_um=2.7217e+05 power_mw=51.9
   period_ns=1 setup_slack_ns=0.02726 hold_slack_ns=0.007017 timed_endpoints=34467 exceptions=18
   excepted_endpoints=656 max_delays_ns=1.25

Setup (+27.3 ps), hold (+7.0 ps), wire length and power equal run 26's.
``signoff run signoff/render_engine.toml --release -j 4``, in an output folder of its
own, ran from 12:16:45 to 12:44:32 and gave::

   SIGNOFF PASS render_engine: 31 passed; not applicable: frozen, antenna, levels

Its lock (3 of 3), rebuilt (12 of 12), goals (6 of 6), faults (4 of 4) and record
(19 of 19) checks passed among the 31.

5 Own checks
============

make signoff's own checks passed, each bad input failing as it should. Among them::

   SHIFT SDC PASS
   PASS  path/core_reg_retimed_n  from rst_n 156.3 ps, setup 19.6 ps, bound 250 ps, slack 74.1 ps
   RUN case 1, read of STATUS with a core reset 0 to 90 clk cycles after cfg_req: 0 of 91 offsets fail
   RUN case 2, push with a core reset 0 to 40 clk cycles after cfg_req: 0 of 41 offsets fail
   RESET PORT PASS

The reset-port bad inputs, each of which puts one cause of release 1.3's faults back
into a copy of the RTL, failed 8 of 91 read offsets (case 1 alone) and 15 of 41 push
offsets (case 2 alone). ``make check-delivered-sdc`` then ran from 12:44:32 to 12:47:11 and
gave::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone

6 Not run or open
=================

Nothing of the grade's release run is open. The figures of runs/signoff.csv were not
rewritten: the record check held the build to them.
