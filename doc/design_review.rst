=========================
Totanar-PCS Design Review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work started, and
each finding below was worked through a concrete case and fixed in the
specification. Rows R1 to R8 come from the review of the plan, and rows R9 to
R14 from working the fixed plan into the specification. The last column names
the bench case or flow check that covers the finding, and whether it has run.
Bench results are from ``signoff run --only lock,design,bench`` at commit
``f81bcd1``, and layout results from the placed databases of commit
``1c7d3c6``.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lane 1 of a bonded port is 10 cycles behind lane 0, and bonding is
       switched on between the two lanes' starts of codeword k. Lane 1 is taken
       for the earlier lane and waits 39 cycles for lane 0's next start, which
       a 40-cycle window accepts. Every 64-bit word then joins two different
       codewords and nothing reports it. At full valid, starts are 49.5 cycles
       apart, so any skew beyond 24 cycles aliases.
     - Serious
     - The largest skew removed is 20 cycles. Starts pair only within that
       window, a waiting codeword that finds no partner is dropped and
       counted, and pairing is retried at the next start. The interface states
       that a skew beyond 24 cycles cannot be detected (Totanar-PCS Interface,
       section 9.2).
     - Top bench cases ``top_bond_skew0``, ``top_bond_skew20_21_full`` and
       ``top_bond_skew21_20_nominal``, and relocks at about six phases of a
       codeword period per skew (run, passes). Run ``relock`` on case
       ``top_relock`` writes the relock that bonds both ports, and the one that
       unbonds them, at each of the 99 core cycles of two codeword periods, on
       a port without skew and a port with 20 cycles of skew. Pairing, data,
       flags, the deskew count and the first codeword after each relock are
       checked (run passes)
   * - R2
     - A codeword that starts at bit 16 of a PHY word ends at bit 31 of its
       fiftieth word, and its last two bytes share an aligned word with the
       next codeword's first two. Waiting for that word to fill stalls the
       final syndrome update until the next valid word. A 10-cycle gap in
       ``phy_valid`` gives 22 cycles of latency, and an idle link never
       releases the codeword.
     - Serious
     - The aligner hands over the final two bytes in the cycle their last bit
       arrives, and the syndrome array takes a two-byte update (Totanar-PCS
       Specification, section 3.2).
     - Lane bench cases ``lane_latency_tbt3`` and ``lane_latency_usb4``: gaps
       of 0 to 20 cycles after the last word and an idle link, at four
       codeword phases (run, passes, 12 cycles)
   * - R3
     - A TBT3 block boundary is found at bit 5 and the true codeword starts at
       block 1 (bit 71). The aligner, set from the block offset alone, cuts
       bytes at phase 5 while the true codeword's bytes are at phase 7. The
       true candidate never shows zero syndromes, and codeword lock cycles
       through all 24 candidates forever. This happens on 3 start-ups in 4 in
       TBT3 and 1 in 2 in USB4.
     - Serious
     - The aligner's shift is the block offset plus 66k (TBT3) or 132k (USB4)
       bits for candidate k, and it is updated at every slip (Totanar-PCS
       Specification, section 3.2).
     - Lane bench cases ``lane_lock_tbt3_a``, ``_b``, ``_c`` and
       ``lane_lock_usb4``: lock from every codeword start block at several
       bit offsets (run, passes)
   * - R4
     - A TBT3 codeword has three byte errors, one of them in its last data
       byte, and is flagged uncorrectable. The next codeword is clean, but the
       x^58 + x^39 + 1 descrambler carries the bad bit into its data bits 38
       and 57, which leave unflagged.
     - Serious
     - In TBT3, words 0 and 1 of the codeword after an uncorrectable one carry
       the uncorrectable flag. Parity bits never enter the descrambler's
       history (Totanar-PCS Interface, sections 4.1 and 5.2).
     - Lane bench case ``lane_errors_tbt3``: an uncorrectable codeword with an
       error in its last data byte, then a clean one, checking data and flags
       of both (run, passes)
   * - R5
     - The top's grid had rails, M6 and M8 straps, all horizontal, and M9. An
       M6 strap at 5.4 um pitch meets one rail in twenty, so most of the top's
       rails and the deskew SRAMs' M4 stripes are not connected.
     - Serious
     - Vertical M5 straps over the top's own rows and SRAMs join the M2 rails
       and the SRAM stripes to M6 (Totanar-PCS Specification, section 9).
     - Top flow: ``check_power_grid`` on ``VDD`` and ``VSS``. Sign-off grid
       and IR checks of ``pcs_top``. The power-grid check of the top's grid
       stage passes; the sign-off checks have not run
   * - R6
     - A bonded port has 30 cycles of skew, and bonding is cleared by
       software or by an APB reset alone. Moving the read pointer at once
       drops 30 words without a flag. Draining instead holds the unbonded lane
       near 50 cycles of latency for some 600 cycles, over the east bound.
     - Minor
     - A bonding change takes effect only while the port is idle, with both
       lanes out of codeword lock. The effective state lives in the core
       domain, is reset by core reset alone and can be read (Totanar-PCS
       Interface, section 9.3).
     - Top bench: bonding toggled in mid-traffic, and an APB reset alone in
       mid-traffic, with no loss and no change of traffic (run ``toggle``, passes)
   * - R7
     - 24,000 cells of 0.12 um2 at 54%, plus two SRAMs with 2 um halos, leave
       room for about 3,700 padded cells (15%). The rules pad every scan flop
       and every cell with five or more pins, which can exceed 30% and needs
       a core of about 6,510 um2.
     - Minor
     - The partition's area counts padding as its own term, 0.029 um2 per
       padded cell, measured from the synthesized netlist, with the halo width
       stated (Totanar-PCS Specification, section 8.1).
     - First placement of ``pcs_lane``: measured utilization against 54%, and
       the CI floorplan check (run: 53.5% of the core, 5,589 padded cells)
   * - R8
     - Resets were to assert asynchronously with every flop a scan flop, but
       the only ASAP7 flop with an asynchronous reset, ``DFFASRHQNx1``, has no
       scan version.
     - Minor
     - The reset synchronizers' flops are the only non-scan flops, and
       ``scan_mode`` bypasses them (Totanar-PCS Specification, section 5.4).
     - Scan shift simulation of every chain. Sign-off crossing check in both
       modes. The shift simulation passes on the placed lane's four chains;
       the crossing check has not run
   * - R9
     - At full valid, consecutive codewords start 16 bits apart within the
       PHY word, and in every other codeword the last four-byte group and the
       final two bytes complete in the same cycle. Handed over as two beats,
       each pair of codewords needs 100 beats in 99 cycles, and the aligner
       falls one beat behind every second codeword.
     - Serious
     - When a full beat and the final two bytes complete together, the aligner
       hands over 48 bits in one cycle, and the syndrome array takes a
       six-byte update (Totanar-PCS Specification, section 3.2).
     - Lane bench cases ``lane_latency_tbt3`` and ``lane_latency_usb4`` at
       full valid, ``lane_sustained_tbt3`` and ``lane_sustained_usb4``. Unit
       bench of the decoder arrays with two-, four- and six-byte beats
       (``unit_decoder``). All run, all pass
   * - R10
     - The link restarts at a new codeword position while the block grid
       stays valid. Block lock holds, every codeword is then uncorrectable,
       and nothing ever drops codeword lock, so the lane delivers flagged
       garbage forever.
     - Serious
     - Four consecutive uncorrectable codewords drop codeword lock and the
       hunt resumes with a slip of one block. Two full rounds of failed
       candidates drop block lock as well (Totanar-PCS Interface,
       section 6.3).
     - Lane bench cases ``lane_relock_tbt3``, ``lane_relock_usb4``,
       ``lane_hunt_failure_tbt3`` and ``lane_hunt_failure_usb4`` (run, pass)
   * - R11
     - A bonding change needs both lanes out of codeword lock at once. If the
       two lanes lose and regain lock at different times, that moment never
       comes and the requested bonding never takes effect.
     - Serious
     - A relock per port (CONTROL bits 8 and 9) holds both lanes out of
       codeword lock, waits until the pipelines and deskew buffers are empty,
       applies the pending bonding and releases the lanes (Totanar-PCS
       Interface, section 9.3).
     - Top bench: relock with the bonding changed, with one lane locked and
       the other not, and with the concurrent events of Totanar-PCS
       Interface, section 13. Relock with the bonding changed runs in
       ``bond`` and ``toggle`` and passes. Run ``relock`` on case
       ``top_relock`` relocks port 0 with lane 1's PHY silent and with lane 1
       losing block lock during the relock, and covers a CONTROL write, a
       count clear and read, both ports at once, RELOCK through byte lane 1
       alone, and an APB or core reset during a relock. The run first failed:
       after an APB reset during a relock, RELOCK0 read 1 for one APB cycle
       when the core domain ended the sequence, because the acknowledge was
       sent for a request that had already fallen. The relock now ends without
       an acknowledge in that case, and the run passes. A relock of a bonded
       port with skew can drop one codeword, which Totanar-PCS Interface,
       section 9.3 now states
   * - R12
     - The top's IR analysis loaded only the top's own cells and SRAMs. The
       four partitions, most of the macro's power, drew nothing, so the top's
       drop could pass while the real grid fails.
     - Serious
     - Each ``pcs_lane`` instance carries the partition's own measured power
       under the sustained workload, including its two SRAMs at 1.5 mW each
       (Totanar-PCS Specification, section 10). Loading each hardened copy
       with its own run's power is the sign-off command's work, and the
       project writes no check of it.
     - Sign-off IR check of ``pcs_top``. The instance powers of the top's IR
       run (its ``ir/VDD.tcl``, release run at ``a6215d1``) load each of the
       four ``pcs_lane`` instances with 20.468 mW, the total of the
       partition's own sign-off run, and each of the four deskew SRAMs with
       7.01 mW, their Liberty power of 5.51 mW plus the 1.5 mW of the limits,
       113.03 mW over 5,755 instances. The top read 4.15% on the first grid and 1.34% with the
       M5, M8 and M9 pitches halved (run record Top Sign-off)
   * - R13
     - The first codeword after codeword lock in TBT3 is descrambled with
       whatever history the descrambler held, so its words 0 and 1 can be
       wrong and leave unflagged.
     - Serious
     - The first codeword delivered is the candidate that passed. In TBT3 its
       words 0 and 1 carry the uncorrectable flag, and the descrambler's
       history is cleared to zero at lock, so those words stay deterministic
       (Totanar-PCS Interface, section 5.2).
     - Lane bench cases ``lane_lock_tbt3_a``, ``_b``, ``_c``,
       ``lane_relock_tbt3`` and ``lane_mode_change``, checking data and flags
       of the first codeword after each lock (run, pass)
   * - R14
     - The top's clock reaches the partitions' clock pins later than its own
       capture registers. Hardened with a zero minimum input delay on the PHY
       pins, the partition needs no hold repair, and the missing hold buffers
       end up in the top's channels or fail at FF.
     - Minor
     - The four partition clock pins are balanced against the top's
       registers, and the partition is hardened with its minimum input delay
       at minus the remaining level skew, so hold buffers go inside the
       partition (Totanar-PCS Specification, section 5.2).
     - Hold at FF in the sign-off timing of ``pcs_lane`` and in the flat
       timing across the hierarchy. The top's tree is balanced so that the
       partitions' registers stand within a few ps of the top's, and the
       budget is minus 75 ps of level skew. In the release run (``a6215d1``),
       lane sign-off hold +6.8 ps at FF, flat hold +3.8 ps at FF, +19.6 ps on
       boundary paths (run, pass)

