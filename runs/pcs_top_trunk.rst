=======================
Top Clock Trunk Layers
=======================

1. Rule
=======

Clock nets from each clock port to the inputs of the last buffer stage, and
to the partitions' and SRAMs' clock pins, must route on M6 and M7 at the top.
``scripts/check_rules.tcl`` counts wire below M6 farther than 0.5 um from the
net's own pins. It finds 58 trunk nets at the top.

2. Cause
========

Top run B left 6.915 um on 13 of the 58 nets after detailed routing, in jogs
of 0.002 to 1.186 um on M2 to M5 next to a trunk pin. The lane's trunk ECO,
which took the lane to 0, routes the trunk again with every layer below the
trunk layers blocked except for 0.45 um windows around the trunk pins, and
then checks the result with a full pass of the router in a new session.

The pins left low in the later runs were read against the power grid. Most
lie under an M6 strap pair (0.672 um with its spacing) or within 0.2 um of an
M5 strap and the M2 to M5 vias that join it to every row, so no via stack to
M6 fits inside the pin's 0.5 um of access. For example, the input of
``clkbuf_leaf_6_core_clk_regs`` spans y 62.397 to 62.613 um under the VDD
strap at 62.313 to 62.601 um and the VSS strap at 61.929 to 62.217 um.

3. Attempts
===========

Each attempt was judged on the top's routed database of that build, by the
rule script's own measure and by the violation count of the router's full
pass. The lane's views and database were the same in every attempt.

=== ============================================================ ============ ========== ==========
No. Attempt                                                      Low wire     Nets       Violations
=== ============================================================ ============ ========== ==========
0   Detailed routing alone (top run B, and this tree's first     6.915 um     13 of 58   0
    build)
1   The lane's ECO unchanged: all 58 trunk nets rerouted under   --           --         17
    the obstructions on M2 to M5
2   Only the 13 low nets rerouted, the other nets beside the     --           --         13
    low segments cleared and rerouted in the same pass
3   Only the low nets rerouted, no net cleared, and the nets of  1.672 um     5 of 58    0
    the violations left routed afresh in a new session
4   As 3, with trunk cells moved clear of the M5 and M6 straps   0.256 um     1 of 58    0
    after the tree (75 of 92 such cells moved)
5   As 4, with a second round that clears the signal nets        0.449 um     3 of 62    0
    beside the low segments (release run at ``27037cd``)
6   As 5, with each short driver-to-load hop of the trunk        0 um         0 of 62    0
    closed by moving the load cell after the tree
=== ============================================================ ============ ========== ==========

In attempt 1 the full pass first stopped on a pin without an access point
(``DRT-1231`` on the scan enable of ``u_bond1/cw_hold``, a net that the ECO
had not touched). With that net routed afresh the pass finished, and 17
violations stayed through 60 iterations: trunk wire against the M4 and M6
straps and one V6 cut spacing. In attempt 2 the cleared APB read-data nets,
whose pins are on M5 at the south edge, could only use M6 and M7 under the
obstructions and shorted the VDD strap there. Neither was signed off.

The router repairs a routed net only around its old route, and a second
``detailed_route`` in the same session repeats the first one's result. The
clean-up stage therefore reads the check pass's violation report, removes the
wire of every net that it names, and routes them in a new session. In
attempt 3 that took the 9 violations left by the check pass to 0.

Attempt 4 kept the 0.256 um on ``clknet_3_6_0_core_clk_regs`` at the input of
``clkbuf_leaf_29_core_clk_regs``, which is clear of the straps; a second round
of attempt 3 did not change it.

4. Stages
=========

The top's flow now runs the ECO as the stages listed below, after
``9_detail_route``.

===================== ================================= ===========================================================
Stage                 Script                            Action
===================== ================================= ===========================================================
``9_1_trunk_route``   ``flow/common/trunk_route.tcl``   Low trunk nets rerouted under the obstructions
``9_2_trunk_check``   ``flow/common/trunk_check.tcl``   Full pass with fresh pin access
``9_3_trunk_clean``   ``flow/common/trunk_check.tcl``   Nets of the violations left routed afresh
``9_4_trunk_route``   ``flow/common/trunk_route.tcl``   Second round, with the other nets beside the low segments cleared
``9_5_trunk_check``   ``flow/common/trunk_check.tcl``   Full pass
``9_6_trunk_clean``   ``flow/common/trunk_check.tcl``   Nets of the violations left routed afresh
===================== ================================= ===========================================================

The trunk cells are moved clear of the straps in ``7_cts``
(``flow/pcs_top/cts.tcl``), after the repairs and a first legalization, and
held while the other cells are legalized again.

5. Result
=========

Attempt 5 ran in the release build at ``27037cd``: detailed routing left
8.277 um on 16 of 62 trunk nets, the first ECO round 0.522 um on 4 and the
second 0.449 um on 3 (``u_buffer3/word_clk`` 0.237 um, ``u_buffer2/word_clk``
0.183 um, ``net607`` 0.029 um). The two ``word_clk`` nets join the output of
the word clock gate in ``u_buffer2`` and ``u_buffer3`` (its GCLK pin at
x 160.881 um) to the input of the branch's first clock buffer a row away
(x 159.642 um): a gap of 1.18 um in x, so the router took an M2 jog outside
either pin's 0.5 um of access, and the obstructed pass found no way up to M6
within that span. ``net607`` is a 0.029 um via stack beside the same gate.

Attempt 6 (``flow/pcs_top/cts.tcl``, section "Short trunk hops") takes each
trunk net whose load pin lies within 3 um of its driver pin but more than
0.8 um from it in x or y, and moves the load cell to the nearest free site
clear of the straps with both gaps at most 0.8 um, then holds it while the
other cells are legalized. In the release run (commit ``a6215d1``,
runs/release_run.rst) it closed 16 of 39 such hops; the branch buffer of
``u_buffer3/word_clk`` now has its input at x 160.236 to 160.292 um, 0.589 um
from the gate's output. The trunk then had 62 nets; detailed routing left
8.341 um on 13 of them, the first ECO round 0.216 um on
``u_apb_regs/read_clk``, and the second round, which cleared one signal net
beside it, 0. The rule script reads on the routed top:

.. code-block:: text

   FIGURE clock_trunk_nets 62
   FIGURE clock_trunk_low_wire_um 0.000
   PASS rules pcs_top: trunk, padding, tracks

The same commit opens the windows at the cleared nets' pins at the top only
(environment ``TRUNK_CLEAR`` of ``flow/common/trunk_route.tcl``), so the lane's
repair pass is as in lane run 6, and the lane reads 0.000 um on 56 nets again
(``PASS rules pcs_lane: trunk, padding``).

The top's stage figures moved as listed below (the flow's own slacks, worst
over SS and FF; the last row is the sign-off's).

======================== ============ ============ ============
Database                 Setup WNS    Hold WNS     Low trunk
======================== ============ ============ ============
Top run B, final         96.4 ps      7.2 ps       6.915 um
Release run 27037cd      92.1 ps      7.8 ps       0.449 um
Release run a6215d1      93.9 ps      7.5 ps       0 um
Its sign-off             104.8 ps     7.5 ps       0 um
======================== ============ ============ ============

The hold figure is the path into an input of a deskew SRAM, whose
typical-only view sets a 50 ps hold time, so it is an estimate.
