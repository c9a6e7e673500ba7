=================
Top Back-End Runs
=================

The top's back-end runs are listed below, one row a stage, in the columns of
the run table. Slacks are the flow's own, worst over the slow and fast
corners. Overflow is the global router's, DRC the detailed router's violation
count, and area the standard-cell area without fill and taps.

Every figure rests on partition timing views, so all are estimates. The clock
tree and global route read the placed lane's abstract in both corners. The
final row reads the routed lane's slow and fast views on the same database.

======== =================== ========== =========== ========== ========== ===== ============
Run      Stage               WNS (ps)   TNS (ps)    Hold (ps)  Overflow   DRC   Area (um2)
======== =================== ========== =========== ========== ========== ===== ============
1        Clock tree          -0.9       -0.9        -2.8       --         --    860.0
1        Global route        -21.0      -41.2       -28.8      0          --    877.4
1        Detailed route      -48.8      -105.2      -66.5      --         0     877.4
1        Final               -589.5     -52217.8    -106.9     --         --    877.4
======== =================== ========== =========== ========== ========== ===== ============

Run 1 is the first top run through ``flow/pcs_top/cts.tcl``,
``global_route.tcl``, ``detail_route.tcl`` and ``finish.tcl``. The global
route row misses the target of non-negative setup and hold, and the trunk
rule fails with 11,529.5 um below M6 on 477 nets. Padding (0 of 1,638 padded
cells short of a site) and the reserved M7 tracks (0 shapes on 563 tracks)
pass. The runs are described in the top's clock tree and routing records.
