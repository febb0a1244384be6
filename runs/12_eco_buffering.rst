==========================================================
Run 12: the ECO stage's buffering path on run 10's database
==========================================================

1 Purpose
=========

The ECO stage (make eco, flow/eco.tcl) mends slew first by a faster flavour of the
driver, which changes no wire, and adds cells only for what a swap cannot mend. Its
buffering path had never routed clean. On runs 08 and 09 it left one M2 short at a new
buffer through every round, and a database written from its session lost 11 M2 shapes
on the way to the GDS (Run 09: closure of the frozen two-lane block, section 7.2). A
later hold or functional ECO will have to add cells, so run 12 finds both causes, mends
them in the stage and shows the path on run 09's slew case, with buffers in place of the
swap.

Run 12 ran on a copy of run 10's build folder, in a build folder of its own, on four
threads. Its routed database is run 10's (equal to run 09's), with 18 D pins of the
register file 0.2 to 2.6 ps over the 320 ps slew limit at SS, all on one net of 25 loads
driven by an AND2x2 in RVT. ``ECO_SLEW_REPAIR=buffer`` skips the swap. The stage of
commit 5e892fd made the results below, and release 1.0.1's build keeps the swap.

2 The short
===========

With the stage of release 1.0 and the swap skipped, repair_design added two buffers on
the register file's net and the hold repair ten on its 4 ps margin. The same short
stayed through three rounds, the second of which routed the passing net again and the
third the nets of every cell within 1.5 um::

   violation type: Short
           srcs: net:u_config_port/access_address\[3\]$_SDFF_PP0__true0 net:net4596
           bbox = (68.6470, 44.3160) - (68.6840, 44.3340) on Layer M2

net4596 is the output of the slew buffer load_slew4597 (BUFx2_ASAP7_75t_L at 68.472
44.280 um). Its output pin reaches M2 only through its access point at 68.625 44.325 um,
where the router put its VIA12 and VIA23. The passing net's wire runs on exactly that
M2 track over the buffer (``M2 ( 68373 44325 ) ( 69417 * )``). The stage held every
unchanged wire as a special wire, so when the passing net was routed again, every other
wire over the cell stayed in place and left it no other track. The cause is the new
cell's pin access under held wires, not a clock rule.

The third round also gave guides to only 49 of about 96 nets (``Number of guides: 49``),
and the router skipped the rest without a message. Its database had 95 nets without any
wire, among them the passing net, while the stage printed one violation left.

3 The lost shapes
=================

A DEF written from run 10's routed database after extract_parasitics differs from one
written before it in 55,839 wires. The extraction drops every patch (all 91,750 RECT
entries of the nets) and shortens collinear stubs. One wire of g_lane[0].u_lane/_0364_,
``NEW M2 ( 70677 20943 0 ) ( 70680 * )`` followed by ``NEW M2 ( 70680 20943 ) ( 70893 *
)``, became ``( 70680 * ) ( 70677 * 0 )``, which loses the strip from x = 70.671 to
70.677 um centred at 70.674 20.943 um, the first shape that LVS reported missing in run
09. The rewrite survives write_db and read_db, so any database written from a session
that has extracted carries it to the GDS.

4 Fix
=====

The stage makes three changes:

- flow/extract.tcl extracts a written database in an openroad session of its own and
  writes the SPEF, which the stage reads back with read_spef. The stage's own session
  never extracts. Its SPEF equals the one extracted in the session apart from the date.
  The reports after routing read the written database the same way.
- Every net with an M1 or M2 wire over a new, moved or resized cell, or one M2 track
  beside it, is routed again together with the changed nets, so the new cell's pins
  find free tracks.
- The round that also routed the neighbours' nets is gone. The stage stops with an
  error when a net to route has no guides, or when a changed net ends without a wire.

5 Result
========

The stage's own lines on the buffering run::

   eco: 18 pins over the slew limit
   eco: slew repair by buffer
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 12 buffers added, 0 other cells moved, 0 resized, 14 nets over them released, 37 nets to route
   eco: route round 1, 0 routing violations
   eco: worst hold with both modes' paths 2.51 ps before, 4.00 ps after
   eco: 18 pins over the slew limit before, 0 after
   eco: 12 cells added, 37 nets rerouted in 1 rounds, 0 routing violations left
   eco: 14.3 min

The router's violations fell from 44 to 6, 5 and 0 within the one round, with a peak of
7.3 GB. The buffered database's DEF differs from the routed one in exactly the 37
rerouted nets (25 changed, 12 new), and it keeps its patches (91,741). After make finish,
``signoff run signoff/render_engine.toml --only routing,drc,lvs,electrical,slack -j 4``
with an --out of its own gave::

   PASS  lvs          7 of 7 items passed, 180 s
   PASS  electrical   13 of 13 items passed, 550 s
   PASS  slack        42 of 42 items passed, 551 s
   PASS  routing      6 of 6 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1332 s
   figures: wire_length_um=2.6806e+05 period_ns=1 setup_slack_ns=0.021924 hold_slack_ns=0.004002
   SIGNOFF PARTIAL render_engine (not signed off): 5 passed; not run: lock, design, ...

LVS found no shape of the database missing from the GDS (gds/wires), and routing found
no short and none of the 56,359 signal nets open. The table compares the buffering run
with run 10's database, which took the swap.

=====================================  ====================  ====================
Figure                                 Run 10 (swap)         Run 12 (buffers)
=====================================  ====================  ====================
Cells added, nets rerouted, rounds     0, 0, none            12, 37, 1
Router violations left                 0                     0
Stage time                             6.6 min, 8 threads    14.3 min, 4 threads
Slew at SS, sign-off                   0 over (after swap)   0 over, worst 309.3 ps
Hold, worst, sign-off                  +2.5 ps               +4.0 ps
Setup, worst at SS, sign-off           +16.1 ps              +21.9 ps
Instances with fill                    143,577               143,604
=====================================  ====================  ====================

The default path, run again with the new stage on the same routed database, swapped the
same driver and wrote a 5_3_eco.odb equal byte for byte to run 10's, so release 1.0.1's
layout is release 1.0's.

6 Not run
=========

The buffered database had no whole sign-off run and no views. The fix was not tried on
a hold-only ECO such as run 08's. A new cell under a clock net's M2 would now have that
clock net routed again with its non-default rule, which no run has shown. If the stage
is stopped, its child extraction goes on and must be stopped apart.
