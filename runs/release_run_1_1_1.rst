=======================
Release Run, 1.1.1
=======================

1. Cause and Fix
================

After an APB reset alone, the first transfers on the APB side saw the core
as in reset. ``u_core_active_sync`` in ``pcs_reset_control`` and the 16
STATUS synchronizers of ``pcs_apb_regs`` took the APB reset, so for two
``apb_clk`` cycles after the APB logic left reset they showed their reset
values, not the core. A transfer presented in the first cycle after
``apb_rst_n`` rose completed 3 cycles later with STATUS 0, a count or
LOCK_LOST access ended with PSLVERR, and a CONTROL write of BOND0 and RELOCK0
completed with PSLVERR 0 but dropped the RELOCK bit, so the lanes never
relocked and the new bonding was never applied (Totanar-PCS Interface,
sections 12.2 and 12.3). The two relock acknowledge synchronizers and the
count acknowledge synchronizer had the same reset, which could hide a core
acknowledge still high. All 20 now take no reset (Totanar-PCS Specification,
sections 5.4 and 13.3).

The top bench's new test ``apb_reset`` (doc/top_bench.rst, section 3.3)
failed on a copy of the RTL with the old resets, with 10 errors in the
resets run, and passes on the mended RTL:

.. code-block:: text

   ERROR: STATUS read as the APB reset ends: 00000000, PSLVERR 0, 2 wait states, expected 0000cff1
   ERROR: count 010 read gave PSLVERR with the core out of reset
   ERROR: LOCK_LOST read as the APB reset ends: 00000000, PSLVERR 1, 2 wait states, expected 000005a0
   ERROR: CONTROL write of BOND0 and RELOCK0: CONTROL 00000001, RELOCK not busy

The chain-end item of the floorplan and scan check could not fail.
``is_first_stage`` looked only at the cell driving D, and synthesis puts each
``pcs_sync_bit``'s synchronous reset gate there, so neither the stitching nor
the check ever saw a first stage. It now searches up to four levels of logic
ahead of D for a flop of another clock, or matches a ``stage1`` flop of a
``pcs_sync_bit``. On the placed top of the run below, ``make
check-floorplan-refuses-sync`` moved ``gen_relock_sync[0]``'s first stage to
the end of chain 4 and renamed it, and the check refused it:

.. code-block:: text

   edit: chain now ends on u_apb_regs/gen_relock_sync\[0\].u_sync/stage1$_SDFF_PN0_, renamed moved_flop
   check: scan FAIL, 1 problems, 1082 of 1082 scan flops in 5 chains, 0 spare flops tied and unchained
     chain 4 ends on the first synchronizer stage moved_flop

The RTL change touches placed logic, so the top is laid out again. Rather
than a second ECO on the release 1.1 database, the RTL and bench now hold
LOCK_LOST, and both levels are built from RTL by the flow. The release 1.1
ECO and the release 1.2 spare flow stay in the tree, outside the build
(README).

2. Run
======

The release 1.1.1 run is one ``make signoff`` from a fresh clone of commit
``1ff7a64``, with ``build/`` a link to an empty folder and the thread counts
pinned as for releases 1.0 and 1.1:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8 TOP_THREADS=8

It built the lane and the top from RTL to GDS and views, signed off each with
``--record``, which wrote ``runs/signoff.csv``, ran every project check on
both levels and ran ``make bench-relock-resets``. The run took 2 h 36 min 59 s (03:20:19 to 05:57:18 UTC, 2026-12-26) and
ended with exit 0. A development sign-off of the same design files ran
beside its first hour, and a CI run beside its last 34 minutes.

.. code-block:: text

   signoff run signoff/pcs_lane.toml -j 6 --record
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/pcs_top.toml -j 8 --record
   SIGNOFF PASS pcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone lay where the sign-off finds no locked limits to compare, so the
lane's ``lock`` check was not applicable in the run. The locked limits were
then linked beside the clone, before the top's sign-off started, and
``signoff run signoff/pcs_lane.toml --only lock`` in the same clone passed 2
of 2 items. Both configurations include the locked limits unchanged.

The project checks all passed:

.. code-block:: text

   PASS floorplan pcs_lane: every check ok
   PASS floorplan pcs_top: every check ok
   check_floorplan: broken floorplan refused
   check_floorplan: open halo refused
   check_floorplan: chain ending on a first stage refused
   PASS rules pcs_lane: trunk, padding
   PASS rules pcs_top: trunk, padding, tracks
   PASS figures pcs_lane: SLVT share 0.0% within 32%
   PASS figures pcs_top: SLVT share 22.1% within 32%
   PASS scan_shift pcs_lane: chain 0 423 flops, chain 1 424 flops, chain 2 424 flops, chain 3 424 flops, 256 bits checked past each
   PASS scan_shift pcs_top: chain 0 1938 flops, chain 1 1943 flops, chain 2 1942 flops, chain 3 1943 flops, chain 4 96 flops, 256 bits checked past each
   PASS flat_timing pcs_top: setup at SS and hold at SS and FF met, boundary paths included
   PASS reset_x pcs_top: no unknown control output in 2000 core cycles after a 40-cycle settle
   PASS reset_x pcs_lane: no unknown control output in 2000 core cycles after a 8-cycle settle

