==========================================================
Run 13: the 1.1 GHz grade to GDS and sign-off
==========================================================

1 Purpose
=========

Run 11 took the release flow with clk at 909 ps to global route and ended at -0.2 ps,
with 85 endpoints within 25 ps of the period. Its paths are long in logic and
RVT-heavy, and its wire and skew are small (Run 11: the 1.1 GHz grade with the 1.0 GHz
flow, section 5). Run 13 builds the 1.1 GHz grade with its own settings from synthesis
to GDS, makes its hand-off views and runs its whole sign-off.

The run used ``make GRADE=1100`` on six threads for every stage, in build/1100/flow.
Synthesis to global route ran at commit 302d809, and detailed route on its global
route database. The ECO stage, fill, views and sign-off ran after the merge of
release 1.0.1's flow (commit b4334cf and later), which changed no input of a stage up
to detailed route, so that the stages' stamps held.

2 Settings of the grade
=======================

The grade's settings stand in flow/config_1100.mk. The stage scripts read them with
the 1.0 GHz grade's value as default, so that the 1.0 GHz grade runs the same commands.

==========================  ==========  ==========  ====================================
Setting                     1.0 GHz     1.1 GHz     Read by
==========================  ==========  ==========  ====================================
CLK_PERIOD_PS               1000        909         constraints/func.sdc, synthesis (ABC)
SETUP_REPAIR_MARGIN_PS      5           20          clock tree and global route repairs
==========================  ==========  ==========  ====================================

The setup margin is the one change to the flow. In run 11 the global-route repair
reached +5.0 ps, its target, and the hold repair and legalization that follow took it
back to -0.2 ps::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -28.011 |   -37537.8 |     -547.6 |     78
    final |       0 |     155 |      153 |      0 |     0 |    +0.2% |    5.035 |   -36557.3 |        0.0 |      0
   [INFO RSZ-0032] Inserted 221 hold buffers.
   worst slack max -0.2

A margin of 20 ps sends the sizing and Vt swaps of both repairs into every cone within
20 ps of the period, not only the failing ones, and leaves room for that loss and for
the difference between global-route estimates and extracted wires.

Two other changes were weighed on run 11's figures and not made:

- Resizing the SDFH scan flops in the post-placement repairs. Run 11's what-if swap of
  52 launch flops to SDFHx2 took the endpoints within 25 ps from 85 to 51, but on top
  of the Vt swaps that the wider margin makes, from 29 to 28, with the worst path
  unchanged. SDFHx2 is also wider than SDFHx1, in rows that are 59% full.
- A lower cloning limit for the gradient registers (about 12 sinks). No what-if was
  made on it, and the gradient class held 6 endpoints within 25 ps in run 11, at a
  worst of +5.3 ps. The requirement of at most 24 sinks is met without it.

3 Stage figures to global route
===============================

Synthesis, scan, floorplan, power grid, placement, cloning and scan stitch read none of
the new setting, and they gave run 11's databases and figures (1_synth.odb's checksum
b43398728ce0 for both). The table compares the stages that differ. Setup is at the
slow corner and hold at the fast one, with 5% OCV. Cells are the standard cells other
than taps and tie cells, and utilization is the design area with the SRAMs over the
core area of 15,881.8 um2.

=====================  =============  ===========  =============  ===============  ===============
Stage                  Setup (ps)     TNS (ps)     Hold (ps)      Cells            Utilization
                       run 11 / 13    run 11 / 13  run 11 / 13    run 11 / 13      run 11 / 13
=====================  =============  ===========  =============  ===============  ===============
Scan stitch            -44.4 / -44.4  -180 / -180  n/a            53,305 / 53,305  56.48 / 56.48%
Clock tree, repaired   +3.2 / +18.6   0 / 0        +5.0 / +5.0    55,681 / 55,753  58.76 / 58.80%
Global route, before   -28.0 / -12.6  n/a          +1.5 / +1.0    n/a              n/a
Global route, after    -0.2 / +19.1   -0.2 / 0     +7.7 / +7.7    56,063 / 56,200  58.96 / 59.04%
=====================  =============  ===========  =============  ===============  ===============

