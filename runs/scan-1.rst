=====================
First scan insertion
=====================

``make top-place`` with four threads, the partition first: every flip-flop swapped for its scan twin right after the netlist is read in the floorplan stage, and both levels stitched into four chains each after the first global placement. The top was placed on the partition's views from an earlier placement of the same netlist, because the partition's views are now written from its routed database, which the flow does not reach yet. Then ``make sim-scan`` and ``make sim-scan-fault`` at both levels on netlists written from the placed databases, and ``signoff run --early`` on the partition.

.. code-block:: text

   [INFO FLW-0023] scan swap: 4623 flip-flops replaced by scan flip-flops, 0 kept:
   [INFO FLW-0023] scan swap: 2616 flip-flops replaced by scan flip-flops, 2 kept: u_clock.u_reset_sync.u_stage1 u_clock.u_reset_sync.u_stage2
   chain  scan_in        scan_out        length    wire_um  first                                    last
   0      scan_in[0]     scan_out[0]       1156     2064.9  u_basis.component[0].xp_carry_q$_DFF_P_  u_basis.component[0].x_q[9]$_DFF_P_
   16     scan_in[16]    scan_out[16]       654     2386.2  u_history_3.hist_x[1]$_DFFE_PP_          rx_capture[104]$_DFFE_PP_

The first ordering cut each band into two lanes of equal count and each lane into columns of eight flops. At the top the scan pins sit unordered on a 40 um span of the south edge, so the band of the east strip and the spine went to ``scan_in[16]``, and that chain ran 8,594 um against about 1,800 um for the others, crossing its sparse half in short columns. The lanes are now split at the middle of the band, and a lane's columns are about sqrt(3A/n) wide, which took that chain to 2,386 um and the partition's chains from about 2,200 um to about 2,060 um.

.. list-table:: Chains, as estimated from the placement at stitching
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Wire (um)
   * - ``pimc_branch``
     - ``scan_in[3:0]``
     - 1,156, 1,156, 1,156, 1,155
     - 2,065, 2,024, 2,021, 2,153
   * - ``pimc_top``
     - ``scan_in[19:16]``
     - 654 each
     - 2,386, 1,627, 1,627, 1,284

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - branch-place-3, scan inputs tied
     - stitched
     - top-place-1
     - stitched
   * - setup WNS at SS (ps)
     - +17
     - +64
     - +71
     - +72
   * - hold, worst (ps)
     - +13.5
     - +21.3
     - +9.9
     - +9.9
   * - cells
     - 51,933
     - 52,012
     - 21,032
     - 20,975
   * - cell area (um2)
     - 7,006
     - 7,012
     - 2,327
     - 2,324

Stitching cost nothing at placement. The top now places with its constrained-endpoint check on, since the partition's views carry the stitched chains.

.. list-table:: Flush simulation (Verilator build and run, four threads)
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``sim-scan``, ``pimc_branch``
     - 4 chains, 2,320 shifts, every compared bit right
     - 70 s
   * - ``sim-scan-fault``, ``pimc_branch``
     - failed as it should, on ``scan_out[0]`` from shift 1,156
     - 59 s
   * - ``sim-scan``, ``pimc_top`` with four partition netlists
     - 20 chains, 2,320 shifts, every compared bit right
     - 169 s
   * - ``sim-scan-fault``, ``pimc_top``
     - failed as it should, 802 of 1,667 bits wrong on ``scan_out[16]``
     - 188 s

Icarus ran the partition's flush in 314 s, and Verilator with its default optimization took about three minutes to build it, so the flush builds without Verilator's DFG pass and with -O0. The top's flush stays at about three minutes. Verilator builds the partition's code once, but most of its passes still run over all four copies.

``signoff run --early`` gave SIGNOFF PARTIAL, its best verdict, on both placed databases, the top's with partition views written from the partition's placement at all three corners. Every exception matches a path (10 in the partition, 16 at the top), so the pending row for the partition's scan bounds, which matched nothing before stitching, was removed.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 224 s
   figures: timed_endpoints=18644 exceptions=10 excepted_endpoints=807 max_delays_ns=10.889
   SIGNOFF PARTIAL pimc_branch (not signed off): 5 passed; not run: ...

Not checked: the chains after the clock tree and routing, hold on the shift paths after the tree, the crossing check with the stitched chains, and equivalence of the scan netlist.
