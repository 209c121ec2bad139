===========
Release 1.1
===========

``make signoff THREADS=8`` from a clean checkout of commit 4de6446 into an empty build folder, on this machine's 15 cores, followed by ``signoff run --release`` at each level on the same build. ``make signoff`` started at 09:00 and ended at 13:06 (UTC, 27 December 2026), after 4 h 06 min. The partition's release run ran from 10:59 to 11:23, beside the top's flow, and the top's from 12:16 to 12:43, beside the project's checks:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished after
   * - partition synthesis to GDS (``make branch-final``)
     - 1 h 43 min
   * - partition views for the top, one corner a session
     - 1 h 47 min
   * - partition sign-off, beside the top's flow
     - 1 h 59 min
   * - top floorplan to GDS (``make top-final``)
     - 2 h 50 min
   * - top sign-off
     - 3 h 16 min
   * - the project's checks, the two deliverables and the hand-off views
     - 4 h 06 min

.. image:: img/release-1.1.png

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``'s run
     - ``signoff run --release``
   * - ``pimc_branch``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
     - SIGNOFF PASS: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   * - ``pimc_top``
     - SIGNOFF PASS: 31 passed; not applicable: frozen, antenna, rebuilt
     - SIGNOFF PASS: 31 passed; not applicable: frozen, antenna, rebuilt

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=13109 die_area_um2=66983 core_area_um2=65797 cell_area_um2=2173.3 wire_length_um=1.3071e+05 power_mw=114.9
            period_ns=0.8889 setup_slack_ns=0.025454 hold_slack_ns=0.000716 timed_endpoints=10641 exceptions=19
   SIGNOFF PASS pimc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both record checks passed against the figures that the closure runs wrote to the project's record, so no record run followed. ``make signoff`` exits non-zero, because two of the project's checks fail on their pending rows and the hand-off read-back failed at this commit (below).

The design against the closure runs
===================================

The release rebuilt the closure runs' design. Every database, netlist and view of the partition has the checksum of run branch-route-5's, from synthesis through the three ECO rounds to the final database, DEF, netlist, LEF and the Liberty views at SS, TT and FF; its SPEF files differ only in their ``*DATE`` line. The top's synthesized netlist and its databases through the clock trees equal run top-route-9's. From global routing on, the top's databases differ from run top-route-9's in 1,348 bytes, early in the file, while the DEF written from the global-routing and the routed databases, every net's routing guides in their stored order, the final DEF and the final netlist are identical. Both GDS files compare equal to the closure runs' in a KLayout layout comparison. The binary difference was not traced further.

Every sign-off figure equals the closure runs' (setup +12.4 ps and hold +7.0 ps in the partition, setup +25.5 ps and hold +0.7 ps at the top), and each report of the project's checks below equals the closure build's, line for line apart from the build folder's name.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - release 1.0
     - release 1.1
   * - top die
     - 320.98 x 217.73 um, 69,885 um2
     - 315.79 x 212.11 um, 66,983 um2
   * - top utilization, cells over rows
     - 37.8%
     - 45.1%
   * - partition utilization
     - 57.2%
     - 57.1%
   * - setup WNS at SS, partition / top
     - +7.9 / +27.0 ps
     - +12.4 / +25.5 ps
   * - hold, worst, partition / top (shift, FF)
     - +4.3 / +4.3 ps
     - +7.0 / +0.7 ps
   * - clock slew at TT, worst, partition / top
     - 32.0 / 49.4 ps
     - 31.2 / 44.7 ps
   * - mean ``clk_core`` arrival at the top's registers, SS
     - 552 ps
     - 434.6 ps
   * - IR drop, worst rail, partition / top
     - 0.43% / 1.37%
     - 0.43% / 1.36%
   * - power, workload at TT, partition / top
     - 18.1 / 116.4 mW
     - 18.0 / 114.9 mW
   * - mutants caught, all / control, partition / top
     - 90% / 75%, 86.7% / 85%
     - 90% / 90%, 90% / 85%
   * - placed cells / cell area, top
     - 18,305 / 2,500.4 um2
     - 16,135 / 2,173.3 um2
   * - DRC, LVS
     - clean
     - clean
   * - verdict, top
     - SIGNOFF OPEN (goals)
     - SIGNOFF PASS

The project's checks
====================

