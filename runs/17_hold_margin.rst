=====================================================
Run 17: 6 ps of hold for the chip's flat timing
=====================================================

1 Purpose
=========

On this kit a block's internal hold has read 4 to 6 ps worse in a top's flat timing
than in the block alone (the sign-off tool's notes on closing), and release 1.1 left
+2.5 ps (1.0 GHz) and +3.8 ps (1.1 GHz) at FF in shift, above a hold uncertainty of
10 ps in shift and 8 ps in func. Run 17 takes both grades from release 1.1's routed
databases, which stay as they are, through an ECO stage that repairs hold to a target,
and on to the views and a whole sign-off run with the corrected testbench. Each
grade's configuration now holds a goal of at least 6 ps of worst hold slack.

2 Endpoints before the repair
=============================

``make hold-endpoints`` times a final database with its SPEF at SS, TT and FF in both
modes and counts the endpoints under 6 ps by what they feed, the classes of ``make
hold-buffers``. On the final databases of runs 15 and 16 it gave the table below,
with the worst setup slack at SS of the functional paths into those endpoints. No
endpoint lies under 6 ps at SS or TT.

=======  =====  ======  =====  ====  ========  ====  ========  ===========
Grade    Mode   Corner  Total  SRAM  Port      Scan  Other     Worst setup
                                     register        register  at SS
=======  =====  ======  =====  ====  ========  ====  ========  ===========
1.0 GHz  func   FF         10     7         0     0         3     +710.0 ps
1.0 GHz  shift  FF         90    14         0    12        64     +584.4 ps
1.1 GHz  func   FF          2     1         0     0         1     +116.4 ps
1.1 GHz  shift  FF         81    13         2    15        51     +116.4 ps
=======  =====  ======  =====  ====  ========  ====  ========  ===========

Most shift endpoints are register D pins whose paths are the functional ones, read
with shift's 10 ps of uncertainty in place of func's 8 ps. Their setup slack is at
least 116 ps, so a hold buffer on them costs no setup that matters. Sign-off's own
table of run 15 lists 93 shift endpoints under 6 ps. The three that the script does
not list are voxel_tdata input paths, which sign-off reads 5.36 to 5.91 ps and the
script 0.49 ps higher.

3 The ECO stage
===============

The stage's view of the routed wires (both modes at once, clk at 10 ps of hold
uncertainty, SPEF from its own extraction) read every register, scan and SRAM endpoint
of run 15 within 0.01 ps of sign-off's at SS and FF, input port paths up to 0.49 ps
better, and in run 16 its repair's estimate of the new wires 0.19 ps above their
extraction. Release 1.1's stage left without repair when the worst hold was positive,
and repaired to a fixed 4 ps otherwise. Its changes:

- A hold target of 7 ps, set and stamped in the Makefile (ECO_HOLD_TARGET_PS), which
  the entry test and the repair both read. It is the goal of 6 ps plus the port paths'
  0.49 ps and the estimate's gap, rounded up.
- Up to three rounds (ECO_HOLD_ROUNDS). A round whose extracted worst hold stays under
  the target starts the next in a session of its own on the round's database.
- The router's guides are given back to the nets that keep their wires, so a later
  round starts from the whole block's guides, as the first does.
- Clock nets are no longer released beside new cells.
- Once a route round is clean, the 40 um tiles that the changed nets cross are checked
  with every wire given back, and the nets of each marker that names a changed net are
  routed again.

The driver swap for slew stays as it was.

4 Trials
========

The trials ran on copies of runs 15 and 16's build folders, whose stages up to the
routed database are those of release 1.1 (the stamps gained only the thread count).

