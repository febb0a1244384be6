========================================
render_engine: design review of the plan
========================================

1 Findings
==========

The plan was reviewed by reading only, against the requirements, before any design
work. Each finding below gives a failing case that was worked through, and the plan
and the block specification were fixed as stated. No requirement was eased. The table
lists the findings with the test or run that covers each. Findings R17 to R21 come from
a second review of the plan, also by reading, after the RTL freeze. R17 and R21 were
already met by the specification, and R18 to R20 changed the RTL.

Row L1 records the lane count, which was changed after the freeze because of the first
synthesis count. The plan for two lanes was then reviewed by reading, against the requirements, and
findings T1 to T4 come from that review. The slice timing, the slice RAM read-to-write
spacing, the swap window, throughput, latency, the outline and the east-edge pin pitch
were worked through at two lanes and hold. Every bench run named in the table runs at
LANES = 2.

Findings C1 to C6 come from a review of run 08's reports and pictures, the first
two-lane pass to GDS. Each is closed by run 09 (runs/09_closure.rst) with the figure
given in the table.

Findings H1 to H3 come from a review of what release 1.1 delivered, and Q1 to Q5 from
a review, by reading, of the plan that corrects them in release 1.2. Runs 17 and 18
(runs/17_hold_margin.rst, runs/18_eco_die_check.rst) and the corrected testbench cover
them, and release 1.2's clean-checkout runs 20 and 21 repeated them.

Findings E1 to E6 come from a review, by reading, of the plan for release 1.3's drain
interrupt ECO, and K1 and K2 from a review of release 1.2 as it landed. Run 22
(runs/22_drain_irq_eco.rst) covers them.

Findings P1 to P4 are faults of release 1.3, each shown by a test or check that fails
on its RTL or delivered files. Release 1.4 mends them in the RTL, the constraints and
the flow, and lays the block out again (runs/25_release_14_layout.rst). Each test and
check of the table passes on release 1.4's views in both grades, and its bad input
fails (runs/26_release_14_signoff.rst).

Findings D1 to D3 are faults of release 1.4's layout against the kit's design rule
manual that sign-off's drc did not show: its deck runs on a sample of the die's 10 um
windows and does not judge a short edge's gap. Release 1.5 mends them in the floorplan
and the route, and make check-die-rules measures both groups of rules over the whole
die and fails on its generated bad layout (runs/29_release_15_layout.rst).

=====  ========  ===================================================  ===================================================  ===========================================
ID     Severity  Failing case                                         Fix                                                  Covered by
=====  ========  ===================================================  ===================================================  ===========================================
R1     serious   reg_rst_n after a descriptor write has crossed but   The write is performed but not acknowledged.         Bench run reg_reset
                 before cfg_ack: the host retries and the brick is    Pushes carry a sequence number, and a repeat is
                 cast twice.                                          refused.
R2     serious   rst_n while a read's acknowledge is in the reg_clk   The core reset enters reg_clk through its own        Bench run core_reset_cfg, and make
                 synchronizer: cfg_ack rises during the reset with    synchronizer, which holds cfg_ack low and clears     reset-port (P1)
                 torn data and the read is served twice.              the acknowledge synchronizer until four edges
                                                                      after release. The read data is held through the
                                                                      reset (P1).
R3     serious   A bank that is not loaded during a synchronous       The clock gate wrapper ORs the reset into the        Four-state reset simulation, bench run
                 reset gets no clock edge, so the queue keeps its     enable.                                              core_reset (reset with a full queue)
                 count after a reset.
R4     serious   rst_n just after an edge in mid-brick: a registered  Every tvalid and tready output is gated by the       Bench runs core_reset and framing
                 tready accepts one more beat, acc_out stops without  domain's reset, retimed as in R18. Open bricks are
                 tlast and both engines stay misframed.               abandoned and flagged, and recovery follows R20.
R5     serious   A v shear step taken as a slice RAM address offset   Every field stays at its ray address, and the v      Bench run shear_gaps
                 also moves the stored samples, so rays composite     step is taken on the read side.
                 their neighbours' samples.
R6     serious   A u step taken at write-back needs the next beam's   The u step is taken on the read side, and the        Bench run shear_gaps (random voxel gaps)
                 voxel, so a gap in voxel_tvalid writes a wrong       read runs one row and one step ahead.
                 voxel.
R7     serious   An overlap of three positions misses column 32 of    Bricks overlap by four positions, so a brick of      Bench run seam, model test of the seam
                 the previous slice when the shear steps.             16 x 16 rays composites a 12 x 12 window (28 x 12
                                                                      at four lanes).
