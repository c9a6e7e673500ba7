====================================
Top Closure on the Routed Lane Views
====================================

1. Run
======

``pcs_top`` was placed again by ``make place-top`` and taken through the clock
tree, global and detailed routing and the final stage by the stage scripts of
``flow/pcs_top``, run directly with the environment of ``mk/route_top.mk`` (4
threads), since make would have checked the lane's route stages on the way.
Every stage read the routed lane's views, ``pcs_lane_ss.lib`` in the slow
corner and ``pcs_lane_ff.lib`` in the fast one, and the lane's LEF, which is
identical to the abstract's. The GDS was written by the command of ``make
gds-top``, and the rules were measured by ``make check-rules-top``. Slacks are
the flow's own, and every figure is an estimate, since the deskew SRAMs have a
typical view only.

The views give the partition's registers a clock tree path of 164.6 to
224.0 ps at SS and 98.6 to 136.3 ps at FF behind the clock pin. Against the
placed lane's abstract (250.0 to 351.1 ps, read into both corners) this moved
every boundary path of the first top run.

2. PHY Inputs
=============

Global placement buffers every input port, and the buffers of the PHY ports
stood in the strip, so each PHY bit ran from the west edge across the
partition and back to the partition's west pin. The clock tree stage now
takes those buffers out, with any repair buffer behind them, checks that each
PHY net ends on a partition pin only, and marks the net do-not-touch, so
that no later repair puts a buffer or a delay cell on it:

.. code-block:: text

   cts: 132 PHY buffers removed, 132 PHY nets join the partition pins directly

Hold on those pins is the partition's own, held in its view. At the final
stage the PHY inputs have 120.0 ps of setup slack at SS and 104.9 ps of hold
slack at FF, and no top cell stands on a PHY net.

3. Clock Balance
================

The partitions hang on a branch of their own from the clock port. A buffer
beside the port drives one at the column's middle, which drives one buffer for
each pair of partitions, level between their clock pins, so that every
partition sees the same wire. With one buffer at each partition fed from the
port, lane 3 came 49 ps after lane 0 at SS.

A partition's registers are taken to arrive at its pin arrival plus the middle
of its view's clock tree path, in each corner with that corner's view, and are
compared with the top registers' mean arrival, as the port budgets count it.
The script puts BUFx4 stages in front of the register tree's root while the
partitions are late, or in front of the branch while they are early, until
the spread over partitions and corners is centred on zero:

.. code-block:: text

   cts: before balance, slow, top registers at 272.1 ps, partition registers 112.6, 112.5, 112.6, 112.5 ps from them (view 194.3 ps)
   cts: before balance, fast, top registers at 164.6 ps, partition registers 70.9, 70.8, 70.9, 70.8 ps from them (view 117.5 ps)
   cts: 4 BUFx4_ASAP7_75t_L stages in front of the register side, partition registers -15.8 to -1.5 ps from the top's mean

The partition registers' offset from the top registers' mean is listed below
(positive where the partitions trail). The partition's hold budget allows a
trail of 75 ps at most.

=================================== ================== ==================
State                               SS                 FF
=================================== ================== ==================
Before balance, placement estimate  +112.5 to +112.6   +70.8 to +70.9
Clock tree, repaired                +0.9 to +1.0       +9.1 to +9.2
Final, extracted parasitics         -1.8 to +0.1       +2.3 to +4.0
=================================== ================== ==================

4. Clock Trunk
==============

The rule script counted every partition pin as a clock sink, so 773 nets with
the PHY, scan and control nets among them were judged as trunk. A partition
pin now counts only when the partition's timing view declares it a clock
(``core_clk``), and the script fails when a partition has no view. The top's
own trunk selection follows the same reading, and SRAM clock nets are held to
the trunk layers as the script counts them. The rule now covers 60 nets.

After repair, the design is routed globally once more in two passes. The
trunk goes first and alone, with the signal range narrowed to M6-M7 while
every other net is marked special, and then the other nets follow with the
full range while the trunk is marked special. No trunk guide below M6 then
lies outside a gcell of the net's own pins. The tree is built without the
tree builder's double-spacing rule.

