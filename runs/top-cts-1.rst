=====================================
First top clock tree and global route
=====================================

The top level was placed on the partition's views from its stitched placement, given its clock trees and globally routed, with four threads. The partitions' ``clk_core`` pins were taken off the tree builder and put on a matched spine from the root replica (one buffer at the stack's centre, one between each pair of partitions), and the twelve SRAMs' clock pins were taken off before the tree was built and hung on the ``clk_div2`` register tree after it, each on the leaf net of the nearest register (1.6 to 2.7 um away).

.. image:: img/top-cts-1.png

The tree missed every clock budget. The clock stage puts the clock entry (root replica, divider flops and muxes) at the centre of all clock sinks, which at the top falls inside a partition, between the west field with about 2,000 of the top's flops and the east strip with about 600, so every branch reaches its registers from the middle of the die::

   clock       regs      min     mean      max     skew
   clk_core     647    244.0    674.5    903.6    659.6
   clk_div2    1008    695.8    717.2    765.0     69.2
   clk_div4     567    916.2    952.8    976.4     60.2

Balancing at the roots then raised every domain to about 950 ps, and setup at SS ended at -199 ps (TNS -24.8 ns). The top's configuration now places the entry itself (run top-cts-2).

Global routing then ended with 15,416 overflows, 24% of M2 and 23% of M3 in use overall, but nearly all of the overflow in two places: inside the PLL keep-out and over the southern partition (``u_branch_3``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              392879         96049           24.45%             4 /  1 / 3289
   M3              486423        113070           23.25%             1 /  4 / 10614
   Total          2234706        344977           15.44%            12 / 12 / 15416

The overflowing nets are the partitions' west buses (``cfg_rdata`` of every partition, ``hist_e_3``) and the south ports' nets. Beside the keep-out the 6 um spine channel is the only vertical path between the south edge, the two southern partitions' west pins and the top's logic above the SRAMs, and it has fewer tracks than those nets need, so the router pushed them through the keep-out and over the partition, where the capacity is zero. The spine channel is widened to the 12 um that the floorplan rules allow for a channel (run top-cts-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS at SS after the tree, before hold repair
     - -199 ps / -24.8 ns
   * - hold, worst, before hold repair
     - -70.6 ps
   * - global-route overflow
     - 15,416
   * - cells and share of the rows after the tree
     - 23,796, 30.4%

Not reached: detailed routing. The partition views used here carry no clock latency, so the top's boundary timing is not meaningful yet.
