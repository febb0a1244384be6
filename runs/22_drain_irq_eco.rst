=====================================================================
 Run 22: the drain interrupt ECO on both grades' released databases
=====================================================================

1 Purpose
=========

Release 1.3 adds STATUS.drained and IRQ_ENABLE bit 3 (specification section 6.2) as a
functional ECO on each grade's release 1.2 database, build/flow/6_final.odb and
build/1100/flow/6_final.odb, which make still builds unchanged. Run 22 makes the
change with eco/drain_irq/eco.tcl, repairs hold with the frozen ECO stage on the ECO's
own folder, writes the ECO's views and signs off both ECO configurations
(signoff/render_engine_drain_irq.toml and signoff/render_engine_1100_drain_irq.toml).
The figures below come from the last of five tries (section 3), whose scripts are
those of the commit that records this run.

2 The change
============

The estimate of specification section 13.2 was counted from the released netlist
before the first try. The script takes the fill out, locks every start cell and
creates each cell by name, connected to nets that it finds by name (the address and
core reset registers' QN outputs, access, access_write, access_data[3],
access_data[10] and drain_done). The flops are named as synthesis of the patched RTL
names them, so that equivalence matches them. The new cells start at the middle of
the interrupt's four flops, the sites near clock wires on M1 and M2 are blocked, and
only the new cells are legalized. The table gives what each grade's ECO did.

============================================  ==========================  ==========================
Item                                          1.0 GHz                     1.1 GHz
============================================  ==========================  ==========================
Logic cells and flops added                   23 and 2                    23 and 2
Pins reconnected                              3 D pins, 1 SI pin          3 D pins, 1 SI pin
Start cells moved, removed, resized           0, 0, 0                     0, 0, 0
Largest displacement of a new cell            2.9 um                      3.2 um
Clock wire shapes blocked while legalizing    5,217                       5,288
Clock leaf net, sinks before and after        clknet_leaf_7_clk_regs,     clknet_leaf_4_clk_regs,
                                              8 and 10                    6 and 8
Scan chain and its length                     10, 553 to 555              10, 553 to 555
Nets routed by the change, by round           80, 96, 154                 81, 66
New markers between two nets, by round        1, 2, 0                     1, 0
Hold repair rounds, cells added               2, 13 and 1                 3, 6, 1 and 1
Worst hold in the repair's view               +6.61 to +7.02 ps           +6.62 to +7.00 ps
Time of change and repair                     24.2 and 23.8 min           18.5 and 37.7 min
============================================  ==========================  ==========================

The repair's cells are 8 hold buffers in each grade and, at 1.0 GHz, 6 slew buffers
(load_slew4791 to load_slew4796) from its repair_design, on nets that the change's
routing had lengthened. In both grades the chain insertion point is the same: push_repeat_flag feeds
drained_flag, whose QN feeds irq_enable[3], whose QN feeds irq_enable[1], where
push_repeat_flag fed irq_enable[1] before. The core reset's five new sinks go to five
copies of its register (the original and clones 0, 1, 10 and 11) and address bits 0
and 1 each use two copies, so that every copy ends at 24 sinks or fewer.

3 Tries
=======

- Try 1, 1.0 GHz: the change routed its 69 nets clean in one route, but the router's
  check of the die then found 5 new markers between two nets: 4 end-of-line markers
  on M3 between u_config_port/access_address[0]$_SDFF_PP0__clone1_qn and
  u_register_file/net1304, and a corner-spacing marker on M3 between
  u_register_file/net1305 and u_register_file/_0709_. The router takes the held wires
  for fixed shapes and misses such spacing, as in the hold repair of run 18. The script
  stopped on them, as planned. Fix: another round in a session of its own routes the
  markers' nets again, up to three rounds, and the ECO still stops on any new marker
  that the last round leaves.
- Try 2, 1.1 GHz: round 1 left 4 end-of-line markers on M3 between access_data[10]
  and u_register_file/_2088_, and a short on M2 between net3833 (the scan enable of
  the new flops) and clknet_1_1__leaf_u_register_file/g_bank[3].bank_clk, which the
  router had not reported. Round 2 mended the end-of-line markers but left the short,
  because clock nets keep their wires and drained_flag had been placed under that
  gated leaf's M2 wire. The run was stopped in round 3. Fix: while the new cells are
  legalized, the sites within one M2 track of every clock wire on M1 and M2 within
  20 um of them are blocked, and the blockages are taken out after.
