=============================================================
 Run 28: release 1.4, the 1.1 GHz grade from a clean checkout
=============================================================

1 Purpose
=========

Run 28 builds the 1.1 GHz grade of release 1.4, render_engine_1100, from a clean
checkout of the release commit with an empty build folder, and signs it off. It must
repeat run 26's databases and views.

2 Checkout and build
====================

The run commit is 7b488c0, whose VERSION file reads 1.4. The checkout was a fresh
``git clone`` at that commit into a folder beside the project's own, with no
uncommitted file and no build folder.

The first try started at 09:31:05, beside run 27, and stopped in detailed route at
11:25:07 with exit 2. The kernel's log gives the cause::

   Out of memory: Killed process 744 (openroad.bin) total-vm:19240024kB, anon-rss:18839392kB

The killed process was this grade's detailed route, 18.8 GB, while run 27's make
signoff held the rest of the machine's 47 GB. Its sign-off and delivered SDC steps
then failed at once on the missing databases.

The second try started from a new clone and an empty build folder at 15:24:14, alone
on the machine. ``make GRADE=1100 signoff`` ran on the six threads that the Makefile's
block for the grade sets, and ended with exit 0 at 18:34:39, after 3 hours 10 minutes
25 seconds (11,425 s).

=============================  ===============================================
Stage                          Note
=============================  ===============================================
Synthesis to global route      240 registers cloned over 23 data sinks
Detailed route                 1 h 26 min, peak 18.4 GB, 0 violations
ECO stage                      two rounds, 273 and 5 hold buffers, as in run 26
Fill, GDS, views, chain file
Sign-off run                   SIGNOFF PASS, 31 checks
Own checks                     every check and bad input passes
=============================  ===============================================

The detailed route's last lines::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:19:24, elapsed time = 01:25:59, memory = 16005.05 (MB), peak = 18383.48 (MB)
   droute: 0 violations left

The ECO stage repeated run 26's rounds::

   eco: before shift fast hold  -3.59 ps, 6 endpoints below 0 g_lane[0].u_lane/u_slice_ram/u_macro/wdata_in[22]
   eco: round 1, 273 cells added, 768 nets rerouted in 1 route rounds, 5 routing violations left
   eco: 5 markers left by the round before, 4 of their nets to route again
   eco: worst hold with both modes' paths 6.80 ps before, 7.01 ps after
   eco: round 2, 5 cells added, 18 nets rerouted in 1 route rounds, 0 routing violations left

3 Databases and views
=====================

The global-routed, routed, ECO and final databases (5_1_grt.odb, 5_2_route.odb,
5_3_eco.odb, 6_final.odb) equal run 26's in the project's build folder byte for byte
(sha256 09119cff..., 54df094f..., d3fa38df..., 31d6fc16...). The abstract, the Liberty
and SDC files at three corners, the cloning table and the chain file equal those in
handoff/1100/ byte for byte, and the netlist's checksum equals the committed one. The
GDS and SPEF carry the time they were written, so only their checksums differ.

4 Sign-off
==========

make GRADE=1100 signoff's sign-off run gave::

   SIGNOFF PASS render_engine_1100: 31 passed; not applicable: frozen, antenna, levels

with the figures line::

   figures: ... synth_cells=52557 ... cell_area_um2=8074.9 wire_length_um=2.7284e+05 power_mw=56.45
   period_ns=0.909 setup_slack_ns=0.033124 hold_slack_ns=0.006608 timed_endpoints=34467 exceptions=18
   excepted_endpoints=656 max_delays_ns=1.25

Setup (+33.1 ps), hold (+6.6 ps), wire length and power equal run 26's. Its record
check (19 of 19) held the build to the rows of runs/signoff.csv that run 26 wrote.
``signoff run signoff/render_engine_1100.toml --release -j 4``, in an output folder of
its own, ran from 18:34:39 to 19:05:51 and gave::

   SIGNOFF PASS render_engine_1100: 31 passed; not applicable: frozen, antenna, levels

Its lock (3 of 3), rebuilt (12 of 12), goals (6 of 6), faults (4 of 4) and record
(19 of 19) checks passed among the 31.

5 Own checks
============

make GRADE=1100 signoff's own checks passed, each bad input failing as it should.
Among them::

   SHIFT SDC PASS
   PASS  path/core_retimed_n  from rst_n 160.0 ps, setup 20.5 ps, bound 250 ps, slack 69.5 ps
   RUN case 1, read of STATUS with a core reset 0 to 90 clk cycles after cfg_req: 0 of 91 offsets fail
   RUN case 2, push with a core reset 0 to 40 clk cycles after cfg_req: 0 of 41 offsets fail
   RESET PORT PASS

The reset-port bad inputs, each of which puts one cause of release 1.3's faults back
into a copy of the RTL, failed 9 of 91 read offsets (case 1 alone) and 17 of 41 push
offsets (case 2 alone). ``make GRADE=1100 check-delivered-sdc``, which run 26 had not
run for this grade, then ran from 19:05:51 to 19:09:11 and gave::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone

6 Not run or open
=================

Nothing of the grade's release run is open. The figures of runs/signoff.csv were not
rewritten: the record check held the build to them.
