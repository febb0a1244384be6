==================
render_engine runs
==================

1 Run table
===========

The table lists every run of the flow that decided something. Runs 01 to 07 are of the
four-lane block (eight SRAMs) and runs 08 to 32 of the two-lane block that the project
builds now. Setup slack is at the slow corner and hold slack at the fast corner, both
with 5% OCV. Before the clock tree the clocks are ideal. Area is standard cell area
without the SRAMs for run 01, and OpenROAD's design area with the SRAMs (2,247 um2 for
four lanes, 1,123.6 um2 for two) from run 03 on. Run 06's, run 08's and run 09's
figures are those of the whole sign-off run, those of runs 10, 14, 15, 19, 20 and 21 come
from their release sign-off run, and run 12's from its partial sign-off run (routing, DRC, LVS,
electrical and slack). Runs 11, 13, 16, 21, 24, 28 and 32 and the second rows of runs 18, 22,
25, 26 and 29 are of the 1.1 GHz grade, timed at 909 ps, and the figures of runs 13, 16, 17, 18, 22,
23, 24, 26 to 32 are those of their whole sign-off run.

===  ==========================  ==========  ========  =====  ========  ========  ========  =========  =========
Run  Stage reached               RTL commit  WNS (ps)  TNS    Hold      Overflow  DRC       Cells      Area um2
===  ==========================  ==========  ========  =====  ========  ========  ========  =========  =========
01   synthesis, three settings   a86028d     n/a       n/a    n/a       n/a       n/a       93,306 to  10,581 to
                                                                                            97,775     12,569
02   global placement            a86028d     +40.4     0      -12.4     n/a       n/a       100,404    n/a
03   global route, route         a86028d     +4.9      0      +4.1      0         n/a       114,083    17,618
     stopped
04   global route, route         a50f8ce     +6.4      0      +7.6      0         26,035    about      17,635
     stopped                                                                      (pass 0)  110,000
05   global route, grouped scan  a50f8ce     +6.9      0      +7.7      0         n/a       103,463    17,161
06   GDS and whole sign-off,     a50f8ce     +33.1     0      -3.1      0         0         103,418    17,035
     padding and layer                                                            (1 in
     adjustments                                                                  signoff)
07   global route, RTL after     4e20b15     +5.1      0      +2.9      0         n/a       104,390    17,383
     review R17 to R21
08   GDS and whole sign-off,     30a19a8     +38.2     0      -0.6      0         1 (pin    56,283     9,337
     two lanes                                                                    spacing)
09   GDS and whole sign-off,     30a19a8     +16.1     0      +2.5      0         0         55,830     9,303
     region, scan order, tree
     correction, hold margin
10   GDS and whole sign-off,     30a19a8     +16.1     0      +2.5      0         0         55,830     9,303
     release 1.0 from a clean
     checkout of 9f55472
11   global route, clk at 909    30a19a8     -0.2      -0.2   +7.7      0         n/a       56,498     9,364
     ps with the 1.0 GHz flow
12   ECO buffering path on run   30a19a8     +21.9     0      +4.0      n/a       0         55,842     9,304
     10's routed database,
     partial sign-off
13   GDS and whole sign-off,     30a19a8     +35.2     0      +3.8      0         0         56,681     9,381
     1.1 GHz grade, setup
     repair margin 20 ps
14   GDS and whole sign-off,     30a19a8     +16.1     0      +2.5      0         0         55,830     9,303
     release 1.0.1 from a clean
     checkout of b70fe96
15   GDS and whole sign-off,     30a19a8     +16.1     0      +2.5      0         0         55,830     9,303
     release 1.1, 1.0 GHz, from
     clean checkout of 48fd6d2
16   GDS and whole sign-off,     30a19a8     +35.2     0      +3.8      0         0         56,681     9,381
     release 1.1, 1.1 GHz, from
     clean checkout of 48fd6d2
17   ECO hold target 7 ps,       30a19a8     +16.2     0      +7.0      0         0         56,025     9,317
     1.0 GHz, GDS and whole
     sign-off
18   ECO check of the die,       30a19a8     +16.2     0      +7.0      0         0         56,025     9,317
     1.0 GHz, GDS and whole
     sign-off
18   ECO check of the die,       30a19a8     +35.2     0      +7.0      0         0         56,850     9,393
     1.1 GHz, GDS and whole
     sign-off
19   GDS and whole sign-off,     30a19a8     +16.2     0      +7.0      0         0         56,025     9,317
     1.0 GHz, clean checkout
     of b27fb2d, lock check
     not applicable
