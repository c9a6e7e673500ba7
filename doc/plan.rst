=========================
Totanar-PCS Specification
=========================

1. Design
=========

Totanar-PCS is the receive physical coding sublayer for two USB4 ports (four
lanes) of a dock router. It is a hard macro in ASAP7 at 1.0 GHz and is placed
twice on the chip. Each lane receives 32 bits per core cycle from its PHY,
finds the block grid and the framing (Thunderbolt 3-compatible or USB4 Gen3),
corrects the RS-FEC codeword, descrambles it and delivers 32-bit words with
flags at the east edge. The top deskews the two lanes of a bonded port and
holds status and error counts behind an APB4 port. What is seen at the ports
and registers is defined in Totanar-PCS Interface.

The design has two levels, listed below.

============= ============================================================ ================
Level         Content                                                      Cells (estimate)
============= ============================================================ ================
``pcs_lane``  One lane: lock, RS-FEC decoding, correction, descrambling,   24,000
              two 64x64 codeword-buffer SRAMs. Hardened once, placed 4x
``pcs_top``   Four ``pcs_lane`` instances, capture registers, four 64x64   12,000 own
              deskew SRAMs, bonding control, east outputs, APB registers
============= ============================================================ ================

The cells are ASAP7's 7.5-track library in LVT, with SLVT only where timing
needs it and at most 32% of the cells of each level. SRAMs, clock gates and
synchronizers are used only through the wrappers in ``rtl/common``
(``pcs_sram_64x64``, ``pcs_clock_gate``, ``pcs_sync_bit``,
``pcs_reset_sync``).

2. Line Format
==============

A lane carries RS-FEC codewords back to back. A TBT3 codeword is made of
blocks with a 2-bit header, and a USB4 codeword of blocks twice as long with a
4-bit header in which each bit is sent twice. Both framings use the same
Reed-Solomon code length over GF(2^8) and differ only in the first root of the
generator. The syndrome array keeps accumulators for the roots alpha^0 to
alpha^4 and reads the four of the detected mode, so no constant multiplier
is muxed at 1 GHz, and the magnitude array selects its constants by mode. TBT3
scrambles payload with a self-synchronizing scrambler, and USB4 with an
additive scrambler reseeded at every codeword. Parity is computed over the
scrambled codeword, so the receiver corrects first and descrambles afterwards,
and a corrected error is never multiplied by the descrambler.

A TBT3 header never passes the USB4 rule, which needs each bit twice. The
middle two bits of a USB4 header do pass the TBT3 rule, but one TBT3 block
later that grid falls in scrambled payload and fails half the time. Block lock
therefore hunts both grids at once and takes the first that locks.

Totanar-PCS Interface, sections 2 to 4, defines the format bit by bit: bit and
byte order, headers, both codes with their decoding rules, and both scramblers.
Sections 5 and 6 there define the output words, flags and lock rules.

3. Lane Partition
=================

3.1 Units
---------

The lane is one pipeline from the west pins to the east pins. Its units are
listed below in data-flow order, with the module of each.

======================== ========================== ==============================================================
Unit                     Module                     Function
======================== ========================== ==============================================================
Input stage              ``pcs_input_stage``        Registers ``phy_data`` and ``phy_valid`` at the pins
Block lock               ``pcs_block_lock``         ``LOCK_OFFSETS`` header checkers (``pcs_lock_candidate``) against both header rules. Reports lock, offset and mode
Aligner                  ``pcs_aligner``            Barrel shifter giving codeword-aligned beats of 2, 4 or 6 bytes
Codeword lock            ``pcs_cw_lock``            Hunts the codeword start by zero syndromes, slips one block per failed candidate, applies the loss rules
Syndrome array           ``pcs_syndrome``           Five GF(2^8) accumulators (roots alpha^0 to alpha^4); the detected mode reads four
Locator array            ``pcs_locator``            Closed-form key equation for t = 2, error positions
Magnitude array          ``pcs_magnitude``          Error values with the mode's constants
Codeword buffer          ``pcs_cw_buffer``          Two 64x64 two-port SRAMs holding three codewords: being written, in decode, being corrected
Corrector                ``pcs_corrector``          Reads the buffer, applies the error values, strips headers and parity, sets the flags
Descramblers             ``pcs_descrambler_tbt3``,  The mode's descrambler on payload bits
                         ``pcs_descrambler_usb4``
Output stage             ``pcs_output_stage``       Registers ``out_data``, ``out_valid``, ``out_type``, ``out_cw_start`` and the status outputs
======================== ========================== ==============================================================

``LOCK_OFFSETS`` sets the size of block lock. It starts at its planned value
(Totanar-PCS Interface, section 6.1), and after the first synthesis it is set,
within its range, to the value that brings the lane nearest 24,000 cells. It
changes lock time and size only, never throughput.

3.2 Aligner and Syndrome Beats
------------------------------

