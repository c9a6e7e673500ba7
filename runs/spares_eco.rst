=====================
Spare Cells ECO
=====================

1. Design
=========

Release 1.2 adds spare cells to the routed lane of release 1.0 and the routed
top of release 1.1 (Totanar-PCS Specification, section 14). The runs below
were made on a copy of the release 1.1 build, with the spare flow of the
commit named in each, while the flow was written. None of them is a release
run. Each step runs on 7 or 8 threads.

2. Runs
=======

2.1 Tie Routing over the Whole Lane
-----------------------------------

The first lane run placed 768 spares and routed the 32 tie nets in a scratch
session holding every other net as special wiring, over the whole die. The
router took 28 GB and still left 74 violations after 13 passes, 30 minutes
in, and the run was stopped. Cut down to the clusters it took 8 GB and a
minute a pass, but stopped near 50 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 421.
   ...
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 71.

Every violation was a tie net against an existing net, at the pins of the
spares with closely spaced inputs (XNOR2, OA21, OA211, AOI22). The spares had
been legalized into the gaps left by the fillers, and above those gaps the
routed lane's M2 is full: 713 of the 1,632 tied inputs had no free M2 track
over their pin.

Fix: the spare script places every spare itself, on free sites where one M2
track runs free over the whole cell, and a spare whose tie net the router
cannot finish gives up its site for the next round. The lane then routed
clean in 6 rounds and the top in 2.

2.2 First Sign-off of the Spared Lane
-------------------------------------

``signoff run signoff/pcs_lane_spares.toml`` on that lane gave:

.. code-block:: text

   fail logic: 64 changes: spare_c00_00_sdf_0 (added), ...
   fail clock_tree: 64 changes: spare_c00_00_sdf_0 (added), ...
   fail rules/Short/M2: 182 ... inst:spare_c00_00_sdf_0 and u_block_lock/g_candidate[2].u_candidate/_005_ ...
   fail rules/Min_Area/M2: 83 ... spare_c00_00_lo at 10.341 7.371 um ...
   fail gds/wires: 612 wires, vias or pins of the database are missing from the GDS: on M2 at 0.000 0.000 um ...
   fail rule/V1.M2.EN.2: 33 of 'enclosure of V1 by M2 on one side : 5nm' ...
   SIGNOFF FAIL pcs_lane_spares (not signed off): 25 passed; failed: frozen, routing, drc, lvs, record

The causes and fixes:

1. The frozen check counts the spare flops as added registers and clock
   sinks, though their clocks are tied. Both spared configurations except
   ``spare_*``, with that reason.
2. A scan flop carries M2 wiring of its own, which the first placement did
   not keep off the existing M2 wires. The spare script now also keeps every
   spare off existing M1 wiring and every flop's M2 off existing M2.
3. The router's patches were copied to the origin, since the wire decoder's
   ``getRect`` takes output arguments that Python cannot pass. The offsets
   are now read from the wire's data after the opcode, and the copy is
   compared with the route patches included.
4. The router stacks V1 and V2 on a spare's pin with only the vias' own M2
   pads, which the kit's deck refuses (V1.M2.EN.2, and the pads are below
   M2's minimum area). Each such pad is widened to 13 nm past the cut,
   covering both pads, on the side with more room.
5. Ties still touched existing wires where no router violation was
   reported, in both levels: the router overlooked some wires of the nets
   made special, such as one crossing a spare's pin under its access via.
   Holding every other net's shapes as routing obstructions instead took the
   lane's router past the machine's 47 GB (killed by the kernel in its second
   round), so the nets stay special, only their shapes near a cluster are
   kept, and the copied ties are checked for any overlap with other nets on
   M1 to M3. A spare next to an overlap gives up its site as for a
   violation, and the end-cap step checks again and fails on any overlap.

A first test of the end-caps, 13 nm wide beside the pad, cured V1.M2.EN.2
and gave 66 M2.W.1 markers (minimum width); the cap now covers the pads
whole.