20   GDS and whole sign-off,     30a19a8     +16.2     0      +7.0      0         0         56,025     9,317
     1.0 GHz, clean checkout
     of b27fb2d
21   GDS and whole sign-off,     30a19a8     +35.2     0      +7.0      0         0         56,850     9,393
     1.1 GHz, clean checkout
     of b27fb2d
22   drain interrupt ECO, whole  30a19a8 +   +12.2     0      +7.0      0         0         56,064     9,321
     sign-off, 1.0 GHz           ECO patch
22   drain interrupt ECO, whole  30a19a8 +   +35.2     0      +7.0      0         0         56,883     9,396
     sign-off, 1.1 GHz           ECO patch
23   GDS and whole sign-off,     30a19a8 +   +12.2     0      +7.0      0         0         56,064     9,321
     release 1.3, 1.0 GHz, from  ECO patch
     clean checkout of e898053
24   GDS and whole sign-off,     30a19a8 +   +35.2     0      +7.0      0         0         56,883     9,396
     release 1.3, 1.1 GHz, from  ECO patch
     clean checkout of e898053
25   global route, release 1.4   e0f9770     +4.1      0      +7.5      0         n/a       55,276     9,166
     RTL and constraints,
     1.0 GHz
25   global route, release 1.4   e0f9770     +14.1     0      +4.9      0         n/a       55,923     9,238
     RTL and constraints,
     1.1 GHz
26   GDS and whole sign-off,     e0f9770     +27.3     0      +7.0      0         0         55,532     9,125
     release 1.4, 1.0 GHz
26   GDS and whole sign-off,     e0f9770     +33.1     0      +6.6      0         0         56,201     9,199
     release 1.4, 1.1 GHz
27   GDS and whole sign-off,     e0f9770     +27.3     0      +7.0      0         0         55,532     9,125
     release 1.4, 1.0 GHz, from
     clean checkout of 7b488c0
28   GDS and whole sign-off,     e0f9770     +33.1     0      +6.6      0         0         56,201     9,199
     release 1.4, 1.1 GHz, from
     clean checkout of 7b488c0
29   GDS and whole sign-off,     e0f9770     +20.8     0      +3.4      0         0         55,505     9,124
     release 1.5's layout,
     1.0 GHz, hold goal open
29   GDS and whole sign-off,     e0f9770     +34.1     0      +7.0      0         0         56,158     9,185
     release 1.5's layout,
     1.1 GHz
30   ECO stage again, whole      e0f9770     +20.7     0      +7.0      0         0         55,512     9,125
     sign-off, 1.0 GHz
31   GDS and whole sign-off,     e0f9770     +20.7     0      +7.0      0         0         55,512     9,125
     release 1.5, 1.0 GHz, from
     clean checkout of ccb81d8
32   GDS and whole sign-off,     e0f9770     +36.3     0      +6.0      0         0         56,165     9,186
     release 1.5, 1.1 GHz, from
     clean checkout of ccb81d8,
     SIGNOFF FAIL
===  ==========================  ==========  ========  =====  ========  ========  ========  =========  =========

Several runs repeat an earlier one's databases byte for byte. Run 09 closed the frozen
two-lane block with the register file's region sized to its cells, the clk pin inside
the die with no pin near it, scan chains ordered by clock-gate group, a correction of
the tree builder's delay buffers and a flow-only hold margin on scan inputs across
clock branches. Its ECO stage found no hold miss and mended 18 pins over the slew limit
by a faster flavour of their driver. Run 10 repeated it from committed files alone,
with the same final netlist, abstract, Liberty, SDC, cloning table, chain file and
sign-off figures. Run 14 repeated run 10 with the changes of release 1.0.1, and run 15
repeated run 14 at the release commit of 1.1. Run 16 repeated run 13's databases,
netlist and views on six threads. Runs 17 and 18 added release 1.2's hold repair in the
ECO stage on release 1.1's routed databases, and run 18's 1.0 GHz figures, at commit
e2a293b, equal run 17's. Runs 20 and 21 repeated run 18's ECO databases, netlists and
views in both grades, and run 20 replaces run 19. Runs 23 and 24 repeated release
1.2's databases and run 22's ECO views and netlists from a clean checkout of release
1.3's commit. Run 28 repeated run 26's 1.1 GHz databases and views from a clean
checkout of release 1.4's commit; run 27 repeated run 26's 1.0 GHz global route (55,276
cells), ECO rounds (244 and 11 buffers), views and sign-off figures. Its databases
were not compared and its final cells not counted, so its cell count is run 26's.
Run 30 ran the ECO stage again on run 29's routed databases. At 1.1 GHz it wrote run
29's database again, so that grade has no row of its own. Run 31 repeated run 30's
1.0 GHz databases and views from a clean checkout of release 1.5's commit; run 32's
1.1 GHz global route differed from run 29's on the same inputs.