R8     serious   The difference along the sheared ray changes the     g_z = g_r - s_u g_u - s_v g_v before squaring, in    Model test of the ramp volume, bench run
                 gradient magnitude as the view turns.                the RTL and in the model.                            gradient
R9     minor     LANES = 3 gives beam-dependent entry offsets and no  The RTL supports LANES = 2 and 4. The entry          Every bench run at LANES = 2, synthesis and
                 fixed latency.                                       offsets of a beam's two steps at LANES = 2 are       a short simulation at LANES = 4 (make
                                                                      stated in the specification.                         lanes4)
R10    minor     The swap starts while the finished brick still       The swap starts after the brick's last compositor    Lane assertion (no RAM port used twice),
                 uses the ray RAM, so a port is used twice.           write.                                               brick-change runs
R11    minor     The brick's last beam is overlap, so a latency       Latency is measured from the last composited beam.   Workload latency figure, lane assertion
                 measured from it reads 8 cycles short.
R12    minor     With all slice RAMs facing east, one column's pins   Every pin edge faces logic. At two lanes the slice   Floorplan check, placement congestion map
                 face the other column's back.                        RAMs stand in one column facing east and the ray
                                                                      RAMs in one column facing west, and no macros
                                                                      stand back to back.
R13    minor     The stage table put dependent products in one        The table is recounted at 22 cycles.                 Placed timing at the slow corner, latency
                 stage.                                                                                                    figure
R14    minor     Cloning covered only registers shared across lanes.  Every datapath register is held to 24 sinks.         Cloning table
R15    minor     The outline was sized from the unscanned netlist     Starting utilization is taken after the scan swap,   Floorplan check, hold buffer count in the
                 and counted no SRAM hold buffers.                    and hold buffers are budgeted.                       run table
R16    minor     Each SRAM draws about 7.5 mW (Liberty clock energy   The grid is sized for 7.5 mW a macro, and SRAM       Sign-off power and ir checks
                 plus 2 mW), not 2 mW.                                figures are estimates.
R17    serious   Rays loaded with colour near full scale, alpha 128   Every colour addition saturates at 4095, in the      Bench run threshold (saturation case),
                 and no masking: T settles at 1 after rounding half   compositor and in the model. Fresh rays cannot       model tests of saturation
                 up and the colour gains 1 a slice, so a 12-bit sum   reach it, since R + T never exceeds 4095.
                 wraps to 0 within a brick. A model that wraps alike
                 passes bit-exact.
R18    serious   rst_n falls between edges in mid-traffic: the port   Two flops without asynchronous clear retime each     Bench run reset_phases and the port
                 gates pull voxel_tready, acc_in_tready,              synchronizer's output. Their output resets the       checker, four-state reset simulation
                 acc_out_tvalid and cfg_ack low at once, inside the   logic and gates the ports, which change only after
                 setup window of neighbours that keep running.        an edge of their own clock.
R19    serious   s_u = -0.5: the slice start moves back one voxel,    Shear runs from -256 to 256 with steps of -1, 0 and  Bench run signed_shear, model tests of
                 so the stencil needs columns u - 2 and rows v - 2,   1. The lane holds row v - 2, a step of -1 selects    signed shear
                 while steps of only 0 and 1 select the next word or  the previous word or row, and the composited window
                 row. Views tilted the other way render wrongly.      depends on the sign.
R20    serious   An early or missing voxel_tlast realigns the input   A framing error or core reset abandons the running   Bench runs framing and core_reset
                 to a slice only, so the brick takes a slice of the   brick and the queue, and both inputs discard until
                 next brick and every later brick is shifted without  CTRL.resume, after which the next beat starts a
                 another error. A core reset in mid-brick does the    brick.
                 same with the fabric's leftover beats.
R21    serious   The first engine of a chain has no upstream engine,  A descriptor with load clear starts from fresh rays  Bench runs seam and gradient (acc_in_tvalid
                 and a plan that fills the ray RAM only from acc_in   and takes nothing from acc_in.                       low throughout)
                 leaves it waiting for a load that never comes.
L1     serious   The first synthesis of the four-lane RTL counts      LANES = 2 with four SRAMs, which the requirements    Run 08, the first two-lane synthesis, and
                 98,236 cells against the requirements' block of      accept after trial synthesis. The planned size is    its cell count (52,804)
                 about 50,000. A lane maps to about 23,000 cells      about 52,000 cells, two lanes of about 23,000 and
                 with its 22 multipliers.                             about 6,000 shared.
