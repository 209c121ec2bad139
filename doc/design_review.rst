=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. A second round of cases came from a later reading of the plan against the requirements. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it, named as it is run. Bench runs are the ``+test=`` runs of ``tb/pimc_tb.sv``; make targets are those of the repository's Makefile.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM model ORs a write into the old word, so an IQ word that held sample 4 reads back mixed with sample 516, and from power-up X the history output stays X.
     - serious
     - Every simulation uses the project's own model (plain overwrite, old word on ``rd_out`` during a write, X while ``ce_in`` is low). Supply pairs are written as one word in the odd sample's slot.
     - bench ``test=workload`` (more than 1,024 periods past the fill, every history rewritten, bit-exact against the model), on RTL and on both netlists through sign-off's gate simulation
   * - R2
     - A divider that is never reset counts from X in a four-state simulator, so no divided clock toggles and no divided-domain register leaves reset.
     - serious
     - Each divider loads its aligned count on the assertion and on the release of the distributed reset and runs in between, the same way in all five.
     - ``make sim-xprop`` (four-state Icarus run, no control output unknown after reset), ``make sim-divider``
   * - R3
     - A two-stage synchronizer on ``hresetn`` keeps the slave in reset over the first address phase, and that write is lost with an OKAY response.
     - serious
     - ``hresetn`` is used directly as the synchronous reset of the ``hclk`` side.
     - bench ``test=reset_ahb`` (write in the first cycle after ``hresetn`` rises, read back)
   * - R4
     - After ``rst_core_n`` alone the release resolves on one of two core edges, and a transmit source that assumes the other one loses half its input budget.
     - serious
     - ``sample_phase`` marks the core cycle before every ``clk_div4`` rising edge at the south edge, with a locked output budget.
     - bench ``test=reset_core`` and ``test=sync`` (``sample_phase`` against the sample timing after each reset and each ``sync``); sign-off ``sdc``
   * - R5
     - Only the divided clock path carries the divider flop and its test mux, so the worst ``clk_div2`` to ``clk_core`` crossing pair reaches 130 to 180 ps at SS against 100 ps, while FF hides it.
     - serious
     - The root of ``clk_core`` at every level passes through ``pimc_clock_root`` (ICG held enabled, the same mux cell, a buffer); divider, muxes and clock buffers in LVT.
     - ``make crossing-report`` at SS and FF, the partition alone and the top from its port (run top-route-6: worst pair 68.3 ps at SS, 38.7 ps at FF; release 1.0: 68.3 ps at SS, 41.5 ps at FF)
   * - R6
     - ``hist_x`` launched by the top's ``clk_div4`` and captured by the partition's ``clk_core`` crosses the boundary with 230 ps of skew, and its hold padding was underestimated.
     - serious
     - No pair of a ``clk_core`` and a divided-clock register crosses the boundary (R14); about 1,500 hold buffers are in the top's area; the top's ``clk_core`` flops aim at 320 ps.
     - ``make check-flat`` at SS and FF and ``make crossing-report`` (runs top-route-6 and release 1.0: no unlike-clock pair crosses the boundary, flat hold +4.3 ps)
   * - R7
     - Counted to the plan's own endpoint the NLMS loop took 9 ``clk_div2`` cycles against 8.
     - serious
     - The endpoint is the accumulation of the first product that uses the update. The second update goes to a tap in slots 2 and 3, so the loop is 6.5 to 8 cycles for both.
     - the latency assertion in ``pimc_branch`` in every bench run, and the bit-exact comparison in ``test=workload``
   * - R8
     - A 250 x 167 um outline left the top's cells at 29% against 53%.
     - serious
     - Wider, shorter partitions, an outline of about 255 x 170 um and a 62 um SRAM strip of mirrored pairs; both levels recomputed from the first synthesis.
     - ``make check-floorplan`` in CI (utilization of each level, keep-out, pin sides, channels)
   * - R9
     - The FIR's sum exists for one core cycle only, and the plan listed one of five crossing groups.
     - moderate
     - A ``clk_core`` estimate register holds each sum until the next one; five crossing groups are listed.
     - crossing-skew report over all five groups (first full pass)
   * - R10
     - A ``sync`` two core cycles off stretches one period to six core cycles, and a FIR select that follows the held count adds one product three times.
     - moderate
     - Operand select, accumulate enable and dump come from the partition divider's count and step; a held cycle adds nothing.
     - bench ``test=sync`` (each of the four offsets while streaming, bit-exact)
   * - R11
     - With ``scan_en`` held at 1 the timer passes no edge through the ICGs, so the flow repairs no hold on the coefficient registers' shift paths.
     - moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free; the sign-off modes hold them by case analysis.
     - sign-off hold in ``shift`` at FF, the shift check with ``scan_en`` free (S1), and the scan shift simulation (first full pass)
   * - R12
     - A ``clk_div4`` to ``clk_div2`` path gets 1.778 ns from the timer, more than the required one core period.
     - moderate
     - ``set_max_delay`` of one core period on those crossings, with its reason.
     - sign-off ``sdc`` and ``exceptions``; ``signoff run --early`` in CI
   * - R13
     - At 0.15 um2 a cell the partition's area was underestimated by the FIR's pipeline flops.
     - moderate
     - Planned at 0.17 um2 a cell, 7,300 um2 of core.
     - cell count and area at first synthesis (trial-synthesis record), placed utilization
   * - R14
     - The timing-model writer makes arcs only against port clocks, so partition ports registered on the internal ``clk_div4`` would be untimed at the top.
     - serious
     - Every boundary signal is launched and captured by phase-enabled ``clk_core`` registers; each level changes clock inside itself.
     - sign-off ``constrained`` and ``slack`` at the top on the partition's Liberty, and flat timing
   * - R15
     - With the partitions flush against the east edge the 264 east ports have no room for buffers or registers, and top wires may cross a partition only on M7.
     - serious
     - The partitions stop about 6 um short of the east edge; that strip holds the port buffers and receive registers.
     - sign-off ``electrical`` at the top, ``make check-floorplan`` (pin sides, strip)
   * - R16
     - Read as sign-off's ``utilisation_pct``, the top's 53% needs a die of about 61,000 um2.
     - moderate
     - The top's utilization is its standard cells over the placeable area; sign-off's figure is reported beside it.
     - ``make check-floorplan``

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Sign-off holds ``scan_en`` at 1 in ``shift``, so no register behind a clock gate, and nothing behind the ICG at the root of each ``clk_core`` tree, is timed there. A 15 ps hold miss on a shift path from ``clk_div2`` to ``clk_core`` would pass sign-off and a zero-delay shift simulation.
     - serious
     - An own timing check on the final netlist and parasitics of each level, at SS and FF, with ``test_mode`` held at 1 as on the tester and ``scan_en`` free, so that shift and capture are timed together, failing on any violation or unclocked register.
     - ``make check-shift`` and its faults ``make check-shift-fault``, in ``make signoff``; passes at both levels on the final views of run top-route-4
   * - S2
     - The top's static IR check knew only the SRAMs' power, while the partitions draw most of the current through the top's straps.
     - serious
     - Each partition is given its own run's workload power at the top (sign-off's default for a hardened block), and the top's IR report is read to confirm every partition and SRAM carries power.
     - sign-off ``ir`` at the top and ``make check-partition-power`` with its fault, in ``make signoff``; run on a committed case only, since the top has no sign-off run yet
   * - S3
     - With separate valids, a one-period gap in ``env_valid`` alone would shift the supply history against the IQ history until the next reset.
     - serious
     - Both histories advance every sample period; a missing sample is stored as zero and keeps ``hist_valid`` low, which stops adaptation, for as long as a delayed read can reach it.
     - bench ``test=gaps`` (independent gaps and staggered starts, bit-exact)
   * - S4
     - Loading the divider counts for the whole reset stops ``clk_div4``, so the synchronous reset cannot clear ``rx_out_valid`` and a frozen sample stays valid for the whole reset.
     - serious
     - The counts are loaded only on the first cycle of the reset's assertion and of its release and run in between; the logic reset holds two ``clk_div4`` periods past the release.
     - bench ``test=reset_core`` (``rx_out_valid`` low within a bound after the reset starts), ``make sim-divider``

