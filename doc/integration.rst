===================================
render_engine: integration notes
===================================

1 Design
========

render_engine is one volume rendering engine of the imaging accelerator, a two-lane
slice-order ray caster hardened as one flat block on ASAP7 at 1.0 GHz. It holds about
56,000 placed cells and four fakeregfile_128x64 SRAMs. Voxel beams from the memory
fabric enter on the west edge, ray accumulators are swapped with the neighbor engine
on the east edge, and the register port, both clocks, both resets and the scan ports
are on the north edge. Its function and registers are given in the block
specification, and what is seen at its ports in the interface description.

The block is released as 1.5 in two speed grades of the same RTL and layout plan: the
1.0 GHz grade and the 1.1 GHz grade, render_engine_1100 (section 12). Release 1.5 lays
both grades out again, with a clk pin one M5 track wide and a new route (section 15),
from release 1.4's RTL, which holds release 1.3's drain interrupt (section 13) and the
mends of section 14. Each grade leaves at least 6 ps of hold at every corner for the
chip's flat timing (section 4). Sections 1 to 11 give the 1.0 GHz grade, whose figures
are those of run 30, the ECO stage and sign-off on run 29's routed database (Run 30: the
ECO stage's own hold buffers, both grades to sign-off). The 1.1 GHz grade's figures are
those of run 29's database (Run 29: release 1.5's layout of both grades, to views and
sign-off), which run 30's ECO stage wrote again byte for byte. Other figures are limits
or name their run. Each grade's whole sign-off run gave SIGNOFF PASS with 30 checks, and
section 11 gives the release runs. Figures that rest on the SRAMs' views are estimates,
because those views are typical only (section 10).

``make views`` writes the hand-off views into build/flow/views from the final database,
and ``make handoff`` copies those that are committed into handoff/. The table lists
them. The GDS, netlist and SPEF are not committed. Their checksums in
render_engine.sha256 identify run 30's files in handoff/ and run 29's in handoff/1100/,
and ``make views`` writes them again from the final database.

===============================  ========================================  ========
File                             Content                                   handoff/
===============================  ========================================  ========
render_engine.lef                abstract, with pins and obstructions      yes
render_engine_slow.lib           timing model at SS, 0.63 V, 100 C         yes
render_engine_typical.lib        timing model at TT, 0.70 V, 25 C          yes
render_engine_fast.lib           timing model at FF, 0.77 V, 0 C           yes
render_engine_func_slow.sdc      functional mode constraints at SS         yes
render_engine_func_typical.sdc   functional mode constraints at TT         yes
render_engine_func_fast.sdc      functional mode constraints at FF         yes
render_engine_shift_slow.sdc     scan shift mode constraints at SS         yes
render_engine_shift_typical.sdc  scan shift mode constraints at TT         yes
render_engine_shift_fast.sdc     scan shift mode constraints at FF         yes
render_engine.chains             scan chain file (section 6.2)             yes
render_engine_clones.tsv         cloned registers, with fanout and slack   yes
render_engine.sha256             checksums of the GDS, netlist and SPEF    yes
render_engine.gds                layout, with fill                         no
render_engine.v                  netlist without taps and fill             no
render_engine.spef               extracted parasitics                      no
===============================  ========================================  ========

Each SDC holds only commands of the SDC standard and stands alone. Its port budgets
count from the clock pin of the register whose arrival is nearest the mean at that
corner, so each mode has a file for each corner. With release 1.4's files in place of
the project's SDC, sign-off's slack check gave all 42 slack items of each grade's
sign-off run unchanged, setup and hold in both modes at every corner (``make
check-delivered-sdc``: the 1.0 GHz grade in runs 26 and 27, the 1.1 GHz grade in run
28). With release 1.5's files it gave all 42 items unchanged in the 1.0 GHz grade (run
31), and on the views of the 1.1 GHz grade's clean-checkout run 32, which are not
those of handoff/1100/ (section 11). The cloning table
gives each of the 240 cloned registers with its clone count (493 clones in all), its
data sinks before cloning and the most that it or a clone drives after, and its
slow-corner setup slack on placement parasitics before and after cloning.

2 Outline and pins
==================

2.1 Outline
-----------

The die is a rectangle of 163.728 x 103.950 um (17,019.53 um2), with its origin at the
southwest corner. The core of 159.408 x 99.630 um lies 2.160 um inside every edge, and
the margin holds the pins. The outline is frozen with the RTL (the block specification,
section 12.3).

2.2 Pin map
-----------

Every signal pin is on the west, north or east edge, and the south edge has none. Pins
on the west and east edges are on the horizontal layers M4 and M6, and pins on the
north edge on the vertical layer M5. Pins on one layer stand at least 0.192 um apart,
centre to centre. The table gives each interface's pins, with their centres in um along
the edge from the die's southwest corner (scripts/pin_map.tcl on run 30's final
database).

