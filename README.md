# Totanar-PCS

Totanar-PCS is a four-lane Thunderbolt 3 and USB4 Gen3 receive PCS, built as a
hard macro on ASAP7 at 1.0 GHz and placed twice on a dock router chip. Each
lane finds the block grid and framing of its PHY's 32-bit stream, locks to the
RS(198,194) codeword, corrects it on one shared set of GF(2^8) arrays,
descrambles it and delivers 32-bit words with flags. The top deskews the two
lanes of a bonded port into one 64-bit stream and holds status and error
counts behind an APB4 port. The lane partition `pcs_lane` is hardened once and
placed four times inside the top `pcs_top`.

<img src="runs/pcs_top_final.png" alt="pcs_top routed, release run" width="240">

Release 1.1.1 is the current design. It holds LOCK_LOST (0x00C), the sticky
record of each lane's loss of block lock and codeword lock that release 1.1
added, in its RTL, and it mends the APB reset: the APB side's synchronizers
of core-domain levels take no reset, so a transfer in the first cycle after
an APB reset alone is answered from the core's state (Totanar-PCS Interface,
sections 12.2 and 12.3; Specification, section 13.3). Both levels are laid
out from the RTL by the flow, with no ECO. The lane's RTL and flow are those
of release 1.0, and the top's outline, pins and pin order are those of
release 1.0 (doc/pin_order.rst, regenerated from the run below, changes only
in its source line). ID reads 0x5043_5302, as in release 1.1.

Every figure below is from the release 1.1.1 run: one `make signoff` from a
fresh clone of commit `1ff7a64`, with `build/` a link to an empty folder and
the thread counts pinned (runs/release_run_1_1_1.rst). It gives `SIGNOFF
PASS pcs_lane` and `SIGNOFF PASS pcs_top`, with every project check passing
on both levels. On the same build, `signoff run --release` gave `SIGNOFF
PASS pcs_lane: 29 passed` and `SIGNOFF PASS pcs_top: 30 passed`, and commit
`3101928`, which holds the record, is tagged `v1.1.1`. Releases 1.0 (tag
`v1.0`) and 1.1 (tag `v1.1`) keep their figures in runs/release_run.rst and
runs/release_run_1_1.rst.

Two flows stay in the tree outside `make signoff` and CI, each to be run at
its own commit. The release 1.1 ECO (`eco/lock_lost`, with its make file and
sign-off configuration, `flow/eco`, `scripts/eco_merge.py` and
`scripts/eco_diff.py`) runs at commit `63d53df`, where its make file is
`mk/top_eco.mk` (runs/lock_lost_eco.rst). The spare-cell flow of release
1.2 (`flow/spares`, with its make files and sign-off configurations,
`scripts/check_spares.tcl` and `scripts/chain_lengths.py`) runs at commit
`484ab6b` on the release 1.0 lane and the release 1.1 top
(runs/spares_eco.rst). Release 1.2 is not signed off, and its flow has not
been run on release 1.1.1.

The specification is in `doc/` (Totanar-PCS Specification, Interface,
Integration Notes, Pin Order, Manufacturability Rules, the design review
table and the two testbench notes).

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV,
extracted parasitics, scan flops and clock gates. Paths through the codeword
and deskew SRAMs, and the power and IR figures, rest on the SRAM's
typical-only model, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane latency, TBT3 and USB4 | at most 15 cycles | 12 and 12 | lane sign-off |
| East latency, unbonded lane, TBT3 and USB4 | at most 23 cycles | 17 and 17 | top sign-off |
| Sustained rate per lane, lowest lane | at least 20.625 Gb/s | 20.625 | lane and top sign-offs |
| Lost words | 0 | 0 | lane and top sign-offs |
| Mutants caught, lane (all, control) | 85%, 70% | 100%, 90% | lane sign-off |
| Mutants caught, top (all, control) | 85%, 70% | 96.7%, 95% | top sign-off |
| Coverage, lines and branches, lane and top | 90% | 100%, 100%; 98.0%, 98.0% | lane and top sign-offs |
| Lane setup and hold slack | at least 0 | +28.0 ps, +6.8 ps | lane sign-off |
| Top setup and hold slack, on the lane's views | at least 0 | +85.0 ps, +6.7 ps (hold on a scan input) | top sign-off |
| Flat timing across the hierarchy, setup at SS and hold at FF | at least 0 | +28.0 ps, +3.0 ps (boundary +54.2, +17.2) | `make check-flat-timing` |
| DRC, LVS, equivalence, gate simulation, crossings, both levels | clean | pass | lane and top sign-offs |
| Static IR drop, lane and top (estimate) | 1.0%, 2.0% | 0.78%, 1.35% | lane and top sign-offs |
| Power under the sustained workload (estimate) | | 20.5 mW lane, 113.5 mW macro | lane and top sign-offs |
| Lane cells (estimate 24,000, ceiling 48,000) | | 24,861 routed | lane sign-off |
| Top's own cells (estimate 12,000) | | 5,952 routed | top sign-off |
| Lane partition outline | at most 6,990 um2 | 120.96 x 57.78 um (6,989.1 um2) | lane sign-off |
| Die outline | at most 48,639 um2 | 180.144 x 270.000 um (48,638.9 um2) | top sign-off |
| SLVT share, lane and top | at most 32% | 0.0%, 22.1% | `make check-figures-lane`, `make check-figures-top` |
| Clock trunk wire below M4 (lane) and M6 (top), outside pin access | 0 | 0.000 um on 56 nets, 0.000 um on 63 nets | `make check-rules-lane`, `make check-rules-top` |
| Signal wire on reserved M7 tracks, padding violations | 0 | 0, 0 | `make check-rules-top` |
| Scan shift through every chain, lane and top | pass | pass (chains 0 to 4 of the top: 1,938, 1,943, 1,942, 1,943 and 96 flops) | `make check-scan-lane`, `make check-scan-top` |
| No chain ends on a synchronizer's first stage | pass | pass, and refused on a chain edited to end on one | `make check-floorplan-top`, `make check-floorplan-refuses-sync` |
| Reset-X, floorplan checks, self-tests | pass | pass | `make signoff` |

