======================================
Second top clock tree and global route
======================================

The top level after run top-cts-1, with the spine channel set to 12 um (12.32 um once the partitions snap to the grid), the SRAM pairs on the placement grid, and the clock entry put in the spine channel level with the top of the SRAM field. Four threads.

.. image:: img/top-cts-2.png

Global routing now ends without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              428932         66424           15.49%             0 /  0 /  0
   M3              532979         90892           17.05%             0 /  0 /  0
   Total          2433024        251580           10.34%             0 /  0 /  0

The clock trees still miss their budgets, and by the same amount wherever the entry stands::

   clock       regs      min     mean      max     skew
   clk_core     647    258.0    620.7    853.3    595.4
   clk_div2    1008    555.2    570.5    608.0     52.8
   clk_div4     566    884.0    893.2    905.7     21.7

The worst clock path shows why. The tree builder clones the ``clk_div4`` mux for the east strip's registers and places the clone there, 270 um from the divider, so the ``INVx1`` between the divider flop and its mux drives both muxes over that wire::

   u_clock.u_divider.div4_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    70.2
   _25526_/Y (INVx1_ASAP7_75t_R)        54 fF  856 ps slew    294.9
   u_clock.u_divider.u_div4_mux.u_cell/Y (AO22x2_ASAP7_75t_R)  209.8

Every other tree is then delayed at its root to match ``clk_div4`` at about 890 ps. Marking the entry cells dont_touch ahead of the tree builder stops it, because it also buffers the ungated clock's loads, the replica gate among them (RSZ-3006). The east strip needs a branch of its own from the entry, built before the tree builder runs, with the divider muxes kept from cloning. That is the next change to the top's clock stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS at SS after the tree
     - -141 ps / -6.7 ns
   * - setup WNS / TNS at SS after global routing, before repair
     - -686 ps / -176 ns
   * - hold, worst, after global routing
     - -16 ps
   * - global-route overflow
     - 0

The floorplan check then found the spine channel 0.32 um over the 12 um that a channel may take. The setting is now 11.7 um, which gives 11.77 um; that floorplan has not been routed yet.

Not reached: repair after global routing was stopped, since the clock has to change first; no detailed routing or GDS of the top.
