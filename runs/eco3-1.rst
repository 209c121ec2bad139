=========================================================================
ECO 3 on release 1.2's partition: close sync edges and test-mode capture
=========================================================================

``make eco3-layout``, ``eco3-final``, ``eco3-abstract`` and ``eco3-top`` at 8 threads on a build folder in which make had rebuilt release 1.2 (release 1.1's flow and ECO 1) from the committed sources, then ``signoff run --record`` on both ECO 3 configurations (``make signoff-eco3-branch``, ``make signoff-eco3-top``), the project's checks on ECO 3's views (``make eco3-checks``) and their planted faults (``make eco3-check-faults``). The ECO is the plan's section ECO 3: sync edges close together and test-mode capture.

.. image:: img/eco3-branch.png

The picture (``eco/picture.py --margin 3 --scale 5`` on the ECO's final DEF) shows the partition with its 11 new cells in red, each framed in yellow: ``captured``, its gates and ``basis_load`` in the middle of the block beside the basis generator's output registers, and ``result_valid``, ``result_clip`` and their gates toward the east edge beside the canceller's result register.

The two faults and their mends
==============================

Close ``sync`` edges. The basis generator's five stages run on every core edge, and release 1.2 loaded its output register on the counted edge into phase 3. The phase count restarts its reference on every alignment, so two ``sync`` edges two core cycles apart hold phase 2 for five core cycles, and then more than five core edges pass between the capture of history sample n+1 and the output register's load: the register took the terms of sample n+1 in place of n, and TAPS consecutive ``rx_out`` samples of every branch came out wrong two periods later. ECO 3 loads the output register on the core edge after each capture edge (``captured``, then ``basis_load = captured && !load``), when stage 4 holds the terms of the sample captured a period before however long a phase is held. The canceller's result keeps the counted edge into phase 3.

Test-mode capture. ``rx_valid`` and ``err_valid``, and ``rx_clip`` and ``err_clip``, are ``clk_div4`` registers without a phase enable, while the data passes the result register, which loads once a period. In test mode ``clk_div4`` is ``scan_clk``, so the valid bit reached the launch register one period ahead of its sample. ECO 3 adds ``result_valid`` and ``result_clip``, loaded with the result, between ``rx_valid`` and ``err_valid`` and between ``rx_clip`` and ``err_clip``.

The ECO's bench adds two tests that fail on release 1.2's RTL and pass on the patched RTL at TAPS 3, 4 and 5: ``sync_close`` (28 listed and 40 random sequences of close ``sync`` edges, each stream compared with the same stream without them) and ``capture_stream`` (test-mode capture with ``rx_in`` and ``rx_in_valid`` changed on every ``scan_clk`` edge, ``rx_out`` and ``rx_out_valid`` compared with the sample taken three marks before).

The change
==========

``eco/eco3.tcl`` started from release 1.2's routed partition before fill (ECO 1's ``7_eco.odb``). From its log::

   [INFO FLW-0312] ECO 3: late load term on 17 nets from 2 roots
   [INFO FLW-0317] ECO 3: 202 gates move to basis_load, 155 pins on basis_load and 43 on basis_load_n
   [INFO FLW-0329] ECO 3: 7 branches of the term's tree and 9 shared pins move

Its change report::

   11 cells added, 202 gates moved to basis_load, 29 nets routed again

   eco3_phase1_step                         NOR2xp33_ASAP7_75t_R    107.082   35.640
   eco3_capture                             AND2x2_ASAP7_75t_R      107.028   35.100
   captured$_DFF_P_                         SDFHx1_ASAP7_75t_L      104.544   30.780
   eco3_captured                            INVx1_ASAP7_75t_R       103.032   30.510
   eco3_basis_load                          AND2x2_ASAP7_75t_R      104.760   26.730
   eco3_basis_load_n                        NAND2x2_ASAP7_75t_R     100.170   31.320
   eco3_valid_mux                           AO22x1_ASAP7_75t_R      202.716   42.120
   eco3_valid_reset                         NOR2xp33_ASAP7_75t_R    186.732   25.920
   u_cancel.result_valid$_SDFFE_PP0P_       SDFHx1_ASAP7_75t_L      193.698   33.480
   eco3_clip_mux                            AOI22xp5_ASAP7_75t_R    202.770   42.390
   u_cancel.result_clip$_DFFE_PP_           SDFHx1_ASAP7_75t_L      196.452   39.150

The 202 gates between the term and the output registers' D pins each serve one register, so they need no copy: the script moved only the term's pins, and checked that each of the 198 pins reads ``basis_load`` with its old polarity. The detailed router, run on the 29 nets, went from 325 violations after its first iteration to 0 after its fourth, with no antenna violation. The LEF abstract is byte for byte release 1.2's.

The sign-off's frozen comparison against release 1.2's final partition: 11 cells added (goal at most 11), none removed, resized or moved, 42 nets rerouted; placement, ports, pins, pin order and outline kept. A comparison of the routing of the two final DEFs, net by net, finds 43 nets changed or new: the script's 29 (11 new and 18 that gained or lost a pin) and 14 that the detailed router moved beside the new cells to clear its violations (among them ``net3731``, ``net5437`` and ``u_fir.component[1].tree[22]``). Which net the sign-off's count of 42 leaves out was not traced.

What failed on the way
======================

The first sign-off run of the partition failed ``electrical``: ``eco3_basis_load_n``, then a ``NAND2xp5``, stood at the middle of its connections, 53 um from the three buffers of the term's tree that it drives, whose inputs slewed at 0.328 ns against the 0.32 ns limit at SS in both modes. The script now makes it a ``NAND2x2``; the next run passed ``electrical`` with setup and hold unchanged. It also failed ``record``, since the project's record had no row for the new configuration; the runs below were made with ``--record``.

Timing before and after
=======================

Sign-off slack of the partition, release 1.2 (run eco1-1, rebuilt byte for byte by run release-1.2) against ECO 3, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, SS
     - +12.4
     - +12.4
     - +24.6
     - +24.7
   * - ``func``, FF
     - +338.0
     - +337.7
     - +7.8
     - +7.7, ``rx_in_clip_q`` to ``u_cancel.rx_clip``
   * - ``shift``, SS
     - +5,177.6
     - +5,177.1
     - +25.6
     - +26.9
   * - ``shift``, FF
     - +5,460.7
     - +5,460.9
     - +7.0
     - +6.8, ``u_cancel.rx_clip`` to ``u_cancel.result_clip`` (scan in)

The worst setup path is release 1.2's, in the FIR's multiplier. The new register ``result_clip`` sets the worst hold in ``shift`` at FF, +6.8 ps on its scan input from ``u_cancel.rx_clip``, 0.2 ps under release 1.2's +7.0 ps and above zero; ECO 1's clip-flag hop at FF in ``func`` lost 0.1 ps to the wires beside it. No hold or setup repair ran.

Scan chains
===========

Each new register went into the chain of the register beside it, just ahead of it (``reports/scan_chains.rpt``, traced from the routed database):

.. list-table::
   :header-rows: 1

   * - Chain
     - Length before
     - Length after
     - New registers
   * - 0
     - 1191
     - 1193
     - ``u_cancel.result_valid``, ``u_cancel.result_clip`` (ahead of ``u_cancel.result[0][0]``)
   * - 1
     - 1191
     - 1192
     - ``captured`` (ahead of ``u_basis.term_valid``)
   * - 2, 3
     - 1192
     - 1192
     -

Sign-off of the partition
=========================

::

   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        30 of 30 items passed, 135 s
   PASS  equiv        5 of 5 items passed, 121 s
   PASS  frozen       5 of 5 items passed, 162 s
   PASS  bench        15 of 15 items passed, 327 s
   PASS  rtl          5 of 5 items passed, 643 s
   PASS  gatesim      24 of 24 items passed, 667 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 161 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimc_branch_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

``equiv`` proved 4,769 of 4,769 registers' next states and 66 of 66 outputs equal to a synthesis of the patched RTL (three registers more than ECO 1), and ``rtl`` 5,057 of 5,057 against the patched RTL, both with ``scan_en`` and ``test_mode`` at 0. Coverage stayed at 100% of lines (456) and branches (172). Power at the workload is 18.06 mW, 0.02 mW above release 1.2's 18.04 mW. The faults::

   eco3_basis_free_run: caught by bench:run/test=reset_core,next=sync_close: BENCH FAIL random period 34 branch 0: rx_out expected 1b0bb834 valid 1, seen 22b9a2b5 valid 1
   eco3_valid_early: caught by bench:run/test=reset_ahb,next=capture_stream: BENCH FAIL test mode, branch 1, mark 8: rx_out d34f24e1 valid 1, rx_in three marks before d34f24e1 valid 0
   eco3_clip_flag_early: caught by bench:run/test=capture,next=clip
   branch_sample_phase: caught by bench:run/test=reset_both
   branch_phase_align: caught by bench:run/test=sync

Mutants: 27 of 30 caught (90%), control 18 of 20 (90%), as in release 1.2. The survivors are weaknesses of the bench, listed here and not mended in this ECO:

- ``pimc_branch_regs.sv`` line 74: ``cfg_sel && !cfg_write`` inverted as the condition of ``if (cfg_addr == BCTRL)``, in the logic of ``u_regs.cfg_rdata``.
- ``pimc_branch_regs.sv`` line 73: ``u_regs.cfg_sel`` inverted in ``cfg_sel && !cfg_write``, in the same logic.
- ``pimc_clock_gate.sv`` line 8: ``u_coef.tap[0].u_gate.clk`` inverted at pin ``CLK`` of its gate cell.
- ``pimc_nlms.sv`` line 94 (control): the value after ``for (int i = 0; i < TAPS + 2; i++)`` inverted, in the logic of ``u_nlms.sample_power``.
- ``pimc_cancel.sv`` line 107 (control): ``u_cancel.low_step`` stuck at 1 as the condition of ``if (low_step)``, in the logic of ``u_cancel.component[1].diff_low_q``.

Why each survives was not analysed in this run.

The top with ECO 3's partitions
===============================

``make eco3-top`` read release 1.2's top database (release 1.1's, which ECO 1 did not change) and wrote its layout again with ECO 3's partition layout; the partition's LEF is release 1.2's byte for byte, so nothing in the top moved. ``signoff run signoff/pimc_top_eco3.toml --record``::

   PASS  slack        45 of 45 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  frozen       7 of 7 items passed, 77 s
   PASS  bench        17 of 17 items passed, 118 s
   PASS  gatesim      24 of 24 items passed, 362 s
   PASS  rtl          6 of 6 items passed, 488 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1442 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 71 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pimc_top_eco3: 31 passed; not applicable: antenna, rebuilt, record

