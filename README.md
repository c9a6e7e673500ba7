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

Release 1.1 adds LOCK_LOST (0x00C), a sticky record of each lane's loss of
block lock and codeword lock, and reads ID 0x5043_5302. It is made as a
functional ECO on the routed release 1.0 top: the RTL, constraints and flow
scripts of release 1.0 are unchanged, `eco/lock_lost/` holds the patches of
the top RTL and bench, and `make eco-route` applies the change to the routed
database by script (Totanar-PCS Specification, section 13; run record
runs/lock_lost_eco.rst). The partitions, pins, pin order and abstract of
release 1.0 stay as they are, and the release 1.1 LEF is the same file.

Release 1.1 is tagged `v1.1`. Its release run is one `make signoff` from a
fresh clone of commit `63d53df`, with an empty build folder and the thread
counts pinned (placement 4, routing 8), which built both levels and the ECO
to GDS and views, signed off all three with `--record` and ran every project
check on both top databases, in 2 h 19 min 29 s with exit 0 (runs/release_run_1_1.rst).
It gives `SIGNOFF PASS pcs_lane: 28 passed`, `SIGNOFF PASS pcs_top: 29
passed` (release 1.0, rebuilt unchanged) and `SIGNOFF PASS
pcs_top_lock_lost: 30 passed`, and on that build `signoff run --release` on
the ECO's configuration gives `SIGNOFF PASS pcs_top_lock_lost: 31 passed`. Release 1.0 stays tagged `v1.0` on
commit `3804f58` (design files of `a6215d1`), and its figures in
runs/release_run.rst stand.

Release 1.2, spare cells in both levels as an ECO on the routed databases,
is in development and not released. `make spares-lane` and `make spares-top`
place 32 clusters of 22 spares and two tie cells on the routed release 1.0
lane and 55 on the routed release 1.1 top, route each cluster's tie net
around the held wiring of the level, and write each level's final database,
GDS and views (Totanar-PCS Specification, section 14; run record
runs/spares_eco.rst). `signoff/pcs_lane_spares.toml` and
`signoff/pcs_top_spares.toml` sign them off against their start databases,
and `make spare-checks` runs every project check and the spare check on
them. Neither spared level has a full sign-off yet; see the open items.

The specification is in `doc/` (Totanar-PCS Specification, Interface,
Integration Notes, Pin Order, Manufacturability Rules, the design review
table and the two testbench notes).

## Targets and results

