=============================================
ECO 2 on release 1.2's top: power recovery
=============================================

The top's stages of ECO 2 (``7_eco_vt``, ``7_eco_hold``, ``7_eco_hold_shift``, ``7_eco`` and the flow's final stage, as ``make eco2-top-final`` runs them) at 8 threads on release 1.2's routed top before fill, timed with ECO 2's partition views (run eco2-branch-1), then ``signoff run signoff/pimc_top_eco2.toml --record`` and the project's checks on ECO 2's views of both levels (``make eco2-checks-views``, ``make check-partition-power`` with ECO 2's views).

.. image:: img/eco2-top.png

The picture (``eco/picture.py`` on the ECO's final DEF, no frame around the marks) shows the top with its 2,447 changed cells in red: the top's logic above the SRAM field and the cells in the SRAMs' pin channels. The four partitions, drawn as one grey block at the east, are ECO 2's (run eco2-branch-1).

Steps and what each gave
========================

Threshold voltage by setup slack at SS, floor 38.5 ps (release 1.2's +25.5 ps, the flow's 10 ps margin and 3 ps). 2,577 cells were candidates after 77 clock-network, clock-generation and gate cells, 1,849 cells between the ports and their registers and the scan enable's and test mode's trees, and the other 2,111 registers were left out::

   ECO 2: start worst setup 25.3 ps, 1 endpoints below the floor of 38.5 ps, 0 slew and 0 load violations
   ECO 2: from 200 ps of slack, 2084 cells swapped, 0 taken back, worst setup 25.3 ps
   ECO 2: from 120 ps of slack, 241 cells swapped, 0 taken back, worst setup 25.3 ps
   ECO 2: from 80 ps of slack, 92 cells swapped, 0 taken back, worst setup 25.3 ps
   ECO 2: from 60 ps of slack, 37 cells swapped, 0 taken back, worst setup 25.3 ps
   ECO 2: from 45 ps of slack, 5 cells swapped, 19 taken back, worst setup 25.3 ps
   ECO 2: 11 swaps taken back for slew

The hold step at FF took back one swap with the flow's constraints and none with the test constraints; 2,447 swaps stand: combinational logic 1,452 from SLVT and 342 from LVT, data buffers and inverters 56 from SLVT and 597 from LVT. No wire changed, so the routing step only checked the database.

A first run of these stages also swapped the top's registers (4,063 cells in all). Its sign-off gave +0.678 ps of hold in ``shift`` at FF against release 1.2's +0.716 ps, on the port path ``env_2[8]`` to ``env_reg[32]``, whose cells it had left alone: the port budgets count from the clocks' mean arrival at the top's registers, and a register on RVT loads its leaf less, which moved that reference. The registers now keep their masters (``eco2_keep_registers`` in ``eco/eco2.cfg.tcl``), which gives up about 0.05 mW of the top's saving.

Results
=======

Power, ``make eco2-breakdown SIGNOFF_NAME=pimc_top_eco2 LEVEL=pimc_top`` against release 1.2 (run eco2-power), mW on the workload at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2
     - ECO 2
   * - combinational logic
     - 0.653
     - 0.615
   * - buffers and inverters, data
     - 0.571
     - 0.560
   * - clock network, registers, hold cells, ports, clock generation, partition feeds
     - 3.676
     - 3.676
   * - the top's own cells
     - 4.900
     - 4.850
   * - SRAMs, Liberty power
     - 19.884
     - 19.884
   * - SRAMs, ``power.macro_mw``
     - 18.0
     - 18.0
   * - four partitions, each at its own run's power
     - 72.159
     - 69.473
   * - the block (sign-off ``power_mw``)
     - 114.943
     - 112.208

The block saves 2.74 mW (2.4%) against the 5.84 mW of the target; 2.69 mW of it comes from the partitions. The goal of 109.1 mW stands open in the pending list, and the ``levels`` check is open with it, since the partitions' own run is open on its goal.

Sign-off slack of the top, release 1.2 against ECO 2, in ps (release 1.2 from ``runs/signoff.csv`` and the integration notes: setup +25.5, hold +0.7 in ``shift`` and +1.2 in ``func`` at FF):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func``, SS
     - +25.5
     - +28.7
   * - ``func``, FF
     - +374.2
     - +1.2
   * - ``shift``, SS
     - +5,163.1
     - +10.6
   * - ``shift``, FF
     - +5,403.4
     - +0.7 (0.716 ps, as release 1.2)

``signoff run signoff/pimc_top_eco2.toml --record``: SIGNOFF OPEN, 29 checks passed, ``goals`` open on the power goal and ``levels`` open on the partitions' run. The frozen comparison against release 1.2's final top: no cell added, removed or moved, 2,447 resized (the run read a bound of 4,063 from the first run's configuration; the configuration now bounds it at 2,447), no net rerouted, and the logic, placement, clock tree, ports, pins, pin order and outline kept. Cell area 2,173.3 um2 and the top's utilization row (45.1%) are release 1.2's, as the plan's P3 asks of swaps that keep the footprint. IR drop 1.31% (limit 1.5%), clock slew 44.7 ps at TT.

The top's clock figures on ECO 2's views (``make check-clocks``, SS): the top's own ``clk_core``, ``clk_div2`` and ``clk_div4`` registers at 493.4, 485.6 and 478.3 ps (release 1.2: 493, 486 and 478, pending), the partition pins at 242.6 to 246.8 ps, the partitions' latest registers at 592.7, 640.5 and 618.5 ps, the crossing skew at 72.8 ps at SS and 37.6 ps at FF.

Project checks
==============

``make eco2-checks-views`` on ECO 2's views of both levels:

- ``check-clocks`` fails only on the rows of its pending entry (the top's own registers at 493.4, 485.6 and 478.3 ps at SS, the partition pins at 242.6 to 246.8 ps, as release 1.2); every partition budget, every skew and the crossing skew pass.
- ``check-flat``: both modes at SS and FF pass (``func`` hold +1.2 ps at FF at an SRAM write-data pin, ``shift`` hold +0.9 ps at FF, as release 1.2).
- ``check-shift``: every register clocked and no violation at SS and FF (worst hold +1.0 ps, port ``env_2[8]``).
- ``check-slvt``: the SLVT share falls to 2.2% of the partition's cells (release 1.2: 12.2%), 1.2% of the top's own (10.6%) and 2.2% in all (12.1%).
- ``check-routed-floorplan`` fails only on the top's utilization (45.1%, pending, as release 1.2); the partition is at 57.1%.
- ``check-scan``: the scan flush passes on both levels' netlists (4 and 20 chains, 2,392 shifts).
- ``crossing-report``: every clock pair within 100 ps at SS and FF at both levels.
- ``sim-divider-netlist``: every divider in phase, no runt.
- ``handoff``: the hand-off views written from ECO 2's databases, every read-back passing (flat and model at SS, TT and FF, both levels' SDC, GDS and LEF).
- ``check-partition-power``: every partition copy and SRAM carries its power in the top's analysis.
