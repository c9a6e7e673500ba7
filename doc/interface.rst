=====================
Totanar-PCS Interface
=====================

1. Design
=========

Totanar-PCS receives four Thunderbolt 3-compatible (TBT3) or USB4 Gen3 (USB4)
lanes, each delivered by its PHY as 32-bit words already retimed into
``core_clk``. Each lane partition ``pcs_lane`` finds the block grid and the
framing, locks to the RS-FEC codeword, corrects it, descrambles it and delivers
47 words of 32 bits per codeword with flags. The top ``pcs_top`` holds the four
partitions, deskews the two lanes of a bonded port, and holds status and error
counts behind an APB4 completer.

This document defines what is seen at the ports and registers of both levels.
It is the reference for the reference model and for both testbenches. The
floorplan, clocking and budgets are in Totanar-PCS Specification.

2. Line Format
==============

2.1 Bit Order
-------------

Stream bit index n counts the bits of one lane in the order they were sent. In
the c-th cycle with ``phy_valid`` high after the lane leaves reset (c = 0, 1,
...), ``phy_data`` holds stream bits 32c to 32c+31, with ``phy_data[0]`` the
first in time. Cycles with ``phy_valid`` low carry no bits.

A codeword is 1584 bits, numbered i = 0 to 1583 in time order. Codewords follow
each other with no gap, so a codeword that starts at stream bit n is followed
by one that starts at n + 1584. Because 1584 bits are 49.5 words, the start
moves by 16 bits within the PHY word from one codeword to the next.

2.2 Blocks and Headers
----------------------

The two framings differ only in their block structure, shown below. Header bits
are listed first in time first.

=================== ========================== ==========================
Item                TBT3                       USB4
=================== ========================== ==========================
Blocks per codeword 24 (k = 0 to 23)           12 (k = 0 to 11)
Block k             bits 66k to 66k+65         bits 132k to 132k+131
Header              bits 66k, 66k+1            bits 132k to 132k+3
Payload             bits 66k+2 to 66k+65       bits 132k+4 to 132k+131
Data header         0, 1                       0, 0, 1, 1
Control header      1, 0                       1, 1, 0, 0
Good header rule    b0 != b1                   b0 == b1, b2 == b3, b0 != b2
=================== ========================== ==========================

The good header rule is the test used by block lock (section 6.1). It accepts
any valid header and no other pattern.

2.3 Bytes and Parity
--------------------

Codeword byte j (j = 0 to 197) is codeword bits 8j to 8j+7, with bit 8j as the
byte's bit 0. Bytes do not respect block boundaries. Byte j is the coefficient
of x^(197-j) of the codeword polynomial, so byte 0 is sent first and has the
highest power.

Bytes 194 to 197 are the RS parity. They are codeword bits 1552 to 1583, the
last 32 payload bits of the last block in both framings. Headers are covered by
the code like any other bits.

2.4 Scrambled Payload Bits
--------------------------

The scrambled payload bits of a codeword are the payload bits of all its blocks
in order, without the 32 parity bits. There are exactly 1504 of them, numbered
q = 0 to 1503. Payload bit q is codeword bit 66k + 2 + (q mod 64) with
k = q div 64 in TBT3, and codeword bit 132k + 4 + (q mod 128) with k = q div
128 in USB4.

2.5 Transmit Order
------------------

A transmitter builds the headers and payload, scrambles the payload bits of
section 2.4, computes the RS parity over bytes 0 to 193 of the scrambled
codeword (headers included) and places the parity, unscrambled, in bits 1552 to
1583. The receiver therefore corrects first and descrambles afterwards. Parity
bits never enter either scrambler or its history.

3. Reed-Solomon Codes
=====================

Both framings use RS(198,194) over GF(2^8) with t = 2. They differ only in the
first root b of the generator, as listed below.

====================== =============================================
Item                   Value
====================== =============================================
Field polynomial       x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
Primitive element      alpha = 0x02
Generator              g(x) = (x + alpha^b)(x + alpha^(b+1))(x + alpha^(b+2))(x + alpha^(b+3))
First root             b = 1 in TBT3, b = 0 in USB4
Parity                 m(x) x^4 mod g(x), byte 194 holds the coefficient of x^3 and byte 197 that of x^0
Syndromes              T_j = r(alpha^(b+j)), j = 0 to 3
====================== =============================================

