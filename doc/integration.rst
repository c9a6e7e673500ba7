=============================
Totanar-PCS Integration Notes
=============================

1. Design
=========

Totanar-PCS is a hard macro, ``pcs_top``, that receives four TBT3 or USB4 Gen3
lanes from their PHYs and delivers corrected and descrambled 32-bit lane
streams to the router core. One macro serves two USB4 ports, so the dock
router places it twice. The behaviour at the pins is defined in Totanar-PCS
Interface, and the floorplan, clocking and budgets in Totanar-PCS
Specification.

2. Placing the Macro
====================

Both instances are placed in orientation R0, with the PHYs of their four lanes
abutting the west edge and the router core across a channel to the east. A
mirrored instance would move the PHY pins off the west edge or reverse the
lane order, and is not supported. The outline is a rectangle 1.5 times as tall
as it is wide. Its final size comes from the first placement and is given in
the LEF.

The macro uses M1 to M7 for signals and M8 and M9 for its grid. Every fifth M7
track across the whole outline is kept free of the macro's own wires, for the
chip's routing over the macro. No other layer below M8 is available over the
macro. The chip's standard cells keep a halo of 2 um from the outline, so that
the padding and hold buffers at the macro's pins have room.

The two instances are independent. They share no signal, and each has its own
clocks, resets, APB port and scan chains.

3. Pins
=======

The pin groups of one instance are listed below. The pin order of every edge is
written to the hand-off as a file and matches the LEF.

====== ========================================================= ==============================================
Edge   Pins                                                      Connects to
====== ========================================================= ==============================================
West   ``phy_data[127:0]``, ``phy_valid[3:0]``                   The four PHYs, lane 0 at the south
East   ``lane_data[127:0]``, ``lane_valid[3:0]``, ``lane_type``  The router core, lane 0 at the south
South  ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``  Clock and reset trees
South  ``apb_*``                                                 The APB interconnect
South  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``     The chip's scan controller
====== ========================================================= ==============================================

Each lane's west and east pins are centred on its partition, so a lane's PHY
and its router input sit level with each other. ``apb_pprot`` is ignored and may
be tied.

4. Clocks
=========

``core_clk`` is the PHYs' retimed core clock. The PHY words must be launched
by flops on the same clock tree, and the router core captures the lane streams
on it. ``apb_clk`` is asynchronous to ``core_clk``. The periods of both clocks
in each mode are in Totanar-PCS Specification, section 5.1.

The timing budgets at the pins are those of Totanar-PCS Specification,
section 5.2, measured from the mean clock arrival at the macro's own
registers. The chip's clock tree must therefore deliver ``core_clk`` to the
macro's pin with the macro's insertion delay taken out, as given in its
Liberty model.

5. Resets
=========

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
synchronously inside the macro. Each needs the minimum length of Totanar-PCS
Interface, section 12, with both clocks running. Either can be asserted alone.
An APB reset alone leaves the traffic as it is, and a core reset alone keeps the
register settings. No order of release is required. Software that wants a
bonded port from the start writes CONTROL while the core is still in reset, and
the bonding then applies before the first codeword lock.

6. Supply
=========

The supply pins ``VDD`` and ``VSS`` are the macro's vertical M9 straps. The
chip's grid connects to them along their length. The macro's static IR-drop
limit (Totanar-PCS Specification, section 10) is spent inside the macro, from
these pins to its cells, so the chip's drop up to the pins is the chip's own
budget. The macro's power
under the sustained workload comes with the hand-off once it is measured.

7. Scan
=======

The macro has five scan chains. Chains 0 to 3 are on ``core_clk`` and run
through the four lanes and then the top's own core flops. Chain 4 is on
``apb_clk`` and holds the APB flops only. ``scan_mode`` opens every clock gate
and bypasses the reset synchronizers, so both resets are controlled from their
pins in test. In shift, ``scan_en`` and ``scan_mode`` are both 1. The scan
flops have only an inverted output, so a chain inverts at every stage. The
chain lengths and the inversion count of each chain are listed in the
hand-off.

8. Hand-off Views
=================

The views below are built by the Makefile from the signed-off database.

=============== ==================================================================
View            Content
=============== ==================================================================
GDS             Layout of ``pcs_top`` with the four ``pcs_lane`` instances merged
LEF             Abstract with pins, the reserved M7 tracks and obstructions
Liberty         Timing models of ``pcs_top`` for ``func`` and ``shift``, SS and FF
Netlist         Gate-level Verilog of ``pcs_top`` and ``pcs_lane``, scan stitched
SPEF            Parasitics of each level
SDC             Constraints of ``pcs_top`` by mode
Pin order       Pin order of every edge
Rules report    The manufacturability rules applied and their measured results
=============== ==================================================================

Figures that rest on the SRAM's typical-only model are marked as estimates in
the hand-off report.