- Try 3, both grades: the change, hold repair and both sign-off runs passed (SIGNOFF
  PASS, 31 checks each, with 1 and 4 hold buffers), but make eco-checks failed the
  fanout check: "FANOUT FAIL: 2 of 8383 registers drive more than 24 sinks, worst 28"
  (core_reset_n$_DFF_P_ 28, access_address[1] 25). Every copy of those registers
  already drove 22 to 24 sinks, and the change had taken all its new sinks from the
  original. Fix: each new sink takes the copy with the most room, and the core reset
  is inverted once for each of its five uses, which makes 23 logic cells.
- Try 4, 1.1 GHz: round 1 left a corner-spacing marker on M3 between
  u_register_file/_0981_ and u_register_file/net2094, two long register file nets
  routed again because they cross the new cells, and round 2 routed both again into
  the same wires and the same marker. The run was stopped in round 3. Fix: every net
  with a wire within 1 um of a marker is routed again with the marker's nets.
- Try 5, both grades, is the build of section 2. The 1.0 GHz grade needed all three
  rounds: round 2's 96 nets left two new corner-spacing markers (on M4 between
  _0461_ and _1046_, on M2 between core_reset_n$_DFF_P__true12 and
  u_brick_sequencer/_0658_), which round 3 mended. The 1.1 GHz grade's marker of try 4
  came back in round 1 and went in round 2. Both grades then needed more hold buffers
  than try 3, on paths that the rerouted nets had moved.

4 Sign-off
==========

Each ECO configuration was signed off on its build with --record, on the grade's
thread count (8 and 6), and make eco-checks followed. The table gives the results.

=================================  ============================  ============================
Check                              1.0 GHz                       1.1 GHz
=================================  ============================  ============================
Verdict                            SIGNOFF PASS, 31 checks       SIGNOFF PASS, 31 checks
frozen                             7 of 7                        7 of 7
equiv, rtl                         6 of 6, 6 of 6                6 of 6, 6 of 6
goals (hold 6 ps, cells)           9 of 9                        9 of 9
faults                             5 of 5                        5 of 5
Worst setup, hold                  +12.2 ps, +7.0 ps             +35.2 ps, +7.0 ps
cells_added, moved, removed        39, 0, 0                      33, 0, 0
nets_rerouted                      333                           165
check_eco_cells.tcl                31 logic, 8 hold buffers      25 logic, 8 hold buffers
Scan shift, every chain            16 chains, pass               16 chains, pass
Fanout, worst                      24 sinks                      24 sinks
SLVT                               18.9%                         19.0%
Hold endpoints under 6 ps          0 in both modes and corners   0 in both modes and corners
LANES = 4, four-state reset        pass, pass                    pass, pass
=================================  ============================  ============================

The frozen check kept ports, pins, pin order, outline and placement, and the clock
tree but for the two new flops, which the configuration names under except. The
fault that puts the registered interrupt's D pin back on its released net failed
equivalence, as it must, and the four reset fault patches, rebuilt over the ECO's
patch, failed the bench. Every bad input of the own checks failed as it must, the
new one among them: release 1.2's hold repair, with 195 hold buffers, failed
check_eco_cells.tcl on the hold buffers alone. Mutants were 30 of 30 and 19 of 20 and
coverage 100% of lines and 99% of branches in both configurations, as in release 1.2.
The directed case of the testbench patch, in the core_reset run, logged among others
"drain_irq: W1C of drained in the cycle of the drain of brick 19 (release +20),
drained stays set: ok" at 1.0 GHz, and the same case met the access at +22 at 1.1
GHz.

5 Checks after sign-off, and what stays open
============================================

- The clean-checkout release runs of release 1.3 were not made in this run.
- make eco-check-delivered-sdc, after the sign-off runs, on the build of section 2:
  42 of 42 slack items equal in both grades, and the bad SDC differs on hold/func/SS
  and output_hold/func/SS alone, as it should. The frozen design's make xcheck and make
  lanes4 passed again with the scripts' new folder and RTL settings at their defaults.
- The directed case does not test a core reset in the cycle of a counted drain, or a
  write to IRQ_ENABLE in the cycle of an event.