Every figure below is from the release 1.1 run (commit `63d53df`). The top
column is the release 1.1 database, `pcs_top` after the ECO, signed off by
`signoff/pcs_top_lock_lost.toml`, which includes the locked limits of
`pcs_top` unchanged. Timing is at SS (0.63 V, 100 C) for setup and at FF for
hold, with 5% OCV, extracted parasitics, scan flops and clock gates. Paths
through the codeword and deskew SRAMs, and the power and IR figures, rest on
the SRAM's typical-only model, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Lane latency, TBT3 and USB4 | at most 15 cycles | 12 and 12 | lane sign-off |
| East latency, unbonded lane, TBT3 and USB4 | at most 23 cycles | 17 and 17 | ECO sign-off |
| Sustained rate per lane, lowest lane | at least 20.625 Gb/s | 20.625 | lane and ECO sign-offs |
| Lost words | 0 | 0 | lane and ECO sign-offs |
| Mutants caught, lane (all, control) | 85%, 70% | 100%, 90% | lane sign-off |
| Mutants caught, top with LOCK_LOST (all, control) | 85%, 70% | 96.7%, 95% | ECO sign-off |
| Coverage, lines and branches, lane and top | 90% | 100%, 100%; 98.0%, 98.0% | lane and ECO sign-offs |
| Lane setup and hold slack | at least 0 | +28.0 ps, +6.8 ps | lane sign-off |
| Top setup and hold slack, on the lane's views | at least 0 | +104.3 ps, +7.5 ps (hold into an SRAM input, an estimate) | ECO sign-off |
| Flat timing across the hierarchy, setup at SS and hold at FF | at least 0 | +28.0 ps, +3.9 ps (boundary +51.0, +15.8) | `make eco-checks` |
| DRC, LVS, equivalence, gate simulation, both levels | clean | pass | lane and ECO sign-offs |
| ECO: release 1.0 cells moved, resized | 0 | 0, 0 | ECO sign-off, `frozen` and goals |
| ECO: cells added, removed, nets routed again | at most 228, 48, 460 | 223, 48, 420 | ECO sign-off goals |
| ECO: pins, pin order, outline against release 1.0 | unchanged | unchanged | ECO sign-off, `frozen` |
| ECO: LEF against release 1.0 | the same file | the same file | `make eco-checks` |
| Static IR drop, lane and top (estimate) | 1.0%, 2.0% | 0.78%, 1.35% | lane and ECO sign-offs |
| Power under the sustained workload (estimate) | | 20.5 mW lane, 113.5 mW macro | lane and ECO sign-offs |
| Lane cells (estimate 24,000, ceiling 48,000) | | 24,861 routed | lane sign-off |
| Top's own cells (estimate 12,000) | | 5,922 routed (5,747 in release 1.0) | ECO sign-off |
| Lane partition outline | at most 6,990 um2 | 120.96 x 57.78 um (6,989.1 um2) | lane sign-off |
| Die outline | at most 48,639 um2 | 180.144 x 270.000 um (48,638.9 um2) | ECO sign-off |
| SLVT share, lane and top | at most 32% | 0.0%, 19.9% | `make check-figures-lane`, `make eco-checks` |
| Clock trunk wire below M4 (lane) and M6 (top), outside pin access | 0 | 0.000 um on 56 nets, 0.000 um on 62 nets | `make check-rules-lane`, `make eco-checks` |
| Signal wire on reserved M7 tracks, padding violations | 0 | 0, 0 | `make eco-checks` |
| Scan shift through every chain, lane and top | pass | pass (chain 2 1,954 flops, chain 4 96) | `make eco-checks` |
| Reset-X, floorplan checks, self-tests | pass | pass | `make signoff` |

The power figures come from the workload run of the top bench, `+test=workload,errors`
on the cases `top_sustained`, `top_byte_sweep_a` and `top_byte_sweep_b`.
Since commit `0f483f4` that run also plays the byte sweep, which raised the
release 1.0 top's recorded power from 113.029 to 113.432 mW on the same
layout; the release 1.1 run records the latter, and 113.474 mW for the ECO.

## What is closed and what is open

RTL freeze is declared at commit `02802fd`, and the release 1.0 RTL has not
changed since. The outline that it holds is derived in the specification,
section 8.3, and both outlines are locked limits.

Closed:
- Release 1.1 by one `make signoff` from a fresh clone with an empty build
  folder: SIGNOFF PASS for `pcs_lane`, for `pcs_top` of release 1.0 and for
  the ECO's configuration, in every mode (func and shift) at every corner,
  and every project check passing on both top databases in the same run.
  `signoff/pending` is empty.
- The LOCK_LOST ECO on the routed release 1.0 top: 223 cells added, 48
  release 1.0 gates removed (all in `u_apb_regs`, listed in the ECO's
  report and counted by type in runs/lock_lost_eco.rst), none moved or
  resized, 420 nets routed again, the new registers on the leaves of their
  clock's tree and spliced into chain 2 (`core_clk`) and chain 4
  (`apb_clk`). Unchanged modules keep their release 1.0 netlist, and a pin
  whose logic changed in structure but not in function keeps its release 1.0
  cone by a SAT proof (45 pins). The release 1.1 LEF equals release 1.0's,
  and the comparison fails on an abstract with a pin moved
  (`make eco-checks`).