Decoding follows the rules below, in this order. Position p is the power of x,
so the byte index is j = 197 - p, and the error value is XORed into byte j.

1. No error: T0 = T1 = T2 = T3 = 0.
2. One error: T0 != 0, X = T1 / T0, T2 = T1 X and T3 = T2 X, with
   p = log(X) < 198. The value is Y = T0 / X^b.
3. Two errors: det = T1^2 + T0 T2 != 0, L1 = (T0 T3 + T1 T2) / det and
   L2 = (T1 T3 + T2^2) / det, with L1 != 0. The roots X1, X2 of
   z^2 + L1 z + L2 are found as z = L1 y with y^2 + y = L2 / L1^2, which needs
   that value to have trace 0. Both positions log(X1) and log(X2) must be below
   198. The values are Z1 = (T1 + T0 X2) / (X1 + X2), Z2 = T0 + Z1 and
   Yi = Zi / Xi^b.
4. Anything else is uncorrectable. The codeword is passed on as received.

A codeword with one or two corrected bytes is corrected, whether the bytes are
headers, payload or parity.

4. Scramblers
=============

4.1 TBT3
--------

TBT3 uses the self-synchronizing scrambler x^58 + x^39 + 1 over the continuous
sequence of scrambled payload bits of all codewords, in the order of section
2.4 and codeword after codeword. With s the scrambled bits and d the data bits,
the transmitter sends s_n = d_n ^ s_(n-39) ^ s_(n-58), and the receiver recovers
d_n = s_n ^ s_(n-39) ^ s_(n-58) from the received and corrected bits s. The
receiver's history is the last 58 values of s. It carries from one codeword
into the next and holds the bits as received when a codeword is uncorrectable.
The history is cleared to zero when codeword lock is gained.

4.2 USB4
--------

USB4 uses the additive scrambler x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. Its
23-bit state S[22:0] is loaded with 23'h1DBFBC at the first scrambled payload
bit of every codeword. For each scrambled payload bit in order, the steps below
are applied.

1. key = S[22] and the bit is XORed with key (the same step scrambles and
   descrambles).
2. fb = S[22] ^ S[20] ^ S[17] ^ S[14] ^ S[6] ^ S[1].
3. S = {S[21:0], fb}.

The key sequence satisfies a(n+23) = a(n+21) + a(n+16) + a(n+8) + a(n+5) +
a(n+2) + a(n). No state carries from one codeword to the next.

5. Lane Output
==============

5.1 Words
---------

Each delivered codeword gives exactly 47 output words on 47 consecutive cycles
with ``out_valid`` high. Word w (w = 0 to 46) holds descrambled payload bits
32w to 32w+31 of section 2.4, with ``out_data[0]`` the first in time. In TBT3
blocks 0 to 22 give two words each and block 23 gives one. In USB4 blocks 0 to
10 give four words each and block 11 gives three. Codewords are delivered in
the order received. Between codewords ``out_valid`` can stay low for any number
of cycles. ``out_data``, ``out_type`` and ``out_cw_start`` have no meaning while
``out_valid`` is low, and ``out_cw_start`` is then low.

5.2 Flags
---------

The flags of a word are listed below.

================== ==============================================================
Output             Meaning
================== ==============================================================
``out_cw_start``   Word 0 of a codeword
``out_type[0]``    Control: the corrected header of the word's block equals the control pattern exactly. Any other header, valid or not, gives 0
``out_type[1]``    First word of a block: TBT3 words 0, 2, ... 46, USB4 words 0, 4, ... 44
``out_type[2]``    Uncorrectable, set on the words listed below
================== ==============================================================

The uncorrectable flag is set on the following words.

1. Every word of an uncorrectable codeword. Such a codeword is passed on
   uncorrected and still descrambled.
2. In TBT3, words 0 and 1 of the codeword delivered after an uncorrectable
   one, because the history of section 4.1 reaches 58 bits into it.
3. In TBT3, words 0 and 1 of the first codeword delivered after codeword lock
   is gained, because the history before it is unknown. Their data is still
   deterministic, since the history is cleared to zero at lock.

USB4 needs neither of the last two rules, since its scrambler restarts at every
codeword.

