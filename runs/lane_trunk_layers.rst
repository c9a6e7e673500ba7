=========================
Lane Clock Trunk Layers
=========================

1. Rule
=======

Clock nets from the root to the inputs of the last buffer stage must route on
M4 and M5 in the partition, measured by ``scripts/check_rules.tcl`` as wire
below M4 farther than 0.5 um from the net's own pins. The check counts 56
trunk nets in the lane, among them the two nets from the SRAM clock buffers to
the SRAM clock pins.

2. Runs
=======

The first routed run set ``set_routing_layers -clock M4-M5`` and marked every
trunk net as a clock net. The global router applies that range only to clock
nets with no register or macro clock pin, and the two SRAM nets kept M2 guides.
After detailed routing the check reported 7.132 um on 17 nets. Most of it was
on the root nets, which the tree builder gives a double-spacing rule, as rows
of 0.096 um M3 jogs along an M4 wire:

.. code-block:: text

   rules: trunk net core_clk has 1.296 um below M4 outside pin access
   rules: trunk net clknet_0_u_cw_buffer\/data_clk has 1.298 um below M4 outside pin access
   FIGURE clock_trunk_low_wire_um 7.132

The tree was then built with ``-apply_ndr none``, and after repair every
trunk net was routed once more, incrementally, with the signal range set to
M4-M5, so that the SRAM nets and any net the router counts as a leaf get the
trunk's range too. The global guides then held M2 and M3 only in the cells of
the nets' own pins (3 guides elsewhere), but the detailed router still left
them there for pin access, now farther than 0.5 um in places.

========================================== ================= ===========
Run                                        Low trunk wire    Nets
========================================== ================= ===========
Clock layer range only                     7.132 um          17
No tree rule, trunk range per net          4.742 um          18
As above, two sites of padding on trunk    10.081 um         16
cells
No tree rule, trunk range per net, again   49.670 um         16
========================================== ================= ===========

Padding around the trunk cells did not help. One net took a 6.8 um M2 and M3
detour, and the short stubs stayed, so the padding was taken out again. The
next run, with the same scripts as the second, gave 43.6 um on one net,
``clknet_0_core_clk_regs``, which joins only the root buffer to four buffers
and so is a clock net without register pins. The global router had given it
12 M2 and 12 M3 guides against 5 on M4 and 1 on M5, and reported 18 trunk
guides below M4 outside pin cells, against 3 in the second run. Neither the
clock layer range nor the incremental pass with the signal range narrowed to
M4-M5 holds a net reliably here.

3. Open Item
============

The rule is missed in every run. Besides the occasional whole net routed low
by the global router, stubs of 0.03 to 0.6 um remain between an M1 pin and
the M4 trunk where the detailed router leaves the guide. Untried fixes are to
route the trunk nets alone first (global and detailed routing with every other
signal net hidden and the range at M4-M5), then the rest around them, and an
ECO that destroys the wire of each offending trunk net and routes it again.
