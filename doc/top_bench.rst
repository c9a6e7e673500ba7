==========================
Totanar-PCS Top Testbench
==========================

1. Design
=========

The top testbench ``tb/pcs_top_tb.sv`` drives the four PHY lanes of
``pcs_top`` with the vectors of ``model/generate_cases.py`` and checks the
east outputs, the registers and every APB response against Totanar-PCS
Interface. One ``pcs_stream_checker`` per lane compares each codeword that
leaves the east pins with the model's words and flags, and bounds its
latency. The core clock runs at 1 ns and the APB clock at 10 ns, 0.3 ns after
it, in every run.

A run is one entry of ``bench.plusargs`` in ``designs/pcs_top.json``. ``+test``
selects the scenario and ``+case`` the vectors in ``tests/cases``. By default
both resets are held for 100 ns at the start and CONTROL is written while the
core is still in reset. ``+start`` replaces that with power-up resets of the
minimum length from the random start state that ``+verilator+rand+reset+2``
gives (section 3).

Every reset in the reset scenarios is held for exactly 40 ns. APB resets are
asserted at least 0.25 ns away from an APB edge, and a transfer presented as
a reset ends is driven 1 ps after the release, so that no bench signal
changes on the edge that samples it.

2. Runs
=======

The twelve runs are listed below, in the order of ``designs/pcs_top.json``.
A run that names several cases plays them one after the other, with a core
reset between them.

=================================================== ==============================================================================================================
Run                                                 Checks
=================================================== ==============================================================================================================
``+test=latency +case=top_latency``                 Register map and strobes, unmapped addresses, east latency figures
``+test=bond``, three entries                       Bonded ports relocked again and again at moving phases, pairing, deskew counts around each relock, skew status
``+test=toggle,bond_phases``                        BOND changes and an APB reset under codeword lock change nothing until a relock, then the relock phase sweep
``+test=resets +case=top_resets +start=core_first`` Resets alone and together in mid-traffic, APB reset sweeps, relocks after a PHY pause
``+test=phases +case=top_resets +start=apb_first``  Core reset sweeps, resets in relocks and bonding requests, block hunts from 33 restarts
``+test=apb +case=top_sustained +start=together``   Count windows at moving phases, count access while the core is in reset
``+test=workload,errors``                           Sustained 165 in 256 on four lanes, lost words (``top_sustained``); then one bad byte at every one of the
                                                    198 byte positions on every lane, in both modes on each lane (``top_byte_sweep_a`` and ``_b``)
``+test=sweep,bond_phases``, two entries            Word skips that move every lane through the block offsets of its bit phase, then the relock phase sweep
``+test=relock +case=top_relock``                   Events that meet a relock, then the relock phase sweep
=================================================== ==============================================================================================================

``top_resets`` holds four TBT3 lanes at 165 valid cycles in 256, with a
correctable codeword every eighth codeword. Port 0 (lane 1 four cycles ahead
of lane 0) is bonded from the start. Port 1 (lane 3 20 cycles behind lane 2)
is unbonded but can pair, and its errors are at the same indices on both
lanes. Both ports are in TBT3 so that every lane's block hunt runs through
the TBT3 candidates.

3. Reset Cases
==============

3.1 Coverage
------------

The reset cases asked of the benches are listed below with the run and the
step of ``pcs_top_tb.sv`` that covers each. Every one of them is run.

