=================================================
ECO 2, measurement: where release 1.2's power goes
=================================================

The start of ECO 2's record. Release 1.2's databases were rebuilt by make from a clean build folder (stage hashes at 8 threads), and the sign-off command's own power analysis was run on release 1.2's final netlists, extracted parasitics and workload at TT: ``signoff run signoff/pimc_branch_eco1.toml --only power`` and the same for ``pimc_top_eco1``. Each run's power folder (its script, the workload's activity, ``instances.tsv`` and ``clocks.log``) was then broken down by ``make eco2-breakdown`` (``eco/power_split.tcl`` and ``eco/power_breakdown.py``).

The breakdown reads the sign-off's own per-instance table and its grouping of registers and clock cells. Two figures are computed again with the sign-off's inputs: the registers' clock-pin power, with every other register pin held still (``power_split.tcl``), and the cells at the level's ports and the drivers of the partitions' input pins, found from the netlist. The switching power of a net is booked on its driver, so the long nets appear under the cells that drive them. Both runs give the sign-off's totals: 18.04 mW for the partition and 42.78 mW for the top on its own, of which 18.0 mW is the twelve SRAMs' ``power.macro_mw`` (1.5 mW each, from the top's locked limits) and 24.78 mW is in the top's instance table.

The partition
=============

``build/eco2/breakdown/pimc_branch_eco1_power.rpt``, mW::

   power by group, 111061 instances, 18.040 mW

   group                                          cells  internal switching  leakage    total
   combinational logic                            38152     3.312     2.695   0.0710    6.079
   registers, clock pin                            4759     3.918     0.000   0.0000    3.918
   clock buffers and clock nets                     375     1.520     1.627   0.0014    3.148
   buffers and inverters, data                     6012     0.401     2.289   0.0047    2.694
   registers, data and outputs                     4759     1.496     0.553   0.0124    2.062
   hold cells                                      1387     0.030     0.037   0.0000    0.067
   clock generation (dividers, muxes, root)          15     0.037     0.018   0.0000    0.055
   cells at the level's ports                       194     0.003     0.008   0.0001    0.011
   clock gates                                        9     0.003     0.003   0.0000    0.006
   fill, decap and tap cells                      60158     0.000     0.000   0.0000    0.000

   leakage by threshold voltage, mW
   SL     13452   0.0688
   L      20645   0.0173
   R      76964   0.0037

   power by top-level instance or module, mW
   (top level)                                    12.457
   u_fir                                           3.121
   u_basis                                         1.101
   u_nlms                                          0.862
   u_cancel                                        0.327

