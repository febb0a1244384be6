==========================================================
Run 09: closure of the frozen two-lane block
==========================================================

1 Cause
=======

Run 08 took the frozen two-lane RTL (commit 30a19a8) to GDS, and its whole sign-off run
left two classes open: hold short by 3.8 ps on scan_in[14] (shift, SS) and 0.6 ps on one
lane scan link, and one M5 spacing fault between the cfg_wdata[19] and clk pins. Run 09
starts again from the floorplan of the same netlist with the clk pin's neighbourhood
kept free, and with the changes below, each taken from run 08's reports. The RTL,
synthesis and scan swap are those of run 08 (the synthesis and scan databases are
reused, since their inputs are unchanged). Every stage runs on eight threads.

2 Floorplan and placement
=========================

2.1 Register file region
------------------------

In run 08's placement the southern half of the register file's region stayed bare. The
region was four times the file's cell area, and the global placer treats a region as a
fence and packs its cells to the target density of 0.60, so the file filled the
northern half and kept every other cell out of the rest. The region is now sized to
the file's cells with their placement padding (one site each side) at that density,
twice as wide as it is high::

   run 08  floorplan: register file of 2939 cells, 459.6 um2, in a region of 60.6 x 30.3 um
   run 09  floorplan: register file of 2939 cells, 545.3 um2 padded, in a region of 42.6 x 21.3 um

The file fills its region, and no bare area is left at the middle of the block. Placed
setup slack with ideal clocks rose from +7.5 ps to +40.9 ps, and legalized wire length
fell from 176,397 um to 174,755 um.

.. image:: 09_placement.png
   :width: 600

The picture shows lane 0 (blue) in the south band, lane 1 (orange), the SRAMs (green),
the register file (purple) at the middle, the accumulator swap (teal) in the east strip,
other shared logic (grey) and the keep-out (hatched, southeast). Signal pins are marked
at their edges: voxel pins (blue) on the west edge between the slice RAMs, accumulator
pins (teal) on the east edge above the keep-out, the register port and resets (purple),
clk (red) and the scan and test pins (yellow) on the north edge.

2.2 Pins
--------

place_pin takes a pin's centre, and run 08's clk pin, placed with its centre on the die
edge, stood 0.24 um above the die. The pin's centre now lies half its length inside the
edge, so that it ends on the boundary (M5, 81.840 to 81.888 um by 103.470 to
103.950 um). A micron of the edge centred on clk takes no other pin, which
removes the cause of run 08's M5 spacing fault between cfg_wdata[19] and clk.

The floorplan check passes its 44 placed-stage items on the placed database. Its six
routed items (wires, vias, pins and cells on M1 to M4 inside the keep-out) are reported
as not run there, and are run on the final database in section 7.

3 Scan order and hold margin
============================

3.1 Scan order
--------------

The 15 clk chains were cut from flops sorted by x, so each column held pieces of many
clock-gate groups, and 476 of 8,365 scan links joined flops behind different gated
clock nets. The stitch stage now groups the core flops by the net at their clock pin,
visits the groups in nearest-neighbour order of their centres, orders each group's
flops along a nearest-neighbour path, and cuts the one path into 15 chains of 553 or
554 flops. The reg_clk chain keeps its order. On run 08's clone database the table
compares the two orders.

====================================  ===============  ===============
Figure (run 08 clone database)        Column order     Group order
====================================  ===============  ===============
Links that change clock gate          476              92
Scan wire, pin to pin                 36,671 um        29,227 um
Hold buffers at the tree stage        1,499            1,416
Of them feeding a scan input          216              74
====================================  ===============  ===============

3.2 Hold margin on scan inputs
------------------------------

Comparing each endpoint's global-route hold estimate of run 08 with its sign-off slack
gave errors of up to 26.5 ps (SS) on scan links between clock-gate branches and 18.2 ps
on scan_in paths, against at most 14 ps on links within one branch. Sign-off derates the
clock path that the two ends do not share, which the estimate does not see. A blanket
15 ps margin would have pulled 1,988 endpoints of run 08's global-route database into
repair. flow/hold_margin.tcl instead puts a minimum delay of 19 ps on exactly the scan
inputs fed from a port or from a flop behind another clock gate, just before the hold
repairs of the tree and global-route stages, so these pins see 24 and 27 ps of margin.
The over-constraint lives only in the flow's sessions and never in constraints/*.sdc,
and the database carries no SDC. In run 09 it selects 108 scan inputs::

   hold_margin: 19 ps more hold margin on 108 scan inputs

