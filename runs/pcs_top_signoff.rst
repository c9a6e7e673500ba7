============
Top Sign-off
============

1. Runs
=======

Both runs were built by ``make route-top gds-top views-top`` on eight
threads, on run 6 of the lane (``pcs_lane`` SIGNOFF PASS), with the relock
fix of commit ``02802fd`` in the RTL. Run A is commit ``257543b``. Run B is
run A with the power grid pitches halved, built again from the floorplan.
``signoff run signoff/pcs_top.toml`` was run with every group on each. The
stage figures are listed below (worst over SS and FF, flow's own slacks).

========= ============== ========== ========== ========== ===== ===========
Run       Stage          Setup WNS  Hold WNS   Overflow   DRC   Cell area
========= ============== ========== ========== ========== ===== ===========
A         Clock tree     110.2 ps   12.3 ps    --         --    838.0 um2
A         Global route   92.2 ps    12.3 ps    0          --    838.0 um2
A         Final          98.6 ps    7.8 ps     --         0     838.0 um2
B         Final          96.4 ps    7.2 ps     --         0     838.0 um2
========= ============== ========== ========== ========== ===== ===========

2. Run A
========

Run A passed 28 checks and failed only the IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 4.104 % (at most 2), 28.7 mV at u_buffer1/u_sram/u_macro (159.268, 100.32)
         fail drop/VDD: 4.1487 % (at most 2), 29 mV at u_buffer0/u_sram/u_macro (159.268, 31.2)
   SIGNOFF FAIL pcs_top (not signed off): 28 passed; failed: ir

Only one M5 strap of each net crossed each deskew SRAM (8.36 um wide, straps
at 5.4 um), joined to 18 of its M4 stripes, and the north partition read
0.679 V, 3.0% down, with M8 and M9 at 21.6 um. An earlier run of the same
scripts had failed the crossing check, because the APB scan chain ended on a
synchronizer's first stage behind its reset gate, and the port buffer check,
because that chain's scan output had no buffer. Both are mended in the clock
tree stage of run A.

3. Run B
========

Run B halves the pitch of M5 (2.7 um) and of M8 and M9 (10.8 um). Three
straps of each net now cross each SRAM. The drop fell as listed below.

========================== ============ ============
Node                       Run A        Run B
========================== ============ ============
Worst, VDD                 4.15%        1.34%
Worst, VSS                 4.10%        1.30%
Partition u_lane3, VDD     3.0%         1.1%
Deskew SRAM, VDD           4.15%        1.34%
========================== ============ ============

With the partition's own 0.78% the total is 2.1% of the 3% per rail. Power
is 113.0 mW under the sustained workload, the partitions taking their own
measured 20.5 mW each. Both figures rest on the SRAM's typical-only model and
are estimates.

The project's own checks on run B gave the figures below.

=============================================== ============================
Check                                           Result
=============================================== ============================
Flat timing, setup at SS (all, boundary)        +28.0 ps, +57.0 ps
Flat timing, hold at FF (all, boundary)         +4.5 ps, +16.1 ps
Scan shift, five chains                         pass (1,934 to 1,939 and 88 flops)
Trunk wire below M6                             6.9 um on 13 nets (fails)
Signal wire on reserved M7 tracks, padding      0, 0
SLVT share                                      19.8%
core_clk insertion at SS, skew                  303.9 to 408.0 ps, 104.1 ps
=============================================== ============================

4. Open
=======

The trunk rule still fails at the top. The lane's trunk ECO stages reached 0
there but have not been applied to the top.