T1     minor     Lane 0's ray RAM, started above the 20 um keep-out,  The ray RAM column stands west of the keep-out,      Floorplan check of macro positions,
                 spans 20.0 to 53.6 um and reaches 4.6 um into lane   with at least 22 um to the core's east edge, and     orientation and pin-edge clearance,
                 1's band of 49 um, so lane 1's ray RAM sits off its  each ray RAM is centred in its band.                 placement picture
                 band and lane 0's pin escape faces lane 1's rows.
T2     minor     The register file was placed both at the north       The clk-domain register file sits at the middle of   Placed timing, cloning table for the knot
                 middle and between the bands, which differ by about  the block on the band boundary, and the reg_clk      and weight registers
                 49 um of distance to lane 0 for the fan-out of       front end at the north middle by its pins.
                 knots and weights.
T3     minor     16 chains of about 450 flops imply 7,200 scan flops  The outline and the chain lengths are taken from     Floorplan check of starting utilization,
                 and about 7,500 um2 of cells, not 7,200 um2, and     the two-lane netlist. The reg_clk chain is short,    scan shift simulation through every chain
                 the reg_clk domain holds far fewer than 450 flops.   and the 15 clk chains are balanced over the rest.
T4     minor     The plan's four-lane figures (256-beat swap, 28 x    The two-lane figures replace them in the plan and    Bench runs at LANES = 2 (framing with a
                 12 window, composited_pct about 60%, eight SRAMs,    in the specification: 128-beat swap and acc_in       128-beat acc_in brick), the
                 four bands, a 181 x 113 um core) stayed beside the   brick, 12 x 12 window, four SRAMs and two bands.     specification's figures, floorplan check
                 two-lane ones, and verification reads several of
                 them.
C1     minor     The register file's region, four times the file's    The region is sized to the file's padded cells at    Run 09: region 42.6 x 21.3 um for 60.6 x
                 cell area, is a fence for the global placer, which   the placer's density of 0.60, twice as wide as it    30.3, placed setup +40.9 ps for +7.5,
                 packs the file into its northern half and leaves     is high.                                             placement picture and congestion map
                 about 60 x 15 um bare at the middle of the block.                                                         with no bare area and no overflow
C2     minor     Scan chains cut from columns of flops join flops     Each clk chain follows clock-gate groups and a       Run 09: 92 links change clock gate for
                 behind different clock gates: 476 of 8,365 links,    nearest-neighbour path within each group, and the    476 on run 08's clone database; 248 of
                 and 355 of run 08's 1,819 hold buffers feed a scan   15 chains stay balanced.                             1,442 hold buffers feed a scan input;
                 input.                                                                                                    scan shift through every chain
C3     minor     95 ps of clk skew at SS for 314 ps of latency. The   After the tree the stage removes delay buffers and   Run 09: latency spread at the tree stage
                 tree builder rates gated branches 35 to 73 ps later  buffers early branches one at a time, each kept      56.4 ps for 113.8 ps; sign-off spread
                 than the timer and balances to the two largest,      only if the timer shows a narrower spread.           53.2 ps (95 in run 08)
                 with 30 delay buffers in front of the rest.
C4     minor     The global-route hold estimate was up to 26.5 ps     The flow's hold repairs see 19 ps more margin on     Run 09: 108 scan inputs under the margin,
                 off on scan links between clock-gate branches and    exactly those scan inputs, as a minimum delay in     worst hold at sign-off +2.5 ps
                 18.2 ps on scan_in paths, and a blanket margin       the flow's session. The sign-off SDC is unchanged.
                 would pull 1,988 endpoints into repair.
C5     minor     The floorplan check judges the keep-out by its       The check also reads the final database's wires,     Run 09's final database in make
                 blockages and placed cells only, so a wire or via    vias, pins and cells on M1 to M4 inside the corner,  check-floorplan-final; its bad input puts
                 of a signal or supply on M1 to M4 in the corner      signal and supply alike.                             an M2 wire and an M3 strap there
                 would pass.
C6     minor     The power figure of 52.1 mW gives 30.1 mW to the     Sign-off's macro figure is the macro Liberty's own   Run 09's power report (section 8.1 of its
                 SRAMs, while the specification assumes 2 mW each.    power (22.1 mW for four in run 08) plus the 2 mW     record): 51.9 mW, about 29.8 mW on the
                                                                      it adds to each instance. The block's power on the   specification's assumption
                                                                      specification's assumption is given beside it, as
                                                                      an estimate.
H1     serious   Hold at FF is +2.5 ps (1.0 GHz) and +3.8 ps (1.1     The ECO stage repairs hold to a target of 7 ps on    Run 18: each grade's goals check in its
                 GHz) in shift, and a top that times the block flat   the extracted wires, and each grade's configuration  make signoff, 6 of 6 in each grade, and
                 reads its inner hold 4 to 6 ps worse, so the chip's  holds a goal of at least 6 ps of worst hold at       make hold-endpoints on each final
                 flat timing finds hold misses inside it.             every corner in both modes.                          database
