====================================================
Run 06: placement padding and global-route layers
====================================================

1 Cause and fix
===============

The detailed routes of runs 04 and 05 left about 26,000 violations after the first
pass, most of them end-of-line keep-out, spacing and shorts on M2, where the router
reaches the M1 pins of abutting cells. M2 and M3 carried 336,000 of the 476,000 um of
wire. Two changes went in together (commit b8c8f20):

- One site of placement padding on each side of every cell (flow/padding.tcl), which
  the global placer plans for and every legalization applies.
- Global-route layer adjustments of 0.60 on M2, 0.45 on M3 and 0.15 on M4 to M7, in
  place of a flat 0.25, so that longer wires move up and M2 is left to pin access.

Run 06 is the frozen RTL of commit a50f8ce, rebuilt from synthesis with these changes.

2 Stages to global route
========================

The table gives each stage's figures. Setup is at the slow corner and hold at the fast
corner, with estimated parasitics.

===========  ================  ==========  ==============  ====================
Stage        Setup WNS / TNS   Hold WNS    Cell area       Hold buffers
===========  ================  ==========  ==============  ====================
place        +35.4 / 0 ps      -12.2 ps    16,454 um2      0
cts, run 05  +6.0 / 0 ps       +5.0 ps     17,083 um2      1,334
cts, run 06  +4.9 / 0 ps       +4.7 ps     n/a             1,488
grt, run 05  +6.9 / 0 ps       +7.7 ps     17,161 um2      1,710
grt, run 06  +5.6 / 0 ps       +7.7 ps     17,164 um2      1,720
===========  ================  ==========  ==============  ====================

Padding cost 8% of wire length in legalization (315,000 to 339,000 um of HPWL) and
left the placed slack at +35.4 ps. Global route has no overflow, and the demand moved
from M2 and M3 towards M4::

   M2              339583        205035           60.38%             0 /  0 /  0
   M3              664041        295746           44.54%             0 /  0 /  0
   M4              838847        243049           28.97%             0 /  0 /  0
   M5              844192         99779           11.82%             0 /  0 /  0
   Total          3845157        910828           23.69%             0 /  0 /  0

3 Detailed route
================

The first pass ended after 56 minutes with 21,129 violations, against 26,035 after 75
minutes in run 04::

   [INFO DRT-0199]   Number of violations = 21129.

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0    805      0     91      0     92      0      8
   Metal Spacing       91      0    386      0    999      0    435      0     94
   Recheck              9      0   4934      0   2864      0    835      0    140
   Short                0      1    982     20    222      9    336     21    119
   eolKeepOut           0      0   6159      0    412      0    451      0     51

M2 carries 114,000 um of the 522,000 um of wire after the first pass. The M2 end-of-line
faults fell from 9,837 to 6,964 and the shorts from 2,328 to 982.