``stat_corrected`` and ``stat_uncorrectable`` give one pulse of one cycle for
each delivered codeword that was corrected or uncorrectable. A clean codeword
gives no pulse, and a codeword that is not delivered (section 6.4) gives none.
The pulse comes no later than the cycle of that codeword's word 0 at
``out_data`` and after the previous codeword's pulse.

5.3 Latency and Throughput
--------------------------

Lane latency is counted from the cycle in which the last bit of a codeword is
at ``phy_data`` with ``phy_valid`` high, to the cycle in which its word 0 is at
``out_data`` with ``out_valid`` high. It is 12 cycles for every codeword,
whatever ``phy_valid`` does after that last bit, including a link that goes
idle.

East latency is counted from the same cycle at the top's ``phy_data`` to the
cycle in which word 0 is at ``lane_data`` with ``lane_valid`` high. On an
unbonded lane it is 17 cycles, of which the top adds 5. Bonding adds only the
skew being removed, to the earlier lane (section 9.2).

There is no backpressure. Any ``phy_valid`` pattern, up to valid on every
cycle on all four lanes, is received without losing a word. The sustained
workload has 165 valid cycles in every 256 on each lane (20.625 Gb/s).

6. Lock
=======

6.1 Block Lock
--------------

Block lock tests 198 candidates: the 66 TBT3 offsets (stream bit index of the
header mod 66) and the 132 USB4 offsets (mod 132). Candidate c = 0 to 65 is
TBT3 offset c, and candidate c = 66 to 197 is USB4 offset c - 66. Candidates are
tested ``LOCK_OFFSETS`` at a time in groups of consecutive numbers, starting
with candidate 0 after reset and wrapping after the last group, which can be
short. ``LOCK_OFFSETS`` is a parameter of ``pcs_lane`` in the range 8 to 33,
planned at 16. ``pcs_top`` builds its lanes with ``LOCK_OFFSETS`` = 33.

Each candidate of a group checks its headers with the good header rule of
section 2.2, starting with its first whole header after the group is loaded.
After a group has failed, the next group's candidates start with the first
header that begins in a word at ``phy_data`` 3 or more cycles after the word
holding the last bit of the previous group's last failing header. A candidate
fails on its first bad header and passes after 64 consecutive good headers. The group moves on when all its
candidates have failed. The first candidate to pass gives block lock, the
offset and the mode (``stat_mode`` 0 for TBT3, 1 for USB4). If several pass in
the same cycle, the lowest-numbered one wins. ``stat_block_lock`` rises 5
cycles after the word holding the last bit of the 64th good header.
``stat_mode`` has meaning only while ``stat_block_lock`` is 1.

While locked, the headers at the locked offset are checked as received,
before correction. Block lock is lost when 16 of the last 64 headers are bad,
and codeword lock is lost one cycle later (``stat_cw_lock`` falls in the cycle
after ``stat_block_lock``). The hunt then restarts with the group after the one
that gave the lock.

6.2 Codeword Lock
-----------------

After block lock, codeword lock looks for the codeword start among the block
boundaries. Candidate k takes the codeword start at block k of the current
grid (k = 0 to 23 in TBT3, 0 to 11 in USB4), counted from candidate 0.
Candidate 0 starts at the last block boundary at or before the first bit of the
first valid word at ``phy_data`` in or after the cycle in which
``stat_block_lock`` rises, or at the boundary after it. Which of the two is
free. The syndromes of the candidate codeword are computed. If all four are
zero, codeword lock is gained and that codeword is the first one delivered.
Otherwise the next candidate starts one block after the end of the failed one,
which is a slip of one block. A round is 24 candidates in TBT3 and 12 in USB4,
so every block position is tried once per round.

Once in codeword lock, every codeword is delivered, whether clean, corrected
or uncorrectable.

6.3 Loss of Lock
----------------

Codeword lock is lost when 4 consecutive delivered codewords are
uncorrectable. ``stat_cw_lock`` falls 2 cycles before the fourth codeword's
word 0, and that codeword is still delivered whole with its flags and counted.
The hunt resumes one block after the end of the fourth uncorrectable codeword,
or of the codeword after it. Which of the two is free. Block lock is kept.

If two full rounds of candidates fail without codeword lock (48 in TBT3, 24 in
USB4), block lock is dropped and the block hunt restarts. The failed
candidates are counted from the time block lock was gained or codeword lock was
lost, whichever is later.

