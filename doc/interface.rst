====================================
render_engine: interface description
====================================

1 Ports
=======

The block has the ports below. Widths are in bits. All streams are AXI4-Stream with
registered outputs. Every data input lands in a register before any logic. The
handshake inputs voxel_tvalid, voxel_tlast, acc_out_tready, acc_in_tvalid and
acc_in_tlast also reach the flops that decide the next ready or valid, through a few
gates, so that no beat is taken after a brick's last one.

=================  =====  ===  ========  ===========================================
Port               Width  Dir  Clock     Function
=================  =====  ===  ========  ===========================================
clk                1      in             core clock, 1.0 GHz
reg_clk            1      in             register port clock, 100 MHz
rst_n              1      in   async     core reset, active low
reg_rst_n          1      in   async     register port reset, active low
voxel_tdata        64     in   clk       four voxel containers, 12 bits used in each
voxel_tvalid       1      in   clk       voxel beat valid
voxel_tlast        1      in   clk       last beat of a voxel slice (beat 63)
voxel_tready       1      out  clk       voxel beat accepted
acc_in_tdata       128    in   clk       two ray words
acc_in_tvalid      1      in   clk       acc_in beat valid
acc_in_tlast       1      in   clk       last beat of a brick (beat 127)
acc_in_tready      1      out  clk       acc_in beat accepted
acc_out_tdata      128    out  clk       two ray words
acc_out_tvalid     1      out  clk       acc_out beat valid
acc_out_tlast      1      out  clk       last beat of a brick (beat 127)
acc_out_tuser      1      out  clk       rays are finished (final brick)
acc_out_tready     1      in   clk       acc_out beat accepted
cfg_req            1      in   reg_clk   register request
cfg_write          1      in   reg_clk   1 for a write
cfg_addr           8      in   reg_clk   word address
cfg_wdata          32     in   reg_clk   write data
cfg_ack            1      out  reg_clk   register acknowledge
cfg_rdata          32     out  reg_clk   read data, valid with cfg_ack
cfg_irq            1      out  reg_clk   interrupt, level
scan_en            1      in             scan shift enable, 0 in function
test_mode          1      in             test mode, 0 in function
scan_in            16     in             scan chain inputs
scan_out           16     out            scan chain outputs
=================  =====  ===  ========  ===========================================

2 Handshakes
============

2.1 Streams
-----------

A beat transfers at a rising edge of clk where tvalid and tready are both high. Once
the engine raises tvalid it holds tvalid, tdata, tlast and tuser until the transfer.
The engine expects the same of its senders. Beat formats and order are given in
sections 2.3, 3.6 and 4 of the block specification. Up to the second clk edge after
the assertion of rst_n, voxel_tready, acc_in_tready and acc_out_tvalid are what the
engine drives without the reset. They are low from that edge when the assertion is
clear of an edge (section 8.1 of the block specification), never change between
edges, and stay low while the core is in reset. cfg_ack behaves alike on reg_clk.

2.2 Beats, rates and latency
----------------------------

The block is built with two lanes, and the figures below are those of LANES = 2. A
beam of four voxels is taken by the lanes in two steps, one a cycle, so the voxel
stream runs at half the clock rate while each lane takes one sample a clock. The
table gives the beats and rates of each stream.

=========  ===============================  ==========================  ===========================
Stream     Beats                            Highest rate                tlast
=========  ===============================  ==========================  ===========================
voxel      64 a slice, (D + 3) x 64 a       one beat every other clock  on beat 63 of every slice
           brick of depth D
acc_in     128 a brick whose descriptor     one beat a clock            on beat 127
           has load set, none otherwise
acc_out    128 every brick                  one beat a clock            on beat 127
=========  ===============================  ==========================  ===========================

Outside discard voxel_tready is never high in two consecutive cycles, so a slice of
64 beats takes at least 128 cycles. A voxel tlast on any other beat, or a last beat of
a slice without it, is a voxel framing error. An acc_in brick of any length other than
128 beats is an acc_in framing error. A shorter brick is detected at its beat with
tlast and a longer one at beat 127, which arrives without tlast. acc_in_tready is low
from the edge that takes beat 127 or a beat with tlast, so no beat of a later brick is
taken with the current one.

A brick's latency at the ports is counted from the edge at which the voxel stream
accepts its last composited beam, the beam of slice D + 2 that holds ray
(u_hi, v_hi). acc_out_tvalid rises with the brick's first beat 25 cycles after that
edge, so that the beat transfers exactly 26 cycles after it (LATENCY + DRAIN_START =
22 + 4) when acc_out_tready is high. When u_hi mod 4 is 2 or 3 the ray is in the
second step of its beam, and every one of these times is one cycle later. The first
beam of a brick's slice 3, or the final beam of a brick of depth 0, is accepted only
after the brick's load is complete, and voxel_tready stays low while it waits. It is
accepted at most five cycles after the later of the load's last acc_in beat and the
previous brick's last acc_out beat, when the fabric offers it.

2.3 Register port
-----------------

The register port is a four-phase handshake on reg_clk. The sequence of one access
is as follows.

