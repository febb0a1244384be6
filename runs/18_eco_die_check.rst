========================================================================
 Run 18: the ECO stage's check of the whole die, and both grades' views
========================================================================

1 Purpose
=========

Run 17 (runs/17_hold_margin.rst) signed off the 1.0 GHz grade with the ECO stage's hold
target of 7 ps, but the 1.1 GHz grade's build failed sign-off's routing check on two M2
corner-spacing markers that the stage's first round had made and its own check had
dropped. Run 18 changes that check, builds both grades again from the RTL with it,
and renews both grades' hand-off views and rows of runs/signoff.csv from those builds,
ahead of release 1.2's clean-checkout runs.

2 The stage's check
===================

Run 17's stage ran the router's check (drt::check_drc) over the 40 um tiles that the
changed nets cross, once a route round was clean, and kept a marker only if it named
one of the nets that the round had routed and another net. Two changes follow.

- **Compared with the round's input.** The check now covers every tile of the die (15
  tiles of 40 um with a 2 um margin), once on the round's input database before the
  repair (the baseline) and once after each clean route. Every marker between two nets
  that the baseline lacks has its nets routed again, clock nets excepted as before
  (where, in the end in the next round, is told below). Whether a marker names a net that the round routed no longer
  matters. A tile whose check writes no report, a marker that the stage cannot parse
  and a marker net that it cannot find in the database each stop the stage.
- **In a session of its own.** The first try of this run (commit 61582a3) ran the
  baseline check in the stage's own session. The router keeps the design that its
  check loads, and the round's detailed_route then took that copy: the 1.0 GHz grade's
  first round, which run 17 routed clean, reported 1,072 violations after the router's
  first pass and stopped in the second on DRT-1231 (a pin without access point) on a
  net that the repair had not touched. Each check now runs on a written database in a
  child session (flow/eco_check.tcl, commit e2a293b), as the extraction does.

The 1.1 GHz grade took four tries of the stage to find how to route a marker's nets
again:

- Try 1 (commit 61582a3) was stopped, since the 1.0 GHz grade's try with the same
  commit had shown the stale router copy.
- Try 2 (commit e2a293b): the check after round 1's clean route found exactly sign-off's
  two markers of run 17 as new, each between two nets: g_lane[0].u_lane/_0056_
  against g_lane[0].u_lane/_0066_ at (15.269, 30.600) um and
  g_lane[1].u_lane/opacity[2] against g_lane[1].u_lane/u_opacity/_0895_ at (119.444,
  97.866) um, both Corner Spacing on M2. So the round's first route makes them from
  the same routed database, and run 17's filter dropped them because none of their
  four nets was among those that the round routed. The incremental global route then
  gave _0066_ no new guides, and the stage stopped.
- Try 3 (commit 5ffac5a) gave _0066_ and opacity[2] back the guides of the block's
  global route. The second route in the session stopped with DRT-0218 (guide not
  connected) on both, with three of _0066_'s pins reported outside its guides
  (DRT-0215).
- Try 4 (commit 299f95b) gave them broad guides of the stage's own instead, over every
  pin's gcells and the box round all pins. The second route stopped the same way, now
  with six of _0066_'s pins reported outside guides that cover them. The same broad
  guides routed two nets clean in a fresh session on the flow's example design. Both
  nets had kept their wires, held as special wires, in the session's first route,
  and the router keeps the design of its last route, so its second route took a stale
  copy, as with the check in the 1.0 GHz grade's first try.

Since commit 09f84c2 the new markers of a clean route are therefore left to the next
round, which starts in a session of its own on the round's database: it takes them
out of its baseline, routes their nets again with the changed nets (with broad guides
where the incremental global route gives none), and checks again. A round follows
while markers are left, up to the three rounds of ECO_HOLD_ROUNDS.

The check was tried on the flow's own small example design (gcd) on this machine: the
child session's baseline held 5 markers, and a cell moved by three sites gave 11, of
which 2 were new shorts between two nets, both reported by the stage as new.

3 Build
=======

