==================
Lane Sign-off Pass
==================

1. Run
======

``signoff run signoff/pcs_lane.toml`` was run with every group on run 5 of
the run table (layout from commit ``841bb74``, bench from ``d2da829``), after one run with ``--record`` that wrote ``runs/signoff.csv``.
The verdict was:

.. code-block:: text

   PASS  slack        37 of 37 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Figures
==========

The run's main figures are listed below. Power and IR drop rest on the
SRAM's typical-only model, so both are estimates.

============================ ============== ==================
Figure                       Result         Limit
============================ ============== ==================
Setup slack, worst corner    +27.8 ps       at least 0
Hold slack, worst corner     +4.8 ps        at least 0
Lane latency, TBT3 and USB4  12 and 12      at most 15 cycles
Sustained rate               20.625 Gb/s    at least 20.625
Power, sustained workload    20.5 mW        --
IR drop                      0.78%          at most 1.0%
Cell area                    3,006.4 um2    --
Die area                     6,989.1 um2    --
============================ ============== ==================

3. Not Covered by the Run
=========================

The project's own trunk rule still fails on this layout with 14.3 um of
clock wire below M4 outside pin access (``make check-rules-lane``), and the
lane's hold slack of 4.8 ps is close to the 4 to 6 ps by which flat timing
can read worse than a block alone. Flat timing has not been run on it yet.
