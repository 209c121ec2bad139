# Burlap-PIMC

Burlap-PIMC is an envelope-tracking-aware passive-intermodulation canceller for a four-branch FDD radio unit, built in ASAP7 at 1.125 GHz. For each branch it keeps 512 samples of transmit IQ and supply history in SRAM, builds the basis terms x|x|², x·e and x|x|²·e, filters them with adaptive complex taps on time-shared multipliers, subtracts the estimate from the received samples and adapts the taps by NLMS on the cancelled output. The top level `pimc_top` holds the histories (twelve `fakeram7_256x32` macros), the AHB-Lite slave and the clocking; the hardened partition `pimc_branch` is placed four times.

![pimc_branch of release 1.2, routed, with ECO 1's 36 new cells in red (runs eco1-1 and release-1.2)](runs/img/eco1-branch.png)

The specification is in `doc/plan.rst` (function, pipelines, clocks, resets, test, floorplan, the project's own checks) and `doc/interface.rst` (ports, registers, contention outcomes); `doc/divider.rst` describes the divider scheme, `doc/integration.rst` what chip integration needs, and `doc/design_review.rst` holds the review table.

## Status

Release 1.2 adds ECO 1 to release 1.1: `BCTRL` bit 1, `CLIP_SKIP`, makes the NLMS skip the update of a received sample whose I or Q half sits at full scale (-32768 or +32767), as it would skip a sample with `rx_in_valid` low (interface specification, Clipped receive samples). It is a functional ECO on release 1.1's routed partition: release 1.1's RTL, constraints, flow scripts and design files are frozen and still rebuild release 1.1's databases, the RTL, model and bench changes are patches in `eco/` applied to a copy in the build folder, and `eco/eco1.tcl` adds 36 cells to the routed partition without moving, resizing or removing a base cell. The top's database is not changed; it is timed, checked and merged again with the ECO's partition views.

Release 1.2 (run release-1.2) is the latest release. `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of commit c92cba4 into an empty build folder rebuilt release 1.1's databases, applied ECO 1 and signed off both ECO levels under the release bars in 2 h 25 min: SIGNOFF PASS for `pimc_branch_eco1` (30 checks, frozen goals met: 36 cells added, none moved, resized or removed) and `pimc_top_eco1` (32 checks; netlist, placement, clock tree, ports, pins, pin order and outline unchanged). The ECO's databases, netlists, views and every project check's report are byte for byte those of run eco1-1, where the ECO was first built and signed off on release 1.1's databases. `make signoff` runs release 1.1's configurations for lock, design and bench only (release 1.1's full sign-off is its own record), and release 1.1's bench on the ECO's RTL and netlists.

Release 1.1 (run release-1.1) is rebuilt by `make signoff` at commit 4de6446, with its hand-off views from commit 3d42001; at this commit `make signoff-base` runs the same recipe on release 1.1's frozen sources. Release 1.0 (run release-1.0) is rebuilt by `make signoff` at commit 50922eb.

Release 1.2 against release 1.1 (runs eco1-1 and release-1.2):

- `BCTRL` bit 1, `CLIP_SKIP`, reset 0; with it clear the block behaves as release 1.1. The ECO's bench adds the test `clip` as the second test of its twelfth run (`+test=capture +next=clip`), and release 1.1's bench passes unchanged on the ECO's RTL and on both levels' ECO netlists. Coverage stays at 100% of lines and branches at both levels, mutants at 90% / 90% (partition) and 90% / 85% (top), and a fault that misaligns the clip flag fails the new test.
- The partition gains 36 cells (five scan registers, stitched into the chains beside them, one each in chains 0, 1 and 3 and two in chain 2, and 31 gates), placed in free sites beside the logic that they join, and 92 nets routed again; no base cell moved, changed its master or lost its name, and the outline, pins, power grid and abstract are unchanged. Setup and hold at sign-off are release 1.1's (+12.4 ps and +7.0 ps); the new flag hop from `clk_core` to `clk_div4` holds 7.8 ps at FF.
- The top's database is release 1.1's, read again with the partition's unchanged abstract, and its layout is merged again with the ECO's partition; its sign-off figures are release 1.1's (setup +25.5 ps, hold +0.7 ps). The top's models move only at the receive ports, by up to 8.2 ps at SS, because two new registers hang on the receive registers' clock leaves.

Release 1.1 against release 1.0 is described in its record (run release-1.1).

The pending list holds two rows, each with its figure and cause: `check-clocks` (the top's own insertion budgets and the partition pins' 225 ps) and `check-routed-floorplan` (the top's utilization, 45.1% of its rows against 53%). Every other project check passed on the ECO's views with release 1.1's top: `check-flat`, `check-shift`, `crossing-report`, `check-slvt`, `check-scan`, `check-partition-power`, `sim-divider-netlist` and `handoff` (run release-1.2), and the two rows carry release 1.1's figures unchanged.

Open items:

- ECO 1's detailed routing also rerouted 14 nets that the ECO did not touch, beside its new cells, to clear its violations, so the sign-off counts 106 rerouted nets against the script's 92 (run eco1-1). Every base cell stayed in place with its master.
- The window in which a `CLIP_SKIP` write takes effect is bounded in the interface specification (old setting for samples before the write's address phase, new after its OKAY) from the pipeline's timing; the clip test keeps clipped samples well outside each write's window and so does not test where the boundary falls (design review E5).
- Release 1.1's bench reads only bits 7:4 and 31:12 of `BCTRL` as zero; the ECO's bench reads bits 7:2 too.
- A clipped sample taken just before a write that sets `ADAPT_EN` and `CLIP_SKIP` together can still be applied, because `ADAPT_EN` acts at the tap write; the interface specification asks software to set `CLIP_SKIP` first (design review E7).
- `make signoff` runs release 1.1's configurations for lock, design and bench only; their full sign-off is release 1.1's record, and the ECO's frozen checks compare the rebuilt databases with the ECO's.
- The top's own flops get their clock after the clock select, the replica or divider path and the trunk driver, about 290 ps at SS before the trunk, so they miss 350 and 420 ps after five attempts (493, 486 and 478 ps routed, run release-1.1).
- The partition's early `rx_in` allowance (the lead of the top's `clk_div4` mean over the partition's own `clk_core` mean, plus 20 ps) is derived from the trees as measured, and must be derived again whenever either tree changes. It covers the functional mode only: in test mode the inputs change at the top's `scan_clk` arrival, and the top's ECO hold rounds pad them with hold cells in the port-buffer row.
- The top's hold at sign-off is thin: +0.7 ps at FF in shift (port `env_2[8]`) and +1.2 ps in `func` (an SRAM write-data pin), where the ECO rounds repaired to a 10 ps margin with the flow's own extraction.
- The top's flow and sign-off time the partition's receive pins on its Liberty view, whose checks are scalars at an ideal slew; a top model written on that view asked up to 26.6 ps less setup and 20.7 ps less hold at `rx_in` at SS than the netlists (run handoff-2). Flat timing of both levels' netlists (`make check-flat`, both modes, SS and FF) times those paths and passes.
- From global routing on, the top's databases of the release differ from the closure build's in 1,348 bytes, while their DEF, routing guides, final netlist and GDS are identical; the cause was not traced (run release-1.1). The partition's databases repeat bit for bit.
- The partition's ECO design round stopped once with RSZ-0074 (a global route that the resizer could not rebuild after the hold round's incremental routing) in a run on the first partition tree; it did not recur with the same scripts since.
- The hand-off models carry no on-chip variation on the input checks: flat timing with 5% derates asks up to 54.7 ps more setup and 55.3 ps more hold at SS at the sample inputs, which the integration notes give as margin for the chip.
- A write to a partition register in test mode ends with OKAY whether or not it lands, and a read may not complete; test mode does not support such accesses (interface specification, Bus responses).
- The phase and receive-enable assertions live in the RTL, since the bench may not reach inside the design; netlist and mutant runs carry no such check. The divider simulation on the netlists checks the same phase relation from outside.

## Targets and results

Release 1.2's figures come from run release-1.2, which repeats run eco1-1's, and release 1.1's from run release-1.1 (`runs/`).

| Target | Required | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Samples per `clk_div4` cycle, each branch | at least 1.0 | 1.0000 (bench `test=workload`, sign-off bench check) | 1.0000 |
| Tap updates per sample | at least 2.0 | 2.0000 (bench `test=workload`, sign-off bench check) | 2.0000 |
| Bench runs passing on the RTL | all | 15 of 15 partition, 17 of 17 top, with the test `clip`; release 1.1's bench 15 and 17 on the ECO's RTL and netlists | 15 of 15, 17 of 17 |
| Coverage of lines and branches | 90% | 100% and 100%, both levels | 100% and 100% |
| Mutants caught, partition | 85% and 70% | 90% and 90% | 90% and 90% |
| Mutants caught, top | 85% and 70% | 90% and 85% | 90% and 85% |
| NLMS update latency | at most 8 `clk_div2` cycles | 6.5 to 8, asserted in every run, clipped samples skipped | 6.5 to 8 |
| Phase counter against the divided clocks | equal | asserted at every level in every RTL run | the same |
| Divider phase after reset and `sync`, no runt pulse | in phase | in phase on the final netlists (`make sim-divider-netlist`) | in phase |
| Partition die area | at most 12,900 um2 | 12,785 um2 (244.08 x 52.38 um), unchanged | 12,785 um2 |
| Top die area | at most 67,300 um2 | 66,983 um2 (315.79 x 212.11 um), unchanged | 66,983 um2 |
| Partition utilization | 58% | 57.2% (36 cells added) | 57.1% |
| Top utilization, cells over rows | 53% | 45.1% (pending) | 45.1% |
| ECO 1: base cells moved, resized, removed | none | none; 36 cells added (bound 36) | |
| ECO 1: the top's netlist, placement, clock tree, pins and outline | unchanged | unchanged (sign-off `frozen`) | |
| Partition setup / hold at sign-off | 0 or better | +12.4 ps / +7.0 ps (shift, FF) | +12.4 ps / +7.0 ps |
| Top setup / hold at sign-off | 0 or better | +25.5 ps / +0.7 ps (shift, FF) | +25.5 ps / +0.7 ps |
| Clock slew at TT | 60 ps | 31.2 ps partition, 44.7 ps top | 31.2 ps, 44.7 ps |
| `clk_core` to divided-clock skew at crossings | 100 ps | 75.6 ps at SS, 40.3 ps at FF, worst pair either way, from the top's port, 26,562 pairs (`make crossing-report`) | 75.5 ps, 40.3 ps |
| Clock insertion at the top's flops, `clk_core` / divided | 350 / 420 ps | 493 / 486 and 478 ps, latest at SS (pending) | 493 / 486 and 478 ps |
| Clock insertion at the partitions' flops | 595 / 714 ps | 592.7 / 643.6 and 618.6 ps, latest at SS | the same |
| Partition clock pins, from the top's port | 225 ps, within 10 ps | 242.6 to 246.8 ps, within 4.2 ps (pending) | the same |
| IR drop | 1.5% each level | 0.43% partition, 1.36% top | 0.43%, 1.36% |
| Power, workload | | 18.0 mW a partition, 114.9 mW in all | 18.0 mW, 114.9 mW |
| SLVT share of cells | at most 25% | 12.2% partition, 10.6% top, 12.1% in all (`make check-slvt`) | 12.3%, 10.6%, 12.1% |
| DRC and LVS | clean | clean at both levels | clean |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS for `pimc_branch_eco1` and `pimc_top_eco1` | SIGNOFF PASS at both levels |
| Release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS for `pimc_branch_eco1` and `pimc_top_eco1` | SIGNOFF PASS at both levels |

## Tools

The project needs the machine's sign-off command `signoff` (its checks are the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, GNU patch (ECO 1's sources), KLayout's Python module (`$PYTHON_EXE`) for the GDS merge, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: ECO 1's patches applied to a copy, reference vectors regenerated by release 1.1's and by ECO 1's model and compared, divider simulation and its faults, `signoff run --only lock,design,bench` on release 1.1's configurations and `--only lock,design,bench,coverage,mutants` on ECO 1's at both levels, release 1.1's bench on ECO 1's RTL, the partition through placement with its floorplan check and fault, the partition's scan flush and its fault, the partition-power check on its committed case and its fault, `signoff run --early` on both levels |
| `make branch-place`, `make top-place` | the flow of each level through placement, each stage saved as a database under `build/flow/<level>/` |
| `make branch-final`, `make top-final` | each level through clock trees, routing, the ECO rounds on the routed database (`make branch-eco`, `make top-eco`: hold at FF, at the top a second hold round with the test constraints, slew, load and setup at SS, and a last hold round), fill, extraction and GDS; the top needs the routed partition's views |
| `make top-congestion` | the top's placement globally routed without a tree, to judge a floorplan |
| `make branch-abstract` | the partition's LEF and Liberty views for the top from its final stage, one corner a session |
| `make signoff` | release 1.2: both levels to GDS from release 1.1's sources, ECO 1 on the partition, `signoff run` on both ECO configurations (`SIGNOFF_FLAGS=--release` for the release bars), `lock,design,bench` of release 1.1's configurations, release 1.1's bench on the ECO's RTL and netlists (`-D bench=locked`, bench and gate simulation), then the project's own checks and the hand-off views on the ECO's design; release 1.1's full sign-off runs are left out, since its databases are the ECO's start and are compared with it |
| `make signoff-base` | release 1.1's recipe: both levels to GDS, `signoff run` at each level, the project's checks on release 1.1's views |
| `make eco-source` | ECO 1's RTL, model and bench: release 1.1's sources copied to `build/eco/src/` with the patches of `eco/` applied |
| `make eco-layout`, `eco-final`, `eco-abstract`, `eco-top` | ECO 1 on release 1.1's routed partition (`eco/eco1.tcl`), then fill, extraction, GDS and the partition's views from the flow's own stages in `build/eco/flow/pimc_branch/`, and the top's database and layout with them in `build/eco/flow/pimc_top/` |
| `make eco-checks` | the project's checks (the list of `make signoff`) on the ECO's partition in release 1.1's top |
| `make eco-timing` | the ECO's own paths at SS and FF in both modes (`eco-timing-fault` shows it failing on release 1.1's partition) |
| `make sim-scan LEVEL=...` | the scan flush of a level's netlist, and `sim-scan-fault` its broken chain; `make check-scan` flushes both routed netlists |
| `make sim-divider`, `make sim-xprop` | the divider phase simulation and the four-state run on both synthesized netlists |
| `make crossing-report` | the `clk_core` to divided-clock skew at every crossing register pair, at SS and FF, the partition alone and the top with its four partitions; fails over 100 ps (`crossing-report-fault` shows it failing) |
| `make sim-divider-netlist` | the divider simulation on the final netlists: all five dividers in phase after reset and `sync`, no runt pulse (`sim-divider-netlist-fault` plants three faults) |
| `make handoff` | the hand-off views of both levels under `build/handoff/`: GDS, LEF abstract, late and early Liberty at SS, TT and FF, the netlist with scan, SPEF at each corner, self-contained SDC of `func` and `shift`, each read back, the models against flat timing of both netlists (`handoff-fault` shows the read-backs failing) |
| `make check-pdn-fault` | the top's power-grid stage on two bad floorplans, each of which it must reject |
| `python3 model/gen_cases.py` | rewrites the bench vectors in `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.