The codeword's byte grid moves by 2 bits per block in TBT3 (66 mod 8) and by 4
bits in USB4. The aligner's shift is therefore the block offset plus 66k
(TBT3) or 132k (USB4) bits for codeword-lock candidate k, updated at every
slip, so that codeword bytes are aligned whichever block starts the codeword.

A beat is a group of codeword bytes handed to the syndrome array in one cycle.
Beat m carries bytes 4m to 4m+3 and is delivered in the cycle its last bit
arrives. The final two bytes (196 and 197) are delivered in the cycle their
last bit arrives, without waiting for the next codeword. When they complete in
the same cycle as the last four-byte beat, both go in one six-byte beat. A
codeword is therefore 48 four-byte beats and either one four-byte and one
two-byte beat or a single six-byte beat. The syndrome array takes 2-, 4- and
6-byte updates. A beat never holds bytes of two codewords.

This matters at full valid. The codeword start moves by 16 bits within the PHY
word from one codeword to the next, so two codewords take 99 cycles. With a
separate two-byte beat for every codeword they would need 100 beats. The
six-byte beat, used on every other codeword at full valid, removes the
difference.

3.3 Latency Budget
------------------

The lane latency bound is in Totanar-PCS Interface, section 5.3. The plan
spends it as shown below, counted from the cycle of the codeword's last bit at
``phy_data``.

=================================================================== ======
Stage                                                               Cycles
=================================================================== ======
Input register, aligner, final syndrome update                      3
Key equation, roots and magnitudes (``DECODE_CYCLES``)              5
Correction of word 0 (its SRAM read is issued during decode)        1
Descrambler                                                         1
Output register                                                     1
Spare for pipelining the GF arrays                                  4
=================================================================== ======

``DECODE_CYCLES`` is a localparam of ``pcs_fec_decoder`` and is at most 5. The
decoder accepts a new syndrome set in every cycle, although in use they come
at least 25 cycles apart.

3.4 Throughput
--------------

The corrector drains a codeword at one word per cycle, so a whole codeword
leaves in 47 cycles, while the next one needs at least 49.5 input cycles. The
codeword buffer's three slots cover one codeword being written, one in decode
and one being corrected. No ``phy_valid`` pattern can therefore lose a word.

4. Top and Deskew
=================

Each partition's outputs are registered in the top, written into that lane's
deskew buffer (one 64x64 SRAM) and read back to the east output stage. Every
lane passes its buffer, bonded or not, so bonding changes only the read
pointers. An unbonded lane is read at the smallest distance behind its write.
The lane's path through the top is listed below.

==================================== ======
Stage                                Cycles
==================================== ======
Capture of the partition outputs     1
Buffer write                         1
Buffer read                          1
Read data register                   1
East output register                 1
Spare                                3
==================================== ======

A bonded port pairs codeword starts of its two lanes and reads both buffers in
step, so the earlier lane waits for the skew and the later lane adds nothing.
Words of a codeword still waiting for its partner are written but not
committed, and a drop rewinds the write pointer to discard them. The pairing
window, the drop and skew rules, and the relock sequence are defined in
Totanar-PCS Interface, section 9.

The line format carries no codeword number, and codeword starts on one lane
can come as close as 49.5 cycles apart at full valid, so a large enough skew
aliases to a smaller one the other way. The pairing window is set below that
alias, and the router is expected to keep its lane skew within the window.

The effective bonding and the relock state live in the core domain, one
``pcs_bond_control`` per port, and are reset by core reset alone, so an APB
reset never changes traffic. The register block ``pcs_apb_regs`` sits on
``apb_clk``. The counts sit in the core domain (``pcs_count_bank``) and are read
through one shared four-phase handshake (``pcs_count_handshake``) into a
holding register.

5. Clocks, Resets and Modes
===========================

5.1 Clocks and Modes
--------------------

The clocks are listed below. They are asynchronous to each other.

========= ============= ============ ============ ================= ================
Clock     Port          Functional   Scan shift   Setup uncertainty Hold uncertainty
========= ============= ============ ============ ================= ================
Core      ``core_clk``  1.0 ns       10 ns        30 ps             10 ps
APB       ``apb_clk``   10 ns        10 ns        300 ps            10 ps
========= ============= ============ ============ ================= ================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are held at 1 by case analysis, and in ``func`` both are 0. There
is no capture mode in the sign-off set. Setup is signed off at SS, 0.63 V and
100 C, and hold at SS and FF, with 5% derates early and late on cells and
nets. The SRAM has a typical view only, so its cells take 10% each way and
every figure that rests on it is an estimate.

5.2 Port Budgets
----------------

Budgets are taken from the mean clock arrival at the level's registers. The
top's budgets are listed below. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output loads 5 fF unless stated.

======================================= ========= ========= ============
Ports                                   Max       Min       Load
======================================= ========= ========= ============
``phy_data``, ``phy_valid`` (input)     400 ps    0         
``lane_*`` (output)                     500 ps    0         10 fF
``apb_p*`` (input and output)           5 ns      0         
``scan_in`` (input)                     400 ps    0         
``scan_out`` (output)                   500 ps    0         
======================================= ========= ========= ============

