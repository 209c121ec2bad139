===================================================
ECO 2 on release 1.2's partition: power recovery
===================================================

``make eco2-branch-layout``, ``eco2-branch-final`` and ``eco2-branch-abstract`` at 8 threads, on a build folder in which make had just rebuilt release 1.2 (release 1.1's flow and ECO 1) from the committed sources, then ``signoff run signoff/pimc_branch_eco2.toml --record`` and the project's checks on ECO 2's views (``make eco2-checks-views``). The methods are the plan's section ECO 2: power recovery; the measurement before them is run eco2-power.

.. image:: img/eco2-branch.png

The picture (``eco/picture.py`` on the ECO's final DEF, no frame around the marks) shows the partition with its 11,210 changed cells in red, spread over the whole block; the boundary registers and their logic beside the west and east pins, the clock network and the clock-generation group keep their cells.

Steps and what each gave
========================

Threshold voltage by setup slack (``7_eco_vt``), at SS with release 1.2's extraction, floor 25.4 ps. 13,196 cells were candidates after 106 clock-network, clock-generation and gate cells and 1,380 boundary and scan-enable-tree cells were left out. From the log::

   ECO 2: start worst setup 12.4 ps, 12 endpoints below the floor of 25.4 ps, 0 slew and 0 load violations
   ECO 2: from 200 ps of slack, 6312 cells swapped, 17 taken back, worst setup 12.4 ps
   ECO 2: from 120 ps of slack, 2640 cells swapped, 97 taken back, worst setup 12.4 ps
   ECO 2: from 80 ps of slack, 1284 cells swapped, 106 taken back, worst setup 13.4 ps
   ECO 2: from 60 ps of slack, 578 cells swapped, 148 taken back, worst setup 13.4 ps
   ECO 2: from 45 ps of slack, 246 cells swapped, 283 taken back, worst setup 13.4 ps
   ECO 2: from 35 ps of slack, 65 cells swapped, 401 taken back, worst setup 13.0 ps
   ECO 2: 1 swaps taken back for slew

Smaller clock leaves (``7_eco_leaves``): of 282 leaves, 14 taps feed a boundary register's leaf, which leaves 175 candidates; 167 went to ``BUFx6f`` and 8 were taken back for setup or slew. Hold at FF (``7_eco_hold`` with the flow's constraints, ``7_eco_hold_shift`` with the test constraints) took back 28 and 53 swaps, leaves among them::

   ECO 2: 11291 swaps, worst hold 8.5 ps at FF, floor 10.0 ps
   ECO 2: 28 swaps taken back, 11263 kept, 0 endpoints under the floor with no swap, worst hold 10.3 ps
   ECO 2: 11263 swaps, worst hold 7.3 ps at FF, floor 10.0 ps
   ECO 2: 53 swaps taken back, 11210 kept, 1 endpoints under the floor with no swap, worst hold 7.2 ps

Routing (``7_eco``): 140 clock leaves made smaller, 163 nets routed again; the detailed router ended with no violation.

The partition's stages ran before ``eco2_keep_registers`` was added to ``eco/eco2.cfg.tcl`` and ``eco/eco2_vt.tcl`` for the top (run eco2-top-1); the setting is off for the partition, so the change leaves its result as it is, and the stages were not run again.

Three dry runs failed on the way and were mended in the scripts before this run: the swaps picked an inverter that synthesis named without a module between a divider flop and its clock mux (the clock-generation group's nets are now left out as a whole, P5); ``sta::worst_slack_cmd`` read about -5,300 ps after each batch while no reported path had negative slack (the script reads the worst slack from the paths; the database read afresh gives 13.0 ps); and five pins passed their slew limit (their drivers' swaps are taken back). The first sign-off run failed ``frozen``: its start database, release 1.2's before fill, holds ECO 1's net and cell ``eco1_capture_n``, which the comparison's netlist reader rejects, so the table now starts from release 1.2's final database.

Cells changed
=============

.. list-table::
   :header-rows: 1

   * - Kind
     - From
     - To
     - Cells
   * - registers (``SDFHx1``, ``SDFHx2``)
     - LVT
     - RVT
     - 3,828
   * - combinational logic
     - SLVT / LVT
     - RVT
     - 4,815 / 564
   * - data buffers and inverters
     - SLVT / LVT
     - RVT
     - 275 / 1,588
   * - clock leaves
     - ``BUFx12`` (LVT)
     - ``BUFx6f`` (LVT)
     - 140

The sign-off's frozen comparison against release 1.2's final database: 0 cells added, removed or moved, 11,210 resized (bound 11,210), 176 nets rerouted (bound 200): the leaves' 163 and 13 that the detailed router moved beside them. Logic, placement, ports, pins, pin order and outline are kept.

Power
=====

``make eco2-breakdown SIGNOFF_NAME=pimc_branch_eco2 LEVEL=pimc_branch`` against release 1.2's (run eco2-power), mW on the workload at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2
     - ECO 2
     - Saved
   * - combinational logic
     - 6.079
     - 5.839
     - 0.240
   * - registers, clock pin
     - 3.918
     - 3.837
     - 0.081
   * - clock buffers and clock nets
     - 3.148
     - 2.953
     - 0.195
   * - buffers and inverters, data
     - 2.694
     - 2.626
     - 0.068
   * - registers, data and outputs
     - 2.062
     - 1.975
     - 0.087
   * - hold cells, clock generation, ports, gates
     - 0.139
     - 0.138
     - 0.001
   * - total
     - 18.040
     - 17.368
     - 0.672 (3.7%)

Leakage fell from 0.090 to 0.024 mW. The partition's goal of 17.14 mW (its share of 5%) is missed by 0.23 mW and stands in the pending list.

Timing
======

Sign-off slack, release 1.2 (run eco1-1, rebuilt byte for byte by run release-1.2) against ECO 2, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, SS
     - +12.4
     - +13.0
     - +24.6
     - +31.2
   * - ``func``, FF
     - +338.0
     - +307.5
     - +7.8
     - +10.5
   * - ``shift``, SS
     - +5,177.6
     - +5,180.8
     - +25.6
     - +33.2
   * - ``shift``, FF
     - +5,460.7
     - +5,463.0
     - +7.0
     - +7.2

Flat timing of both levels' netlists (``make check-flat``, the plan's P4 dry run: ECO 2's partition in release 1.2's top against release 1.2's partition in the same top; ``build/eco2/dryrun`` and ``build/eco2/release12``) passes in both modes at SS and FF. The worst figures are unchanged but setup in ``func`` at SS (+12.4 to +13.0 ps) and hold in ``func`` at SS (+24.6 to +28.7 ps). The boundary rows moved by at most 0.6 ps: hold into the partitions at FF lost 0.2 to 0.3 ps (``func`` +40.3 to +40.1 ps at worst, ``shift`` +10.7 to +10.5 ps), hold out of them gained 0.2 to 0.3 ps, and setup out of ``u_branch_3`` at SS gained 0.6 ps.

Clocks
======

From ``make check-clocks`` on ECO 2's views of both levels (the top's clock port, at SS), against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 2
   * - partition ``clk_core`` registers, latest (budget 595 ps)
     - 592.7 ps
     - 592.7 ps
   * - partition ``clk_div2`` / ``clk_div4`` registers, latest (714 ps)
     - 643.6 / 618.6 ps
     - 640.5 / 618.5 ps
   * - partition skew, ``clk_core`` / ``clk_div2`` / ``clk_div4`` (100 ps)
     - 32.0 / 21.7 / 20.7 ps
     - 37.4 / 27.9 / 30.9 ps
   * - crossing skew, worst pair, SS / FF (100 ps)
     - 75.6 / 40.3 ps
     - 72.8 / 37.6 ps
   * - partition clock pins, from the top's port (225 ps)
     - 242.6 to 246.8 ps
     - 242.6 to 246.8 ps
   * - clock slew at the registers, TT (sign-off, 60 ps)
     - 31.2 ps
     - 31.9 ps