- The LOCK_LOST tests of the top bench, written from the interface: losses
  in traffic on every lane, each bit cleared alone under the byte strobes,
  a loss meeting a clear and a read meeting a loss in one cycle, the value
  after each core reset case, both resets in each cycle of a clear, and an
  access while the core is in reset (doc/top_bench.rst, section 8). The
  release 1.0 reset cases that were not run now run: the `scan_mode` reset
  bypass in the phases run, and a core reset in each cycle of a relock in
  traffic in `make bench-relock-resets`, outside CI, which `make signoff`
  runs (170 trials in 9.8 s at commit `2bb38aa`, section 7). Rows E1 to E4
  of the release 1.1 review are in doc/design_review.rst with their tests.
- The clock trunk rule at both levels: 0 um below the trunk layers outside
  pin access, after the trunk ECO stages of `make route-lane` and
  `make route-top` and the top's short-hop step in its clock-tree stage
  (runs/pcs_top_trunk.rst), and again on the ECO database.
- Flat timing across the hierarchy, the scan shift through every chain, the
  four-state reset simulation, the floorplan checks at both levels, the
  padding and reserved-track rules, and the figures, on both top databases,
  with each project check seen to fail on its bad input (`make
  check-selftest`, `make check-floorplan-refuses`, `make
  check-floorplan-refuses-top`, `make eco-check-lef-refuses`).
- Relock and bonding swept at a random valid pattern of 0.64 and skews of 1,
  10, 19, 21 and 24 cycles, and at 165 valid cycles in 256 with skews of 1,
  10 and 19, skew 24 sampled beside them (doc/top_bench.rst, section 4). Both
  resets together in every cycle of the count access, the relock and the
  bonding request.
- Hand-off: `make handoff` writes the release 1.0 views into
  `build/handoff` and the release 1.1 views into `build/handoff_lock_lost`,
  each with a MANIFEST.

Open:
- No target or project check is open at release 1.1; `signoff/pending` is
  empty.
- Release 1.2 is not signed off and not tagged. Development runs on a copy
  of the release 1.1 build (runs/spares_eco.rst, section 2.7) gave, for the
  spared top of the flow of commit `ae53109`: ties clean after 4 rounds,
  the spare check PASS (worst distance 15.741 um against 20 um), the
  floorplan and scan check PASS (110 spare flops tied and unchained), a
  partial sign-off (`--only placement,frozen,grid,routing`) with all four
  passing, and the metal-only trial (a spare buffer into
  `u_apb_regs/_068_`) passing `signoff run --only logic`, `frozen` keeping
  `base_layers` included. The spared lane passes the spare check on its
  placement (worst 19.791 um, sdf), but its tie routing had not settled
  when this was written: with the flow of `ae53109` 22 of its 32 ties had
  passed and kept their routes after 6 rounds, and the tie shapes too
  close to other wiring fell from 225 to 28 (section 2.8).
- Open for release 1.2: the full sign-off of both spared levels, the spare
  and project checks on a final spared lane, flat timing across the spared
  levels, the LEF comparisons, the lane's metal-only trial, the trials'
  slack, the release run, `--release` and the `v1.2` tag.
- The lane's tie routing does not settle: in the routed lane's dense M2 the
  router leaves via pads diagonally too close to other nets' pads on the
  next track (corner spacing), which it does not judge against the held
  special wiring, and the sign-off's routing check counts them (49 on a
  lane whose ties passed a relaxed check, runs/spares_eco.rst, section
  2.8). Ties that pass now keep their routes, but the ties over the
  block-lock logic fail again on most routes. Letting the router see the
  held via pads would remove the cause; the flow's check should also judge
  the corner spacing across and along the tracks, as the sign-off does.
  Until the lane's ties settle within their 20 rounds, `make signoff`,
  which builds the spared levels too, does not pass; the release 1.1 build
  and sign-off are the tagged `v1.1`.

The known weaknesses below stand.