The detailed router still leaves 7.027 um below M6 on 15 nets:

.. code-block:: text

   rules: trunk net clknet_0_u_buffer3\/word_clk has 1.702 um below M6 outside pin access
   rules: trunk net clknet_0_u_output1\/output_clk has 2.097 um below M6 outside pin access
   FIGURE clock_trunk_nets 60
   FIGURE clock_trunk_low_wire_um 7.027

The two largest are root nets of gated branches whose driver and four loads
stand within 2 um, so that every gcell of the net is a pin gcell and the
router keeps the whole net on M2 and M3. The other 13 are jogs of 0.04 to
0.77 um on M3 to M5 between a pin and its M6 track.

An earlier pass of the same run, with the tree's double-spacing rule and the
SRAM clock nets not yet held to the trunk layers, read 10.552 um on 22 nets,
4.748 um of it on the four SRAM clock nets. Dropping the rule took the root
net ``clknet_0_core_clk_regs`` from 0.408 to 0.088 um, but the other nets
moved both ways, so the rule's share is not shown.

5. Results
==========

The runs are compared below. Run 1 is the first top run of the back-end
record, whose clock tree and routing read the placed lane's abstract and
whose final stage read the routed views. Run 2 is this one, on the routed
views throughout. Slacks are the worst over both corners.

======== =================== ========== =========== ========== ========== ===== ============
Run      Stage               WNS (ps)   TNS (ps)    Hold (ps)  Overflow   DRC   Area (um2)
======== =================== ========== =========== ========== ========== ===== ============
1        Clock tree          -0.9       -0.9        -2.8       --         --    860.0
1        Global route        -21.0      -41.2       -28.8      0          --    877.4
1        Detailed route      -48.8      -105.2      -66.5      --         0     877.4
1        Final               -589.5     -52217.8    -106.9     --         --    877.4
2        Clock tree          91.8       0.0         14.1       --         --    836.5
2        Global route        99.9       0.0         13.4       0          --    836.5
2        Detailed route      92.5       0.0         5.2        --         0     836.5
2        Final               92.5       0.0         5.2        --         --    836.5
======== =================== ========== =========== ========== ========== ===== ============

At global route, run 2 has 99.9 ps of setup slack at SS (268.8 ps at FF) and
30.6 ps of hold slack at SS (13.4 ps at FF). Global routing ended without
overflow (53,768 um of wire) and detailed routing with no violation and no
antenna violation. The GDS was written with 0 errors, the SRAMs staying empty
cells.

The rule checks on ``final.odb`` are listed below.

================================ ============== ==============
Figure                           Run 1          Run 2
================================ ============== ==============
Trunk nets                       773            60
Trunk wire below M6              11,529.544 um  7.027 um
Padded cells                     1,638          1,638
Padding violations               0              0
Reserved M7 tracks               563            563
Shapes on reserved tracks        0              0
================================ ============== ==============

The trunk rule fails in both. ``make check-selftest`` still rejects the bad
rule database (2.441 um of trunk below M6, with its padding and track faults)
and accepts the clean one.

6. Not Checked
==============

``signoff`` and flat timing were not run on the top. The balance takes the
partition's registers at the middle of the view's clock tree path. Measured on
the routed lane with its own parasitics, the lane's mean register arrival lies
8.4 ps (SS) and 2.5 ps (FF) before the middle of its earliest and latest
register, so the true offsets are about that much lower than in the table of
section 3, within the budget at both corners. The remaining trunk wire of
section 4 is open. The partition's own derate of 10% in the top's
constraints, written for a one-corner abstract, still applies to the
per-corner views.

7. Later Changes
================

Sign-off wants a buffer at every switching port, and the run without PHY
port buffers failed it on 133 ports. The PHY port buffers were therefore put
back, in a 15.12 um band of rows between the core's west edge and the
partition column, so that each PHY bit still goes from its pin to its
partition's west pin without crossing the partition. The partition's 10%
derate was taken out of the top's constraints. Runs A and B of the run
record Top Sign-off follow from there.