6.4 Codeword Hold
-----------------

``cw_hold`` is a level input of the partition, driven by the top during a
relock (section 9.3). While it is high, the lane leaves codeword lock, starts
no new codeword and does not hunt. Block lock is not affected.
``stat_cw_lock`` falls 3 cycles after ``cw_hold`` rises. A candidate whose
codeword lock shows in those cycles is not delivered.

Whether a codeword is delivered depends on the cycle T in which its last bit
is at ``phy_data``. A codeword is dropped without a pulse when ``cw_hold`` is
high in any cycle from T+2 to T+5. A codeword in lock is delivered whole, with
its pulse, when ``cw_hold`` rises in T+6 or later, or when ``stat_block_lock``
falls in T+8 or later. It is dropped when block lock is lost earlier. Apart
from finishing such a codeword, ``out_valid`` is low while the lane is out of
codeword lock.

After ``cw_hold`` falls, the first candidate is the first codeword at the
codeword start in use whose last bit comes no earlier than the cycle before the
last cycle of ``cw_hold``. If ``cw_hold`` rose while the lane was hunting, the
hunt continues from the candidate start that it had reached, since no candidate
is judged under the hold. Section 13 gives a hold that rises as codeword lock is
lost.

7. Lane Partition Ports
=======================

The ports of ``pcs_lane`` are listed below. All outputs are registered. The
PHY pins are on the partition's west edge and all others on its east edge.

======================== ===== ===== ==================================================
Port                     Dir   Width Function
======================== ===== ===== ==================================================
``core_clk``             in    1     Core clock
``core_rst_n``           in    1     Synchronous reset, active low, registered in the top
``phy_data``             in    32    PHY word, bit 0 first in time
``phy_valid``            in    1     PHY word valid
``cw_hold``              in    1     Codeword hold (section 6.4)
``out_data``             out   32    Output word (section 5.1)
``out_valid``            out   1     Output word valid
``out_type``             out   3     [0] control, [1] first word of block, [2] uncorrectable
``out_cw_start``         out   1     Word 0 of a codeword
``stat_block_lock``      out   1     Block lock
``stat_cw_lock``         out   1     Codeword lock
``stat_mode``            out   1     0 TBT3, 1 USB4, valid with block lock
``stat_corrected``       out   1     Pulse per corrected codeword
``stat_uncorrectable``   out   1     Pulse per uncorrectable codeword
``scan_en``              in    1     Scan shift enable
``scan_mode``            in    1     Test mode: clock-gate enable and reset bypass
``scan_in``              in    4     Scan chains 0 to 3, all on ``core_clk``
``scan_out``             out   4     Scan chains 0 to 3
======================== ===== ===== ==================================================

8. Top Ports
============

The ports of ``pcs_top`` are listed below. Lane L uses ``phy_data`` bits
32L+31 to 32L, ``lane_data`` bits 32L+31 to 32L and ``lane_type`` bits 3L+2 to
3L.

======================== ===== ===== ===== ==============================================
Port                     Dir   Width Edge  Function
======================== ===== ===== ===== ==============================================
``core_clk``             in    1     South Core clock
``apb_clk``              in    1     South APB clock, asynchronous to ``core_clk``
``core_rst_n``           in    1     South Core reset, asynchronous assert, active low
``apb_rst_n``            in    1     South APB reset, asynchronous assert, active low
``phy_data``             in    128   West  PHY words of lanes 0 to 3
``phy_valid``            in    4     West  PHY word valid per lane
``lane_data``            out   128   East  Output words of lanes 0 to 3
``lane_valid``           out   4     East  Output word valid per lane
``lane_type``            out   12    East  Flags per lane, as ``out_type``
``apb_psel``             in    1     South APB select
``apb_penable``          in    1     South APB enable
``apb_pwrite``           in    1     South APB write
``apb_paddr``            in    12    South APB byte address
``apb_pwdata``           in    32    South APB write data
``apb_pstrb``            in    4     South APB write strobes
``apb_pprot``            in    3     South APB protection, ignored
``apb_prdata``           out   32    South APB read data
``apb_pready``           out   1     South APB ready
``apb_pslverr``          out   1     South APB error
``scan_en``              in    1     South Scan shift enable
``scan_mode``            in    1     South Test mode
``scan_in``              in    5     South Scan chains 0 to 4
``scan_out``             out   5     South Scan chains 0 to 4
======================== ===== ===== ===== ==============================================

