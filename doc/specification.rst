==========================================
render_engine: block specification
==========================================

1 Design
========

render_engine is one volume rendering engine of the imaging accelerator. It is a
slice-order ray caster with two parallel lanes (LANES = 2), hardened as one flat block
on ASAP7 at 1.0 GHz, with about 52,000 standard cells and four fakeregfile_128x64
SRAMs, a slice RAM and a ray RAM in each lane. Voxel beams arrive from the memory
fabric on the west edge. The engine samples a brick of rays slice by slice along the
principal axis, classifies and shades every sample, and composites it front to back
into the brick's ray accumulators. At brick changes the accumulators are swapped over
two 128-bit streams on the east edge, with the neighbor engine and with the display
block's warp. A four-phase register port on its own clock sets the view and queues
brick descriptors.

The RTL is parameterized by LANES, and also supports LANES = 4, with eight SRAMs, which
a short simulation checks. LANES = 3 is not supported, because a four-voxel beam must
divide evenly over the lanes for the latency to be fixed. Section 12 gives the reason
for two lanes.

The compositing recurrence is that of "A Parallel Volume Rendering System implemented
with High-Speed Link", section 2.1.1 (equations 2.2 and 2.3), evaluated front to back.
Brick-order processing with parked ray accumulators follows section 3.3 of the same
document. The skewed voxel storage over four memory channels follows the
conflict-free memory organization of "The Super-high Speed Special-Purpose Computer
Architecture Based on the Pixel Parallel Processing for Volume Rendering".

The reference model in model/ implements this specification bit for bit. Where the
model and this document disagree, the document is corrected first.

2 Brick geometry
================

2.1 Rays and lanes
------------------

A brick is a grid of W x 16 rays, where W = 8 x LANES, so 16 x 16 rays with two
lanes. Ray (u, v) has column u (0 to W - 1) and row v (0 to 15). Ray (u, v) belongs to
lane u mod LANES, and its address in that lane's memories is 8v + (u div LANES). Every
lane therefore holds 8 columns by 16 rows, or 128 rays, whatever the lane count.

The figures that depend on the lane count are listed below. The block is built with
two lanes, and the four-lane column holds for the parameter value that the RTL also
supports.

==============================  ================  ================
Figure                          LANES = 2         LANES = 4
==============================  ================  ================
Brick                           16 x 16 rays      32 x 16 rays
SRAMs                           4                 8
Lane steps per beam             2                 1
Beams per slice                 64                128
Cycles per slice, no gaps       128               128
Largest composited window       12 x 12 rays      28 x 12 rays
Beats per accumulator brick     128               256
Ray RAM write after acceptance  22 and 23 cycles  22 cycles
==============================  ================  ================

2.2 Slices, shear and weights
-----------------------------

