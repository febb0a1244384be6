=============================================
Run 03: first back-end pass, stopped in route
=============================================

1 Result
========

The back-end stages were run on the placement of run 02 (RTL of commit a86028d):
register cloning, scan stitching, clock tree with timing repair, and global route.
Setup is at the slow corner and hold at the fast corner.

==========  =========  ================  ==========  ==============  =================================
Stage       Time       Setup WNS / TNS   Hold WNS    Cell area       Other
==========  =========  ================  ==========  ==============  =================================
clone       6 min      0.0 / 0 ps        -12.4 ps    16,113 um2      472 registers, 996 clones
stitch      3 min      0.0 / 0 ps                    16,451 um2      16 chains, 955 to 956 and 76 flops
cts         8.3 min    +5.1 / 0 ps       +4.8 ps     17,442 um2      7,235 hold buffers
groute      24.9 min   +4.9 / 0 ps       +4.1 ps     17,618 um2      overflow 0, 2,295 more hold buffers
droute      stopped                                                  13,088 violations at 80% of pass 0
==========  =========  ================  ==========  ==============  =================================

2 Findings
==========

A trial of the sign-off structure, crossings and grid checks on the stitched database
stopped on two faults of the scripts::

   ERROR: Cannot add cell `\\g_lane[0].u_lane/g_carry[11].sample[10]$_DFF_P__inverter0'
          because a signal with the same name was already created
   fail pins: 2300 supply pins are on no net of their kind (global_connect ties cells
          that were added late): load_slew5480/VDD, load_slew5480/VSS, ...

The cloning script gave an inverter and its output net one name, and every stage that
added cells called global_connect without its rules, which the database does not
keep. The net is now named apart, and flow/supplies.tcl states the rules before each
connection. The detailed route of this run was stopped, because its database carried
the unconnected supply pins, and the pass was started again from the placement of the
frozen RTL (run 04).

About 9,500 hold buffers were inserted against a budget of about 1,500. About three
quarters sit on scan links from QN to SI, where neighbouring flops of a chain hang on
different gated branches of the clock tree. Ordering the chains by clock leaf after the
tree is built is the planned fix. The clock tree puts the clock-gate pins about 190 ps
into the tree, and report_clock_skew gives 261 ps because it counts them.