2. Release 1.1
==============

The plan of release 1.1, the LOCK_LOST register made as a functional ECO on
the routed release 1.0 top (Totanar-PCS Specification, section 12), was
reviewed against the requirements, the plan and the release 1.0 documents and
RTL. Each finding was checked against the top RTL and the sign-off's frozen
check, and the plan was corrected before the patch was written.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The new ID moves ``hit_id`` from the logic of PRDATA bit 0 to bit 1,
       and the register module is mapped again, so release 1.0 gates leave
       the netlist. A frozen table that keeps ``placement`` fails on every
       removed cell, and so does a timing repair that removes a buffer or
       sizes up a 1.0 cell in place.
     - Serious
     - ``placement`` is not kept. The ECO's goals hold ``cells_moved`` to 0
       and bound ``cells_added``, ``cells_removed`` and ``nets_rerouted``.
       Unchanged modules keep their release 1.0 netlist, a pin whose driving
       logic changed in structure but not in function keeps its 1.0 cone (a
       SAT proof a pin), repair removes no buffer and resizes no 1.0 cell.
     - ECO sign-off, items ``frozen`` and ``goals``, with the removed cells
       counted by type in the run record LOCK_LOST ECO (release run of commit
       ``63d53df``: 223 added, 48 removed, none moved or resized, pass)
   * - E2
     - A LOCK_LOST write of 0x10 is followed 1 ns later by a fall of
       ``apb_rst_n``. The request is already in the core domain's
       synchronizer, which finishes the handshake and clears bit 4, so a rule
       that an APB reset leaves LOCK_LOST unchanged cannot be met.
     - Serious
     - An APB reset during a LOCK_LOST write may or may not clear the bits
       written, and changes no other bit, as for a count clear (Totanar-PCS
       Interface, sections 12.2 and 13).
     - Top bench, test ``lock_lost``: APB reset in each cycle of a LOCK_LOST
       clear, checking the unwritten bits (ECO sign-off bench and netlist
       simulation, release run of ``63d53df``, pass)
   * - E3
     - The write data must be registered on the APB side, since from the pins
       it has 5 ns of input delay against a 1 ns crossing. A plan that splices
       only new core flops into a core chain leaves 8 new ``apb_clk`` flops in
       no chain.
     - Serious
     - Each new flop joins a chain of its own clock at one splice
       (``apb_clk`` flops chain 4) and takes its clock from a leaf of its
       clock's register tree.
     - Scan shift through every chain of the ECO database
       (``make eco-checks``, chain 4 of 96 flops, chain 2 of 1,954), the
       floorplan and scan check on it (release run of ``63d53df``, pass)
   * - E4
     - A 40 ns core reset between two reads drops every lane's lock. A
       LOCK_LOST that resets to 0 hides it once the lanes lock again.
     - Minor
     - Core reset sets bits 11:4, so LOCK_LOST resets to 0x0000_0FF0, and
       software clears the bits after bring-up (Totanar-PCS Interface,
       section 10.5).
     - Top bench, tests ``resets`` and ``lock_lost``: LOCK_LOST after each
       core reset case (release run of ``63d53df``, pass)

