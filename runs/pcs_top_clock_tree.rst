=============================
Top Clock Tree and Partitions
=============================

1. Run
======

The clock tree of ``pcs_top`` was built by ``flow/pcs_top/cts.tcl`` on the
placed top (4,809 cells, 1,058 scan flops, four ``pcs_lane`` partitions and
four ``fakeregfile_64x64``). The partitions were timed by the placed lane's
abstract (``build/pcs_lane/abstract/pcs_lane.lib``), a slow-corner view whose
clock tree path is 250 ps (min) to 351 ps (max). Both corners read that view,
so every figure here is an estimate. Latencies are slow-corner arrivals on
placement parasitics.

2. Macro Tree
=============

With the partition and SRAM clock pins left on the net, the tree builder put
them on a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 13 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 660 sinks.

The partitions' pins came at 158 ps, so their registers sat 351 ps later at
509 ps, while the top's registers were at 320 ps. A path from a partition into
the top's capture registers lost 213 ps to skew. The SRAM read clocks came at
657 ps.

The SRAM clock pins were meant to be held out of the build, but none was
found: the kit's LEF marks ``wclk`` and ``rclk`` as ``USE SIGNAL``, so a
search by the pin's signal type returns nothing. The top's script finds the
macro clock pins by the timer (``sta::is_clock``) instead. The shared script
``flow/common/cts.tcl`` still searches by signal type.

3. Partition Branch and Root Delay
==================================

The partition and SRAM clock pins were then held out of the build. The SRAMs
were hung beside their pins on a sibling of the nearest last-stage register
buffer, and the partitions on a branch of their own from the clock port (one
BUFx12f at the port, one beside each partition pin). The register tree alone
ended at about 140 to 200 ps, so the partitions' registers came some 300 ps
after the top's.

The script now reads the middle of the view's clock tree path (300.6 ps) and
puts BUFx4 stages in front of the register tree's root until the top's mean
register arrival meets the partitions':

.. code-block:: text

   cts: partition registers at 475.5 ps (pins and 300.6 ps of view), top registers at 276.7 ps
   cts: 7 BUFx4_ASAP7_75t_L stages at the register root, top registers at 447.8 ps, partition registers at 450.5 ps

The first repaired run left setup at -31.4 ps on the PHY inputs of lane 0.
Hold repair had put HB4xp67 cells in front of the long PHY nets (see section
4), and one of them drove 23 fF with a 441 ps slew. Slew repair and setup
repair were then run once more after hold repair.

The figures of the runs are listed below (worst over both corners).

================================= ========== ========== =========== ============
Run                               Setup WNS  Setup TNS  Hold WNS    Cell area
================================= ========== ========== =========== ============
Macro tree, after repair          48.7 ps    0.0 ps     14.0 ps     891.8 um2
Partition branch, no root delay   -40.1 ps   -46.2 ps   14.1 ps     890.6 um2
Root delay, after repair          -31.4 ps   -512.3 ps  -2.8 ps     863.3 um2
Root delay, setup repaired again  -0.9 ps    -0.9 ps    -2.8 ps     860.0 um2
================================= ========== ========== =========== ============

The first row meets both checks on the abstract, but its partitions' registers
stand about 190 ps behind the top's, so its slack at the partition boundary
depends on an unbalanced tree and on the abstract's figures. It was not kept.

4. PHY Inputs
=============

Every hold repair in this set is on the PHY inputs. Their port buffers stand
in the top's strip, east of the partition column, because the column has no
rows, so each PHY bit crosses the 121 um partition twice (port to buffer, then
buffer back to the partition's west pin). The abstract asks for 283 ps of
setup and some 70 ps of hold at those pins at once, since the placed lane has
no hold repair of its own. The routed lane's views will replace both figures.

5. Not Checked
==============

Fast-corner figures rest on the slow view. The balance was computed at the
slow corner only, and must be computed again on the routed lane's views.
