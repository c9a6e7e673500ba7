# Totanar-PCS

Totanar-PCS is a four-lane Thunderbolt 3 and USB4 Gen3 receive PCS, built as a
hard macro on ASAP7 at 1.0 GHz and placed twice on a dock router chip. Each
lane finds the block grid and framing of its PHY's 32-bit stream, locks to the
RS(198,194) codeword, corrects it on one shared set of GF(2^8) arrays,
descrambles it and delivers 32-bit words with flags. The top deskews the two
lanes of a bonded port into one 64-bit stream and holds status and error
counts behind an APB4 port. The lane partition `pcs_lane` is hardened once and
placed four times inside the top `pcs_top`.

<img src="runs/pcs_top_final.png" alt="pcs_top routed" width="300">

The specification is in `doc/` (Totanar-PCS Specification, Interface and
Integration Notes, and the design review table).

## Targets and results

Both levels are signed off: `signoff run` gives SIGNOFF PASS for `pcs_lane`
(lane run 6 of `runs/table.rst`, layout from commit `e02af86`) and for
`pcs_top` (top run B of `runs/pcs_top_signoff.rst`, commit `fc9eb70`).
Timing is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV,
extracted parasitics, scan flops and clock gates. Paths through the codeword
and deskew SRAMs, and the power and IR figures, rest on the SRAM's
typical-only model, so they are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Lane latency, TBT3 and USB4 | at most 15 cycles | 12 and 12 | lane sign-off, `e02af86` |
| East latency, unbonded lane, TBT3 and USB4 | at most 23 cycles | 17 and 17 | top sign-off, `fc9eb70` |
| Sustained rate per lane, lowest lane | at least 20.625 Gb/s | 20.625 | both sign-offs |
| Lost words | 0 | 0 | both sign-offs |
| Mutants caught, lane (all, control) | 85%, 70% | 96.7%, 75% | lane sign-off, `e02af86` |
| Mutants caught, top (all, control) | 85%, 70% | 86.7%, 75% | top sign-off, `fc9eb70` |
| Coverage, lines and branches, lane and top | 90% | 100%, 100%; 97.6%, 96.8% | both sign-offs |
| Lane setup and hold slack | at least 0 | +28.0 ps, +6.8 ps | lane sign-off, `e02af86` |
| Top setup and hold slack, on the lane's views | at least 0 | +100.4 ps, +7.2 ps | top sign-off, `fc9eb70` |
| Flat timing across the hierarchy, setup at SS and hold at FF | at least 0 | +28.0 ps, +4.5 ps (boundary +57.0, +16.1) | `make check-flat-timing`, `fc9eb70` |
| DRC, LVS, equivalence, gate simulation, both levels | clean | pass | both sign-offs |
| Static IR drop, lane and top (estimate) | 1.0%, 2.0% | 0.78%, 1.34% | both sign-offs |
| Power under the sustained workload (estimate) | | 20.5 mW lane, 113.0 mW macro | both sign-offs |
| Lane cells (estimate 24,000, ceiling 48,000) | | 24,861 routed | `make check-figures-lane`, `e02af86` |
| Top's own cells (estimate 12,000) | | 5,719 routed | `make check-figures-top`, `fc9eb70` |
| Lane partition outline | 54% start utilization | 120.96 x 57.78 um | `make place-lane`, `841bb74` |
| Die outline | about 1.5:1 | 180.144 x 270.000 um (48,638.9 um2) | `make place-top`, `fc9eb70` |
| SLVT share, lane and top | at most 32% | 0.0%, 19.8% | `make check-figures-*` |
| Clock trunk wire below M4 (lane) / M6 (top) | 0 | 0 / 6.9 um | `make check-rules-*` |
| Signal wire on reserved M7 tracks, padding violations | 0 | 0, 0 | `make check-rules-top` |
| Scan shift through every chain, lane and top | pass | pass | `make check-scan-top`, `fc9eb70` |

The top's own logic is about 5,700 cells, not the 12,000 of the estimate:
the capture, deskew, bonding, output and register logic that the
specification asks for synthesizes to that size, and nothing was added to
reach the estimate.

## What is closed and what is open

RTL freeze is declared at commit `02802fd`, the last RTL change (the relock
acknowledge after an APB reset, found by the top bench). The outline that it
holds is derived in the specification, section 8.3. Later RTL changes need a
reason from a report, a review or a failing test.

Closed:
- Both levels from RTL to GDS and hand-off views by `make`, each with
  SIGNOFF PASS in every mode (func and shift) at every corner.
- Flat timing across the hierarchy, the scan shift through every chain, the
  four-state reset simulation, the lane's trunk, padding and reserved-track
  rules, and the SLVT share, with each project check seen to fail on its
  bad input (`make check-selftest`).
- Coverage and mutants in CI at both levels.

Open, each listed in `signoff/pending`:
- The top's clock trunk has 6.9 um of wire below M6 on 13 nets. The lane's
  trunk ECO stages, which reached 0 there, are not applied to the top yet.
- `make check-floorplan-top` fails because the partitions' 2 um west halo,
  inside the PHY buffer band, has no placement blockage. No cell lies in it.

Known weaknesses:
- Surviving mutants remain at both levels (listed in each sign-off report);
  they have not yet been given sharper tests.
- Relock phases are swept at full valid only, and at skews of 0 and 20
  cycles (doc/design_review.rst, R1 and R11).
- The flat-timing self-test did not catch a fault in which only the last
  partition copy received parasitics; the fault was found by reading the
  unannotated count on the real design.
- `make signoff` has been run here in its parts on this tree, not once as a
  whole from a clean checkout.

## Use

The test command, which CI runs, is:

    make ci

It needs these installed tools: `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`. Other entry points:

| Command | Result |
|---|---|
| `make vectors` | regenerate `tests/cases` from the reference model |
| `make synth` | synthesize both levels |
| `make place` | both levels through placement, with pictures |
| `make checks`, `make check-selftest` | the project's own checks, and each on its bad input |
| `make route-lane views-lane`, `make route-top views-top` | each level to GDS with its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SDC, SPEF) |
| `make pictures` | pictures of both routed levels |
| `make check-flat-timing`, `make check-scan-top`, `make check-rules-top` | flat timing, scan shift and the layout rules on the routed levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off and the project's checks |

`build/` holds every result and is never committed.
