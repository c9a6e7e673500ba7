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

On the development build with these stages (the top routed from commit
``8c64857`` with this change), the rule script reads:

.. code-block:: text

   FIGURE clock_trunk_nets 58
   FIGURE clock_trunk_low_wire_um 0.256
   FAIL rules pcs_top: trunk

The 0.256 um is an M5 step of ``clknet_3_6_0_core_clk_regs`` between two M6
tracks at x 153.996 um, where the net passes the via stack of
``core_clk_regs`` to its pin at x 153.9 um, 0.5 um from any pin of its own.
The router took M5 for the step rather than M7, both in detailed routing and
in each rerouting, and the obstructed pass leaves a violation there that the
check pass routes low again. The second ECO round found only trunk nets
beside the segment, so it cleared no signal net, and the figure stayed. The
item stays open in ``signoff/pending`` with this figure. The router's full
passes left 0 violations, and the lane stays at 0 with the same scripts.

The top's stage figures moved as listed below (flow's own slacks, worst over
SS and FF).

======================== ============ ============ ============
Database                 Setup WNS    Hold WNS     Low trunk
======================== ============ ============ ============
Top run B, final         96.4 ps      7.2 ps       6.915 um
This build, final        106.8 ps     3.1 ps       0.256 um
======================== ============ ============ ============

The hold figure is the path into the ``ren_in`` pin of ``u_buffer3``'s SRAM,
whose typical-only view sets a 50 ps hold time, so it is an estimate. The
release run's sign-off gives the figures that count.

In the release run (commit ``27037cd``, runs/release_run.rst), with the top's
pins centred on the partitions, the trunk has 62 nets. Detailed routing left
8.277 um on 16 of them, the first ECO round 0.522 um on 4 and the second
0.449 um on 3 (``u_buffer3/word_clk`` 0.237 um, ``u_buffer2/word_clk``
0.183 um, ``net607`` 0.029 um), with 0 violations after every pass. The same
build shows a side effect in the lane: the windows at the cleared nets' pins,
added for the top's second round, also opened in the lane's repair pass, and
the lane's trunk wire below M4 rose from 0 to 1.620 um. Both items stay open.