Each ran in ``make signoff`` on the release's final views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make check-clocks``
     - FAIL, in the pending list
     - the top's own insertion and the partition pins' 225 ps (below); every skew and the crossing skew pass
   * - ``make check-flat``
     - PASS
     - both modes at SS and FF, no negative slack, no register unclocked, nothing unconstrained
   * - ``make check-shift``
     - PASS
     - ``test_mode`` at 1 and ``scan_en`` free: every register clocked, hold +7.0 ps in the partition at FF
   * - ``make check-slvt``
     - PASS
     - 12.3% of the partition's cells, 10.6% of the top's own, 12.1% in all, against 25%
   * - ``make check-routed-floorplan``
     - FAIL, in the pending list
     - the top's utilization, 45.1% of its rows against 53%; every other item of both levels passes, the die at 66,983 um2 against 67,300
   * - ``make check-partition-power``
     - PASS
     - every partition copy and SRAM carries its power in the top's analysis
   * - ``make check-scan``
     - PASS
     - ``SCAN PASS 4 chains, 2390 shifts`` (partition), ``SCAN PASS 20 chains, 2390 shifts`` (top with its four partitions)
   * - ``make crossing-report``
     - PASS
     - 4 of 4 sessions; at the top 75.5 ps at SS (``clk_div2`` to ``clk_core``) and 40.3 ps at FF, 26,502 pairs; the partition alone from its pin the same, 5,561 pairs
   * - ``make sim-divider-netlist``
     - PASS
     - each of the five dividers: 56 ``clk_div4`` rises after release, none out of phase with the top, no runt, 0 phase-count errors, nine starts (170 s)
   * - ``make handoff``
     - FAIL at this commit; PASS at commit 3d42001 (below)
     - the top model's read-back at the receive ports, at every corner, as in run top-route-9; every other view and read-back passes

Clock report at SS in ``func`` (``make check-clocks``), as in run top-route-9::

   domain    at          count    min_ps    max_ps  limit_ps   skew_ps  limit_ps result
   clk_core  top           383     465.4     493.4     350.0      28.1      80.0 FAIL
   clk_core  partition   11164     555.3     592.7     595.0      37.5     100.0 pass
   clk_div2  top          1008     427.8     485.6     420.0      57.8      80.0 FAIL
   clk_div2  partition    6144     616.3     643.6     714.0      27.2     100.0 pass
   clk_div4  top           566     428.8     478.3     420.0      49.5      80.0 FAIL
   clk_div4  partition    1708     590.5     618.6     714.0      28.1     100.0 pass
   pins      spread          4     242.6     246.8     225.0       4.2      10.0 FAIL

Against release 1.0 the top's flops come 143, 134 and 171 ps earlier (637, 620 and 649 ps), and the partitions' 135, 126 and 101 ps earlier (727, 770 and 720 ps), so every partition register now meets its budget. The top's own registers and the partition pins stay in the pending list.

Hand-off views
==============

At commit 4de6446 ``make signoff`` wrote every view and passed every read-back except the top model's, at every corner (6, 4 and 4 items at SS, TT and FF), all on the receive ports as in run top-route-9::

   model_FF.rpt             FAIL model: 4 items at FF
   model_SS.rpt             FAIL model: 6 items at SS
   model_TT.rpt             FAIL model: 4 items at TT

The hand-off scripts then changed (run handoff-2): the top's timing model is written from both levels' netlists and parasitics. ``make handoff`` ran again at commit 3d42001 on this build, into an emptied hand-off folder, from 13:08 to 13:18 (six jobs). Make judges the views by date, and the first run's views were newer than the changed scripts, so a run into the full folder would have kept the old models. Every view and read-back passes, 14 of 14::

   model_FF.rpt             PASS model: read back at FF
   model_SS.rpt             PASS model: read back at SS
   model_TT.rpt             PASS model: read back at TT

The partition's views, the top's LEF, GDS, netlist, SPEF and SDC are byte for byte those of the first run, and the top's models those of run handoff-2, whose comparison tables they repeat exactly: the models agree with flat timing within 2.3 ps, and flat timing with 5% derates asks up to 54.5 ps more setup and 55.2 ps more hold at the sample inputs at SS, which the integration notes give as margin. ``make handoff-fault`` caught its four faults on these views.

The planted faults of the other project checks ran on this build after it, at commit 3d42001, whose check scripts are those of the release apart from the hand-off's: ``check-clocks-fault``, ``check-flat-fault``, ``check-shift-fault``, ``check-slvt-fault``, ``check-routed-floorplan-fault``, ``check-partition-power-fault``, ``check-scan-fault``, ``crossing-report-fault`` and ``sim-divider-netlist-fault`` each caught its faults.

Not done
========

The flow ran as committed, and no stage was run by hand; the release runs, the hand-off views at commit 3d42001 and the fault targets were started by hand on the finished build. No second release build was made from commit 3d42001, so its ``make signoff`` from a clean checkout was not run; it differs from commit 4de6446 only in the hand-off scripts, documents and records. The top databases' binary difference from run top-route-9's was not explained.