Known weaknesses:
- Mutants that no test catches: lane 2 of 50 drawn, both argued equivalent
  from the RTL but not proved by the tool; top 2 of 50 drawn on the patched
  RTL, the same as on release 1.0: 8, argued equivalent, and 92, whose only
  effect (block lock a few USB4 headers later at most on lane 1, when a group
  is loaded in a cycle without `phy_valid`) the specification's open
  group-load time allows, so that no check written from it can see it
  (doc/lane_bench.rst, doc/top_bench.rst, section 5). Only one mutant of the
  draw falls in the new LOCK_LOST logic, and the resets run catches it.
- Both benches assume the lane's `LOCK_OFFSETS` of 33 for the block-lock
  timing check, since a bench may not read parameters.
- At skews of 21 and 24 cycles, past the largest skew that pairing removes,
  the relock phases are sampled by the other port's sweep, not swept.
- The core reset in every cycle of a relock runs outside CI. The sweeps of
  both resets together run with the PHYs paused, so their count check holds
  only in the first trial. Under `scan_mode` the east outputs are not
  judged, since every clock gate is open.
- The top's patched register block leaves 7 lines uncovered, the branch in
  which a core reset arrives while an access waits for the previous
  handshake to return to idle.
- Hold margins are thin: lane +6.8 ps at FF, top +7.5 ps (an SRAM input, an
  estimate), flat +3.9 ps inside the hierarchy. The ECO raised the top's
  worst clock slew at a register from 25.4 to 48.7 ps (limit 60 ps), since
  its new registers load the existing leaves.
- The ECO's hold check before routing works on placement estimates, so its
  margin (25 ps) is a rule of thumb from one miss of 14 ps (runs/lock_lost_eco.rst).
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
platform in `$FLOW_HOME`. `.ci/run` passed in 14 min 25 s from a fresh clone of
commit `886cb14` with an empty HOME and build folder, while another 7-thread
job ran on the machine (25 min 22 s at `e80d290`, tagged `v1.1`, before
the change). CI runs the release 1.0 top's bench alone, since its RTL is
frozen, and the bench, coverage and mutants of the lane and of the patched
release 1.1 top. The patched top's function run takes 9 threads and is the
longest part, and the other jobs, the flow through the lane's placement among
them, run beside it on at most 6. Later commits change no file that CI runs
but the floorplan check, the case list and make files whose new rules CI
does not run. `.ci/run` passed again in 15 min 14 s from a fresh clone of
commit `02d55ee`, beside an 8-thread job.

`make signoff` took 2 h 19 min 29 s here for release 1.1 (runs/release_run_1_1.rst).
For release 1.0 alone it took 71 min 8 s here and 76 min 59 s and 92 min 10 s
on two other machines, with the same thread counts. Other entry points:

| Command | Result |
|---|---|
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make synth`, `make place` | both levels through synthesis, or through placement with pictures |
| `make route-lane views-lane`, `make route-top views-top` | each level to GDS with its views |
| `make signoff` | every level, the release 1.1 ECO and the spared levels of release 1.2 from a clean checkout to GDS, the sign-off of each, and every project check on each database |
| `make handoff` | after `make signoff`, the chip's views of `pcs_top` in `build/handoff` (release 1.0) and `build/handoff_lock_lost` (release 1.1), each with a MANIFEST |
| `make eco-route`, `make eco-built` | the release 1.1 ECO on the routed release 1.0 top, then its GDS and views |
| `make eco-checks` | the project checks on the ECO's database, netlist and RTL, with the LEF comparison |
| `make pin-order` | `doc/pin_order.rst` and `.csv` from the routed top |
| `make checks`, `make check-selftest` | the project's own checks, and each on its bad input |
| `make pictures` | pictures of both routed levels |
| `make bench-relock-resets` | the top bench's core reset in each cycle of a relock in traffic, outside CI |
| `make spares-lane`, `make spares-top` | release 1.2 in development: spares placed and tied on each routed level, then its GDS and views |
| `make spare-checks` | the project checks and the spare check on both spared databases, with their bad inputs |
| `make spare-trial-top`, `make spare-trial-lane` | metal-only trials on scratch copies of the spared levels, signed off against `base_layers` |

`build/` holds every result and is never committed.
