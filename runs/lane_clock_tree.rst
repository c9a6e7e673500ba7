==============================
Lane Clock Tree and SRAM Clock
==============================

1. Run
======

``make route-lane`` was run on the placed lane at ``LOCK_OFFSETS`` 33 (23,450
cells, 1,695 scan flops, nine ICGs, two ``fakeregfile_64x64``). The clock tree
was built by ``clock_tree_synthesis`` with LVT buffers (BUFx4 to BUFx12f, a
BUFx12f root), clock wires estimated on M5. Latencies were read at the slow
corner on placement parasitics after repair.

2. Tree Structure
=================

With the SRAM clock pins left on the net, the builder put the SRAMs and the
nine ICGs on a tree of their own (``CTS-0011 Clock net "core_clk" for macros
has 9 sinks``), and its registers on a second one. With
``-no_insertion_delay`` it built one tree instead, in which the gated
registers came one ICG and two buffer levels late. The two are compared below.

=============================== ============ ============= =========
Tree                            Free flops   Gated flops   Skew
=============================== ============ ============= =========
Macro tree for ICGs (default)   241-292 ps   232-263 ps    228 ps
Single tree                     86 ps min    332 ps max    246 ps
=============================== ============ ============= =========

The default was kept. Its 228 ps came from the SRAMs, which had been hung on
the nearest last-stage net of the register tree after the build and were then
clocked at 330 to 349 ps, on a shared leaf 26 um away. Each SRAM now gets a
buffer of its own, a sibling of the nearest last-stage buffer of the free
branch, placed beside its clock pins. The SRAMs are then clocked at 285 ps
with the registers around them at 241 to 265 ps, and the register skew is
86 ps at the slow corner after routing (``scripts/report_figures.tcl``).

3. Hold Cells
=============

The first hold repair stopped with ``RSZ-0064 Unable to repair all hold
checks within margin`` after 24 buffers, with hold at -161 ps. The placement
list of unusable cells bars ``*xp*``, which takes out the HB delay cells, and
the BUFx2 that remained gives about 10 ps at FF. With HB1xp67 to HB4xp67 in LVT
freed for hold repair only, the worst hold path moved to the input ports
(run record Lane Input Port Hold).
