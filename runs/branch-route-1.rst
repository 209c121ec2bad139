=========================
First partition to GDS
=========================

The partition ``pimc_branch`` with its scan chains stitched (the first chain order of run scan-1, before the lanes were split at the band's middle), taken through clock trees, hold repair at FF, global and detailed routing, fill, extraction and the GDS, then judged by ``signoff run signoff/pimc_branch.toml``. Four threads for the tree and global routing, six for detailed routing, under load from the top's runs.

.. image:: img/branch-route-1.png

The clock trees met the plan at the partition's own level. The replica, the divider flops and their muxes sit together, and the trees are balanced at their roots::

   clock       regs      min     mean      max     skew
   clk_core    2658    420.6    430.0    461.0     40.4
   clk_div2    1536    401.9    433.4    482.0     80.1
   clk_div4     427    432.7    448.2    484.1     51.3
   crossing clk_core-clk_div2 pairs 1277 worst 50.8
   crossing clk_core-clk_div4 pairs 2690 worst 60.5

Global routing had no overflow, and its repair took setup from -41 ps to +0.8 ps. Detailed routing ended with no marker after 1 h 24 min (64 iterations allowed). Two faults of the final stage were found on a trial database and fixed before this run: the filler list held only the LVT fillers, so fill stopped at the first RVT gap (DPL-0050), and the GDS merge was given the technology LEF alone, so every flipped cell landed a row off its site and the command's layout comparison found 112,532 cells out of place. A third one, buffers and their nets created under the same name, stopped the command's Verilog reader; the flow now names them apart and the final stage renames any such net.

.. list-table:: Sign-off (signoff 1.6d)
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass (coverage 100% of lines and branches, mutants 90% and 75%)
   * - placement, grid, routing, drc, lvs, power, ir
     - pass (17.6 mW, IR drop 0.25%, no DRC or router marker)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup +2.4 ps and functional hold +2.1 ps at worst, but shift hold -21 / -20 / -26 ps at SS / TT / FF on 36 / 93 / 177 endpoints
   * - clocks
     - fail: clock slew at TT up to 86.6 ps against 60 ps, 36 of 4,623 pins
   * - electrical
     - fail: five data pins at 0.3219 ns against 0.32 ns at SS
   * - verdict
     - SIGNOFF FAIL, 23 passed, 3 failed, the rest not applicable

The shift hold misses follow from the test bypasses. In shift the dividers' muxes pass the undivided clock around the divider flop, and the replica's mux passes it around the gate, so a coefficient register behind its clock gate gets ``scan_clk`` at 166 ps and an FIR operand register at 268 ps, where both stand within 50 ps in ``func``. Hold repair ran before routing, and the routed parasitics took these paths below zero. The clock slew misses are at leaves of 20 sinks within 50 um on BUFx8. Both, and the five slow data pins, are for a scripted ECO round on the routed database and smaller leaf clusters.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, sign-off
     - +2.4 ps
   * - hold, worst, sign-off
     - -25.6 ps (shift, FF)
   * - cells placed, cell area
     - 52,326, 7,175 um2
   * - utilization of the rows
     - 57.1% after global routing
   * - SLVT share of cells
     - 12.7%
   * - wire length
     - 252,285 um
   * - clock insertion at SS / TT / FF (``clk_div4``, the latest)
     - 438 / 323 / 258 ps

Three of the project's own checks were then run on the partition's final views alone::

   make check-shift CHECK_LEVELS=pimc_branch
   hold       -54.1     194  FAIL  u_regs.cfg_rdata[20]$_SDFFE_PP0P_/QN -> cfg_rdata[18]$_DFFE_PP_/SI (scan_clk)    SS
   hold       -42.6     355  FAIL  u_coef.tap[0].value[20]$_SDFFE_PP0P_/QN -> u_fir.multiplier[0].operand_tap[10]$_DFF_P_/D    FF
   make check-clocks CHECK_LEVELS=pimc_branch    (func, SS)
   clk_core  partition    2660      95.7     494.1     445.0     398.4     100.0 FAIL
   clk_div2  partition    1536     423.1     516.2     564.0      93.0     100.0 pass
   clk_div4  partition     427     451.5     493.1     564.0      41.6     100.0 pass
   crossing pairs: 5561, worst 57.0 ps (limit 100.0) pass
   scripts/check_floorplan.tcl on final.odb
   PASS floorplan: all passed

With ``scan_en`` and ``test_mode`` free the shift hold misses grow to 54 ps, as the plan expected of the sign-off mode's blind spot. The ``clk_core`` row counts the divider flops, which sit at the clock entry ahead of the trees (96 ps), and the divider's reference count registers, which the clock stage delays to the other registers' mean and which end 49 ps past the partition's 445 ps share of the budget.

Not run: the scan flush on the routed netlist, and the checks that need the top's final views.