``lane_data`` and ``lane_type`` hold their last values while ``lane_valid`` is
low, and are 0 after a core reset. The east ports carry no codeword start. The
first word of a codeword is found from the block flags and the count of words.

9. Bonding and Deskew
=====================

9.1 Unbonded Lanes
------------------

Every lane passes through its own 64-word deskew buffer, bonded or not. An
unbonded lane is read at the smallest distance behind its write, so each word
leaves the east pins a fixed number of cycles after it left the partition
(section 5.3) and the lane's valid pattern is kept.

9.2 Bonded Ports
----------------

Port p consists of lanes 2p and 2p+1, and CONTROL.BOND[p] requests its
bonding. A bonded port is one 64-bit stream, with lane 2p in bits 31:0 and lane
2p+1 in bits 63:32 of the pair's ``lane_data`` bits. ``lane_valid[2p]`` and
``lane_valid[2p+1]`` are equal in every cycle, and each lane's ``lane_type``
carries that lane's own flags.

Codeword starts of the two lanes are paired as they leave the partitions. A
start pairs with a start of the other lane in the same cycle or with a start of
the other lane that has waited at most 20 cycles. The paired codewords are then
read from both buffers in step, so the earlier lane is delayed by the skew and
the later lane is not delayed. 20 cycles is the largest skew removed.

If the other lane shows no start within 20 cycles, the waiting lane's whole
codeword is dropped and DESKEW_ERRORS[p] is incremented by one. Pairing is
tried again at the next start of either lane. The port's skew status bit
(STATUS bit 2+p) is set when that retry also ends in a drop, and is cleared by
the next successful pairing or when the port becomes unbonded. Codeword starts
are at least 49 cycles apart on each lane, so a true skew of more than 24
cycles cannot be told from a smaller skew the other way. Such a skew pairs the
wrong codewords without any status.

9.3 Bonding Changes and Relock
------------------------------

The effective bonding of port p is kept in the core domain and reset by core
reset alone. It takes the requested value (CONTROL.BOND[p], after its
synchronizer into the core domain) in every cycle in which the port is idle.
The port is idle when all of the following hold:

1. both lanes are out of codeword lock,
2. neither lane has delivered a word for the last 64 cycles,
3. both deskew buffers are empty and no codeword start is waiting for pairing.

A change of bonding therefore never splits or drops a word. While either lane
stays in codeword lock the change waits, so software uses a relock to apply
it.

Writing 1 to CONTROL.RELOCK[p] starts a relock of port p, in the steps below.

1. The request crosses into the core domain and both lanes of the port get
   ``cw_hold``.
2. The top waits until the port is idle. Codewords already in correction
   leave the port normally.
3. In the first idle cycle the effective bonding takes the requested value and
   ``cw_hold`` is released.
4. The completion crosses back, and RELOCK[p] returns to 0.

RELOCK[p] reads 1 from the write until step 4. The sequence ends at most 200
core cycles after the request reaches the core domain. On a bonded port with
skew, ``cw_hold`` can reach the lanes between their codeword starts. The
earlier lane's codeword is then already in correction while its partner is
held, so it is dropped and counted in DESKEW_ERRORS[p], at most once a relock. The lanes then hunt for
codeword lock again from their kept block lock. The two ports relock
independently.

10. Registers
=============

10.1 Register Map
-----------------

The registers are 32 bits wide on the APB port and are listed below.
``apb_paddr[1:0]`` is ignored. Any address not listed is unmapped.

=============== ======================= ========== =========== ==================================
Address         Register                Access     Reset       Content
=============== ======================= ========== =========== ==================================
0x000           ID                      RO         0x5043_5302 Identification
0x004           CONTROL                 RW         0x0000_0000 Bonding request and relock
0x008           STATUS                  RO         0x0000_0000 Lock, mode, bonding and skew status
0x00C           LOCK_LOST               RO, W1C    0x0000_0FF0 Lock lost since the last clear
0x010 + 4L      CORRECTED[L]            RO, WC     0x0000_0000 Corrected codewords of lane L
0x020 + 4L      UNCORRECTABLE[L]        RO, WC     0x0000_0000 Uncorrectable codewords of lane L
0x030 + 4p      DESKEW_ERRORS[p]        RO, WC     0x0000_0000 Dropped codewords of port p
=============== ======================= ========== =========== ==================================

