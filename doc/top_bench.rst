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
gives (section 3). ``+hunt_trace`` prints the margin of every lane's block
lock in each restart of the lock phase test.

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
``+test=toggle,bond_phases``                        BOND changes and an APB reset under codeword lock change nothing until a relock, then two relock phase sweeps
``+test=resets,apb_reset +start=core_first``        Resets alone and together in mid-traffic, APB reset sweeps, relocks after a PHY pause (``top_resets``), then
                                                    transfers that need the core domain as APB resets alone end (``top_sustained``, section 3.3)
``+test=phases +case=top_resets +start=apb_first``  Core reset sweeps, both resets in count accesses, relocks and bonding requests, block hunts from 33 restarts, reset bypass
``+test=apb +case=top_sustained +start=together``   Count windows at moving phases, count access while the core is in reset
``+test=workload,errors``                           Sustained 165 in 256 on four lanes, lost words (``top_sustained``); then one bad byte at every one of the
                                                    198 byte positions on every lane, in both modes on each lane (``top_byte_sweep_a`` and ``_b``)
``+test=sweep,bond_phases``, two entries            Word skips that move every lane through the block offsets of its bit phase, then one or two relock phase sweeps
``+test=relock,hunts``                              Events that meet a relock, then the relock phase sweep (``top_relock``); then block hunts from 33 restarts
                                                    with every lane valid in every cycle, from every block offset of each lane's bit phase (``top_lock_offsets``)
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
APB reset alone in traffic, core-domain access       resets ``run_apb_reset``                 STATUS, CORRECTED[0] and LOCK_LOST reads and a CONTROL write of BOND0 and RELOCK0 as the reset ends, each answered as with no reset before it (section 3.3)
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
Both resets in each cycle of a count read or clear   phases ``run_reset_phases``              Asserted and released together, each core cycle from 0 to 59 ns after the access starts, PHYs paused. ID answered within 3 wait states as they end, CONTROL 0, the count reads 0
Both resets in each cycle of a relock                phases ``run_reset_phases``              Port 1 idle, PHYs paused, from 20 cycles before to 149 cycles after a RELOCK1 write. ID answered within 3 wait states, CONTROL 0, effective bonding of both ports back to 0
Both resets in each cycle of a bonding request       phases ``run_reset_phases``              The same, from 20 cycles before to 39 cycles after a BOND1 write
Reset bypass under ``scan_mode``                     phases ``check_scan_bypass``             Both resets alone with ``scan_mode`` at 0 and at 1 (section 7.1), then traffic, counts and STATUS after a core reset back in functional mode
Core reset in each cycle of a relock in traffic      none   ``run_relock_resets``             ``make bench-relock-resets``, outside CI (section 7.2). Port 1 in traffic, from 20 cycles before to 149 cycles after a RELOCK1 write
==================================================== ====== ================================= ===================================================================================================================================================================================

3.2 Limits
----------

The relock and bonding sweeps with a core reset in the phases run use port 1
with its PHY silent, so every trial sees the same short hold of an idle port.
The same relock sweep on a port in traffic needs a new block and codeword
lock after each of its 170 trials, about 310,000 core cycles in all, so it
runs outside CI as its own test (section 7.2).

The sweeps of both resets together pause every PHY, so that their 350 trials
use none of the case that the block hunts after them play. The counts that
they read are therefore 0 with or without the reset's clear, and the count
check there holds only for the first trial; the check that CONTROL reads 0
failed once on a copy of the RTL with BOND reset to 2, in a run of the
phases entry built from that copy (not committed). Every run holds
``scan_mode`` at 0 except the reset bypass step of the phases run.

3.3 APB Reset Alone Before a Core-Domain Access
-----------------------------------------------

The test ``apb_reset`` (``run_apb_reset``) plays ``top_sustained`` after
``top_resets`` in the resets run. It is written from Totanar-PCS Interface,
sections 10.2, 10.3, 12.2 and 12.3. With every lane in codeword lock and port
0 bonded, it takes four APB resets alone, each with one transfer presented as
it ends (section 1). Such a transfer may take up to 3 more wait states than
the same transfer with no reset before it, and must get the same answer. The
transfers and their checks are listed below.

