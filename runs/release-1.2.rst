===========
Release 1.2
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit c92cba4 into an empty build folder, on this machine's 15 cores. It rebuilt release 1.1's databases of both levels from their frozen sources, applied ECO 1 to the partition, ran ``signoff run --release`` on both ECO configurations, ran release 1.1's configurations for lock, design and bench and release 1.1's bench on the ECO's RTL and netlists, then the project's checks and the hand-off views on the ECO's design. ``make signoff`` started at 15:41 and ended at 18:07 (UTC, 27 December 2026), after 2 h 25 min:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished after
   * - partition synthesis to GDS and its views for the top (release 1.1's flow)
     - 1 h 15 min
   * - ECO 1 on the routed partition, fill, extraction, GDS and views
     - 1 h 25 min
   * - the partition's ECO sign-off under the release bars, beside the top's flow
     - 1 h 34 min
   * - top floorplan to GDS (release 1.1's flow), and the top's ECO database and merged layout
     - 1 h 54 min
   * - release 1.1's configurations (lock, design, bench) and its bench on the ECO's RTL and netlists, beside the top's sign-off
     - 1 h 58 min
   * - the top's ECO sign-off under the release bars
     - 2 h 11 min
   * - the project's checks and the hand-off views, beside the top's sign-off, then the partition-power check
     - 2 h 25 min

.. image:: img/eco1-branch.png

The picture is the partition of release 1.2 with ECO 1's 36 cells in red, framed in yellow (``eco/picture.py``, run eco1-1, whose final DEF this release repeats byte for byte).

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - ``pimc_branch_eco1``
     - ``signoff run --release``
     - SIGNOFF PASS: 30 passed; not applicable: macros, antenna, rebuilt, levels
   * - ``pimc_top_eco1``
     - ``signoff run --release``
     - SIGNOFF PASS: 32 passed; not applicable: antenna, rebuilt
   * - ``pimc_branch``, ``pimc_top`` (release 1.1)
     - ``--only lock,design,bench``
     - SIGNOFF PARTIAL, every check run passed (0 of 89 locked files changed, BENCH PASS)
   * - ``pimc_branch_eco1``, ``pimc_top_eco1`` with ``-D bench=locked``
     - ``--only bench,gatesim``
     - SIGNOFF PARTIAL, every check run passed: release 1.1's bench passes on the ECO's RTL and on both levels' final netlists from three random starts and from all ones

Under the release bars a run also needs its figures to match the project's record: the partition's 18 recorded figures and the top's 18 all lie within 2% of the record written by run eco1-1. The frozen goals were met at both levels: 36 cells added to the partition (bound 36) with none moved, resized or removed, and at the top no cell added, removed or moved and no net rerouted, with its netlist, placement, clock tree, ports, pins, pin order and outline kept.

The planted faults of the partition's configuration were all caught, the new one by the clip test::

   branch_sample_phase: caught by bench:run/test=reset_both
   eco1_clip_flag_early: caught by bench:run/test=capture,next=clip: BENCH FAIL clip period 46 branch 0
   branch_phase_align: caught by bench:run/test=sync

The design against run eco1-1
=============================

The release rebuilt release 1.1's partition as the closure runs made it, so that ECO 1 started from the same routed database as in run eco1-1, and the ECO's databases, DEF, netlist, abstract, Liberty views and scan-chain report are byte for byte those of run eco1-1; only the GDS file differs, in its header's date. The top's databases differ from release 1.1's closure build from global routing on, as in run release-1.1, while its final DEF and netlist are identical; the top's ECO database, read again from that DEF, is byte for byte run eco1-1's. Every sign-off figure equals run eco1-1's.

The project's checks
====================

Each ran in ``make signoff`` on the ECO's partition views in release 1.1's top, and each report equals run eco1-1's line for line:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make check-clocks``
     - FAIL, in the pending list
     - the top's own flops at 493.4, 485.6 and 478.3 ps at SS and the partition pins at 242.6 to 246.8 ps, as in release 1.1; the partition's registers (11,172, 6,144 and 1,720 a copy) at 592.7, 643.6 and 618.6 ps pass, and every skew and the crossing skew pass
   * - ``make check-flat``
     - PASS
     - both modes at SS and FF, no negative slack, no register unclocked, nothing unconstrained
   * - ``make check-shift``
     - PASS
     - ``test_mode`` at 1 and ``scan_en`` free: every register clocked, no violation, at both levels and corners
   * - ``make check-slvt``
     - PASS
     - 12.2% of the partition's cells, 10.6% of the top's own, 12.1% in all, against 25%
   * - ``make check-routed-floorplan``
     - FAIL, in the pending list
     - the top's utilization, 45.1% of its rows against 53%; every other item passes, the partition at 57.2% of its core
   * - ``make check-partition-power``
     - PASS
     - every partition copy and SRAM carries its power in the top's analysis
   * - ``make check-scan``
     - PASS
     - ``SCAN PASS 4 chains, 2392 shifts`` (partition, chains of 1191, 1191, 1192 and 1192), ``SCAN PASS 20 chains, 2392 shifts`` (top with its four partitions)
   * - ``make crossing-report``
     - PASS
     - 4 of 4 sessions; at the top 75.6 ps at SS (``clk_div2`` to ``clk_core``) and 40.3 ps at FF, 26,562 pairs
   * - ``make sim-divider-netlist``
     - PASS
     - all five dividers in phase after reset and ``sync``, no runt, phase counts agree
   * - ``make handoff``
     - PASS
     - 14 of 14 read-backs; the top's models within 2.3 ps of flat timing, and flat timing with 5% derates asks up to 54.7 ps more setup and 55.3 ps more hold at the sample inputs at SS

The hand-off views are byte for byte those of run eco1-1 apart from the GDS files' dates. Against release 1.1's views, the partition's GDS, netlist, SPEF and Liberty and the top's GDS and Liberty changed; the top's Liberty only at the receive ports (up to 8.2 ps at SS), and the top's LEF only in the order of its pins.

Not done
========

Release 1.1's own full sign-off is not part of ``make signoff`` for this release: its configurations ran for lock, design and bench only, and its databases are the start of the ECO's frozen comparisons. The ECO levels were signed off once, under the release bars, rather than once plainly and once under the release bars as in release 1.1. The planted faults of the project's checks ran after the release on its build, with ``make eco-check-faults`` at commit 50de141, which adds that target and changes nothing else that the build reads: each check caught its faults, as did the ECO path report on release 1.1's partition, as on run eco1-1's views.
