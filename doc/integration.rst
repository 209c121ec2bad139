===============================
Burlap-PIMC integration notes
===============================

The chip places one block, ``pimc_top``, with a die of 315.79 x 212.11 um (66,983 um2) in ASAP7. It contains the four hardened partitions ``pimc_branch`` (244.08 x 52.38 um each) and twelve ``fakeram7_256x32`` SRAMs. The partitions abut north to south on the east side, branch 0 at the north, with a row of receive port buffers in the 1.94 um between them and the core's east edge. The SRAMs stand above the PLL keep-out, a square of 63.18 um at the southwest corner in which the block has no rows, cells, signal wires or supply straps on M1 to M7. The chip's PLL goes there. The block routes on M1 to M7 (the partitions on M1 to M6), so chip wiring may cross it on M8 and above only. Ports, registers and their behaviour are given in the Burlap-PIMC interface specification, and the clocks and resets in the Burlap-PIMC design plan.

Release 1.3
===========

Release 1.3 (run release-1.3) is release 1.2 with ECO 3 in the partition, two mends of its function:

- ``sync`` edges close together. With two ``sync`` edges sampled two core cycles apart, or any sequence that holds a phase for four core cycles or more, release 1.2 gave TAPS wrong ``rx_out`` samples on every branch two periods later. Release 1.3 gives the same ``rx_out`` as without the ``sync`` edges, as the interface specification asks, however close the edges are. ``sample_phase`` and the alignment rule (edge E + 3 of each ``sync`` edge starts a sample period) are unchanged.
- Test-mode capture. With ``test_mode`` high and ``scan_en`` low, ``rx_out_valid_<b>`` now belongs to the same sample as ``rx_out_<b>``; release 1.2 gave the valid bit of the next sample. In functional mode the two already agreed, and they do as before.

No register, port, reset value, latency or budget changes, so software sees no difference. The change is a functional ECO on release 1.2's routed partition, made as the Burlap-PIMC design plan describes under ECO 3: sync edges close together and test-mode capture.

The die, the pins, the power grid, the clocks, the port budgets and the top's netlist, placement, routing and clock tree are release 1.1's, and the partition's outline, pins and abstract (LEF) are release 1.2's, so everything that this document gives from the runs of release 1.1 and 1.2 holds for release 1.3. These views change and must be taken again:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - the top's GDS
     - each of the four partition cells holds ECO 3's layout; the top's own shapes are release 1.1's
   * - the partition's GDS, netlist and SPEF
     - 11 cells added (three scan registers and eight gates), 42 nets routed again by the sign-off's count; every release 1.2 cell keeps its name, master and place
   * - the partition's Liberty at SS, TT and FF
     - written again from ECO 3's database. Two of the new registers hang on a clock leaf that also clocks receive port registers, so the ``rx_in`` checks move by up to 6.3 ps and the ``rx_out`` delays by up to 5.9 ps at SS (5.3 and 4.2 ps at TT, 4.5 and 3.4 ps at FF); every other arc moves by 1.6 ps or less
   * - the top's late and early Liberty at SS, TT and FF
     - only the receive ports' arcs move: the ``rx_in_<b>`` checks by up to 6.3 ps and the ``rx_out_<b>`` delays by up to 5.9 ps at SS (5.3 and 4.2 ps at TT, 4.5 and 3.4 ps at FF), ``rx_in_valid_<b>`` and ``rx_out_valid_<b>`` by less than 1 ps; the area grows by 7.2 um2 (four times the new cells); every other arc is unchanged (run eco3-1, ``make handoff`` on the views of both releases)
   * - the top's LEF, netlist, SPEF and SDC, the partition's LEF and SDC
     - unchanged
   * - the partition's scan chains
     - 1193, 1192, 1192 and 1192 registers (release 1.2: 1191, 1191, 1192 and 1192), so the top's chains through the partitions grow with them, and ATPG patterns must be generated again; capture in test mode changes too, since ``rx_out_valid`` now follows its sample

Release 1.2's bench passes unchanged on ECO 3's RTL and on ECO 3's netlists of both levels (15 and 17 runs). ECO 3's bench adds the tests ``sync_close`` and ``capture_stream``, each the second test of a run (``+test=reset_core +next=sync_close``, ``+test=reset_ahb +next=capture_stream``); both fail on release 1.2's RTL. Coverage stays at 100% of lines and branches at both levels, and mutants are caught at 90% and 90% in the partition and 93% and 80% at the top.

Setup and hold at sign-off: the partition +12.4 ps and +6.8 ps (release 1.2: +12.4 ps and +7.0 ps), the worst hold now on the scan input of the new clip flag register at FF in ``shift``; the top +25.5 ps and +0.7 ps, as in release 1.2. Power at the workload is 18.06 mW a partition and 115.01 mW in all (release 1.2: 18.04 and 114.94 mW).

Release 1.2
===========

Release 1.2 (run release-1.2) is release 1.1 with ECO 1 in the partition: ``BCTRL`` bit 1, ``CLIP_SKIP``, which makes the NLMS skip the update of a received sample that was clipped ahead of the block (interface specification, Clipped receive samples). Its reset value is 0, and with the bit clear the block behaves exactly as release 1.1. Software that wrote 1 to bit 1 in release 1.1, where it read as zero and was ignored, now turns the skip on.