WC means that a write of any data clears the count, and W1C that a write of 1
clears the bit. CONTROL is reset by APB reset, and STATUS, LOCK_LOST and the
counts by core reset.

Release 1.0 reads ID as 0x5043_5301 and has no LOCK_LOST, so 0x00C is unmapped
there. Everything else in this document applies to both releases.

10.2 CONTROL
------------

The fields of CONTROL are listed below. Byte lane 0 (``apb_pstrb[0]``) writes
BOND and byte lane 1 writes RELOCK. Other strobes have no effect.

====== ========== ====== =====================================================
Bits   Field      Reset  Function
====== ========== ====== =====================================================
0      BOND0      0      Requested bonding of port 0 (lanes 0 and 1)
1      BOND1      0      Requested bonding of port 1 (lanes 2 and 3)
7:2    Reserved   0      Read 0, writes ignored
8      RELOCK0    0      Write 1 starts a relock of port 0, reads 1 while busy
9      RELOCK1    0      Write 1 starts a relock of port 1, reads 1 while busy
31:10  Reserved   0      Read 0, writes ignored
====== ========== ====== =====================================================

Writing 0 to a RELOCK bit has no effect. Writing 1 to a RELOCK bit that reads 1
has no effect.

10.3 STATUS
-----------

The fields of STATUS are listed below. Each bit passes its own two-flop
synchronizer, so the bits of one read can come from different core cycles and
show the core state of up to 3 ``apb_clk`` periods earlier. STATUS reads 0 while
the APB side sees the core in reset (section 12.3).

====== ================ ====== ================================================
Bits   Field            Reset  Function
====== ================ ====== ================================================
1:0    BOND_EFFECTIVE   0      Effective bonding of ports 0 and 1
3:2    SKEW_ERROR       0      Skew status of ports 0 and 1 (section 9.2)
7:4    BLOCK_LOCK       0      Block lock of lanes 0 to 3
11:8   CW_LOCK          0      Codeword lock of lanes 0 to 3
15:12  MODE             0      Mode of lanes 0 to 3, 1 for USB4, valid with block lock
31:16  Reserved         0      Read 0
====== ================ ====== ================================================

10.4 Counts
-----------

Each count is 32 bits wide, lives in the core domain and saturates at
0xFFFF_FFFF. CORRECTED[L] and UNCORRECTABLE[L] count the pulses of section 5.2
of lane L, and DESKEW_ERRORS[p] counts the codewords dropped on port p.

A read of a count inserts wait states while a four-phase request and
acknowledge handshake copies the count into a core-domain holding register,
which the APB side samples once the acknowledge has passed its synchronizer.
The value returned is the count in the core cycle in which the copy is taken.
A write to a count clears it through the same handshake, and its data and
strobes are ignored.

10.5 LOCK_LOST
--------------

LOCK_LOST records each fall of a lane's block lock and codeword lock, so that
software polling STATUS also sees a loss that was followed by a relock between
two reads. Its fields are listed below.

====== ================ ====== ================================================
Bits   Field            Reset  Function
====== ================ ====== ================================================
3:0    Reserved         0      Read 0, writes ignored
7:4    BLOCK_LOCK_LOST  0xF    Block lock of lanes 0 to 3 was lost
11:8   CW_LOCK_LOST     0xF    Codeword lock of lanes 0 to 3 was lost
31:12  Reserved         0      Read 0, writes ignored
====== ================ ====== ================================================

The bits live in the core domain. A bit is set in the core cycle after the
partition's ``stat_block_lock`` or ``stat_cw_lock`` of its lane goes from 1 to
0, which is the cycle in which the lock bit that STATUS synchronizes falls. The
cause does not matter: a loss of lock in traffic (section 6.3), a relock or a
bonding change (section 9.3) all set the bit. Gaining lock sets nothing.

LOCK_LOST is read and written through the handshake of the counts, with the
same wait states. A read returns the bits in the core cycle in which the copy
is taken. Writing 1 to a bit clears it, and writing 0 leaves it. Byte lane 0
(``apb_pstrb[0]``) enables the write of bits 7:4 and byte lane 1 that of bits
11:8. The write data and strobes are registered on the APB side with the
request and held until the acknowledge returns, so the core domain applies the
clear in the cycle that a count clear would take.