==================  ====  =====  ======  =======  =======
Interface           Pins  Edge   Layers  From     To
==================  ====  =====  ======  =======  =======
voxel stream        67    west   M4       47.196   59.868
scan inputs         16    north  M5       45.852   48.732
scan controls       2     north  M5       48.924   49.116
register port       76    north  M5       76.380   92.508
core clock          1     north  M5       81.852   81.852
register clock      1     north  M5       91.932   91.932
resets              2     north  M5       92.124   92.316
scan outputs        16    north  M5      114.780  117.660
accumulators out    132   east   M4, M6   38.032   61.264
accumulators in     131   east   M4       61.404   86.364
==================  ====  =====  ======  =======  =======

The voxel pins lie in the gap between the two slice RAMs at the middle of the west
edge. The accumulator pins lie above the keep-out, acc_out south of acc_in. clk enters
on the M5 track nearest the middle of the north edge, on a pin one track wide, 0.024 x
0.480 um, that ends on the die's boundary (81.840 to 81.864 um by 103.470 to 103.950
um); the kit's rule M5.W.3 forbids a width of an even multiple of M5's minimum. A
micron of the edge centred on clk takes no other pin, so its neighbours cfg_addr[2]
and cfg_wdata[19] clear its edges by 0.648 um each. The other pins are 0.084 x 0.024 um on M4,
0.069 x 0.032 um on M6 and 0.024 x 0.084 um on M5. The pin order inside an interface
is the pin placer's and follows the logic behind it, so the chip must take it from the
abstract.

3 Interfaces and budgets
========================

Every port budget counts from the mean clock arrival at the block's own registers,
not from its clock pins, so the block's clock latency (section 4) lies outside the
budget. The chip meets a budget when its registers at that interface are clocked at
the block's mean arrival, one block latency after the clock reaches the block's pin.
The timing models give every arc from the clk or reg_clk pin with the tree inside, so a
chip timed on them accounts for the latency by itself. Minimum input and output delays
are zero, so the chip's registers at an interface must be clocked within their own skew
of that arrival. The table gives each interface's budget in the functional mode, which
is the share of the period that lies outside the block.

=================  ========  ===========  ============  ==========================================
Interface          Clock     Input delay  Output delay  Assumes
=================  ========  ===========  ============  ==========================================
voxel stream       clk       550 ps       550 ps        memory fabric far away on the west
accumulators       clk       400 ps       400 ps        neighbor engine abutting on the east
register port      reg_clk   4.0 ns       4.0 ns        host on its own 100 MHz clock
scan chains 0-14   clk       500 ps       500 ps        idle in function, half a period
scan chain 15      reg_clk   5.0 ns       5.0 ns        idle in function, half a period
=================  ========  ===========  ============  ==========================================

Inside the block, every voxel and accumulator data input lands in a register, and every
output leaves one, so the block keeps 450 ps of the voxel stream's period and 600 ps of
the accumulators', less the clock uncertainty, for the pin, its buffer and the wire.
The handshake inputs voxel_tvalid, voxel_tlast, acc_in_tvalid, acc_in_tlast and
acc_out_tready also pass a few gates before their flops (the interface description,
section 1). The register port is a four-phase handshake whose request and acknowledge
cross between reg_clk and clk through two-stage synchronizers, with address and data
held by the handshake (the block specification, section 7). rst_n and reg_rst_n may be
asserted at any time. In function every path from them is bounded to 250 ps without
regard to clock latency, which takes in the path through each reset synchronizer's
clear to the first retiming flop with that flop's setup time (the block
specification, section 8.1), and has no hold relation to either clock. A timer follows
that path only with preset and clear arcs enabled (OpenSTA:
sta_preset_clear_arcs_enabled), which the delivered SDCs cannot set, so the chip sets
it. In scan shift every path from the resets is bounded to 1.0 ns, every scan port has
half of the 10 ns period, and the stream and register ports keep their functional
budgets.

The budgets assume a BUFx2_ASAP7_75t_L driving every input, 5 fF on every accumulator
output and 10 fF on every other output. Every switching port has a buffer of its own
next to its pin. At the port registers the clock arrives within 28.6 ps of the mean at
SS, 24.2 ps at TT and 21.9 ps at FF on clk, and within 7.2 ps on reg_clk, against
sign-off's 50 ps and 500 ps (the clocks check of run 30's sign-off run, 447 port
registers on clk and 79 on reg_clk).

4 Clocks
========

clk and reg_clk are asynchronous to each other, and no path between them is timed
other than by a bounded delay. The table gives both clocks in both modes.

=========  ==========  ==========  ========================  ========================
Clock      Function    Shift       Uncertainty, function     Uncertainty, shift
=========  ==========  ==========  ========================  ========================
clk        1.0 GHz     100 MHz     30 ps setup, 8 ps hold    300 ps setup, 10 ps hold
reg_clk    100 MHz     100 MHz     300 ps setup, 10 ps hold  300 ps setup, 10 ps hold
=========  ==========  ==========  ========================  ========================