H2     serious   The testbench fails a fall of acc_in_tready after    Up to edge 2 every port must be what the block       Bench runs reset_phases, core_reset,
                 edge 1 of a core reset, which the swap's own flow    drives without the reset, learnt by a rehearsal of   core_reset_cfg and reg_reset at 1.0 and
                 control makes at 909 ps, and excuses every such      each reset, and from edge 2 every gated port must    0.909 ns
                 fall of voxel_tready at two lanes, so an early port  be low (specification section 8.1). No port or lane
                 gate passes.                                         count is excused.
H3     minor     The Makefile sets eight threads for both grades and  Each grade sets its own thread count in its grade    make -n GRADE=1100 signoff (NUM_CORES=6 and
                 passes them to ORFS on its command line, so make     block (8 and 6), and every stage's input stamp       -j 6 throughout), run 17's stamps
                 GRADE=1100 signoff routes on eight threads and does  holds it.
                 not give the released six-thread layout.
Q1     serious   A bench that holds no port to edge 2 cannot be       Four fault patches gate voxel_tready,                Faults check, 4 of 4 in each configuration;
                 shown to catch an early gate.                        acc_in_tready, acc_out_tvalid and cfg_ack by the     release 1.1's bench passed the voxel_tready
                                                                      first retiming flop, in both configurations.         patch
Q2     serious   Replacing the failing reset case by one that passes  reset_phases keeps the random resets and adds a      Bench run reset_phases at 1.0 and 0.909 ns,
                 would hide the flow-control fall that the old check  core reset whose edge 1 is the edge at which         its log line for the fall, and gatesim
                 misread.                                             acc_in_tready falls behind the previous brick's
                                                                      drain, and fails unless that fall is seen.
Q3     minor     The ECO stage takes its exit without repair          The entry test reads the stage's hold target.        Run 17: the 1.0 GHz grade repaired from
                 whenever the worst hold is positive, so the 1.0 GHz                                                       +2.51 ps
                 grade left the stage at +2.5 ps.
Q4     minor     The ECO repair's fixed 4 ps margin left +3.8 ps at   The repair reads the same target, and another round  Run 17: two rounds in each grade, +7.01 and
                 sign-off, and new wires and coupling can read below  follows in a session of its own while the extracted  +7.00 ps in the stage's view
                 the repair's estimate.                               worst hold stays under it, up to three rounds.
Q5     minor     A thread count given on the command line is not      As H3, and the README gives the plain command for    As H3, and run 21: the plain make
                 part of the released build, so the released layout   each grade.                                          GRADE=1100 signoff from a clean checkout
                 cannot be rebuilt from the README's command.                                                              routed on six threads to release 1.1's
                                                                                                                           database byte for byte
E1     serious   The released final database holds fill in every      The script takes the fill out, locks every start     Run 22: sign-off's frozen check keeps
                 free site, so the ECO's new cells have nowhere to    cell and legalizes only the new cells. The finish    placement in both ECO configurations, 0
                 go, and fill that gives way would read as a removed  step fills again, and fill names follow their site.  cells moved or removed
                 start cell.
E2     serious   The ECO's views written over handoff/ would make     The ECO's views go to handoff/drain_irq/ and         Run 22: rebuilt 12 of 12 in all four
                 the frozen configurations' rebuilt check compare     handoff/1100/drain_irq/, and handoff/ and            configurations
                 release 1.2's build with release 1.3's views.        handoff/1100/ keep release 1.2's.
E3     serious   The hold repair's die check takes its input's        The change's script checks the die against the       Run 22: tries 1 and 2 stopped on new
                 markers as its baseline, so a marker that the        released database's markers in a session of its      markers, try 3 and the build after them
                 change's route makes would pass through it.          own, routes the nets of new markers again in         left none
                                                                      rounds of their own, and stops on any new marker
                                                                      between two nets that is left.
E4     minor     The reset fault patches change rtl/, which the ECO   Each fault's build applies the ECO's patch again     Run 22: faults 5 of 5 in each ECO
                 bench does not read, and nothing shows that          over the faulted RTL, and a fault that cuts the      configuration
                 equivalence sees a lost ECO connection.              ECO's irq term in a copy of its database must fail
                                                                      equivalence.
E5     minor     Sign-off's cells_added could count fill, and         The goals hold cells_moved and cells_removed at 0    Run 22: goals 9 of 9; make eco-checks,
                 counts the change's cells and the hold buffers       and cells_added to the sum of both targets, fill     whose bad input (release 1.2's hold
                 together, so it cannot hold either target alone.     left out, and scripts/check_eco_cells.tcl holds      repair) fails on 195 hold buffers
                                                                      each target apart.