Core reset sets bits 11:4, since every lane is out of lock while the core is in
reset. A core reset between two reads is therefore seen as a loss of every
lock. Software clears the bits after bring-up.

11. APB Transfers
=================

The completer follows APB4. A transfer that needs no handshake completes in its
first access cycle, with no wait state. The responses are listed below.

========================================================== ============ =========== ===========
Access                                                     Wait states  PSLVERR     PRDATA
========================================================== ============ =========== ===========
Read of ID, CONTROL or STATUS                              0            0           Register
Write of CONTROL                                           0            0           0
Write of ID or STATUS (ignored)                            0            0           0
Read of a count or LOCK_LOST, core running                 1 to 10      0           Count or LOCK_LOST
Write of a count or LOCK_LOST, core running                1 to 10      0           0
Count access while the APB side sees the core in reset     0            1           0
Count access waiting when the APB side sees the core reset ends early   1           0
Unmapped address (write ignored)                           0            1           0
========================================================== ============ =========== ===========

A count access that follows another one closely first waits for the previous
handshake to return to idle, which is included in the bound of 10 wait states.

In this table and in sections 12 and 13, a count access is any read or write of
a count or of LOCK_LOST.

12. Resets
==========

12.1 Reset Ports
----------------

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in the top's clock domain of each. The core
reset reaches the partitions as a registered synchronous signal. The APB side
sees the core reset through its own synchronizer of ``core_rst_n``, which also
asserts asynchronously. With ``scan_mode`` at 1 the three reset synchronizers
are bypassed and each reset port drives its logic directly. The APB side's view
of the core reset then still passes a two-flop level synchronizer, so it
follows ``core_rst_n`` by 2 ``apb_clk`` cycles in that mode.

Each reset must be held low for at least 40 ns (4 ``apb_clk`` periods), alone
or together, with both clocks running. That length lets the APB side see a
core reset through its two synchronizers, and it gives the core logic many
more cycles than its synchronous resets need.

12.2 Effect of Each Reset
-------------------------

The effect of each reset is listed below.

=================== ===================================================================
Reset               Effect
=================== ===================================================================
APB reset alone     CONTROL returns to 0, so the requested bonding becomes 0 and takes effect at the port's next idle period. A transfer in progress is ended without a response. Traffic, lock, counts, LOCK_LOST and effective bonding are unchanged. A relock or count handshake already in the core domain finishes there, so a LOCK_LOST write in progress may or may not clear the bits written.
Core reset alone    Every lane and the top's core logic return to reset: lock, deskew buffers, east outputs, counts and effective bonding. LOCK_LOST reads 0x0000_0FF0. ``lane_valid`` goes low. CONTROL is kept, and the requested bonding takes effect in the first idle period after the release, before either lane can reach codeword lock.
Both together       Every register returns to its reset value. The two resets can be released in either order with the same result.
=================== ===================================================================

12.3 Access During and After Reset
----------------------------------

No port accepts a transfer into logic that is in reset.

1. PHY words that arrive while a lane is in reset are ignored, and the lane's
   stream bit index starts at the first valid word after the release. The core
   logic is out of reset at most 4 ``core_clk`` cycles after ``core_rst_n``
   rises. For ``pcs_lane``, whose ``core_rst_n`` is synchronous, the word at
   ``phy_data`` in the first cycle with ``core_rst_n`` high is the first one
   counted.
2. While the APB logic is in reset, ``apb_pready`` stays low. A transfer
   presented in the first cycle after ``apb_rst_n`` rises is held until the APB
   logic is out of reset, at most 3 ``apb_clk`` cycles after the release, and
   is then answered normally.
3. The APB side sees a core reset at most 3 ``apb_clk`` cycles after
   ``core_rst_n`` falls. A count access during which ``core_rst_n`` falls
   completes either normally, a read returning the value copied before the
   reset, or with PSLVERR = 1 and PRDATA = 0, even if its copy or clear was
   taken. Which of the two is free. While the APB side sees the core in reset,
   a count access completes with no wait state, PSLVERR = 1 and PRDATA = 0,
   and STATUS reads 0. RELOCK writes are ignored and RELOCK reads 0, while
   BOND writes are accepted.