The clock tree stage's repair met 94 endpoints below its 20 ps target with 212 buffers
and 141 resized cells, 119 of them Vt swaps (run 11: 68 endpoints, 140 buffers, 87
resized). The global route then started 15 ps better than run 11's, and its repair met
98 endpoints with 198 buffers and 170 resized cells, 133 of them Vt swaps. Hold repair
added 1,080 buffers in the clock tree stage and 240 in global route (run 11: 1,080 and
221). This time the hold repair and legalization took nothing back::

   [INFO RSZ-0094] Found 98 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 198 buffers, 5 to split loads.
   [INFO RSZ-0051] Resized 170 instances: 37 up, 0 up match, 0 down, 133 VT
   [INFO RSZ-0032] Inserted 240 hold buffers.
   groute: 894 hold buffers
   worst slack max 19.1
   worst slack min 7.7
   Design area 9377 um^2 59% utilization.

The global route has no overflow, with 367,246 um of wire (run 11: 366,846 um), and
M2 at 57.5% of its adjusted capacity is the fullest layer. The map of routing
congestion is runs/13_congestion.png and the placement runs/13_placement.png.

4 Endpoints by class at global route
====================================

make path-classes (PATH_SLACK=50) timed each database at 909 ps. The table counts the
endpoints below each bound.

========================  ==========  =======  ========  ========  =========  ==========
Database                  Worst (ps)  Below 0  Below 25  Below 50  Below 100  SLVT share
========================  ==========  =======  ========  ========  =========  ==========
Run 11, clock tree        +3.2        0        42        152       394        19.0%
Run 13, clock tree        +18.6       0        22        129       381        19.1%
Run 11, global route      -0.2        1        85        209       450        19.1%
Run 13, global route      +19.1       0        30        124       416        19.1%
========================  ==========  =======  ========  ========  =========  ==========

The classes below 50 ps in run 13's global route are those of run 11, each lifted to
the margin. The accumulator swap's path to the ray RAM, which held 20 endpoints within
25 ps in run 11, has none below 50 ps now (worst +53.8 ps). The SLVT share stays at
19.1% (10,745 of 56,200 cells, 26 more than run 11), so the repairs bought their slack
mostly by buffering and sizing up, and their Vt swaps went mostly from RVT to LVT
(RVT 54.3% to 54.1%, LVT 26.6% to 26.7%).

=========================  ====  ====  =====  ======  ====  ====  ====  =====  ====
Class                      < 25  < 50  Worst  Launch  LVT   RVT   SLVT  Depth  Skew
=========================  ====  ====  =====  ======  ====  ====  ====  =====  ====
Register file, trilinear   2     4     +19.1  120     15    190   460   19     -4
Trilinear                  19    53    +19.3  99      82    181   426   20     0
Register file, gradient    2     7     +20.3  99      67    139   492   19     +28
Gradient                   3     22    +21.1  143     82    262   294   17     -3
Lane, trilinear            4     15    +21.2  75      4     689   19    14     0
=========================  ====  ====  =====  ======  ====  ====  ====  =====  ====

Delays are means in ps over each class's endpoints below 50 ps, as in run 11's table.
Below 50 ps come also trilinear to gradient (2), transfer function to compositor (8),
opacity to compositor (4), the voxel input port (1), voxel input to brick sequencer (7)
and the compositor (1), each above +26 ps.

5 Detailed route
================

Detailed route ran on six threads beside another eight-thread route on the machine,
with a peak of 18.8 GB, and took 3 hours 2 minutes. Its violations after passes 0 to 6
were 12,201, 1,485, 764, 50, 1 and 1 (a metal spacing on M4), and none after pass 6,
the first stubborn-tiles pass::

   [INFO DRT-0267] cpu time = 16:41:22, elapsed time = 03:02:01, memory = 16373.33 (MB), peak = 18761.36 (MB)
   droute: 0 violations left

The routed wire is 269,016 um long with 531,385 vias (run 10: 268,037 um and 527,091
vias).

6 ECO stage and finish
======================

