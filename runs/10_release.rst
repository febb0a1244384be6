==========================================================
Run 10: release 1.0 from a clean checkout
==========================================================

1 Purpose
=========

Run 10 builds release 1.0 from a clean checkout with an empty build folder and signs it
off, so that every figure of the release comes from one ``make signoff`` of committed
files. It changes nothing in the design or the flow: its inputs are those of run 09,
whose figures it must repeat within the record's tolerance.

2 Checkout and build
====================

The run commit is 9f55472, whose VERSION file reads 1.0. It differs from run 09's
build commit 1e89072 in documents, run records, the VERSION file, the hand-off
checksums, the emptied signoff/pending, three scripts that build nothing (the
delivered SDC's slack comparison, the SRAM clock table and the keep-out wire count),
the first one's bad input and its Makefile target. No stage of the flow reads any of
these: the stages' input stamps hash the RTL, the constraints, the flow scripts and
the databases before them, and none of those differs between the two commits.

The checkout was a fresh ``git clone`` of the repository at 9f55472, with no
uncommitted file (``git status`` empty). Its build/ was a link to a new, empty folder.
``make signoff`` ran on the Makefile's eight threads from 06:00:51 and ended with exit
0 at 10:33:33, after 4 hours 32 minutes 42 seconds with a peak of 20.3 GB. The
machine ran nothing else of weight until the views were written. The table gives the time of each stage from the flow's logs.

=============================  ==============  ===============================================
Stage                          Time            Note
=============================  ==============  ===============================================
Synthesis                      5 min 41 s      52,804 cells
Scan swap and floorplan        7 s
Power grid                     59 s
Timing-driven placement        10 min 53 s
Cloning                        2 min 39 s      260 registers cloned, table equal to run 09's
Scan stitch                    1 min 56 s
Clock tree                     12 min 3 s
Global route                   5 min 17 s
Detailed route                 2 h 56 min      peak 19.8 GB, 0 violations
ECO stage                      6 min 37 s      no hold miss, one driver swapped for slew
Fill and GDS                   43 s
Views and chain file           9 min 14 s      three corners, one session each
Sign-off run (make signoff)    32 min 52 s     SIGNOFF PASS, 30 checks
Own checks                     7 min 4 s       every check and bad input as in run 09
=============================  ==============  ===============================================

The ``signoff run --release`` of section 4 ran beside make signoff's own sign-off run
from 09:53:54, as soon as the views were written, so both sign-off runs shared the
machine's 15 cores on eight jobs each.

3 Detailed route
================

Detailed route ran on eight threads with a peak of 19.8 GB and took 2 hours 56
minutes (run 09: 2 hours 28 minutes on another machine of the same kind). Its
violations after passes 0 to 7 were 11,977, 1,383, 893, 22, 12, 9, 8 and 8, and none
after pass 8, the first stubborn-tiles pass::

   [INFO DRT-0267] cpu time = 20:04:40, elapsed time = 02:55:30, memory = 17126.99 (MB), peak = 19847.52 (MB)
   droute: 0 violations left

Run 09's record (Run 09: closure of the frozen two-lane block, section 6) gives the
same counts to pass 7, but 8 violations after pass 8 and none after a pass 9. Run 09's
log is not kept, so the difference cannot be read again. The routed wire of run 10 is
268,036.5 um long with 527,091 vias, as run 09's, and its final netlist, abstract and
sign-off figures are run 09's (section 5).

The ECO stage then found what it found in run 09, and took the same action::

   eco: u_register_file/_2889_ AND2x2_ASAP7_75t_R swapped to AND2x2_ASAP7_75t_L for slew
   eco: no hold miss, 0 buffers added, 0 nets rerouted, 1 drivers swapped
   eco: worst hold with both modes' paths 2.51 ps before, 2.51 ps after
   eco: 18 pins over the slew limit before, 0 after

The flow's pictures of run 10's placement and global-route congestion are equal byte
for byte to 09_placement.png and 09_congestion.png. The final layout picture below is
run 10's (flow/layout_image.py in the finish stage).

.. image:: 10_layout.png
   :width: 600

4 Sign-off
==========

make signoff's whole sign-off run, on eight jobs, took 32 minutes 52 seconds and
passed every check, the record check against runs/signoff.csv included::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/render_engine.toml --release -j 8 --out build/release_signoff``
took 32 minutes 19 seconds beside it, with a peak of 7.9 GB, and gave the same verdict
under the release bars, with nothing open and no check left out (its report's release
flag set and its list of checks not run empty)::

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS render_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The table gives the verdict of each check in the release run. The two runs' reports
hold the same 100 figures, apart from the RTL simulation's time (14.6 s and 16.4 s).

============  ========  ======
Check         Verdict   Items
============  ========  ======
lock          pass      2
design        pass      14
bench         pass      16
coverage      pass      3
mutants       pass      2
gatesim       pass      24
size          pass      2
equiv         pass      6
rtl           pass      6
structure     pass      7
crossings     pass      9
frozen        n/a       0
placement     pass      4
macros        pass      7
grid          pass      7
routing       pass      6
antenna       n/a       0
power         pass      4
ir            pass      2
drc           pass      3
lvs           pass      7
corners       pass      11
parasitics    pass      3
slack         pass      42
clocks        pass      16
electrical    pass      13
sdc           pass      23
constrained   pass      19
exceptions    pass      3
rebuilt       pass      12
levels        n/a       0
goals         pass      5
faults        n/a       0
record        pass      19
============  ========  ======

The four checks marked n/a had nothing to judge: the configuration freezes nothing,
the kit has no antenna rules, no macro is a hardened block, and no project fault is
listed.

5 Comparison with run 09
========================

Run 10 rebuilt run 09's block. Its final netlist has run 09's checksum
(db39fd2d...), and the abstract, the Liberty models and SDC files at three corners, the
cloning table and the chain file are equal byte for byte to those that run 09 left in
handoff/, which the rebuilt check confirms. The GDS and SPEF carry the time they were
written, so their checksums differ from run 09's; handoff/render_engine.sha256 holds
run 10's. Every figure that runs/signoff.csv records is equal to run 09's at the
file's rounding. The table gives the main figures.

=================================  ===============  ===============
Figure (sign-off)                  Run 09           Run 10
=================================  ===============  ===============
Verdict                            PASS, 29 passed  PASS, 30 passed
Setup, worst (func, SS)            +16.1 ps         +16.1 ps
Hold, worst (shift, FF)            +2.5 ps          +2.5 ps
Hold, func at SS and FF            +23.4, +4.5 ps   +23.4, +4.5 ps
Clock skew, clk at SS              53.2 ps          53.2 ps
Clock latency, clk at SS           293 ps           293 ps
Clock slew at TT                   32.3 ps          32.3 ps
Port skew, clk at SS               24.8 ps          24.8 ps
Power, 64-cube workload            51.9 mW          51.9 mW
Static IR drop                     1.01%            1.01%
Router violations, DRC             0, 0             0, 0
Wire length                        268,037 um       268,037 um
Vias                               527,091          527,091
Placed cells                       55,830           55,830
Utilization                        58.6%            58.6%
=================================  ===============  ===============

Run 09's verdict counts 29 checks because that run wrote runs/signoff.csv (make
signoff with --record), so its record check had nothing to compare and was not
applicable. Run 10's counts the record check as the thirtieth.

