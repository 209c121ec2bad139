=================================================
Top with a shorter clock entry and a setup round
=================================================

The top rebuilt from synthesis on the views of run branch-route-3, with three changes against run top-route-5. The partitions' spine root buffer stands beside the clock select, so that the select drives only the clock-generation group and the buffer drives the wire to the stack. One port buffer stands at the entry instead of two. The routed design round swaps cells on each failing path to a lower threshold voltage, one at a time, hold cells and regular-threshold cells first, and it repairs slew and load with a margin of 20%. Eight threads; synthesis to global routing took 9 minutes, detailed routing 19 and each ECO round 12 to 17.

.. image:: img/top-route-6.png

Before this run, the design round's swaps were tried on the routed database of run top-route-5 (not recorded). Six swaps took the carry-chain path in ``u_history_2`` from -93 ps to +18.5 ps at sign-off and left hold at FF unchanged, since the two hold cells on it had 43 and 51 ps of hold slack left once the wires were routed.

Sign-off of a first pass through the design round, with the 10% margin of run top-route-5, had one data pin over its slew limit::

   fail slew/func/SS: 1 pins over; worst place1967/Y 0.3252 ns (at most 0.32)

That BUFx2 broadcasts ``cfg_addr[1]`` to the four partitions over 190 um. At 20% the repair stopped on a net that a do-not-touch hold cell loads (RSZ-3006), so the top's hold cells now stay free during the repair and any resized one is set back afterwards. A first version of that took the hold cells' masters before the setup swaps and undid the one swap; the masters are now taken after them. The design round and the stages after it ran by hand with the flow's stage script and the scripts of commit 89438df, since the configuration changed after the earlier stages had run; no stage before the design round reads the changed settings.

The recorded sign-off run::

   slack setup/func/SS 0.034948 ns, u_history_2.env_base[0]$_DFFE_PN_/QN to u_history_2.env_out[11]$_DFF_P_/D
   slack hold/shift/FF 0.007354 ns, rx_launch[95]$_DFFE_PP_/QN to u_branch_2/rx_in[31]
   clocks slew/func/TT 48.07 ps (at most 60), u_clock.u_divider.u_count.step$_DFF_P_/CLK; 0 of 2623 pins over
   ir drop/VSS 1.3654 % (at most 1.5), 9.56 mV at u_branch_3
   mutants 86.667 % (at least 85), 26 of 30 caught; control 85 % (at least 70)
   fail die_area_um2: 69885 (at most 67300) [open]
   SIGNOFF OPEN pimc_top (not signed off): 29 passed; open: goals

Setup, hold, data slew and clock slew pass, and only the die-area goal stays open. The project's checks on these views: SLVT (8.9% of the top's cells, 14.3% in all), shift (hold +4.3 ps at FF, +11.9 ps at SS, both levels), flat timing in both modes (setup +7.9 ps, hold +4.3 ps, no unconstrained endpoint), the scan flush of all 20 chains, the crossing skew report and the divider simulation on the final netlists pass. The floorplan check misses the top's die area and utilization as before.

The clock entry is the third attempt at the insertion budgets. The group's flops now see their clock 122 ps after the port (139 ps in run top-route-5), and the latest flop of every domain moved 1 to 20 ps earlier, which is far from the 350 and 420 ps budgets at the top. The partitions' ``clk_div4`` flops now meet their 714 ps budget. With the spine's root beside the select, its south pair buffer is 13 um from it and the north pair buffer 97 um, so branches 0 and 1 get their clock about 40 ps after branches 2 and 3. The partitions' ``clk_div2`` flops then spread over 131 ps against 100 ps. The top's ``clk_div4`` flops in the east strip spread over 88 ps against 80 ps. Both are new misses of the clock check. Sign-off's clock checks pass, and the crossing skew stays at 68.3 ps at SS.