On the extracted wires the ECO stage found two hold misses in the shift mode at the
fast corner, both on the gradient's carry registers of lane 1, and no slew miss. No
driver swap could mend them, so the stage took its buffering path, which release
1.0.1 made to route clean. repair_design added 6 buffers on 3 nets and the hold repair
40 buffers on its 4 ps margin, and one routing round left no violation::

   eco: before shift fast hold  -0.94 ps, 2 endpoints below 0 g_lane[1].u_lane/g_carry[11].sample[5]$_DFF_P_/D
   [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco: worst hold with both modes' paths -0.94 ps before, 3.81 ps after
   eco: 46 cells added, 143 nets rerouted in 1 rounds, 0 routing violations left
   eco: 26.4 min

Hold after the stage is +19.28 and +5.81 ps in the func mode and +19.48 and +3.81 ps in
the shift mode, at the slow and fast corners. The finish stage placed 86,527 fill cells
and wrote the GDS with no orphan cell. The layout is runs/13_layout.png.

7 Sign-off
==========

``make GRADE=1100 signoff SIGNOFF_ARGS=--record`` ran signoff/render_engine_1100.toml on
six jobs, on the views that ``make GRADE=1100 views handoff`` had copied to
handoff/1100/. It took 36 minutes beside release 1.0.1's sign-off runs, and wrote the
grade's 17 figures to runs/signoff.csv, so its record check had nothing to compare::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN render_engine_1100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

Every open item is the one bench run that fails at 0.909 ns, run test=reset_phases.
The accumulator swap lowers acc_in_tready after edge 1 of a core reset in mid-load by
its own flow control (in_next_busy), and the bench's reset check excuses that for
voxel_tready at two lanes but not for acc_in_tready. Coverage and mutants need every
run to pass, and gatesim reruns it on the synthesized and final netlists, where it
fails from every start as on the RTL. The RTL and the bench are locked for the grade,
so the four items stand in signoff/pending with that reason. The table gives the
verdict of each check.

============  ========  =====  ===============================================
Check         Verdict   Items  Note
============  ========  =====  ===============================================
lock          pass      3
design        pass      14
bench         open      16     run test=reset_phases
coverage      open      2      needs every run to pass
mutants       open      1      needs every run to pass with no mutant on
gatesim       open      24     synth and final, run test=reset_phases
size          pass      2
equiv         pass      6
rtl           pass      6
structure     pass      7
crossings     pass      9
frozen        n/a       0
placement     pass      4
macros        pass      7
grid          pass      7
routing       pass      6      0 router violations
antenna       n/a       0
power         pass      4
ir            pass      2      1.09% on VSS
drc           pass      3      0 violations
lvs           pass      7
corners       pass      11
parasitics    pass      3
slack         pass      42
clocks        pass      16
electrical    pass      13
sdc           pass      23
constrained   pass      19
exceptions    pass      3
rebuilt       pass      12     handoff/1100 equal to the views just built
levels        n/a       0
goals         pass      5      throughput 99.96%, latency 23 cycles, die area
faults        n/a       0
record        n/a       0      first run of the grade, figures written
============  ========  =====  ===============================================

The worst slack of each mode and corner is given below, with sign-off's extracted
wires and 5% OCV. Setup in the shift mode is on the 10 ns scan clocks.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +35.2       +19.6
func   TT      +144.8      +12.1
func   FF      +190.3      +5.8
shift  SS      +710.6      +17.6
shift  TT      +800.3      +10.1
shift  FF      +851.4      +3.8
=====  ======  ==========  =========

The worst setup path runs in lane 1's trilinear stage from s2_difference[0][3] to
s3_product[0][20]. The worst hold paths at FF, in both modes, run from lane 0's
compositor register s21_transmittance[4] to the ray RAM's wdata_in[40], and at SS from
scan_in[11] to a gradient register's scan input.

Sign-off read 16 ps more setup slack than the global route's estimate (+35.2 against
+19.1 ps), as run 09 read 12 ps more than its own. Clock latency of clk at SS is
291.2 ps with 56.3 ps of skew, the port-register skew is 24.1 ps against its 45.5 ps
bound, and the worst register clock slew at TT is 37.5 ps.

8 Figures of the block
======================

The sign-off run and the project's own checks on the final database gave these figures.

