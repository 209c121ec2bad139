==========================
First partition placement
==========================

``make branch-place`` at ``TAPS`` 3, eight threads, from the synthesized netlist through the floorplan, the power grid, timing-driven global placement with repair and detailed placement, at SS with the flow's constraints and ideal clocks. The core was enlarged from the plan's 7,300 um2 to 12,624 um2 for the measured cell area.

.. image:: img/branch-place-1.png

.. code-block:: text

   [INFO GPL-1002] Placed Cell Area             7228.3612
   [INFO GPL-1003] Available Free Area         12585.0478
   [INFO GPL-1013] Total timing-driven delta area: 171.79 (+2.43%)
   core_area_um2     12623.5
   cell_area_um2     6696.0
   cells             49901
   cell_utilization  53.0% of the rows
   cells_SLVT        4243 (8.5%)
   wns max -181.11
   tns max -32435.78
   worst slack min 29.51

.. list-table:: Worst path of each group
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Path
   * - clk_core
     - -181
     - ``u_fir.acc_i[0]`` to ``u_fir.acc_i[30]``, the accumulator's carry chain
   * - clk_core
     - -177
     - ``u_basis.component[0].xp_high_q`` to ``t3_q``, the stage that forms x|x|^2.e
   * - clk_div4
     - -94
     - ``u_fir.est`` to ``u_cancel.err``, subtract and saturate on the one-period crossing
   * - clk_div2
     - +237
     - reset into the coefficient registers

Diagnosis: each failing path is a long arithmetic cone in one register stage, not a placement effect. The accumulator adds a carry-propagated product into 38 bits in one core cycle, the basis's last stage holds a whole 16 x 12 product, and the canceller's subtraction sits on a crossing that is timed at one core period.

Fix for the next run: keep the accumulator in carry-save form or split its adder, balance the basis multiplier over its five stages, and move the canceller's subtraction into a ``clk_core`` register on a counted phase so that the crossing carries a register only. Not yet checked: clock tree, routing, hold after the tree.
