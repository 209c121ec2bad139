===============
Trial synthesis
===============

The partition was synthesized at each accepted value of ``TAPS`` with the flow's synthesis stage (``flow/synth.tcl``, scan flops not yet swapped, clock gates in the RTL), from the RTL at commit d02b277, with only ``TAPS`` in ``rtl/pimc_pkg.sv`` changed in a copy. Counts are from Yosys's ``stat`` of the mapped netlist (``1_synth_stat.rpt``).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Multipliers
     - Cells
     - Flip-flops
     - Area (um2)
   * - 3
     - 3
     - 46,670
     - 4,291
     - 6,170
   * - 4
     - 3
     - 49,099
     - 4,670
     - 6,440
   * - 5
     - 4
     - 55,938
     - 5,380
     - 7,400

``TAPS`` is set to 3, the nearest to the plan's 25,000 cells a partition. The count does not fall with ``TAPS`` as the plan expected, because the FIR has three complex multipliers for both 3 and 4 taps, and the NLMS needs four 17 x 16 multipliers at ``clk_div2`` for its eight real products a sample whatever ``TAPS`` is. The partition is therefore about 1.9 times the estimate in cells and 1.45 times in area (4,250 um2 planned). The design was not padded or cut to reach the estimate. It stays within the sign-off size bar, 1.5 times the locked 50,000 cells.

An earlier synthesis at ``TAPS`` 4, before the FIR's later stages were shared between multipliers, had 27,268 cells in the FIR alone against 17,480 after, at the same timing.

The top, with the four partitions as black boxes, has 10,525 cells with the twelve SRAMs, before scan and hold padding, against 12,000 planned.

The floorplans of both levels are recomputed from these figures in the design plan.