The power figures come from the workload run of the top bench, `+test=workload,errors`
on the cases `top_sustained`, `top_byte_sweep_a` and `top_byte_sweep_b`.

## What is closed and what is open

The RTL changed after the freeze of release 1.0 (commit `02802fd`) only by
LOCK_LOST and the APB reset mend. The outline that it holds is derived in the
specification, section 8.3, and both outlines are locked limits.

Closed:
- Release 1.1.1 by one `make signoff` from a fresh clone with an empty build
  folder: SIGNOFF PASS for `pcs_lane` and `pcs_top`, in every mode (func and
  shift) at every corner, and every project check passing on both levels in
  the same run. The lane's `lock` check was not applicable where the clone
  lay and passed on its own in the same clone afterwards
  (runs/release_run_1_1_1.rst). `signoff/pending` is empty. A repeat from
  a fresh clone of commit `aed0194` gave SIGNOFF PASS at both levels, the
  `lock` check included, and the same layouts byte for byte.
- `signoff run --release` on the same build: SIGNOFF PASS for `pcs_lane`
  (29 passed) and `pcs_top` (30 passed), each figure matching the record.
  Tag `v1.1.1` is on commit `3101928`.
- The APB reset: the 20 synchronizers that carry core state to the APB side
  (the core reset view, 16 STATUS bits, two relock acknowledges and the count
  acknowledge) take no reset. The top bench's test `apb_reset` presents a
  STATUS read, a CORRECTED[0] read, a LOCK_LOST read and a CONTROL write of
  BOND0 and RELOCK0 that changes the bonding, each in the first cycle after
  an APB reset alone in traffic, and checks the answers, the relock and the
  bonding. It failed with 10 errors on a copy of the RTL with the old resets
  and passes in the sign-off's bench (doc/top_bench.rst, section 3.3).
- The chain-end rule: the stitching and the floorplan check find a first
  synchronizer stage through its reset gate (up to four levels of logic
  ahead of D) or by its `pcs_sync_bit` name. The check refuses a placed top
  whose chain 4 was edited to end on a first stage renamed so that only its
  gate shows it (`make check-floorplan-refuses-sync`).
- The LOCK_LOST tests of the top bench, written from the interface: losses
  in traffic on every lane, each bit cleared alone under the byte strobes,
  a loss meeting a clear and a read meeting a loss in one cycle, the value
  after each core reset case, both resets in each cycle of a clear, and an
  access while the core is in reset (doc/top_bench.rst, section 8). The
  `scan_mode` reset bypass runs in the phases run, and a core reset in each
  cycle of a relock in traffic in `make bench-relock-resets`, outside CI,
  which `make signoff` runs (170 trials in 9.2 s in the release 1.1.1 run).
- The clock trunk rule at both levels: 0 um below the trunk layers outside
  pin access, after the trunk ECO stages of `make route-lane` and
  `make route-top` and the top's short-hop step in its clock-tree stage
  (runs/pcs_top_trunk.rst).
- Flat timing across the hierarchy, the scan shift through every chain, the
  four-state reset simulation, the floorplan checks at both levels, the
  padding and reserved-track rules, and the figures, with each project check
  seen to fail on its bad input (`make check-selftest`, `make
  check-floorplan-refuses`, `make check-floorplan-refuses-top`, `make
  check-floorplan-refuses-sync`).
- Relock and bonding swept at a random valid pattern of 0.64 and skews of 1,
  10, 19, 21 and 24 cycles, and at 165 valid cycles in 256 with skews of 1,
  10 and 19, skew 24 sampled beside them (doc/top_bench.rst, section 4). Both
  resets together in every cycle of the count access, the relock and the
  bonding request.
