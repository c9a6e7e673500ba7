======================
Top Bench Build Time
======================

1. Cause
========

CI passed in 26 min 15 s from a fresh clone of commit ``1ff7a64``, over its
20-minute aim. Most of it went to the C++ build of the top bench, which the
sign-off's bench, coverage and mutant checks each make with Verilator. Every
test task was called from the bench's main ``initial`` block, so Verilator
inlined all of them, with the tasks that they call, into one coroutine of
about 213,000 lines in ``Vbench_pcs_top_tb__0.cpp`` (15.2 MB). A function is
never split across files, so one compiler process built it alone while the
other build jobs had finished.

2. Fix
======

Each test now runs in an ``initial`` process of its own (commit
``b29b609``). The main sequence selects the test, raises ``test_running`` and
waits until the test's process lowers it. Verilator then writes each test as
its own coroutine, and the testbench module's code spreads over 10 files.

3. Results
==========

The bench was verilated with the sign-off's options and built as the
sign-off builds it (``make -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1``), both builds
beside the same top sign-off run. The times are listed below.

========================= ============================== ============
Bench                     Testbench module's C++         Build time
========================= ============================== ============
Before (``1ff7a64``)      1 file of 15.2 MB              799 s
After (``b29b609``)       10 files, the largest 2.7 MB   84 s
========================= ============================== ============

Each of the twelve runs of the top bench's sign-off list printed the same
lines with both builds, apart from the source line of ``$finish`` and the
wall times, and the same cycle of ``$finish``. The test ``apb_reset`` still
failed with 10 errors on a copy of the RTL with the APB side's old resets.
On the release 1.1.1 databases, ``signoff run signoff/pcs_top.toml --only
bench,gatesim -j 8`` passed 16 of 16 and 24 of 24 items in 222 s, and
``make bench-relock-resets`` passed its 170 trials in 7.6 s.

CI (``.ci/run`` with an empty HOME and build folder) passed in 12 min 47 s
from a fresh clone of commit ``b29b609``, beside the last 20 minutes of the
top's ``signoff run --release``.
