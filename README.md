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

Release 1.0 is tagged `v1.0` on commit `3804f58`, whose design files are
those of commit `a6215d1`. Every figure below comes from the release run: one
`make signoff` from a fresh clone of commit `a6215d1`, with an empty build
folder and the thread counts pinned (placement 4, routing 8), which built
both levels to GDS and views, signed off each level with `--record` and ran
every project check in 71 min 8 s, with exit 0 (runs/release_run.rst). On
that build, at the tagged commit, `signoff run --release` gives
`SIGNOFF PASS pcs_lane: 29 passed` and `SIGNOFF PASS pcs_top: 30 passed`,
and every project check passes: the design is signed off at release 1.0.
The commits after the tag change only the reference model, its test cases,
the top bench and its runs, and the documents; the RTL, constraints and flow
are those of release 1.0.

The specification is in `doc/` (Totanar-PCS Specification, Interface,
Integration Notes, Pin Order, Manufacturability Rules, the design review
table and the two testbench notes).

## Targets and results

In the release run, `pcs_lane` gives `SIGNOFF PASS pcs_lane: 28 passed` and
`pcs_top` gives `SIGNOFF PASS pcs_top: 29 passed` with `--record`, and 29 and
30 with `--release`, which adds the comparison with the record (the checks
that do not apply are listed in runs/release_run.rst).

Timing is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV,
extracted parasitics, scan flops and clock gates. Paths through the codeword
and deskew SRAMs, and the power and IR figures, rest on the SRAM's
typical-only model, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane latency, TBT3 and USB4 | at most 15 cycles | 12 and 12 | lane sign-off |
| East latency, unbonded lane, TBT3 and USB4 | at most 23 cycles | 17 and 17 | top sign-off |
| Sustained rate per lane, lowest lane | at least 20.625 Gb/s | 20.625 | both sign-offs |
| Lost words | 0 | 0 | both sign-offs |
| Mutants caught, lane (all, control) | 85%, 70% | 100%, 90% | lane sign-off |
| Mutants caught, top (all, control) | 85%, 70% | 93.3%, 90% | top sign-off |
| Coverage, lines and branches, lane and top | 90% | 100%, 100%; 97.6%, 96.8% | both sign-offs |
| Lane setup and hold slack | at least 0 | +28.0 ps, +6.8 ps | lane sign-off |
| Top setup and hold slack, on the lane's views | at least 0 | +104.8 ps, +7.5 ps (hold into an SRAM input, an estimate) | top sign-off |
| Flat timing across the hierarchy, setup at SS and hold at FF | at least 0 | +28.0 ps, +3.8 ps (boundary +51.3, +19.6) | `make check-flat-timing` |
| DRC, LVS, equivalence, gate simulation, both levels | clean | pass | both sign-offs |
| Static IR drop, lane and top (estimate) | 1.0%, 2.0% | 0.78%, 1.34% | both sign-offs |
| Power under the sustained workload (estimate) | | 20.5 mW lane, 113.0 mW macro | both sign-offs |
| Lane cells (estimate 24,000, ceiling 48,000) | | 24,861 routed | lane sign-off |
| Top's own cells (estimate 12,000) | | 5,747 routed | top sign-off |
| Lane partition outline | at most 6,990 um2 | 120.96 x 57.78 um (6,989.1 um2) | lane sign-off |
| Die outline | at most 48,639 um2 | 180.144 x 270.000 um (48,638.9 um2) | top sign-off |
| SLVT share, lane and top | at most 32% | 0.0%, 19.6% | `make check-figures-*` |
| Clock trunk wire below M4 (lane) and M6 (top), outside pin access | 0 | 0.000 um on 56 nets, 0.000 um on 62 nets | `make check-rules-*` |
| Signal wire on reserved M7 tracks, padding violations | 0 | 0, 0 | `make check-rules-top` |
| Scan shift through every chain, lane and top | pass | pass | `make check-scan-*` |
| Reset-X, floorplan checks, self-tests | pass | pass | `make signoff` |

## What is closed and what is open

RTL freeze is declared at commit `02802fd`, and the RTL has not changed since.
The outline that it holds is derived in the specification, section 8.3, and
both outlines are locked limits.

Closed:
- Both levels from RTL to GDS and views by one `make signoff` from a fresh
  clone with an empty build folder, with SIGNOFF PASS for `pcs_lane` and
  `pcs_top` in every mode (func and shift) at every corner, and every project
  check passing in the same run. `signoff/pending` is empty.
- The clock trunk rule at both levels: 0 um below the trunk layers outside
  pin access, after the trunk ECO stages of `make route-lane` and
  `make route-top` and the top's short-hop step in its clock-tree stage
  (runs/pcs_top_trunk.rst).
