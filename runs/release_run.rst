===========
Release Run
===========

1. Run
======

The release run is one ``make signoff`` from a fresh clone of commit
``a6215d1``, with ``build/`` a link to an empty folder and the thread counts
pinned:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8 TOP_THREADS=8

Placement runs on 4 threads (``thread_count`` in each level's settings) and
routing on 8. The run built both levels from RTL to GDS and views, signed off
each level with ``--record``, which wrote ``runs/signoff.csv``, and ran every
project check. It took 71 min 8 s (12:24:22 to 13:35:30 UTC, 2026-12-24) and
ended with exit 0. An earlier run of the same command on the same commit, on
another machine, had taken 76 min 59 s and written the same
``runs/signoff.csv``, figure for figure; the two files were compared with
``diff``.

After the run, ``make handoff`` (30 s, 20 files in ``build/handoff`` with its
``MANIFEST``; ``doc/pin_order.rst`` and ``.csv`` came out unchanged) and
``make pictures`` (25 s) ran on the same build. The sign-off command refuses
``--release`` together with ``--record``, since a release compares its
figures with the record, so each level's ``--release`` run is a run of its
own on the same build after the record (section 3).

2. Verdicts
===========

.. code-block:: text

   signoff run signoff/pcs_lane.toml -j 6 --record
   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/pcs_top.toml -j 8 --record
   SIGNOFF PASS pcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off took 1,272 s to its last check (``mutants``); ``drc``
ended at 1,188 s.

3. Release Check
================

Each level's sign-off with ``--release`` ran on the same build, in a clone
at commit ``3804f58`` (tagged ``v1.0``; the design files are those of
``a6215d1``, so no stage was redone), each with its own ``--out`` folder,
side by side, and compared every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/pcs_lane.toml -j 6 --release --out build/signoff_release/pcs_lane
   SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/pcs_top.toml -j 8 --release --out build/signoff_release/pcs_top
   SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took 11 min 21 s and the top's 30 min 17 s (14:50:22 to
15:20:39 UTC). The ``record`` check passed 18 of 18 items for the lane and
19 of 19 for the top, and ``goals`` 5 of 5 at each level, the outlines'
``die_area_um2`` among them. The surviving mutants that each run names are
those of the known weaknesses in the README: the lane's survivors 91 and 106,
the top's 8, 10, 92 and 93.

4. Figures
==========

The main figures of both levels are listed below, from each level's
``report.json`` in the run of section 2; ``runs/signoff.csv`` holds every
recorded figure.

============================================ ================= =================
Figure                                       ``pcs_lane``      ``pcs_top``
============================================ ================= =================
Setup slack, worst mode and corner (SS)      +28.0 ps          +104.8 ps
Hold slack, worst mode and corner (FF)       +6.8 ps           +7.5 ps
Latency, TBT3 and USB4                       12, 12 cycles     17, 17 cycles
Sustained rate, lost words                   20.625 Gb/s, 0    20.625 Gb/s, 0
Mutants caught, all and control              100%, 90%         93.3%, 90%
Coverage, lines and branches                 100%, 100%        97.6%, 96.8%
Power under the sustained workload           20.47 mW          113.03 mW
Static IR drop                               0.78% (5.45 mV)   1.34% (9.40 mV)
Placed cells                                 24,861            5,747
Cell area                                    3,006.4 um2       842.2 um2
Die area                                     6,989.1 um2       48,638.9 um2
Wire length                                  121,746 um        44,941 um
Clock latency (mean, SS)                     223.7 ps          334.7 ps
DRC violations                               0                 0
============================================ ================= =================

Power and IR rest on the SRAM's typical-only model and are estimates. The
top's IR run (its ``ir/VDD.tcl``) loaded each of ``u_lane0`` to ``u_lane3``
with 20.468 mW, the lane's recorded power, and each deskew SRAM
(``u_buffer0/u_sram/u_macro`` to ``u_buffer3/...``) with 7.01 mW, 113.03 mW
over 5,755 instances.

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
Rules, lane                    Trunk wire below M4 0.000 um on 56 nets; padding 0 violations    PASS
                               on 5,589 cells
Rules, top                     Trunk wire below M6 0.000 um on 62 nets; padding 0 violations    PASS
                               on 1,621 cells; 0 shapes on 563 reserved M7 tracks
Figures, lane and top          SLVT share 0.0% and 19.6%, within 32%                            PASS
Scan shift, lane               4 chains of 423 to 424 flops, 256 bits past each                 PASS
Scan shift, top                5 chains of 1,934 to 1,939 and 88 flops, 256 bits past each      PASS
Reset-X, lane and top          No unknown control output in 2,000 core cycles                   PASS
Flat timing                    Setup +28.0 ps at SS, hold +27.7 ps at SS and +3.8 ps at FF;     PASS
                               boundary paths +51.3 ps (setup), +19.6 ps (hold, FF);
                               0 unannotated drivers
Self-tests                     Every check fails on its bad input, the single-copy SPEF         PASS
                               fault included
============================== ================================================================ ========

The clock trunk came down in the stages as below (the route stages' own
count, which leaves out the 0.5 um of pin access as the rule script does).
In the lane, detailed routing left 14.290 um on 16 of 56 trunk nets, the
first trunk pass 2.066 um on 4, and the repair pass took it to 0. At the top,
detailed routing left 8.341 um on 13 of 62 nets, the first ECO round 0.216 um
on ``u_apb_regs/read_clk``, and the second round 0. Every pass ended with 0
violations. The top's ``7_cts`` moved 75 of 93 trunk cells clear of the
straps and closed 16 of 39 short trunk hops by moving the load cell
(runs/pcs_top_trunk.rst).

6. Not Checked
==============

The DRC deck ran on a sample of windows at each level, as the sign-off
command chooses. Reset-X runs on the RTL, not on the gate netlist. The flat
timing reads the SS and FF corners only, not TT. Paths through the SRAMs
rest on the typical-only model at every corner.

7. Earlier Release Builds
=========================

The first release build, from a fresh clone of commit ``6f629b7``, stopped
before the top's first stage: the lane's abstract session wrote the timing
view beside the LEF, but only the LEF had a make rule. The view now depends
on the LEF (commit ``27037cd``).

The second, from commit ``27037cd`` (62 min 42 s), gave SIGNOFF PASS for the
lane with ``--record`` and ``--release``, and SIGNOFF FAIL for the top on
``crossings``: the APB scan chain ended on a synchronizer's first stage
(``u_apb_regs.gen_status_sync[6].u_sync.stage1``). The chain-end step of
``7_cts`` now walks back along the chain to the nearest flop that is not a
first stage and moves it to the end (commit ``a3041d2``). The top, rebuilt
from ``7_cts`` in that build folder, then passed with ``--record`` and
``--release``. That build missed the clock trunk rule at both levels: the
top 0.449 um on 3 of 62 nets, and the lane 1.620 um on 2 of 56, where the
windows at the cleared nets' pins, opened for the top's second ECO round,
also opened in the lane's repair pass. Commit ``a6215d1`` opens those
windows at the top only and closes the top's short trunk hops in ``7_cts``;
the run of section 1 is the first whole ``make signoff`` with both levels at
0.
