==========================
Totanar-PCS Lane Testbench
==========================

1. Testbench
============

The lane testbench ``pcs_lane_tb`` drives one ``pcs_lane`` partition, as built
with ``LOCK_OFFSETS`` = 33, from the cases in ``tests/cases``. Each case is
written by ``model/generate_cases.py`` and holds the PHY word of every core
cycle together with the 47 expected output words of every transmitted
codeword. The checker ``pcs_stream_checker`` follows ``out_valid`` and compares
each delivered codeword, word by word, with the model, including ``out_type``
and ``out_cw_start``. The bench runs twelve times with the plusargs listed in
``designs/pcs_lane.json``, and the twelve runs take 5.8 s of simulation
together.

2. Runs
=======

The runs are listed below in the order of ``designs/pcs_lane.json``. A run
named ``test=lock`` resets the lane in mid-traffic for every trial and joins
the stream one valid word later each time, so each trial moves the true header
offset by 32 bits and every candidate slot of the block hunt holds the true
offset in some trial.

=== ======================================================= =====================================================================
Run Cases and options                                       Purpose
=== ======================================================= =====================================================================
1   ``lane_latency_tbt3``, ``lane_latency_usb4``, figures   Gaps of 0 to 20 cycles and an idle link at four codeword phases, latency figures
2   ``lane_lock_tbt3_a``, ``lane_lock_tbt3_b``              TBT3 lock from codeword start blocks 0 to 15, reset between starts
3   ``lane_lock_tbt3_c``, ``lane_lock_usb4``                TBT3 blocks 16 to 23 and USB4 blocks 0 to 11
4   ``test=lock``, TBT3 hunt failure and sustained cases    33 lock trials per case
5   ``test=lock``, USB4 hunt failure, sustained and error   99 lock trials per case, three per true offset, at full, nominal and
    cases, mode change segment 1, ``lock_trials=99``        random valid
6   ``lane_errors_tbt3``, ``lane_errors_usb4``              Corrected and uncorrectable codewords at random valid, flags and pulses
7   ``lane_relock_tbt3``, ``lane_relock_usb4``              Codeword lock loss after four uncorrectable codewords, link restarts
8   ``lane_hunt_failure_tbt3``, ``lane_hunt_failure_usb4``  Two failed hunt rounds drop block lock
9   ``lane_mode_change``                                    Link restarts from TBT3 to USB4 and back
10  ``test=hold``, ``lane_sustained_tbt3``                  ``cw_hold`` pulses of 1, 20 and 300 cycles
11  ``test=reset``, ``lane_sustained_usb4``                 Resets in mid-traffic from a random initial state
12  ``test=workload``, both sustained cases                 165 valid cycles in 256, throughput and lost-word figures
=== ======================================================= =====================================================================

3. Checks
=========

3.1 Checks in Every Run
-----------------------

Every run applies the checks listed below.

========================= ==========================================================================
Check                     Rule
========================= ==========================================================================
Words                     47 words per codeword on consecutive cycles, data, type and start as the model gives, in order
Latency                   Word 0 at most 15 cycles after the codeword's last bit
Pulses                    One cycle each, one per corrected or uncorrectable codeword, no later than its word 0
Codeword lock             Lost only after four uncorrectable codewords in a row, through ``cw_hold`` or a link restart
Codeword hunt             Lock by the deadline of the case, block lock dropped after two failed rounds
Mode                      ``stat_mode`` steady under block lock and equal to the mode of each delivered codeword
Reset                     No output active while ``core_rst_n`` is low
Block hunt                Block lock in the cycle the hunt rules give (section 3.2)
========================= ==========================================================================

3.2 Block Hunt Timing
---------------------

After every release of reset the bench replays the hunt of Totanar-PCS
Interface, section 6.1, on the words that follow. Groups of 33 candidates are
tested from candidate 0. A candidate starts at its first header that begins in
the first word after the group load or later, fails on its first bad header
and passes on its 64th good header. The group moves on when all its candidates
have failed. This gives the cycle of the winning header.