(The "top level" row holds the cells that synthesis named without a module and the flow's own cells: the clock tree, repair buffers and hold cells.)

- The registers' clock pins (3.92 mW, 4,759 ``SDFHx1`` on LVT) and the clock network (3.15 mW: 282 leaf buffers ``BUFx12`` take 2.44 mW of it) are 39% of the partition. With the clock-generation group and the gates, everything that switches at the clock's rate is 7.13 mW.
- Only 9 clock gates stand in the partition (the tap registers of ``u_coef``), and they gate 0.006 mW of their own. The enable registers of the NLMS stores and counters sit on free-running leaves beside registers without enable.
- Leakage at TT is 0.09 mW in all, 0.5% of the partition, so a swap of threshold voltage saves mainly the internal power of the swapped cells and the smaller input capacitance that their drivers switch, not leakage.
- The ports' cells and the receive path are small (0.011 mW).

The top
=======

``build/eco2/breakdown/pimc_top_eco1_power.rpt``, mW::

   power by group, 44991 instances, 24.784 mW

   group                                          cells  internal switching  leakage    total
   macro fakeram7_256x32                             12    18.280     0.057   1.5468   19.884
   clock buffers and clock nets                     416     1.006     0.805   0.0018    1.813
   registers, clock pin                            2088     1.209     0.000   0.0000    1.209
   combinational logic                             8970     0.291     0.343   0.0193    0.653
   buffers and inverters, data                     2103     0.082     0.488   0.0014    0.571
   registers, data and outputs                     2088     0.363     0.087   0.0055    0.455
   hold cells                                      1589     0.036     0.046   0.0000    0.082
   cells at the level's ports                       565     0.013     0.040   0.0003    0.054
   clock generation (dividers, muxes, root)          17     0.025     0.010   0.0000    0.035
   drivers of the history bits into the partitions     180     0.002     0.016   0.0000    0.018
   drivers of the partitions' other inputs          207     0.002     0.006   0.0001    0.008
   fill, decap and tap cells                      28840     0.000     0.000   0.0000    0.000
   macro pimc_branch                                  4     0.000     0.000   0.0000    0.000

   leakage by threshold voltage, mW
   SL      3750   0.0197
   L      20618   0.0079
   R      20607   0.0008

   power by top-level instance or module, mW
   u_history_2                                     5.267
   u_history_3                                     5.266
   u_history_0                                     5.265
   u_history_1                                     5.265
   (top level)                                     3.289
   u_cfg                                           0.309
   u_clock                                         0.081
   u_ahb                                           0.041

The top's power per cell
------------------------

The plan put about 25 mW in the top's own 13,100 cells, five times a partition's power for each cell. The breakdown places it differently:

- 19.88 mW of the 24.78 mW in the top's table is the twelve SRAMs' own Liberty power (internal 18.28 mW, leakage 1.55 mW). The SRAM view charges 1.345 pJ on each edge of its clock pin whatever its enable, and the SRAMs run on ``clk_div2`` (562.5 MHz), which is 1.51 mW for each. The sign-off adds ``power.macro_mw`` (1.5 mW each, 18.0 mW) to that Liberty power, so the SRAMs count twice, 37.9 mW in all.
- The top's own standard cells draw 4.90 mW: 16,135 placed cells without fill (13,109 at synthesis, plus the trees, port buffers and hold cells), 0.30 uW a cell against 0.35 uW in the partition (18.04 mW over 50,903 cells). Of it, 3.0 mW is clock (network 1.81, register clock pins 1.21), since the top's 2,088 registers are mostly the history pipeline and the sample registers.
- The 176 history bits from the SRAM field to the partitions draw 0.018 mW at their drivers: the histories change once a sample.

Release 1.2's 114.94 mW is therefore 72.16 mW of partitions (four times 18.04), 37.88 mW of SRAMs (19.88 of Liberty and 18.0 of ``macro_mw``) and 4.90 mW of the top's own cells. The plan's section ECO 2 excludes the SRAMs' figure from the saving, so the 5% (5.84 mW) must come from the 77.06 mW of partitions and top cells: 7.6% of them. An SRAM's clock gated by its chip enable would take about half of its clock-pin power away (each of the three SRAMs of a branch is enabled every second ``clk_div2`` cycle), but that power is the SRAMs' and it is left alone.

Bounds of the methods
=====================

What-if figures on the partition's sign-off inputs (the power analysis read again with a list of master changes applied by ``replace_cell``, ``eco/power_whatif.tcl``; wires as extracted), as the ceiling of each method before any timing limit:

- every register from LVT to RVT: 0.23 mW; every other data cell from LVT or SLVT to RVT as well: 0.38 mW more. The ceiling of threshold-voltage swaps is about 0.6 mW a partition (3.4%), 2.4 mW for four.
- the 282 leaves from ``BUFx12`` to ``BUFx10``, ``BUFx6f`` or ``BUFx4f``: 0.19, 0.54 and 0.70 mW. On a leaf of 16 registers ``BUFx6f`` clocks them about 3 ps earlier than ``BUFx12`` (whose large output stage is slower at this load) and loads its tap less, at a slew of 27 ps against 21 ps at SS (placed database, estimated wires).
- a clock gate in place of each leaf of a bank of enable registers that has a leaf of its own (the NLMS stores and the sample-power register, as the plan's P2 allows): about 0.17 mW a partition. The 1,165 enable registers on leaves shared with free-running registers draw about 1.8 mW of clock-pin power, but P2 allows no gate there.

Together these bound the partitions' saving near 1.3 mW each, 5.2 mW for four, before timing and the boundary exclusions of P4 take their share; the top's own cells can add a few tenths of a mW. The 5.84 mW target is therefore at or beyond the reach of the plan's methods, and each attempt's result is recorded against it.
