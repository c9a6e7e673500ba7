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

The macro holds four instances of the hardened lane partition ``pcs_lane``,
each with two 64x64 codeword-buffer SRAMs, and four 64x64 deskew SRAMs of its
own. Its views are built by ``make handoff`` into ``build/handoff`` (section
14).

These notes describe release 1.1.1, which holds the register LOCK_LOST
(section 10) in its RTL and is laid out from it. Its outline, pins and pin
order are those of releases 1.0 and 1.1. Figures that come from a layout name
their run. The release 1.1.1 run is one ``make signoff`` from a fresh clone of
commit ``1ff7a64`` (runs/release_run_1_1_1.rst), with ``make handoff`` on
the same build.

2. Placing the Macro
====================

The outline is a rectangle of 180.144 x 270.000 um (48,638.9 um2), 1.5 times
as tall as it is wide, derived in Totanar-PCS Specification, section 8.3. The
LEF's ``SIZE`` gives it, with the origin at the south-west corner.

Both instances are placed in orientation R0, with the PHYs of their four lanes
abutting the west edge and the router core across a channel to the east.
Every other orientation is excluded. MY and R180 put the PHY pins on the east
edge, MX reverses the lane order against the PHYs, and the quarter turns put
them on the north or south edge. The two instances are independent. They
share no signal, and each has its own clocks, resets, APB port and scan
chains.

The chip's standard cells keep a halo of 2 um from the outline, so that the
padding and hold buffers at the macro's pins have room. The macro's X
coordinate must be a multiple of the M7 pitch (0.064 um) from the origin of
the chip's M7 track grid, so that the reserved tracks of section 5 fall on the
chip's own M7 tracks.

3. Pins
=======

The pins are on the west, east and south edges, and the north edge has none.
Side pins are on M4 and south pins on M5. The full order of every edge, with
the offset of each pin from the outline's origin, is in Totanar-PCS Pin Order
(``doc/pin_order.rst``), generated from the routed database by
``make pin-order``. The hand-off holds the same list of its own build.

The pin groups of one instance are summarized below, with the span of each
group along its edge, measured from the origin (Y on the side edges, X on the
south edge). Lane L uses ``phy_data`` bits 32L+31 to 32L, ``lane_data`` bits
32L+31 to 32L and ``lane_type`` bits 3L+2 to 3L.

Run: release 1.1.1 run, commit ``1ff7a64`` (``scripts/pin_order.py`` on
``build/pcs_top/final.odb``), the same as in the release 1.0 run.

====== =========================================================== ===== ===== =================
Edge   Pins                                                        Pins  Layer Span (um)
====== =========================================================== ===== ===== =================
West   Lane 0: ``phy_data[31:0]``, ``phy_valid[0]``                33    M4    30.252 to 33.324
West   Lane 1: ``phy_data[63:32]``, ``phy_valid[1]``               33    M4    99.372 to 102.444
West   Lane 2: ``phy_data[95:64]``, ``phy_valid[2]``               33    M4    168.492 to 171.564
West   Lane 3: ``phy_data[127:96]``, ``phy_valid[3]``              33    M4    237.612 to 240.684
East   Lane 0: ``lane_data[31:0]``, ``lane_valid[0]``,             36    M4    31.116 to 34.476
       ``lane_type[2:0]``
East   Lane 1: ``lane_data[63:32]``, ``lane_valid[1]``,            36    M4    100.236 to 103.596
       ``lane_type[5:3]``
East   Lane 2: ``lane_data[95:64]``, ``lane_valid[2]``,            36    M4    165.900 to 169.260
       ``lane_type[8:6]``
East   Lane 3: ``lane_data[127:96]``, ``lane_valid[3]``,           36    M4    235.020 to 238.380
       ``lane_type[11:9]``
South  ``apb_*``, with ``apb_clk`` and ``apb_rst_n``               90    M5    78.828 to 87.372
South  ``core_clk``, ``core_rst_n``                                2     M5    87.468 to 87.564
South  ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``       12    M5    87.660 to 88.716
====== =========================================================== ===== ===== =================