1. The host raises cfg_req with cfg_write, cfg_addr and cfg_wdata, and holds all four
   until it sees cfg_ack.
2. The engine performs the access in the clk domain and raises cfg_ack. For a read,
   cfg_rdata is valid while cfg_ack is high.
3. The host drops cfg_req.
4. The engine drops cfg_ack. The host may raise cfg_req again once cfg_ack is low.

cfg_ack rises at the fourth reg_clk edge after the first edge that samples cfg_req
high, since the request and the acknowledge each pass a two-stage synchronizer.

3 Registers
===========

The register map and the status bits are those of section 6 of the block
specification. Every register resets to zero on a core reset, and STATUS.core_reset is
then set. STATUS.drained (bit 10) and IRQ_ENABLE bit 3, which makes it a cause of
cfg_irq, are new in release 1.3 and read zero in earlier releases (the integration
notes, section 13).

4 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource. The order of two events in one cycle is free only where the table says so.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Descriptor push to a full queue             The push is dropped and STATUS.push_full is set.
                                            The queue is unchanged.
Push that repeats the last accepted         The push is dropped and STATUS.push_repeat is set,
sequence number                             also when a slot is free.
Push in the cycle in which the sequencer    Both take place. A push to a queue that is full
takes a descriptor                          before that cycle is dropped.
Write to a view register while a brick      The new value is used from the next cycle on, also
runs                                        by samples of the running brick. The model assumes
                                            view registers are static within a brick.
Write to WINDOW or SLAB while a brick       No effect on queued or running bricks. The values
runs                                        are taken by the next push.
CTRL.run cleared while a brick runs         The running brick completes and is drained. No
                                            further descriptor is taken. If the write lands
                                            in the brick's last cycles, the first beam of the
                                            next queued brick can already be taken. That
                                            brick stays queued and holds the beam until
                                            CTRL.run is set again.
W1C write to a STATUS bit in the cycle in   The bit stays set. The event wins over the clear.
which its event sets it
W1C write to STATUS.drained in the cycle    The bit stays set. The drain wins over the clear.
in which a drain is counted
Core reset during a drain, or in the        The reset wins. A drain that is not counted by the
cycle in which a drain is counted           time the register file enters reset is never
                                            counted, and STATUS.drained and IRQ_ENABLE read
                                            zero after the reset.
Write to IRQ_ENABLE in the cycle of an      Both take place. IRQ_ENABLE is a plain register
event or of a W1C write                     that no event changes, and an event sets its
                                            STATUS bit whatever its enable. The interrupt is
                                            formed with the new enables from the next cycle.
Read and write of one RAM address in one    Never occurs. The slice RAM is read at least 97
cycle                                       steps after the word's last write, and the ray
                                            RAM's compositing, drain and load are apart in
                                            time. An assertion in each lane checks both RAMs.
Drain against a neighbor that holds         The drain waits, the load of the next brick waits
acc_out_tready low                          behind it, and the next brick's first step of
                                            slice 3 waits for the load, with voxel_tready low.
Load against a neighbor that withholds      As above. acc_in_tready is high only while the load
acc_in_tvalid                               can take a beat.
acc_in beats offered with no load pending   acc_in_tready stays low, except in discard.
Beats on either input in discard            acc_in_tready and voxel_tready are high, and
                                            every beat is dropped (specification 4.4).
Framing error while the previous brick      The drain completes with tlast. The running
drains                                      brick and the queue are abandoned.
Framing error before the previous brick's   That brick is abandoned as well, is neither
last composited step is written             drained nor counted, and does not set
                                            STATUS.drained (specification 4.4).
Push in the cycle in which the engine       The push is queued after the queue is emptied,
enters discard                              unless the queue was full before that cycle.
Framing errors on both inputs before the     The engine enters discard once, and whether the
entry                                       later error sets its own STATUS bit is free.
Framing error in the cycle of a             The engine stays in discard.
CTRL.resume write
Push while the inputs discard               Queued as usual. No brick starts before
                                            CTRL.resume.
CTRL.resume written outside discard         No effect.
Register request during a core reset        cfg_ack stays low while the core is in reset and
                                            for four reg_clk edges after. The request is then
                                            served once, against reset values, also when a
                                            short reset ends in clk before the front end
                                            enters it.
Core reset during a register access         As above. An acknowledge that rises at edge 1 of
                                            the reset carries the data read before it. If
                                            cfg_ack was already high, it falls, and the still
                                            raised request is served again.
Register-domain reset after a request has   A write is performed but not acknowledged. A read
crossed                                     has no effect. The host retries.
==========================================  ===================================================

5 Interrupt
===========

cfg_irq is high while any of its four causes holds with its IRQ_ENABLE bit set
(section 6.2 of the block specification). The causes are slot_free, voxel_error,
acc_in_error and drained. cfg_irq is a level formed in the clk domain that reaches
reg_clk through a two-stage synchronizer, so it follows its causes two to three
reg_clk cycles late. The host clears an error cause or drained by writing 1 to its
STATUS bit, and the slot-free cause clears itself when the queue fills. STATUS.drained
holds one bit for any number of drains, so the host counts drained bricks by
BRICK_COUNT and takes the last one's sequence number from done_sequence.