============================ ==========================================================================================
Transfer                     Checks
============================ ==========================================================================================
STATUS read                  0x0000_CFF1, which is block and codeword lock on every lane, lanes 2 and 3 in USB4 and port
                             0 bonded, with PSLVERR 0. CONTROL reads 0 after it
CORRECTED[0] read            PSLVERR 0, 1 to 13 wait states, and a count within the window of corrected codewords since
                             the core reset. The read waits until lane 0 has delivered two of them
LOCK_LOST read               0x0000_05A0, left by a clear of 0x0000_0A50 before the reset, with PSLVERR 0 and 1 to 13
                             wait states
CONTROL write of 0x0000_0101 Strobes 0011, PSLVERR 0. RELOCK0 reads 1 at once and 0 within the relock bound, STATUS
                             then shows port 0 bonded, both lanes of port 0 leave and regain codeword lock and deliver
                             again, and LOCK_LOST reads 0x0000_0300
============================ ==========================================================================================

An APB reset leaves the effective bonding as it is, so port 0 is unbonded by
a relock before the last reset, and the CONTROL write then changes it. The
stream checkers and the pairing monitor run throughout, and every lane that
pairs must deliver again after each transfer. The test adds 16 us of
simulated time to the resets run, which ends at 138 us, and about 0.6 s of
simulation.

Each transfer's check failed on a copy of the RTL in which the APB reset also
clears the synchronizers that carry core-domain state to the APB side, in a
bench built with that copy (not committed). There the sixteen STATUS
synchronizers, both relock acknowledge synchronizers and the count
acknowledge synchronizer of ``pcs_apb_regs`` and the core-active
synchronizer of ``pcs_reset_control`` take the APB reset. The failures of the
resets run are listed below.

============================ ==========================================================================================
Transfer                     Failure
============================ ==========================================================================================
STATUS read                  0x0000_0000 with 2 wait states
CORRECTED[0] read            PSLVERR 1 with 2 wait states
LOCK_LOST read               PSLVERR 1 and PRDATA 0 with 2 wait states
CONTROL write of 0x0000_0101 PSLVERR 0, then RELOCK0 read 0 at once, STATUS showed port 0 unbonded, and neither lane of
                             port 0 left codeword lock, so LOCK_LOST read 0
============================ ==========================================================================================

4. Relock and bonding sweep
===========================

The relock phase sweep (``run_bond_phases``: the test ``bond_phases``, and the
second half of ``relock``) relocks both ports again and again, to bonded and
to unbonded in turn. Each CONTROL write is timed to end at a phase of a port
not yet met in that direction, until every phase of every swept port has
been met in both. A phase is the core cycle of the write after the last
codeword end of the port's earlier lane: 99 phases with every cycle valid,
and the shortest codeword period of that lane at a valid pattern. After each
relock the run checks, besides the data, flags and pairing of every codeword
(the stream checkers and the pairing monitor run throughout):

- every lane without errors delivers its first codeword within three times
  the case's longest codeword period, plus the east latency bound of 23
  cycles and the largest skew of 20, after RELOCK reads 0;
- a port at skew 0 counts no deskew error, and a port at a skew of 20 or less
  at most one, a first codeword dropped in pairing;
- a port past the largest skew, once bonded, sets its skew status with its
  first two drops; after one relock in four of each direction, such a port
  drops steadily when bonded and counts nothing when unbonded;
- STATUS shows every lane in codeword lock.

The sweeps of the function run at commit ``1706787`` (``signoff run
signoff/pcs_top.toml --only lock,design,bench,coverage,mutants -j 8``) are
below, and the first four rows are the same in the run at commit
``edf8aa7``. Drops are the relocks in which a port dropped one codeword, to
unbonded and to bonded.

================================ =========== ============ ============ ======= ======= ================ ===========
Case                             Valid       Port 0       Port 1       Phases  Relocks Drops            First out
================================ =========== ============ ============ ======= ======= ================ ===========
``top_relock``                   every cycle TBT3, 0      USB4, 20     99      198     0, 0 and 40, 0   4 cycles
``top_relock_skew19_0_random``   near 64%    TBT3, 19     USB4, 0      59      187     28, 7 and 0, 0   51 cycles
``top_relock_skew1_24_random``   near 64%    TBT3, 1      USB4, 24     60      120     1, 0             43 cycles
``top_relock_skew10_21_random``  near 64%    USB4, 10     TBT3, 21     57      114     10, 0            43 cycles
``top_relock_skew1_19_nominal``  165 in 256  TBT3, 1      USB4, 19     76      225     1, 0 and 26, 0   32 cycles
``top_relock_skew10_24_nominal`` 165 in 256  USB4, 10     TBT3, 24     76      152     10, 0            31 cycles
================================ =========== ============ ============ ======= ======= ================ ===========