A brick is cast through D composited sample slices (the descriptor's depth) and takes
D + 3 voxel slices, numbered j = 0 to D + 2. The view's shear (s_u, s_v) is given in
units of 1/256 voxel per slice, from -256 to 256, so every view within 45 degrees of
the principal axis can be cast. Other values of the register fields give undefined
rays, and the streams and their framing are not affected. The descriptor gives the
starting fractional phase (p_u, p_v) in units of 1/256. The sequencer keeps one
accumulator per axis, shown here for u. Here div rounds towards minus infinity and mod
is the non-negative remainder.

=================  =====================================================
Quantity           Value at voxel slice j
=================  =====================================================
acc_u(0)           p_u
acc_u(j), j > 0    (acc_u(j-1) mod 256) + s_u, from -256 to 511
step_u(j)          acc_u(j) div 256 (-1, 0 or 1), and 0 for j = 0
weight_u(j)        acc_u(j) mod 256
I_u(j)             sum of step_u up to j, which equals (p_u + j s_u) div 256
=================  =====================================================

The fabric sends voxel slice j of a brick whose origin is (X0, Y0, Z0) as the grid
G_j(u, v) = V(X0 + u + I_u(j), Y0 + v + I_v(j), Z0 + j), for u from 0 to W - 1 and v
from 0 to 15. The integer part of the shear is therefore applied by the fabric, and the
engine sees only step_u(j), step_v(j) and the weights.

2.3 Beams and channel rotation
------------------------------

A beam carries the four voxels of one row at u = 4c to 4c + 3. Beams of a slice arrive
in raster order, c fastest, so a slice is 16 x W/4 = 64 beams. Voxel
(x, y, z) lives in memory channel (x + y + z) mod 4, and container i of a beat
(bits 16i + 11 to 16i) comes from channel i. The voxel of column 4c + m is therefore
in container (m + r) mod 4, where the rotation of the beam is

   r = (R0 + I_u(j) + I_v(j) + v + j) mod 4

and R0 = (X0 + Y0 + Z0) mod 4 is given in the descriptor. Here mod is the
non-negative remainder, also for a brick whose origin lies outside the volume. Bits 15 to 12 of each
container are ignored. voxel_tlast marks the last beam of every voxel slice.

Each beam is two lane steps. The first step takes columns 4c and 4c + 1 to lanes 0
and 1, and the second step takes columns 4c + 2 and 4c + 3 one cycle later. The voxel
stream therefore accepts a beam at most every other clock, while each lane still takes
one sample a clock, and a slice of 64 beams takes 128 cycles. With LANES = 4 each beam
is one lane step and a beam is accepted every clock.

3 Arithmetic
============

3.1 Conventions
---------------

Every quantity is an integer. Fractions are unsigned 8-bit values in units of 1/256.
Every product that is scaled back rounds half up, which for a signed value x means
(x + 128) >> 8 with an arithmetic shift. The linear interpolation of two values a and b
with weight w is

   lerp(a, b, w) = a + (((b - a) w + 128) >> 8)

which equals (a (256 - w) + b w + 128) >> 8 and never leaves the range of a and b.

3.2 Samples
-----------

The sample of ray (u, v) in slice j uses the 2 x 2 voxels of slice j behind the ray
position and the 2 x 2 voxels of slice j - 1 at the same place in space. Because slice
j - 1 was fetched before the shear step of slice j, its stencil lies step_u(j) columns
and step_v(j) rows further on. With du = step_u(j), dv = step_v(j), fu = weight_u(j)
and fv = weight_v(j):

   Q = lerp(lerp(G_j(u-1, v-1), G_j(u, v-1), fu), lerp(G_j(u-1, v), G_j(u, v), fu), fv)

   P = lerp(lerp(G_j-1(u-1+du, v-1+dv), G_j-1(u+du, v-1+dv), fu),
            lerp(G_j-1(u-1+du, v+dv), G_j-1(u+du, v+dv), fu), fv)

   s_j(u, v) = lerp(P, Q, w_z)

where w_z is the view's slice weight. Samples are 12 bits. A sample is defined for
1 <= u <= W - 2 when s_u >= 0 and for 2 <= u <= W - 1 when s_u < 0, and likewise for v
with 15 in place of W - 1. Outside that range the engine computes a value that this
specification does not define, and which never reaches a composited ray.

3.3 Gradient
------------

When slice j arrives, the engine composites sample s_j-1 of every ray, because its
gradient along the ray needs s_j. For j >= 3:

=========  ======================================================  ==========
Term       Definition                                              Range
=========  ======================================================  ==========
g_u        s_j-1(u+1, v) - s_j-1(u-1, v)                           signed 13
g_v        s_j-1(u, v+1) - s_j-1(u, v-1)                           signed 13
g_r        s_j(u, v) - s_j-2(u, v)                                 signed 13
c_u        (s_u g_u + 128) >> 8                                    signed 13
c_v        (s_v g_v + 128) >> 8                                    signed 13
g_z        g_r - c_u - c_v, clamped to -4095 .. 4095               signed 13
m          (g_u^2 + g_v^2 + g_z^2) >> 10                           unsigned 16
=========  ======================================================  ==========

g_r is a difference along the sheared ray. Subtracting the shear terms turns it into
the difference along the slice axis, so that a linear ramp gives the same m at every
view.

3.4 Classification
------------------

The transfer function has 17 knots K_0 to K_16 of RGBA8. For a sample s, the segment is
i = s >> 8 and the fraction is t = s mod 256. Each channel X of R, G, B and A is

   X = lerp(K_i.X, K_i+1.X, t)

The opacity is then scaled by a ramp on the squared gradient magnitude m, with the
view's ramp_low and ramp_slope:

   f = 0                                           if m <= ramp_low
   f = min(((min(m - ramp_low, 4095) ramp_slope + 8) >> 4), 256)   otherwise

   alpha = (A f + 128) >> 8

alpha is 0 to 255 and stands for alpha / 256. The host corrects the knots' opacity for
the sample spacing.

3.5 Compositing
---------------

Each ray holds 12-bit colour R, G, B, 12-bit transmittance T (4095 stands for one) and
a mask flag. A ray (u, v) is composited in slice j when 3 <= j <= D + 2, u_lo <= u <= u_hi,
v_lo <= v <= v_hi (the descriptor's window) and its mask flag is clear:

   w  = (T alpha + 128) >> 8
   R' = min(R + ((w R_c + 128) >> 8), 4095), and likewise G' and B'
   T' = T - w
   mask' = 1 when T' < threshold

where R_c, G_c and B_c are the classified colour. A masked ray is never changed again
within the brick, and keeps its flag when it is drained. A loaded ray whose T is
already below the threshold but whose mask is clear is composited once more and then
masked. A ray outside the window, or in slices 0 to 2, is not written. Only where all
samples and gradients are defined can a ray be composited, so the window must lie
within 2 <= u <= W - 3 when s_u >= 0 and within 3 <= u <= W - 2 when s_u < 0.
Likewise v must lie within 2 to 13 when s_v >= 0 and within 3 to 14 when s_v < 0. With
W = 16 the largest window is therefore 12 x 12 rays for either sign, 2 to 13 in u and
v, moved by one to 3 to 14 along an axis whose shear is negative. A window with
u_lo = u_hi + 1 or v_lo = v_hi + 1 composites no ray, and its drain is timed by ray
(u_hi, v_hi) as for any window.

3.6 Ray words and fresh rays
----------------------------

A ray is carried as a 64-bit word.

==========  ============
Bits        Field
==========  ============
11:0        R
23:12       G
35:24       B
47:36       T
48          mask
63:49       zero on output, ignored on input
==========  ============

A fresh ray is R = G = B = 0, T = 4095, mask = 0.

4 Streams
=========

4.1 Voxel stream
----------------

The voxel stream takes the beams of the running brick in the order of section 2.3.
voxel_tready is low while no brick is running, while the logic behind it is in reset,
and while the engine waits for an accumulator swap (section 4.3). It is high while
the inputs discard (section 4.4). A beam with tlast on any beam but the last of a
slice, or a last beam without tlast, is a framing error. The beat with the error is
dropped, STATUS.voxel_error is set, and the engine starts a recovery (section 4.4).

With no successor queued, the beat that ends a brick is the one with tlast in its last
slice, or else its last beam as counted. voxel_tready is low from the next clock edge
after that beat is taken until a descriptor is queued, so no beat of a brick that is
not yet queued is taken. Within a brick and across queued bricks the voxel input takes
one beam every other clock. Outside discard voxel_tready is never high in two
consecutive cycles, and a beam is taken only when the lanes are free for its first
step in the next cycle (section 5.3). With LANES = 4 the input takes one beam a clock.

4.2 Accumulator streams
-----------------------

A brick's rays cross each accumulator stream as W x 16 / 2 = 128 beats. Beat n
carries ray 2n in bits 63:0 and ray 2n + 1 in bits 127:64, where the ray index of ray
(u, v) is W v + u. With two lanes beat n therefore holds the two rays at address n of
lanes 0 and 1. tlast marks the last beat of a brick, which is beat 127. acc_out_tuser
is the brick's final flag on every beat, and marks finished rays for the warp.

A brick whose descriptor has load set takes its rays from acc_in. A brick without it
starts from fresh rays and transfers nothing on acc_in, so the first engine of a chain
creates its rays with load clear and may hold acc_in_tvalid low. An acc_in brick of
any length other than 128 beats is a framing error, which starts a recovery (section
4.4). A shorter brick is detected at its beat with tlast, and a longer one at beat 127,
which arrives without tlast. In either case the beat is not written.

4.3 Accumulator swap
--------------------

Every brick is drained to acc_out after its last compositor write. The drain starts
DRAIN_START = 4 cycles after the ray RAM write of the brick's last composited step, so
that the first acc_out transfer can take place at exactly that edge when acc_out_tready
is high. The last composited step is the step of slice D + 2 that holds ray
(u_hi, v_hi). It is the second step of its beam when u_hi mod 4 is 2 or 3, and its
write then comes one cycle later than that of a first step (section 5.3). A brick of
depth 0 drains DRAIN_START cycles after the write slot of the second step of its final
beam (with LANES = 4, of its final beam).

The next brick's rays are loaded during its three priming slices, which do not use the
ray RAM. The load of a ray address may take place only after the drain has read it.
The first step of slice 3 waits until the load is complete, and voxel_tready falls
while it waits. A brick of depth 0 has no slice 3, and its final beam waits instead. The priming slices take 384 cycles, and the first acc_out transfer
can take place within the first 25 of them, so about 360 cycles remain for the 128
beats of each stream, which the drain and the load each move at up to one beat a
clock. A neighbor that holds acc_out_tready low or withholds acc_in_tvalid for most of
that time therefore stalls the voxel stream, and nothing else does.

4.4 Recovery
------------

A framing error on either input, and every core reset, put the engine in discard.
The beat with a framing error is not used, and the engine enters discard at the
clock edge after the one that takes it. It enters later when that beat waits, a voxel
beam at slice 3, or with tlast in the last slice of a brick of depth 0, for the swap,
or an acc_in beat behind the previous brick's drain, at the latest at the edge after
that drain's beat of the same number transfers. On entry the running brick is
abandoned, unless its last composited step is already written (below), along with its
load and every queued descriptor. A push in the cycle of the entry is kept.

A brick whose last composited step (section 4.3) is written to the ray RAM at or
before the edge at which the engine enters discard is drained in full with its tlast,
so the neighbor downstream always sees whole bricks. Every later brick is neither
drained nor counted in BRICK_COUNT or done_sequence. A core reset abandons a drain as
well (section 8.2).

In discard, STATUS.discard is set and every beat on either input is dropped unchecked,
so it sets no error bit. voxel_tready and acc_in_tready are high from the clock edge
after the entry until the engine leaves discard. In the cycle between the entry and
that edge voxel_tready can still be high, and a beat taken then is dropped. Pushes are
queued as usual, but no brick starts.

The host stops the memory fabric and the neighbor upstream, waits until both have
sent their last beat, and then writes CTRL.resume. The engine leaves discard at that
write, and the next beat on each input is the first beat of the next brick. A
framing error in the cycle of that write wins, and the engine stays in discard. After
a core reset the sources are expected to be idle, and the host writes CTRL.resume as
part of its set-up.

5 Lane pipeline
===============

5.1 Memories
------------

Each lane has two fakeregfile_128x64 macros behind the ram_2p_128x64 wrapper, four in
the block, all clocked by clk with wmask tied to all ones. A read returns the word in
the cycle after its address, and a read of an address written in the same cycle
returns the old word. The design never reads and writes one address in one cycle, and
an assertion in the lane checks that.

==========  ============================================  =================================
Memory      Word at the address of ray (u, v)             Access
==========  ============================================  =================================
slice RAM   G_j(u, v), s_j(u, v), s_j-1(u, v)             read one row and one step ahead,
                                                          written once s_j(u, v) is ready
ray RAM     ray word of section 3.6                       read-modify-write by compositing,
                                                          read by drain, written by load
==========  ============================================  =================================

5.2 Read ahead and shear step
-----------------------------

The slice RAM is read READ_AHEAD = 9 steps ahead of the step that is being processed
(one row and one step), so that when the step of ray (u, v) enters the lane, the
words of rows v - 1 to v + 1 and of the neighbouring columns are already held in the
lane's registers. The lane holds the voxels of its own column from row v - 2 to v + 1
and the samples from row v - 1 to v + 1, and its neighbours supply columns u - 2 to
u + 1. Every field stays at its ray address. A shear step is taken on the read side.
A step_v of 1 selects the next held row and -1 the previous one. A step_u of 1
selects the next lane's held word in S1, where the last lane takes lane 0's word of the
next step. A step_u of -1 selects the previous lane's word in S0, before the exchange,
where lane 0 takes the last lane's word of the previous step. Nothing waits on the
voxel stream, and any pattern of gaps gives the same result. A word is read for slice
j + 1 at least 128 - READ_AHEAD - LATENCY steps after it was written for slice j.

5.3 Stages
----------

A beam accepted at clock edge E is held in the voxel input register, which is stage
S0, from E on. Its first step (columns 4c and 4c + 1) is in S0 in the cycle that
follows E, and the ray RAM write of the samples that it completes takes place at edge
E + LATENCY, with LATENCY = 22. The second step (columns 4c + 2 and 4c + 3) enters S0
one cycle later, while the beam is still held, and its ray RAM write takes place at
edge E + LATENCY + 1 = E + 23. The entry offset of a beam's steps is therefore 0 and
1 cycle, and the ray RAM write comes 22 or 23 cycles after the acceptance, within the
requirements' 24. The offsets hold for every beam, because the voxel input raises
voxel_tready only when the lanes can take the first step of the next beam in the cycle
after its acceptance. Where the first step of slice 3 waits for the load (section
4.3), the beam that carries it is not accepted before the load completes. With
LANES = 4 a beam is one step, which is in S0 in the cycle after E and writes at
E + 22.

The table gives the stage budget of one step.

==========  ======  ==============================================================
Stages      Cycles  Work
==========  ======  ==============================================================
S0 to S1    2       input register, rotator, lane exchange, held word selection
S2 to S7    6       trilinear (u, v and slice lerps, each a multiply and a round)
S2 to S7    beside  classification of s_j-1, g_u, g_v and the shear correction
S8 to S9    2       g_z from s_j - s_j-2 less the correction, clamped
S10 to S12  3       g_z squared, sum of squares
S13 to S16  4       ramp, then alpha times ramp
S17 to S20  4       ray RAM read data, T alpha, colour products, mask and sums
S21         1       ray RAM write
==========  ======  ==============================================================

An assertion in the lane checks that every ray RAM write by compositing takes place
exactly LATENCY cycles after its step entered the lane.

6 Registers
===========

6.1 Register map
----------------

The register file sits in the clk domain. Addresses are word addresses of 32-bit
registers. Reads of unused addresses return zero, and writes to them are ignored.
Bits outside the fields below read zero and ignore writes.

=======  ============  ======  ==============================================================
Address  Name          Access  Fields
=======  ============  ======  ==============================================================
0x00     CTRL          RW      [0] run: the engine starts queued bricks while set,
                               [1] resume: write 1 to leave discard, reads zero
0x01     STATUS        R/W1C   see 6.2
0x02     IRQ_ENABLE    RW      [0] slot free, [1] voxel framing, [2] acc_in framing,
                               [3] drained
0x03     BRICK_COUNT   R       bricks drained since the core reset
0x04     SHEAR         RW      [9:0] s_u, [25:16] s_v (two's complement, -256 to 256)
0x05     SAMPLE        RW      [7:0] w_z, [27:16] threshold
0x06     RAMP          RW      [15:0] ramp_low, [23:16] ramp_slope
0x08     WINDOW        RW      [4:0] u_lo, [12:8] u_hi, [19:16] v_lo, [27:24] v_hi
0x09     SLAB          RW      [7:0] depth D, [15:8] p_u, [23:16] p_v, [25:24] R0
0x0A     PUSH          W       [7:0] sequence, [8] load, [9] final; reads zero
0x10+i   KNOT_i        RW      knot i of 0 to 16: [7:0] R, [15:8] G, [23:16] B, [31:24] A
=======  ============  ======  ==============================================================

Every register resets to zero. SHEAR, SAMPLE, RAMP and the knots are view registers.
They are read by the lanes continuously, and a write takes effect from the next
cycle, also within a running brick, so the host changes them only between bricks.

6.2 Status
----------

=======  =============  ======  ==========================================================
Bits     Field          Access  Meaning
=======  =============  ======  ==========================================================
0        slot_free      R       the descriptor queue has a free entry
1        busy           R       a brick is running or being drained
3:2      queued         R       descriptors waiting in the queue (0 to 2)
4        voxel_error    W1C     a voxel framing error was seen
5        acc_in_error   W1C     an acc_in framing error was seen
6        core_reset     W1C     set by every core reset
7        push_full      W1C     a push found the queue full and was dropped
8        push_repeat    W1C     a push repeated the last accepted sequence number
9        discard        R       the inputs discard until CTRL.resume (section 4.4)
10       drained        W1C     a brick was drained and counted in BRICK_COUNT
23:16    last_sequence  R       sequence number of the last accepted push
31:24    done_sequence  R       sequence number of the last drained brick
=======  =============  ======  ==========================================================

drained is set at the clk edge at which BRICK_COUNT counts a brick and done_sequence
takes its sequence number, which is the edge after the one that transfers the brick's
last acc_out beat. A brick that discard or a core reset abandons is not counted and
never sets it (sections 4.4 and 8.2). A core reset clears drained and IRQ_ENABLE bit 3
with the other bits. Where a W1C write, a drain and a core reset meet on the bit, the
outcome is given in the interface description, section 4.

cfg_irq is the OR of the four enabled events, slot_free, voxel_error, acc_in_error and
drained, each taken with its IRQ_ENABLE bit (bits 0 to 3). It is formed in the clk
domain and reaches the port through a two-stage synchronizer on reg_clk.

6.3 Descriptor queue
--------------------

A write to PUSH joins WINDOW, SLAB and the PUSH fields into one descriptor and appends
it to a two-entry queue. The push is refused, and the matching status bit set, when
the queue is full or when the sequence number equals that of the last accepted push.
After a core reset no sequence number is held, so any first push is accepted. While
CTRL.run is set, the sequencer takes the next descriptor as soon as the running brick
has taken its last beam, so consecutive bricks follow with no gap.

7 Register port
===============

The register port is a four-phase handshake synchronous to reg_clk. The host raises
cfg_req with cfg_write, cfg_addr and cfg_wdata stable. The engine performs the access
in the clk domain and raises cfg_ack, with cfg_rdata valid for a read. The host then
drops cfg_req, and the engine drops cfg_ack. The request crosses to clk through a
two-stage synchronizer, address and data cross as qualified data held by the
handshake, and the acknowledge and read data return the same way. cfg_rdata is loaded
only at the acknowledge of a read, and writes leave it unchanged.

8 Resets and test
=================

8.1 Reset domains
-----------------

rst_n resets the clk domain and reg_rst_n the reg_clk domain. Each is asserted
asynchronously into a two-stage reset synchronizer, which releases it on the second
edge. Two more flops of the same clock without asynchronous clear retime the
synchronizer's output, and the last of them is the domain's reset. It resets the logic
synchronously and gates every tvalid and tready output of the domain, and cfg_ack,
after its flop. cfg_ack is gated by both domains' resets, and under the core reset
its edges are those of reg_clk. A port output therefore changes only just after an
edge of its own clock, and its neighbors never see it fall between edges.

Edge k is the k-th rising edge of the port's clock after the assertion. The reset
reaches no port before the second retiming flop, so up to edge 2 every port is what
the block drives without the reset, including a fall or rise by its own flow control
at edge 1. An assertion lies clear of an edge when it comes after one edge of the
domain's clock and at least 250 ps before the next, which covers the synchronizer's
clear-to-output delay and the first retiming flop's setup time at the slow corner.
The functional constraints bound the path from each reset pin through the
synchronizer's clear to the first retiming flop to those 250 ps, setup included and
without regard to clock latency.
The first retiming flop then takes the cleared synchronizer output at edge 1 and the
second takes it at edge 2, so every gated output is low from edge 2. An assertion
less than 250 ps before an edge can miss the first retiming flop there, and the
outputs are then either as without the reset or low between edges 2 and 3, and low
from edge 3. They stay low until the domain leaves reset, and the logic is reset one
edge after they are gated. After the release, the domain leaves reset at the fourth
edge. The clock gate wrapper ORs the domain's reset into the enable, so that gated
banks see it.

The retiming flops have no asynchronous clear, so at power-up the port outputs are
undefined until the second edge of their clock with the reset asserted, and the logic
until the third. Each reset must therefore be held for at least three edges of its
clock with the clock running.

8.2 Core reset alone
--------------------

A core reset clears the lanes, the sequencer, the stream interfaces and the register
file, except the read data held for the register port, and sets STATUS.core_reset. Open bricks on all three streams are abandoned, so
acc_out can stop without tlast. The memories keep their contents, which no later brick
uses before writing. The core reset also enters the reg_clk domain through its own
reset synchronizer and two retiming flops, which hold cfg_ack low and clear the
acknowledge synchronizer until four reg_clk edges after the release. An acknowledge
already in that synchronizer can still rise at edge 1, as section 8.1 allows, and then
carries the data read before the reset. After a core reset no access starts in the
clk domain until the front end has entered and left its own reset, so a request
raised after a short reset has ended in clk waits as well. In test_mode, where the
synchronizers are bypassed, the clk domain does not wait. A request still raised
then is served once, against reset values. The engine is then in discard
(section 4.4), with voxel_tready and acc_in_tready high from the edge after the domain
leaves reset.

8.3 Register-domain reset alone
-------------------------------

A reg_clk reset returns the register port front end to idle with cfg_ack low. A
write whose request has already crossed to clk is performed but not acknowledged. The
host retries it after the reset. A repeated descriptor push is then refused by its
sequence number, so each brick is cast once. An acknowledge already on its way can
still rise at edge 1 of the reset, as section 8.1 allows, and falls at edge 2, so the
host must ignore cfg_ack from the assertion of reg_rst_n until the domain leaves
reset. cfg_irq is as without the reset up to edge 2, low from edge 3, and follows its
causes again from edge 6 after the release.

8.4 Test
--------

scan_en and test_mode are 0 in function. In test_mode the reset synchronizers are
bypassed so that the resets are controllable, while the retiming flops behind them
stay in place and are scanned like any other flop, and scan_en is the clock gates' test
enable. Scan flops are swapped in after synthesis and stitched into 16 chains after
placement (section 9.5). scan_out is tied low in the RTL.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle whose core is 1.6 times as wide as it is high, sized for
54% starting utilization. Starting utilization is taken at the floorplan, after the
scan flop swap and before any buffering, as standard cell and macro area over core
area. With A_cells the cell area of the scan netlist and A_macros = 4 x 8.36 x 33.6 um2
= 1,123.6 um2, the core is

   H = sqrt((A_cells + A_macros) / (0.54 x 1.6)),   W = 1.6 H

snapped to the row height (0.27 um) and the site width (0.054 um). The first two-lane
synthesis gives 6,862.1 um2 of cells, and A_cells = 7,434.3 um2 after the scan swap.
H is then 99.52 um, which snaps to 369 rows or 99.630 um, and W is 159.408 um. The
core of 15,881.8 um2 starts at 53.88% utilization. A margin of 2.16 um on every side
holds the pins, which gives a die of 163.728 x 103.950 um. The frozen outline is given
in section 12.3.

9.2 Placement of units and memories
-----------------------------------

Data flows from west to east. The two lanes are horizontal bands of half the core
height, 49.815 um, with lane 0 in the south. A macro is 33.6 um tall, so each end of a
band holds one macro, centred in its band with about 8 um of rows above and below
it. No two macros stand back to back.

Both slice RAMs stand in one column at the core's west edge. They are mirrored (MY),
so that their pin edges face east into their lanes. The gap between them, about 16 um
(H/2 less a macro's height), lies at the middle of the west edge and holds the voxel
input and rotator, next to the voxel pins. Both ray RAMs stand in one column in orientation R0,
with their pin edges facing west toward the compositors. The lanes' datapaths fill the
120 um between the two columns, and at least 10 um of rows lie in front of every pin
edge, for pin escape and hold buffers.

The chip's thermal monitor takes a 20 x 20 um keep-out at the southeast corner of the
die, carried as a placement blockage and as routing blockages on M1 to M4. No cell, pin,
wire or via of a signal or supply net may have a shape on M1 to M4 or on V1 to V3 inside
it, and the floorplan check reads these shapes from the final database. Lane 0's
ray RAM, centred in its band, spans the height of the keep-out, so the ray RAM column
stands west of it, with at least 22 um between the column's east side and the core's
east edge. At 22.04 um the column stands 4.2 um clear of the keep-out. A ray RAM
stacked above the keep-out instead would cross into lane 1's band.

The accumulator swap sits in the strip between the ray RAM column and the east edge,
above the keep-out, next to its pins. It reaches the ray RAMs' pin edges around or
over the macros on M5 to M7. The clk-domain register file sits at the middle of the
block on the boundary between the two bands, because its transfer function knots,
weights and shear fan out to both lanes. A region of four times its cell area, about
60.6 x 30.3 um at the centre of the core, holds it there. The reg_clk front end sits
at the north middle beside its pins.

9.3 Pins
--------

Pins are placed by interface. The voxel stream (67 pins) is on the west edge between
the two slice RAMs, from about 43.9 to 59.9 um above the die's south edge. The
accumulator streams (263 pins) are on the east edge above the keep-out, acc_out (132
pins) in the south half and acc_in (131 pins) in the north half, on M4 and M6. The
edge above the keep-out is about 81 um long, so each layer carries a pin about every
0.61 um. The register port, clocks, resets and scan pins (114 pins) are on the north
edge. clk enters on M5 at the track nearest its middle, on a pin one track wide
(0.024 um, the layer's minimum width, since the kit's rule M5.W.3 forbids an even
multiple of it) that ends on the die's boundary. The register port, reg_clk and the resets lie
within 30% to 70% of the width, the scan inputs within 10% to 30% and the scan outputs
within 70% to 90%.

9.4 Power grid
--------------

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9
straps that carry power only and are the block's supply pins. Each SRAM gets M5 straps
over its M4 supply pins. The grid joins the M2 rails to the M5 straps through via
stacks whose M3 pads have short edges (34 nm), which the kit's rule M1.S.2 (for M3)
keeps 25 nm from other metal, and the router is held off them by keep-outs that
draw nothing. The static drop limit is 3% of the supply per rail. Sign-off
adds 2 mW for each SRAM to its Liberty power, whose clock energy alone is about 5.4 mW
at 1 GHz, so the grid is sized for about 7.5 mW a macro. SRAM-based figures are
estimates, because the macro views are typical only.

9.5 Scan chains
---------------

The 16 scan chains are stitched by placement, so that no chain crosses a clock. One
chain holds the few flops of the reg_clk domain and is short. The other 15 are
balanced over the clk domain, with lengths taken from the scan netlist. They cut the
core's flops into 15 columns of equal count, west to east, and take each column's
flops clock gate by clock gate, so that neighbouring flops of a chain mostly hang on
one branch of the clock tree and need few hold buffers. Each chain starts and ends
near the north edge, where the scan pins are.

10 Clocks and timing budgets
============================

10.1 Clocks
-----------

The table gives the clocks of both modes.

=========  ==============  ===========  ============  =====================
Clock      Source          Func period  Shift period  Uncertainty setup/hold
=========  ==============  ===========  ============  =====================
clk        port clk        1.0 ns       10 ns         30 / 8 ps (shift 300 / 10)
reg_clk    port reg_clk    10 ns        10 ns         300 / 10 ps
=========  ==============  ===========  ============  =====================

clk and reg_clk are asynchronous. clk enters at the north middle and is built as a
balanced tree. The SRAM clock pins hang on the register tree and are clocked slightly
early, which gives the SRAM inputs part of their 50 ps hold time and the read data
more setup time. reg_clk has its own small tree.

10.2 Budgets
------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner,
with 5% OCV on cells and nets and 10% on the SRAMs, whose view is typical only. The
voxel stream has 550 ps of input and output delay and the accumulator streams 400 ps,
so every such input lands in a register at the edge and every output leaves from one.
That leaves 450 ps and 600 ps for the pin, buffer and wire. The register port has 4.0
ns on reg_clk. Crossings between clk and reg_clk are bounded by set_max_delay of 1.0 ns
that ignores clock latency, with hold relaxed. After cloning, no datapath register
drives more than 24 sinks.

10.3 Hold buffers
-----------------

The SRAMs need 50 ps of hold on every input at every corner, because their view is
typical only. The plan budgets about 1,500 hold buffers for those inputs at eight SRAMs,
where the early SRAM clock does not cover them, which is about 750 at four SRAMs (about
80 switching inputs a macro with two or three buffers each). Two other groups need
hold buffers that the budget does not count. Every stream and register port input has
a minimum input delay of 0 against port registers that lie within 30 ps of the mean
clock arrival, which takes two to four buffers an input bit. Scan links and short
paths between flops on different gated branches of the tree take the rest.

11 Verification
===============

The reference model (model/render_model.py) implements sections 2 to 4 bit for bit
and writes the bench's cases. The top-level testbench runs at LANES = 2, checks every
acc_out beat against the model, and its workload run measures throughput and latency.
The figures are defined as follows.

=================  ==============================================================
Figure             Definition
=================  ==============================================================
throughput_pct     100 x 4 x beams accepted / (LANES x cycles), from the first beam
                   accepted to the last acc_out beat of the 64-cube workload
composited_pct     composited samples per lane per cycle, in percent
latency_cycles     from the acceptance edge of a brick's last composited beam to its
                   first acc_out transfer, less DRAIN_START, with acc_out_tready high
=================  ==============================================================

The goal for throughput_pct is 85 or more. Halo and priming beams count as work, and
with a beam every other clock a brick runs at 100% within itself. composited_pct is
for information. The largest window holds 144 of a brick's 256 rays (56%), and a brick
of D slices composites in D of its D + 3 voxel slices, so composited_pct is about 56%
x D / (D + 3) of throughput_pct for bricks of depth D. latency_cycles is LATENCY = 22
when ray (u_hi, v_hi) is in the first step of its beam and 23 when it is in the second
(section 5.3), against the requirements' 24.

The lane asserts that no RAM sees a read and a write of one address in one cycle and
that every compositor write comes exactly LATENCY cycles after its step. A short
simulation at LANES = 4 (make lanes4) runs small four-lane cases from the model, and
synthesis at LANES = 4 must give eight macros, so that the parameter stays supported.

12 Size, lane count and RTL freeze
==================================

12.1 Lane count
---------------

The requirements plan a four-lane block of about 50,000 standard cells with eight
SRAMs, and accept 2 to 4 lanes after trial synthesis, with the SRAM count scaling. The
first synthesis of the four-lane RTL counted 98,236 cells (92,525 without buffers),
with 13,429 flops and 142 clock gates. One lane maps to about 23,000 cells, against the
10,500 estimated, because it carries 22 multipliers and its adders map to XOR and XNOR
cells, and the shared logic maps to about 6,000. Two lanes give the count nearest
50,000, so LANES = 2, with four SRAMs, and the planned size is corrected to about
52,000 cells (two lanes of about 23,000 and about 6,000 shared). The throughput target
is one sample per lane per clock, which two lanes meet as four would.

The first synthesis of the two-lane RTL counts 52,804 cells (49,729 without buffers),
with 7,860 flops and 92 clock gates, and four SRAMs. All flops but the 12 of the
synchronizers and reset synchronizers are swapped to scan flops, which raises the
cell area from 6,862.1 um2 to 7,434.3 um2 (section 9.1).

12.2 RTL freeze
---------------

The RTL was first frozen with four lanes, at the state that synthesizes to 98,232
cells with 13,600.9 um2 of cells after the scan swap, in a core of 216.864 x 135.540
um at 53.92% starting utilization, with LATENCY = 22 and DRAIN_START = 4. Two changes
followed the freeze, each for a recorded reason. Review findings R18 to R20 changed
the reset retiming, the recovery and the range of the shear ("render_engine: design
review of the plan", section 1). The lane count was then changed from 4 to 2, as the
top's default value of LANES, because the synthesis count of section 12.1 was nearly
twice the block size that the requirements give. The outline, LATENCY and DRAIN_START
are frozen again with the two-lane RTL, from its first synthesis (section 9.1), once
its placement and global route are judged. A later RTL change needs a reason from a
report, a review or a failing test, recorded with the change. Release 1.3 changed the
register file by a functional ECO on the frozen databases (section 13). Release 1.4
changes the register port and the register file for findings P1 and P2 of the design
review, each shown by a failing test, and the block is laid out again from that RTL,
which holds the drain interrupt.

12.3 Frozen values at two lanes
-------------------------------

The two-lane RTL of commit 30a19a8 is frozen, after run 08 placed it with +7.5 ps of
setup slack at the slow corner and routed it globally with +4.5 ps and no overflow. The
table gives the values frozen with it.

=====================  =====================================================
Value                  Frozen
=====================  =====================================================
LANES                  2
LATENCY                22 cycles from a step's entry to its ray RAM write, so
                       22 cycles from the beam's acceptance for the first step
                       and 23 for the second
DRAIN_START            4 cycles
Core                   159.408 x 99.630 um (369 rows of 0.270 um)
Die                    163.728 x 103.950 um (core margin 2.160 um)
Die area               17,019.53 um2
Starting utilization   53.88% (7,434.3 um2 of cells, 1,123.6 um2 of SRAM)
=====================  =====================================================

13 Drain interrupt ECO
======================

13.1 Change
-----------

In release 1.2 the host learns that a brick has drained only by polling STATUS.busy,
BRICK_COUNT or done_sequence, while slot free and the framing errors raise cfg_irq.
Release 1.3 added the drain interrupt of section 6.2, STATUS.drained and IRQ_ENABLE
bit 3, as a functional ECO on each grade's release 1.2 database. This section gives
that ECO, whose scripts and patch in eco/drain_irq/ run at commit e898053. From
release 1.4 the RTL holds the drain interrupt, and the block is laid out from it.

At commit e898053 the frozen RTL, flow scripts and databases stay as they are, so that
make still builds release 1.2. The RTL change is a patch to the register file, which
make applies to a copy of the RTL. That copy is synthesized for the equivalence check
only, and its netlist is not the ECO's result. The ECO script makes the change on a
copy of the released final database by explicit commands that create, connect and
place cells, and the frozen flow's hold repair, finish and view steps then run on the
ECO's own folder. LATENCY, DRAIN_START and the outline keep their frozen values
(section 12.3), and the throughput and every other register are unchanged.

13.2 Estimate of the change
---------------------------

The change was counted from the released netlist before the first try, and the
existing cells and nets below are named as in that netlist. The two new flops are scan
flops (SDFHx1_ASAP7_75t_L) on the ungated clk tree. They are joined to an existing
leaf net of that tree, which gains two sinks and no cell. They are placed beside the
register file and join the scan chain of the ungated group nearest them, between two
ungated register file flops. The table gives the new flops.

==============================  ==============================================
Instance                        Function
==============================  ==============================================
u_register_file/drained_flag    STATUS.drained, the sticky bit
u_register_file/irq_enable[3]   IRQ_ENABLE bit 3
==============================  ==============================================

The new logic cells take the released nets access, access_write, access_address[7:0]
(the inverted outputs of the address flops), access_data[3], access_data[10],
drain_done and rst. The table gives them by function.

==============================  ==============================================  =====
Function                        Cells                                           Count
==============================  ==============================================  =====
Address decode                  2 INV (true address bits 0 and 1), 2 AND3           6
                                (bits 7 to 5 and 4 to 2 zero), 2 AND4 (STATUS
                                and IRQ_ENABLE)
Write strobe                    AND2 of access and access_write                     1
Reset                           INV of rst to rst_n                                 1
drained next state              AND3 (W1C of bit 10), NOR2 (hold unless             3
                                cleared), OA21 (set by drain_done, cleared by
                                reset)
irq_enable[3] next state        NAND2 (inverted write select), NAND2 (hold),        3
                                OA211 (data or hold, cleared by reset)
True outputs of the new flops   2 INV, because the SDFH cell has only QN            2
Added terms                     3 AO31 in the next state of irq, read_data[10]      3
                                (STATUS) and read_data[3] (IRQ_ENABLE)
Total                                                                              19
==============================  ==============================================  =====

Each AO31 ORs the product of rst_n, its select and the new bit into the old D net of
its flop, and the flop's D pin is reconnected to the AO31 output. Three pins are
reconnected in this way, the D pins of u_register_file/irq,
u_register_file/read_data[10] and u_register_file/read_data[3]. One scan link moves,
because the SI pin of the ungated flop that followed the insertion point is now driven
by the QN of the second new flop. No start cell is moved or removed. Fill gives way to
the new cells, and the finish step fills again.

The estimate is therefore 19 logic cells and 2 flops, 21 cells in all, against the
first estimate of about 15 logic cells and 2 flops. The ECO's targets are at most 40
added logic cells and flops and at most 20 hold buffers. These counts are an estimate
made before the ECO was run.

The ECO as made has 23 logic cells and 2 flops. Every copy of the core reset register
and of the address registers already drives 22 to 24 sinks, and no register may drive
more than 24 (section 10.2). The single reset inverter would have given one copy 28
sinks, so the core reset is inverted five times, once for each use, each inverter
from another copy of the register, and every new address sink takes the copy with the
most room. The release notes list the cells that each grade's ECO added.