Revision after the first full pass
==================================

The clock structure and the outline were revised after the first full pass (runs branch-route-2 and top-route-4). The revision's arithmetic was checked against the requirements, and the detailed design (the clock-generation group, the trunks and the floorplan, as the plan and the flow scripts state them) was then read before its first run by a reviewer who had only the requirements, the plan and the change, and who worked concrete failing cases through it (rows C).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With every channel between the partitions removed, the stack fills the core's height east of the spine. The partitions block M1 to M6 and the top's M7 runs north to south, so the east strip's receive registers get no clock, reset, enable or scan chain, and the die margin has no rows for a buffer.
     - serious
     - One channel of 4.32 um stays between branches 1 and 2 as the only east-west route to the strip and counts in the outline. The strip's clock branch runs through it.
     - floorplan check (``stack`` and ``east_strip`` items) and its fault ``tests/faults/floorplan_stack.tcl``; global routing without overflow in runs top-floor-1 and top-floor-2; the clock report at the strip's registers
   * - V2
     - At the outline first derived, a 12,900 um2 partition leaves about 4 um beside the keep-out, and the top's rows come to 47.5% because the SRAM pin channels are rows and the partitions' halos were left out. 53% needs about 67,300 um2, which leaves under 2 um for a spine that overflowed at 2.6 um.
     - serious
     - The goal is the outline that the targets give, 67,300 um2. The smallest routable outline is expected near 69,000 to 70,000 um2 with the top near 40% or less, so both stand as listed misses with that cause after three placed floorplans.
     - the ``die_area_um2`` goal at sign-off; the floorplan check's ``die_area`` and ``utilization`` items; runs top-floor-1 to top-floor-3 (70,450, 69,885 and 69,415 um2; the last overflows)
   * - V3
     - The replica-to-leaf chain took 248 ps in run top-cts-3, and the east branch adds about 0.48 ps/um. The strip lies up to about 470 um of trunk from a southwest entry, so its flops land at 460 to 510 ps against 350 and 420 ps.
     - serious
     - The 350 ps is shared as about 120 ps (port buffer, replica, trunk driver), 150 ps (trunk to the farthest tap) and 80 ps (leaf). The group stands above the keep-out, nearer the strip's channel than the port. Capturing the receive ports inside the partition under its 595 ps ceiling is the named alternative, with its own review.
     - ``make check-clocks`` after the clock stage and global routing, and on the final views
   * - V4
     - The signed-off partition takes about 459 ps from its pin to its latest flop over 250 um. With 280 ps from the top to the pins, its flops land near 646 ps against 595 ps.
     - serious
     - The top delivers ``clk_core`` to every partition pin within about 130 ps from the clock select, ahead of the top's replica, on a spine of its own. The partition's designed trunk is the margin.
     - ``make check-clocks`` at the partitions' flops at SS (the partition alone is judged against 595 less 130 ps)
   * - V5
     - The paths from tree registers into the clock-generation group were first said to gain setup margin. They run from a late clock into an early one and lose about 300 ps of the 889 ps period.
     - moderate
     - Corrected in the plan: they keep about 280 ps for one level of load and align logic and cannot miss hold.
     - sign-off setup at SS on the load and align paths into ``u_divider``
   * - C1
     - The top's 350 ps share (120 ps for port buffer, replica and trunk driver) leaves out the clock select ahead of the replica, and the replica path itself is about 130 ps in LVT, so that share is nearer 200 ps and the top's flops land near 430 ps. The plan's line "divided clocks as ``clk_core`` plus the divider flop" contradicts the replica, which cancels the flop.
     - serious
     - The budget table states the clock select and the replica path. The top's insertion is judged on the built trees, and a miss stands in the pending list with its stage figures.
     - ``make check-clocks`` at the top's flops after the clock stage and on the final views
   * - C2
     - The trees below the roots are matched to the slowest, so ``clk_core`` in the partition is lifted toward the divided clocks' 620 ps, over 595 ps; 130 + 459 ps leaves 6 ps even without that.
     - serious
     - The partition's trunk from its west edge replaces the centre-rooted tree of the 459 ps figure, and its result is read at the clock stage before routing.
     - ``make check-clocks`` on the partition alone and at the top
   * - C3
     - The trunk rule of double width and spacing gives 0.048 um on M4 and M5 and 0.064 um on M6, which the kit's width tables forbid (0.024, 0.12, 0.216 um on M4 and M5), and wide wires need 72 nm of space.
     - serious
     - The trunk rule keeps the minimum width and doubles the spacing, as the tree builder's own rule for root nets does.
     - detailed routing without markers and sign-off DRC on both levels
   * - C4
     - The load and align requests reach the group through four to six gate levels, and ``load`` comes from the reset control far from the entry, with about 330 ps left at the partition after the tree's latency. A missed release load in the group alone would leave the divided clocks and the datapath phase apart until the next ``sync``.
     - moderate
     - Kept as one cycle: the path is timed at one core period from the late tree clock into the early group clock, so sign-off's setup sees it. Registering the requests inside the group is the fallback if it misses.
     - sign-off setup at SS on the paths into ``u_divider``; the bench's phase assertion
   * - C5
     - The taps were matched before the clock-gate step, and the gate step could move a gate onto the trunk net, past its tap's matching delay. A tap that serves only gates was skipped silently.
     - moderate
     - The taps are matched after the gate step, a gate never climbs above its tap, and a tap with no register gets a warning.
     - the clock stage's log and ``make check-clocks`` skew at both levels
   * - C6
     - Boundary paths between the top and the partitions need far more hold padding than the plan's 90 ps (about 250 ps at SS and 130 ps at FF with the partitions' later clock), crowding the west pins and the spine.
     - moderate
     - The flow's hold repair pads them at FF and in shift; the count and area are read from the run.
     - sign-off hold at FF, global routing overflow in the spine
   * - C7
     - The flow change built no trunks at the top.
     - moderate
     - The top's configuration sets the entry, trunk taps above and beside the SRAM field, and the east branch through the channel.
     - the top's clock stage (``FLW-0016`` and ``FLW-0014`` lines) and ``make check-clocks``
   * - C8
     - At the top the four partition pins share the group's clock net, so a long spine wire would load the entry.
     - moderate
     - The partitions hang on the spine's own root buffer, which the flow inserts before the entry check, so only one short input is on the entry net.
     - the clock stage's entry check (``FLW-0017``)
   * - C9
     - The group's seven flops are scan flops stitched by placement and then moved to the entry, so each hop from a group flop into a tree flop needs hold padding of about the tree's latency in shift.
     - moderate
     - Left to the shift hold passes, which pad those few hops.
     - sign-off hold in ``shift`` at FF; ``make check-shift``
   * - C10
     - The clock check leaves the group out of the domains but could not catch a group flop left on a tree leaf, and the flow checked only outsiders on the entry net.
     - moderate
     - The flow stops if a group flop is clocked from another net (``FLW-0019``), and the clock check fails when a level's group flops spread over more than 50 ps. The exemption is stated in the plan.
     - ``make check-clocks`` (``group`` rows)
   * - C11
     - The partition's 52.38 um height is not a multiple of the 0.432 um placement grid, so abutted partitions stand 0.324 um apart and the channel is 4.644 um.
     - minor
     - Accepted: no row fits the slivers, and the floorplan check counts a gap under one grid step as abutted.
     - floorplan check ``stack`` item
   * - C12
     - Before the first load, and after a scan shift until the next load, the two phase counts may differ.
     - minor
     - The phase assertion runs from the first load and stops in test mode. A reset or ``sync`` after test mode is needed before functional use.
     - bench phase assertion; ``make sim-divider``
   * - C13
     - Only the first gate ahead of each group flop is moved to the entry with it.
     - minor
     - Accepted: the group's internal paths are on one clock at the root and are timed at one core period.
     - sign-off setup at SS
   * - C14
     - In shift the replica's buffer after its mux gives ``clk_core`` one buffer more than the divided clocks, about 20 ps.
     - minor
     - Accepted: shift hold is repaired with the test constraints at SS and FF.
     - sign-off hold in ``shift``; ``make check-shift``
   * - C15
     - The plan says that OpenSTA passes no edge through a clock gate whose enable is held at 1, while ``func`` holds the replica's enable at 1 through the inverter.
     - minor
     - The statement applies to a constant tie in the flow's timer; sign-off times the registers behind it in ``func``.
     - sign-off ``constrained`` (no unclocked register in ``func``)
   * - C16
     - The north pin span of 68 um is wider than the 64.8 um column.
     - minor
     - The span starts at the west corner, so its end stays 2.4 um short of branch 0's halo.
     - floorplan check ``pins`` item

