=======================
Run 01: first synthesis
=======================

1 Result
========

The first synthesis of the four-lane design (eight fakeregfile_128x64 macros) was run at 1.0 GHz at the slow corner with three settings, all from the RTL of
commit a86028d. The yosys statistics of the ORFS runs were read.

==========================================  =========  ==============
Setting                                     Cells      Area um2
==========================================  =========  ==============
SYNTH_ARGS = -noabc, stock dont-use list    97,775     14,789
ABC mapping, stock dont-use list            95,852     14,624
ABC mapping, small-drive cells allowed      93,306     12,829
==========================================  =========  ==============

The areas include 2,247 um2 of SRAM. The flow keeps the first setting, which the
flow's own run of the same RTL counted at 98,236 cells, 92,525 of them without
buffers, with 13,429 flops and 142 clock gates. SLVT cells are 25.2% of the total.

2 Cause of the count
====================

The plan estimated 50,000 cells, with 10,500 in each lane. One lane synthesizes to
about 23,000 ORFS cells. It carries 22 multipliers (seven lerps, two shear products,
three squares, the ramp and alpha products, four transfer-function lerps and four
compositing products), and the adders map to two-input XOR and XNOR cells, which are
about a third of the count. The flop count matches the plan.

3 Lane count
============

A two-lane build synthesizes to about half the count (42,706 generic cells in the
project's own LANES = 2 script), which is nearer the plan's 50,000. The plan sets
LANES after the first synthesis to the value, 2 or 4, whose count is nearest 50,000,
and the requirements accept 2 to 4 lanes after trial synthesis with the SRAM count
scaling. The block was at first kept at four lanes through run 07. It is built at
two lanes from run 08 on, whose synthesis counts 52,804 cells
(08_two_lanes.rst).