=================================  =================  =================
Figure                             1.0 GHz (run 10)   1.1 GHz (run 13)
=================================  =================  =================
Setup, worst (func, SS)            +16.1 ps           +35.2 ps
Hold, worst (shift, FF)            +2.5 ps            +3.8 ps
Placed cells (sign-off)            55,830             56,681
Utilization (sign-off)             58.6%              59.1%
SLVT share (make check-vt)         19.0%              19.1% (10,747 of 56,246)
Hold buffers (make hold-buffers)   1,442              1,360
Wire length                        268,037 um         269,102 um
Vias                               527,091            531,946
Static IR drop                     1.01%              1.09%
Power, 64-cube workload, TT        51.9 mW            56.3 mW (estimate)
=================================  =================  =================

Power is taken at the typical corner on the bench's workload run, with clk at
0.909 ns. The SRAMs have only a typical Liberty model from the kit, whose four macros
give 6.05 mW each, and the report puts 32.2 mW on the macros with the specification's
2 mW a macro, so the total and the IR drop are estimates. Of the rest, the clock tree
takes 8.4 mW, registers 10.1 mW and logic 5.6 mW.

make hold-buffers sorts the 1,360 hold buffers of the final database by what they feed.

===================  =========  =========
Load                 Run 10     Run 13
===================  =========  =========
SRAM inputs          0          9
Port registers       554        537
Scan links           248        274
Other registers      32         83
Logic                608        457
===================  =========  =========

9 Own checks
============

The project's own checks ran on the grade's final database, views and sign-off folder,
first beside the sign-off run and then again within make signoff, which ended with
exit 0. Each bad input failed as it should.

================================  ===================================================
Check                             Result on run 13
================================  ===================================================
Floorplan and keep-out, final     50 of 50 items, keep-out wires and vias included
Floorplan bad inputs              M9 settings, turned ray RAM and keep-out wire fail
SLVT share                        19.1% (10,747 of 56,246 cells); the bad netlist fails
Fanout after cloning              worst 24 sinks; the placed database before cloning
                                  fails (260 registers over, worst 487)
Scan shift                        16 chains shift from 3 random starts; bad lengths,
                                  swapped flops and a changed clock fail
Abstract against the database     41 of 41 items; release 1.0's whole-die abstract
                                  and the edited abstract fail on their items
Hand-off SDC files                30 of 30 items; the bad SDC fails
SRAM clock pin slew               38.57 ps worst at TT against 60 ps (52.92 SS,
                                  31.17 FF); the weak-buffer input fails on its
                                  two pins alone
LANES = 4 simulation, synthesis   pass, and its bad input (a flipped ray) fails
Four-state reset simulation       pass, and its bad input (a flop without reset) fails
================================  ===================================================

10 What bought the slack
========================

The table sets the grade's one setting against run 11, stage by stage. Every figure is
worst setup at the slow corner.

=====================================  ===========  ===========  =========================
Step                                   Run 11 (ps)  Run 13 (ps)  Endpoints below 25 ps
=====================================  ===========  ===========  =========================
Clock tree repair, margin 5 to 20 ps   +3.2         +18.6        42 to 22
Global route, before its repair        -28.0        -12.6        n/a
Global route repair, margin 5 to 20    -0.2         +19.1        85 to 30
Extracted wires at sign-off            n/a          +35.2        n/a
=====================================  ===========  ===========  =========================

The wider margin of the clock tree stage carried 15 ps into the global route, whose
own repair then closed the rest without loss to hold repair. Sign-off's extraction
added 16 ps over the global route's estimate. The ECO stage mended a hold miss of
0.94 ps in the shift mode at FF with 46 buffers and changed no setup path.

11 Not run or open
==================

The 1.0 GHz grade's stages were not run again after the margin became a setting. They
issue the same commands with the 5 ps default, so their results are expected to be
unchanged, but this was not shown. The SDFH resize and the lower cloning limit were
not tried (section 2). The four open items of section 7 stay in signoff/pending while
the bench and the RTL are locked. make GRADE=1100 test ends SIGNOFF PARTIAL with exit 0 and its bench item open, the
1.0 GHz grade's make test still passes 16 of 16 runs, and continuous integration with
both grades' tests passed in 977 s at commit 384244c.