2 Records
=========

- 01_synthesis.rst: the first synthesis, the cell count and the lane count.
- 02_placement.rst: the first placement at 1.0 GHz.
- 03_first_backend.rst: the first back-end pass, stopped in detailed route.
- 04_frozen_rtl.rst: the pass of the frozen RTL, stopped in detailed route.
- 05_grouped_scan.rst: scan chains grouped by clock gate, and the hold buffers.
- 06_padded_route.rst: placement padding and layer adjustments for the detailed route.
- 07_review_rtl.rst: the RTL after review findings R17 to R21, to global route.
- 08_two_lanes.rst: two lanes, the floorplan drawn for them, and the freeze.
- 09_closure.rst: closure of the frozen two-lane block, with the ECO stage.
- 10_release.rst: release 1.0, built and signed off from a clean checkout.
- 11_grade_1100_trial.rst: the 1.1 GHz grade's clock with the 1.0 GHz flow, to global route.
- 12_eco_buffering.rst: the ECO stage's buffering path routed clean on run 10's database.
- 13_grade_1100.rst: the 1.1 GHz grade with its own repair margin, to GDS and sign-off.
- 14_release_101.rst: release 1.0.1, built and signed off from a clean checkout.
- 15_release_11_1000.rst: release 1.1's 1.0 GHz grade, built and signed off from a clean checkout.
- 16_release_11_1100.rst: release 1.1's 1.1 GHz grade, built from a clean checkout, sign-off open on one bench item.
- 17_hold_margin.rst: the ECO stage's hold target of 7 ps in both grades; the 1.0 GHz grade signed off, the 1.1 GHz grade's routing check open.
- 18_eco_die_check.rst: the ECO stage's check of the whole die and its markers left to the next round; both grades signed off with at least 7.0 ps of hold, and their views renewed.
- 19_release_12_1000.rst: release 1.2's 1.0 GHz grade from a clean checkout of b27fb2d, SIGNOFF PASS with the lock check not applicable, made again in run 20.
- 20_release_12_1000.rst: release 1.2's 1.0 GHz grade, built and signed off from a clean checkout of b27fb2d.
- 21_release_12_1100.rst: release 1.2's 1.1 GHz grade, built and signed off from a clean checkout of b27fb2d.
- 22_drain_irq_eco.rst: release 1.3's drain interrupt ECO on both grades' release 1.2 databases, its five tries and both ECO configurations' sign-off.
- 23_release_13_1000.rst: release 1.3's 1.0 GHz grade and its ECO, built and signed off from a clean checkout of e898053.
- 24_release_13_1100.rst: release 1.3's 1.1 GHz grade and its ECO, built and signed off from a clean checkout of e898053.
- 25_release_14_layout.rst: release 1.4's RTL and constraints in both grades to global route; scan_en's bound in shift and the full route after the repair.
- 26_release_14_signoff.rst: release 1.4's layout of both grades to views and whole sign-off, and the delivered functional SDCs without the timer's preset and clear setting.
- 27_release_14_1000.rst: release 1.4's 1.0 GHz grade, built and signed off from a clean checkout of 7b488c0.
- 28_release_14_1100.rst: release 1.4's 1.1 GHz grade, built and signed off from a clean checkout of 7b488c0.
- 29_release_15_layout.rst: release 1.5's layout of both grades (clk pin one track wide, pad keep-outs, via-in-pin on M1), the whole-die rules and sign-off; the 1.0 GHz grade's hold goal open.
- 30_eco_hold_buffers.rst: the ECO stage's own hold buffers for endpoints that the repair passes over; the 1.0 GHz grade signed off with 7.0 ps of hold, the 1.1 GHz grade's database unchanged.
- 31_release_15_1000.rst: release 1.5's 1.0 GHz grade, built and signed off from a clean checkout of ccb81d8.
- 32_release_15_1100.rst: release 1.5's 1.1 GHz grade from a clean checkout of ccb81d8: another global route, SIGNOFF FAIL on rebuilt and the hold goal.