The partition's budgets are derived from the top. Its clock pin sits at the
end of the top's clock trunk, and the top's tree is balanced so that the
partition's registers are clocked with the top's own. The skew that remains
between the two levels, called L here, lets the partition's registers trail
the top's capture and launch registers. The partition's minimum input delay on
``phy_data``, ``phy_valid``, ``core_rst_n``, ``cw_hold`` and ``scan_in`` is
therefore minus L, so that the hold buffers for those paths are placed inside
the partition, where the data arrives, and not in the top's channels.

.. note::

   L is 75 ps at every corner. The first plan held 150 ps, the whole trunk
   latency, as if the top's tree were not balanced against the partitions.
   With that figure the PHY inputs needed about 180 ps of delay at FF, which
   delay cells cannot give within the 450 ps maximum at SS (run record Lane
   Input Port Hold). The top's clock tree must keep the partitions' mean
   register arrival within 75 ps after the top's own at each corner, which
   the top's sign-off on the partition views and flat timing across the
   hierarchy check.

The partition's other budgets are listed below, against its own clock.

============================================= ========= ========= ============
Ports                                         Max       Min       Load
============================================= ========= ========= ============
``phy_data``, ``phy_valid``, ``scan_in``      450 ps    minus L   
``core_rst_n``, ``cw_hold``                   300 ps    minus L   
``out_*``, ``stat_*``, ``scan_out``           500 ps    0         5 fF
============================================= ========= ========= ============

5.3 Clock Distribution
----------------------

``core_clk`` enters at the south edge. Its trunk runs north through the top's
strip east of the partitions and taps each partition's clock pin on the
partition's east edge, with the four taps balanced to each other. The partition
builds its own tree from its pin. Clock nets from the root to the inputs of the
last buffer stage route on M4 and M5 in the partition and on M6 and M7 at the top
(section 11). ``apb_clk`` serves only the register block at the south end of
the strip.

Clock gates use ``ICGx1_ASAP7_75t_R`` through ``pcs_clock_gate``, with the test
enable driven by ``scan_mode``.

5.4 Resets
----------

Each clock has its own reset port, asserted asynchronously and released
through a ``pcs_reset_sync`` in the top. Below the synchronizers every flop has
a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. The synchronizers' own flops (``DFFASRHQNx1_ASAP7_75t_L``) are the only
non-scan flops, and ``scan_mode`` bypasses them so that each reset stays
controllable from its port in test. The synchronized core reset is registered
once more in the top, one copy for the top and one per partition, and reaches
each partition as a synchronous signal. The APB side watches the core reset
through a synchronizer of its own. The APB side's synchronizers of core-domain
levels (the core reset view, STATUS and the acknowledges) take no reset, so an
APB reset alone leaves its view of the core as it is. They fill from their
sources within two ``apb_clk`` cycles while the resets are held. Reset lengths and the effect of each reset
are in Totanar-PCS Interface, section 12.

Crossings between the clocks are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period with ``set_false_path -hold``, each
with its reason in the constraints. Every crossing is a two-flop synchronizer
of a level (``pcs_sync_bit``) or a multi-bit value sampled only after its
qualifying handshake has passed such a synchronizer.

6. Scan
=======

Every flop other than the reset synchronizers' is a scan flop. The scan flop
``SDFH*`` has only QN, so each chain inverts at every stage, and the scan shift
simulation takes that into account. Chains never mix clock domains and never
end on the first stage of a synchronizer. Chains are stitched by the project's
own script, ordered by placement in equal bands of flops from south to north.
A first stage is a flop with a flop of another clock within four levels of
logic ahead of D, since synthesis puts each synchronizer's reset gate there,
or a ``stage1`` flop of a ``pcs_sync_bit``. The stitching moves such a flop
off the end of a chain, and the floorplan check refuses a chain that ends on
one. The chains are listed below.

======== ======== =========== ============================================================
Level    Chain    Clock       Path
======== ======== =========== ============================================================
Lane     0 to 3   core_clk    ``scan_in[k]`` to ``scan_out[k]`` through the lane's flops
Top      0 to 3   core_clk    ``scan_in[k]``, lane 0 chain k, lane 1, lane 2, lane 3, the top's own core flops, ``scan_out[k]``
Top      4        apb_clk     ``scan_in[4]`` to ``scan_out[4]`` through the APB flops only
======== ======== =========== ============================================================

The partition declares its scan ports in its RTL, so that its LEF and RTL
agree, and ties ``scan_out`` to 0 there. The flow replaces the ties with the
stitched chains. Chain lengths are set by the first stitched netlist.

7. Ports by Edge
================

The top's pins are placed by edge as listed below. The full port list is in
Totanar-PCS Interface, section 8.

====== ================================================ ===== ==========================================
Edge   Ports                                            Pins  Placement
====== ================================================ ===== ==========================================
West   ``phy_data``, ``phy_valid``                      132   Each lane's 33 pins centred on its partition, bit order south to north
East   ``lane_data``, ``lane_valid``, ``lane_type``     144   Each lane's 36 pins centred on its partition
South  Clocks, resets, APB, scan                        104   APB group under the register block, clocks and resets west of it, scan west of those
North  None                                             0
====== ================================================ ===== ==========================================