A port at skew 21 or 24 lies past the largest skew that pairing removes.
The sweep covers such a port's phases only with every cycle valid, and no
case holds one in a sweep at that pattern. Its phases are therefore only
sampled by the relocks of the other port's sweep, with its skew status and
steady drops checked. The
``bond`` entries add five or six relocks at moving phases on each of the
seven skew pairs of their cases (0 and 0, 1 and 19, 24 and 10, 20 and 21, 10
and 21, 21 and 20, 24 and 0), with the deskew counts read around each relock.
Skews 1, 10 and 19 are swept at 165 valid cycles in 256 as well, and skew
24 sampled, in the cases ``top_relock_skew1_19_nominal`` and ``top_relock_skew10_24_nominal``
(since commit ``1706787``). The periodic pattern meets a given phase on the APB
edges less often than the random one, so these cases hold 2,000 codewords.
At 1,280 codewords their sweeps left 57 and 17 port, direction and phase
triples unmet, in runs of the bench built from this repository's sources.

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
92     ``pcs_block_lock.sv:99``, lane 1    Header end of candidate slot 26 in USB4 never wrapped        Not observable against the specification (below)                  none
93     ``pcs_block_lock.sv:142``, lane 0   Bit 1 of ``base`` inverted in each group's load cycle        Block lock within the hunt bound from every offset of its phase   relock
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

Mutant 92 leaves the header end of slot 26 unwrapped only when lane 1 loads
a USB4 group in a cycle without ``phy_valid``. That candidate then starts
with its second whole header after the load instead of its first: at the
true offset, block lock comes one USB4 header (132 bits) later, and at any
other offset the candidate may fail a header or a few later, so that the
next group may load that much later. Totanar-PCS Interface, section 6.1,
does not fix when a group is loaded once its last candidate has failed, and
a design that loaded that group, or the next, that much later would show
the same lock at every port. The STATUS crossing and the
codeword hunt that follows leave no other trace of it, so no check written
from the specification can tell the two apart. The mutant is not
equivalent in the RTL, and it stays listed as a survivor.

Mutant 93 inverts bit 1 of ``base`` in each group's load cycle, so every
later group is numbered 2 away from the header positions that its candidates
test. Read from the RTL, TBT3 offsets 64 and 65 are then tested as USB4
offsets 130 and 131 in the first round and wait for a later round. The
restarts on ``top_resets`` did not catch it: they are one valid word of lane
1 apart, and lane 0's valid pattern runs four cycles from lane 1's, so lane
0's restarts are not one word apart and need not reach those offsets. The case ``top_lock_offsets`` holds every lane valid in every
cycle, so the 33 restarts, one word of lane 1 apart, start every lane's hunt
from all 33 offsets of its bit phase: the TBT3 lanes 0 and 1 at both
parities, and the USB4 lanes 2 and 3 at phases 2 and 3 of 4. The relock run
plays it under the test name ``hunts`` (``run_hunts``). With mutant 93
selected in a bench built from the sign-off's mutated sources, lane 0's
hunt at restart 23 showed block lock 147 cycles after its bound, where
every restart without the mutant shows it at least 62 cycles inside. The sign-off's mutant run then lists 93 as caught by the relock
run (section 6).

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

