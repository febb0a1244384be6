=====================================================================
 Run 30: the ECO stage's own hold buffers, both grades to sign-off
=====================================================================

1 Purpose
=========

Run 29 left the 1.0 GHz grade at 3.4 ps of hold in shift at FF against the project's
goal of 6 ps (runs/29_release_15_layout.rst, section 4). The ECO stage's repair rated
the worst endpoint, g_lane[0].u_lane/u_gradient/g_wait[6].old[7]/D, at 7.01 ps once it
had run, where the extracted wires gave 2.97 ps, and added nothing to it. Commit
4b37167 gives the stage a step of its own after the repair: each endpoint that the
extracted wires put under the 7 ps target, and whose worst hold path after the repair
passes no cell that the repair added, gets a BUFx2 (named hold_load<N>) in front of
its pin, given at least ECO_LOAD_SETUP_PS (50 ps) of setup at SS. Run 30 runs both
grades' ECO stage again from run 29's routed databases and takes them to sign-off.

It ran in the project's build folder on the Makefile's thread counts (8 and 6), on
run 29's databases up to detailed route, which the new stage does not change.

2 The step on run 29's final database
=====================================

Before the stage ran, the step was tried in a session of its own on run 29's final
1.0 GHz database with the stage's extracted wires and repair constraints. Two
endpoints were under 7 ps; the repair found both, inserted nothing, and the step put
a buffer in front of each::

   eco: 2 endpoints under the hold target on the extracted wires
   eco: g_lane[0].u_lane/u_gradient/g_wait[6].old[7]$_DFF_P_/D under the target at 3.41 ps, passed over by the repair, gets a hold buffer (831.5 ps of setup)
   eco: g_lane[0].u_lane/u_gradient/s3_old[2]$_DFF_P_/D under the target at 5.44 ps, passed over by the repair, gets a hold buffer (814.8 ps of setup)

The first try named the path's cells by their timer names, which lack the database's
escapes, took every cell for new and added nothing; the step compares database names.

3 ECO stage
===========

=========================  ==================================  ==================================
Round                      1.0 GHz                             1.1 GHz
=========================  ==================================  ==================================
1: endpoints under 7 ps    247                                 148
1: repair's hold buffers   170                                 148
1: the step's own buffers  5                                   0
1: worst hold, before and  -4.70 to 6.63 ps, 22.3 min          2.42 to 6.88 ps, 26.4 min
after
2: endpoints under 7 ps    7                                   3
2: buffers (repair, own)   7, 0                                3, 0
2: worst hold after        7.01 ps, 15.2 min                   7.02 ps, 17.6 min
=========================  ==================================  ==================================

The worst hold is the stage's own reading over both modes at SS and FF, with the
shift mode's 10 ps of hold uncertainty. At 1.0 GHz the first round's 249 new cells
count the repair's 170 hold buffers, the step's 5 and the slew repair's buffers. The
step's five endpoints in the first round were::

   g_lane[0].u_lane/u_gradient/g_wait[6].old[7]$_DFF_P_/D   2.94 ps, 831.3 ps of setup
   g_lane[0].u_lane/u_gradient/s3_old[2]$_DFF_P_/D          5.43 ps, 814.6 ps of setup
   u_accumulator_swap/drain_done$_SDFF_PP0_/D               5.94 ps, 304.6 ps of setup
   u_register_file/read_data[20]$_DFF_P_/D                  6.66 ps, 279.1 ps of setup
   u_register_file/read_data[5]$_DFF_P_/D                   6.82 ps, 270.4 ps of setup

Run 29's first 1.0 GHz round had ended at 3.52 ps, and its three rounds at 3.41 ps.
At 1.1 GHz the repair passed over no endpoint, so the step added nothing, and the
stage wrote run 29's database again byte for byte: the input stamp of the finish
stage did not change, and the GDS and views stayed those of run 29. Its first round
again left one marker between two nets, whose nets the second round routed again.

4 Sign-off
==========

The 1.0 GHz grade's make signoff ran with ``SIGNOFF_ARGS=--record``. Its first run
failed on two checks: rebuilt, since handoff/ still held run 29's views, and goals,
whose pending row for the hold goal now covered nothing. With the row removed from
signoff/pending and make handoff run, make signoff passed, sign-off and every own
check::

   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, record

=============================  =========================================
Figure                         1.0 GHz, run 30
=============================  =========================================
Setup, func SS, TT, FF         +20.7, +128.2, +155.7 ps
Hold, func SS, TT, FF          +20.5, +15.4, +8.6 ps
Setup, shift SS, TT, FF        +687.1, +769.1, +814.0 ps
Hold, shift SS, TT, FF         +18.5, +13.4, +7.0 ps
Placed cells, cell area        55,512, 8,001.2 um2 (57.83%)
Wire length                    272,821 um, 0 router violations
Power, workload at TT          51.97 mW (estimate)
Static IR drop                 1.01% (estimate)
Hold buffers                   1,897
drc                            3 of 3 items on 38 of 187 windows
=============================  =========================================

The worst hold is now g_lane[0].u_lane/u_gradient/g_wait[6].correction[3]/D in shift
at FF, 7.006 ps, which the stage's last round read at 7.01 ps. The own checks gave
make check-die-rules 25 of 25 items (117 gaps of the kit's cells alone below M1.S.2,
the shortest 18.0 nm, counted), the reset path 155.6 ps + 19.7 ps setup (+74.7 ps),
SLVT 19.1%, fanout 24 sinks, check-floorplan 50 of 50, check-lef 41 of 41, check-sdc
30 of 30, check-sram-clock 16 of 16, and scan-shift 16 chains of 8,345 flops; each bad
input failed as its target demands.

The 1.1 GHz grade's database, GDS and views are run 29's. Its make signoff, run again
with ``SIGNOFF_ARGS=--record`` after the 1.0 GHz grade's, gave the same figures as run
29, so runs/signoff.csv did not change, and every own check passed::

   SIGNOFF PASS render_engine_1100: 30 passed; not applicable: frozen, antenna, levels, record
   die_rules: 25 items, 0 failed, 0 open; PASS
   PASS  path/core_retimed_n  from rst_n 161.2 ps, setup 18.7 ps, bound 250 ps, slack 70.1 ps

Continuous integration passed at the release commit ccb81d8 in 818 s, in a fresh clone
with an empty HOME.

5 Open items
============

- The clean-checkout release runs of both grades, and make check-delivered-sdc.
- The probe of the flow's whole deck over the whole die (scripts/deck_die.py) has not
  finished on either grade's layout.