Sign-off measures hold over the uncertainties of this table: 8 ps on clk in func, and 10
ps on reg_clk and in shift. Over them, both grades' views of release 1.5 leave a worst
hold slack of at least 7.0 ps at SS, TT and FF in both modes, port paths included. In
the 1.0 GHz grade (handoff/, run 30) it is +7.01 ps in shift and +8.58 ps in func, and
in the 1.1 GHz grade (handoff/1100/, run 29's database) +7.02 ps in shift and +9.02 ps
in func, all at FF. The ECO stage repairs to 7 ps by its own reading of the extracted
wires, and puts a hold buffer of its own in front of each endpoint under that target
that its repair passes over. In both grades sign-off's worst hold, in shift at FF,
equals the stage's last reading, 7.01 ps at 1.0 GHz and 7.02 ps at 1.1 GHz. On this kit
a chip's flat timing has read a block's inner hold 4 to 6 ps worse than the block alone
(the sign-off tool's notes on closing), which that margin covers if the chip times the
block with at least the same hold uncertainty. A chip with less uncertainty gains the
difference, and one with more loses it.

clk feeds a balanced tree of BUFx12 leaves, with clock gates (ICG) ahead of most
register banks, and reg_clk a small tree of its own. Both are routed preferably on M4
to M7, and the detailed router takes 11,279 um of the 26,662 um of clock wire down to
M2 and M3 near the pins (the routed segments of the clock nets in run 30's final DEF).
The table gives each clock's latency, the mean arrival at its registers' clock pins,
with the earliest and the latest register and the skew between them, in ps, at each
corner of run 30's sign-off run (scripts/clock_figures.sh on its timing listings). The
figures are the same in both modes.

=======  ======  =======  ========  =======  ======  =========
Clock    Corner  Latency  Earliest  Latest   Skew    Registers
=======  ======  =======  ========  =======  ======  =========
clk      SS        307.9     284.0    337.4    53.4       8269
clk      TT        225.2     208.3    249.4    41.2       8269
clk      FF        178.3     165.1    200.2    35.1       8269
reg_clk  SS        138.0     130.3    141.6    11.3         90
reg_clk  TT        100.4      96.3    102.7     6.4         90
reg_clk  FF         79.2      76.9     80.8     3.8         90
=======  ======  =======  ========  =======  ======  =========

The SRAMs are clocked early on purpose, so that their inputs gain margin against the
macro's 50 ps hold time. Each takes a buffer of its own in front of its pin edge, fed
from the ungated clk tree. The table gives how far the clock at each SRAM's read and
write clock pins (rclk, wclk) lies before the mean of the clk registers, in ps, at SS
and FF. It was read by scripts/sram_clock.tcl on the sign-off run's final database,
parasitics and functional constraints, with each arrival taken as the mean of its
early and late value as sign-off takes it, and the same session gives the register
figures of the table above.

================  ========  ========  ========  ========
SRAM              rclk, SS  wclk, SS  rclk, FF  wclk, FF
================  ========  ========  ========  ========
lane 0 ray RAM        37.1      37.2      21.4      21.6
lane 0 slice RAM      45.3      46.2      25.9      26.7
lane 1 ray RAM        24.8      24.9      11.1      11.2
lane 1 slice RAM      29.8      29.7      16.2      16.1
================  ========  ========  ========  ========

The clock tree stage's own measure gives 17.9 to 46.5 ps at SS, because it compares a
late arrival with the mean (Run 09: closure of the frozen two-lane block, section 4.3).
In the sign-off run's clocks check, clock-pin slew at TT is at most 30.8 ps at the 8,359
register clock pins, against sign-off's limit of 60 ps. Sign-off's check leaves out the
eight SRAM clock pins, and ``make check-sram-clock`` holds them to the same 60 ps at TT
(scripts/check_sram_clock.tcl, each corner in a session of its own on the sign-off
run's final database, parasitics and functional constraints). The table gives their
slew, the worse of rise and fall, in ps, on run 30's sign-off run. The slow and
fast corners are figures without a limit.

================  ========  ========  ========  ========  ========  ========
SRAM              rclk, TT  wclk, TT  rclk, SS  wclk, SS  rclk, FF  wclk, FF
================  ========  ========  ========  ========  ========  ========
lane 0 ray RAM       34.05     33.99     48.36     48.32     26.65     26.57
lane 0 slice RAM     35.61     34.98     49.82     49.37     28.38     27.59
lane 1 ray RAM       34.45     34.39     48.81     48.77     27.07     26.99
lane 1 slice RAM     34.94     34.97     49.31     49.34     27.61     27.66
================  ========  ========  ========  ========  ========  ========

5 Resets
========

rst_n resets the clk domain and reg_rst_n the reg_clk domain, both active low. Each
is asserted asynchronously into a two-stage reset synchronizer, followed by two
retiming flops of the same clock, and the domain leaves reset at the fourth edge after
the release. A core reset also enters the reg_clk domain through a synchronizer of its
own. The table lists the reset synchronizers and the synchronizers of the register
port, each of two stages.

=================================  ==================  ========  ================================
Instance                           Takes               Clock     Gives
=================================  ==================  ========  ================================
u_core_reset                       rst_n               clk       core_reset_n, after two
                                                                 retiming flops
u_reg_reset                        reg_rst_n           reg_clk   reg_reset_n, after two
                                                                 retiming flops
u_core_reset_reg                   rst_n               reg_clk   core_reset_reg_n, after two
                                                                 retiming flops
u_config_port/u_request_sync       request, reg_clk    clk       the start of an access
u_config_port/u_front_end_sync     core_reset_reg_n,   clk       no access until the front
                                   reg_clk                       end has been through a core
                                                                 reset
u_config_port/u_acknowledge_sync   acknowledge, clk    reg_clk   cfg_ack
u_config_port/u_irq_sync           interrupt, clk      reg_clk   cfg_irq
=================================  ==================  ========  ================================

Each reset must be held for at least three edges of its clock with the clock running.
At power-up the port outputs are undefined until the second edge of their clock with
the reset asserted, because the retiming flops have no asynchronous clear (the block
specification, section 8.1). No port accepts a transfer while the logic behind it is
in reset. What each reset does alone is given in the block specification, sections 8.2
and 8.3. The eight synchronizer stages and the six reset synchronizer stages are plain
flops and are in no scan chain. In test_mode the reset synchronizers are bypassed, so
that the tester drives the resets directly.

6 Scan
======

6.1 Chains
----------

The block has full scan with 16 chains. scan_in[i] starts chain i and scan_out[i] ends
it. Chains 0 to 14 hold the flops of clk and chain 15 those of reg_clk, so no chain
crosses a clock. Every scan flop is an SDFHx1, whose only output is QN, so every flop
inverts the shifted bit, and a chain of odd length shows the complement of its input at
scan_out. The table gives the chains of run 30, 8,345 flops in all, from its chain file
(section 6.2).

==========================  =======  ======  ================================
Chains                      Clock    Length  scan_out against scan_in
==========================  =======  ======  ================================
1-6 and 8-14                clk      551     inverted
0 and 7                     clk      550     true
15                          reg_clk  82      true
==========================  =======  ======  ================================

The chains shift with scan_en and test_mode at 1 and both clocks at 100 MHz. scan_en is
also the test enable of every clock gate, so every gated bank sees each edge. The
shift SDCs hold the scan flops' SE pins at 1 and leave scan_en free, because with a
test enable held at 1 the kit's clock gate passes no edge in OpenSTA. scan_en reaches
the clock gates' test enables by a tree of its own, bounded to 1.0 ns without regard to
clock latency, and the flops' SE pins through a buffer (scan_en_flops_buffer).
``make check-shift-sdc`` times each delivered shift SDC in plain OpenSTA on the final
netlist and fails unless every scan flop is clocked and every SI pin and scan_out port
is timed. The
resets are held steady while the chains shift, and released in the shift simulation.
scan_en and test_mode are 0 in function. ``make scan-shift`` simulates the netlist of the
final database with both clocks in phase and checks every chain's length and inversion
and every flop's position and parity against the chain file, and traces every flop's
clock pin to its chain's clock port. On run 30's database all 16 chains passed from
three random starts, and every flop was in its place.

6.2 Chain file
--------------

The chain file is build/flow/views/render_engine.chains, committed as
handoff/render_engine.chains. ``make scan-chains`` writes it with
scripts/scan_chains.tcl, which traces every chain in the final database from
scan_in[i] through each flop's SI and QN, and through the buffers on the links, to
scan_out[i], and each flop's clock pin back through the tree and the clock gates to
its port. The file says that it is generated and by which script.

The file is plain text with one record a line and fields separated by spaces. A line
that starts with # is a comment, and blank lines separate the chains. The header gives
design, chains, flops and the shift condition. Each chain is a block that starts with
chain and ends with end. The table gives the records.

=========  =======================================  ==================================
Record     Fields                                   Example
=========  =======================================  ==================================
design     block name                               design render_engine
chains     number of chains                         chains 16
flops      number of scan flops in all chains       flops 8345
shift      ports and values that shift              shift scan_en 1 test_mode 1
chain      chain index                              chain 1
clock      clock port of every flop of the chain    clock clk
scan_in    input port                               scan_in scan_in[1]
scan_out   output port                              scan_out scan_out[1]
length     number of flops                          length 551
inversion  1 when scan_out shows the complement     inversion 1
           of the bit scanned in length cycles
           earlier, else 0
flop       position, cell, QN, parity, instance     see below
end        chain index                              end 1
=========  =======================================  ==================================

The flop records of a chain follow its header in shift order, position 0 next to
scan_in. The cell is the library cell (SDFHx1_ASAP7_75t_L). QN is inverted for every
SDFH cell, since its QN is the complement of the bit that it captured from SI. The
parity is the number of inversions, modulo 2, from scan_in to the flop's QN, so that QN
holds the bit scanned in position + 1 cycles earlier, inverted when the parity is 1.
The instance is the name in the netlist, without the escape that Verilog needs, for
example g_lane[1].u_lane/u_trilinear/s4_weight_v[6]$_DFF_P__clone0 (the DEF writes
the brackets with a backslash).

7 Power
=======

The block has one supply, VDD, and its ground, VSS. Its pins are the grid's straps on M8
and M9, 1.6 um wide at a pitch of 10.8 um for each net, and the chip connects to the M9
straps. The table gives the straps by their centres from the die's southwest corner, as
the abstract gives them.

=====  =====  ==========  ======  =================  ======================
Net    Layer  Direction   Straps  Centres (um)       Extent (um)
=====  =====  ==========  ======  =================  ======================
VDD    M8     horizontal  9       y 9.56 to 95.96    x 2.160 to 161.568
VSS    M8     horizontal  10      y 4.16 to 101.36   x 2.160 to 161.568
VDD    M9     vertical    15      x 9.56 to 160.76   y 2.151 to 101.799
VSS    M9     vertical    15      x 4.16 to 155.36   y 2.151 to 102.160
=====  =====  ==========  ======  =================  ======================

The grid is built by flow/pdn.tcl. The table gives its layers.

=====  ===========  =========  ==========================================
Layer  Width        Pitch      Use
=====  ===========  =========  ==========================================
M1     0.018 um     0.54 um    rails on the cell rows
M2     0.018 um     0.54 um    rails over the M1 rails
M5     0.120 um     5.4 um     straps, and straps at 2.16 um over each SRAM
M6     0.288 um     5.4 um     straps
M7     0.544 um     10.8 um    sparse straps that join M6 to M8
M8     1.600 um     10.8 um    straps and pins
M9     1.600 um     10.8 um    straps and pins
=====  ===========  =========  ==========================================

Sign-off fed VDD and VSS as ideal supplies over their 15 M9 pins each. The static drop
inside the block was then at most 1.01% (7.1 mV, on VSS at lane 1's slice RAM), an
estimate, since it rests on the SRAMs' assumed power. The figure holds when the chip
connects every M9 strap, and the chip's own drop to those straps adds to the block's
within the specification's limit of 3% per rail. On the 64-cube workload at TT the
block draws 52.0 mW, of which 30.1 mW is the SRAMs' estimate.

8 Keep-out
==========

The chip's thermal monitor takes a keep-out of 20 x 20 um at the southeast corner of
the die, from x = 143.728 to 163.728 um and y = 0 to 20.000 um. The block places no cell
there and draws nothing there on M1 to M4 or on the cuts between them. Its rows and its
M1 and M2 rails end at x = 143.694 um beside the keep-out and begin at y = 20.241 um
above it. The block's grid straps on M5 to M9 cross the keep-out, and eight signal nets
cross its west part, each entering on M6 from the west by at most 2.49 um and leaving
on M5 through the north side from at most 9.74 um deep (scripts/keepout_wires.py and
the wires' coordinates in run 30's final DEF).

The abstract of release 1.0.1 leaves the keep-out open on M1 to M4 and on the cell and
implant layers, and obstructs the layers that the block draws there. flow/views.tcl
finds those layers on the final database (flow/keepout_layers.tcl) and cuts the
obstruction of every other layer round the keep-out. The table gives the abstract's
obstruction inside the keep-out by layer. ``make check-lef`` holds the abstract to it
and rejects release 1.0's abstract, which obstructed every layer over the whole die.

=========================  ============  ===============================================
Layer                      Abstract      What the block draws in the keep-out
=========================  ============  ===============================================
Vt implants (LVT, RVT,     open          nothing, no cell
SLVT, N and P)
M1 to M4                   open          nothing
M5                         obstructed    3 VDD and 3 VSS straps, 8 signal wires
M6                         obstructed    4 VDD and 4 VSS straps, 8 signal wires
M7                         obstructed    2 VDD and 2 VSS straps
M8                         obstructed    2 VDD and 2 VSS straps, supply pins
M9                         obstructed    2 VDD and 2 VSS straps, supply pins
=========================  ============  ===============================================

The abstract writer puts no cut layer into the abstract, so V1 to V8 carry no
obstruction anywhere, and M5 to M9 cover the block's vias above M4.

8.1 Placing the monitor
-----------------------

The kit's technology LEF defines no OVERLAP layer (its definition is commented out), so
the abstract cannot give the block a notched outline. An OVERLAP polygon in the
abstract is read with "undefined layer (OVERLAP)" and dropped. The chip's tools
therefore take the block's whole SIZE box as occupied, and the chip must place the
monitor inside that box by its own floorplan:

- The monitor is placed FIXED in the keep-out, and the chip checks its box against the
  keep-out's coordinates above.
- The chip leaves no rows in the keep-out. Rows cut round the block's box (cut_rows)
  leave none there, and check_placement then accepts the fixed monitor. With rows left
  in the keep-out, check_placement reports the monitor as overlapping the block
  (DPL-0005), and detailed placement moves a monitor that is not fixed out of the box.
- A halo that the chip gives the block must leave the keep-out free.

check_placement does not compare the monitor with the block's obstructions, so its pass
is no proof that the monitor lies inside the keep-out. This was tried in a small top
with a DECAPx10 in place of the monitor; routing into the keep-out was not tried.

8.2 Wiring and supply
---------------------

The monitor's own wiring uses M1 to M4. It reaches the keep-out from the south and east
die edges, which are the keep-out's only open sides: along its west and north sides the
block obstructs M1 to M4, and the block's lowest east pin is at y = 38.016 um. M5 to M9
are obstructed over the whole keep-out, so no via from the monitor can reach the
block's straps there. The monitor's supply therefore comes from the chip's own wiring
on M1 to M4 through the south or east edge.

9 Routing layers
================

The block uses M1 for its cells and rails only, M2 to M7 for signals and M4 to M7 for
clocks. M8 and M9 carry power only. The table gives run 30's signal wire on each layer,
272,821 um in all, from the routing check of its sign-off run.

=====  ===========  =====================================
Layer  Wire (um)    Use
=====  ===========  =====================================
M2     59,751       signals, clock pins
M3     96,108       signals, clock pins
M4     78,423       signals, clocks
M5     27,619       signals, clocks
M6     10,189       signals, clocks
M7     730          signals, clocks
=====  ===========  =====================================

The abstract obstructs M1 to M9 over the whole block apart from the keep-out, where M1
to M4 are open (section 8). The chip routes over the block on no layer, and reaches
its pins from outside the edge.

10 Figures and estimates
========================

The table gives the main figures of run 30's sign-off run, from its report, and the hold
buffers by what they feed (scripts/hold_buffers.tcl on its final database). The SRAMs'
views are typical only, so their arcs are derated by 10% instead of 5%, and every
figure that rests on the macros (power, IR drop and the paths through the macros) is
an estimate. At TT and FF the worst functional setup slack is that of the reset bound
of section 3 (rst_n to the core reset's retiming flop in the reg_clk domain).

==========================  ================================================
Figure                      Run 30 (views of release 1.5)
==========================  ================================================
Verdict                     SIGNOFF PASS, 30 checks
Setup slack, function       +20.7 ps at SS, +128.2 ps at TT, +155.7 ps at FF
Setup slack, shift          +687.1 ps at SS, +769.1 ps at TT, +814.0 ps at FF
Hold slack, function        +20.5 ps at SS, +15.4 ps at TT, +8.6 ps at FF
Hold slack, shift           +18.5 ps at SS, +13.4 ps at TT, +7.0 ps at FF
Cells placed                55,512
Hold buffers                1,897: SRAM inputs 10, port registers 582, scan
                            links 308, other registers 25, logic 972
Utilization                 57.8%
Static IR drop              1.01% (estimate)
Power, 64-cube workload     52.0 mW at TT, of which 30.1 mW in the SRAMs
                            (estimate)
Wire                        272,821 um
==========================  ================================================

11 Status and open items
========================

Release 1.5 is built from commit ccb81d8. Run 29 laid out both grades, and run 30 ran
the ECO stage of commit 4b37167 on their routed databases. In the 1.0 GHz grade ``make
signoff`` on run 30's database gave SIGNOFF PASS with 30 checks. In the 1.1 GHz grade
the stage wrote run 29's database again byte for byte, and ``make signoff`` on that
database gave SIGNOFF PASS with 30 checks. The project's own checks then passed on
each grade's final database, among them the floorplan and keep-out check (50 of 50
items), the abstract against the database (41 of 41), the delivered SDCs in standard
commands (30 of 30), the shift SDCs in plain OpenSTA (all 8,345 scan flops clocked),
the reset path (at worst +74.7 ps at 1.0 GHz and +70.1 ps at 1.1 GHz against 250
ps), the register port bench, the scan shift of all 16 chains, the SLVT share (19.1% at
1.0 GHz and 19.2% at 1.1 GHz), the fanout after cloning (at most 24 sinks), the SRAM
clock pins (16 of 16) and the design rules over the whole die (25 of 25 items).
From a clean checkout of commit ccb81d8, run 31 repeated the 1.0 GHz grade's databases
and views and gave SIGNOFF PASS with 31 checks in make signoff and in ``signoff run
--release``, with every own check passing. Run 32 routed the 1.1 GHz grade differently
from run 29 on the same inputs, because the global router's result depends on the
process environment, and gave SIGNOFF FAIL on that layout: its views differ from
handoff/1100/, and its hold reads 5.998 ps in shift at FF against the goal of 6 ps. So
release 1.5 is signed off for the 1.0 GHz grade, and the 1.1 GHz grade's last
signed-off release stays 1.4 (commit 7b488c0), whose clean-checkout runs 27 and 28
gave SIGNOFF PASS in both grades. The runs of earlier releases are given in the release notes.

The items below stand open, as far as known.

- The 1.1 GHz grade of release 1.5 is not signed off from a clean checkout (run 32),
  and ``make check-delivered-sdc`` has not run on the views of handoff/1100/.
- Hold at FF is at least +7.0 ps in both grades' views of release 1.5 (section 4). No
  chip has timed the block flat with its own netlist and parasitics. The 4 to 6 ps by
  which a top's flat timing has read a block's inner hold worse on this kit is the
  sign-off tool's figure (its notes on closing), not one measured on this block.
- Sign-off's drc judges 38 of the die's 187 windows of 10 um. ``make check-die-rules``
  covers the whole die only for rule W.3 on M4 to M7 and the edge-length spacing rules
  of M1 to M3, M8 and M9, and the flow's whole deck has not been run over the whole die
  on release 1.5's layout.
- The port outputs are undefined at power-up until the second edge of their clock with
  the reset asserted (section 5).
- Every figure that rests on the SRAMs (power, IR drop and the paths through the
  macros) is an estimate, because their views are typical only. Sign-off's 30.1 mW for
  the SRAMs is the macro Liberty's own power (22.1 mW for the four) plus the 2 mW that
  sign-off adds to each instance. On the specification's assumption of 2 mW for each
  SRAM the block draws about 29.9 mW.
- The ECO stage mends slew by a faster flavour of the driver, which changes no wire. In
  release 1.5 it swapped three drivers in the 1.0 GHz grade and none in the 1.1 GHz
  grade (the ECO stage's log of run 30). Its buffering path routed clean on run
  10's database with 12 new cells and passed routing, DRC, LVS, electrical and slack
  (Run 12: the ECO stage's buffering path on run 10's database), but has had no whole
  sign-off run.
- The kit has no OVERLAP layer, so the abstract cannot give the block a notched
  outline, and the chip places the thermal monitor inside the block's box by its own
  floorplan (section 8.1).
- The scan shift simulation runs both clocks in phase, so each flop's clock is checked
  by tracing its clock pin back to its port in the database, not by simulation.

12 The 1.1 GHz grade
====================

render_engine_1100 is a second speed grade of the block for the accelerator's faster
bin: the same RTL, outline, pins, SRAM places, supply grid, modes, scan chains and
exceptions, with clk at 909 ps (1.1 GHz) and every other limit of the 1.0 GHz grade. Its
views are in handoff/1100/ under the same file names, and its cell is named
render_engine as well, so a chip takes one grade or the other, never both. ``make
GRADE=1100 views`` writes them into build/1100/flow/views. Its one flow setting of its
own is a setup repair margin of 20 ps in the clock tree and global route stages, where
the 1.0 GHz grade repairs to 5 ps, and its synthesized netlist is the 1.0 GHz grade's
byte for byte. The figures in this section are those of run 29's database, from the
report of its ``make GRADE=1100 signoff`` (build/1100/signoff/report.json) and the
scripts of sections 2 to 10 on that database and sign-off folder.

The pin map (section 2), the abstract (sections 7 and 8), the scan chains' lengths and
inversions (section 6.1) and the layers (section 9) are the same as the 1.0 GHz
grade's, because the floorplan, pin placement and chain order read no timing. In this
grade seven signal nets cross the keep-out's west part on M5 and M6, entering on M6
from the west by at most 1.77 um and leaving on M5 through the north side from at most
3.73 um deep, where the abstract obstructs both layers. The port budgets of
section 3 are absolute times and stay as they are, so the block keeps 359 ps of the
voxel stream's 909 ps period and 509 ps of the accumulators', less the clock
uncertainty. At the port registers the clock arrives within 23.5 ps of the mean at SS,
15.8 ps at TT and 12.3 ps at FF on clk, against sign-off's 45.45 ps at this period,
and within 7.6 ps on reg_clk (447 and 79 port registers). The table gives the clock
latencies as section 4 does.

=======  ======  =======  ========  =======  ======  =========
Clock    Corner  Latency  Earliest  Latest   Skew    Registers
=======  ======  =======  ========  =======  ======  =========
clk      SS        301.1     268.7    331.1    62.4       8269
clk      TT        220.0     195.7    242.7    47.0       8269
clk      FF        174.1     154.6    194.7    40.1       8269
reg_clk  SS        137.8     129.7    141.5    11.7         90
reg_clk  TT        100.4      95.9    102.8     6.9         90
reg_clk  FF         79.2      76.6     81.0     4.4         90
=======  ======  =======  ========  =======  ======  =========

The SRAMs' clock pins lie 32.6 to 56.3 ps before the mean of the clk registers at SS and
19.5 to 31.7 ps at FF, lane 1's slice RAM being the latest and lane 1's ray RAM the
earliest. Their slew is at most 36.41 ps at TT against 60 ps (50.46 ps at SS, 29.15 ps
at FF), at lane 0's slice RAM (scripts/sram_clock.tcl and ``make check-sram-clock`` as
in section 4). The table gives the grade's main figures from the sign-off report, with
the hold buffers as in section 10. At TT and FF the worst functional setup is the reset
bound's path from rst_n to the core reset's first retiming flop.

=========================  =======================================================
Figure                     Run 29's database (views of release 1.5)
=========================  =======================================================
Verdict                    SIGNOFF PASS, 30 checks
Setup slack, function      +34.1 ps at SS, +124.5 ps at TT, +152.6 ps at FF
Setup slack, shift         +697.7 ps at SS, +777.4 ps at TT, +822.6 ps at FF
Hold slack, function       +25.7 ps at SS, +15.6 ps at TT, +9.0 ps at FF
Hold slack, shift          +23.7 ps at SS, +13.6 ps at TT, +7.0 ps at FF
Cells placed               56,158
Utilization                58.2%
Hold buffers               1,760: SRAM inputs 0, port registers 521, scan links
                           315, other registers 163, logic 761
Static IR drop             1.09% (estimate)
Power, 64-cube workload    56.2 mW at TT, of which 32.2 mW in the SRAMs (estimate)
Wire                       274,487 um
=========================  =======================================================

13 Drain interrupt
==================

Release 1.3 added a drain interrupt, which releases 1.4 and 1.5 keep in their RTL.
STATUS bit 10 (drained, W1C) is set at every drain that is counted in BRICK_COUNT, and
IRQ_ENABLE bit 3 makes it a cause of cfg_irq (the block specification, section 6.2).
Before release 1.3 both bits read zero, and a write of 1 to IRQ_ENABLE bit 3 was
ignored. Software that writes all ones to IRQ_ENABLE therefore gets the new source, and
cfg_irq then stays high from the first counted drain until STATUS.drained is cleared or
the enable is written to 0. Release 1.3 made the change as an ECO on each grade's
release 1.2 database, and its views stay in handoff/drain_irq/ and
handoff/1100/drain_irq/. The table gives the folder of each release and grade.

=========================  =========  =======
Folder                     Grade      Release
=========================  =========  =======
handoff/                   1.0 GHz    1.5
handoff/1100/              1.1 GHz    1.5 (1)
handoff/drain_irq/         1.0 GHz    1.3
handoff/1100/drain_irq/    1.1 GHz    1.3
=========================  =========  =======

(1) Release 1.5's 1.1 GHz views are not signed off from a clean checkout (section 11),
and that grade's release 1.4 views are at commit 7b488c0.

14 Release 1.4
==============

Release 1.4 mends four faults of release 1.3, findings P1 to P4 of the design review,
and lays the block out again from RTL that holds the drain interrupt. Its ports,
registers, pins, outline, abstract, budgets, latency and throughput are release 1.3's.
Its clock tree, chains, cloning table and timing models were new, and its figures are
given in the release notes (section 2.3). For the chip it changes three things.

- A read acknowledged at reg_clk edge 1 of a core reset carries the data read before
  the reset, where release 1.3 gave 0, and a request raised just before a short core
  reset is served once, where release 1.3 could perform it twice (the block
  specification, section 8.2).
- The functional SDCs bound every path from rst_n and reg_rst_n to 250 ps, where
  release 1.3's bound them to 1.0 ns, and the chip enables the timer's preset and
  clear arcs to follow them (section 3).
- The shift SDCs hold the scan flops' SE pins at 1 and leave scan_en free, bounded to
  1.0 ns to the clock gates' test enables. Release 1.3's shift SDCs hold scan_en at 1,
  so a chip that times the block in shift with them in plain OpenSTA clocks only the
  ungated registers, 295 of 8,397 flops (section 6.1). With release 1.4's shift SDCs
  plain OpenSTA clocks all 8,345 scan flops and times every SI pin and scan_out port
  in both grades (``make check-shift-sdc``, run 26).

15 Release 1.5
==============

Release 1.5 mends three faults of release 1.4's layout against the kit's design rule
manual, findings D1 to D3 of the design review, and lays both grades out again from
release 1.4's RTL. Its ports, registers, outline, budgets, latency and throughput are
release 1.4's, as are its scan chains' number, lengths and inversions and the structure
of its SDCs, so nothing changes at the ports or in the registers. Its layout, clock
tree, flop order in the chains, cloning slacks and timing models are new, with the
figures of sections 1 to 12. For the chip it changes the following.

- The clk pin is one M5 track wide, 0.024 x 0.480 um on the track at x = 81.852 um,
  where release 1.4's was 0.048 um wide (section 2.2). This rectangle is the only
  change in the abstract.
- The timing models, the SDCs' reference registers and the chain file are those of the
  new layout, so the chip takes all three from this release's views.
- Inside the block, the router keeps clear of the supply grid's M3 via pads and holds
  its vias onto M1 pins inside the pins, and the ECO stage adds a hold buffer of its
  own (hold_load<N>) in front of each endpoint that its repair passes over (section 4).
  Neither is seen at the block's boundary.
