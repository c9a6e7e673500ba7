=====================
Release Run, 1.1
=====================

1. Run
======

The release 1.1 run is one ``make signoff`` from a fresh clone of commit
``63d53df``, with ``build/`` a link to an empty folder and the thread counts
pinned, as for release 1.0:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8 TOP_THREADS=8

It built the lane and the release 1.0 top from RTL to GDS and views, signed
off each, built the LOCK_LOST ECO on the routed release 1.0 top, signed it
off, ran every project check on both top databases and ran
``make bench-relock-resets``. Every sign-off ran with ``--record``, which
wrote ``runs/signoff.csv``. The run took 2 h 19 min 29 s (00:15:35 to
02:35:04 UTC, 2026-12-25) and ended with exit 0. The ECO's steps gave the
same figures as run E4 of runs/lock_lost_eco.rst:

.. code-block:: text

   eco: 174 gates added, 24 flops added, 49 start gates reused, 22 pins reconnected, 45 pins kept by proof, 48 start gates unused
   eco: 223 cells added, 48 removed, 0 resized, 0 moved, 339 nets routed again, 1836 fillers cleared
   finish: final: setup WNS 93.6 ps, TNS 0.0 ps, hold WNS 7.5 ps, TNS 0.0 ps, cells 5922, cell area 863.2 um2, SLVT 19.9%

After the run, ``make handoff`` ran on the same build in 64 s and wrote the
release 1.0 views into ``build/handoff`` and the release 1.1 views into
``build/handoff_lock_lost``, 20 files each with a MANIFEST. The two
``pcs_top.lef`` files are the same file, and the two pin orders differ only
in their source line.

2. Verdicts
===========

.. code-block:: text

   signoff run signoff/pcs_lane.toml -j 6 --record
   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/pcs_top.toml -j 8 --record
   SIGNOFF PASS pcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff run signoff/pcs_top_lock_lost.toml -j 8 --record
   SIGNOFF PASS pcs_top_lock_lost: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's ``frozen`` check kept the pins, the pin order and the outline of
the release 1.0 database, and its goals held the ECO's own figures:

.. code-block:: text

   cells_added=223 cells_removed=48 cells_resized=0 cells_moved=0 nets_rerouted=420

The project checks on the ECO database (``make eco-checks``) all passed:

.. code-block:: text

   PASS rules pcs_top: trunk, padding, tracks
   PASS figures pcs_top: SLVT share 19.9% within 32%
   PASS scan_shift pcs_top: chain 0 1934 flops, chain 1 1939 flops, chain 2 1954 flops, chain 3 1939 flops, chain 4 96 flops, 256 bits checked past each
   PASS flat_timing pcs_top: setup at SS and hold at SS and FF met, boundary paths included
   PASS lef_equal: build/eco/lock_lost/layout/pcs_top/views/pcs_top.lef equals build/pcs_top/views/pcs_top.lef
   PASS selftest lef_equal: bad input rejected
   PASS reset_x pcs_top: no unknown control output in 2000 core cycles after a 40-cycle settle

The floorplan check of the ECO database, run with the fill taken out,
reported every item ok, and the release 1.0 checks (``own-checks``) passed
as in the release 1.0 run. ``make bench-relock-resets`` ran its 170 trials
in 8.2 s and ended with BENCH PASS.

3. Release Check
================

The ECO's sign-off with ``--release`` ran on the same build, in the clone at
commit ``4d6836f``, which holds the recorded ``runs/signoff.csv`` and no other
change, with its own ``--out`` folder, and compared every recorded figure
with the record:

.. code-block:: text

   signoff run signoff/pcs_top_lock_lost.toml -j 8 --release --out build/signoff_release/pcs_top_lock_lost
   SIGNOFF PASS pcs_top_lock_lost: 31 passed; not applicable: antenna, rebuilt, faults

It took 44 min 57 s (02:32:42 to 03:17:39 UTC), the last 13 min of it with a
CI run beside it. The ``record`` check passed 19 of 19 items and ``goals`` 9
of 9. The surviving mutants that it names, 8 and 92, are those of the known
weaknesses in the README. ``pcs_lane`` and the release 1.0 ``pcs_top`` are
unchanged since their ``--release`` runs of release 1.0, and were not run
with ``--release`` again.

4. Figures
==========

The main figures are listed below, from each configuration's
``report.json`` in the run of section 2.

============================================ ================= ================= ======================
Figure                                       ``pcs_lane``      ``pcs_top`` 1.0   ``pcs_top_lock_lost``
============================================ ================= ================= ======================
Setup slack, worst mode and corner (SS)      +28.0 ps          +104.8 ps         +104.3 ps
Hold slack, worst mode and corner (FF)       +6.8 ps           +7.5 ps           +7.5 ps
Latency, TBT3 and USB4                       12, 12 cycles     17, 17 cycles     17, 17 cycles
Sustained rate, lost words                   20.625 Gb/s, 0    20.625 Gb/s, 0    20.625 Gb/s, 0
Mutants, all and control                     100%, 90%         96.7%, 95%        96.7%, 95%
Coverage, lines and branches                 100%, 100%        97.6%, 97.7%      98.0%, 98.0%
Placed cells of the level                    24,861            5,747             5,922
Registers                                    1,695             1,064             1,088
Power, sustained workload (estimate)         20.5 mW           113.4 mW          113.5 mW
Static IR drop (estimate)                    0.78%             1.35%             1.35%
Worst clock slew at a register               27.5 ps           25.4 ps           48.7 ps
DRC violations                               0                 0                 0
============================================ ================= ================= ======================

Flat timing across the hierarchy on the ECO database gave +28.0 ps of setup
at SS and +3.9 ps of hold at FF (boundary paths +51.0 and +15.8 ps), against
+28.0 and +3.8 ps on release 1.0. The worst clock slew at a register rose
from 25.4 to 48.7 ps, within the 60 ps limit, because the ECO's 24 registers
load existing leaves of the trees. The top's recorded power is 113.432 mW,
against 113.029 mW in the release 1.0 record, on the same layout, since its
workload run now also plays the byte sweep.