The partition has 33 pins on its west edge (``phy_data``, ``phy_valid``) and 55
on its east edge. Its north and south edges face the neighbouring partitions
and carry no pins. Side pins are on M4 at both levels, and the top's south
pins are on M5.

8. Floorplan
============

8.1 Partition
-------------

The partition is wide and short, because its data flows west to east and its
north and south edges carry no pins. Block lock and aligner sit in the west
third, the syndrome and decoder arrays in the middle, the two buffer SRAMs on
the south edge of the middle third with a 12 um channel between them and their
pins facing it, and the corrector, descramblers and output stage in the east
third. The channel under the decoder arrays holds a soft blockage, so global
placement leaves it to hold buffers and escape routing.

The partition's core area is its standard-cell area over the 54% starting
utilization, plus its two SRAMs with 2 um halos. The padding of the
manufacturability rules (section 11) is its own term: two sites (0.029 um2)
for every scan flop and every cell with five or more pins. The first estimate
is worked below.

=============================================== =========================================== =========
Term                                            Derivation                                  um2
=============================================== =========================================== =========
Standard cells                                  24,000 cells x 0.12 um2                     2,880
Padding                                         7,200 padded cells (30%) x 0.029 um2        209
Cell rows at 54%                                (2,880 + 209) / 0.54                        5,720
SRAMs with halos                                2 x (8.36 + 4) x (28.0 + 4) um              791
Core                                                                                        6,511
=============================================== =========================================== =========

With an aspect ratio of 2.2 the core is 54.5 um tall (202 rows of 0.27 um, an
even count) and 119.7 um wide (a multiple of 0.432 um, the common pitch of
sites and of the M3 and M5 tracks). A margin of 2.16 um on every side gives a
partition of about 124.0 x 58.9 um. The height also holds the SRAM (28 um), its
halo and ten rows above it.

.. note::

   The cell count, the average cell area and the padded share above are
   estimates. The floorplan script measures all three from the synthesized
   netlist and derives the outline the same way, so the figures are replaced
   by measured ones at the first placement of ``pcs_lane``.

8.2 Top
-------

The die is a rectangle 1.5 times as tall as it is wide. The four partitions
stand in a column along the west edge, lane 0 at the south and lane 3 at the
north, with plain channels of 10 um between them (at most 12 um). The top's
own logic fills the strip east of the column. The APB block sits at the south
end of the strip next to its pins. Level with each partition sit that lane's
capture registers, deskew SRAM and east output registers, and the bonding
control of each port sits level with the boundary between its two partitions.
A band of rows between the core's west edge and the column holds the PHY
port buffers, so that each PHY bit goes from its pin to its partition's west
pin through one buffer and never crosses the partition. The band is 15.12 um
wide, because rows under 14 um beside a macro get no well taps. The top's
outline is derived below from the partition estimate.

=============================================== =========================================== =========
Term                                            Derivation                                  um
=============================================== =========================================== =========
Partition column                                4 x 58.9 + 3 x 10                           265.4
Die height                                      column and 2.3 um at each end               270
Die width                                       270 / 1.5                                   180
PHY buffer band                                 rows west of the column                     15.1
Strip east of the column                        180 - 4.3 - 15.1 - 124.0                    36.6
=============================================== =========================================== =========

The top's own cells need about 4,400 um2 (12,000 cells at 0.12 um2 with 30%
padded, at 54%, plus four deskew SRAMs with halos at 396 um2 each), about 45%
of the strip. The strip is sized by the die's aspect ratio rather than by
area. The room left is used by the 128 bits of lane data and flags crossing
from west to east with a fifth of the M7 tracks withheld, and by the padding
that raises local density around the partition pins. The channels carry the
scan chains and the core reset copies between partitions, and no logic.

.. note::

   The die outline follows the measured partition at the first placement.
   The outline held from RTL freeze is derived in section 8.3.

8.3 Outline at RTL Freeze
-------------------------

The outline below is derived from the frozen RTL by the floorplan scripts of
both levels, from the lane's measured cell area at the 54% starting
utilization. The partition's figures are those of its floorplan stage.

