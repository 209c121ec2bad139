# Burlap-PIMC

Burlap-PIMC is an envelope-tracking-aware passive-intermodulation canceller for a four-branch FDD radio unit in ASAP7 at 1.125 GHz. For each branch the basis terms x|x|², x·e and x|x|²·e are built from 512 samples of transmit IQ and supply history, filtered by complex taps that NLMS adapts, and subtracted from the received samples. The top level `pimc_top` holds the twelve history SRAMs, the AHB-Lite slave and the clocking, and the hardened partition `pimc_branch` is placed four times.

![pimc_top with its four partitions](runs/img/release-1.1.png)

*Routed `pimc_top` with its four `pimc_branch` partitions (run release-1.1). Releases 1.2 and 1.3 keep this top.*

The specification is the Burlap-PIMC design plan with the Burlap-PIMC interface specification (in `doc/`).

## Status

Release 1.3, the current release, is release 1.2 with ECO 3 in the partition. ECO 3 mends two faults of the partition's function: `sync` edges two core cycles apart (or any sequence that holds a phase for four core cycles or more) made TAPS `rx_out` samples of every branch wrong, and in test-mode capture `rx_out_valid` came one period ahead of its `rx_out`. Release 1.2 is release 1.1 with ECO 1, where `BCTRL` bit 1 (`CLIP_SKIP`) makes the NLMS skip the update of a received sample clipped at full scale. Run release-1.3 rebuilt release 1.3 from a clean checkout of commit de41fac, with SIGNOFF PASS under the release bars for `pimc_branch_eco3` and `pimc_top_eco3` and the four-state simulation passing on the release's netlists. Two of the project's own checks still fail on their pending rows, so the design is not signed off.

ECO 2, a power recovery on release 1.2 (runs eco2-branch-1 and eco2-top-1), saved 2.7 mW (114.94 to 112.21 mW, 2.4%), short of the 5% target of 109.1 mW. It is held back and is not in release 1.3. Its scripts stay in `eco/` with the make file `eco/eco2.mk`, outside the build and CI, and `make signoff` at commit cf95e23 runs them.

Open items:

- Power at the workload is 115.0 mW in all and 18.06 mW a partition, against the plan's 5% saving on release 1.2 (at most 109.1 mW); ECO 2 reached 112.21 mW and is not released.
- The top's own flops get their clock at 493, 486 and 478 ps at SS against 350 and 420 ps, and the partition pins at 242.6 to 246.8 ps against 225 ps (`check-clocks`, pending).
- The top's cells fill 45.1% of its rows against 53% (`check-routed-floorplan`, pending).
- The hand-off models carry no on-chip variation. The chip must add up to 54.7 ps of setup and 55.3 ps of hold at the sample inputs at SS.
- The top's hold at sign-off is thin (+0.7 ps at FF in shift).

The other open items are in the Burlap-PIMC integration notes, section Open items and known limitations, and the releases under Releases.

## Targets and results