==================================================== ====== ================================= ===================================================================================================================================================================================
Case                                                 Run    Step                              Checks
==================================================== ====== ================================= ===================================================================================================================================================================================
Core reset alone in mid-traffic, access as it ends   resets ``run_resets``, core reset alone  Count read gets PSLVERR, PRDATA 0 and no wait state. CONTROL kept, STATUS lock, skew and bonding bits 0, every count from 0, port 0 back unbonded as requested, traffic locks again
APB reset alone in mid-traffic, access as it ends    resets ``run_resets``, APB reset alone   ID read answered within 3 wait states. CONTROL 0, counts, lock and effective bonding kept, traffic unbroken
Both resets in mid-traffic, access as they end       resets ``run_resets``, both resets       Released together, APB 15 ns first and core 15 ns first. ID answered within 3 wait states, then the checks of a core reset with CONTROL at 0
Core reset alone, 40 ns, from a random start         resets ``start_with_resets``, core_first East outputs low and 0 from the fifth reset cycle. After the APB reset that follows, the checks of the sixth row
APB reset alone, 40 ns, from a random start          phases ``start_with_resets``, apb_first  After the core reset that follows, the checks of the next row
Both resets together, 40 ns, from a random start     apb    ``start_with_resets``, together   First transfer answered within 3 wait states, CONTROL 0, STATUS 0, all ten counts 0 with 1 to 10 wait states, requested bonding applied on the idle ports
Core reset in each cycle of a count read and a clear phases ``run_reset_phases``              Each core cycle from 0 to 59 ns after the access starts. A cut access ends with PRDATA 0, and the count reads 0 after
APB reset in each cycle of a count read and a clear  resets ``run_resets``, count sweep       Each core cycle from 0 to 59 ns. ID answered as the reset ends, the count within its window of events
Core reset in each cycle of a relock                 phases ``run_reset_phases``              Port 1 idle, from 20 cycles before to 149 cycles after the write. PSLVERR as the reset ends, RELOCK 0, BOND kept and applied
APB reset in each cycle of a relock                  resets ``run_resets``, relock sweep      Port 1 in traffic, the same offsets. CONTROL reads 0 up to the relock bound, port 1 locks again and delivers
Core reset in each cycle of a bonding request        phases ``run_reset_phases``              Port 1 idle, from 20 cycles before to 39 cycles after the write. BOND kept and applied after the reset
APB reset in each cycle of a bonding request         phases ``run_reset_phases``              The same offsets. CONTROL 0 and the effective bonding back to 0
==================================================== ====== ================================= ===================================================================================================================================================================================

3.2 Limits
----------

The relock and bonding sweeps with a core reset run on port 1 with its PHY
silent, so every trial sees the same short hold of an idle port. A core reset
in each cycle of a relock of a port in traffic is not run. The two resets
together are run in mid-traffic and at power-up, not at every phase of a
handshake. ``scan_mode`` is held at 0, so the reset bypass of the
synchronizers is not simulated here.

4. Relock and bonding sweep
===========================

5. Mutant Survivors
===================

The survivors of the first mutant run (26 of 30 of the draw over all
modules and 15 of 20 of the control draw) are listed below with the check
that now answers each and the run that shows it, named as in section 2.

====== =================================== ============================================================ ================================================================= ======
Mutant Place                               Change                                                       Answer                                                            Run
====== =================================== ============================================================ ================================================================= ======
0      ``pcs_block_lock.sv:124``, lane 3   Bit 4 of the next ``tbt3_start`` stuck at 1                  Block lock within the hunt of the specification after 33 restarts phases
4      ``pcs_bond_control.sv:218``, port 0 RELOCK_DONE left only while ``apply_ready`` holds            Deskew errors counted around each relock of a bonded port         bond
8      ``pcs_output_stage.sv:92``, lane 2  ``stat_block_lock`` without its reset                        Equivalent at the top (below)                                     none
10     ``pcs_gf_position.sv:24``, lane 0   Entry of locator 0xDA decoded at 0xDB                        Data and flags of a codeword with one bad byte at that position   errors
92     ``pcs_block_lock.sv:99``, lane 1    Header end of candidate slot 26 in USB4 never wrapped        Not caught (below)                                                none
93     ``pcs_block_lock.sv:142``, lane 0   Bit 1 of ``base`` inverted whenever it is not loaded         Not caught (below)                                                none
95     ``pcs_block_lock.sv:99``, lane 1    Bit 3 of the header end of candidate slot 6 in TBT3 inverted Block lock within the hunt of the specification after 33 restarts phases
99     ``pcs_block_lock.sv:99``, lane 2    Wrap test of the header end of candidate slot 4 inverted     Block lock within the hunt of the specification after 33 restarts phases
105    ``pcs_bond_control.sv:192``, port 1 ``relock_start`` stuck at 0                                  Relock to bonded after a PHY pause counts no deskew error         resets
====== =================================== ============================================================ ================================================================= ======