=============================================== =========================================== ============
Term                                            Derivation                                  Result
=============================================== =========================================== ============
Lane standard cells                             measured in the synthesized netlist         2,774.9 um2
Lane padding                                    5,589 padded cells x 0.029 um2              163.0 um2
Lane cell rows at 54%                           (2,774.9 + 163.0) / 0.54                    5,440.5 um2
Lane SRAMs with halos                           2 x (8.36 + 4) x (28.0 + 4) um              791.0 um2
Lane core                                       116.640 x 53.460 um                         6,235.6 um2
Lane partition                                  core with 2.16 um margins                   120.960 x 57.780 um
Partition pitch                                 57.78 + 10 um, up to whole 2.16 um steps    69.12 um
Channel between partitions                      69.12 - 57.78 (at most 12 um)               11.34 um
Partition column                                3 x 69.12 + 57.78, up to 2.16 um steps      265.68 um
PHY buffer band                                 35 sites of 0.432 um                        15.120 um
Column width                                    15.12 + 120.96 + 2 um, up to 0.432 um steps 138.240 um
Die height                                      column and 2.16 um at each end              270.000 um
Die width                                       270 / 1.5, strip up to 0.432 um steps       180.144 um
Strip east of the column                        180.144 - 4.32 - 138.24                     37.584 um
Die area                                        180.144 x 270.000 um                        48,638.9 um2
=============================================== =========================================== ============

The die is 1.499 times as tall as it is wide. The lane core is 4 um2 over the
sum of its terms, because its width and height are whole multiples of the
0.432 um site and track pitch and of two 0.27 um rows.

9. Power Grid and Routing Layers
================================

The partition routes signals on M1 to M5 and the top on M1 to M7. M8 and M9
carry power only. The grids are listed below.

======== ======== ========== ===================================================================
Level    Layer    Direction  Use
======== ======== ========== ===================================================================
Lane     M1, M2   Horizontal Followpin rails in every row
Lane     M5       Vertical   Straps 0.12 um wide at 5.4 um pitch, joining the M2 rails and the SRAMs' M4 supply stripes. They are the partition's supply pins
Top      M1, M2   Horizontal Followpin rails in the top's own rows
Top      M5       Vertical   Straps 0.12 um wide at 2.7 um pitch over the top's own rows and SRAMs, joining the M2 rails and the deskew SRAMs' M4 stripes to M6
Top      M6       Horizontal Straps at 5.4 um pitch across the whole die, joining the partitions' M5 straps and the top's own M5 straps
Top      M7       Vertical   No strap. Via stacks from M6 to M8, placed off the reserved tracks
Top      M8       Horizontal Straps 0.288 um wide at 10.8 um pitch across the die, over every second M6 pair
Top      M9       Vertical   Straps 1.6 um wide at 10.8 um pitch across the die, the macro's supply pins
======== ======== ========== ===================================================================

A horizontal M6 strap at 5.4 um pitch meets only one rail in twenty, so the
top's rails and the deskew SRAMs' stripes need the vertical M5 straps to reach
the grid. The M5, M8 and M9 pitches were set by the top's first IR analysis.
With M5 at 5.4 um and M8 and M9 at 21.6 um, one M5 strap of each net crossed
a deskew SRAM, and the drop reached 4.15% at the SRAMs and 3.0% at the north
partition against the top's 2.0%. With the pitches halved it is 1.34% (run
record Top Sign-off).

10. IR-Drop Budget
==================

Static IR drop is limited to 3% per rail in total, taking 1.5 mW for each SRAM
at full load. The drops of the two levels add, so the limit is shared as
listed below.

======== ======= =====================================================================
Level    Share   Load in the analysis
======== ======= =====================================================================
Lane     1.0%    The partition's cells with the sustained workload's activity, and its two SRAMs at 1.5 mW each
Top      2.0%    The top's cells, its four deskew SRAMs at 1.5 mW each, and every ``pcs_lane`` instance at the partition's own measured power
======== ======= =====================================================================

The partition's power for the top's analysis is taken from the partition's
own sign-off run under the sustained workload, SRAMs included, and the
sign-off command loads each copy with it. Each deskew SRAM carries its
Liberty power and the 1.5 mW of the limits.

11. Manufacturability Rules
===========================

The dock router's yield rules are applied by script at build time, as
tightenings only. Each is listed below with its implementation and the check
that measures it.

======================================================= =========================================================== ===============================================================
Rule                                                    Implementation                                              Measured by
======================================================= =========================================================== ===============================================================
Clock nets from the root to the inputs of the last      Layer range set on those nets before global routing         Project script: trunk wire below those layers outside pin
buffer stage on M4 and M5 (lane) or M6 and M7 (top)                                                                 access, per routed database
One site of padding each side of scan flops and of      ``set_placement_padding`` on the masters, found by query    Project script on the placed database
cells with five or more pins                            in the libraries
Every fifth M7 track stays free over the whole outline  Routing obstructions on those tracks at the top             Project script: signal wire on reserved tracks
======================================================= =========================================================== ===============================================================

Each must measure zero in every level's routed database. The hand-off includes
a short report of the rules applied.

12. Verification and Sign-off
=============================

The specification and the reference model (``model/``) come first. The lane
and top testbenches are written from Totanar-PCS Interface alone, check every
output word against the model, and print the figures below.

=================================================== ========== ==========================================
Figure                                              Bench      Goal
=================================================== ========== ==========================================
``lane_latency_tbt3_cycles``, ``..._usb4_cycles``   Lane       Lane bound, Totanar-PCS Interface 5.3
``east_latency_tbt3_cycles``, ``..._usb4_cycles``   Top        East bound, Totanar-PCS Interface 5.3
``sustained_gbps`` (lowest lane input rate)         Both       Sustained rate, Totanar-PCS Interface 5.3
``lost_words`` (missing or wrong words)             Both       0
=================================================== ========== ==========================================