Both grades were built from the RTL, the 1.0 GHz grade's stages at commit e2a293b and
the 1.1 GHz grade's ECO stage at commit 09f84c2, the 1.0 GHz grade on eight
threads and the 1.1 GHz grade on six, side by side, with make droute, then the ECO
stage (one grade at a time, since two would need about 45 GB of the machine's 47), the
views, make handoff and ``make signoff SIGNOFF_ARGS=--record``. Detailed route took
61 minutes (1.0 GHz) and 72 minutes (1.1 GHz) on this machine, against 2 hours 34
minutes and about 3 hours in run 17. Each routed database equals release 1.1's byte
for byte (sha256 a04ece42... and 28de5920...).

ECO stage, by round (the stage's own extracted view, both modes' paths merged; the
1.0 GHz grade's times are those of its build at e2a293b):

=========  =====  ============  =============  ============  ==========  ==========
Grade      Round  Hold before   Buffers added  Nets routed   Hold after  Time
=========  =====  ============  =============  ============  ==========  ==========
1.0 GHz    1      +2.51 ps      187            540           +6.68 ps    15.7 min
1.0 GHz    2      +6.68 ps      8              24            +7.01 ps    11.7 min
1.1 GHz    1      -0.94 ps      214            607           +6.86 ps    18.8 min
1.1 GHz    2      +6.86 ps      1              7             +7.00 ps    12.4 min
=========  =====  ============  =============  ============  ==========  ==========

In the 1.0 GHz grade the router's check counted 572 markers on the routed database and
574 after the first round, none of the new ones between two nets, so each round
ended after one route. These are the rounds, buffers and hold figures of run 17.
In the 1.1 GHz grade the check counted 463 markers on the routed database and 472 after
round 1's route, two of the new ones between two nets: sign-off's two corner-spacing
markers of run 17. Round 1 left them to round 2, which routed their four nets again
with the three of its one new buffer; the incremental global route gave all seven
guides, so the stage's own guides were not needed. Its check then counted 470
markers, neither of the two among them and none new between two nets. The stage took
31 minutes in all (both rounds, checks and extractions); rounds, buffers and hold
figures are run 17's, with 7 nets routed in round 2 in place of 3.

4 Sign-off
==========

Both grades' ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 30 checks,
the goals check (6 of 6, the hold goal among them) and the faults check (4 of 4)
included, and the project's own checks passed. Slack in ps:

=====  ======  ===============  ===============
Mode   Corner  1.0 GHz          1.1 GHz
               setup / hold     setup / hold
=====  ======  ===============  ===============
func   SS      +16.2 / +23.4    +35.2 / +18.8
func   TT      +179.2 / +14.9   +145.2 / +15.2
func   FF      +240.3 / +7.5    +188.7 / +8.3
shift  SS      +707.4 / +21.4   +710.6 / +16.8
shift  TT      +797.6 / +12.9   +800.3 / +13.2
shift  FF      +848.4 / +7.0    +851.4 / +7.0
=====  ======  ===============  ===============

The 1.0 GHz grade's figures and its rows of runs/signoff.csv are run 17's: the record
wrote the same rows, and make views wrote the same abstract, Liberty, SDC, cloning
table and chain file as commit 9714b50, with new GDS and SPEF checksums (commit
299f95b). Its ECO stage, run once more at commit 09f84c2 after the 1.1 GHz grade's,
wrote the same 5_3_eco.odb byte for byte (sha256 c1bc5391...), so the later changes to
the stage, which act only on markers that this grade's rounds did not leave, do not
move it.

The 1.1 GHz grade's worst setup at SS is release 1.1's +35.2 ps; func at FF lost
1.6 ps (+190.3 to +188.7), and its worst hold rose from +3.8 to +7.0 ps (shift, FF) and
from +5.8 to +8.3 ps (func, FF). It has 1,529 hold buffers (1,360 in release 1.1): SRAM
inputs 9, port registers 537, scan links 321, other registers 83 and logic 579. Placed
cells rose from 56,681 to 56,850 and cell area from 8,197.6 to 8,209.9 um2, utilization
stays 59.1%, power reads 56.36 mW against 56.34 (estimate), SLVT 19.0% and wire
269,385 um against 269,102. The stage reported 215 added cells, 46 more than the
placed cells gained. The 46 are release 1.1's ECO cells (40 hold buffers and 6 slew
buffers), since both releases' stages start from the same routed database (release
notes, section 2.5). The directed core reset of reset_phases at 909 ps logged
"load stall: acc_in_tready fell after edge 1 of reset 4 by flow control, as in its
rehearsal without the reset, while acc_in beat 9 of brick 1 waited behind the drain of
brick 0 at acc_out beat 4" on the RTL and in gatesim; at 1.0 ns the same line names
acc_in beat 8 and acc_out beat 3.

make hold-endpoints on each final database: 0 endpoints under 6 ps in either mode at SS, TT or FF, in
both grades.

runs/18_layout_1100.png is the 1.1 GHz grade's final layout of this run, as the finish
stage draws it (flow/layout_image.py); the layouts differ from release 1.1's only in
the hold buffers and their wires, with the keep-out clear in the southeast corner.