The change is a functional ECO on release 1.1's routed partition, made as the Burlap-PIMC design plan describes under ECO 1: clipped receive samples.

The die, the pins, the power grid, the clocks, the port budgets and the top's netlist, placement, routing and clock tree are release 1.1's, so everything that this document gives from the runs of release 1.1 holds for release 1.2. The partition's outline, pins and abstract (LEF) are unchanged as well. These views change and must be taken again:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - the top's GDS
     - each of the four partition cells holds the ECO's layout; the top's own shapes are release 1.1's
   * - the partition's GDS, netlist and SPEF
     - 36 cells added (five scan registers and 31 gates), 106 nets routed again; every release 1.1 cell keeps its name, master and place
   * - the partition's Liberty at SS, TT and FF
     - written again from the ECO's database; its arcs differ from release 1.1's by hundredths of a picosecond
   * - the top's late and early Liberty at SS, TT and FF
     - only the receive ports' arcs move, by up to 8.2 ps at SS (5.0 at TT, 3.6 at FF), because two of the new registers hang on the clock leaves of the receive port registers; every other arc is unchanged
   * - the top's LEF, netlist, SPEF and SDC
     - unchanged (the LEF lists the same pins and shapes, with ``VDD`` and ``VSS`` first)
   * - the partition's scan chains
     - 1191, 1191, 1192 and 1192 registers (release 1.1: 1190, 1190, 1190 and 1191), so the sixteen of the top's twenty chains that run through the partitions grow with them, and ATPG patterns must be generated again

Release 1.1's bench passes unchanged on the ECO's RTL and on the ECO netlists of both levels (15 and 17 runs), and the ECO's bench adds the test ``clip`` as the second test of its twelfth run (``+test=capture +next=clip``). Coverage stays at 100% of lines and branches at both levels. Mutants are caught at 90% and 90% in the partition and 90% and 85% at the top, and a fault that misaligns the clip flag fails the new test.

Setup and hold at sign-off are release 1.1's at both levels (partition +12.4 ps and +7.0 ps, top +25.5 ps and +0.7 ps). The new flag hop from ``clk_core`` to ``clk_div4`` holds 7.8 ps at FF. Of the results against the targets, only these moved from release 1.1:

.. list-table::
   :header-rows: 1

   * - Result
     - Release 1.1
     - Release 1.2
   * - partition utilization
     - 57.1%
     - 57.2%
   * - SLVT share of the partition's cells
     - 12.3%
     - 12.2%
   * - ``clk_core`` to divided-clock skew at crossings, SS, worst pair from the top's port
     - 75.5 ps (26,502 pairs)
     - 75.6 ps (26,562 pairs)

ECO 2: power recovery (not released)
====================================

ECO 2 lowers the power of release 1.2 without a change of function, on release 1.2's routed databases of both levels, as the Burlap-PIMC design plan describes under ECO 2: power recovery. It was built and run through the sign-off command at both levels (runs eco2-branch-1 and eco2-top-1, SIGNOFF OPEN on the power goals) and is held back: release 1.3 is release 1.2 with ECO 3 and without ECO 2. ECO 2's scripts stay in ``eco/`` with the make file ``eco/eco2.mk``, outside the build and CI, and ``make signoff`` at commit cf95e23 runs them on release 1.2.