Pins run from south to north on the side edges and from west to east on the
south edge, at a pitch of 0.096 um, in the order of the table with each bus in
index order. On the south edge the ports follow in alphabetical order, from
``apb_clk`` to ``scan_out[4]``. Each lane's west pins lie 1.0 um north of
its partition's PHY pins, and its east pins within 1.8 um of the partition's
centre (29.244 to 32.316 um and 31.05 um for lane 0, at a partition pitch of
69.12 um). ``apb_pprot`` is ignored and may be tied.

4. Supply
=========

The supply pins ``VDD`` and ``VSS`` are the macro's vertical M9 straps, 16 of
each net, 1.6 um wide at a pitch of 10.8 um, with each ``VDD`` strap 2.0 um
east of a ``VSS`` strap. They run the full height of the outline, and the
chip's grid connects to them along their length. M8 carries the macro's own
horizontal straps, which the LEF gives as obstructions with their true shapes.

Static IR drop is limited to 3% per rail from the supply pins to the cells,
and that limit is shared inside the macro as listed below. No share is left to
the chip, so the chip's own drop up to the M9 pins comes from the chip's own
budget and must not be counted against the 3%.

Run: release 1.1.1 run, commit ``1ff7a64`` (each level's ``--record``
sign-off run). The drops rest on the SRAM's typical-only model and 1.5 mW per
SRAM, so they are estimates.

========================== ======= ======================
Part                       Share   Drop measured
========================== ======= ======================
``pcs_lane`` (each copy)   1.0%    0.78% (5.5 mV)
``pcs_top``, own grid      2.0%    1.35% (9.4 mV)
Chip, up to the M9 pins    none
========================== ======= ======================

5. Reserved M7 Tracks
=====================

The first track of the macro's M7 grid and every fifth track after it are
kept free of the macro's own wires over the whole outline, for the chip's
routing across the macro. The tracks are vertical, at 0.016 um from the origin
and then every 0.320 um (five M7 pitches of 0.064 um), which gives 563 tracks.
Each can take one M7 wire of the minimum width (0.032 um). The LEF obstructs
M7 everywhere else, up to the minimum spacing (0.032 um) from such a wire. No
other layer below M8 is available over the macro. The rule and its measured
result are in Totanar-PCS Manufacturability Rules (``doc/rules.rst``).

6. Clocks
=========

``core_clk`` is the PHYs' retimed core clock. The PHY words must be launched
by flops on the same clock tree, and the router core captures the lane streams
on it. ``apb_clk`` is asynchronous to ``core_clk``. The clocks of each mode are
listed below.

========= ============== ============ ============ ================= ================
Clock     Port           ``func``     ``shift``    Setup uncertainty Hold uncertainty
========= ============== ============ ============ ================= ================
Core      ``core_clk``   1.0 ns       10 ns        30 ps             10 ps
APB       ``apb_clk``    10 ns        10 ns        300 ps            10 ps
========= ============== ============ ============ ================= ================

The insertion delay of each clock, from its pin to the macro's registers with
those inside the partitions, is listed below for each corner. It is the
latency that ``report_clock_latency -include_internal_latency`` gives in each
views session, and the hand-off Liberty carries it as the clock pin's minimum
and maximum clock tree arcs (the ``handoff:`` lines of ``make handoff``). Each
entry is the least and the greatest latency over the clock's registers.

Run: release 1.1.1 run, commit ``1ff7a64`` (the views sessions' latency
reports, ``build/pcs_top/views/pcs_top_*_latency.rpt``).

============ ===== ================== ================== ==================
Clock        Edge  SS (0.63 V, 100 C) TT (0.70 V, 25 C)  FF (0.77 V, 0 C)
============ ===== ================== ================== ==================
``core_clk`` Rise  274.5 to 368.4 ps  210.3 to 282.2 ps  173.1 to 232.5 ps
``core_clk`` Fall  292.4 to 391.6 ps  218.9 to 293.6 ps  178.4 to 241.1 ps
``apb_clk``  Rise  102.8 to 133.9 ps  80.5 to 100.5 ps   67.5 to 81.8 ps
``apb_clk``  Fall  110.6 to 137.2 ps  84.1 to 102.8 ps   69.7 to 83.7 ps
============ ===== ================== ================== ==================

