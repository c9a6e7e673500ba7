==========================
First Synthesis and Sizing
==========================

1. Runs
=======

``pcs_lane`` was synthesized with ORFS (Yosys, hierarchical, settings of
``flow/common/synth.mk``) at six values of ``LOCK_OFFSETS``, passed to the top
module as a synthesis parameter with the RTL unchanged. The RTL was the working
tree on top of commit ``9263f00``, with the lane sources not yet committed
(SHA-1 ``91354fe`` over ``rtl/common/*.sv`` and ``rtl/lane/*.sv`` in name
order). Cells are counted in the synthesized netlist, before scan insertion,
placement and timing repair, and include the two SRAM macros and the clock
gates.

The counts are listed below.

============== ======== ========== ========== ======================== =====
LOCK_OFFSETS   Cells    Block lock Flip-flops Buffers, inverters, ties SLVT
============== ======== ========== ========== ======================== =====
8              15,128   3,302      1,197      2,476                    32.3%
16             17,461   5,526      1,332      3,027                    31.5%
24             19,890   7,827      1,469      3,584                    31.2%
31             23,683   11,643     1,593      4,244                    30.5%
32             21,919   9,905      1,603      4,045                    28.8%
33             24,066   12,080     1,627      4,387                    29.4%
============== ======== ========== ========== ======================== =====

Block lock grows by about 290 cells per offset. At 32 it is smaller than at 31,
because the group base and the offset steps then fall on a power of two.
Everything outside block lock is about 12,000 cells at every value, and
varies by about 250 cells between runs through the decoder arrays' mapping.

2. Result
=========

33 offsets bring the lane nearest 24,000 cells (24,066). The lane's own cells
at that value are listed below.

======================== ======
Unit                     Cells
======================== ======
Block lock               12,080
Decoder arrays           6,286
Corrector                1,930
Syndrome array           1,390
Aligner                  1,003
Descramblers             642
Codeword buffer          267
Output stage             243
Input stage              132
Codeword lock            70
Top level of the lane    23
======================== ======

With every net buffered by ``repair_design`` and no placement (ideal clocks,
no wire load), the worst setup path at 33 offsets runs from the input stage
into block lock's distance register, with 88 ps of slack at SS. At 16 offsets
the same path has 214 ps.

The top, synthesized with ``pcs_lane`` as a black box from commit ``9263f00``,
has 4,555 cells of its own (1,064 flip-flops, four deskew SRAMs).

3. Notes
========

An earlier sweep on an older working tree, before the decoder arrays and
block lock were reworked, gave 19,423 cells at 16 offsets and 24,235 at 29.
It is superseded by the table above.

The SLVT share at synthesis is 29% to 32%, at the 32% limit, since the mapper
takes SLVT cells wherever they are faster. A trial at 29 offsets with SLVT
barred from synthesis gave the same cell count and a zero-wire slack of
-55 ps, against +34 ps with SLVT allowed, on that older RTL. The share has to
be brought down after placement by swapping cells with slack back to LVT.

Timing after placement, scan insertion and the clock tree was not run here.
