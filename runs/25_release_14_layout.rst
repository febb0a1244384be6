====================================================================
 Run 25: release 1.4's RTL and constraints, both grades to global route
====================================================================

1 Purpose
=========

Release 1.4 mends four faults of release 1.3, findings P1 to P4 of the design review,
and lays the block out again from RTL that also holds the drain interrupt. Run 25 takes
both grades from that RTL to global route, on their own thread counts (8 and 6), and
decides the constraints for scan_en in shift and the global route after the repair.
It was run beside the clean-checkout release runs of release 1.3 (runs 23 and 24) on
the same machine, whose 47 GB did not hold the three layouts at once (section 5).

2 RTL and checks
================

The RTL is release 1.3's with the drain interrupt patch applied, the read data held
through a core reset (P1) and the access side held off after a core reset until the
front end has been through it (P2). The register port bench (tests/reset_port, make
reset-port) fails on release 1.3's RTL and passes on the new one at both periods::

   release 1.3, 1000 ps:
   RUN case 1, read of STATUS with a core reset 0 to 90 clk cycles after cfg_req: 8 of 91 offsets fail 40 41 42 43 44 45 46 47
   RUN case 2, push with a core reset 0 to 40 clk cycles after cfg_req: 15 of 41 offsets fail 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14
   release 1.3, 909 ps: 9 of 91 and 17 of 41 offsets fail
   release 1.4, both periods: 0 of 91 and 0 of 41 offsets fail, RESET PORT PASS

The first mend of P2 waited for the front end in test_mode too, and the locked
bench's reg_reset run then hung on a core reset of 4.3 ns in test_mode, which the
bypassed synchronizers let the front end miss (ERROR no cfg_ack for the access to
0x01). test_mode now ends the wait. The bench then passed 16 of 16 items, mutants 30
of 30 and 19 of 20 (the survivor in the compositor, as in release 1.3), and the
four-state run 0 unknown of 1,496 samples.

3 Shift constraints
===================

In shift, the SDC holds the scan flops' SE pins instead of scan_en (P3). scan_en, free,
still needs a bound to the clock gates' test enables. The early sign-off run on the
1.0 GHz placement judged three forms:

==================================================  =========================================
shift.sdc                                           Early run, constrained
==================================================  =========================================
scan_en free and unbounded                          FAIL: input_delay/shift (scan_en),
                                                    endpoints/shift (92 clock gate SE pins)
set_max_delay 1000 -from scan_en                    PASS
set_max_delay 1000 -from scan_en -to the gates'     PASS
SE pins
==================================================  =========================================

On release 1.3's stitched database, scan_en's tree is a chain of 35 buffers, and the
farthest clock gate's test enable is reached in 1,418 ps at SS, which no 1 ns bound
meets. With the bound from scan_en alone, the chain's buffers whose loads are all held
SE pins also become path ends. The flow therefore feeds the flops' SE pins through a
buffer of their own (scan_en_flops_buffer, made by scan_swap.tcl), the clock gates keep
the port's tree, and the bound names the gates' SE pins. scan_stitch.tcl stops if a
clock gate and a scan flop share an enable net::

   scan_stitch: 8345 scan flops and 92 clock gates take scan_en

4 Global route
==============

The 1.1 GHz grade's global route stopped after the repair, on the incremental route::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route of the same stage had no overflow. A copy of the stage that ended the
incremental route with congestion allowed and then routed in full gave no overflow on
any layer (22.64% of the resources, 370,949 um). groute.tcl now routes in full after
the repair. Both grades then reached global route with no overflow:

=======  ========  ========  ========  ========  =========  =========
Grade    Setup ps  Hold ps   Overflow  Cells     Area um2   Wire um
=======  ========  ========  ========  ========  =========  =========
1.0 GHz  +4.1      +7.5      0         55,276    9,166      370,306
1.1 GHz  +14.1     +4.9      0         55,923    9,238      370,949
=======  ========  ========  ========  ========  =========  =========

Release 1.2's 1.0 GHz build read +4.0 ps at the same stage (run 23's log) and ended at
+16.2 ps in sign-off. The reset path of P4, bounded to 250 ps, reads 162.5 ps with
19.9 ps of setup at the 1.0 GHz grade's global route, 68.0 ps of slack.

5 Detailed route and ECO stage
==============================

The detailed routes of both grades started after global route, beside runs 23 and 24,
and a watch on the machine's free memory stopped them three times, the last at 05:47,
when it fell under 2.5 GB. Release 1.3's ECO stage took 16.8 GB, its detailed route
17.7 GB, and this run's detailed route grows to about 19 GB. The 1.0 GHz grade's
detailed route had ended before the last stop::

   [INFO DRT-0267] cpu time = 07:05:31, elapsed time = 00:58:33, memory = 16821.01 (MB), peak = 19126.01 (MB)
   droute: 0 violations left

Its ECO stage was then run again alone, and repaired hold in two rounds::

   eco: before shift fast hold  -2.34 ps, 4 endpoints below 0 g_lane[0].u_lane/g_carry[11].sample[2]$_DFF_P_/D
   eco: worst hold with both modes' paths -2.34 ps before, 6.29 ps after
   eco: round 1, 244 cells added, 736 nets rerouted in 1 route rounds, 0 routing violations left
   eco: worst hold with both modes' paths 6.29 ps before, 7.00 ps after
   eco: round 2, 11 cells added, 33 nets rerouted in 1 route rounds, 0 routing violations left

The stage's shift hold now counts the registers behind the clock gates in its own
view, since the shift SDC no longer holds their test enables.

The views were then written, and make check-shift-sdc check-reset-path
check-reset-path-bad passed on them, each bad input failing as it should. In plain
sta each of the three delivered shift SDCs read without a warning and clocked every
scan flop::

   PASS  scan/clock  8345 of 8345 take a rising clock edge at CLK
   PASS  scan/si  8345 of 8345 SI pins timed for setup and hold
   PASS  scan/scan_out  16 of 16 scan_out ports timed

The three D pins left untimed are the first retiming flops', which only the resets
drive in shift. The reset path, at SS on the delivered SPEF::

   PASS  bound/slow  set_max_delay from the resets 250.0000 ps, bound 250 ps
   PASS  path/core_retimed_n  from rst_n 155.3 ps, setup 18.4 ps, bound 250 ps, slack 76.3 ps
   PASS  path/core_reg_retimed_n  from rst_n 156.3 ps, setup 19.6 ps, bound 250 ps, slack 74.1 ps
   PASS  path/reg_retimed_n  from reg_rst_n 147.7 ps, setup 19.6 ps, bound 250 ps, slack 82.6 ps

6 Not run
=========

The 1.1 GHz grade's detailed route was stopped at 05:47 and not run again. For the
1.0 GHz grade, sign-off and the other own checks had not ended when this record was
written, so no figure of this record is a sign-off figure, and release 1.4 is not
signed off.