Cells change only their threshold voltage (11,070 in each partition, 2,447 at the top, each to RVT with the same footprint and pins) or, for 140 of each partition's 282 clock leaves, their drive (``BUFx12`` to ``BUFx6f`` at the same origin). No cell is added, removed or moved, the logic is release 1.2's (``equiv`` proves both final netlists against the synthesis of release 1.2's RTL), and the top's clock network, spine, ports and pins are untouched. The die, the outlines, the pins, the partition's abstract (LEF, compared byte for byte), the power grid, the port budgets and the scan chains are release 1.2's.

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - the partition's netlist, SPEF and GDS
     - 11,210 cells of new master; the 163 nets of the changed leaves and 13 nets beside them routed again
   * - the partition's Liberty at SS, TT and FF
     - written again from ECO 2's database. The boundary cells and registers keep their masters, so the data arcs move by 0.7 ps at most at SS (through the clock tree and the loads beside them). The ``scan_en`` checks move more, since the registers that it reaches are now RVT: hold up by 12.2 ps and setup by 3.9 ps at SS
   * - the top's netlist, SPEF and GDS
     - 2,447 cells of new master, no wire changed; the GDS holds ECO 2's partitions
   * - the hand-off views
     - written again by ``make handoff`` on ECO 2's views; they were not compared with release 1.2's in this run
   * - the top's and the partition's LEF, SDC and scan chains
     - unchanged

Power on the workload at TT, from the sign-off's own analysis (runs eco2-power, eco2-branch-1, eco2-top-1). ``VDD`` supplies it all and ``VSS`` returns it, so each rail carries the figure of its level:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2
     - ECO 2
   * - each partition
     - 18.04 mW
     - 17.37 mW
   * - the top's own cells
     - 4.90 mW
     - 4.85 mW
   * - the twelve SRAMs, Liberty power
     - 19.88 mW
     - 19.88 mW
   * - the twelve SRAMs, 1.5 mW each added by the sign-off
     - 18.0 mW
     - 18.0 mW
   * - the block
     - 114.94 mW
     - 112.21 mW

The saving is 2.7 mW (2.4%), short of the 5% that the plan asks (at most 109.1 mW); the pending list holds the figures and what limits them. ECO 2's IR figures are in its runs (the partition 0.43%).

Pins
====

Signal pins are on M4 along the west and east edges and on M5 along the north and south edges. Positions are pin centres in the final layouts of run top-route-9 (the top) and run branch-route-5 (the partition), measured from each die's southwest corner.

.. list-table:: Top-level pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``tx_iq_<b>``, ``tx_valid_<b>``, ``env_<b>``, ``env_valid_<b>``
     - west
     - M4
     - y 96.2 to 115.0 um, above the keep-out
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - M4
     - y 64.2 to 200.4 um, not in bit order
   * - ``rx_in_<b>``, ``rx_in_valid_<b>``, ``rx_out_<b>``, ``rx_out_valid_<b>``
     - east
     - M4
     - beside partition ``b``'s receive pins, each through one port buffer: y 195.5 to 202.2 um (branch 0), 143.1 to 149.8 (1), 90.6 to 97.2 (2), 38.3 to 44.9 (3)
   * - ``hclk``, ``hresetn`` and the other AHB-Lite ports
     - north
     - M5
     - x 32.1 to 68.0 um, most of them above the AHB slave
   * - ``clk_core``, ``scan_clk``, ``rst_core_n``, ``sync``, ``sample_phase``, ``test_mode``, ``scan_en``
     - south
     - M5
     - x 65.96 to 71.15 um, just east of the keep-out at the foot of the spine and of branch 3; ``clk_core`` at x 65.96 um
   * - ``VDD``, ``VSS``
     - whole block
     - M7
     - 29 vertical straps each, 0.544 um wide at a 10.8 um pitch, over the full height east of the keep-out and from y 63.2 um above it, and the core ring's two 0.16 um sides at the west and east edges

.. list-table:: Partition pins (used inside ``pimc_top``)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``clk_core`` (y 26.17 um, the middle), ``rst_n``, ``sync_in``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``hist_*``, ``cfg_*``
     - west
     - M4
   * - ``rx_in``, ``rx_in_valid``, ``rx_out``, ``rx_out_valid`` (y 37.36 to 43.60 um), the top's receive ports, registered at the partition's east edge
     - east
     - M4
   * - ``VDD``, ``VSS``
     - whole block
     - M6, 10 horizontal straps each, 0.288 um wide at a 5.4 um pitch, over the width of the core

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Mean arrival at the top's registers, SS
     - Use
   * - ``clk_core``
     - south, M5
     - 1.125 GHz, from the PLL
     - 434.6 ps
     - every core register, directly or through the dividers, and the receive ports' registers in the partitions
   * - ``clk_div2``
     - none, divided in each level
     - 562.5 MHz
     - 409.8 ps
     - SRAMs, history control, NLMS, taps
   * - ``clk_div4``
     - none, divided in each level
     - 281.25 MHz
     - 419.3 ps
     - transmit and supply ports, configuration registers
   * - ``hclk``
     - north, M5
     - 250 MHz, asynchronous to the core clocks
     - 341.5 ps
     - AHB-Lite slave and global registers
   * - ``scan_clk``
     - south, M5
     - 100 MHz, shift and capture only
     - 312.3 ps (``shift``)
     - every register while ``test_mode`` is high

The arrivals are those of the sign-off of run top-route-9. ``clk_core`` enters at the south edge beside the keep-out. The clock-generation group is placed at the port, with its cells within 8 um of the pin, and its flops are clocked about 80 ps after the port at SS. There a port buffer drives the clock select ``u_clk_sel``, which passes ``clk_core``, or ``scan_clk`` while ``test_mode`` is high. The select clocks the top's divider and the replica root of the top's trees, and feeds the four partitions' ``clk_core`` pins through a matched spine of its own. The spine has a root buffer beside the select, a buffer at the stack's middle height (between branches 1 and 2) and one between each pair of partitions, which drives the two pins of that pair, so every pin sees three buffers. The pins get ``clk_core`` 242.6 to 246.8 ps after the port at SS, within 4.2 ps of each other (``make check-clocks`` on the views of run top-route-9). Each partition divides again at its pin. The scheme is described in the Burlap-PIMC divider scheme.

In test mode the chip drives ``scan_clk`` on both ``scan_clk`` and ``hclk``, because the AHB registers shift and capture with the rest.

Sync and sample phase
=====================

The divided clocks exist only inside the block. ``clk_div4`` rises with the ``clk_core`` edge that follows each cycle in which ``sample_phase`` is high, and the sample ports are sampled, and change, at that edge. A chip source of the sample ports therefore finds the sample period from ``sample_phase``.

A rising edge of ``sync`` aligns the five dividers three core cycles after the edge at which it is sampled. If they are out of phase, one sample period is lengthened by up to three core cycles for one ``sync`` edge, at every divider together. No sample is lost or repeated, and ``sample_phase`` marks the new edges. ``sync`` is needed after test mode, which leaves the dividers' counts arbitrary, unless a core reset follows. After a core reset the first ``clk_div4`` rising edge marked by ``sample_phase`` comes seven core cycles after the reset synchronizer releases. A ``sync`` sampled at or before the synchronizer's release edge has no effect after the reset. A later one aligns the counts as usual, and the core cycles that it adds before the logic reset ends delay that end.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
     - Clears
   * - ``rst_core_n``, active low, asserted asynchronously
     - 2 ``clk_core`` periods (1.78 ns), with ``clk_core`` running
     - through a two-stage synchronizer on ``clk_core``; the core logic leaves reset 12 core cycles after the synchronizer's output rises
     - the datapath, the histories' fill and valid counts, the delay lines, the taps, the update counters, the partitions' configuration, the history delays and the core half of the AHB handshake; loads the dividers
   * - ``hresetn``, active low, synchronous to ``hclk``
     - 1 ``hclk`` period
     - at the next ``hclk`` edge
     - the AHB slave's state, the global registers and the ``hclk`` half of the handshake; the core runs on with its configuration

While the core logic is in reset, the sample inputs are ignored, ``rx_out_valid_<b>`` is low from the first ``clk_div4`` edge after the logic reset begins, and an AHB access to a branch register ends with ERROR. The first such access after either reset can take up to 22 ``hclk`` cycles. In test mode ``rst_core_n`` bypasses the synchronizer, and the tester drives it in step with ``scan_clk``. The partitions' ``rst_n`` comes from the top's own distribution pipeline and is not a chip signal.

Port budgets
============

The budgets are those of the ``func`` constraints. Each is counted from the mean arrival of its clock at the block's registers (the arrivals above), not from the clock port, so the chip's registers at the other end are taken to be clocked at that arrival. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``tx_iq_<b>``, ``tx_valid_<b>``
     - ``clk_div4``
     - 1.60 ns
     -
   * - ``env_<b>``, ``env_valid_<b>``
     - ``clk_div4``
     - 1.78 ns
     -
   * - ``rx_in_<b>``, ``rx_in_valid_<b>``
     - ``clk_div4``
     - 1.42 ns
     -
   * - ``rx_out_<b>``, ``rx_out_valid_<b>``
     - ``clk_div4``
     -
     - 1.42 ns
   * - AHB-Lite inputs, ``hresetn`` among them
     - ``hclk``
     - 2.0 ns
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 2.0 ns
   * - ``sync``
     - ``clk_core``
     - 0.30 ns
     -
   * - ``sample_phase``
     - ``clk_core``
     -
     - 0.30 ns
   * - ``rst_core_n``
     - none
     - asynchronous, no hold check
     -
   * - every port in ``shift``
     - ``scan_clk``
     - 4.0 ns
     - 4.0 ns

The receive ports pass the top through one port buffer each and are registered inside the partitions at their east edge. ``rx_in_<b>`` and ``rx_in_valid_<b>`` are captured, and ``rx_out_<b>`` and ``rx_out_valid_<b>`` launched, by ``clk_core`` registers that load only on the core edges where ``clk_div4`` rises. Their 1.42 ns budgets therefore run over four core cycles, a multicycle of 4 for setup and 3 for hold, so hold stays at the ``clk_div4`` edge. The top counts these budgets from its mean ``clk_div4`` arrival, and the partition counts them from its own mean ``clk_core`` arrival.

In ``func``, ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is bounded to 10 ns as a static signal. In the sign-off of run top-route-9 the 184 ``clk_div4`` registers of the transmit and supply ports lie within 23.0 ps of their mean arrival at SS. The 264 receive port registers (66 in each partition) are clocked 556.5 to 573.6 ps after the ``clk_core`` port at SS, within 8.8 ps of their mean, in flat timing of the netlists of runs top-route-9 and branch-route-5 with their parasitics.

Power
=====

``VDD`` and ``VSS`` are the only supplies. The chip's grid joins the top's M7 straps from above. Inside, the top's grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch and the M7 straps. No strap of the top crosses the partitions below M7, and a ring on M6 and M7, 0.16 um wide in the core margin, joins the straps around the stack. The partitions' M6 straps join the M7 straps through V6 arrays, and the SRAMs' M4 pins join through M5.

The specification's static IR limit of 3% per rail is shared between the levels, because their drops add: 1.5% for the top and 1.5% for the partition. Each level's sign-off analysis is static, at 0.70 V, with ideal supplies at that level's own pins, so the drop of the chip's grid to the top's straps is not part of these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst drop, VDD / VSS
     - Where
     - Power
     - Source
   * - ``pimc_branch``
     - 1.5%
     - 0.43% / 0.43% (3.02 / 3.02 mV)
     - clock drivers at the clock pin's height (y 26 um), at x 63.6 um (``VDD``) and x 3.8 um (``VSS``)
     - 18.03 mW, workload run at TT
     - sign-off of run branch-route-5
   * - ``pimc_top``
     - 1.5%
     - 1.34% / 1.36% (9.36 / 9.53 mV)
     - inside ``u_branch_3`` (x 190.7 um, y 26.5 to 26.8 um)
     - 114.9 mW in all, each partition at its 18.03 mW
     - sign-off of run top-route-9

The top's figures are estimates, because the SRAM has a typical timing and power model only and is counted at 1.5 mW a macro for IR. Release 1.3's sign-off gives 0.43% in the partition at 18.06 mW and 1.36% at the top at 115.0 mW in all (run release-1.3).

Test
====

The block has full scan, with twenty chains at the top's ports shifted at 100 MHz on ``scan_clk``. ``test_mode`` high replaces ``clk_core`` with ``scan_clk`` at every clock root, bypasses every divider and the reset synchronizer, and disables the SRAMs. The histories then hold ``hist_valid`` low after a core reset, and their samples are not defined. ``scan_en`` high shifts, and ``scan_en`` low with ``test_mode`` high captures. Both must be low in functional operation. There are no lockup latches, and no chain changes clock.

.. list-table:: Scan chains, release 1.3
   :header-rows: 1

   * - Chains
     - Ports
     - Flip-flops a chain
     - Delivered
   * - ``4b``, the first chain of branch ``b``
     - ``scan_in[4b]``, ``scan_out[4b]``
     - 1,193
     - inverted
   * - ``4b + 1`` to ``4b + 3``, the other chains of branch ``b``
     - ``scan_in[4b+3:4b+1]``, ``scan_out[4b+3:4b+1]``
     - 1,192
     - as shifted in
   * - 16, 18 and 19
     - ``scan_in[16]``, ``scan_in[19:18]``, ``scan_out[16]``, ``scan_out[19:18]``
     - 523
     - inverted
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - 524
     - as shifted in

The scan flip-flop has only an inverted output, so a chain of odd length delivers the inverse of what entered it. The two flops of the reset synchronizer are outside the chains. Each routed netlist's chains flush without error (``make check-scan`` on the views of run release-1.3), and the placement stage writes every chain's order to ``reports/scan_chains.rpt`` in the level's flow folder. A write to a partition register in test mode ends with OKAY whether or not it lands, and a read may not complete, so ATPG must not rely on such accesses.

Hand-off views
==============

``make handoff`` writes the views of each level under ``build/handoff/pimc_top/`` and ``build/handoff/pimc_branch/``, from the level's final database. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Use
   * - GDS
     -
     - the layout, with the partitions merged into the top; the kit's SRAM has no layout, so its twelve cells are empty
   * - LEF abstract
     -
     - pins, supply straps and the blocked layers, for the chip's floorplan and routing
   * - Liberty (``<level>_<corner>.lib``)
     - SS, TT, FF
     - timing model for chip timing with the block as a cell, for the late analysis
   * - early Liberty (``<level>_<corner>_early.lib``)
     - SS, TT, FF
     - the same model with the clock-to-output delays and pin capacitances of the early analysis, for the early analysis
   * - netlist
     -
     - the final netlist with the scan chains stitched, for flat timing, gate-level simulation and pattern generation
   * - SPEF
     - SS, TT, FF
     - parasitics of the final netlist; the kit's extraction rules hold one model, so the three files carry the same values
   * - SDC
     - ``func``, ``shift``
     - the sign-off constraints, for flat timing with the netlist and SPEF

A timing model names only port clocks, so the top's Liberty models the sample ports against ``clk_core`` with the sample phase: ``clk_div4`` is defined a second time on the ``clk_core`` port for the model, and its registers keep their real latency through the divider. Inputs carry setup and hold, and outputs their clock-to-output, from the ``clk_core`` edge on which ``clk_div4`` rises, the one that ends the cycle in which ``sample_phase`` is high. The chip must launch and capture these ports on that edge, with a multicycle of 4 core cycles for setup and 3 for hold from registers enabled by ``sample_phase``.

Liberty holds one delay an arc, and the model writer takes it from the late analysis. The early analysis loads every net with the low end of the kit's pin capacitance ranges, about a quarter below the high end, so a clock-to-output from the clock port comes out about 5% shorter than in the late analysis (33 ps on the shortest ``rx_out_*`` delay at SS). Each level therefore has an early model as well. It is written by the same analysis from copies of the kit's libraries with every capacitance range closed at its low end. It keeps its own delays and pin capacitances and takes every setup, hold and clock-tree arc from the late model, because a hold check pairs the early data path with the late clock path. Chip timing reads the two as the maximum and minimum libraries of one corner, in OpenSTA for example:

.. code-block:: tcl

   read_liberty -max pimc_top_SS.lib
   read_liberty -min pimc_top_SS_early.lib

Neither model carries a derate, because the writer sets the constraints' derates aside. Chip timing applies its 5% early and late derates to the block's cell like any other, and on the delay arcs this gives what flat timing of the netlists gives with the same derates. A setup or hold arc is a check, not a delay, and takes no delay derate. With 5% on-chip variation the netlists therefore ask more setup and hold at every sample input than the model states, by the margins in the table below. The chip must add these margins to the model's setup and hold at ``tx_iq_<b>``, ``tx_valid_<b>``, ``env_<b>``, ``env_valid_<b>``, ``rx_in_<b>`` and ``rx_in_valid_<b>``, or time those ports against the netlists and SPEF.

The partition's models are written from its final database. The top's models are written from the netlists of both levels with their parasitics, each partition copy with the partition's SPEF, because the partition's model states its checks as scalars and its delays by load alone, both at an ideal slew at its pins. In the top the receive inputs reach those pins with up to 67 ps of slew and ``clk_core`` with 27 ps at SS, and a top model written on the partition's model asked up to 26.6 ps less setup at ``rx_in`` than the netlists (run handoff-2).

``make handoff`` reads back both of the top's models against flat timing of the netlists of both levels with their parasitics, the top's with its SPEF and each partition copy with the partition's SPEF, at each corner in a session of its own. Every figure is taken without derates, and again with 5% early and late derates on every cell and net. Each figure without derates and each delay with them must agree within 5 ps. A positive difference means that the model is later than flat timing. The figures are those of release 1.2's views (run eco1-1); on release 1.1's views the margins were up to 0.2 ps smaller and every other figure the same (run handoff-2).

.. list-table:: The top's models against flat timing, worst over the sample ports
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - input setup and hold, without derates
     - within 0.1 ps
     - within 0.1 ps
     - within 0.1 ps
   * - output longest delay, without and with derates
     - -1.0 / -1.0 ps
     - -1.0 / -1.0 ps
     - -1.0 / -1.0 ps
   * - output shortest delay from the early model, without and with derates
     - +2.3 / +2.2 ps
     - +1.9 / +1.8 ps
     - +1.4 / +1.3 ps
   * - setup to add at the sample inputs for 5% on-chip variation
     - 54.7 ps
     - 38.7 ps
     - 29.7 ps
   * - hold to add at the sample inputs for 5% on-chip variation
     - 55.3 ps
     - 39.2 ps
     - 30.2 ps

The model's delay table of an output takes its load as the whole net, while the netlist adds the port net's own wire, and the early model comes from a late analysis, which keeps the larger slew where the clock select merges its inputs. Each of these is worth up to 4 ps. The margins to add are the worst over the sample inputs. No sample-port path passes through an SRAM, so none of these figures is an estimate.

The models are written with ``test_mode`` and ``scan_en`` at 0, so they have no scan arcs, and shift is timed with the netlist and the ``shift`` SDC. The partition's views are needed only to time or simulate the top flat, where each ``u_branch_b`` takes the partition's netlist and its SPEF.

Releases
========

Each release is rebuilt from a clean checkout by ``make signoff``, which takes both levels to GDS, runs the sign-off command at each level and the project's checks, and writes the hand-off views. ``build/`` may be a link to a cache folder, and every stage is redone when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Release
     - Rebuilt by
     - Record
   * - 1.3
     - ``make signoff`` (run at commit de41fac)
     - run release-1.3
   * - 1.2
     - ``make signoff-1.2``, or ``make signoff`` at commit c92cba4
     - run release-1.2
   * - 1.1
     - ``make signoff`` at commit 4de6446, with the hand-off views from commit 3d42001, or ``make signoff-base`` at the current commit, which runs the same recipe on release 1.1's frozen sources
     - run release-1.1
   * - 1.0
     - ``make signoff`` at commit 50922eb
     - run release-1.0

Release 1.3 was rebuilt by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit de41fac into an empty build folder, in 3 h 36 min. The run rebuilt release 1.1's databases, applied ECO 1 and ECO 3 and signed off both ECO 3 levels under the release bars. ``pimc_branch_eco3`` passed 29 checks with its frozen goals met (11 cells added, none moved, resized or removed). ``pimc_top_eco3`` passed 31 checks with its netlist, placement, clock tree, ports, pins, pin order and outline unchanged. The command found no locked files beside that checkout, so ``lock`` was not applicable there; it passed in run eco3-1, run from the project's own checkout. ECO 3's databases, netlists, views and scan-chain report are byte for byte those of run eco3-1, where the ECO was first built and signed off on release 1.2's databases.

The same run took the configurations of releases 1.1 and 1.2 through lock, design and bench, and release 1.2's bench through ECO 3's RTL and netlists. On ECO 3's views with release 1.1's top, ``check-flat``, ``check-shift``, ``crossing-report``, ``check-slvt``, ``check-scan``, ``check-partition-power``, ``sim-divider-netlist``, ``sim-xprop`` (the four-state simulation, on both levels' final netlists) and ``handoff`` passed. ``check-clocks`` and ``check-routed-floorplan`` failed on their pending rows, whose figures are release 1.2's unchanged.

Release 1.2 was rebuilt by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout of commit c92cba4 into an empty build folder, in 2 h 25 min. The run rebuilt release 1.1's databases, applied ECO 1 and signed off both ECO levels under the release bars. ``pimc_branch_eco1`` passed 30 checks with its frozen goals met (36 cells added, none moved, resized or removed). ``pimc_top_eco1`` passed 32 checks with its netlist, placement, clock tree, ports, pins, pin order and outline unchanged. The ECO's databases, netlists, views and the report of every project check are byte for byte those of run eco1-1, where the ECO was first built and signed off on release 1.1's databases.

The same run took release 1.1's configurations through lock, design and bench, and release 1.1's bench through the ECO's RTL and netlists. On the ECO's views with release 1.1's top, ``check-flat``, ``check-shift``, ``crossing-report``, ``check-slvt``, ``check-scan``, ``check-partition-power``, ``sim-divider-netlist`` and ``handoff`` passed. ``check-clocks`` and ``check-routed-floorplan`` failed on their pending rows, whose figures are release 1.1's unchanged. The changes from release 1.0 to release 1.1 are described in run release-1.1.

Make targets
============

Besides ``make ci``, ``make signoff``, ``make signoff-1.2`` and ``make signoff-base``, these targets build or check parts of the design. The project's checks (``make check-clocks`` to ``make handoff``) are described in the Burlap-PIMC design plan, section Sign-off checks of the project, and each has a ``-fault`` twin that must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make branch-place``, ``make top-place``
     - the flow of each level through placement, each stage saved as a database under ``build/flow/<level>/``
   * - ``make branch-final``, ``make top-final``
     - each level through clock trees, routing, the ECO rounds, fill, extraction and GDS (the top needs the routed partition's views)
   * - ``make branch-eco``, ``make top-eco``
     - the ECO rounds on the routed database: hold at FF, at the top a second hold round with the test constraints, slew, load and setup at SS, and a last hold round
   * - ``make top-congestion``
     - the top's placement globally routed without a tree, to judge a floorplan
   * - ``make branch-abstract``
     - the partition's LEF and Liberty views for the top from its final stage, one corner a session
   * - ``make eco-source``
     - ECO 1's RTL, model and bench, which are release 1.1's sources copied to ``build/eco/src/`` with the patches of ``eco/`` applied
   * - ``make eco-layout``, ``eco-final``, ``eco-abstract``, ``eco-top``
     - ECO 1 on release 1.1's routed partition (``eco/eco1.tcl``), then fill, extraction, GDS and the partition's views from the flow's own stages in ``build/eco/flow/pimc_branch/``, and the top's database and layout with them in ``build/eco/flow/pimc_top/``
   * - ``make eco-checks``
     - the project's checks (the list of ``make signoff``) on the ECO's partition in release 1.1's top
   * - ``make eco-check-faults``
     - the planted faults of those checks on the same views
   * - ``make eco-timing``
     - the ECO's own paths at SS and FF in both modes (``eco-timing-fault`` shows it failing on release 1.1's partition)
   * - ``make eco3-source``
     - ECO 3's RTL, model and bench: release 1.1's sources copied to ``build/eco3/src/`` with ECO 1's patches and then ECO 3's applied
   * - ``make eco3-layout``, ``eco3-final``, ``eco3-abstract``, ``eco3-top``
     - ECO 3 on release 1.2's routed partition (``eco/eco3.tcl``), then fill, extraction, GDS and the partition's views in ``build/eco3/flow/pimc_branch/``, and the top's database and layout with them in ``build/eco3/flow/pimc_top/``
   * - ``make signoff-eco3-branch``, ``make signoff-eco3-top``
     - the sign-off command on ECO 3's configurations (``SIGNOFF_FLAGS`` passes ``--release`` or ``--record``)
   * - ``make eco3-checks``, ``make eco3-check-faults``
     - the project's checks on ECO 3's views of both levels, and their planted faults on the same views
   * - ``make sim-scan LEVEL=...``
     - the scan flush of a level's netlist, and ``sim-scan-fault`` its broken chain
   * - ``make sim-divider``, ``make sim-xprop``
     - the divider phase simulation, and the four-state run on the final netlists of both levels (release 1.1's unless ``TOP_NETLIST`` and ``BRANCH_NETLIST`` name others, as ``make signoff`` and the ECO check targets do); ``sim-xprop-fault`` cuts the partitions from the reset and must fail
   * - ``make check-pdn-fault``
     - the top's power-grid stage on two bad floorplans, each of which it must reject
   * - ``python3 model/gen_cases.py``
     - rewrites the bench vectors in ``tests/cases/`` from the reference model

Open items and known limitations
================================

Both levels of release 1.3 give SIGNOFF PASS under the release bars (``signoff run --release``) with ECO 1 and ECO 3 in the partition (run release-1.3), as both levels of release 1.2 (run release-1.2) and release 1.1 (run release-1.1) did. Two of the project's own checks fail on the rows of the pending list, so the design is not signed off. Release 1.1 rebuilt the design of the closure runs branch-route-5 and top-route-9, whose figures this document quotes wherever ECO 1 and ECO 3 left them unchanged. These items are open:

- Power is 115.0 mW in all at the workload (18.06 mW a partition). ECO 2, which is not in release 1.3, brought release 1.2 to 112.21 mW against the plan's 5% saving (at most 109.1 mW), and its configurations end SIGNOFF OPEN on that goal (runs eco2-branch-1, eco2-top-1). Its scripts run at commit cf95e23.

- The top's cells fill 45.1% of its rows against 53% (``make check-routed-floorplan``, pending), because the keep-out column is a fifth of the die's width at any size and holds more area than the SRAM field and the top's logic need. The die meets its goal (66,983 um2 against at most 67,300 um2).
- Clock insertion at the top's own flops misses its budgets after five attempts (``make check-clocks``, pending). Its ``clk_core``, ``clk_div2`` and ``clk_div4`` flops are clocked at up to 493, 486 and 478 ps at SS, routed, against 350, 420 and 420 ps (run release-1.1). The clock select, the replica (or the divider flop and its mux) and the trunk driver stand ahead of every trunk and take about 290 ps at SS. The four partition ``clk_core`` pins get the clock at 242.6 to 246.8 ps against their 225 ps, within 4.2 ps of each other. Every partition register meets its budget (the latest ``clk_core`` flop at 592.7 ps against 595 ps), and every skew and the crossing skew (75.6 ps at worst, at SS) pass.
- The top's hold at sign-off is thin. It is +0.7 ps at FF in shift (port ``env_2[8]``) and +1.2 ps in ``func`` (an SRAM write-data pin), where the ECO rounds repaired to a 10 ps margin with the flow's own extraction.
- The timing models carry no on-chip variation in their setup and hold arcs, so the chip must add the margins of Hand-off views at the sample inputs (54.7 ps of setup and 55.3 ps of hold at SS) or time those ports against the netlists. Release 1.0's views had one late model a level, whose shortest ``rx_out_*`` delay was up to 32.9 ps late at SS (run handoff-1).
- The top's flow and sign-off time the partition's receive pins on its Liberty view, whose checks are scalars at an ideal slew. A top model written on that view asked up to 26.6 ps less setup and 20.7 ps less hold at ``rx_in`` at SS than the netlists (run handoff-2). Flat timing of both levels' netlists (``make check-flat``, both modes, SS and FF) times those paths and passes.
- The partition's early ``rx_in`` allowance is the lead of the top's mean ``clk_div4`` arrival over the partition's own mean ``clk_core`` arrival, plus 20 ps. It is derived from the trees as measured and must be derived again whenever either tree changes. It covers the functional mode only. In test mode the inputs change at the top's ``scan_clk`` arrival, and the top's ECO hold rounds pad them with hold cells in the port-buffer row.
- The partition's hand-off SDC gives ``rx_in*`` the slow corner's minimum input delay (-100 ps against the partition's own mean ``clk_core`` arrival), since one file serves every corner. The partition's flow and sign-off use -75 ps at TT and -65 ps at FF.
- Partition registers cannot be accessed reliably in test mode (interface specification, Bus responses).
- ECO 1's detailed routing also moved the wires of 14 partition nets that the ECO did not touch, beside its new cells, to clear its violations. The sign-off therefore counts 106 rerouted nets against the script's 92 (run eco1-1). Every release 1.1 cell kept its place and master.
- A clipped sample taken just before a write that sets ``ADAPT_EN`` and ``CLIP_SKIP`` together can still be applied, because ``ADAPT_EN`` acts at the tap write. Software that must never apply a clipped sample sets ``CLIP_SKIP`` in a write of its own before it sets ``ADAPT_EN`` (interface specification, Contention outcomes, and design review row E7).
- The interface specification bounds the window in which a ``CLIP_SKIP`` write takes effect from the pipeline's timing (the old setting for samples before the write's address phase, the new one after its OKAY). The clip test keeps clipped samples well outside each write's window, so it does not test where the boundary falls (design review row E5).
- Release 1.1's bench reads only bits 7:4 and 31:12 of ``BCTRL`` as zero. The ECO's bench reads bits 7:2 as zero too.
- For release 1.3, ``make signoff`` runs the configurations of releases 1.1 and 1.2 for lock, design and bench only. Their full sign-off is those releases' record, and ECO 3's frozen checks compare the rebuilt databases with release 1.2's.
- ECO 3's detailed routing also moved the wires of 14 partition nets that the ECO did not touch, beside its new cells (run eco3-1). Every release 1.2 cell kept its place and master.
- In test mode the FIR's delay line and ``head_valid`` shift on every ``scan_clk`` edge, and the NLMS takes each error twice a period. Test mode does not support adaptation, and capture with the taps at their reset value gives ``rx_in`` three marks later on ``rx_out`` with its own valid bit.
- The bench test ``sync_close`` compares each stream with close ``sync`` edges against the same stream without them, not against the reference model, and covers 28 listed and 40 random sequences. At the top, a mutant that inverts the load of ``result_valid`` in one partition is not caught (mutants still 93% and 80%, above their limits).
- The phase and receive-enable assertions live in the RTL, since the bench may not reach inside the design, so netlist and mutant runs carry no such check. The netlist divider simulation checks the same phase relation from outside.
- From global routing on, the top's databases of release 1.1 differ from the closure build's in 1,348 bytes, while their DEF, routing guides, final netlist and GDS are identical (run release-1.1). The cause was not traced. The partition's databases repeat bit for bit.
- The partition's ECO design round stopped once with RSZ-0074, a global route that the resizer could not rebuild after the hold round's incremental routing, in a run on the first partition tree. It has not recurred with the same scripts.