Each self-test of ``make check-selftest`` rejected its bad input and accepted
its clean one. ``make bench-relock-resets`` ran its 170
trials (offsets -20 to 149) in 9.2 s and ended with BENCH PASS.

The top's stitching now keeps first stages off the chains' ends itself, so
the clock-tree stage's name-based swap of a chain's last flop found nothing
to do (no ``cts: ... ended on`` line). The pin order written from the routed
top (``make pin-order``) differs from release 1.0's only in its source line.

3. Figures
==========

The main figures are listed below, from each configuration's ``report.json``
in the run of section 2, beside those of release 1.1 (runs/release_run_1_1.rst).

============================================ ================= ================= ======================
Figure                                       ``pcs_lane``      ``pcs_top`` 1.1   ``pcs_top`` 1.1.1
============================================ ================= ================= ======================
Setup slack, worst mode and corner (SS)      +28.0 ps          +104.3 ps         +85.0 ps
Hold slack, worst mode and corner (FF)       +6.8 ps           +7.5 ps           +6.7 ps
Latency, TBT3 and USB4                       12, 12 cycles     17, 17 cycles     17, 17 cycles
Sustained rate, lost words                   20.625 Gb/s, 0    20.625 Gb/s, 0    20.625 Gb/s, 0
Mutants, all and control                     100%, 90%         96.7%, 95%        96.7%, 95%
Coverage, lines and branches                 100%, 100%        98.0%, 98.0%      98.0%, 98.0%
Placed cells of the level                    24,861            5,922             5,952
Power, sustained workload (estimate)         20.5 mW           113.5 mW          113.5 mW
Static IR drop (estimate)                    0.78%             1.35%             1.35%
Worst clock slew at a register               27.5 ps           48.7 ps           41.0 ps
Flat timing, setup at SS and hold at FF      --                +28.0, +3.9 ps    +28.0, +3.0 ps
============================================ ================= ================= ======================

The lane is the same layout as in releases 1.0 and 1.1, since its RTL and
flow did not change, and every figure of it is unchanged. The top is laid
out afresh. Its worst hold is +6.7 ps at FF on the scan input of a
codeword-buffer pointer flop, and flat hold inside the hierarchy is +3.0 ps
(boundary paths +17.2 ps), against +3.9 ps on release 1.1. Its worst clock
slew at a register falls back from the ECO's 48.7 ps, since no register is
added to a built tree.

4. Release Check
================

``signoff run --release`` ran on the same build, in the clone at commit
``3101928``, which holds the recorded ``runs/signoff.csv``, each level with its
own ``--out`` folder, and compared every recorded figure with the record. The
lane's took 12 min 27 s. The top's first run was stopped unfinished after 55
minutes, and a second one, started afresh in the same folder, took 59 min
47 s:

.. code-block:: text

   signoff run signoff/pcs_lane.toml --release -j 6 --out build/signoff_release/pcs_lane
   SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/pcs_top.toml --release -j 8 --out build/signoff_release/pcs_top
   SIGNOFF PASS pcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Commit ``3101928`` is tagged ``v1.1.1``.

5. Repeat Run
=============

After the top bench's tests were moved into processes of their own
(runs/top_bench_build.rst) and the reset synchronizer's cell model was
mended, ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8 TOP_THREADS=8``
ran again from a fresh clone of commit ``aed0194``, whose RTL, constraints
and flow are those of ``1ff7a64``, with an empty build folder and the
``lock`` check applicable. It ended with exit status 0 in 65 min 36 s, with
nothing else on the machine:

.. code-block:: text

   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed, with each self-test rejecting its bad input and
the three floorplan refusals, and ``make bench-relock-resets`` passed its 170
trials in 7.3 s. The final DEF and netlist of each level are byte for byte
those of the run of section 2, the recorded ``runs/signoff.csv`` was written
again unchanged, and flat timing gave the same figures (+28.0 ps setup,
+3.0 ps hold). The run took under half the time of section 2's, since the
top bench's builds for the bench, coverage, mutant and netlist checks now
compile in parallel.

6. What Was Not Run
===================

The release 1.2 spare flow was not run on release 1.1.1. In ``make
bench-build``, the phases run fails at power-up with ``apb_pready high
during APB reset`` at its seed of 7 on this RTL and on that of release 1.1
alike, since the kit cell models there take an asynchronous reset only on its
edge. The sign-off's own bench passes it.