The frozen comparison with ECO 1's top found no change in the netlist, placement, clock tree, ports, pins, pin order or outline, and no cell added, removed, resized or moved and no net rerouted. ``equiv`` proved 2,095 registers, 167 outputs and 1,040 macro inputs equal to the top's synthesis. Setup and hold are release 1.2's: +25.5 ps at SS in ``func`` (``u_history_3.env_base[0]`` to ``env_out[11]``) and +0.7 ps at FF in ``shift`` (port ``env_2[8]`` to ``env_reg[32]``), +1.2 ps at FF in ``func``. Power at the workload is 115.01 mW (release 1.2: 114.94 mW), IR drop 1.36%.

Mutants: 28 of 30 (93%) and control 16 of 20 (80%; release 1.2: 90% and 85%). The survivors:

- ``pimc_fir.sv`` line 37: ``line[d] <= line[d-1]`` stuck at 1, in ``u_branch_3.u_fir.line``.
- ``pimc_history.sv`` line 117: ``u_history_3.read_edge`` stuck at 0 as the condition of the ``reach`` update.
- ``pimc_cfg.sv`` line 158 (control): ``phase == 2'd0 && step`` inverted, in the logic of ``u_cfg.cfg_wdata``.
- ``pimc_cancel.sv`` line 166 (control): ``u_branch_1.u_cancel.load`` inverted as the condition of ``result_valid <= rx_valid``, one of ECO 3's new lines.
- ``pimc_branch.sv`` line 175 (control): ``u_branch_1.capture`` inverted as the condition of the ``cfg_addr_q`` load.
- ``pimc_history.sv`` line 283 (control): ``u_history_2.read_edge`` stuck at 1, in ``u_history_2.fraction_window``.

