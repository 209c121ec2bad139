===========================
Second partition placement
===========================

``make branch-place`` at ``TAPS`` 3, eight threads, with the core of 250 x 50.5 um sized from the first synthesis, fanout bound before global placement, and the accumulator and canceller changes that followed the first placement. Placement took 503 s against 832 s.

.. image:: img/branch-place-2.png

.. code-block:: text

   core_area_um2     12623.5
   cell_area_um2     6890.9
   cells             51076
   cell_utilization  54.6% of the rows
   cells_SLVT        4169 (8.2%)
   wns max -115.78
   tns max -3681.46
   worst slack min 34.28

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - branch-place-1
     - branch-place-2
   * - WNS (ps)
     - -181
     - -116
   * - TNS (ns)
     - -32.4
     - -3.7
   * - worst ``clk_div4`` slack (ps)
     - -94
     - +57
   * - worst ``clk_div2`` slack (ps)
     - +237
     - +221
   * - cell area (um2)
     - 6,696
     - 6,891

The accumulator and the canceller's crossing no longer fail. The worst path now starts at ``u_basis.component[0].xe_q`` in the basis generator, whose multiplier stages still hold too much logic in one core cycle. Not checked: clock tree, routing, hold after the tree.
