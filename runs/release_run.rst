===========
Release Run
===========

1. Run
======

The release run is one ``make signoff`` from a fresh clone of commit
``27037cd``, with ``build/`` a link to an empty folder:

.. code-block:: text

   make signoff "SIGNOFF_FLAGS=--release --record" ROUTE_THREADS=8 TOP_THREADS=8

Placement runs on 4 threads (``thread_count`` in each level's settings) and
routing on 8. The run built both levels to GDS and views and ran every project
check in 62 min 42 s. The sign-off command refused the two flags together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so each level's sign-off was run again on the same build folder, first with
``--record`` (``signoff run signoff/pcs_lane.toml -j 6 --record``, 9 min
44 s, then the top's with ``-j 8``), and then with ``--release``, which
compares the figures with that record. The lane's release run used its own
``--out`` folder, so that the top's runs read the lane's recorded run.

2. First Attempt
================

The first ``make signoff`` from a fresh clone, of commit ``6f629b7``, built
the lane to GDS and signed it off:

.. code-block:: text

   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It then stopped before the top's first stage:

.. code-block:: text

   make[1]: *** No rule to make target 'build/pcs_lane/abstract/pcs_lane.lib', needed by 'build/pcs_top/1_scan.inputs'.

The lane's abstract session writes the timing view beside the LEF, but only
the LEF had a rule, and in every earlier build the view already existed. The
view now depends on the LEF by an empty rule (commit ``27037cd``), and a
``make -n signoff`` into an empty folder resolves every target. The run was
stopped and started again from a new clone and an empty folder.

3. Verdicts
===========

The verdict lines of the four sign-off runs on the release build are listed
below.

.. code-block:: text

   signoff run signoff/pcs_lane.toml -j 6 --record
   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/pcs_lane.toml -j 5 --release --out build/signoff_release/pcs_lane
   SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/pcs_top.toml -j 8 --record
   SIGNOFF FAIL pcs_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record

The lane's runs took 9 min 44 s and 11 min 18 s, the top's 26 min 17 s. The
lane's release run compared its 18 recorded figures and passed every goal,
the outline's ``die_area_um2`` among them. The top's release run was not
started, since its record run had failed. The top failed one item:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 63 s
         fail synchroniser/u_capture*.block_lock: u_capture2.block_lock to u_apb_regs.gen_status_sync[6].u_sync.stage1:
         stage 1 of 2 (u_apb_regs.gen_status_sync[6].u_sync.stage1) must feed one flip-flop of its own clock and nothing
         else, and feeds scan_out[4], u_apb_regs.gen_status_sync[6].u_sync.q

With the pins centred on the partitions, the stitching placed six
synchronizer first stages in a row at the end of the APB chain
(``gen_status_sync[6]``, ``[14]``, ``[2]``, ``[15]``, ``[7]`` and
``gen_relock_sync[0]``). The chain-end step of ``7_cts`` swaps the last two
flops only, and printed ``cts: scan_out[4] ends on
u_apb_regs/gen_status_sync\[6\].u_sync/stage1$_SDFF_PN0_, and the flop before
it cannot take its place``. The fix walks back along the chain to the nearest
flop that is not a first stage and moves it to the end; it has not been signed
off yet, and the item is in ``signoff/pending``.

4. Figures
==========

The main figures of both levels are listed below, from each level's
``report.json``; ``runs/signoff.csv`` holds every recorded figure.

============================================ ================= =================
Figure                                       ``pcs_lane``      ``pcs_top``
============================================ ================= =================
Setup slack, worst mode and corner           +28.0 ps          +102.8 ps
Hold slack, worst mode and corner (FF)       +5.3 ps           +7.8 ps
Latency, TBT3 and USB4                       12, 12 cycles     17, 17 cycles
Sustained rate, lost words                   20.625 Gb/s, 0    20.625 Gb/s, 0
Mutants caught, all and control              100%, 90%         93.3%, 90%
Coverage, lines and branches                 100%, 100%        97.6%, 96.8%
Power under the sustained workload           20.47 mW          113.03 mW
Static IR drop                               0.78%             1.34%
Placed cells                                 24,861            5,748
Cell area                                    3,006.4 um2       842.3 um2
Die area                                     6,989.1 um2       48,638.9 um2
DRC violations                               0                 0
============================================ ================= =================

Power and IR rest on the SRAM's typical-only model and are estimates. The
top's IR run loaded each ``pcs_lane`` with 20.467 mW and each deskew SRAM with
7.01 mW (5.51 mW from its Liberty view and the 1.5 mW of the limits), 113.0 mW
over 5,756 instances.

5. Project Checks
=================

``make signoff`` ran every project check on the release build. Each result
is listed below with its verdict line or figure.

============================== ================================================================ ========
Check                          Result                                                           Verdict
============================== ================================================================ ========
Floorplan, lane and top        Every target ok (utilization, outline, keep-outs, padding,       PASS
                               pins, layers, reserved tracks, macros, scan)
Floorplan on bad inputs        ``broken floorplan refused``, ``open halo refused``              PASS
Rules, lane                    Trunk wire below M4 1.620 um on 2 of 56 nets; padding 0          FAIL
                               violations on 5,589 cells
Rules, top                     Trunk wire below M6 0.449 um on 3 of 62 nets; padding 0          FAIL
                               violations on 1,621 cells; 0 shapes on 563 reserved M7 tracks
Figures, lane and top          SLVT share 0.0% and 19.6%, within 32%                            PASS
Scan shift, lane               4 chains of 423 to 424 flops, 256 bits past each                 PASS
Scan shift, top                5 chains of 1,934 to 1,939 and 88 flops, 256 bits past each      PASS
Reset-X, lane and top          No unknown control output in 2,000 core cycles                   PASS
Flat timing                    Setup +28.0 ps at SS, hold +4.1 ps at FF, boundary paths         PASS
                               +49.5 ps and +19.2 ps, 0 unannotated drivers
Self-tests                     Every check fails on its bad input, the single-copy SPEF         PASS
                               fault included
============================== ================================================================ ========

The lane's trunk wire was 0 in lane run 6 and is 1.620 um here
(``delaynet_9_core_clk`` 1.188 um, ``clknet_3_0__leaf_core_clk_regs``
0.432 um). Commit ``6f629b7`` opened obstruction windows at the pins of the
signal nets that a trunk repair clears, for the top's second round. The
lane's repair pass clears such nets, so its obstructions now had 148 windows
where lane run 6 had 27, and the trunk dropped into them. The windows at the
cleared nets' pins should be taken out again for the lane; that change has
not been run. The top's 0.449 um lies on ``u_buffer3/word_clk`` (0.237 um),
``u_buffer2/word_clk`` (0.183 um) and ``net607`` (0.029 um), after its ECO took
8.277 um on 16 nets down to 0.522 um in the first round and 0.449 um in the
second. Both stay in ``signoff/pending``.

6. Not Checked
==============

The top's sign-off with ``--release`` was not run. The DRC deck ran on a
sample of windows in each run, 103 of the top's 513, as the sign-off command
chooses. ``make handoff`` ran on the release build after the run (40 s, 20
files), with the documents of commit ``27037cd`` in it. ``make signoff``
itself ended with exit 2, since both of its sign-off steps were refused and
the two rule checks failed; every other step passed.

7. Chain-End Fix
================

The chain-end step of ``7_cts`` now walks back along the chain to the nearest
flop that is not a synchronizer's first stage and moves it to the end. The
top was rebuilt from ``7_cts`` in the release build folder with that change
(the lane untouched), and printed ``cts: scan_out[4] ended on
u_apb_regs/gen_status_sync\[6\].u_sync/stage1$_SDFF_PN0_, now on
u_apb_regs/gen_relock_sync\[0\].u_sync/q$_SDFF_PN0_``. Its sign-off with
``--record`` (21 min 6 s) gave:

.. code-block:: text

   SIGNOFF PASS pcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +103.7 ps, hold +7.3 ps, 113.03 mW, IR 1.34%, 5,746 cells and 0
DRC violations. Rerun on the rebuilt top, the project checks gave: rules FAIL
(trunk 0.449 um on 3 of 62 nets, unchanged), scan shift PASS through all five
chains, floorplan ok on every target, flat timing PASS (setup +28.0 ps, hold
+3.6 ps at FF, boundary +51.0 and +19.0 ps). The top's ``--release`` run on
this build, which compares its figures with that record, gave:

.. code-block:: text

   SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
