# Burlap-PIMC

Burlap-PIMC is an envelope-tracking-aware passive-intermodulation canceller for a four-branch FDD radio unit, built in ASAP7 at 1.125 GHz. For each branch it keeps 512 samples of transmit IQ and supply history in SRAM, builds the basis terms x|x|², x·e and x|x|²·e, filters them with adaptive complex taps on time-shared multipliers, subtracts the estimate from the received samples and adapts the taps by NLMS on the cancelled output. The top level `pimc_top` holds the histories (twelve `fakeram7_256x32` macros), the AHB-Lite slave and the clocking; the hardened partition `pimc_branch` is placed four times.

![pimc_top routed with its four partitions, release 1.0](runs/img/release-1.0.png)

The specification is in `doc/plan.rst` (function, pipelines, clocks, resets, test, floorplan, the project's own checks) and `doc/interface.rst` (ports, registers, contention outcomes); `doc/divider.rst` describes the divider scheme, `doc/integration.rst` what chip integration needs, and `doc/design_review.rst` holds the review table.

## Status

Release 1.0 is run release-1.0: `make signoff THREADS=8` from a clean checkout of commit 50922eb into an empty build folder, which rebuilt both levels to GDS and ran the sign-off command and the project's checks, followed by `signoff run --release` at each level on that build.

- The partition `pimc_branch` is signed off. Both runs give SIGNOFF PASS. The rebuilt partition equals run branch-route-3 in every database and view (its GDS equal in a KLayout comparison), so its figures below are that run's and this one's.
- The top level `pimc_top` is routed to GDS on the rebuilt partition's views and is not signed off. `make signoff`'s sign-off run gives SIGNOFF OPEN: 30 checks pass, setup (+27.0 ps), hold, slew, clock slew, DRC, LVS, IR (1.37%), mutants and the partition's levels check among them, and only the die-area goal stands under a pending row. Under the release bars, which allow no open item, the same build gives SIGNOFF FAIL on that goal alone. The release stands on this routed database.
- The pending list holds four rows, each with its cause: the top's die-area goal (`pimc_top:goals:die_area_um2`), and three of the project's checks, `check-clocks` (insertion budgets and two skews), `check-routed-floorplan` (the top's die area and utilization) and `handoff` (the top model's shortest `rx_out` delay).
- The hand-off views of release 1.0 come from its own routed databases. Run top-route-6's top database has more margin (setup +34.9 ps, hold +7.4 ps) and the same verdict, but part of it was built by hand from earlier scripts and a clean checkout does not rebuild it, so the release does not use it.
- The rebuilt top equals run top-route-6 through synthesis and floorplan. Its power grid has one M5 strap a track away from that run's, from equal inputs, and every later stage differs through it, so the top's figures below are the release's own.

Open items:

- Die area: the top is 69,885 um2 against the 67,300 um2 goal, and its cells fill 37.8% of its rows against 53%. Three floorplans were placed and globally routed (runs top-floor-1 to top-floor-3); the 5.4 um spine is the narrowest that routes, and the keep-out column holds more than the SRAM field and the top's logic need.
- Clock insertion misses every budget after three attempts (`make check-clocks`, runs top-route-4 to top-route-6, and release 1.0): 620 to 649 ps at the top's flops against 350 and 420 ps, 720 to 770 ps at the partitions' flops against 595 and 714 ps, and 465.6 ps from the partition's own pin against 465 ps. The clock select, the divider flop and its mux, or the replica, stand ahead of every trunk. Two skews miss: the partitions' `clk_div2` flops spread over 129 ps against 100, because the spine's root beside the select reaches branches 0 and 1 about 40 ps after branches 2 and 3, and the top's `clk_div4` flops in the east strip over 89 ps against 80; in `shift` the same trees spread `scan_clk` as far. The crossing skew passes (68.3 ps at SS, 41.5 ps at FF, `make crossing-report`).
- Hand-off views: the top's timing model gives the shortest clock-to-output of `rx_out_*` later than its netlist does, by up to 32.9, 21.7 and 16.1 ps at SS, TT and FF against the 5 ps margin (see the pending list); every other view and read-back of `make handoff` passes.
- The project's own checks in release 1.0: `make check-slvt`, `make check-shift` (test_mode held at 1, scan_en free; hold +4.3 ps at FF at both levels), `make check-flat` (both modes, setup +7.9 ps and hold +4.3 ps, nothing unconstrained), `make check-scan` (all 20 chains), `make check-partition-power`, `make crossing-report` and `make sim-divider-netlist` pass; `make check-routed-floorplan` misses only the top's die area and utilization, `make check-clocks` misses as above, and `make handoff` misses as above.
- A write to a partition register in test mode ends with OKAY whether or not it lands, and a read may not complete; test mode does not support such accesses (interface specification, Bus responses).
- The phase assertion lives in the RTL, since the bench may not reach inside the design; netlist and mutant runs carry no such check. The divider simulation on the netlists checks the same phase relation from outside.

## Targets and results

Each figure names its run (`runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Samples per `clk_div4` cycle, each branch | at least 1.0 | 1.0000 | bench `test=workload`, sign-off bench check |
| Tap updates per sample | at least 2.0 | 2.0000 | bench `test=workload`, sign-off bench check |
| Bench runs passing on the RTL | all | 15 of 15 partition, 17 of 17 top | release-1.0 |
| Coverage of lines and branches | 90% | 100% and 100%, both levels | release-1.0 |
| Mutants caught, partition | 85% and 70% | 90% and 75% | release-1.0 (equal to branch-route-3) |
| Mutants caught, top | 85% and 70% | 86.7% and 85% | release-1.0 |
| NLMS update latency | at most 8 `clk_div2` cycles | 6.5 to 8, asserted in every run | bench, latency assertion |
| Phase counter against the divided clocks | equal | asserted at every level in every RTL run | bench, phase assertion |
| Divider phase after reset and `sync`, no runt pulse | in phase | in phase on RTL and on the final netlists, faults caught | `make sim-divider`, `make sim-divider-netlist` and their faults, release-1.0 |
| Partition die area | at most 12,900 um2 | 12,785 um2 (244.08 x 52.38 um) | release-1.0 (equal to branch-route-3) |
| Top die area | at most 67,300 um2 | 69,885 um2 (320.98 x 217.73 um) | top-floor-2, release-1.0 |
| Partition utilization | 58% | 57.2% | release-1.0 (equal to branch-route-3) |
| Top utilization, cells over rows | 53% | 37.8% | release-1.0 |
| Partition setup / hold at sign-off | 0 or better | +7.9 ps / +4.3 ps (shift, FF) | release-1.0 (equal to branch-route-3) |
| Top setup / hold at sign-off | 0 or better | +27.0 ps / +4.3 ps (shift, FF) | release-1.0 |
| Clock slew at TT | 60 ps | 32.0 ps partition, 49.4 ps top | release-1.0 |
| `clk_core` to divided-clock skew at crossings | 100 ps | 68.3 ps at SS, 41.5 ps at FF, from the top's port, 26,774 pairs (`make crossing-report`) | release-1.0 |
| Clock insertion at the top's flops, `clk_core` / divided | 350 / 420 ps | 637 / 620 and 649 ps, latest at SS | release-1.0 |
| Clock insertion at the partitions' flops | 595 / 714 ps | 727 / 770 and 720 ps, latest at SS | release-1.0 |
| IR drop | 1.5% each level | 0.43% partition, 1.37% top | release-1.0 |
| Power, workload | | 18.1 mW a partition, 116.4 mW in all | release-1.0 |
| SLVT share of cells | at most 25% | 14.8% partition, 8.9% top, 14.3% in all (`make check-slvt`) | release-1.0 |
| DRC and LVS | clean | clean partition, clean top | release-1.0 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS partition, SIGNOFF OPEN top (the die-area goal pending) | release-1.0 |
| Release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS partition, SIGNOFF FAIL top (the die-area goal alone) | release-1.0 |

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
