==========================
Third partition placement
==========================

``make ci-early`` on a clean checkout at commit 4f2bc00 (four threads): the RTL after the accumulator, canceller and basis changes, and synthesis that maps the ``clk_core`` cone on its own before the rest of the partition.

.. image:: img/branch-place-3.png

Cause of the remaining misses of branch-place-2: one ABC mapping of the whole flattened partition sized every path to the longest one, about 1.5 ns of ``clk_div2`` and ``clk_div4`` logic, so the ``clk_core`` adders came out as area-minimal ripple chains in RVT, and the given delay target had no effect on that script.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 7579.77 (+0.99%)
   cell_area_um2     7005.6
   cells             51933
   cell_utilization  55.5% of the rows
   cells_SLVT        6818 (13.1%)
   tns max 0.00
   worst slack max 17.39
   worst slack min 13.50

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - branch-place-2
     - branch-place-3
   * - WNS (ps)
     - -116
     - +17 (worst group ``clk_div2``, reset fanout)
   * - TNS (ns)
     - -3.7
     - 0
   * - synthesized cells / area (um2)
     - 46,756 / 6,172
     - 49,680 / 6,546
   * - placed cell area (um2), utilization
     - 6,891, 54.6%
     - 7,006, 55.5%
   * - SLVT share
     - 8.2%
     - 13.1%

The floorplan check passed on this database, and its pin-side fault failed as it should. Not checked yet: clock tree, routing, and hold after the tree.
