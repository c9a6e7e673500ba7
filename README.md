# Totanar-PCS

Totanar-PCS is a four-lane Thunderbolt 3 and USB4 Gen3 receive PCS, built as a
hard macro on ASAP7 at 1.0 GHz and placed twice on a dock router chip. Each
lane finds the block grid and framing of its PHY's 32-bit stream, locks to the
RS(198,194) codeword, corrects it on one shared set of GF(2^8) arrays,
descrambles it and delivers 32-bit words with flags. The top deskews the two
lanes of a bonded port into one 64-bit stream and holds status and error
counts behind an APB4 port. The lane partition `pcs_lane` is hardened once and
placed four times inside the top `pcs_top`.

![pcs_lane routed](runs/pcs_lane_final.png)

The specification is in `doc/` (Totanar-PCS Specification, Interface and
Integration Notes, and the design review table).

## Targets and results

The figures below come from the runs named beside them. Placement figures are
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty,
scan flops and clock gates. Sign-off figures are from `signoff run` on the
routed lane (run 4 of `runs/table.rst`). Paths through the codeword and
deskew SRAMs rest on their typical-only model, and top figures on the lane's
placed abstract, so both are estimates.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Lane latency, TBT3 and USB4 | at most 15 cycles | 12 and 12 | lane bench, `a7a128a` |
| East latency, unbonded lane, TBT3 and USB4 | at most 23 cycles | 17 and 17 | top bench, `a7a128a` |
| Sustained rate per lane, lowest lane | at least 20.625 Gb/s | 20.625 | workload runs, `a7a128a` |
| Lost words | 0 | 0 | workload runs, `a7a128a` |
| Mutants caught, lane (all, control) | 85%, 70% | 100%, 75% | `make ci-function-lane`, `a7a128a` |
| Mutants caught, top (all, control) | 85%, 70% | 86.7%, 75% | `make ci-function-top`, `a7a128a` |
| Lane cells (estimate 24,000, ceiling 48,000) | | 23,450 placed | `make place-lane`, `1c7d3c6` |
| Top's own cells (estimate 12,000) | | 4,809 placed | `make place-top`, `1c7d3c6` |
| Placed setup slack at SS, lane and top | no worse than -50 ps | +139.0 ps and +136.4 ps | `make place`, `1c7d3c6` |
| Lane setup slack, sign-off at SS | at least 0 | +9.1 ps (estimate) | lane run 4, `ed0f7b1` |
| Lane hold slack, sign-off at FF | at least 0 | -47.5 ps on 37 PHY inputs | lane run 4, `ed0f7b1` |
| Lane DRC, LVS, equivalence | clean | pass | lane run 4, `ed0f7b1` |
| Lane partition outline | 54% start utilization | 120.96 x 57.78 um, 53.5% of the core | `make place-lane`, `1c7d3c6` |
| Die outline | about 1.5:1 | 180.14 x 270.00 um | `make place-top`, `1c7d3c6` |
| SLVT share, lane and top | at most 32% | 0.1% routed, 23.0% placed | lane run 4; `make place-top` |
| Clock trunk wire below M4 (lane) / M6 (top) | 0 | 49.7 um / 176 um | `make check-rules-*`, `a1d70d7` |
| Signal wire on reserved M7 tracks (top) | 0 | 0 | `make check-rules-top`, `a1d70d7` |
| Top setup slack on the routed lane views | at least 0 | -589.5 ps | top run, `a1d70d7` |

The top's own logic is about 4,800 cells, not the 12,000 of the estimate: the
capture, deskew, bonding, output and register logic that the specification
asks for synthesizes to that size, and nothing was added to reach the
estimate.

## What is closed and what is open

Closed:
- RTL of both levels, the reference model and its vectors, and both benches:
  `signoff run --only lock,design,bench,mutants` passes at both levels, and
  coverage passes at both (100% and 97.6% of lines).
- Both levels placed at full size on the designed floorplan at 1.0 GHz,
  within the placed-timing target at SS. The CI flow gate, early sign-off and
  floorplan check pass.
- The lane routed to GDS with no router violation, passing placement,
  routing, grid, electrical, clocks, equivalence, DRC and LVS in sign-off.

Open, each listed in `signoff/pending` with its figure and cause:
- Lane hold at FF on the PHY inputs, and the lane's final netlist failing the
  zero-delay gate simulation (so power and IR drop are not measured).
- Clock trunk wire below the trunk layers at both levels.
- The top: timing on the routed lane views, its sign-off run, flat timing
  across the hierarchy and the scan shift of the routed top.
- Bonding enabled at every cycle of a codeword period is exercised only at
  about six phases per skew (doc/design_review.rst, R1).

The design is not signed off.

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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off |

`build/` holds every result and is never committed.