- Hand-off: `make handoff` writes the views of `pcs_top` into
  `build/handoff`, with a MANIFEST.

Open:
- No target or project check is open at release 1.1.1; `signoff/pending` is
  empty.
- Release 1.2 (spare cells) is not signed off. Its flow, at commit
  `484ab6b`, was developed on the release 1.0 lane and the release 1.1 top.
  There the spared top passed its spare, floorplan and partial sign-off
  checks, and the spared lane's tie routing did not settle, since the router
  leaves tie via pads diagonally too close to other nets' pads, which the
  sign-off's routing check counts (runs/spares_eco.rst, section 2.8). It
  would have to be run again on release 1.1.1.

Known weaknesses:
- Mutants that no test catches: lane 2 of 50 drawn, both argued equivalent
  from the RTL but not proved by the tool; top 2 of 50 drawn: 8, argued
  equivalent, and 92, whose only effect (block lock a few USB4 headers later
  at most on lane 1, when a group is loaded in a cycle without `phy_valid`)
  the specification's open group-load time allows, so that no check written
  from it can see it (doc/lane_bench.rst, doc/top_bench.rst, section 5).
- Both benches assume the lane's `LOCK_OFFSETS` of 33 for the block-lock
  timing check, since a bench may not read parameters.
- At skews of 21 and 24 cycles, past the largest skew that pairing removes,
  the relock phases are sampled by the other port's sweep, not swept.
- The core reset in every cycle of a relock runs outside CI. The sweeps of
  both resets together run with the PHYs paused, so their count check holds
  only in the first trial. Under `scan_mode` the east outputs are not
  judged, since every clock gate is open.
- The top's coverage leaves the register block's wait for an earlier
  handshake to return to idle (`BUS_WAIT_IDLE`) and the response state's
  hold branch unreached, with two `default` arms of state machines. The
  wait is entered only when a count access starts while the APB side still
  sees the previous acknowledge. The core drops it about 3 `core_clk` cycles
  after the request falls, and the APB side sees that within 2 `apb_clk`
  cycles. By this count, which no tool has proved, it has always fallen
  before the next access can start at the stated clocks and with APB resets
  of at least 40 ns, so no test within the interface reaches the state.
- Hold margins are thin: lane +6.8 ps at FF, top +6.7 ps (a scan input),
  flat +3.0 ps inside the hierarchy.
- The hand-off Liberty's clock-tree arcs are replaced by the measured
  latency, since `write_timing_model` leaves the partitions' own trees out;
  its LEF has no cut-layer or implant obstructions.
- The DRC deck runs on a sample of windows, as the sign-off command chooses,
  and the SRAMs have a typical view only.

## Use

The test command, which CI runs, is:

    make ci

It needs these installed tools: `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`. CI runs the bench, coverage and mutants of the lane
and of the top, the model checks, both syntheses, the flow through the lane's
placement with its gate, the early sign-offs and the floorplan check. The
top's function run takes 9 threads and is the longest part, and the other
jobs run beside it on at most 6. `.ci/run` passed in 12 min 45 s from a
fresh clone of commit `eb21782` with an empty HOME and build folder, alone on
the machine, and in 12 min 47 s at commit `b29b609` beside the last 20
minutes of the top's `--release` run. Each test of the top bench
runs in a process of its own, so that its C++ build is split into files
that compile in parallel: 84 s where one 15 MB function took 799 s. The
bench prints the same lines as before in each of its runs
(runs/top_bench_build.rst).

`make signoff` took 65 min 36 s from a fresh clone of commit `aed0194`,
alone on the machine, and gave both levels' layouts byte for byte and the
same figures as the release 1.1.1 run, which took 2 h 36 min 59 s before the
bench's build was split (runs/release_run_1_1_1.rst, sections 2 and 5). It
took 2 h 19 min 29 s for release 1.1 with its ECO and 71 min 8 s for release
1.0, with the same thread counts. Other entry
points:

| Command | Result |
|---|---|
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make synth`, `make place` | both levels through synthesis, or through placement with pictures |
| `make route-lane views-lane`, `make route-top views-top` | each level to GDS with its views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each, and every project check |
| `make handoff` | after `make signoff`, the chip's views of `pcs_top` in `build/handoff`, with a MANIFEST |
| `make pin-order` | `doc/pin_order.rst` and `.csv` from the routed top |
| `make checks`, `make check-selftest` | the project's own checks, and each on its bad input |
| `make check-floorplan-refuses`, `make check-floorplan-refuses-top`, `make check-floorplan-refuses-sync` | the floorplan and scan check on its bad inputs |
| `make pictures` | pictures of both routed levels |
| `make bench-relock-resets` | the top bench's core reset in each cycle of a relock in traffic, outside CI |

`build/` holds every result and is never committed.