With the block hunts of ``top_lock_offsets`` and the sweeps of both resets
added, the function run at commit ``edf8aa7`` (``signoff run
signoff/pcs_top.toml --only lock,design,bench,coverage,mutants -j 8``, in
this repository's working copy, on an otherwise idle machine) gives 96.667 %
of all modules (29 of 30) and 95 % of the control draw (19 of 20) on the
same draw. Mutant 93 is caught by the relock run (``+test=relock,hunts``),
and 8 and 92 survive (section 5). Lines and branches stay at 97.622 % and
96.812 %, the bench passes 16 of 16 items with its twelve runs, and
``rtl_simulation_s`` is 32.713. The bench, coverage and mutant checks took
335 s, 415 s and 810 s of that run. In its bench check the ``phases`` run
simulated for 4.8 s and the relock run for 5.4 s, against 3.9 s each in a bench
check with the byte sweep and without this change.

The nominal relock sweeps of commit ``1706787`` leave the figures of the
function run (same command) unchanged: 96.667 % and 95 % of the mutants,
97.622 % of lines and 96.812 % of branches, 16 of 16 bench items. They add
about 5 s to each of two runs, and ``rtl_simulation_s`` rises to 51.944.
The sign-off notes that bench runs over 40 s in all make its netlist
simulation and mutant runs slow. The mutant check took 797 s of that run.

The bench of commit ``1706787`` also passes the sign-off's netlist
simulation of the release 1.0 top (``signoff run signoff/pcs_top.toml --only
gatesim -j 8``, on the databases of the release run): 24 of 24 items in
408 s. Every one of the twelve runs passed on the synthesized and on the
final netlist, each with all flops starting at one and from three random
start states.

7. Reset Bypass and Core Resets in a Relock
===========================================

7.1 Reset Bypass
----------------

The step ``check_scan_bypass`` closes the phases run, after the block hunts,
while the case still has traffic. It first takes each reset with
``scan_mode`` at 0, then sets ``scan_mode`` to 1 and takes them again.

- An ID read presented 1 ps after an APB reset ends is answered within 1 to
  3 wait states at 0, since the two-flop synchronizer holds the APB logic in
  reset over the setup edge, and with no wait state at 1.
- After a core reset, count reads are presented 0, 1, 2 and more APB cycles
  after the release, each in a reset of its own, until one is served. At 1
  the first read served must come at least two APB cycles sooner than at 0,
  and at 0 within 5 cycles.
- CONTROL reads 0 after the APB reset at 1.

The core is not seen running at once at 1. Its reset reaches the APB side
through a second, level synchronizer that the bypass leaves in place, so
the check asks for the two cycles of the bypassed synchronizer and not for
no delay.

Test mode opens every clock gate, so the east outputs and the stream are
not judged while ``scan_mode`` is 1, and the monitor's hold and pairing
checks skip those cycles. ``scan_mode`` returns to 0 inside a core reset,
after which STATUS, every count, the lock of all four lanes and the data of
every codeword are checked as after any core reset, and the case's bonding
comes back through a second core reset.

In the bench check of commit ``2bb38aa`` (``signoff run signoff/pcs_top.toml
--only lock,design,bench -j 6``) the core was seen running 2 APB cycles
after the release at 1 and 4 at 0, and all 16 bench items passed. The step
uses traffic that the phases run played idle before, so the run still ends
at 199 us of simulated time. Its simulation took 5.8 s there against 5.3 s
in the same check at commit ``d129dee``, and the twelve runs 44 s in all
against 43 s.

7.2 Core Reset in Each Cycle of a Relock in Traffic
---------------------------------------------------

The test ``relock_resets`` (``run_relock_resets``) is not in the design
file's runs. ``make bench-relock-resets`` builds the top bench with
Verilator from the sources that ``designs/pcs_top.json`` lists (and
``BENCH_DESIGN`` selects another design file), runs the test on
``top_relock`` played twice, prints its wall time and fails unless the last
line is BENCH PASS.

Port 1 of ``top_relock`` is USB4 with lane 3 20 cycles late, and every lane
delivers. Each trial writes RELOCK1 with BOND1 set in every other trial, and
asserts a core reset for 40 ns at one core cycle from 20 cycles before to 149
cycles after the end of the write. A count read presented as the reset ends
must get PSLVERR with no wait state and PRDATA 0, CONTROL must read the
written BOND with RELOCK at 0, STATUS must show the bonding applied within
200 cycles, and all four lanes must lock and deliver three codewords with
correct data and flags. The sweep carries on into the second play of the
case, and the run fails if the cases end before offset 149.

At commit ``2bb38aa`` the target ran the 170 trials in 9.8 s of wall time
(309 us of simulated time), 100 in the first play of the case and 70 in the
second, and passed. The target builds with the kit cell models of
``sim/asap7_cells.v``. Their reset synchronizer flop applies a reset or set
held from time zero at a start-up event, since such a level has no edge. In
this build the twelve runs of the design file pass, and the phases run also
passes at seeds 1 to 16.

7.3 Bad Inputs
--------------

Each check failed on a copy of the release 1.0 RTL changed as listed below,
in a bench built from commit ``2bb38aa`` with that copy (not committed).

=========================================================== ========================= =====================================================================================
Change                                                      Run                       Failure
=========================================================== ========================= =====================================================================================
Both reset synchronizers and the registered core reset      phases                    ID read with 2 wait states as the APB reset ends at ``scan_mode`` 1, and the core seen
kept under ``scan_mode``                                                              running 4 APB cycles after a core reset at both settings
``cw_hold`` left out of the core reset of                   relock_resets             From offset 2 on, port 1 out of codeword lock after the reset and no codeword
``pcs_bond_control``                                                                  delivered
=========================================================== ========================= =====================================================================================

8. LOCK_LOST Tests (Release 1.1)
================================

8.1 Patch and Runs
------------------

The LOCK_LOST tests are written from Totanar-PCS Interface, sections 10.1,
10.5, 11, 12 and 13. They change the release 1.0 steps where release 1.1
differs, and add the test ``lock_lost``, which the third bond entry of
``designs/pcs_top.json`` plays on the case ``top_lock_lost`` after its two
bond cases. Until release 1.1.1 they were the patch
``eco/lock_lost/bench.patch``, which the runs of sections 8.5 and 8.6 used. The steps that it changes or adds
are listed below.

=============================== ============== ======================================================================================================
Step                            Run            Checks
=============================== ============== ======================================================================================================
``check_register_map``          latency, apb   ID 0x5043_5302, LOCK_LOST at 0x00C to 0x00F with 1 to 10 wait states, 0x044 unmapped in place of 0x00C
``start_with_resets``           resets, phases LOCK_LOST 0x0000_0FF0 after the power-up resets in each order
                                apb
``check_core_reset_access``     apb            LOCK_LOST read and write while the core is in reset: no wait state, PSLVERR 1, PRDATA 0
``run_resets``                  resets         LOCK_LOST cleared in traffic and read 0 before the core reset alone, the second core reset and
                                               each release of both resets, then 0x0000_0FF0 after each of them
``run_lock_lost``               bond, third    Section 8.3
=============================== ============== ======================================================================================================

8.2 Case
--------

``top_lock_lost`` holds four unbonded USB4 lanes valid in every cycle. They
carry one stream, each lane 12 cycles after the one before, so that a loss
on the runs that they share reaches the lanes 12 cycles apart. Each lane has
one run of four uncorrectable codewords of its own, and 24 runs are shared
by all four, 26 codewords apart. A run drops codeword lock and keeps block
lock, and the lane relocks from the codeword start in use within one round
of 12 candidates.

8.3 Test
--------

``run_lock_lost`` checks the steps below in order.

1. After the first lock LOCK_LOST reads 0x0000_0FF0, set by the reset and
   left by gaining lock, and 0 after a write of every bit.
2. Once each lane's own run is over and the lane has relocked, LOCK_LOST
   reads that lane's CW_LOCK_LOST bit alone. Its write through byte lane 1
   clears it.
3. One valid word dropped on one lane moves its block grid. LOCK_LOST reads
   the lane's BLOCK_LOCK_LOST and CW_LOCK_LOST bits alone. Byte lane 0
   clears the first and byte lane 1 the second, each read back.
4. A relock of each port sets the two CW_LOCK_LOST bits of its lanes alone.
5. A read and a clear are swept across the losses of the shared runs
   (section 8.4).
6. With the PHYs paused, a read and a write while the core is in reset get
   no wait state, PSLVERR 1 and PRDATA 0, and LOCK_LOST reads 0x0000_0FF0
   after the reset. Then, for each bit from 4 to 11, a write of the bit
   through the other three byte lanes and a write of 1 to the bits already
   cleared and 0 to those still set change nothing, and a write of the bit
   with every reserved bit through its own byte lane clears that bit alone.
7. A core reset at each core cycle from 0 to 59 ns after the start of a
   clear, and every 5 ns of a read. An access that the reset cuts ends with
   PSLVERR and PRDATA 0, one that it does not has 1 to 10 wait states, and
   LOCK_LOST reads 0x0000_0FF0 after the reset although 0x0A50 was cleared
   before it.
8. An APB reset at each core cycle from 0 to 59 ns after the start of a
   write of 0x0330 to LOCK_LOST holding 0x05A0. Bits 6, 7, 10 and 11, which
   the write leaves, must keep their values, bits 4 and 9 must stay 0, and
   bits 5 and 8 may or may not be cleared.
9. Traffic starts again from a core reset, and LOCK_LOST reads 0x0000_0FF0
   once every lane is locked.

8.4 Sweeps of an Access Against a Loss
--------------------------------------

Each step of a sweep pauses every PHY 20 words before lane 0 plays the last
word of a shared run, presents a LOCK_LOST access whose setup edge is the
fifth APB edge after the pause, and resumes the PHYs k + 0.7 ns after the
first of those edges, for k from 0 to 11. Lane L therefore loses codeword lock at offset 12 L + k
of a window of 48 consecutive core cycles, fixed against the access. The
first 12 runs serve a read and the next 12 a clear of the four CW_LOCK_LOST
bits. After each step LOCK_LOST is read once every lane has delivered the
run's last codeword, and must show the four codeword bits and no block bit.

The window must reach from a loss seen by the read and cleared by the write
at offset 0 to a loss missed by the read and kept after the clear at offset
47, with one change of outcome in each sweep. The copy for a read and the
clear are taken in the same core cycle of the handshake. A loss in that
cycle is read as 0 (section 13) and survives the clear, so at each offset
the bit read and the bit left after the clear must differ. A design where
the clear wins, or where the read returns the new value, moves one of the
two changes by one offset, and the test fails there.

8.5 Bad Inputs
--------------

Each check of the test failed on a copy of the release 1.1 RTL, as patched
by ``make eco-source``, changed as listed below, in a bench built from
commit ``97c2e33`` with that copy (not committed).

============================================================ ========== =========================================================================================
Change                                                       Run        Failure
============================================================ ========== =========================================================================================
ID left at 0x5043_5301                                       latency    ID at 0x000 to 0x003 and after a write
LOCK_LOST reset to 0x0000_0EF0                               lock_lost  First lock, core reset with the PHYs paused, every bit clear after it
                                                             resets     After the power-up resets, the core reset alone, the second core reset and both resets
A clear wins over a loss in the same cycle                   lock_lost  Offset 21 read 0 and cleared 0
A read returns a loss of its copy cycle                      lock_lost  Offset 21 read 1 and kept 1 after the clear
Block lock falls not recorded                                lock_lost  Each lane's block lock loss read with the codeword bit alone
Write mask ignored, every bit cleared                        lock_lost  Each lane's codeword bit cleared with its block bit, every bit cleared by writes of 0
Bits 7:4 written under ``apb_pstrb[1]``                      lock_lost  Each lane's block bit left by its write through byte lane 0
LOCK_LOST answered with PSLVERR 0 while the core is in reset apb        Read and write of LOCK_LOST in core reset, with the reset value changed as well
                                                             lock_lost  The same, in the step with the PHYs paused
============================================================ ========== =========================================================================================

8.6 Run Record
--------------

The function run of commit ``97c2e33`` (``signoff run
signoff/pcs_top_lock_lost.toml --only lock,design,bench,coverage,mutants -j
6``, after ``make eco-source``) passed every check. Its figures are below.

=========================== ==============================
Figure                      Function run of ``97c2e33``
=========================== ==============================
Bench runs                  12, all BENCH PASS, 16 of 16 items
Mutants, all modules        96.667 %, 29 of 30
Mutants, control logic      95 %, 19 of 20
Lines covered               98.027 %, 795 of 811
Branches covered            98.006 %, 344 of 351
``rtl_simulation_s``        35.864
=========================== ==============================

The runs took 35.9 s in all by their own wall times, of which the third bond
entry took 3.6 s, 0.6 s without ``top_lock_lost`` at commit ``d129dee``.
The test spans about 95,000 core cycles. Both sweeps changed outcome at
offset 21, the core reset cut 36 of its 72 accesses, and the APB reset left
the written bits set in 20 of its 60 clears, so each sweep met both
outcomes. One mutant of the draw lies in ``pcs_lock_lost.sv`` (27, bit 4
of the register stuck at 1), and the resets run catches it. The survivors
are 8 and 92 of section 5, as in release 1.0.