3. Release 1.2
==============

The plan of release 1.2, spare cells added as an ECO on the routed databases
of both levels (Totanar-PCS Specification, section 14), was reviewed against
the requirements, the plan, the release 1.1 records and the sign-off
command's description of its frozen check and of ECOs. Each finding was
checked against the project's check scripts and run records, and the plan was
corrected before the spare flow was written.

The findings are listed below. The last column names the test or run meant
to cover each one; release 1.2 is in development, and of those, the spared
top's spare, floorplan and partial sign-off checks and the top's metal-only
trial have been run on the current flow, while the spared lane's checks,
both full spared sign-offs and the lane's trial have not (runs/spares_eco.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - About 30 spare scan flops in the lane and 70 at the top sit in no
       chain, and the floorplan check reports every scan flop outside a
       chain, so it fails on both spared databases.
     - Serious
     - The floorplan and scan checks count spare flops apart. A ``spare_``
       flop must have its four inputs tied and be in no chain, and every
       other scan flop must still be in one.
     - Floorplan check on both spared databases (64 and 110 spare flops
       tied and unchained), failing on a spare flop with its scan enable on
       a functional net and on a functional flop taken out of its chain
       (``make check-floorplan-spares-refuses``), and the chain lengths
       compared with the start (``make check-chain-lengths-lane``,
       ``-top``, ``-refuses``)
   * - S2
     - In the lane the grid columns at x 50.5 and 70.5 um fall on the two
       SRAM halos, so the 8 um channel between the SRAMs, which holds their
       pins and hold buffers, is 30 um from any cluster, and on a 20 um grid
       the worst distance is already 20 um before a cluster's spread.
     - Serious
     - A grid point on an SRAM, a partition, a halo or a hard blockage moves
       to the nearest point clear of it, the channel included, and the grid
       pitch is held to 20 um less a spare's offset from its point.
     - Spare check on both spared databases, each spare type within 20 um
       of every logic cell, failing on a database with one cluster removed
       (``make check-spares-lane``, ``-top``, ``-refuses``)
   * - S3
     - Routing the tie nets on the routed database moves neighbouring nets
       and clock trunks aside, which can put trunk wire below M4 and shift a
       clock where flat hold is +3.9 ps, while the goals forbid any repair.
     - Serious
     - The tie nets are routed in a scratch session with every other net
       held as special wiring, and only their wires are copied back. Ties
       that touch other wiring give up their spares' sites and are routed
       again.
     - Spared sign-offs, ``frozen`` and ``goals``, and the rule (trunk) and
       flat timing checks on both spared databases (runs/spares_eco.rst)
   * - S4
     - A spare buffer hung on a leaf clock net as a new leaf turns that
       net's M2 and M3 wiring into trunk wire below M4.
     - Minor
     - A spare buffer becomes a clock leaf only when driven from a trunk net,
       with the new branch on the trunk layers.
     - Integration Notes, section 15, step 4
   * - S5
     - Spares are ``dont_touch``, and a later change that takes one into use
       may be refused by the tools.
     - Minor
     - A change clears ``dont_touch`` on the spares that it takes and on
       them alone.
     - ``flow/spares/trial.tcl`` and the metal-only trials
       (runs/spares_eco.rst)
   * - S6
     - A trial of one spare buffer in a net tries only the easiest case. A
       spare flop needs a clock leaf, a chain splice, scan shift, the trunk
       rule and hold.
     - Minor
     - A second trial takes one lane spare flop into use as an extra scan
       chain bit, with the scan shift and rule checks.
     - Lane metal-only trial (runs/spares_eco.rst)
   * - S7
     - A ``nets_rerouted`` bound taken from the cluster count misses
       neighbours moved by the router.
     - Minor
     - Bounded by the tie nets, once every other net is held (S3).
     - Spared sign-offs, ``goals`` (runs/spares_eco.rst)