- Flat timing across the hierarchy, the scan shift through every chain, the
  four-state reset simulation, the floorplan checks at both levels, the
  padding and reserved-track rules, and the figures, with each
  project check seen to fail on its bad input (`make check-selftest`,
  `make check-floorplan-refuses`, `make check-floorplan-refuses-top`).
- The partitions' west halo in the PHY buffer band has its own placement
  blockage, and the top's east pins lie within 1.8 um of each partition's
  centre, its west pins 1.0 um from the partition's PHY pins.
- Relock and bonding swept at a random valid pattern of 0.64 and skews of 1,
  10, 19, 21 and 24 cycles, and since commit `1706787` at 165 valid cycles
  in 256 with skews of 1, 10 and 19, skew 24 sampled beside them
  (doc/top_bench.rst, section 4); the reset cases of
  the requirements run in the top bench, both resets together in every cycle
  of the count access, the relock and the bonding request among them since
  commit `edf8aa7` (doc/top_bench.rst, section 3 lists what does not run).
- Hand-off: `make handoff` ran on the release build after `make signoff` in
  30 s and wrote its 20 files with a MANIFEST; the pin order it regenerates
  came out unchanged but for its source line. The pin order, rules report
  and integration notes carry the release run's figures.
- CI: `.ci/run` passed in 16 min 50 s from a fresh clone of commit `a6215d1`
  with an empty HOME and an empty build folder, on an otherwise idle machine,
  in 20 min 31 s at commit `0f483f4`, with the byte sweep, and in 23 min 20 s
  at commit `edf8aa7`, with the block hunts and both-reset sweeps. There the
  top's function run on 4 threads was the long pole (its mutant runs ended
  22.5 min in); on 7 threads, at commit `61a4337`, CI passed in 14 min 30 s,
  and at commit `1eadf60`, with the nominal relock sweeps, in 14 min 16 s,
  with top mutants at 96.7% and 95% and lane mutants at 100% and 90% in
  both.

Open:
- No target or project check is open at release 1.0; `signoff/pending` is
  empty. The known weaknesses below stand, and are listed for the next
  release.

Known weaknesses:
- Mutants that no test catches: lane 2 of 50 drawn, both argued equivalent
  from the RTL but not proved by the tool; top 2 of 50 drawn since commit
  `edf8aa7`: 8, argued equivalent, and 92, whose only effect (block lock a
  few USB4 headers later at most on lane 1, when a group is loaded in a
  cycle without `phy_valid`) the specification's open group-load time allows, so
  that no check written from it can see it (doc/lane_bench.rst, doc/top_bench.rst,
  section 5). The release run's draw left 4 top survivors (93.3% and 90%);
  after release 1.0 a byte-position sweep on every lane catches mutant 10,
  and block hunts from every offset of each lane's bit phase catch 93: the
  function runs at commits `edf8aa7` and `1706787` give 96.7% of all modules
  and 95% of the control draw on the same draw, and the bench of `1706787`
  passes the sign-off's netlist simulation of the release 1.0 top
  (doc/top_bench.rst, section 6).
- Both benches assume the lane's `LOCK_OFFSETS` of 33 for the block-lock
  timing check, since a bench may not read parameters.
- At skews of 21 and 24 cycles, past the largest skew that pairing removes,
  the relock phases are sampled by the other port's sweep, not swept.
- A core reset in every cycle of a relock on a port in traffic runs only
  outside CI, in `make bench-relock-resets`, and the `scan_mode` reset
  bypass is shown in the phases run, both since commit `2bb38aa`
  (doc/top_bench.rst, section 7). The sweeps of both resets together run
  with the PHYs paused, so their count check holds only in the first trial.
- Hold margins are thin: lane +6.8 ps at FF, top +7.5 ps (an SRAM input, an
  estimate), flat +3.8 ps inside the hierarchy.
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
platform in `$FLOW_HOME`. `.ci/run` passed in 20 min 31 s from a fresh clone
of commit `0f483f4` with an empty HOME and build folder, on an otherwise idle
machine (16 min 50 s at `a6215d1`, before the byte sweep). The top's bench,
coverage and mutant runs are the longest part, 19.8 min, beside the lane's
function run (3.6 min) and the flow through the lane's placement; the byte
sweep added 3.5 min to them. Other entry points:

| Command | Result |
|---|---|
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make synth`, `make place` | both levels through synthesis, or through placement with pictures |
| `make route-lane views-lane`, `make route-top views-top` | each level to GDS with its views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of both levels, and every project check |
| `make handoff` | after `make signoff`, the chip's views of `pcs_top` in `build/handoff`, with a MANIFEST |
| `make pin-order` | `doc/pin_order.rst` and `.csv` from the routed top |
| `make checks`, `make check-selftest` | the project's own checks, and each on its bad input |
| `make pictures` | pictures of both routed levels |
| `make bench-relock-resets` | the top bench's core reset in each cycle of a relock in traffic, outside CI |

`build/` holds every result and is never committed.