Sign-off is the installed ``signoff`` command with one configuration per level,
``signoff/pcs_lane.toml`` and ``signoff/pcs_top.toml``, each including its
locked limits. The project's own scripts cover the rest, listed below.

1. A scan shift simulation through every chain of both levels.
2. A four-state simulation in which no control output is unknown after reset.
3. Flat timing across the hierarchy, with the partitions' parasitics.
4. The manufacturability rules of section 11.
5. Utilization, keep-outs, pin sides, macro orientation, chains and routing
   layers against this document, in CI on the placed database.
6. SLVT share, skew and insertion delay.

Results are recorded in ``runs/`` and the README, each with the run that made
it.

13. Release 1.1
===============

Release 1.1 adds LOCK_LOST, a sticky record of each lane's loss of block lock
and codeword lock (Totanar-PCS Interface, section 10.5), so that software
polling STATUS also sees a loss followed by a relock between two reads. It was
made as a functional ECO on the routed release 1.0 ``pcs_top``, so that the
partitions, the pins and the abstract of release 1.0 stayed as they were.
Release 1.1.1 builds the top from RTL that holds LOCK_LOST (section 13.3).

13.1 Logic
----------

The new logic is listed below.

========================= ============ ==================================================
Unit                      Clock        Function
========================= ============ ==================================================
``pcs_lock_lost``         ``core_clk`` Eight sticky bits, set when a partition's lock output falls while the captured copy still holds 1, cleared by the mask, reset to 1
``pcs_count_handshake``   ``core_clk`` Takes the 8-bit clear mask with the select when the request arrives
``pcs_apb_regs``          ``apb_clk``  Decodes 0x00C as a count access, registers the write data under the byte strobes as the clear mask, ID 0x5043_5302
``pcs_top``               none         ORs LOCK_LOST into the snapshot path, where index 3 selects no count
========================= ============ ==================================================

The mask crosses as the count select does. It is held on the APB side while
the request is raised and taken in the core domain after the request's
synchronizer. ``pcs_lane`` does not change.

13.2 ECO
--------

The ECO keeps the release 1.0 RTL, constraints and flow scripts, and runs at
commit ``63d53df`` (tag ``v1.1``). ``eco/lock_lost/`` holds the patches of the
top RTL and the top bench, which ``make eco-source`` applies to a copy in the
build folder, with the ECO's make file and sign-off configuration. The ECO
runs in the steps below.

1. The patched top is synthesized with the release 1.0 settings. Every module
   whose RTL the patch leaves alone keeps its release 1.0 netlist, since a
   second synthesis maps some of them differently (``scripts/eco_merge.py``).
   The result is the ECO's synthesized netlist, which equivalence is checked
   against.
2. ``scripts/eco_diff.py`` compares that netlist with the release 1.0
   synthesis. Registers, clock gates, macros and ports are matched by name,
   gates by their structure back to those. A register or port whose driving
   logic changed in structure is proved equal to its release 1.0 cone by a
   SAT miter in Yosys, with the cells' functions from the kit's Liberty, and
   keeps that cone when the proof holds.
3. ``flow/eco/apply.tcl`` edits the routed release 1.0 database. New cells
   start at the centre of the placed cells they connect to, and fillers give
   way around them. Only the new cells are legalized, with the padding rule,
   while every release 1.0 cell is locked. Release 1.0 gates left without
   loads are removed.
4. Each new register takes its clock from the nearest leaf buffer of its
   clock's tree whose net clocks only ungated registers, with the registers
   shared out over those leaves, and the tree is not rebuilt. The new
   registers of each clock join one chain of that clock at one splice,
   ahead of the nearest scan flop of the clock, so ``apb_clk`` registers join chain
   4 and ``core_clk`` registers a core chain.
5. Hold is mended with delay cells on the touched endpoints alone, at a margin
   of 25 ps on the placement estimate. No release 1.0 cell is resized and no
   buffer is removed.
6. Only nets whose pins changed lose their wires and are routed again, with
   the trunk nets held to their layers.
7. Fill, the final database, parasitics, GDS and views come from the release
   1.0 scripts, run in the patched copy.

The ECO's sign-off configuration, ``pcs_top_lock_lost.toml``, includes
the locked limits of ``pcs_top`` unchanged, points equivalence at the ECO's
synthesized netlist and adds a frozen table against the release 1.0 database
that keeps the pins, the pin order and the outline. Its own goals hold every
release 1.0 cell in place and bound the cells added and removed and the nets
routed again. The release 1.1 abstract must be the release 1.0 file, which
``make eco-checks`` compares.

13.3 Release 1.1.1
------------------

Release 1.1.1 holds the logic of section 13.1 in the RTL and builds both
levels by the flow of sections 5 to 11, with no ECO. The APB side's
synchronizers of core-domain levels take no reset (section 5.4). They are
listed below.

