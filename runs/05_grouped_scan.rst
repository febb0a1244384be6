============================================
Run 05: scan chains grouped by clock gate
============================================

1 Cause and fix
===============

Run 04 inserted 7,041 hold buffers at the clock tree and 8,919 by global route,
against a budget of about 1,500. About three quarters sat on scan links from QN to SI,
which carry no logic, where two neighbours of a chain hung on different gated
branches of the clock tree and the capturing branch arrived later. scan_stitch.tcl
now takes each column's flops clock gate by clock gate, in serpentine order of the
groups' centres and each group in serpentine order of its own, so that most links
stay on one branch (commit fbeb5a5).

2 Result
========

.. image:: 05_placement.png
   :width: 600

Run 05 is the flow of the frozen RTL (commit a50f8ce) with that stitching. Synthesis
and the scan swap are those of run 04, and the placement came out the same
(101,517 instances, 3,771 buffers, hold -12.7 ps). Setup is at the slow corner and
hold at the fast corner, with estimated parasitics.

===========  ================  ==========  ==============  ====================
Stage        Setup WNS / TNS   Hold WNS    Cell area       Hold buffers
===========  ================  ==========  ==============  ====================
cts, run 04  +7.1 / 0 ps       +4.7 ps     17,455 um2      7,041
cts, run 05  +6.0 / 0 ps       +5.0 ps     17,083 um2      1,334
grt, run 04  +6.4 / 0 ps       +7.6 ps     17,635 um2      8,919
grt, run 05  +6.9 / 0 ps       +7.7 ps     17,161 um2      1,710
===========  ================  ==========  ==============  ====================

Global route of run 05 has no overflow on any layer, with 20.6% of the capacity used
in all and 44.2% on M2::

   M2              695228        307236           44.19%             0 /  0 /  0
   M3              975375        329017           33.73%             0 /  0 /  0
   Total          4192568        865123           20.63%             0 /  0 /  0

Its detailed route was started with the same settings as run 04. About 28 minutes
in, the first pass stood at 40% with 5,696 violations, against 5,196 at the same point
of run 04::

       Completing 40% with 5696 violations.

The grouped chains therefore leave the route about as hard as before, and the load on
M2 and M3 remains the thing to change before the next detailed route. The route had
not ended when this record was written.

On the clock-tree database of run 05 the project's own checks pass::

   SCAN PASS: 16 chains of build/flow/4_3_cts.odb shift from 3 random starts (153 s)
   SCAN BAD PASS: the wrong lengths failed, and the real ones were found (9 s)
   VT PASS: SLVT 20338 of 101629 cells (20.0%), at most 32%
   FANOUT PASS: 14415 registers, worst 24 sinks, limit 24