4 Clock tree
============

4.1 Where run 08's skew came from
---------------------------------

Sign-off read 95 ps of skew at SS for 314 ps of mean latency in run 08. The table breaks
the spread of the clk register clock pins down, from run 08's routed database with
sign-off's parasitics and one corner loaded at a time. The four SRAM clock pins are
clocked early on purpose and are listed apart.

==============================  =====  ========================  =========  =========  ======
Group (run 08, routed)          Sinks  SS min / mean / max (ps)  SS spread  FF spread  Levels
==============================  =====  ========================  =========  =========  ======
All clk flops                   8,303  267.1 / 313.9 / 361.9     94.8       61.2       7-11
Behind the 90 clk clock gates   8,013  267.1 / 313.0 / 361.4     94.3       50.5       7-10
Ungated flops                   290    326.5 / 338.6 / 361.9     35.4       28.4       11
Register file                   805    327.0 / 339.2 / 361.4     34.4       20.6       9-11
Lane 0                          3,250  mean 302.8                83.4       43.0       7-11
Lane 1                          3,181  mean 312.9                83.9       57.1       7-11
Port registers                  419    320.4 / 332.7 / 352.1     31.7       23.6       9-11
Flops on split leaves           191    mean 301.8                81.8       56.0       8-11
SRAM clock pins (early)         4      261.8 to 269.7            n/a        n/a        6-7
==============================  =====  ========================  =========  =========  ======

Within one gated branch the spread is at most 22 ps, while the 90 branches' mean
latencies spread over 86 ps. The tree builder's latency balancer, before it inserts
anything, rates each gated branch 35 to 73 ps later than the timer does once the tree
is built (same slow Liberty, same M5 clock wire model), the two stage-1 gates of 815
and 827 flops most. It balanced everything to those two and put 30 delay buffers of 23
to 35 ps each in front of the smaller branches and the ungated tree, so each delay
buffer on a path leaves its sinks about 15 ps late. The latest sinks (361.9 ps) are the
ungated register port and reset synchronizer flops at the north edge, behind six delay
buffers on the clk port's net. The earliest (267.1 ps) is one lane 0 flop that the
builder left a level above its leaf. The leaf split adds about 6 ps (91.1 to 97.5 ps at
the tree stage), and routing adds nothing, since the same spread shows with estimated
wires. The builder's -delay_buffer_derate 0.5 and -balance_levels changed nothing,
-no_insertion_delay raised the spread to about 180 ps, and two trials that hung whole
gated branches on other tree nets made it worse (82 and 109 ps), because crowded nets
slow the gates' input edges.

4.2 Fix
-------

