=========================================
Top of release 1.1, routed and signed off
=========================================

The top of the build of run branch-route-5 (``make signoff THREADS=8`` from a clean checkout, the ECO stage's script of commit 9db0ffc), on the partition's final views written one corner a session. Then the same top's ECO rounds again, from its routed database, with the ECO script of commit 8a1ef81 (second part below).

.. image:: img/top-route-9.png

First part: the build
=====================

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - global routing
     - setup +62.0 ps, hold +19.6 ps (flow's estimate), no overflow
   * - detailed routing
     - 0 violations
   * - functional hold round (FF)
     - 278 cells, 551 nets routed again, 0 violations; 58 clock nets lost their non-default rule
   * - shift hold round (FF)
     - 66 cells, 370 nets routed again, 0 violations; the repair reported hold it could not mend (RSZ-0064)
   * - design round (SS)
     - 15 cells, 0 violations
   * - last hold round (FF)
     - 4 cells, 0 violations
   * - final
     - 21,317 cells, 44.8% of the top's rows

The sign-off command on this top (the partition's sign-off of run branch-route-5 passing)::

   FAIL  slack        44 of 45 items passed, 63 s
   PASS  drc          3 of 3 items passed, 1730 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       7 of 17 items passed, 0 s
   SIGNOFF FAIL pimc_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt

   slack fail hold/shift/FF -0.017547 ns (at least 0), rx_in_valid_3 to u_branch_3/rx_in_valid; 13 of 5135 endpoints miss, by 0.07707 ns in all
   goals pass die_area_um2 66983 (at most 67300)

Every other check passed, the die-area goal among them (66,983 um2 against at most 67,300; release 1.0: 69,885). The record check compared with release 1.0's figures.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - release 1.0
     - this build
   * - die area
     - 69,885 um2
     - 66,983 um2
   * - setup WNS at SS (``func``)
     - +27.0 ps
     - +25.2 ps
   * - hold at FF, ``func``
     - +4.6 ps
     - +1.3 ps
   * - hold at FF, ``shift``
     - +4.3 ps
     - -17.5 ps (13 receive inputs)
   * - mean ``clk_core`` arrival at SS
     - 552 ps
     - 434.6 ps
   * - IR drop, worst rail
     - 1.37%
     - 1.36%
   * - power, workload at TT
     - 116.4 mW
     - 114.9 mW
   * - placed cells / cell area
     - 18,305 / 2,500.4 um2
     - 16,016 / 2,161.2 um2
   * - wire length
     - 148,346 um
     - 129,285 um
   * - DRC, LVS
     - clean
     - clean

The shift miss
--------------

All 13 failing endpoints are receive inputs at the partition pins (``rx_in_valid_0`` to ``_3`` by 13.6 to 17.5 ps, nine data bits by up to 2.8 ps), at FF in ``shift``; at TT they pass by 2.1 ps and more, and in ``func`` by far more. In test mode the constraints let the tester change each input at the top's mean ``scan_clk`` arrival (its reference register at 178.3 ps in the failing path), while the partition pins get ``scan_clk`` at 131 to 135 ps, and the partition's view asks for 62 ps of hold at ``rx_in_valid``. In the functional mode the same inputs are launched against the top's ``clk_div4``, whose mean arrival at FF is 253.6 ps against ``scan_clk``'s 193.3 ps in shift; the partition's receive allowance was derived for the functional mode only. The nets from the port buffers to the partition pins were marked do-not-touch at placement, so no hold round could put a cell on them (RSZ-0064 in the shift round).

Second part: the ECO rounds with those nets free
================================================

The hold rounds now free the nets from the receive inputs' port buffers to the partition pins (FLW-0069, 132 nets); the buffers stay fixed, and hold cells can stand in their row. The routed database of the first part and every stage before the ECO rounds were reused unchanged (the stages' input hashes were equal); the ECO rounds, the final stage and the sign-off ran again.

.. list-table::
   :header-rows: 1

   * - Round
     - first part
     - second part
   * - functional hold (FF)
     - 278 cells, 551 nets
     - 278 cells, 551 nets (132 port-buffer nets freed, none taken)
   * - shift hold (FF)
     - 66 cells, 370 nets, RSZ-0064
     - 185 cells, 608 nets, no hold violation left; routed with 0 violations
   * - design (SS) and last hold (FF)
     - 15 and 4 cells
     - 15 and 4 cells
   * - final
     - 21,317 cells, 44.8% of the rows
     - 21,436 cells, 45.1% of the rows

Sign-off, hold by mode and corner (the first part's in brackets)::

   hold_slack_func_SS   +28.7 ps   hold_slack_shift_SS  +10.6 ps  (+10.8)
   hold_slack_func_TT   +17.1 ps   hold_slack_shift_TT  +11.6 ps  (+2.1)
   hold_slack_func_FF    +1.2 ps   hold_slack_shift_FF   +0.7 ps  (-17.5)
   setup_slack_func_SS  +25.5 ps

   PASS  slack        45 of 45 items passed, 58 s

The worst hold is now the port ``env_2[8]`` into ``env_reg[32]`` in shift (+0.7 ps), and in ``func`` an SRAM write-data pin (+1.2 ps); the ECO rounds repaired to a 10 ps margin with the flow's own extraction, which reads these paths about 9 ps better than the sign-off's. ``make check-flat`` on the second part's netlists passes in both modes at SS and FF, the receive inputs now with +10.4 to +10.8 ps of hold at FF in shift (the first part's failed there by up to 20.8 ps, 28 endpoints). A run with ``--record`` and ``--only placement,size,design,routing,parasitics,electrical,slack,corners,clocks,power,exceptions,constrained,sdc`` on the second part's build wrote the top's figures to the project's record::

   figures: synth_cells=13109 die_area_um2=66983 core_area_um2=65797 cell_area_um2=2173.3 wire_length_um=1.3071e+05 power_mw=114.9
            period_ns=0.8889 setup_slack_ns=0.025454 hold_slack_ns=0.000716 timed_endpoints=10641 exceptions=19
            excepted_endpoints=1954 max_delays_ns=14.444 multicycles=7

The sign-off command on the second part, beside that record run, with the partition's sign-off of run branch-route-5::

   PASS  slack        45 of 45 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 548 s
   PASS  mutants      2 of 2 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 40 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pimc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels of release 1.1's design are signed off in these closure runs. Under the release bars (``signoff run --release``, nothing may be open) on the same closure builds, both levels passed as well: ``SIGNOFF PASS pimc_branch: 29 passed`` and ``SIGNOFF PASS pimc_top: 31 passed``. These are closure runs, not release 1.1: the release is ``make signoff`` from a clean checkout of one commit. ``make check-routed-floorplan`` on the second part fails only on the top's utilization (45.1% of its rows against 53%, in the pending list); its die (66,983 um2, goal at most 67,300), keep-out, stack, spine, port-buffer row, pins, macros and routing layers pass, and every partition item passes.

The project's checks
====================

Each ran on the second part's final views (``make`` target, one after another, four threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make check-flat``
     - PASS
     - both modes at SS and FF; in ``shift`` at FF hold +0.9 ps (``env_2[8]``), the receive inputs +10.4 to +10.8 ps; no register unclocked, nothing unconstrained, the 20 chain heads that ``scan_in`` reaches deselected
   * - ``make check-shift``
     - PASS
     - ``test_mode`` at 1 and ``scan_en`` free: hold +0.9 ps at FF and +10.1 ps at SS at the top, +7.0 ps and +25.6 ps in the partition
   * - ``make check-routed-floorplan``
     - FAIL, in the pending list
     - the top's utilization, 45.1% of its rows against 53%; every other item of both levels passes
   * - ``make check-clocks``
     - FAIL, in the pending list
     - the top's own insertion and the partition pins' 225 ps (below); every skew and the crossing skew pass
   * - ``make crossing-report``
     - PASS
     - 4 of 4 sessions; at the top 62.6 ps at SS and 39.0 ps at FF (``clk_core`` to ``clk_div2``), -75.5 ps the other way at SS, 26,502 pairs
   * - ``make check-slvt``
     - PASS
     - 12.3% of the partition's cells, 10.6% of the top's own, 12.1% in all, against 25%
   * - ``make check-scan``
     - PASS
     - ``SCAN PASS 4 chains, 2390 shifts`` (partition), ``SCAN PASS 20 chains, 2390 shifts`` (top with its four partitions)
   * - ``make check-partition-power``
     - PASS
     - every partition copy and SRAM carries its power in the top's analysis
   * - ``make sim-divider-netlist``
     - PASS
     - each of the five dividers: 56 ``clk_div4`` rises after release, none out of phase with the top, no runt

``make handoff`` wrote every view and passed the abstract, layout, constraint and flat read-backs, but its model read-back failed at every corner (6, 4 and 4 items at SS, TT and FF), all on the receive ports: against flat timing of both netlists, the top's model asks up to 26.6 ps less setup and up to 20.7 ps less hold at the ``rx_in`` ports at SS (7 to 9 ps less setup at FF), and its ``rx_out`` delays lie 5 to 10 ps short, without derates::

   port             check      bits     model     flat    diff     model     flat    diff  result
   rx_in_1          setup        32      83.5     96.5   -26.6      83.5    150.7 (-75.9)  FAIL
   rx_in_1          hold         32     170.5    175.1   +20.7     170.5    219.2 (-54.6)  FAIL
   rx_out_3         delay_max    32     737.5    746.6    -9.5     774.3    784.0   -10.0  FAIL

In release 1.0 these ports ended on the top's own registers and the model matched flat timing; now each passes into a partition, so the model carries the partition's own view inside it. The cause of the difference was not found in this session; the row stands in the pending list.

Clocks
======

``make check-clocks`` on the second part's routed netlists (both levels, both modes, SS and FF), ``func`` at SS::

   domain    at          count    min_ps    max_ps  limit_ps   skew_ps  limit_ps result
   clk_core  top           383     465.4     493.4     350.0      28.1      80.0 FAIL
   clk_core  partition   11164     555.3     592.7     595.0      37.5     100.0 pass
   clk_div2  top          1008     427.8     485.6     420.0      57.8      80.0 FAIL
   clk_div2  partition    6144     616.3     643.6     714.0      27.2     100.0 pass
   clk_div4  top           566     428.8     478.3     420.0      49.5      80.0 FAIL
   clk_div4  partition    1708     590.5     618.6     714.0      28.1     100.0 pass
   pins      spread          4     242.6     246.8     225.0       4.2      10.0 FAIL
   crossing pairs: 26502 ... worst -75.5 ps (limit 100.0) pass

Every other report (the top at FF and in shift, the partition alone in every mode and corner) passes. Every partition register now meets its insertion budget (release 1.0: 727, 770 and 720 ps), the four partition pins lie within 4.2 ps of each other, and every skew and the crossing skew pass. The top's own registers still miss 350 and 420 ps by 58 to 143 ps, and the pins come 18 to 22 ps after their 225 ps; both stay in the pending list.