The survivor on ``result_valid``'s load is on one of ECO 3's own lines. It passed all 17 of the top's runs, ``capture_stream`` among them (``BENCH PASS``, 120 marks checked). By reasoning only: in functional mode ``rx_valid`` changes on ``clk_div4`` edges alone, and at least two core edges that are not load edges follow each of them within the period, so a ``result_valid`` that copies ``rx_valid`` on every edge but the load edge holds the same sample's valid at each ``clk_div4`` edge, where ``err_valid`` reads it. If that holds, no functional-mode test at the ports can catch the mutant; for test mode no reasoning was done beyond the passing ``capture_stream`` run. Neither a proof nor a simulation beyond the sign-off's own runs has checked it, so it stays a listed weakness with no better test written in this ECO.

The project's checks
====================

``make eco3-checks-views`` and ``make check-partition-power`` with ECO 3's views ran every project check on ECO 3's partition in release 1.1's top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make check-clocks``
     - FAIL, in the pending list
     - the top's own flops at 493.4, 485.6 and 478.3 ps and the partition pins at 242.6 to 246.8 ps at SS, as in release 1.2; the partition's registers at 592.7, 643.6 and 618.7 ps pass (release 1.2: 618.6 ps at ``clk_div4``)
   * - ``make check-routed-floorplan``
     - FAIL, in the pending list
     - the top's utilization at 45.1%; the partition at 57.2% passes
   * - ``make check-flat``, ``make check-shift``
     - PASS
     - both modes, SS and FF, both levels
   * - ``make check-slvt``
     - PASS
     - 12.2% of the partition's cells, 10.6% of the top's, 12.1% in all
   * - ``make check-scan``
     - PASS
     - ``SCAN PASS 4 chains, 2394 shifts`` and ``SCAN PASS 20 chains, 2394 shifts``
   * - ``make crossing-report``
     - PASS
     - 75.6 ps at SS and 40.3 ps at FF, 26,578 pairs from the top's port
   * - ``make sim-divider-netlist``
     - PASS
     -
   * - ``make sim-xprop``
     - PASS
     - the top's final netlist with ECO 3's final partition netlist: 464 core cycles checked, no control output unknown (the data outputs ``rx_out`` and ``hrdata`` carried unknown bits in 16 and 466 cycles, which the check counts but does not judge)
   * - ``make handoff``
     - PASS
     - 14 of 14 read-backs; the margins to add at the sample inputs for 5% on-chip variation are release 1.2's (54.7 and 55.3 ps at SS)
   * - ``make check-partition-power``
     - PASS
     - every partition copy and SRAM carries its power