After the leaf split and before the SRAMs are hung, the tree stage now moves a register
left above its leaf to the nearest leaf, takes the builder's delay buffers out one at a
time (their loads join the buffer's input net), and puts a buffer in front of the
earliest branches one at a time. Each step is kept only if the timer then shows a
narrower spread, or the same spread with a smaller deviation, and is otherwise undone.
On run 08's scan database the change gave:

==============================  ==============  ==============
Tree stage, run 08's database   Builder's tree  Corrected
==============================  ==============  ==============
Flop spread, SS / FF            97.5 / 56.7 ps  56.8 / 31.7 ps
With SRAM pins, SS / FF         99.7 / 58.7 ps  96.8 / 51.9 ps
Mean latency, SS / FF           338.0 / 192.8   339.6 / 193.5
Hold buffers inserted           1,499           975
Setup / hold after repair       +5.2 / +5.0 ps  +6.0 / +4.8 ps
Clock buffers                   1,155           1,155
==============================  ==============  ==============

4.3 Run 09's tree
-----------------

In run 09 the correction took 11 of the 12 delay buffers that it tried out and put 2
buffers before early branches::

   cts: 0 registers lifted to leaves, 11 of 12 delay buffers tried removed, 2 added before early branches
   cts: clk register latency spread 113.8 ps before, 56.4 ps after, at slow
   cts: clk mean register latency 315.8 ps at slow
   cts: clk mean register latency 179.2 ps at fast

The SRAMs are hung 12.8 to 33.3 ps before the flops' mean by the stage's own measure,
which compares a derated late arrival with the mean and so understates their
earliness (run 08's stage printed 27 to 33 ps where sign-off read 44 to 52 ps). The
first run 09 tree, built before the correction, had 1,238 hold buffers after repair
and the corrected tree 1,174. Setup after the stage's repair is +5.3 ps and hold
+5.0 ps with estimated wires and the scan inputs' margin in force. The spread at
sign-off is given in section 8.

5 Global route
==============

Global route has no overflow, and the lower layers carry less than in run 08::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              184664        105653           57.21%             0 /  0 /  0
   M3              363723        157693           43.36%             0 /  0 /  0
   M4              459346        133336           29.03%             0 /  0 /  0
   M5              465526         51484           11.06%             0 /  0 /  0
   M6              316758         19311            6.10%             0 /  0 /  0
   M7              319835          1702            0.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 365981 um

Run 08 had 60.8% on M2, 46.1% on M3 and 376,152 um. The congestion map's one warm
spot is the register file, now in a smaller region at the same density, and nothing
overflows there. The area left bare in run 08 is used. The repair on global-route
parasitics took setup from -24.9 ps to +4.0 ps and hold from +2.1 ps to +7.6 ps at
the fast corner (with the scan inputs' margin in force).

.. image:: 09_congestion.png
   :width: 600

The map is the global router's usage after repair (make groute writes it), with the
register file's spot at the middle and the SRAMs and keep-out blocked.

The database holds 1,442 hold buffers (make hold-buffers), against 1,819 in run 08.
The table gives what they feed, each buffer counted once. The column "run 09, first
tree" is the same run's global route on the builder's tree, before the correction of
section 4.2, with the new scan order and margin.

==============================  ======  =================  ======
Hold buffers feed               Run 08  Run 09 first tree  Run 09
==============================  ======  =================  ======
SRAM inputs                     0       5                  0
Port input registers            650     594                554
Scan inputs (SI)                355     260                248
Other registers                 128     17                 32
Logic ahead of a register       686     728                608
Total                           1,819   1,604              1,442
==============================  ======  =================  ======

6 Detailed route
================

Detailed route ran on eight threads with a peak of 19.3 GB and took 2 hours 28
minutes, against 2 hours 46 minutes in run 08. It ended with no violation after its
tenth pass, and the pin spacing fault of run 08 is gone::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:24:06, elapsed time = 02:28:12, memory = 16645.97 (MB), peak = 19318.16 (MB)
   droute: 0 violations left

The table gives the violations after each pass against run 08.

=====  ========  ========
Pass   Run 08    Run 09
=====  ========  ========
0      11,500    11,977
1      1,223     1,383
2      717       893
3      9         22
4      1         12
5      1         9
6-8    1         8
9      1         0
64     1         n/a
=====  ========  ========

The routed wire is 268,037 um long with 527,091 vias (run 08: 279,504 um).

7 ECO, fill and views
=====================

7.1 Hold ECO stage
------------------

The hold ECO stage (make eco) extracts the routed wires, reads hold in both modes at
both corners, repairs what misses, legalizes only the new cells and routes only the
nets whose pins changed. On run 08's routed database it added 48 buffers on 47
endpoints, routed 96 nets in 38 minutes on four threads and brought the worst hold
from -3.8 ps to +4.0 ps, with one M2 short left at a new buffer (runs/08_two_lanes.rst,
section 9). On run 09's routed database it found no hold miss::

   eco: before func  slow hold  23.37 ps, 0 endpoints below 0
   eco: before func  fast hold   4.51 ps, 0 endpoints below 0
   eco: before shift slow hold  21.37 ps, 0 endpoints below 0
   eco: before shift fast hold   2.51 ps, 0 endpoints below 0
   eco: worst hold with both modes' paths 2.51 ps

Run 08's trial round had reworked the whole block because the routed database keeps
every net's global-route guides (531,335), and the router assigns tracks to every net
that has them, and because the router's first passes visit every tile and load every
routed net found there. The stage drops the guides of the nets that keep their wires
and holds those wires as special wires during the route, which took the first pass
from about an hour to about five minutes. The legalizer moved no old cell, since all
are locked while the new cells are placed.

7.2 Slew
--------

The first whole sign-off run of run 09's database (section 8) failed only on slew: 18
D pins of the register file at SS, 0.2 to 2.6 ps over 320 ps, all on one net of 25
loads driven by an AND2x2 in RVT. The stage now also repairs slew on the routed wires.
Three ways were tried, each from the same routed database on eight threads.

=====  ===============================================  ==================================
Try    Change                                           Result
=====  ===============================================  ==================================
1      repair_design 3% under the limit (12 buffers,    slew clean, one M2 short between a
       23 nets), nets named in a fault routed again     new buffer's output and a passing
                                                        net stays through two rounds
2      as 1, and the nets of every cell within 1.5 um   the same short stays (118 nets
       of a lasting fault routed again                  routed, 18 minutes)
3      as 2, and a new cell under a lasting fault       the next round stopped with
       moved 2 um and legalized                         DRT-0218 on 26 unrelated nets
4      the driver swapped to a faster flavour of its    slew clean, no wire changed, hold
       own cell before any buffering                    unchanged, 4.4 minutes
=====  ===============================================  ==================================

The buffer of try 1 stood in a row under the passing net's M2 wire, whose track its
output pin needed. The flavours of an ASAP7 cell share one layout, so a swap leaves
every wire as routed. Try 3 was taken out of the stage, and the stage now swaps first
and buffers only what a swap cannot mend::

   eco: 18 pins over the slew limit
   eco: u_register_file/_2889_ AND2x2_ASAP7_75t_R swapped to AND2x2_ASAP7_75t_L for slew
   eco: 1 drivers swapped to a faster flavour, 0 pins over the slew limit left
   eco: no hold miss, 0 buffers added, 0 nets rerouted, 1 drivers swapped
   eco: worst hold with both modes' paths 2.51 ps before, 2.51 ps after
   eco: 18 pins over the slew limit before, 0 after
   eco: 4.4 min

The first database of try 4 was written from the stage's own session, after the
extraction, and the next sign-off run failed LVS on it::

   fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 20.943 um, ...

The extraction rewrites the routed wires' encoding, and 11 M2 shapes of that encoding
did not reach the GDS. The stage now makes the swaps again on a fresh read of the
routed database, in a session of their own, and writes that (its database is then the
routed one's size to the byte, 86,490,763). The buffering path still writes from the
extracted session, and is listed as a weakness. The stage ran in a second checkout of
the same commit on a copy of run 09's routed database, and its database was taken into
the build with the stage's input stamp, so make treated the stage as done. Fill and the GDS followed (143,577 instances
with fill). make views wrote the abstract, the Liberty models at three corners, the SDC
of each mode at each corner, the netlist, the SPEF, the cloning table and the chain
file in 11 minutes, and make handoff copied those that are committed into handoff/.

.. image:: 09_layout.png
   :width: 600

8 Sign-off
==========

The first whole `signoff run` on run 09's database, with the ECO stage passing the
routed database through, passed 28 checks and failed one::

   FAIL  electrical   11 of 13 items passed, 480 s
        fail slew/func/SS: 18 pins over; worst u_register_file/g_bank[0].value[0]$_SDFF_PP0__clone1/D 0.3226 ns (at most 0.32)
   SIGNOFF FAIL render_engine (not signed off): 28 passed; failed: electrical

A second run, on the first database of the slew ECO (section 7.2), failed LVS on 11 M2
shapes missing from the GDS and was stopped. The third, make signoff with --record and
eight jobs on the database of the ECO stage as committed, took 29 minutes::

   PASS  electrical   13 of 13 items passed, 249 s
   PASS  slack        42 of 42 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  routing      6 of 6 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1270 s
   SIGNOFF PASS render_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passes: lock, rebuilt, placement, grid, design, size, structure, crossings,
electrical, parasitics, slack, corners, macros, lvs, constrained, exceptions, clocks,
sdc, equiv, routing, bench, coverage, power, drc, gatesim, ir, mutants, rtl and goals.
The table gives the slack by mode and corner, with 5% OCV on extracted parasitics.

=========  ===========  ===========  ==========  ==========
Corner     Setup func   Setup shift  Hold func   Hold shift
=========  ===========  ===========  ==========  ==========
SS         +16.1 ps     +707.5 ps    +23.4 ps    +21.4 ps
TT         +178.4 ps    +797.6 ps    +13.5 ps    +11.5 ps
FF         +240.4 ps    +848.4 ps    +4.5 ps     +2.5 ps
=========  ===========  ===========  ==========  ==========

The worst setup path at SS runs from the register file's bank 0 value[3] to lane 1's
gradient shear product, 22 ps worse than run 08's worst. The worst hold at FF is a
lane 0 voxel register into the slice RAM's write data. The table compares the main
figures with run 08.

=================================  ===============  ===============
Figure (sign-off)                  Run 08           Run 09
=================================  ===============  ===============
Verdict                            FAIL, 24 passed  PASS, 29 passed
Setup, worst                       +38.2 ps         +16.1 ps
Hold, worst                        -3.8 ps          +2.5 ps
Clock skew, clk at SS              95 ps            53.2 ps
Clock latency, clk at SS           314 ps           293 ps
Clock slew at TT                   46.3 ps          32.3 ps
Port skew, clk at SS               n/a              24.8 ps
Clock power                        7.74 mW          7.62 mW
Power, 64-cube workload            52.1 mW          51.9 mW
Router violations, DRC             1, 0             0, 0
Wire length                        279,504 um       268,037 um
Placed cells                       56,283           55,830
Utilization                        58.8%            58.6%
Static IR drop                     1.02%            1.01%
=================================  ===============  ===============

The project's own checks ran after the sign-off run in make signoff (section 9).

8.1 Power
---------

Sign-off gives 51.9 mW at TT on the 64-cube workload, of which 30.1 mW is the four
SRAMs'. That figure is the macro Liberty's own power, 22.1 mW for the four (5.38 mW of
internal power and 0.13 mW of leakage each on this activity, from the power report's
instance table), plus the 2 mW that sign-off adds to each instance (8.0 mW). On the
specification's assumption of 2 mW for each SRAM the block draws about 29.8 mW
(51.9 - 30.1 + 8.0). Both figures are estimates, because the SRAM views are typical
only.

9 Own checks
============

make signoff runs the project's own checks after the sign-off run, on the final
database. The table gives their results.

================================  ===================================================
Check                             Result on run 09
================================  ===================================================
Floorplan and keep-out, final     50 of 50 items, keep-out wires and vias included
Floorplan bad inputs              M9 settings, turned ray RAM and keep-out wire fail
LANES = 4 simulation, synthesis   pass, and its bad input (a flipped ray) fails
Four-state reset simulation       pass, and its bad input (a flop without reset) fails
Scan shift                        16 chains pass against the chain file; bad lengths, swapped flops and a changed clock fail
SLVT share                        19.0% (10,517 of 55,395 cells); the bad netlist fails
Fanout after cloning              worst 24 sinks; the placed database before cloning fails
Abstract against the database     25 of 25 items; the bad abstract fails
Delivered SDC stand-alone         30 of 30 items; the bad SDC fails
Hold buffers by what they feed    1,442: SRAM 0, port registers 554, scan 248, registers 32, logic 608
================================  ===================================================

10 Not run or open
==================

The ECO stage's buffering path has not routed clean on either run: it left one M2
short at a new buffer on run 08 and on run 09, and it writes its database from the
session that extracted the wires, which lost 11 M2 shapes in the GDS in run 09's
second sign-off run. Run 09 took the driver swap path, which changes no wire. The ECO
stage's database of run 09 was made in a second checkout of the build commit and taken
into the build with its input stamp. No make signoff from a clean checkout was run in
this pass. The delivered SDC's equality with the project's SDC at sign-off was shown
on run 08's database, not yet on run 09's.
