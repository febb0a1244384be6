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
faults fell from 9,837 to 6,964 and the shorts from 2,328 to 982. The route then
converged without a change, in 3 hours 20 minutes. The table gives each pass, on eight
threads with a peak of 32 GB.

====  ==========  ================
Pass  Violations  Time
====  ==========  ================
0     21,129      56 min
1     2,053       74 min
2     939         50 min
3     4           20 min
4     0           17 s
====  ==========  ================

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   droute: 0 violations left

The routed block has 519,829 um of wire, of which M2 carries 113,000 and M3 176,000,
and 965,378 vias. Fill and GDS followed in the finish stage (273,537 instances with
fill).

.. image:: 06_layout.png
   :width: 600

4 Sign-off
==========

The whole `signoff run signoff/render_engine.toml` (both modes, SS, TT and FF) ran on
the final database of commit f4e36cf, whose RTL is that of the freeze, in 58 minutes on
eight jobs. It passed 24 checks and failed four::

   SIGNOFF FAIL render_engine (not signed off): 24 passed; failed: routing, slack, clocks, electrical

The failing items, in the tool's own lines, are these::

   fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_3_5__leaf_g_lane[1].u_lane/stage_clock[7] and net5411 at 145.935 28.554 um
   fail hold/shift/SS: -0.006127 ns (at least 0), scan_in[12] to u_config_port/access_address[0]$_SDFF_PP0__clone17/SI; 2 of 29339 endpoints miss
   fail hold/shift/FF: -0.003066 ns (at least 0), g_lane[1].u_lane/last[21]$_SDFF_PP0_/QN to g_lane[0].u_lane/last[14]$_SDFF_PP0_/SI; 9 of 29339 endpoints miss
   fail hold/func/SS: -0.004127 ns (at least 0), scan_in[12] to u_config_port/access_address[0]$_SDFF_PP0__clone17/SI; 1 of 29448 endpoints miss
   fail output_setup/shift/SS: -3.2072 ns (at least 0), reg_rst_n to cfg_ack; 1 of 153 endpoints miss
   fail slew/func/TT: 68.017 ps (at most 60), u_register_file/g_bank[1].value[19]$_SDFF_PP0_/CLK; 21 of 14427 pins over
   fail port_buffers: 7 ports meet logic with no buffer or pad between: acc_in_tready, acc_out_tready, acc_out_tvalid, cfg_ack, reg_rst_n and 2 more

Each class has a cause and a fix for the next pass, and stands in signoff/pending:

- Hold, 1 to 6 ps on scan links and on scan_in[12]: the global-route repair held 8 ps
  of margin on estimates, which the extracted wires took. An ECO on the routed database
  mends these few endpoints.
- reg_rst_n to cfg_ack in shift: with the synchronizer bypassed, the port gate made a
  combinational path from input to output. The current RTL gates cfg_ack from a
  retiming flop (review R18), which removes the path.
- Clock slew at the typical corner: one register-file bank sits behind a clock gate
  whose output net the tree builder left unbuffered.
- Port buffers: the flow never runs buffer_ports, and repair left seven ports bare.
- One M3 corner spacing fault next to a clock net with a non-default rule, which the
  router's own check did not report.

The main figures of the passing checks are in the table, and runs/signoff.csv holds
this run's record.

==========================  ===========================================
Figure                      Run 06
==========================  ===========================================
Setup, func                 +33.1 ps at SS, +188.7 ps at TT
Hold, worst                 -6.1 ps (shift, SS)
Clock latency, skew         355 ps, 106 ps
Port skew                   49 ps
Cells placed                103,418 (98,224 after synthesis)
Utilization                 58.4%
Wire                        519,829 um, 965,377 vias
DRC, LVS                    0 violations, pass
IR drop                     1.20% (8.4 mV)
Power, workload             103.7 mW, of which 60.2 mW in the SRAMs
Gate-level simulation       pass, synthesized and final netlists
Equivalence, RTL match      pass
==========================  ===========================================

The SRAM figures are estimates, since the macros' views are typical only.

The project's own checks on the final database all passed, and each failed on its bad
input::

   SCAN PASS: 16 chains of build/flow/6_final.odb shift from 3 random starts (307 s)
   SCAN BAD PASS: the wrong lengths failed, and the real ones were found (25 s)
   VT PASS: SLVT 20361 of 102612 cells (19.8%), at most 32%
   VT BAD PASS: the netlist over the SLVT limit was rejected
   FANOUT PASS: 14415 registers, worst 24 sinks, limit 24
   FANOUT FAIL: 471 of 13417 registers drive more than 24 sinks, worst 610
   check_floorplan: 34 passed, 0 failed

The hand-off views (`make views`) were written from this database at the three corners.