Receive ports in the partitions
===============================

The revision that moves the receive registers into the partition and removes the east strip and the channel was reviewed against the requirements and the revised plan in the same way. Rows W1 to W5 come from the review of the revised plan before its design work, rows W6 to W9 from a second reading of the revised specification once the RTL and the first placed floorplan were settled.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With nothing east of the stack, all 264 receive ports fail sign-off's port-buffer item. A 1.5 um buffer row holds three sites after the endcaps, where a BUFx2 needs five. The partition grows by at least 48 um2 of moved scan flops, and a keep-out rounded to 2.16 um steps widens it past the SRAM column, so the die comes to about 67,390 um2.
     - serious
     - A row of port buffers 1.62 um wide stays east of the stack, with each buffer placed by script in the free slot nearest its port. The keep-out is rounded to one row. The partitions abut on the M4 pin pitch (0.048 um) rather than the 0.432 um grid, which saves 0.97 um of height. The partition keeps its outline.
     - the top's floorplan stage and ``make check-routed-floorplan`` (stack, east strip, die area); sign-off ``electrical`` and the die-area goal at the top
   * - W2
     - The matched feed puts about 181 um of wire and three stages ahead of each partition pin, at least 141 ps from the clock select, so the pins land 200 to 230 ps after the port rather than 130. With 465.6 ps inside the partition its flops land near 656 ps against 595, and the top's farthest register near 380 ps against 350.
     - serious
     - The pins are budgeted at 225 ps from the port, and the partition's pin-to-flop delay is designed toward 370 ps. A budget still missed stays listed with the stage delays that set it.
     - ``make check-clocks`` (each partition pin, the pins' spread and the top's latest flop)
   * - W3
     - The partition counts the 1.42 ns budget from its own mean ``clk_core`` arrival, about 540 ps after the top's port at SS, and the top from its ``clk_div4`` mean, at most 420 ps. ``rx_in`` then changes about 100 ps early at SS and 65 ps at FF, so every receive bit misses hold at the top, which has no rows to pad them.
     - moderate
     - The partition's minimum ``rx_in`` input delay is negative by that difference plus 20 ps at each corner, so the hold padding lies inside the partition next to its pins. The figures are derived again whenever either tree changes.
     - sign-off hold at the top on ``rx_in_*`` at SS and FF; ``make check-flat`` in both modes
   * - W4
     - The partition's own ``clk_div2`` spread is 82.6 ps. With 20 ps between the pins it comes to 102.6 ps against 100, and ``scan_clk`` in ``shift`` to about 109 ps.
     - moderate
     - The four pins hang on one matched tree (root, middle and pair buffers in the spine) and must match within 10 ps, which the clock check judges. The partition's latest ``clk_div2`` leaves are rebalanced.
     - ``make check-clocks`` at SS and FF in ``func`` and ``shift``
   * - W5
     - Once ``rx_out`` launches inside the partition, the top's hand-off model and the comparison's reference (the top with the partition's Liberty) share the partition's one late clock-to-output arc, so the comparison reads near zero while the true shortest delay is earlier.
     - moderate
     - The model is compared with flat timing of both levels' netlists with their parasitics, and the margin that remains is stated in the integration notes. Written on the partition's view, the model asked up to 26.6 ps less setup at ``rx_in`` than the netlists at SS and gave ``rx_out`` 5 to 10 ps early, because that view states its checks as scalars and its delays by load alone, both at an ideal slew at its pins. The top's model is now written from both levels' netlists and parasitics, and agrees with flat timing within 2.3 ps at every corner on the views of run top-route-9.
     - ``make handoff`` against the flat reference at SS, TT and FF
   * - W6
     - The plan said that no multicycle path is used, so the receive registers, which load one core edge in four, would be timed at one core period: ``rx_in`` about 378 ps short at SS, ``rx_out`` about 740 ps.
     - serious
     - The constraints of both levels already carried a setup multicycle of four core periods with hold at the launching edge on the receive ports. The plan's exceptions table now lists it with its reason and names the enable assertion as its proof.
     - sign-off setup and hold on ``rx_in_*`` and ``rx_out_*`` at both levels; ``make check-flat``; the assertion's fault ``tests/faults/branch_sample_phase.patch``
   * - W7
     - The plan's constraints section still gave the receive ports the 356 ps boundary budget with a minimum of 0, and the interface named no minimum at the top, so a constraint file written from it would pad no receive hold in the partition and leave 33 endpoints a copy short of hold by about 110 ps at FF.
     - moderate
     - The receive budgets now stand in one place in the plan (1.42 ns over four core periods, minimum input delay 0 at the top and, in the partition, the measured lead plus 20 ps at each corner: -100, -75 and -65 ps at SS, TT and FF since runs top-route-7 and branch-route-4), and the interface states the top's minimum delays.
     - sign-off hold at the top on ``rx_in_*``; ``make check-flat``
   * - W8
     - The plan did not say how the 3% static IR limit is shared between the levels, whose drops add.
     - moderate
     - The limits already hold 1.5% for each level; the plan now states the split and that the partition's share counts from its own M6 pins.
     - sign-off ``ir`` at each level against 1.5%
   * - W9
     - The plan declared only the 350 ps ``clk_core`` insertion at the top's flops as an expected miss, while its own figures put the divided clocks there over 420 ps too.
     - minor
     - Both are declared as expected misses, and the pending list carries their figures and cause.
     - ``make check-clocks``

Release 1.2: ECO 1, clipped receive samples
===========================================

The functional change of ECO 1 (``BCTRL`` bit 1, ``CLIP_SKIP``) was reviewed in the same way. Rows E1 to E3 come from the review of the revised plan, rows E4 to E8 from a fault hunt on the revised interface specification and design plan, given only the requirements and those two documents, before the layout script was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The update-latency assertion in ``pimc_branch`` keeps its own copy of the update schedule and advances it on every ``err_valid`` sample. With ``TAPS`` 3 and ``ADAPT_EN`` and ``CLIP_SKIP`` set, a clipped sample moves the assertion's slot but not the NLMS's ``ia``, so the next update of tap 2 is timed from the wrong error: 17 core edges against 16, and 19 for the second tap, until reset.
     - serious
     - The RTL patch drives the assertion's schedule from the same qualified valid as the NLMS (``update_valid``).
     - bench ``test=capture,next=clip`` (clipped samples among normal ones, ``CLIP_SKIP`` cleared mid-stream, the assertion live) on the ECO's RTL and netlists
   * - E2
     - The partition's final database is filled, so there is no free site. Starting from it, every new cell removes a filler and fails "no base cell removed"; starting before fill and filling again, every filler counts as added against a bound meant for the ECO's logic.
     - moderate
     - The ECO starts from release 1.1's routed database before fill (``7_eco.odb``) and fills again. With the fillers named under the ``[frozen]`` table's ``except``, the first sign-off run failed the table because that name matched no change: the comparison leaves fillers out by itself, and it counted 36 added cells, the ECO's own five registers and 31 gates. The ``except`` was dropped and the bound set at 36.
     - sign-off ``frozen`` and the ``cells_added`` goal of ``pimc_branch_eco1``
   * - E3
     - ``BCTRL`` bit 1 read as zero and ignored writes in release 1.1, so a driver that writes 0x403 gets different taps, ``UPDATES`` and ``rx_out`` on release 1.2.
     - minor
     - The interface specification states that bit 1 is defined from release 1.2 and what release 1.1 software sees. The ECO's bench reads bits 7:2 and 31:12 as zero, and the ``unread_input`` reason for ``cfg_wdata`` names bit 1. The locked bench never sets bit 1: its random ``BCTRL`` writes are masked with 0x0F01, its other writes are 0x400, 0x401 and 0x501, and its writes to absent bits set 31:12 and 7:4, which are also the only bits that it reads as zero.
     - the locked bench on the ECO's RTL and netlists (sign-off ``bench`` and ``gatesim`` of the ``locked`` bench variant); the patched bench's register test
   * - E4
     - A change of ``ADAPT_EN`` reaches the NLMS at a ``clk_div4`` edge, but ``ADAPT_EN`` gates each tap write as it is made, so the edge can fall between the two writes of one sample and ``UPDATES`` counts one of them. "As for ``ADAPT_EN``" then left open whether a sample could be half skipped by ``CLIP_SKIP``.
     - serious
     - ``CLIP_SKIP`` is sampled once for each error sample, with its valid bit and clip flag, when the NLMS takes the error, so both writes, ``UPDATES`` and both counters follow one decision. The interface states this, and states the split that ``ADAPT_EN`` allows (release 1.1's behaviour, unchanged).
     - bench ``test=capture,next=clip`` (taps and ``UPDATES`` against the model after every change of ``CLIP_SKIP``)
   * - E5
     - The window after a ``CLIP_SKIP`` write was only "the few periods of the access", so a test could not tell whether a clipped sample 20 periods after the OKAY must be skipped.
     - moderate
     - Samples accepted before the write's address phase follow the old setting and samples accepted after its OKAY the new one, with exactly one boundary between.
     - bench ``test=capture,next=clip``, whose case keeps valid clipped samples from 8 periods before to 40 periods after each ``BCTRL`` write, so it checks the settings on both sides of each write but not where between them the boundary falls
   * - E6
     - Release 1.1 never asked that unlisted bits be written as zero, and ``ID`` and ``PARAM`` are the same in both releases, so a release 1.1 test that writes 0xFFFFFFFF to ``BCTRL`` reads 0xF03 back and turns ``CLIP_SKIP`` on unseen.
     - moderate
     - No capability bit, since the top's RTL does not change in an ECO of the partition. The interface states what release 1.1 software sees, asks software to write unlisted bits as zero, and gives a probe (write bit 1 and read it back before the stream starts).
     - the patched bench's register test (bit 1 reads back, bits 7:2 and 31:12 read zero)
   * - E7
     - ``ADAPT_EN`` and ``CLIP_SKIP`` set in one write act at different points of the NLMS, so a clipped sample taken just before the write can still be applied after it.
     - moderate
     - The interface says so and tells software that must never apply a clipped sample to set ``CLIP_SKIP`` in a write of its own before ``ADAPT_EN``.
     - none beyond the text; the order is the software's
   * - E8
     - "Each tap is updated every sixth valid sample" and "the next valid sample updates the skipped one's taps" were false once samples are skipped or updates are not applied.
     - minor
     - The plan counts the samples that the NLMS takes, and the interface says that the skipped taps move to the next sample taken, which updates them only if its own update is applied.
     - bench ``test=capture,next=clip`` against the model

ECO 2: power recovery (not released)
====================================

The plan for ECO 2 was reviewed against the requirements and the plan's section on the revision before the scripts were written (rows P1 to P5). Each fix is in the ECO's scripts (``eco/eco2_vt.tcl``, ``eco/eco2_leaves.tcl``, ``eco/eco2_hold.tcl``, ``eco/eco2_route.tcl``, settings in ``eco/eco2.cfg.tcl``) or in the plan's section ECO 2: power recovery.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A clock gate added by the ECO with its test enable on ``test_mode`` passes no edge in OpenSTA while the shift check holds ``test_mode`` at 1, so its bank goes untimed there, and in capture the bank loads where release 1.2 held. A gate driven by the mux select alone also stops a synchronous reset while the enable is low.
     - serious
     - A gate's test enable is ``scan_en`` and its enable the register's whole load condition, reset included. ECO 2 as built adds no clock gate: the method was judged on its what-if (about 0.17 mW a partition, run eco2-power) and not applied, so the row has no cell to apply to.
     - sign-off ``frozen`` (``logic`` kept, no cell added) and ``equiv`` of ``pimc_branch_eco2`` (run eco2-branch-1) and ``pimc_top_eco2`` (run eco2-top-1); ``make check-shift`` and ``check-flat`` in ``shift`` on ECO 2's views
   * - P2
     - A new gate's delay taken out higher up its leaf moves every other register under that leaf earlier, against the top's +0.7 ps of boundary hold and the partition's 2.3 ps of insertion budget; a gate and a buffer scale differently from SS to FF.
     - serious
     - No gate was added (P1). The clock method that was applied, smaller leaf buffers, keeps every leaf that clocks a boundary register and every leaf that shares a tap with one, and takes back a leaf whose registers lose setup below the floor, pass the slew bound, or lie on a thin hold path at FF in either set of constraints.
     - ``make check-clocks`` and ``crossing-report`` on ECO 2's views at SS and FF (the latest partition ``clk_core`` register unchanged at 592.7 ps, crossing skew 72.8 and 37.6 ps); sign-off hold at both levels (run eco2-branch-1)
   * - P3
     - Both outlines are frozen, so recovered area lowers utilization: the top's pending row gets worse with the first smaller cell, and a partition saving beyond its headroom fails the floorplan check.
     - moderate
     - Threshold-voltage swaps keep the footprint. A smaller leaf stands at its old origin inside its old footprint, so the partition's area falls by the leaves' saving only (12.3 um2). The top's cells are only swapped, so its area and its utilization row do not change.
     - ``make check-routed-floorplan`` on ECO 2's databases; the sign-off's cell area at both levels
   * - P4
     - Some margins span both levels: a partition ECO that moves its boundary capture registers eats the top's +0.7 ps of hold; a top ECO that changes the spine or the ``clk_div4`` tree moves the reference of the partition's ``rx_in`` allowance.
     - serious
     - Neither level changes the spine and partition feed, the top's ``clk_div4`` tree or any clock-network cell of the top. In the partition the cells between the data ports and the first and last registers, those registers included, keep their cells, and so do the leaves of the boundary registers and every leaf on a tap with one. The partition's dry run was judged by flat timing of both levels' netlists in both modes at SS and FF: the boundary paths moved by at most 0.6 ps, hold into the partitions by 0.2 to 0.3 ps (run eco2-branch-1).
     - ``make check-flat`` in both modes at SS and FF with ECO 2's partition in release 1.2's top (the dry run) and with both levels' ECO 2 views
   * - P5
     - A divider flop has a full period of D slack, so a swap by slack picks it, and every divided clock of its level then arrives later against ``clk_core``, spending crossing skew and hold.
     - moderate
     - The clock-generation group of each level (``u_core_root``, ``u_divider`` and ``u_phase`` in the partition, ``u_clock.u_clk_sel``, ``u_core_root``, ``u_divider`` and ``u_phase`` at the top) and every cell on one of its nets, every cell named ``clock_*``, every cell whose output carries a clock and every clock gate are left out of the swaps. A first dry run, which left out only the named group, swapped an inverter that synthesis named without a module between a divider flop and its clock mux.
     - ``make crossing-report`` and ``check-clocks`` on ECO 2's views at SS and FF; the swap lists (``reports/eco2_changes.rpt`` of each level)
