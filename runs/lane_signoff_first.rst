=========================
Lane First Full Sign-off
=========================

1. Run
======

``signoff run`` was run with every group on run 4 of the run table, with
``[files]`` pointing at ``build/pcs_lane/final.odb`` and
``build/pcs_lane/final.gds``. The verdict was ``SIGNOFF FAIL``, with 23
checks passed. The failed checks are listed below.

============ ========================================================== ======================
Check        Finding                                                    Owner of the cause
============ ========================================================== ======================
slack        Hold at FF -47.5 ps and at TT, 37 PHY input endpoints      Input budgets
sdc          No ``[[timing.port]]`` entry in the copy that ran          Configuration
gatesim      Final netlist only: wrong SRAM data, no block lock         Open
power, ir    The workload fails on the final netlist (as gatesim)       Open
record       No row in ``runs/signoff.csv``                             Release step
============ ========================================================== ======================

Setup passed at every corner (+9.1 ps at SS), as did placement, routing (no
router marker), grid, macros, electrical, clocks, DRC and LVS. The run record
Lane Input Port Hold gives the hold miss.

2. Gate Simulation
==================

Every bench run passes on the synthesized netlist and fails on the final one,
for example:

.. code-block:: text

   ERROR: lane 0: codeword 51 word 0 at edge 2605: got fcae243f1 expected b544643f1
   ERROR: no block lock after 6865 valid words, bound 6864, at case cycle 7575

Equivalence in the same run proved all 42 outputs, all 1,695 registers' next
states, clocks and resets, and all 288 SRAM inputs equal to the synthesized
netlist, with the scan controls at 0. The netlists therefore differ in
simulation only, where cells have no delay and the final netlist adds the
clock tree, the SRAM clock buffers and the ICG branches. The cause is not yet
found; a race between the SRAM clock pins and the registers that feed them is
the first suspect, since the first wrong word comes out of the codeword
buffer.
