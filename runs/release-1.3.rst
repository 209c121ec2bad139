===========
Release 1.3
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit de41fac into an empty build folder, on this machine's 15 cores. It rebuilt release 1.1's databases of both levels from their frozen sources, applied ECO 1 and then ECO 3 to the partition, ran ``signoff run --release`` on both ECO 3 configurations, ran the configurations of releases 1.1 and 1.2 for lock, design and bench and release 1.2's bench on ECO 3's RTL and netlists, then the project's checks, the four-state simulation among them, and the hand-off views on ECO 3's design. ``make signoff`` started at 15:34 and ended at 19:10 (UTC, 28 December 2026), after 3 h 36 min, with status 2 from the two checks in the pending list alone (``check-clocks`` and ``check-routed-floorplan``). The commits after de41fac change only records and documents, none of them a file that the build reads.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished at
   * - partition synthesis to GDS and its views for the top (release 1.1's flow)
     - 17:10
   * - ECO 1 on the routed partition, fill, extraction and GDS
     - 17:20
   * - ECO 3 on ECO 1's routed partition, fill, extraction, GDS and views
     - 17:42
   * - the partition's ECO 3 sign-off under the release bars, beside the top's flow
     - 17:58
   * - top floorplan to GDS (release 1.1's flow), and the top's ECO 3 layout
     - 18:13
   * - the earlier configurations (lock, design, bench) and release 1.2's bench on ECO 3's RTL and netlists, beside the top's sign-off
     - 18:23
   * - the top's ECO 3 sign-off under the release bars
     - 18:41
   * - the project's checks and the hand-off views, beside the top's sign-off, then the partition-power check
     - 19:10

.. image:: img/eco3-branch.png

The picture is the partition of release 1.3 with ECO 3's 11 cells in red, framed in yellow (``eco/picture.py``, run eco3-1, whose final DEF this release repeats byte for byte).

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - ``pimc_branch_eco3``
     - ``signoff run --release``
     - SIGNOFF PASS: 29 passed; not applicable: lock, macros, antenna, rebuilt, levels
   * - ``pimc_top_eco3``
     - ``signoff run --release``
     - SIGNOFF PASS: 31 passed; not applicable: lock, antenna, rebuilt
   * - ``pimc_branch``, ``pimc_top`` (release 1.1), ``pimc_branch_eco1``, ``pimc_top_eco1`` (release 1.2)
     - ``--only lock,design,bench``
     - SIGNOFF PARTIAL, every check run passed (design and BENCH PASS; lock not applicable)
   * - ``pimc_branch_eco3``, ``pimc_top_eco3`` with ``-D bench=eco3_locked``
     - ``--only bench,gatesim``
     - SIGNOFF PARTIAL, every check run passed: release 1.2's bench passes on ECO 3's RTL and on both levels' final netlists

Every run of this release reported ``lock`` not applicable, with nothing compared: the command looks for the locked files beside the checkout, and this checkout was made in the cache folder, where there are none. The lock was compared in the sign-off runs of run eco3-1 (``PASS lock 3 of 3`` at both levels), made from the project's own checkout on the same files; a test-command run in a cache folder reports it not applicable for the same reason. Under the release bars a run also needs its figures to match the project's record: ``record`` passed 18 of 18 items at each level against the record written by run eco3-1. The frozen goals were met: 11 cells added to the partition (bound 11) with none moved, resized or removed, and at the top no change at all.

The planted faults of the partition's configuration were all caught, the two new ones by ECO 3's tests::

   eco3_basis_free_run: caught by bench:run/test=reset_core,next=sync_close
   eco3_valid_early: caught by bench:run/test=reset_ahb,next=capture_stream
   eco3_clip_flag_early: caught by bench:run/test=capture,next=clip
   branch_sample_phase: caught by bench:run/test=reset_both
   branch_phase_align: caught by bench:run/test=sync

The design against run eco3-1
=============================

The release rebuilt release 1.1's partition as the closure runs made it, and ECO 1 and ECO 3 on it, so that the ECO's databases, DEF, netlist, abstract, Liberty views and scan-chain report are byte for byte those of run eco3-1. Its SPEF files differ only in their date lines and its GDS files only in the dates of their library and structure records. The top's database differs from run eco3-1's build, as in runs release-1.1 and release-1.2, while its final DEF and netlist are identical. Every sign-off figure equals run eco3-1's, apart from the wall time of the RTL simulation.

The project's checks
====================

Each ran in ``make signoff`` on ECO 3's partition views in release 1.1's top. The reports of ``check-clocks``, ``check-flat``, ``check-slvt`` and the hand-off read-backs were compared with run eco3-1's and are identical:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make check-clocks``
     - FAIL, in the pending list
     - the top's own flops at 493.4, 485.6 and 478.3 ps at SS and the partition pins at 242.6 to 246.8 ps, as in release 1.2; the partition's registers at 592.7, 643.6 and 618.7 ps pass, and every skew and the crossing skew pass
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
     - ``SCAN PASS 4 chains, 2394 shifts`` (partition, chains of 1193, 1192, 1192 and 1192), ``SCAN PASS 20 chains, 2394 shifts`` (top with its four partitions)
   * - ``make crossing-report``
     - PASS
     - 4 of 4 sessions; at the top 75.6 ps at SS and 40.3 ps at FF, 26,578 pairs
   * - ``make sim-divider-netlist``
     - PASS
     - all five dividers in phase after reset and ``sync``, no runt, phase counts agree
   * - ``make sim-xprop``
     - PASS
     - four-state simulation of the top's final netlist with ECO 3's final partition netlist: ``XPROP PASS``, 464 core cycles checked, no control output unknown after reset
   * - ``make handoff``
     - PASS
     - 14 of 14 read-backs; flat timing with 5% derates asks up to 54.7 ps more setup and 55.3 ps more hold at the sample inputs at SS, as in release 1.2

Not done
========

Release 1.1's and release 1.2's own full sign-offs are not part of ``make signoff`` for this release: their configurations ran for lock, design and bench only, and release 1.2's final partition is the start of ECO 3's frozen comparison. The ECO 3 levels were signed off once plainly (run eco3-1) and once under the release bars (here). The planted faults of the project's checks ran on run eco3-1's build (``make eco3-check-faults``), whose views this release repeats, and not again here. ECO 2 is not part of this release.
