==============
LOCK_LOST ECO
==============

1. Run
======

Release 1.1 adds LOCK_LOST to the routed release 1.0 ``pcs_top`` as a
functional ECO (Totanar-PCS Specification, section 13). The start is the top
of the release 1.0 build, commit ``a6215d1``, whose sign-off gave +104.8 ps of
setup slack at SS and +7.5 ps of hold slack at FF. The ECO was developed in
four runs of ``make eco-route`` on that database (8 threads), E1 to E4 below,
and each was judged by its own figures before the next. Run E4, at commit
``bc738e1``, is the layout that the release 1.1 run rebuilds.

The runs are listed below. Slacks are the flow's own after extraction, over
the slow and fast corners.

===== ====================================================== ======= ========= ======= ======= ========= ========
Run   Change                                                 Added   Removed   Nets    DRC     WNS (ps)  Hold (ps)
===== ====================================================== ======= ========= ======= ======= ========= ========
E1    Whole patched netlist against the start, by structure  273     145       439     0       95.6      7.5
E2    Unchanged modules kept, changed pins proved            198     48        312     0       92.5      -2.8
E3    New registers shared out over the leaves, delay cells  223     48        339     0       92.7      7.5
E4    Buffers on the newly read ports                        223     48        339     0       93.9      7.5
===== ====================================================== ======= ========= ======= ======= ========= ========

2. Netlist Change
=================

A second synthesis of the patched RTL mapped even unchanged modules
differently, since the synthesis tool numbers and orders its work across the
whole design. Compared whole, the first diff added 1,741 gates, most of them a
new mapping of the unchanged count bank. ``scripts/eco_merge.py`` now keeps the
release 1.0 netlist of every module whose RTL the patch leaves alone (58), and
takes the four that it changes from the patched synthesis.

Within ``pcs_apb_regs`` the new address decode moved the register read
multiplexer, so 30 PRDATA bits and the state of the bus sequence came out in
another structure with the same function. ``scripts/eco_diff.py`` proves each
such pin equal to its release 1.0 cone with a SAT miter in Yosys, and 45 pins
keep their cones. The lines below are the tool's:

.. code-block:: text

   eco: 58 modules kept from the start netlist, 4 from the patched: pcs_apb_regs pcs_count_handshake pcs_lock_lost pcs_top
   eco: 174 gates added, 24 flops added, 49 start gates reused, 22 pins reconnected, 45 pins kept by proof, 48 start gates unused

The 22 pins that take new logic are PRDATA bits 0 and 1 (the ID), PREADY,
PSLVERR, the count request, select and clear, three state bits, the read
clock gate's enable and bits 4 to 11 of the holding register. The 48 release
1.0 cells removed are all in ``u_apb_regs``: 10 OAI21x1, 6 OA211x2, 5 AOI211x1,
4 AO32x1, 4 AO21x1, 3 NAND2x1, 2 AO221x1, 2 AND3x1, and one each of OR5x1,
OR4x1, OR2x6, OR2x2, OAI22x1, OA31x2, OA21x2, NOR2x1, NAND3x1, AO31x2, AND4x1
and AND2x2. ``eco_report.txt`` in the ECO's build folder lists each by name. The 223 cells added are 174 gates and 24 registers of the patch,
6 buffers on write-data ports that release 1.0 left unread, and 19 hold delay
cells (105 in ``u_apb_regs``, 51 in ``u_lock_lost``, 34 in
``u_count_handshake``, 33 at the top level).

3. Placement and Clock
======================

Fillers give way around each new cell, nearest first, until the freed width
holds the cell and its padding half again. A fixed window of 3 um cleared
7,228 fillers, and one of 2 um left the legalizer without room (DPL-0036); the
nearest-first clearing takes 1,836. Only new cells are legalized, with every
release 1.0 cell locked, and none moved or was resized.

In run E2, 15 of the 16 new ``core_clk`` registers took the leaf
``clkbuf_leaf_12_core_clk_regs``, whose buffer then took 45 ps at FF against
22 ps for the leaf of the register before them in the chain, and that scan
link missed hold by 2.8 ps:

.. code-block:: text

   u_lock_lost/lock_lost[0]$_SDFF_PN1_/SI (SDFHx1_ASAP7_75t_L)  225.3  222.5   -2.8 (VIOLATED)

The check before routing had not caught it, since it read the slack in the
wrong unit. New registers are now shared out over the leaves of their clock
that clock only ungated registers, at most ceil(n / leaves) a leaf, and every
touched endpoint below 25 ps of hold slack on the placement estimate takes a
delay cell (19 in run E4). Routed, the worst hold slack is the release 1.0
SRAM input again, +7.5 ps.

The ``core_clk`` registers joined chain 2 ahead of
``u_reset_control/core_reset_q``, and the ``apb_clk`` registers chain 4 ahead
of ``u_apb_regs/count_request``, which now hold 1954 and 96 flops.

4. Sign-off Findings
====================

The first sign-off of the ECO, on run E3, failed one item, since six APB
write-data ports that release 1.0 left unread now met logic with no buffer:

.. code-block:: text

   fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_pwdata[10], apb_pwdata[11], apb_pwdata[4], apb_pwdata[5], apb_pwdata[6] and 1 more

Run E4 gives each such port the flow's ``BUFx2`` port buffer. A second
sign-off, on run E4, failed ``lvs`` on a GDS left from run E3, because the
project checks had rebuilt the database without the GDS; the GDS was written
again from run E4 before the release run.

5. Figures
==========

Run E4's frozen figures, from ``signoff run --only frozen``, are below.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 45 s
   figures: cells_added=223 cells_removed=48 cells_resized=0 cells_moved=0 nets_rerouted=420

The sign-off counts 420 nets routed again, against the 339 whose pins
changed, since detailed routing also moves neighbours. The goals of the ECO's
configuration bound the three figures from the change (228, 48 and 460).

.. image:: pcs_top_lock_lost.png
   :width: 600
   :alt: pcs_top after the LOCK_LOST ECO, new cells marked red

The picture is the top of run E4 with its fill hidden and the 223 added cells
marked in red, most of them in the strip's south end beside the APB block.