================  ==========================================  ======================================
Trial             What happened                               Change that followed
================  ==========================================  ======================================
a, target 6.5 ps  1.0 GHz round 1: 134 buffers, +2.51 to      a round in the same session failed in
                  +6.38 ps; round 2 in the same session       the repair (RSZ-0074, a net's global
                  stopped on the global router's record of a  route reaching 2 of its 15 pins), and
                  net                                         a second global route did not mend it
b, target 7 ps    1.0 GHz round 1: 187 buffers, +6.04 ps,     the repair's estimate read up to
                  0.96 ps under the target; 27 clock nets     0.96 ps above the extraction, so
                  had been released beside new cells and      rounds were kept, each in a session
                  routed again                                of its own; clock nets are held
c, target 7 ps    1.0 GHz: two rounds, +6.68 then +7.01 ps;   sign-off's routing check found two M2
                  1.1 GHz: two rounds, +6.86 then +7.00 ps;   corner-spacing markers in the 1.1 GHz
                  1.0 GHz sign-off SIGNOFF PASS, hold +7.00   grade between a net routed again and
                  ps                                          a held neighbour; the stage now checks
                                                              the changed nets' tiles
d, target 7 ps    1.0 GHz: the check of the changed nets'     the check acts only on markers
                  tiles found four markers of one net alone   between a changed net and another;
                  (M2 metal spacing and end-of-line keep-out  the router sees every wire of a net
                  at y 31.93 um), a kind that it also marks   it routes, and sign-off passed the
                  on release 1.1's routed database            same geometry in trial c
e, target 7 ps    1.0 GHz: two rounds, 195 buffers, +7.01     a clock net that the marker names
                  ps, no marker; 1.1 GHz: the check found a   takes back its own guides before it
                  marker between a net routed again and a     is routed again
                  clock net, which the incremental route had
                  left without guides
f, target 7 ps    1.1 GHz: the clock net given back its       a clock net that a marker names keeps
                  guides stopped the router (DRT-0218, guide  its wires, and only the marker's
                  not connected)                              other nets are routed again
g, target 7 ps    the builds of section 5
================  ==========================================  ======================================

The stage's shift report also reads cfg_wdata input paths to u_config_port's held
registers about 1.4 ps under its merged view (+6.10 ps on trial c's 1.0 GHz database),
where sign-off's table of run 15 read those paths 1.38 ps higher than the script. The
repair works on the merged view, in which they lie above the target.

5 Results
=========

Both grades were built again from the RTL at commit f2ed3fd on a new machine, the 1.0
GHz grade on eight threads and the 1.1 GHz grade on six, side by side, with make droute,
then the ECO stage, the views, make handoff and ``make signoff SIGNOFF_ARGS=--record``.
Each routed database equals release 1.1's byte for byte (sha256 a04ece42... and
28de5920...), so the hold repair is the only change to the layout.

ECO stage, by round (the stage's own extracted view, both modes' paths merged):

=========  =====  ============  =============  ============  ==========  ===========
Grade      Round  Hold before   Buffers added  Nets routed   Hold after  Time
=========  =====  ============  =============  ============  ==========  ===========
1.0 GHz    1      +2.51 ps      187            540           +6.68 ps    28.2 min
1.0 GHz    2      +6.68 ps      8              24            +7.01 ps    13.5 min
1.1 GHz    1      -0.94 ps      214            607, then 1   +6.86 ps    70.4 min
1.1 GHz    2      +6.86 ps      1              3             +7.00 ps    11.7 min
=========  =====  ============  =============  ============  ==========  ===========

In the 1.1 GHz grade's first round the router left no violation, and the check of the
14 tiles that the changed nets cross found one marker between net3797, a net routed
again, and a leaf net of clk's tree on M3. net3797 was routed once more with the clock
net's wires held, and the check still found the marker, so the round ended with one
violation in the stage's own check. Its second round found none in its two tiles.

Sign-off of the 1.0 GHz grade (build of this run, ``make signoff SIGNOFF_ARGS=--record``,
which wrote the grade's rows of runs/signoff.csv): SIGNOFF PASS with 30 checks, the
goals check (6 of 6 items, the hold goal among them) and the faults check (4 of 4)
included; the project's own checks passed. Slack in ps:

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +16.2   +23.4
func   TT      +179.2  +14.9
func   FF      +240.3  +7.5
shift  SS      +707.4  +21.4
shift  TT      +797.6  +12.9
shift  FF      +848.4  +7.0
=====  ======  ======  ======

Worst setup moved from +16.1 to +16.2 ps. The worst hold is +7.005 ps, shift at FF, on a
compositor register-to-register path; func at FF is +7.48 ps, on a cfg_wdata input
path. The block has 1,637 hold buffers (1,442 in release 1.1): port registers 560,
scan links 294, other registers 32, logic 751 and SRAM inputs 0. Placed cells rose from
55,830 to 56,025, cell area from 8,120.17 to 8,134.39 um2 and utilization from 58.6% to
58.7%; power on the 64-cube workload reads 51.92 mW against 51.91 (estimate), SLVT
18.9% and wire 268,316 um against 268,037. make hold-endpoints on the final database
counts no endpoint under 6 ps in either mode at SS, TT or FF.

Sign-off of the 1.1 GHz grade (build of this run, ``make GRADE=1100 signoff
SIGNOFF_ARGS=--record``): the routing check failed with 5 of 6 items, on two M2
corner-spacing markers (rules/Corner_Spacing/M2): g_lane[0].u_lane/_0056_ against
g_lane[0].u_lane/_0066_ at (15.277, 30.609) um, and g_lane[1].u_lane/opacity[2] against
g_lane[1].u_lane/u_opacity/_0895_ at (119.453, 97.875) um. It is the kind of marker
that trial c left, and the stage's check of the changed nets' tiles did not report
either; the marker that it did report, against a clock net, is not among sign-off's,
which holds nets with a non-default rule to the LEF's spacing. The router's check
(drt::check_drc on a 10 um box round each marker, one session a database) reports
both markers on the first round's database (5_3_eco_round1.odb) and on the final one,
and neither on the routed database 5_2_route.odb, so the first round made them; it
also reports a third corner-spacing marker, between g_lane[0].u_lane/_1561_ and _1565_
at (16.80, 31.91) um, on all three, which sign-off passes. The first round checked 14
of the die's 15 tiles, so the two markers lay in checked tiles, and the stage dropped
them. Its filter keeps a marker only if one of its nets is among the nets that it
routed; whether these four nets were routed in the round, or whether their wires
changed when the held wires were given back after the route, has not been found yet.
So the grade is not signed off with the hold target, and its views and records were
not renewed. Every other check
that had reported when this record was written passed, the slack check among them
(42 of 42 items). The stage's own view gave +7.00 ps of worst hold after two rounds
and 215 buffers; sign-off's figures by corner are to be read from a build that
passes routing.

