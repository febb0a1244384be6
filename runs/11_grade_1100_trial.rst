==========================================================
Run 11: the 1.1 GHz grade with the 1.0 GHz flow
==========================================================

1 Purpose
=========

The 1.1 GHz grade builds the release's RTL with clk at 909 ps. Every other limit is
that of the 1.0 GHz grade, and the outline, pins, SRAM places, modes, exceptions and
scan are unchanged. Run 11 takes the flow of release 1.0 as it is, with clk's period
alone set to 909 ps in constraints/func.sdc, from synthesis to global route. It shows
which paths the flow cannot close at that period and what each class of them needs,
before any setting of the grade is chosen.

The run used commit 3de659a on five threads and took 38 minutes to global route. Its
database was timed with make path-classes (scripts/path_classes.tcl), which puts every
setup endpoint below a given slack into a class named by the units of its start and
end, at the slow corner with 5% OCV and global-route parasitics.

2 Synthesis and floorplan
=========================

Synthesis gave the release's netlist byte for byte: 1_synth.v and 1_synth.odb equal
those of run 10, and so do the scan, floorplan and power grid databases. ABC receives
the period (``-D 909``), but its mapping comes out the same, so the faster clock
changes nothing before placement::

   Setting clock period to 909
   1_synth                           28            795 b43398728ce0a0d12853

3 Stage figures
===============

The table compares each stage with run 10 at 1.0 ns. Setup is at the slow corner and
hold at the fast one. Before the clock tree the clocks are ideal and the stages report
a met setup as 0.0. Cells are the standard cells other than taps and tie cells, and
utilization is the design area with the SRAMs over the core.

====================  =============  ===========  =============  ===============  ==============
Stage                 Setup (ps)     TNS (ps)     Hold (ps)      Cells            Utilization
                      run 10 / 11    run 10 / 11  run 10 / 11    run 10 / 11      run 10 / 11
====================  =============  ===========  =============  ===============  ==============
Placement             0.0 / -36.5    0 / -197.6   -12.1 / -11.9  51,486 / 51,984  53.71 / 53.97%
Cloning, repaired     0.0 / -0.6     0 / -0.9     -12.1 / -11.9  51,969 / 52,618  54.89 / 55.24%
Scan stitch           0.0 / -44.4    0 / -180.4   n/a            52,652 / 53,305  56.13 / 56.48%
Clock tree, repaired  +5.3 / +3.2    0 / 0        +5.0 / +5.0    55,028 / 55,681  58.39 / 58.76%
Global route, before  -24.9 / -28.0  n/a          +2.1 / +1.5    n/a              n/a
Global route, after   +4.0 / -0.2    0 / -0.2     +7.6 / +7.7    55,395 / 56,063  58.58 / 58.96%
====================  =============  ===========  =============  ===============  ==============

The repairs at 909 ps worked harder at every stage (cloning: 119 endpoints and 216
buffers, against 15 and none in run 10), but the block ended only 668 cells and 0.4
points of utilization above the release::

   [INFO RSZ-0094] Found 78 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 153 buffers, 7 to split loads.
   [INFO RSZ-0051] Resized 155 instances: 18 up, 0 up match, 0 down, 137 VT
   [INFO RSZ-0032] Inserted 221 hold buffers.
   groute: 893 hold buffers
   worst slack max -0.2
   worst slack min 7.7
   Design area 9364 um^2 59% utilization.

The tree correction took all 9 delay buffers that it tried out and put 5 buffers
before early branches. The clk register spread is 66.7 ps at the slow corner (run 10:
56.4 ps), and the mean latency 314.2 ps. Hold after the tree is +5.0 ps at the fast
corner with the scan inputs' margin in force, with 1,080 hold buffers (run 10: 1,174),
and the global route ends with 1,301 (run 10: 1,442). The stage's own count of 893
leaves out the lanes' hierarchy. The SLVT share is 19.1% (run 10: 19.0%). Global route
has no overflow and 366,846 um of wire (run 10: 365,981 um).

4 Endpoints by class
====================

Timed at 909 ps, run 10's global-route database has 157 endpoints below 0 and a worst
slack of -87.0 ps, and run 11's has one, at -0.2 ps. The margin is thin, however. The
table counts the endpoints below each bound.

==================  ==========  =======  ========  ========  =========
Database, timed at  Worst (ps)  Below 0  Below 25  Below 50  Below 100
==================  ==========  =======  ========  ========  =========
Run 10, 1000 ps     +4.0        0        30        76        174
Run 10, 909 ps      -87.0       157      205       316       653
Run 11, 909 ps      -0.2        1        85        209       450
==================  ==========  =======  ========  ========  =========

The classes of run 11 below 25 ps are given here (make path-classes with PATH_SLACK=25).
Delays are means over the class's endpoints below 25 ps, in ps. Launch is the
clock-to-output of the start register and fanout its load count. Cell delay is split
by Vt, and repeaters are the buffers and inverters on the path. Skew is the capture
clock minus the launch clock, each the mean of its early and late arrival. Next is the
worst slack of the paths that the capture registers launch.