``make handoff`` was also run on release 1.2's views in the same build folder, and the top's Liberty models were compared number by number: only the receive ports' arcs differ (``rx_in_<b>`` checks up to 6.3 ps, ``rx_out_<b>`` delays up to 5.9 ps at SS), and the area by 7.2 um2. The partition's own Liberty views differ in the same arcs and by 1.6 ps or less elsewhere. ``result_valid`` and ``result_clip`` hang on ``clock_leaf_net_5635`` beside ``u_cancel.result[0][0]``, which also clocks receive registers (``rx_port``, ``rx_in_q``, ``rx_launch`` and ``rx_out[0]`` bits), and the two loads slow that leaf.

The four-state simulation on routed netlists was tried first on release 1.2's final netlists, where it passes, and its fault (the partitions cut from the reset) was seen to fail there with ``control output unknown: ... rx_out_valid xxxx``.

``make eco3-check-faults`` then planted each check's faults on ECO 3's views, and every one was caught (22 faults), among them::

   fault caught: u_phase.phase[0]$_DFF_P_/CLK late on its clock pin
   fault caught: scan_en held at 1
   fault caught: 76966 RVT cells of the partition swapped to SLVT
   fault caught: u_history_2.u_sram_iq1.u_cell without current on VDD
   broken chain: detected in 124 s
   fault caught: truncated parasitics
   branch_sync_cut: detected in every start
   reset cut from the partitions: detected
   fault caught: top model without sample-port arcs
