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

3. Cause of the Gate Simulation Failure
=======================================

The failure was traced to the lane bench. Its drive task assigned the PHY
inputs right after ``@(posedge core_clk)``, on the edge that samples them.
Verilator 5.046 let a flop see such a value when it folds the input logic
into its own sample. In the synthesized netlist ``word_valid`` (D is
``core_rst_n & phy_valid``) is a ``DFFHQNx1`` and read the new
``phy_valid``, so it took valid in the same cycle as ``word_data``. From the
first scan netlist onwards the flop is an ``SDFHx1``, whose next state uses D
twice, so the AND stays a separate signal that is sampled before it is
recomputed, and valid came a cycle after its data:

============================ ======================================
Netlist                      Gate simulation (12 runs, 4 starts)
============================ ======================================
Synthesized                  passes
After scan replacement       fails, as on the final netlist
Placed                       fails
Final                        fails
============================ ======================================

The clock tree, the SRAM clock buffers, the hold cells and the SRAM model
play no part, since the scan netlist fails before any of them exists. The
bench now changes its inputs a quarter period after the edge, and every gate
simulation run passes on the final netlist of run 5.
