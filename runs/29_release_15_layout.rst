=====================================================================
 Run 29: release 1.5's layout of both grades, to views and sign-off
=====================================================================

1 Purpose
=========

Release 1.4's layout breaks two groups of the kit's design rule manual that sign-off's
drc did not show (design review, findings D1 to D3): the clk pin's width (M5.W.3),
and gaps at short edges on M1 and M3 (section 3.12, rules M1.S.2 to M1.S.5, which
apply to M2 and M3 as well). Sign-off's drc runs the flow's deck on 38 of the die's
187 windows of 10 um, and the deck does not judge a short edge's gap. Run 29 lays out
both grades again with the clk pin one track wide, keep-outs around the supply grid's
M3 via pads and vias onto M1 pins held inside the pins, measures both groups of rules
over the whole die with the new make check-die-rules, and takes both grades to views
and whole sign-off.

It ran in the project's build folder on the Makefile's thread counts (8 and 6), from
synthesis, on a machine whose build folder held nothing at the start.

2 The rules over the whole die
==============================

scripts/die_rules.py reads the final GDS with the pin shapes counted as metal. It
measures rule W.3 on M4 to M7 (a width across the routing direction that is an even
multiple of the layer's minimum), and every pair of facing edges on M1 to M3, M8 and
M9 against the rule that the two edges' lengths select. A gap below its rule is
judged where metal that the layout adds to the kit's cells draws one of its edges,
and counted where the kit's cells alone draw both. make check-die-rules-bad generates
a small layout that must fail on three even widths and six short gaps, pass the
widths and gaps that sit on a rule, and count a gap inside a kit-named cell unjudged.

On the flow's stock gcd (ORFS's own design, built on one thread in a folder outside
the project), the check found gaps of the layout below M1.S.2 (82, shortest
18.0 nm), M1.S.4 (19), M1.S.5 (10) and M3.S.2 (8, shortest 21.0 nm). Every M1 gap
touched a V1 via's M1 pad, and every M3 gap a pad of the grid's M2-to-M5 via stacks
(90 x 34 nm), beside a signal wire. gcd routed again with the pad keep-outs left no M3
gap and 0 router violations; routed again with the keep-outs and via-in-pin on M1, it
left no gap of the layout below any rule and 0 router violations.

3 First layout: the pin and the pad keep-outs
=============================================

The first layout took the clk pin of one track and the pad keep-outs (commits
d7e03ba to da1ad83), without via-in-pin. The floorplan drew the pin on M5's track
pattern::

   floorplan: clk pin 0.024 x 0.480 um on M5, centred on the track at x = 81.852 um (die middle 81.864 um)

and global route put 9,799 keep-outs around the grid's M3 pads in each grade. Both
detailed routes ran side by side and ended with no violation, in 75 and 72 minutes,
at peaks of 19.8 and 18.5 GB; the machine kept at least 9.6 GB free. The two ECO
stages, started side by side, were stopped by the project's memory guard at 1.4 GB
free, since each stage's die check runs in a session of its own beside the stage;
the stages then ran one at a time.

make check-die-rules on the 1.0 GHz grade's final GDS::

   PASS  M5/M5.W.3  ...; 0 of an even multiple of 24 nm
   PASS  M3/M3.S.2  gaps below 25 nm: layout 0; cells 0
   FAIL  M1/M1.S.2  gaps below 25 nm: layout 7417, shortest 18.0 nm; cells 619, shortest 18.0 nm; first at (79.029, 52.052) um
   FAIL  M1/M1.S.4  gaps below 31 nm: layout 5145, shortest 19.0 nm; cells 4, shortest 25.0 nm; first at (41.393, 52.071) um
   FAIL  M1/M1.S.5  gaps below 31 nm: layout 2413, shortest 18.0 nm; cells 0; first at (155.209, 100.914) um
   die_rules: 25 items, 3 failed, 0 open; FAIL

Every one of the 14,975 M1 gaps of the layout touches the M1 pad of a V1 via, and none
touches another top-level shape: the router's pin access set the via's 18 x 22 nm pad
on an 18 nm bar of a cell pin, or at a bar's end, so that it stands out of the pin.
Sign-off's drc on that layout with --seed 2, whose windows cover the place of finding
D1, passed 3 of 3 items::

   PASS  drc          3 of 3 items passed, 1504 s
           note: the deck ran on 38 of the die's 187 windows; --seed draws others
           note: 25199 markers lie in 17 rules that stock blocks break too, and are not judged

Its ECO stage needed three rounds and left one corner-spacing marker for sign-off's
routing check. The layout was not taken further: via-in-pin on M1 (commit 383d08e)
changes the route from global route on.

4 Final layout
==============

The final layout adds via-in-pin on M1 (commit 383d08e) and runs again from global
route, where pin access first runs. The figures below are the stage logs'.

=======================  ======================  ======================
Stage                    1.0 GHz                 1.1 GHz
=======================  ======================  ======================
Global route, setup      +5.5 ps                 +16.8 ps
Global route, hold       +5.6 ps                 +6.0 ps
Overflow, resources      0, 22.57%               0, 22.74%
Cells, hold buffers      55,256, 864             56,005, 954
Detailed route           61 min, peak 19.6 GB,   79 min, peak 19.5 GB,
                         0 violations            0 violations