The two deliverables on these views. The crossing skew report (``make crossing-report``), the worst pair of each clock pair from the top's port at SS::

   launch   capture   pairs   skew_ps  limit_ps result
   clk_core clk_div2   3776      57.5     100.0 pass
   clk_core clk_div4   4449      64.9     100.0 pass
   clk_div2 clk_core   1296     -67.6     100.0 pass
   clk_div2 clk_div4   3188     -66.9     100.0 pass
   clk_div4 clk_core   6613     -56.1     100.0 pass
   clk_div4 clk_div2   7452      68.3     100.0 pass
   26774 pairs in all, each in pimc_top.SS.pairs.tsv
   PASS crossing skew: every clock pair within 100 ps

At FF the worst pair is 38.7 ps, and the partition alone from its pin (5,561 pairs) gives 68.3 ps at SS and 38.7 ps at FF. The divider simulation on the final netlists (``make sim-divider-netlist``), the top with four copies of the partition's netlist and the SRAM model at zero delay::

   divider u_clock: 56 clk_div4 rises after release, 0 core cycles out of phase with the top, 0 phase count errors, 0 runts, pass
   divider u_branch_0: 56 clk_div4 rises after release, 0 core cycles out of phase with the top, 0 phase count errors, 0 runts, pass
   (the same for u_branch_1 to u_branch_3)
   starts ones 1 2 3 4 5 6 7 8: pass pass pass pass pass pass pass pass pass (172 s)
   DIVIDER NETLIST PASS: all five dividers in phase after reset and sync, no runt, phase counts agree

The hand-off views (``make handoff``) of both levels from these databases read back in OpenROAD, KLayout and OpenSTA, except one item of the top's timing model::

   pimc_top.gds.rpt         PASS gds: pimc_top layout matches its abstract
   pimc_top.lef.rpt         PASS lef: pimc_top abstract matches its die, ports and netlist
   pimc_top.func.sdc.rpt    PASS sdc: pimc_top.func.sdc reads alone
   netlist_SS.rpt           PASS netlist: read back at SS
   rx_out_0         delay_min    32     639.1     609.0      +33.1  FAIL
   FAIL output shortest delay, stated by the model's one (late) clock-to-output delay: 264 figures, 264 beyond 5 ps or missing
   model_SS.rpt             FAIL model: 1 items at SS

The sample inputs' setup and hold agree with the netlist to 0.1 ps and the outputs' longest delay within 4.1 ps at every corner; the outputs' shortest delay is 33.2, 22.0 and 16.2 ps later in the model at SS, TT and FF, which stands in the pending list.

Clock report at SS (``make check-clocks``), latest flop of each domain:

.. list-table::
   :header-rows: 1

   * - Domain
     - Budget
     - top-route-5
     - top-route-6
   * - ``clk_core``, top
     - 350 ps
     - 637.3 ps
     - 626.0 ps
   * - ``clk_div2``, top
     - 420 ps
     - 629.3 ps
     - 609.8 ps
   * - ``clk_div4``, top
     - 420 ps
     - 639.5 ps (skew 62.9)
     - 638.6 ps (skew 88.0 against 80)
   * - ``clk_core``, partitions
     - 595 ps
     - 734.7 ps
     - 718.7 ps
   * - ``clk_div2``, partitions
     - 714 ps
     - 776.9 ps (skew 101.9)
     - 760.9 ps (skew 131.1 against 100)
   * - ``clk_div4``, partitions
     - 714 ps
     - 726.9 ps
     - 710.8 ps
   * - group flops, top / partitions
     -
     - 139.7 / 292 to 304 ps
     - 122.9 / 247 to 288 ps

Sign-off against run top-route-5:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-6
   * - setup WNS at SS
     - -93 ps, 1 endpoint
     - +34.9 ps
   * - hold, worst
     - +7.7 ps
     - +7.4 ps
   * - data pins over the slew limit
     - 0
     - 0
   * - clock slew at TT, worst
     - 77.1 ps (7 group pins)
     - 48.1 ps
   * - IR drop, worst rail
     - 1.37%
     - 1.37%
   * - power
     - 116.4 mW
     - 116.4 mW
   * - verdict
     - SIGNOFF OPEN (slack, clocks, goals)
     - SIGNOFF OPEN (goals)

Not done in this run: the spine's north and south branches were not balanced after the root moved, and the hand-off views' sample-port model misses its margin on the shortest ``rx_out`` delay (see the pending list).
