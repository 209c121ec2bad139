# Burlap-PIMC

Burlap-PIMC is an envelope-tracking-aware passive-intermodulation canceller for a four-branch FDD radio unit, built in ASAP7 at 1.125 GHz. For each branch it keeps 512 samples of transmit IQ and supply history in SRAM, builds the basis terms x|x|², x·e and x|x|²·e, filters them with adaptive complex taps on time-shared multipliers, subtracts the estimate from the received samples and adapts the taps by NLMS on the cancelled output. The top level `pimc_top` holds the histories (twelve `fakeram7_256x32` macros), the AHB-Lite slave and the clocking; the hardened partition `pimc_branch` is placed four times.

![pimc_top routed with its four partitions, run top-route-6](runs/img/top-route-6.png)

The specification is in `doc/plan.rst` (function, pipelines, clocks, resets, test, floorplan, the project's own checks) and `doc/interface.rst` (ports, registers, contention outcomes); `doc/divider.rst` describes the divider scheme, `doc/integration.rst` what chip integration needs, and `doc/design_review.rst` holds the review table.

## Status

The partition `pimc_branch` is signed off: its recorded sign-off run gives SIGNOFF PASS on the routed database of run branch-route-3, with the clock-generation group, the reshaped outline (12,785 um2, within the 12,900 um2 goal) and designed clock trunks. The top level `pimc_top` is routed to GDS on that partition's final views (run top-route-6) and is not signed off. Its recorded sign-off run is SIGNOFF OPEN: 29 checks pass, setup (+34.9 ps), hold, slew, clock slew, DRC, LVS, IR (1.37%), mutants and the partition's levels check among them, and only the die-area goal stands under a pending row. The sign-off runs behind the figures below ran on commits 3f77713 (partition) and e604a0a (top), on the builds that the runs name.

The RTL was frozen at commit a3327d8. It changed once after that, for the reason given in the plan revision: the divider's count registers on the `clk_core` tree fed the divider flops 440 ps ahead of them (setup paths of run top-route-4, 515 ps `clk_core` skew). Each level now has a clock-generation group at its clock entry and a phase counter on the tree, with an assertion at each level that the two agree. CI runs the coverage check at both levels.

Release 1.0 (a rebuild of both levels from a clean checkout by `make signoff`, and `signoff run --release` at each level) has not been run to its end; the figures below come from the closure runs. A first rebuild from a clean checkout (run release-trial-1) matched run branch-route-3 exactly up to the partition's routed design round, where repair_timing crashed because the round's order had changed after that run; with the order restored, the rebuilt partition's final database equals that run's.

Open items:

- Die area: the top is 69,885 um2 against the 67,300 um2 goal, and its cells fill 37.8% of its rows against 53%. Three floorplans were placed and globally routed (runs top-floor-1 to top-floor-3); the 5.4 um spine is the narrowest that routes, and the keep-out column holds more than the SRAM field and the top's logic need.
- Clock insertion misses every budget but one after three attempts (`make check-clocks`, runs top-route-4 to top-route-6): 610 to 639 ps at the top's flops against 350 and 420 ps, and 711 to 761 ps at the partitions' flops against 595 and 714 ps (the partitions' `clk_div4` flops meet theirs). The clock select, the divider flop and its mux, or the replica, stand ahead of every trunk. Two skews miss in run top-route-6: the partitions' `clk_div2` flops spread over 131 ps against 100, because the spine's root beside the select reaches branches 0 and 1 about 40 ps after branches 2 and 3, and the top's `clk_div4` flops in the east strip over 88 ps against 80. The crossing skew passes (68.3 ps at SS, 38.7 ps at FF, `make crossing-report`).
- Hand-off views: the top's timing model gives the shortest clock-to-output of `rx_out_*` later than its netlist does, by more than the 5 ps margin (see the pending list); every other view and read-back of `make handoff` passes.
- The project's own checks on the final views of run top-route-6: `make check-slvt`, `make check-shift` (test_mode held at 1, scan_en free; hold +4.3 ps at FF at both levels), `make check-flat` (both modes, setup +7.9 ps and hold +4.3 ps, nothing unconstrained), `make check-scan` (all 20 chains), `make check-partition-power`, `make crossing-report` and `make sim-divider-netlist` pass; `make check-routed-floorplan` misses only the top's die area and utilization, and `make check-clocks` misses as above.
- A write to a partition register in test mode ends with OKAY whether or not it lands, and a read may not complete; test mode does not support such accesses (interface specification, Bus responses).
- The phase assertion lives in the RTL, since the bench may not reach inside the design; netlist and mutant runs carry no such check. The divider simulation on the netlists checks the same phase relation from outside.

## Targets and results

Each figure names its run (`runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Samples per `clk_div4` cycle, each branch | at least 1.0 | 1.0000 | bench `test=workload`, sign-off bench check |
| Tap updates per sample | at least 2.0 | 2.0000 | bench `test=workload`, sign-off bench check |
| Bench runs passing on the RTL | all | 15 of 15 partition, 17 of 17 top | branch-route-3, top-route-6 |
| Coverage of lines and branches | 90% | 100% and 100%, both levels | branch-route-3, top-route-6 |
| Mutants caught, partition | 85% and 70% | 90% and 75% | branch-route-3 |
| Mutants caught, top | 85% and 70% | 86.7% and 85% | top-route-6 |
| NLMS update latency | at most 8 `clk_div2` cycles | 6.5 to 8, asserted in every run | bench, latency assertion |
| Phase counter against the divided clocks | equal | asserted at every level in every RTL run | bench, phase assertion |
| Divider phase after reset and `sync`, no runt pulse | in phase | in phase on RTL and on the final netlists, faults caught | `make sim-divider`, `make sim-divider-netlist` and their faults, top-route-6 |
| Partition die area | at most 12,900 um2 | 12,785 um2 (244.08 x 52.38 um) | branch-route-3 |
| Top die area | at most 67,300 um2 | 69,885 um2 (320.98 x 217.73 um) | top-floor-2, top-route-6 |
| Partition utilization | 58% | 57.2% | branch-route-3 |
| Top utilization, cells over rows | 53% | 37.8% | top-route-6 |
| Partition setup / hold at sign-off | 0 or better | +7.9 ps / +4.3 ps (shift, FF) | branch-route-3 |
| Top setup / hold at sign-off | 0 or better | +34.9 ps / +7.4 ps (shift, FF) | top-route-6 |
| Clock slew at TT | 60 ps | 32.0 ps partition, 48.1 ps top | branch-route-3, top-route-6 |
| `clk_core` to divided-clock skew at crossings | 100 ps | 68.3 ps at SS, 38.7 ps at FF, from the top's port, 26,774 pairs (`make crossing-report`) | top-route-6 |
| Clock insertion at the top's flops, `clk_core` / divided | 350 / 420 ps | 626 / 610 and 639 ps, latest at SS | top-route-6 |
| Clock insertion at the partitions' flops | 595 / 714 ps | 719 / 761 and 711 ps, latest at SS | top-route-6 |
| IR drop | 1.5% each level | 0.43% partition, 1.37% top | branch-route-3, top-route-6 |
| Power, workload | | 18.1 mW a partition, 116.4 mW in all | branch-route-3, top-route-6 |
| SLVT share of cells | at most 25% | 14.8% partition, 8.9% top, 14.3% in all (`make check-slvt`) | branch-route-3, top-route-6 |
| DRC and LVS | clean | clean partition, clean top | branch-route-3, top-route-6 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS partition, SIGNOFF OPEN top (the die-area goal pending) | branch-route-3, top-route-6 |

## Tools

The project needs the machine's sign-off command `signoff` (its checks are the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, KLayout's Python module (`$PYTHON_EXE`) for the GDS merge, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: reference vectors regenerated and compared, divider simulation and its faults, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement with its floorplan check and fault, the partition's scan flush and its fault, the partition-power check on its committed case and its fault, `signoff run --early` on both levels |
| `make branch-place`, `make top-place` | the flow of each level through placement, each stage saved as a database under `build/flow/<level>/` |
| `make branch-final`, `make top-final` | each level through clock trees, routing, the ECO rounds on the routed database (`make branch-eco`, `make top-eco`: hold at FF, at the top a second hold round with the test constraints, slew, load and setup at SS, and a last hold round), fill, extraction and GDS; the top needs the routed partition's views |
| `make top-congestion` | the top's placement globally routed without a tree, to judge a floorplan |
| `make branch-abstract` | the partition's LEF and Liberty views for the top from its final stage, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` at each level (the partition's beside the top's flow), then the project's own checks, the two deliverables and the hand-off views |
| `make sim-scan LEVEL=...` | the scan flush of a level's netlist, and `sim-scan-fault` its broken chain; `make check-scan` flushes both routed netlists |
| `make sim-divider`, `make sim-xprop` | the divider phase simulation and the four-state run on both synthesized netlists |
| `make crossing-report` | the `clk_core` to divided-clock skew at every crossing register pair, at SS and FF, the partition alone and the top with its four partitions; fails over 100 ps (`crossing-report-fault` shows it failing) |
| `make sim-divider-netlist` | the divider simulation on the final netlists: all five dividers in phase after reset and `sync`, no runt pulse (`sim-divider-netlist-fault` plants three faults) |
| `make handoff` | the hand-off views of both levels under `build/handoff/`: GDS, LEF abstract, Liberty at SS, TT and FF, the netlist with scan, SPEF at each corner, self-contained SDC of `func` and `shift`, each read back (`handoff-fault` shows the read-backs failing) |
| `python3 model/gen_cases.py` | rewrites the bench vectors in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.
