==========================================
Run 04: the frozen RTL from synthesis on
==========================================

1 Result
========

The flow was run again from synthesis on the RTL of commit a50f8ce, which is the
frozen RTL, with the back-end scripts of commit cdac474. Setup is at the slow corner
and hold at the fast corner, with 5% OCV, estimated parasitics before detailed route,
and ideal clocks before the clock tree.

==========  ================  ==========  ==============  ===================================
Stage       Setup WNS / TNS   Hold WNS    Cell area       Other
==========  ================  ==========  ==============  ===================================
synthesis                                                 98,232 cells, 13,429 flops
place       +33.9 / 0 ps      -12.7 ps                    101,517 instances, 3,771 buffers
clone       0.0 / 0 ps        -12.7 ps    16,441 um2      471 registers, 998 clones
stitch      -55.5 ps TNS                  16,445 um2      16 chains, 955 to 956 and 76 flops
cts         +7.1 / 0 ps       +4.7 ps     17,455 um2      7,041 hold buffers
groute      +6.4 / 0 ps       +7.6 ps     17,635 um2      overflow 0, 8,919 hold buffers
==========  ================  ==========  ==============  ===================================

The placement meets the floorplan targets (check_floorplan: 34 of 34), and the early
sign-off run on it passes every check that it judges. A trial of the sign-off
checks structure, crossings, grid and macros on the clock-tree database passed once
the ignored and zero bits of the ray and voxel words were listed, and equivalence,
the RTL comparison and gate-level simulation of all ten bench runs passed on the
global-route database. After cloning, no scan register drives more than 24 sinks
(check_fanout.tcl), against 471 registers over the limit, the worst at 610 sinks,
before it.