======================================= ===== ==============================
Synchronizer                            Bits  Source
======================================= ===== ==============================
``u_reset_control.u_core_active_sync``  1     Core reset seen on the APB side
``u_apb_regs.gen_status_sync``          16    STATUS fields
``u_apb_regs.gen_relock_sync``          2     Relock acknowledge per port
``u_apb_regs.u_count_ack_sync``         1     Count handshake acknowledge
======================================= ===== ==============================

The ECO flow of section 13.2 is outside the build of release 1.1.1.

14. Release 1.2: Spare Cells
============================

Release 1.2 adds spare cells to ``pcs_lane`` and ``pcs_top`` as an ECO on
their routed databases, so that a fix found after tape-out can be made in the
metal and via layers alone. Every placed cell, net, wire and pin of release
1.1 stays as it is. The lane is spared on its routed release 1.0 database,
which release 1.1 did not change, and the top on the routed release 1.1
database, with the spared lane's views.

The spare flow runs at commit ``484ab6b``, on the release 1.0 lane and the
release 1.1 top, and neither spared level is signed off. It is outside the
build of release 1.1.1, and its make files and sign-off configurations are
kept in ``flow/spares/``.

14.1 Mix
--------

Spares stand in clusters. The mix of a cluster was taken from the gates that
the release 1.1 ECO added and from the commonest gates of each level, as
counted on the routed databases below. A three-input OR and a two-input AND
serve as smaller gates of their kind with an input tied off, and the
cluster's tie-high cell serves as that tie-off. OAI22 is left out, since the
ECO used none, the lane 48 and the top none. The hold delay cell comes in
both sizes that the flow and the ECO used. Both levels place their logic in
the LVT flavour (24,839 of 24,861 lane cells, 4,724 of 5,922 top cells), so
every spare is LVT.

================ ============ ============ ============= ============= =====================
Type             Cell         Per cluster  1.1 ECO added Lane, placed  Top 1.1, placed
================ ============ ============ ============= ============= =====================
``inv``          INVx1        2            27            2,394         855
``buf``          BUFx2        2            6             524           389
``hb1``          HB1xp67      1            19            0             19
``hb4``          HB4xp67      1            0             994           693
``nand2``        NAND2x1      2            7             2,261         148
``nor2``         NOR2x1       2            11            908           98
``and2``         AND2x2       1            7             2,034         371
``or3``          OR3x1        1            19            807           218
``ao21``         AO21x1       1            12            2,068         122
``oa21``         OA21x2       1            6             991           106
``oa211``        OA211x2      1            25            1,770         143
``aoi21``        AOI21x1      1            1             393           64
``oai21``        OAI21x1      1            9             374           142
``aoi22``        AOI22x1      1            1             62            1
``xor2``         XOR2x2       1            0             378           83
``xnor2``        XNOR2x2      1            0             2,197         86
``sdf``          SDFHx1       2            24            1,622         1,080
tie-low          TIELOx1      1            n/a           n/a           n/a
tie-high         TIEHIx1      1            n/a           n/a           n/a
================ ============ ============ ============= ============= =====================

A spare flop may take SDFHx4 in place of SDFHx1: the same function and pins
with a larger drive, and M2 of its own in three short pieces where SDFHx1 has
four tracks over nearly its whole width. The placement of section 14.2 takes
it only for a flop that it moves to reach logic cells where no SDFHx1 fits,
and the spare check accepts either cell for ``sdf``.

A cluster holds 22 spares and two tie cells. Its instances are named
``spare_c<column>_<row>_<type>_<index>``, with two-digit grid column and row
(``spare_c03_01_nand2_0``), and its tie cells ``spare_c03_01_tielo`` and
``spare_c03_01_tiehi``. The cluster's one tie net, ``spare_c03_01_lo``, is
driven by the tie-low cell and holds every input of every spare of the
cluster, the clock, data, scan input and scan enable of the spare flops
included. Spare outputs and the tie-high output are left unconnected, so no
spare flop is in a scan chain. Every spare and tie cell is ``dont_touch``.

14.2 Placement
--------------

Clusters stand on a rectangular grid over the core of each level, so that
every logic cell has each spare type within 20 um (Manhattan distance between
cell centres). On a grid of pitches px and py a cell is at most
(px + py) / 2 from its grid point, and a spare stands at most a set offset
from that point, so (px + py) / 2 is held to 20 um less the offset. The grid
with the fewest points that meets this is taken. A gate may stand 6 um from
its point in the lane and 5 um at the top.

============ ======== ========== ================ ================== ==========
Level        Offset   Grid       Pitch (um)       Points kept        Spares
============ ======== ========== ================ ================== ==========
``pcs_lane`` 6.0 um   8 x 4      14.58 x 13.37    32 of 32           768
``pcs_top``  5.0 um   11 x 19    15.98 x 13.98    55 of 209          1,320
============ ======== ========== ================ ================== ==========

