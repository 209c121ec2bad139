# Burlap-PIMC

Burlap-PIMC is an envelope-tracking-aware passive-intermodulation canceller for a four-branch FDD radio unit, built in ASAP7 at 1.125 GHz. For each branch it keeps 512 samples of transmit IQ and supply history in SRAM, builds the basis terms x|x|², x·e and x|x|²·e, filters them with adaptive complex taps on time-shared multipliers, subtracts the estimate from the received samples and adapts the taps by NLMS on the cancelled output. The top level `pimc_top` holds the histories (twelve `fakeram7_256x32` macros), the AHB-Lite slave and the clocking; the hardened partition `pimc_branch` is placed four times.

![pimc_branch after placement, run branch-place-3](runs/img/branch-place-3.png)

The specification is in `doc/plan.rst` (function, pipelines, clocks, resets, floorplan) and `doc/interface.rst` (ports, registers, contention outcomes); `doc/design_review.rst` holds the review table.

## Status

The design is not signed off. This release has the specification, the reference model, the full-size RTL at `TAPS` = 3, the self-checking testbench, the constraints of both levels and modes, the sign-off configurations, and the flow through placement. All twelve bench runs pass on the RTL and on the design as Yosys reads it, and both mutant draws pass at both levels. The partition is placed with positive setup slack at SS; the top level is synthesized and floorplanned but its power grid does not yet reach the rows beside the PLL keep-out, so it is not placed. Clock trees, routing, GDS and every layout and timing check of the sign-off command are not reached yet.

Open items, each in `signoff/pending` where the command judges it:

- The partition is about 50,000 cells against the plan's estimate of 25,000, at the value of `TAPS` that comes nearest (run trial-synthesis), so both floorplans are larger than planned, and the top's own cells fill only about 19% of its rows against 53%.
- Coverage is not measured yet, and RTL freeze is not declared.
- The early check of the partition lists exceptions on the scan ports that match no path until the chains are stitched (`signoff/pending`).
- An access to a partition register does not complete in test mode (the plan's Test section states it as unsupported).

## Targets and results

Figures are from the commit that carries this README; each names its run (`runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Samples per `clk_div4` cycle, each branch | at least 1.0 | 1.0000 | bench `test=workload`, sign-off bench check |
| Tap updates per sample | at least 2.0 | 2.0000 | bench `test=workload`, sign-off bench check |
| Bench runs passing on the RTL | all | 12 of 12 | sign-off bench check, both levels |
| NLMS update latency | at most 8 `clk_div2` cycles | 6.5 to 8, asserted in every run | bench, latency assertion |
| Divider phase after reset and `sync`, no runt pulse | in phase | in phase, stretches of 0 to 3 core cycles, faults caught | `make sim-divider`, `make sim-divider-fault` |
| Partition cells | estimate 25,000; bar 75,000 | 49,680 synthesized | branch-place-3 (46,670 in trial-synthesis) |
| Partition utilization | 58% | 55.5% placed (250 x 50.5 um core) | branch-place-3 |
| Top utilization, cells over placeable rows | 53% | about 19% estimated from the floorplan (327 x 222 um die) | top floorplan, not placed |
| Partition setup WNS at SS, placed | -45 ps or better | +17 ps, TNS 0 | branch-place-3 |
| Partition SLVT share | at most 25% | 13.1% placed | branch-place-3 |
| Mutants caught, partition | 85% and 70% | 27 of 30 and 15 of 20 | sign-off mutants check |
| Mutants caught, top | 85% and 70% | 27 of 30 and 16 of 20 | sign-off mutants check |
| Top placement, clock trees, routing, IR, DRC, LVS, signoff | SIGNOFF PASS | not reached | |

## Tools

The project needs the machine's sign-off command `signoff` (its checks are the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: reference vectors regenerated and compared, divider simulation and its faults, `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement with its floorplan check and fault, `signoff run --early` on both levels |
| `make branch-place`, `make top-place` | the flow of each level through placement, each stage saved as a database under `build/flow/<level>/` |
| `make branch-abstract` | the partition's LEF and Liberty views for the top, one corner a session |
| `make sim-divider`, `make sim-xprop` | the divider phase simulation and the four-state run on both synthesized netlists |
| `python3 model/gen_cases.py` | rewrites the bench vectors in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.