The hunt check computes, from each lane's words after the restart, the cycle
in which the hunt of Interface section 6.1 gains block lock, with groups of
33 candidates loaded back to back. STATUS must show the lock within that
cycle plus 12 cycles a group and 80 cycles for the lane's pipeline and the
STATUS crossing. Without a mutant the lock is seen at least 53 cycles inside
that bound. Mutants 0, 95 and 99 make TBT3 candidates test a wrong header
position in most rounds, so the true offset waits for a later round.

The relock check pauses every PHY for 100 cycles ten cycles before a codeword
end of lane 2, then writes RELOCK1 with BOND1 set so that the hold reaches the
lanes 2, 5, 8 and 11 cycles after that codeword's last word. With mutant 105
the quiet count does not restart at the hold, bonding applies at once, and
the codeword of lane 2 already in correction is dropped in pairing and
counted.

Mutant 4 leaves RELOCK_DONE only while the port is idle, so a relock whose
lanes are back in codeword lock when the request falls in the core stays in
RELOCK_DONE. The second bond run catches it with the deskew
count that it reads around each relock (port 0, skew 20, 24 deskew errors at
the first relock). It had first been taken for unreachable at the stated
clocks, which that run disproves.

Mutant 8 copies ``block_locked``, which the same reset clears, so the flop is
0 from the second cycle of any reset, and the top's capture flop is held in
reset by the same registered reset over that cycle.

Mutant 10 needs a single-byte error at byte 63 or 20 of a lane 0 codeword (or
the first of two errors there), which no earlier top case held. The error
kind ``byte_at:N`` of ``model/errors.py`` spoils byte N alone (its model test,
``test_byte_at_every_position``, failed once with the kind spoiling the next
byte instead), and the cases ``top_byte_sweep_a`` and ``_b`` give every lane
198 codewords after lock, each with one bad byte, at every position in turn,
in TBT3 in one case and USB4 in the other. They follow ``top_sustained`` in
the workload run, under the test name ``errors``, which plays the case and
checks every codeword without the workload's figures. That run catches
mutant 10 (section 6).

Mutant 92 starts one candidate one header (132 bits) late, which the hunt
bound allows, and its slot is a USB4 candidate, which fails on the TBT3
lanes of ``top_resets`` in any case. Mutant 93 moves the group bases by 2, so a few
offsets wait for a later round, and none of the 33 restarts of lane 0 met
one by more than the allowance.

6. Run Record
=============

The first mutant run and the final run (``--only
lock,design,bench,mutants,coverage -j 3``) are compared below. Both draws
are the same mutants, since the RTL did not change.

=========================== =========================== ===========================
Figure                      First run                   Final run
=========================== =========================== ===========================
Mutants, all modules        86.667 %, 26 of 30          93.333 %, 28 of 30
Mutants, control logic      75 %, 15 of 20              90 %, 18 of 20
Lines covered               not run                     97.622 %, 780 of 799
Branches covered            not run                     96.812 %, 334 of 345
Bench runs                  12, all BENCH PASS          12, all BENCH PASS
``rtl_simulation_s``        10.443                      30.267
=========================== =========================== ===========================

The final run also holds the relock and bonding sweep of section 4, which
adds cases to other runs. Its simulation time was taken with the machine
shared, and the ``resets`` and ``phases`` runs took 3.3 s and 4.3 s of it.
The mutants that still survive are 8 and 10 of the draw over all modules and
92 and 93 of the control draw (section 5).

With the byte sweep added, CI's run of the top's function checks
(``signoff run signoff/pcs_top.toml --only lock,design,bench,coverage,mutants
-j 4``, from a fresh clone of commit ``0f483f4``, after release 1.0) gives
96.667 % of all modules (29 of 30) and 90 % of the control draw (18 of 20)
on the same draw. Mutant 10 is caught by the workload run, in one of the
sweep cases, and 8, 92 and 93 still survive. Lines and branches stay at
97.622 % and 96.812 %, and the bench passes 16 of 16 items. A first try
with the sweep as a thirteenth run failed the sign-off's design check, which
allows at most twelve runs. Release 1.0 carries the figures of its release
run, 93.3 % and 90 %.