The partition on its own (its clock pin, SS): ``clk_core`` 314.1 to 346.0 ps, ``clk_div2`` 371.4 to 393.8 ps, ``clk_div4`` 346.5 to 371.8 ps. The smaller leaves clock their registers earlier. The latest ``clk_core`` register, on a leaf that was kept, did not move, the latest ``clk_div2`` register came 3.1 ps earlier, and the spread within the domains grew by 5 to 10 ps, well inside the limits.

Area and sign-off
=================

The cell area fell from 7,089.2 to 7,076.9 um2 (the leaves), die and core unchanged. ``signoff run signoff/pimc_branch_eco2.toml --record``: SIGNOFF OPEN, 28 checks passed, the power goal open on its pending row; ``equiv`` proves the final netlist against the synthesis of release 1.2's patched RTL, bench (15 runs), gatesim, coverage, mutants, faults, DRC, LVS, IR (0.43%) and every timing check pass. The run wrote the configuration's figures to ``runs/signoff.csv``.

The project's checks on ECO 2's views of both levels (``make eco2-checks-views`` after the top's ECO, run eco2-top-1): ``check-clocks`` fails only on the rows of its pending entry (the top's own registers and the partition pins, unchanged from release 1.2) and passes every partition budget, skew and the crossing skew; ``check-routed-floorplan`` fails only on the top's utilization (pending, 45.1% as release 1.2) and gives the partition 57.1% (release 1.2: 57.2%). The remaining checks' results are listed in run eco2-top-1.