A grid point is kept when a logic cell lies in its square, so clusters over
the lanes, where the top places no logic, are dropped. A point on an SRAM,
a partition, a halo or a hard blockage moves to the nearest point 2.5 um
clear of it. In the lane four points move, into the channel between the two
SRAMs or beside them, since the channel holds the SRAM pins and their hold
buffers.

Fillers are removed within 9 um across and 8 um up and down of each point
and put back afterwards. The spares are then placed by the spare script on
free sites near their point, flops and wide cells first, with the padding
rule on the flops and on cells with five or more pins, and with every release
1.1 cell held in place. A site is taken only where one M2 track runs free of
existing wiring over the whole cell, where each tied pin has a track of its
own free for 45 nm either side of the pin where it crosses the pin's M1, so
that a V1 can land on it, and where no existing M1 wire crosses the cell. A scan flop carries
M2 wiring of its own, so it also needs a site where no M2 wire crosses that
wiring. A gate takes a row within 8 um of its point; a flop takes the nearest
such site on rows up to 8 um from its point at the top and 20 um in the lane,
where M2 is dense between the aligner and the block-lock logic, and never
where an SRAM, a partition or a hard blockage stands between the site and
the point, which would send the tie around it. Flops placed
so can still leave logic cells farther than 20 um from every spare flop. For
the cell left farthest, one flop then moves to the clear site nearest that
cell, taking SDFHx4 where no SDFHx1 fits there: the flop whose move leaves no
other cell uncovered and puts no macro between it and its own point, and of
those the one that ends nearest its own point.
This repeats until every logic cell is covered, before the gates are placed,
and stops the flow if no site is within reach, a site refused by the tie
routing of section 14.3 being taken again only as the last resort. Every gate stays within the
offset; flops stand farther from their point. The distance rule is measured
on the result by the spare check of section 14.5.

14.3 Tie Routing
----------------

The tie nets are the only new nets. They are routed on M2 to M4 in the lane,
whose M2 and M3 are dense over the block-lock logic, and on M2 and M3 at
the top, in a scratch
session read from the placed DEF, in which every other net, its patches
included, is held as special wiring and the design is cut down to the
clusters, so that no wire of release 1.1 moves. The routed tie wires are then
copied into the placed database and compared shape by shape with the scratch
route. Where the router leaves a violation on a tie net, the sites of the
spares next to it are refused, and those spares are placed again without
them while every other spare keeps its site. A tie that passed every check
of the round, and none of whose spares moved, keeps its route, held as
special wiring in the next round; the other ties are routed again, for at
most 20 rounds. A tie that the
router takes out of the part of the design kept around its cluster may cross
wiring that the router did not see, so the spare nearest such a shape is
refused in the same way. ``nets_rerouted`` is therefore bounded by the number of
tie nets.

The copied ties are then checked against every other net's wiring on M1 to
M4, spare pins included: contact is a short on any layer, and a tie must keep
18 nm side to side and 20 nm corner to corner on M2 and M3, and 24 nm and
48 nm on M4. The router judges the corner spacing against regular wiring
but not against the held special wiring, so a tie's via pad can stand
diagonally too close to another net's pad on the next tracks. The spare
nearest a tie shape that fails this check gives up its site as for a
violation. Ties are also checked against each other, since a kept tie is
special wiring while the others are routed. Every check runs in every
round, whatever the router's violations. A last step gives any V1 cut whose M2, the
router's patches included, reaches less than 13 nm past the cut an M2
end-cap on the side with more room (V1.M2.EN.2 of the kit's deck), and checks
the ties once more.

14.4 Taking a Spare into Use
----------------------------

A later change takes spares into use by metal and vias alone. It clears
``dont_touch`` on those spares only, disconnects their inputs from the tie
net and connects them and their outputs to the nets of the fix. Its frozen
table keeps ``base_layers`` against the release 1.2 database. A spare flop
gets its clock from the nearest leaf net of its clock's register tree that
matches its gating, and joins a chain of that clock at one splice. A spare
buffer becomes a new clock leaf only when driven from a trunk net, with the
new branch on the trunk layers down to a via stack at its input pin, since a
leaf net's M2 and M3 wiring would otherwise become trunk wire below M4.

14.5 Checks
-----------

Every project check of releases 1.0 and 1.1 runs on both spared databases,
with flat timing on the spared lanes and the spared top. The floorplan and
scan checks count spare flops apart: a flop named ``spare_`` must have its
clock, data, scan input and scan enable tied and be in no chain, and every
other scan flop must still be in one. The chain lengths and inversions of
each spared database must equal those of its start. The spare check
(``scripts/check_spares.tcl``) measures, for every logic cell and every spare
type, the Manhattan distance to the nearest spare of that type, which must be
20 um at most, and checks that every cluster is complete, that every spare
input is on its own cluster's tie-low net, that no spare output is loaded,
that every spare is ``dont_touch`` and that no spare flop is in a chain. The
spared lane's abstract must be the release 1.0 file and the spared top's the
release 1.1 file. Each of these checks is seen to fail on a damaged copy.
