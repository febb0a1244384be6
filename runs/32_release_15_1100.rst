=============================================================
 Run 32: release 1.5, the 1.1 GHz grade from a clean checkout
=============================================================

1 Purpose
=========

Run 32 builds the 1.1 GHz grade of release 1.5, render_engine_1100, from a clean
checkout of the release commit with an empty build folder, and signs it off. It must
repeat run 29's layout and figures, which run 30 repeated in the project's folder.

2 Checkout and build
====================

The run commit is ccb81d8, whose VERSION file reads 1.5. The checkout was a fresh
``git clone`` at that commit into /work/rel15_1100, beside the project's own folder,
with no uncommitted file, and its build/ a link to an empty folder. The Makefile's six
threads were used. make GRADE=1100 droute ran from 00:29:46 beside run 31, and make
GRADE=1100 signoff started once run 31's ECO stage had ended; it ended with exit 1 at
04:06:50, on the sign-off run, so its own checks did not run.

=============================  ===============================================
Stage                          Note
=============================  ===============================================
Synthesis to clock tree        databases equal to run 29's byte for byte
Global route                   another route than run 29's (section 3)
Detailed route                 1 h 37 min, peak 18.9 GB, 0 violations
ECO stage                      two rounds, 158 and 2 cells, 7.02 ps by its own
                               reading
Sign-off run                   SIGNOFF FAIL on rebuilt and goals
Own checks                     not run
=============================  ===============================================

3 Global route
==============

The global route stage read the same database and inputs as run 29's (equal input
stamps and clock tree database), and its log equals run 29's up to the last route
after the repairs, which differs::

   run 29   [INFO GRT-0111] Final number of vias: 527795
   run 32   [INFO GRT-0111] Final number of vias: 527777

The stage was run three more times on run 29's clock tree database, each into a
folder of its own on six threads. Started in the project's folder, it repeated run
29's route exactly (log and report). Started in run 32's clone, it repeated run 32's
route. Started in the project's folder with one more environment variable of six
characters (RE_PAD=abcdef), it gave run 32's route as well. The global router's result
therefore depends on the size of the process's environment, which includes the
checkout's path, and not only on its inputs and thread count. In the 1.0 GHz grade the
same change of path left every database equal (run 31).

Two more runs of the stage on one thread, from the project's folder with and without
the extra variable, both gave run 32's route, with logs and reports equal to each
other and to the six-thread run in the clone. On one thread the route did not move
with the environment in these two samples; on six it did.

4 ECO stage and sign-off
========================

On the new route the ECO stage's repair passed over two endpoints in the first round,
which got buffers of their own::

   eco: g_lane[0].u_lane/u_colour_function/product_base[0][20]$_DFF_P_/D under the target at 3.51 ps, passed over by the repair, gets a hold buffer (709.6 ps of setup)
   eco: g_lane[0].u_lane/u_trilinear/s3_base[1][7]$_DFF_P_/D under the target at 6.22 ps, passed over by the repair, gets a hold buffer (720.1 ps of setup)
   eco: worst hold with both modes' paths 2.31 ps before, 6.36 ps after
   eco: worst hold with both modes' paths 6.36 ps before, 7.02 ps after

make GRADE=1100 signoff's sign-off run gave::

   FAIL  rebuilt      3 of 12 items passed, 1 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail hold_slack_ns: 0.005998 (at least 0.006)
   SIGNOFF FAIL render_engine_1100 (not signed off): 29 passed; failed: rebuilt, goals; not applicable: frozen, antenna, levels

The rebuilt check found the three timing models 4 entries apart from handoff/1100/
(acc_in_tdata[105]'s hold constraint, 68.3 against 79.5 ps at FF), and all six SDCs
different, whose reference registers follow the clock tree's routed arrivals. The
goal fails on an input port path, acc_in_tdata[105] to
u_accumulator_swap/g_input[1].data[90]/D, at 5.998 ps in shift at FF (7.998 ps in
func), where the ECO stage read every endpoint at 7.02 ps or more: its reading of an
input port's hold path lies at least 1.02 ps above sign-off's on this layout. The
limit of 0 ps is met; the record check passed 19 of 19 items.

=============================  ==============================  ==============================
Figure                         Run 29 (handoff/1100/)          Run 32
=============================  ==============================  ==============================
Setup, func SS, TT, FF         +34.1, +124.5, +152.6 ps        +36.3, +124.4, +152.5 ps
Hold, func SS, TT, FF          +25.7, +15.6, +9.0 ps           +26.6, +15.3, +8.0 ps
Hold, shift SS, TT, FF         +23.7, +13.6, +7.0 ps           +24.6, +13.3, +6.0 ps
Placed cells                   56,158                          56,165
Wire length                    274,487 um                      274,481 um
=============================  ==============================  ==============================

``signoff run signoff/render_engine_1100.toml --release -j 4`` ran after it on the same
build, until 04:39, and failed on the same two checks::

   SIGNOFF FAIL render_engine_1100 (not signed off): 29 passed; failed: rebuilt, goals; not applicable: frozen, antenna, levels

make GRADE=1100 check-delivered-sdc, on run 32's own views, found all slack items equal
and failed its bad SDC as demanded::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone

5 Open items
============

- The 1.1 GHz grade of release 1.5 is not signed off from a clean checkout.
- The flow's layout can change with the process environment of a stage (section 3),
  so a clean checkout repeats the project's layout only where the router's result
  does not depend on it.
- The ECO stage's reading of input port hold paths lies above sign-off's, here by
  1.02 ps, more than the 1 ps by which its target exceeds the goal.