=========================  ====  ====  =====  ======  ====  ====  ====  ====  =========  =====  ====  ====
Class                      < 25  < 50  Worst  Launch  LVT   RVT   SLVT  Wire  Repeaters  Depth  Skew  Next
=========================  ====  ====  =====  ======  ====  ====  ====  ====  =========  =====  ====  ====
Register file, trilinear   4     8     -0.2   81      59    195   460   15    92         21     -5    608
Trilinear                  33    60    +0.6   122     87    196   399   10    50         20     -1    459
Gradient                   6     21    +5.3   158     43    240   374   9     26         18     +13   348
Register file, gradient    9     20    +5.7   94      115   231   359   16    103        18     +6    528
Accumulator swap, ray RAM  20    65    +6.4   112     142   288   154   41    198        10     -26   n/a
Lane, trilinear            13    15    +7.1   82      0     712   11    7     69         14     +2    117
=========================  ====  ====  =====  ======  ====  ====  ====  ====  =========  =====  ====  ====

Below 50 ps come also transfer function to compositor (8, +26.5 ps), trilinear to
gradient (2), opacity to compositor (4), the voxel input port (1, +42.8 ps), voxel
input to brick sequencer (4) and the compositor (1). Run 10's misses at 909 ps on the
voxel input to sequencer paths (-50.6 ps) and the reset flop to voxel_tready
(-48.0 ps) are closed by placement in run 11 (+48.0 and +68.1 ps).

5 Causes and fixes
==================

Wire and skew cost little on every class: wire delay is 7 to 41 ps and skew within
26 ps. The paths are long in logic (14 to 21 stages), and the slow pieces are RVT cells
and the launch flops. Every scan flop is SDFHx1, because the flow keeps repair off
SDF* cells, and its clock-to-output reaches 122 to 158 ps on the trilinear and
gradient registers, which drive up to 23 sinks after cloning.

The table gives what-if swaps on run 11's database for the 209 endpoints below 50 ps,
timed on the global route's wires in scratch sessions that wrote nothing. The path
cells are the combinational cells on those paths that are not SLVT yet.

=======================================  ==========  ====  ====  ==========  =========
Change                                   Worst (ps)  < 25  < 50  SLVT share  Hold (ps)
=======================================  ==========  ====  ====  ==========  =========
None                                     -0.2        85    209   19.1%       +7.7
52 launch flops SDFHx1 to SDFHx2         -0.4        51    156   19.1%       +7.7
586 path cells to SLVT                   +4.6        29    71    20.2%       +1.7
Both                                     +4.6        28    69    20.2%       +1.7
Both, and 196 path flops to SLVT         +8.0        20    60    20.5%       +1.7
1,153 cells to SLVT, paths below 100 ps  +5.9        27    69    21.2%       +1.7
=======================================  ==========  ====  ====  ==========  =========

Vt and drive lift the many paths near the limit, but not the worst ones, whose cells
are mostly SLVT already. The classes and what each needs:

- The trilinear products, and the register file's weights into them, are 58 to 65%
  SLVT. They gain from SLVT on the rest of the cone and from a stronger launch flop,
  and beyond that only from useful skew. The registers that they feed launch paths
  with 350 to 600 ps of slack on average, and each pipeline stage of a lane has a
  clock gate of its own, so a stage's branch can be clocked 20 to 30 ps later with a
  buffer before its gate, as the tree stage already does for early branches. Each
  branch's own outgoing paths must be checked first.
- The gradient has the longest clock-to-output (158 ps at 17 to 18 loads). A launch
  flop of twice the drive, or a clone limit of about 12 sinks on these registers,
  is the direct fix.
- The accumulator swap's path to the ray RAM's write data runs through a select with
  buffers of 45 and 60 loads and ends in an AO21x1 in RVT that drives the SRAM pin
  (138 ps). The SRAM is clocked 40 ps early for hold and has 50 ps of setup. Sizing
  the last mux stage and splitting the select are the fix. The SRAM clock's offset
  stays, since the SRAM inputs need it for hold.
- The lane's shift amount into the trilinear differences is 712 ps of RVT and 11 ps of
  SLVT, so SLVT on this cone is the cheapest fix of all.

Synthesis for delay is not needed, and it would cost area that the frozen outline
lacks: 57% more area for ABC_AREA = 1 on an ASAP7 block of this size (``signoff help
closing``, ASAP7 at 20,000 cells and more), where run 11 used 0.4 points of utilization. SLVT on the cones
needs 600 to 1,200 cells of the 7,200 that the 32% limit leaves, and no area. The hold
that SLVT costs (6 ps at the fast corner) is mended by the stages' hold repair. A
setup margin of 20 to 25 ps in the tree and global-route repairs, in place of 5 ps,
would send the flow's own sizing and Vt swaps to these cones. Both belong in the
grade's own settings.

6 Not run
=========

Detailed route, the ECO stage, fill and sign-off were not run, so the figures rest on
global-route estimates. In run 09 sign-off read 12 ps more setup slack than the global
route (+16.1 against +4.0 ps), but with 85 endpoints within 25 ps that gain is not a
margin to count on. The what-if swaps ignore legality (SDFHx2 is wider than SDFHx1).
The locked bench, run at 0.909 ns through signoff/render_engine_1100.toml, fails one
item, in which acc_in_tready falls after the first edge of a core reset in mid-load by
its own flow control, which the bench reads as an early reset.
