=============================================================
 Run 24: release 1.3, the 1.1 GHz grade from a clean checkout
=============================================================

1 Purpose
=========

Run 24 builds the 1.1 GHz grade of release 1.3, render_engine_1100 and its drain
interrupt ECO, from a clean checkout of the release commit with an empty build folder,
and signs both configurations off. It must repeat release 1.2's databases (run 21) and
run 22's ECO.

2 Checkout and build
====================

The run commit is e898053, whose VERSION file reads 1.3. The checkout was a fresh
``git clone`` at that commit into a folder beside the project's own, with no
uncommitted file and no build folder. ``make GRADE=1100 signoff`` ran on the six
threads that the Makefile's block for the grade sets, from 23:21:10, and ended with
exit 0 at 03:33:19, after 4 hours 12 minutes 9 seconds (15,129 s). The 1.0 GHz grade's
release run (run 23) ran beside it in a clone of its own, and release 1.4's run 25
shared the machine for part of the time, so stage times are longer than run 21's.

=============================  ==============  ===============================================
Stage                          Ended           Note
=============================  ==============  ===============================================
Synthesis to global route      23:37:01        each database written as in run 21
Detailed route                 00:50:31        1 h 13 min, peak 18.3 GB, 0 violations
ECO stage                      01:21:47        two rounds, as in run 21
Fill, GDS, views, chain file   01:29:00
Sign-off run (frozen)          01:55:46        SIGNOFF PASS, 31 checks
Own checks (frozen)            02:01:27        every check and bad input passes
ECO synthesis                  02:04:03
ECO change                     02:17:46        two rounds, 81 and 66 nets, markers 1 and 0
ECO hold repair                02:55:20        three rounds, 6, 1 and 1 hold buffers
ECO fill, GDS, views           03:02:56
Sign-off run (ECO)             03:25:14        SIGNOFF PASS, 32 checks
Own checks (ECO)               03:33:19        make eco-checks passes
=============================  ==============  ===============================================

3 Databases
===========

The routed database 5_2_route.odb is release 1.2's byte for byte (sha256 28de5920...),
and so is the ECO stage's 5_3_eco.odb (bb3ee117...). The frozen views, the abstract,
Liberty and SDC files at three corners, the cloning table and the chain file, equal
those in handoff/1100/ byte for byte. The ECO's change and repair repeated run 22's
rounds::

   eco: round 1, 81 nets routed in 1 route rounds, 1 new markers between two nets
   eco: round 2, 66 nets routed in 1 route rounds, 0 new markers between two nets
   eco: round 1, 6 cells added, 16 nets rerouted in 1 route rounds, 0 routing violations left
   eco: round 2, 1 cells added, 4 nets rerouted in 1 route rounds, 0 routing violations left
   eco: round 3, 1 cells added, 4 nets rerouted in 1 route rounds, 0 routing violations left

The ECO's views are those in handoff/1100/drain_irq/ byte for byte, and its netlist
checksum equals the committed one. The GDS and SPEF carry the time they were written,
so only their checksums differ.

4 Sign-off
==========

make GRADE=1100 signoff's two sign-off runs gave::

   SIGNOFF PASS render_engine_1100: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS render_engine_1100_drain_irq: 32 passed; not applicable: antenna, levels

The ECO configuration's frozen check passed 7 of 7 items, its goals 9 of 9 and its
faults 5 of 5. Worst setup and hold of the ECO's slack check, in ps, equal to run
22's:

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +35.2     +20.5
func   TT      +145.5    +15.5
func   FF      +189.9    +8.3
shift  SS      +703.3    +18.5
shift  TT      +795.5    +13.5
shift  FF      +847.3    +7.0
=====  ======  ========  ========

``signoff run signoff/render_engine_1100.toml --release -j 4``, in an output folder of
its own once the views were written, ran from 01:58:09 to 02:26:51 and gave::

   SIGNOFF PASS render_engine_1100: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/render_engine_1100_drain_irq.toml --release -j 4`` ran from
03:33:23 to 04:09:57, once make GRADE=1100 signoff had ended, and gave::

   SIGNOFF PASS render_engine_1100_drain_irq: 32 passed; not applicable: antenna, levels

Its lock, rebuilt (12 of 12), frozen (7 of 7), goals (9 of 9), faults (5 of 5) and
record (19 of 19) checks passed among the 32.

5 Own checks
============

Both of make GRADE=1100 signoff's rounds of own checks passed, and each bad input
failed as it should. In the ECO's, scripts/check_eco_cells.tcl counted 25 logic cells
and flops (at most 40) and 8 hold buffers (at most 20), and its bad input, release
1.2's hold repair, failed on its 209 hold buffers alone. make eco-hold-endpoints found
no endpoint under 6 ps in either mode at any corner, and the abstract (41 of 41), the
delivered SDC (30 of 30) and the SRAM clock pins (16 of 16) passed.

``make GRADE=1100 check-delivered-sdc eco-check-delivered-sdc`` then ran in 6 minutes
3 seconds and gave, for the frozen views and the ECO's in turn::

   DELIVERED SDC PASS: 42 of 42 slack items equal
   DELIVERED SDC BAD PASS: the comparison fails on hold/func/SS, output_hold/func/SS alone

6 Not run or open
=================

Nothing of the grade's release run is open. The figures of runs/signoff.csv were not
rewritten: the record check held both builds to them. The delivered shift SDCs of this
build still hold scan_en and the reset bound is 1 ns, findings P3 and P4 of the design
review, which release 1.4 mends.