4. The APB side sees the core running at most 5 ``apb_clk`` cycles after
   ``core_rst_n`` rises. A count access before that still ends with
   PSLVERR = 1, and one after it is served normally.

13. Concurrent Events
=====================

Where two events meet on one register, count or resource, the outcome is fixed
as listed below. Where the order is free, the table says so.

=========================================================================================== ==============================================================
Events                                                                                      Outcome
=========================================================================================== ==============================================================
Count copied for a read in the cycle it increments                                          The read returns the value before the increment, and the count keeps it
Count cleared in the cycle it increments                                                    The count is 1 after the cycle, so the event is kept
Count saturated and incremented                                                             The count stays at 0xFFFF_FFFF
Count access while the previous handshake returns                                           The access waits, then runs its own handshake
Core reset during a count access                                                            Normal completion with the value copied before the reset, or PSLVERR = 1 and PRDATA = 0 (free). The count is 0 after the reset
APB reset during a count access                                                             No response. The core side finishes the copy or clear, so a clear may or may not have taken effect
LOCK_LOST copied for a read in the cycle a bit is set                                       The read returns the bit as 0, and the bit is 1 afterwards
LOCK_LOST bit cleared in the cycle it is set                                                The bit stays 1, so the loss is kept
Both locks of a lane lost in the same cycle                                                 Both bits are set in the next cycle
Core reset during a LOCK_LOST access                                                        Normal completion with the value copied before the reset, or PSLVERR = 1 and PRDATA = 0 (free). LOCK_LOST is 0x0000_0FF0 after the reset
APB reset during a LOCK_LOST write                                                          No response. The bits written may or may not be cleared, and no other bit changes
CONTROL write during a relock of the same port                                              BOND bits are written as the new request. RELOCK 1 to the busy port is ignored
RELOCK written for both ports at once                                                       Two independent sequences
Bonding request changed during a relock                                                     The request seen in the core domain in the first idle cycle is applied and ends the relock. A later change waits for the next idle period
Bonding request changed with both lanes in lock                                             No effect until the port's next idle period
RELOCK written during core reset                                                            Ignored, RELOCK reads 0
Core reset during a relock                                                                  The sequence ends and ``cw_hold`` is released by the reset. RELOCK reads 0 once the APB side sees the reset
APB reset during a relock                                                                   The sequence finishes in the core domain and applies the request seen at its idle cycle, which is 0 once the reset has crossed. RELOCK reads 0
Codeword starts of a bonded port in the same cycle                                          They pair
Second start 20 cycles after the first                                                      They pair
Second start 21 cycles after the first                                                      The first lane's codeword is dropped and counted, and the second start waits in turn
Drop and pairing on one port in the same cycle                                              Pairing wins, and the skew status bit is cleared
Block-lock candidates passing in the same cycle                                             The lowest-numbered candidate wins
``cw_hold`` rises as a codeword candidate passes                                            Codeword lock shows until 3 cycles after the rise, and the candidate is not delivered
``cw_hold`` rises with codewords in the lane                                                A codeword whose last bit was at ``phy_data`` 6 or more cycles before ``cw_hold`` rises is delivered whole. A later one is dropped without a pulse, or hunted after the hold (section 6.4)
Block lock lost with codewords in the lane                                                  A codeword whose last bit was at ``phy_data`` 8 or more cycles before ``stat_block_lock`` falls is delivered whole. A later one is dropped without a pulse
Fourth consecutive uncorrectable codeword                                                   ``stat_cw_lock`` falls 2 cycles before its word 0, and the codeword is still delivered whole with its flags and counted
``cw_hold`` rises after the last bit of a fourth consecutive uncorrectable codeword in lock With the rise in T+7 or later, T being the cycle of that last bit (section 6.4), codeword lock is lost as in section 6.3, and after the hold the hunt continues from the start that it had reached. With an earlier rise the hunt after the hold starts at the codeword start in use
Block lock lost as codeword lock is lost                                                    Block lock loss applies, and the block hunt restarts
STATUS read while lock bits change                                                          Each bit is sampled on its own, so a read can mix bits of different cycles
Release of core reset and APB reset                                                         Free order
=========================================================================================== ==============================================================