ECO stage, rounds        3: 244, 5 and 0 cells   2: 150 and 3 cells
ECO stage, worst hold    -4.70 to 3.41 ps        2.42 to 7.02 ps
=======================  ======================  ======================

Both detailed routes ran side by side. The ECO stages ran one at a time: the 1.0 GHz
grade's beside the 1.1 GHz grade's detailed route, the 1.1 GHz grade's after it. The
1.1 GHz grade's first round left one marker between two nets, whose nets the second
round routed again.

The 1.0 GHz grade's ECO stage ended under its 7 ps target::

   eco: worst hold with both modes' paths 2.97 ps before, 3.41 ps after
   eco: round 3, 0 cells added, 0 nets rerouted in 1 route rounds, 0 routing violations left
   eco: worst hold 3.41 ps stays under the target of 7 ps after 3 rounds

Its third round's repair found the worst endpoint at the extracted figure and then
reported it above the target without adding a buffer::

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   2.967 |   0.000 | g_lane[0].u_lane/u_gradient/g_wait[6].old[7]$_DFF_P_/D
       final |       0 |       0 |            0 |    +0.0% |   7.006 |   0.000 | g_lane[0].u_lane/u_gradient/g_wait[6].correction[3]$_DFF_P_/D

The path is a one-inverter link between two flops of the gradient's wait line, behind
the clock gates of stages 5 and 6. The capture branch passes two of the tree's branch
delay buffers, so the capture clock arrives 36.1 ps after the launch clock at FF
(192.47 against 156.39 ps). A session of its own on the final database, with the
stage's extracted wires and repair constraints, repeated the stage's reading: worst
hold 3.41 ps at FF, repair_design changing nothing, and repair_timing -hold with the
7 ps margin finding the two endpoints, inserting no buffer, and leaving the timer at
7.01 ps with the netlist unchanged. The repair therefore changes the timer's view of
the endpoint (its parasitics) while it evaluates it, and the extracted wires no longer
decide its result. The stage's round structure cannot mend an endpoint in that state;
this is open (section 6).

make check-die-rules on both grades' final GDS::

   die_rules: 25 items, 0 failed, 0 open; PASS

Of the 25 items, the only gaps below a rule are those of the kit's cells alone, below
M1.S.2: 117 at 1.0 GHz and 106 at 1.1 GHz, the shortest 18.0 nm, counted and not
judged.

5 Sign-off
==========

After make views and make handoff in each grade, sign-off ran with --record, the
1.0 GHz grade's in make signoff and the 1.1 GHz grade's by the same command line. The
record check has nothing to compare in a run with --record::

   SIGNOFF FAIL render_engine (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS render_engine_1100: 30 passed; not applicable: frozen, antenna, levels, record

The 1.0 GHz grade's goals check failed on one item::

   hold_slack_ns  0.003408 (at least 0.006)

It stands in signoff/pending. Both drc checks passed 3 of 3 items on 38 of the die's
187 windows, with 24,787 and 24,793 markers in rules that stock blocks break too.

The own checks of make signoff then ran in each grade, one grade after the other. All
passed, each bad input failing as its target demands, once make check-lef-bad took
the clk pin into account: release 1.0's abstract, its bad input, now also fails on the
clk pin's shape, which release 1.0 drew two tracks wide.

=================================  ========================================  ========================================
Check                              1.0 GHz                                   1.1 GHz
=================================  ========================================  ========================================
check-die-rules                    25 of 25 items                            25 of 25 items
check-die-rules-bad                9 items fail, 1 open, as demanded         9 items fail, 1 open, as demanded
check-reset-path, worst at SS      155.6 ps + 19.7 ps setup, +74.7 ps        161.2 ps + 18.7 ps setup, +70.1 ps
check-shift-sdc, each shift SDC    8,345 of 8,345 scan flops clocked         8,345 of 8,345 scan flops clocked
reset-port, 91 read and 41 write   0 offsets fail                            0 offsets fail
offsets
check-floorplan, check-lef         50 of 50, 41 of 41                        50 of 50, 41 of 41
check-sdc, check-sram-clock        30 of 30, 16 of 16                        30 of 30, 16 of 16
SLVT share, fanout                 19.1%, 24 sinks                           19.2%, 24 sinks
scan-shift                         16 chains, 8,345 flops                    16 chains, 8,345 flops
=================================  ========================================  ========================================

The table in the release notes (section 1.3) gives both grades' sign-off figures.
make check-delivered-sdc was not run in run 29.

6 Open items
============

- The 1.0 GHz grade's hold of 3.4 ps against the goal of 6 ps (section 4).
- The clean-checkout release runs of both grades, and make check-delivered-sdc.
- The probe of the flow's whole deck over the whole die (scripts/deck_die.py) started
  on the first layout's 1.0 GHz GDS beside an ECO stage, and the memory guard stopped
  it at 2.7 GB free before it finished. On the final 1.0 GHz GDS, beside continuous
  integration only, it had reached line 186 of the deck's 561 after 55 minutes, in
  the front-end layers' rules, and was stopped; it has not finished on either layout.
