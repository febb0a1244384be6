=============================================
Run 07: RTL after review findings R17 to R21
=============================================

1 Cause
=======

Findings R18 to R20 of the second review changed the RTL after the freeze: two
retiming flops behind each reset synchronizer, the discard state with CTRL.resume,
and signed shear, which holds one more row of voxels in every lane (about 400 flops).
LANES, LATENCY, DRAIN_START and the outline stay as frozen. Run 07 takes that RTL
(commit 4e20b15) through the unchanged flow of run 06 to global route, to see whether it
still fits the frozen outline and closes at 1.0 GHz. It ran on four threads beside the
detailed route of run 06, so its placement is not the one that eight threads give.

2 Result
========

The table compares the two runs stage by stage. Setup is at the slow corner and hold at
the fast corner, with estimated parasitics.

==================  ====================  ====================
Figure              Run 06 (a50f8ce RTL)  Run 07 (4e20b15 RTL)
==================  ====================  ====================
Cells, synthesis    98,232                99,123
Scan netlist area   13,600.9 um2          13,785.4 um2
Starting util.      53.92%                54.54%
Placed setup        +35.4 ps              +21.4 ps
Registers cloned    471 (998 clones)      480 (1,019 clones)
Clock tree          +4.9 / +4.7 ps        +5.1 / +4.7 ps
Hold buffers, cts   1,488                 1,413
Global route        +5.6 / +7.7 ps        +5.1 / +2.9 ps
Hold buffers, grt   1,720                 1,680
Cell area, grt      17,164 um2            17,383 um2
Overflow            0                     0
==================  ====================  ====================

The floorplan check passes all 34 items on the placed database, and `signoff run
--early` passes. Starting utilization is 54.54% against the 54% at which the outline
was sized, because the outline stays frozen while the cells grew by 1.4%.

Before repair at the clone stage the worst path read -391 ps, against -116 ps in run 06.
The step selects of signed shear fan out to about 145 multiplexer bits a lane, and the
repair of the clone stage left no negative slack.

3 Not run
=========

Run 07 was not taken to detailed route in this session, because the detailed route of
run 06 held about 29 GB of the machine's 48 GB. There is no GDS and no sign-off run of
this RTL yet.
