===========================
Top Routing and Rule Checks
===========================

1. Run
======

The clock tree database of the top clock tree record was routed by
``flow/pcs_top/global_route.tcl`` and ``detail_route.tcl`` (4 threads) and
finished by ``finish.tcl``. The stage scripts were run directly, with the
environment of ``mk/route_top.mk``, and the GDS by ``make gds-top``. Global
and detailed routing read the placed lane's abstract in both corners. By the
time of the final stage the routed lane's views existed (``pcs_lane_ss.lib``,
``pcs_lane_ff.lib``, and a LEF identical to the abstract's), and the final
stage read those. All figures are estimates on partition views.

2. Routing
==========

Global routing met no overflow, and detailed routing ended clean:

.. code-block:: text

   M6              543996         60994           11.21%             0 /  0 /  0
   Total          3291942        162355            4.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 105162 um
   [INFO DRT-0199]   Number of violations = 2093.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Global routing with repair took 32 minutes and detailed routing 23 minutes.
The GDS holds the routed lane's own layout in the four partitions, and the
SRAMs stay empty cells:

.. code-block:: text

   gds: fakeregfile_64x64 has no layout in the kit and stays empty
   gds: build/pcs_top/final.gds written, 0 errors

3. Timing
=========

The figures at each stage are listed below.

====================================== ========== ============ ========== ============
Stage                                  Setup WNS  Setup TNS    Hold WNS   Hold TNS
====================================== ========== ============ ========== ============
Global route, before repair            -93.4 ps   -1,901.0 ps  -29.8 ps   -371.8 ps
Global route, repaired                 -21.0 ps   -41.2 ps     -28.8 ps   -516.2 ps
Detailed route, extracted              -48.8 ps   -105.2 ps    -66.5 ps   -1,879.4 ps
Final, routed lane views               -589.5 ps  -52,217.8 ps -106.9 ps  -8,832.9 ps
====================================== ========== ============ ========== ============

The target, non-negative setup and hold at both corners at global route, is
missed. Every failing path is a PHY input into a partition. Each PHY net runs
from the west edge to its port buffer in the top's strip and back across the
121 um partition to the partition's west pin, and hold repair against the
abstract added delay cells on the same nets:

.. code-block:: text

   400.0  850.2 v input external delay
   138.8  989.0 v phy_data[43] (in)
   162.9 1151.9 v hold1695/Y (HB4xp67_ASAP7_75t_L)
    91.0 1242.9 v hold764/Y (HB4xp67_ASAP7_75t_L)
    28.6 1271.5 v input87/Y (BUFx2_ASAP7_75t_L)
    42.6 1314.1 v hold765/Y (BUFx2_ASAP7_75t_L)
   121.6 1435.7 v u_lane1/phy_data[11] (pcs_lane)
  -589.5   slack (VIOLATED)

With the routed views the partitions' registers sit 163 to 227 ps behind the
pin instead of the abstract's 250 to 351 ps. The top's tree was balanced to
the abstract, so its registers now come about 130 ps after the partitions',
and the PHY budget, which counts from the top's mean arrival, loses that too.

The fixes that follow are a clock tree built again on the routed views (the
root delay is computed from the view, so fewer stages result), PHY ports
joined to the partition pins without a port buffer in the strip, and hold
repaired on the routed views, which hold the lane's own input repair.

4. Rule Checks
==============

``make check-rules-top`` on ``final.odb`` reported:

.. code-block:: text

   FIGURE clock_trunk_nets 773
   FIGURE clock_trunk_low_wire_um 11529.544
   FIGURE padded_cells 1638
   FIGURE padding_violations 0
   FIGURE reserved_tracks 563
   FIGURE reserved_track_shapes 0
   FAIL rules pcs_top: trunk

Padding and the reserved M7 tracks are clean. The trunk rule fails on 477
nets. The check counts every partition pin as a clock sink, since the lane's
abstract marks no pin as a clock, so the PHY, scan input and scan control
nets into the partitions, with their port and repair buffers, count as trunk.
By name, 33 of the failing nets are clock nets, with 176 um below M6, 91 um
of it on ``clknet_lane_root``. The other 444 carry the rest.

The flow marked every such net as a clock net and set the clock range to
M6-M7 before global routing, but the router left guides below M6 on them:

.. code-block:: text

   clknet_lane_root sig=CLOCK guides=M6 12 M7 3 M5 12 M4 5 M3 5 M2 5 M1 5
   net105 sig=CLOCK guides=M4 10 M5 5 M6 4 M7 1 M3 26 M2 1 M1 1

The clock layer range therefore does not hold these nets. Routing the trunk
nets first, alone, with the signal range set to M6-M7, and then the rest
with the full range, was not tried.

5. Not Checked
==============

``signoff`` was not run on the top. Flat timing was not run. The figures of
the first three rows rest on the placed lane's abstract, read into both
corners. ``make route-top`` was not run as a whole, because the placement
stamps of both levels no longer match their inputs, and it would rebuild the
lane's placement.