6 Own checks
============

make signoff ran the project's own checks after its sign-off run, on the final
database and views. Each gave run 09's result, and each bad input failed as it should.

================================  ===================================================
Check                             Result on run 10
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
Abstract against the database     25 of 25 items; the bad abstract fails
Delivered SDC stand-alone         30 of 30 items; the bad SDC fails
Hold buffers by what they feed    1,442: SRAM 0, port registers 554, scan 248,
                                  registers 32, logic 608
================================  ===================================================

After make signoff, ``make check-delivered-sdc`` ran sign-off's slack check with the
delivered SDC of each corner in place of the project's SDC, on run 10's database:
all 42 slack items equal to those of make signoff's sign-off run, and its bad input
(the clk hold uncertainty taken out) failed on exactly the two items that it moves::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone

scripts/clock_figures.sh on the release run's timing listings, and
scripts/sram_clock.tcl on its final database at SS and FF, gave the clock tables of the
integration notes (section 4) unchanged: clk at SS 293.3 ps of latency and 53.2 ps of
skew, and the SRAM clock pins 13.3 to 46.2 ps before the registers' mean.

7 Not run or open
=================

Nothing of the release's checks was left out: the --release run's list of checks not
run is empty and signoff/pending is empty. What stays open is listed in the release
notes (section 6) and the README's known weaknesses; run 10 changed none of it. The
ECO stage's buffering path was not exercised, since run 10, like run 09, found no hold
miss and mended slew by a driver swap. Detailed route took 28 minutes longer than run
09's on a machine of the same kind; its result was the same to the last violation, so
the difference is taken as the machine's, not the flow's, and was not examined further.