Release 1.3 (run release-1.3, with the figures of run eco3-1).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Samples per `clk_div4` cycle, each branch | at least 1.0 | 1.0000 | bench `test=workload` |
| Tap updates per sample | at least 2.0 | 2.0000 | bench `test=workload` |
| Bench runs passing on the RTL | all | 15 of 15 partition, 17 of 17 top | sign-off |
| Release 1.2's bench on the release's RTL and netlists | all | all, both levels | sign-off `bench`, `gatesim` |
| `rx_out` with `sync` edges close together (pairs, pulses, bursts) | as without them | as without them, 28 listed and 40 random sequences, TAPS 3, 4, 5 | bench `test=sync_close` |
| `rx_out_valid` in test-mode capture | of the same sample as `rx_out` | of the same sample, 120 marks | bench `test=capture_stream` |
| Coverage of lines and branches | 90% | 100% and 100%, both levels | sign-off |
| Mutants caught, partition | 85% and 70% | 90% and 90% | sign-off |
| Mutants caught, top | 85% and 70% | 93% and 80% | sign-off |
| NLMS update latency | at most 8 `clk_div2` cycles | 6.5 to 8, clipped samples skipped | assertion, every RTL run |
| Phase counter against the divided clocks | equal | equal | assertion, every RTL run |
| Divider phase after reset and `sync`, no runt pulse | in phase | in phase | `make sim-divider-netlist` |
| Control outputs after reset, four-state simulation | never unknown | never unknown, final netlists of both levels | `make sim-xprop` |
| Partition die area | at most 12,900 um2 | 12,785 um2 (244.08 x 52.38 um) | sign-off |
| Top die area | at most 67,300 um2 | 66,983 um2 (315.79 x 212.11 um) | sign-off |
| Partition utilization | 58% | 57.2% | `make check-routed-floorplan` |
| Top utilization, cells over rows | 53% | 45.1% (pending) | `make check-routed-floorplan` |
| ECO 3: base cells moved, resized, removed | none | none, 11 cells added (bound 11) | sign-off `frozen` |
| ECO 3: the top's netlist, placement, clock tree, pins and outline | unchanged | unchanged | sign-off `frozen` |
| Partition setup / hold | 0 or better | +12.4 ps / +6.8 ps (shift, FF) | sign-off |
| Top setup / hold | 0 or better | +25.5 ps / +0.7 ps (shift, FF) | sign-off |
| Clock slew at TT | 60 ps | 32.4 ps partition, 44.7 ps top | sign-off |
| `clk_core` to divided-clock skew at crossings | 100 ps | 75.6 ps at SS, 40.3 ps at FF, 26,578 pairs | `make crossing-report` |
| Clock insertion at the top's flops, `clk_core` / divided | 350 / 420 ps | 493 / 486 and 478 ps at SS (pending) | `make check-clocks` |
| Clock insertion at the partitions' flops | 595 / 714 ps | 592.7 / 643.6 and 618.7 ps at SS | `make check-clocks` |
| Partition clock pins, from the top's port | 225 ps, within 10 ps | 242.6 to 246.8 ps, within 4.2 ps (pending) | `make check-clocks` |
| IR drop | 1.5% each level | 0.43% partition, 1.36% top (estimate) | sign-off |
| Power, workload | | 18.06 mW a partition, 115.0 mW in all (estimate) | sign-off, TT |
| Power saving on release 1.2 (ECO 2, not released; runs eco2-branch-1, eco2-top-1) | at most 109.1 mW in all, 17.14 mW a partition | 112.21 mW in all, 17.37 mW a partition (pending) | sign-off, TT |
| SLVT share of cells | at most 25% | 12.2% partition, 10.6% top, 12.1% in all | `make check-slvt` |
| DRC and LVS | clean | clean at both levels | sign-off |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, both ECO 3 levels | `signoff run` |
| Release bars | SIGNOFF PASS | SIGNOFF PASS, both ECO 3 levels | `signoff run --release` |

## Tools

The project needs the machine's sign-off command `signoff` (its checks are the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, GNU patch (the ECOs' sources), KLayout's Python module (`$PYTHON_EXE`) for the GDS merge, and the ORFS ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: ECO 1's and ECO 3's patches applied to copies, reference vectors regenerated by release 1.1's and by ECO 1's model and compared, divider simulation and its faults, `signoff run --only lock,design,bench` on the configurations of releases 1.1 and 1.2 and `--only lock,design,bench,coverage,mutants` on ECO 3's at both levels, release 1.2's bench on ECO 3's RTL, the partition through placement with its floorplan check and fault, the partition's scan flush and its fault, the partition-power check on its committed case and its fault, `signoff run --early` on both levels |
| `make signoff` | release 1.3: both levels to GDS (release 1.1's flow), ECO 1 and ECO 3 on the partition, `signoff run` on both ECO 3 configurations (`SIGNOFF_FLAGS=--release` for the release bars), lock, design and bench of the earlier configurations and release 1.2's bench on ECO 3's RTL and netlists, the project's checks (the four-state simulation among them) and the hand-off views on ECO 3's views |
| `make signoff-1.2` | release 1.2: ECO 1, `signoff run` on both ECO 1 configurations, the project's checks on ECO 1's views (now with the four-state simulation) |
| `make signoff` at commit cf95e23 | ECO 2 (not released) on release 1.2 |
| `make signoff-base` | release 1.1 from its frozen sources |
| `make signoff` at commit 4de6446 | release 1.1 as released (hand-off views from commit 3d42001) |
| `make signoff` at commit 50922eb | release 1.0 |

The flow, ECO and simulation targets are listed in the Burlap-PIMC integration notes, section Make targets.