E6     minor     The own checks run on the frozen RTL and database    make eco-checks runs the scan shift, four-state,     Run 22: make eco-checks in both grades
                 only, so the ECO's chains, reset and fanout would    LANES = 4, chain, floorplan, fanout, SLVT and
                 go unchecked.                                        hold-endpoint checks on each ECO, the simulations
                                                                      on the patched RTL.
K1     minor     The README is 32,000 characters, mostly run and CI   The README keeps what a user needs, and the history  README at about 11,000 characters
                 history, so a new user digs for the build commands   moves to the release notes and the run table.
                 and the status.
K2     minor     Release 1.2's 1.1 GHz ECO stage reported 215 added   The 46 are release 1.1's own ECO cells (40 hold and  Release notes section 4.5, from a cell
                 cells while the hold buffers rose by 169, and 46     6 slew buffers), which release 1.2's stage, started  by cell comparison of 5_2_route.odb and
                 cells were not traced.                               again from the same routed database, does not hold.  5_3_eco.odb
P1     serious   A read acknowledged at reg_clk edge 1 of a core      read_data has no reset and is loaded by reads only,  make reset-port, read case, 91 offsets at
                 reset returns 0: the core reset clears read_data     and cfg_rdata is loaded only at the acknowledge of   1.0 and 0.909 ns; its bad input puts the
                 while the acknowledge is in the synchronizer, so     a read, so it stays defined in the four-state        clear back and fails 8 offsets
                 the held data of the crossing changes under its      simulation.
                 qualifier (release 1.3).
P2     serious   A write raised within 14 cycles before a 3-cycle     After a core reset no access starts until the clk    make reset-port, write case, 41 offsets;
                 core reset is performed twice: the reset ends in     side has seen the front end's core reset level go    its bad input, release 1.3's access side,
                 clk before the front end enters it (release 1.3).    low and high again, except in test_mode.             fails 15 offsets
P3     serious   The delivered shift SDCs hold scan_en, the clock     The shift SDCs hold the scan flops' SE pins, leave   make check-shift-sdc; on run 23's final
                 gates' test enable, so plain OpenSTA clocks 295 of   scan_en free, and bound it to the clock gates,       netlist release 1.3's SDC fails (295 of
                 8,397 flops and times no link between gated banks    which take it by a tree of their own.                8,381 scan flops clocked), and its small
                 (release 1.3).                                                                                            case fails on the two gated flops
P4     serious   The reset path that specification section 8.1        Every path from the reset pins is bounded to 250     make check-reset-path; release 1.3's
                 relies on is bounded to 1 ns, not 250 ps             ps in function, the clear arcs followed.             SDCs fail its bound, and run 23's layout
                 (release 1.3).                                                                                            takes 155.9 ps with 19.4 ps of setup
D1     serious   The clk pin is 0.048 um wide, twice M5's minimum     The pin is one M5 track wide (0.024 um), on the      make check-die-rules, item M5/M5.W.3, over
                 width, which rule M5.W.3 forbids; sign-off's         track nearest the die's middle, at x = 81.852 um.    the whole die; sign-off's drc with --seed 2
                 windows missed it at (81.864, 103.950) um (release                                                        on the window that holds the pin
                 1.4).
D2     serious   The grid's M2-to-M5 via stacks leave M3 pads with    Before global route, an M3 obstruction 7 nm larger   make check-die-rules, item M3/M3.S.2: 8
                 34 nm edges, which the router may pass at 18 nm,     than each pad holds the router off; the final stage  gaps on the flow's stock gcd, none with the
                 where rule M1.S.2 for M3 asks 25 nm (release 1.4).   removes the obstructions.                            keep-outs there and in both grades (run 29)
D3     serious   V1 pads of 18 x 22 nm stand out of the cells' M1     Pin access and every detailed route hold vias onto   make check-die-rules, items M1/M1.S.2,
                 pins and leave short edges 18 to 24 nm from other    M1 pins inside the pins' shapes (via-in-pin on M1).  M1.S.4 and M1.S.5: 7,417, 5,145 and 2,413
                 M1, against 25 and 31 nm in rules M1.S.2, M1.S.4                                                          gaps on a layout without it, none with it
                 and M1.S.5 (release 1.4).                                                                                 (run 29)
=====  ========  ===================================================  ===================================================  ===========================================