Two delays are not specified, the one from the last failing header to the next
group load and the one from the winning header to ``stat_block_lock``. The
bench accepts any fixed pair of delays, 0 to 4 cycles for the load and 0 to 8
cycles for the report, but every lock of a run must fit the same pair. A lock
that fits no remaining pair fails the run, and so does a lane that has not
locked by the latest remaining prediction. The partition fits a load delay of
2 cycles and a report delay of 5 cycles in every run. Runs 9 and 10 have one
lock each and leave other pairs open as well. The twelve runs time 522 locks
this way, and none is left untimed by the end of its case. Locks regained
after a loss of block lock without a reset are not timed.

4. Mutant Results
=================

The figures below come from ``signoff run signoff/pcs_lane.toml --only
lock,design,bench,mutants -j 3`` with the default draw, before and after the
block hunt timing and the extra lock trials of run 5 were added. Both runs
passed the bench with no mutant on. The required figures are 26 of 30 and 14
of 20.

=================== ================ ================
Draw                Before           After
=================== ================ ================
All modules         29 of 30 (96.7%) 30 of 30 (100%)
Control logic       15 of 20 (75%)   18 of 20 (90%)
=================== ================ ================

The survivors of the first run are listed below with the check that now
catches each, or the reason it cannot be caught. The run named is the run in
which the second mutant run caught the mutant.

====== ========================= ============================================== ========================================================
Mutant Place                     Change                                         Result
====== ========================= ============================================== ========================================================
2      ``pcs_block_lock.sv:99``  Bit 5 of the USB4 load distance of slot 10     Caught in run 5. The slot tests headers 32 bits late and
                                 held at 1 when ``phy_valid`` is high at the    misses the true offset (``lane_hunt_failure_usb4``, no
                                 load                                           block lock by case cycle 356)
96     ``pcs_block_lock.sv:99``  Wrap test of the TBT3 load distance of slot 20 Caught in run 4. The distance wraps through 8 bits and
                                 held true                                      the slot misses offsets 20 and 53
                                                                                (``lane_sustained_tbt3``, no block lock by case cycle
                                                                                279)
105    ``pcs_block_lock.sv:99``  Bit 3 of the USB4 load distance of slot 13     Caught in run 5. The slot tests headers 8 bits early,
                                 held at 0 when ``phy_valid`` is low at the     only when its group loads in an idle cycle
                                 load                                           (``lane_errors_usb4``, trial from case cycle 82)
108    ``pcs_block_lock.sv:187`` Bit 4 of the load distance of slot 5 held at 0 Caught in run 4. The slot tests headers 16 bits early
                                                                                (``lane_hunt_failure_tbt3``, no block lock by case cycle
                                                                                172)
91     ``pcs_cw_buffer.sv:38``   Write slots run 0, 3, 2 instead of 0, 1, 2     Equivalent. Writes and reads both use slot 3 for slot 1,
                                                                                rows 48 to 63 exist in both SRAMs, and every bit that
                                                                                reaches an output was written by the same codeword
106    ``pcs_corrector.sv:123``  Read slot reloaded from the tag in every cycle Equivalent. The tag changes only at the next start, at
                                                                                least 49 cycles later (1584 bits at 32 bits per valid
                                                                                word). The SRAM takes the last of the 47 read addresses
                                                                                50 cycles after its start, at the earliest edge at which
                                                                                the changed tag can reach the read slot, so it still
                                                                                takes the old slot
====== ========================= ============================================== ========================================================

Mutants 91 and 106 remain survivors in the count, because the proof step of
the sign-off command did not decide them. Mutant 105 is reached by one
trial only, because it needs the load of its group to fall in a cycle with
``phy_valid`` low. Line and branch coverage of the lane RTL is 100% (515 of
515 lines, 226 of 226 branches).