The greatest ``core_clk`` latency is that of the partitions' registers, whose
own tree starts at the partition's clock pin.

The port budgets of section 7 count from the mean clock arrival at the macro's
own registers, so the chip's tree must deliver ``core_clk`` to the pin ahead of
its own registers by the macro's insertion delay.

7. Port Budgets
===============

The chip must meet the budgets below at the macro's pins. A maximum input delay
is the part of the period that the chip's path to the pin may take after the
mean clock arrival at the macro's registers, and a minimum input delay is the
least it must take. A maximum output delay is the part that the chip's path
from the pin may take before the next edge, and a minimum output delay is the
chip's hold requirement. Every input is timed as driven by a
``BUFx2_ASAP7_75t_L`` (the clock pins by the chip's tree) and every output
with the load listed.

======================================= ============ ========= ========= =======
Ports                                   Clock        Max       Min       Load
======================================= ============ ========= ========= =======
``phy_data``, ``phy_valid`` (input)     ``core_clk`` 400 ps    0
``lane_data``, ``lane_valid``,          ``core_clk`` 500 ps    0         10 fF
``lane_type`` (output)
``apb_p*`` (input and output)           ``apb_clk``  5 ns      0         5 fF
``scan_in[3:0]``, ``scan_out[3:0]``     ``core_clk`` 400 ps,   0         5 fF
                                                     500 ps
``scan_in[4]``, ``scan_out[4]``         ``apb_clk``  400 ps,   0         5 fF
                                                     500 ps
``core_rst_n``, ``apb_rst_n``           none         1.0 ns    none
======================================= ============ ========= ========= =======

The resets are bounded by one core period from the pin to every reset
synchronizer and, in scan mode, to every flop that they reach through the
bypass. Their release has no hold relation, since the synchronizers retime it.

8. Resets
=========

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer inside the macro. Each must be held low for at
least 40 ns (4 ``apb_clk`` periods), with both clocks running. Either can be
asserted alone, and no order of assertion or release is required.

The timing after release is listed below (Totanar-PCS Interface, section 12).

=================================================== ===============================
Event after release                                 Bound
=================================================== ===============================
Core logic out of reset, after ``core_rst_n`` rises At most 4 ``core_clk`` cycles
APB logic out of reset, after ``apb_rst_n`` rises   At most 3 ``apb_clk`` cycles
APB side sees the core running                      At most 5 ``apb_clk`` cycles
=================================================== ===============================

An APB reset alone leaves the traffic as it is, and a core reset alone keeps
the register settings. Software that wants a bonded port from the start
writes CONTROL while the core is still in reset, and the bonding then applies
before the first codeword lock.

9. Scan
=======

The macro has five scan chains. Chains 0 to 3 are on ``core_clk`` and run from
``scan_in[k]`` through chain k of lanes 0, 1, 2 and 3 and then through the
top's own core flops to ``scan_out[k]``. Chain 4 is on ``apb_clk`` and holds the
APB flops only. ``scan_mode`` opens every clock gate and bypasses the reset
synchronizers, so both resets are controlled from their pins in test. In
shift, ``scan_en`` and ``scan_mode`` are both 1, ``core_rst_n`` and
``apb_rst_n`` are held high, and both clocks run at 100 MHz (10 ns). The scan
flops have only an inverted output, so a chain inverts at every stage, and a
chain with an odd count of inversions delivers its input inverted.

The chains are listed below, as traced by ``scripts/scan_chains.tcl`` on the
routed database and shifted through in simulation (``make check-scan-top``,
PASS with 256 bits checked past each chain).

Run: release 1.1.1 run, commit ``1ff7a64``.

====== ============ ================ ================= ============= ==========
Chain  Clock        Input            Output            Flops         Inversions
====== ============ ================ ================= ============= ==========
0      ``core_clk`` ``scan_in[0]``   ``scan_out[0]``   1938          As flops
1      ``core_clk`` ``scan_in[1]``   ``scan_out[1]``   1943          As flops
2      ``core_clk`` ``scan_in[2]``   ``scan_out[2]``   1942          As flops
3      ``core_clk`` ``scan_in[3]``   ``scan_out[3]``   1943          As flops
4      ``apb_clk``  ``scan_in[4]``   ``scan_out[4]``   96            As flops
====== ============ ================ ================= ============= ==========

Chains 0 to 3 hold 423 or 424 flops in each partition (chain 0 423, the others
424), so each takes four times that in the lanes and the rest in the top.

10. Registers
=============

The APB4 completer holds the registers below, 32 bits wide, at byte addresses
with ``apb_paddr[1:0]`` ignored. The fields, access rules and wait states are
defined in Totanar-PCS Interface, sections 10 and 11.

=============== ======================= ========== =========== ==================================
Address         Register                Access     Reset       Content
=============== ======================= ========== =========== ==================================
0x000           ID                      RO         0x5043_5302 Identification (0x5043_5301 in release 1.0)
0x004           CONTROL                 RW         0x0000_0000 BOND0, BOND1 (bits 1:0), RELOCK0, RELOCK1 (bits 9:8)
0x008           STATUS                  RO         0x0000_0000 Bonding, skew, block lock, codeword lock, mode
0x00C           LOCK_LOST               RO, W1C    0x0000_0FF0 Block lock lost (bits 7:4), codeword lock lost (bits 11:8), from release 1.1
0x010 + 4L      CORRECTED[L]            RO, WC     0x0000_0000 Corrected codewords of lane L
0x020 + 4L      UNCORRECTABLE[L]        RO, WC     0x0000_0000 Uncorrectable codewords of lane L
0x030 + 4p      DESKEW_ERRORS[p]        RO, WC     0x0000_0000 Dropped codewords of port p
=============== ======================= ========== =========== ==================================

A count or LOCK_LOST access takes 1 to 10 wait states while the value crosses
from the core domain, and ends with PSLVERR while the core is in reset. Other
accesses take no wait state. An unmapped address gives PSLVERR. LOCK_LOST reads
0x0000_0FF0 after every core reset, so software clears it after bring-up.

11. Bonding and Relock
======================

Port p consists of lanes 2p and 2p+1. A bonded port is one 64-bit stream, with
lane 2p in the low 32 bits. The effective bonding changes only while the port
is idle (both lanes out of codeword lock, no word delivered for 64 cycles and
both deskew buffers empty), so software applies a change with a relock, in
the steps below.

1. Write CONTROL with the new BOND bit of the port, the other port's BOND bit
   as it was, and RELOCK[p] set (``apb_pstrb[1:0]`` both 1).
2. The macro holds both lanes out of codeword lock, lets the codewords already
   in correction leave, and applies the bonding in the port's first idle
   cycle.
3. Poll CONTROL until RELOCK[p] reads 0. The sequence ends within 200
   ``core_clk`` cycles after the request reaches the core domain.
4. Read STATUS.BOND_EFFECTIVE to confirm the bonding. The lanes then hunt for
   codeword lock again from their kept block lock.

On a bonded port with skew, one codeword of the earlier lane can be dropped
and counted in DESKEW_ERRORS[p], at most once a relock. The two ports relock
independently. A bonded port removes a skew of up to 20 cycles between its
lanes, and the chip must keep the skew within that window.

12. Latency
===========

Word 0 of a codeword is at ``lane_data`` at most 23 ``core_clk`` cycles after
the last bit of the codeword is at ``phy_data``, on an unbonded lane. Bonding adds the skew
being removed, to the earlier lane only. There is no backpressure.

13. Power
=========

The power under the sustained workload (165 valid cycles in every 256 on each
lane, 20.625 Gb/s) is listed below. It rests on the SRAM's typical-only model,
so it is an estimate.

Run: release 1.1.1 run, commit ``1ff7a64`` (each level's ``--record``
sign-off run).

=============================================== ==========
Part                                            Power
=============================================== ==========
``pcs_lane``, one copy, its two SRAMs included  20.5 mW
``pcs_top``, whole macro                        113.5 mW
Of which partitions and deskew SRAMs            109.9 mW
Two macros on the chip                          227.0 mW
=============================================== ==========

14. Hand-off Views
==================

``make handoff`` builds the views below from the routed databases of both
levels into ``build/handoff``, reusing the views of ``make views-top`` and
``make views-lane``. Its ``MANIFEST`` lists every file with its size, checksum
and the command that made it, and names the run.

=========================== ==================================================================
File                        Content
=========================== ==================================================================
``pcs_top.gds``             Layout of ``pcs_top`` with the four ``pcs_lane`` layouts merged, as
                            the LVS run saw it. The twelve SRAM instances are the empty cell
                            ``fakeregfile_64x64``, since the kit has no layout for it
``pcs_top.lef``             Outline, signal pins, supply pins on M9, obstructions on M1 to M7
                            with the reserved M7 tracks and the pins' spacing left open, and
                            the M8 straps
``pcs_top_ss.lib`` and      Timing models at SS, TT and FF, each from a session holding only
``_tt``, ``_ff``            its own corner, without the clock pins' driving cell
``pcs_top.v``,              Gate netlists of the top and of the partition, scan stitched
``pcs_lane.v``
``pcs_top_*.spef``,         Parasitics of each level at each corner. The kit has one set of
``pcs_lane_*.spef``         extraction rules, so the corners hold the same extraction
``pcs_top_func.sdc``,       Constraints of each mode, as the models were written, without the
``pcs_top_shift.sdc``       clock pins' driving cell
``pcs_top_sram_arcs.txt``   Ports whose timing arcs start or end at an SRAM pin
``pin_order.rst``,          Pin order of every edge
``pin_order.csv``
``rules.rst``               The manufacturability rules applied and their measured results
``integration.rst``         These notes
=========================== ==================================================================

The SRAM has a typical view only. Paths through it are timed with 10% derates
and are estimates, and each Liberty view says so in its library comment. No
port's arc starts or ends at an SRAM pin in the run of section 3
(``pcs_top_sram_arcs.txt``), since every port of both levels is registered. The models' clock tree arcs are replaced by
the latency of section 6, because ``write_timing_model`` takes the partitions'
clock pins as the tree's sinks and leaves out their own trees.

15. Spare Cells
===============

Release 1.1.1 holds no spare cells. Release 1.2, which is not signed off,
adds them to both levels, so that a fix after tape-out can be made in the
metal and via masks alone. Each cluster holds 22 spares
and a tie-low and a tie-high cell (Totanar-PCS Specification, section 14).
The lane holds 32 clusters and the top 55, and every logic cell has each
spare type within 20 um. The hand-off folder of release 1.2 lists the spares
of each level in ``spares_pcs_lane.txt`` and ``spares_pcs_top.txt``, with
instance, cell, location and orientation. A fix in the lane applies to all
four instances, since they share one layout.

A metal-only change is made in the steps below, on the routed release 1.2
database of the level.

1. Clear ``dont_touch`` on the spares that the fix takes, and on them alone.
2. Disconnect the inputs that the fix uses from the cluster's tie-low net,
   and connect them and the spares' outputs to the nets of the fix. Inputs
   that the fix leaves unused stay tied.
3. A spare flop takes its clock from the nearest leaf net of its clock's
   register tree whose gating matches, and joins a chain of that clock at one
   splice, with its scan enable from that chain's enable net. Its chain then
   grows by one bit and one inversion.
4. A spare buffer becomes a clock leaf only when driven from a trunk net,
   with the new branch on the trunk layers down to a via stack at its input
   pin, since a leaf net's M2 and M3 wiring would otherwise become trunk wire
   below M4.
5. Remove the wires of every net whose pins changed, the tie-low net
   included, route them again without moving a cell or filler, and write the
   GDS.
6. Sign the change off against the release 1.2 database with a frozen table
   that keeps ``base_layers``, and run the scan shift and rule checks.

``flow/spares/trial.tcl`` makes steps 1, 2, 3 and 5 by script, and
``flow/spares/pcs_top_spares_trial.toml`` and
``flow/spares/pcs_lane_spares_trial.toml`` are the frozen tables of step 6.
