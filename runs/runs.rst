====
Runs
====

Every run that decided something, in order. WNS and TNS are setup at SS with the flow's constraints (ideal clocks before the clock tree, propagated after it), or the sign-off command's figures where the run reached it, hold is the worst hold slack, area is the standard-cell area. Figures are for the partition ``pimc_branch`` unless the level says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-synthesis
     - pimc_branch
     - synthesis, TAPS 3, 4, 5
     -
     -
     -
     -
     -
     - 6,170 / 6,440 / 7,400
     - `Trial synthesis <trial-synthesis.rst>`_
   * - branch-place-1
     - pimc_branch
     - global and detailed placement, TAPS 3
     - -181
     - -32.4
     - +29.5
     - not routed
     - not routed
     - 6,696
     - `First partition placement <branch-place-1.rst>`_
   * - branch-place-2
     - pimc_branch
     - global and detailed placement, TAPS 3
     - -116
     - -3.7
     - +34.3
     - not routed
     - not routed
     - 6,891
     - `Second partition placement <branch-place-2.rst>`_
   * - branch-place-3
     - pimc_branch
     - global and detailed placement, TAPS 3
     - +17
     - 0
     - +13.5
     - not routed
     - not routed
     - 7,006
     - `Third partition placement <branch-place-3.rst>`_
   * - top-place-1
     - pimc_top
     - global and detailed placement, on the partition's views from placement
     - +71
     - 0
     - +9.9
     - not routed
     - not routed
     - 2,327
     - `First top placement <top-place-1.rst>`_
   * - scan-1
     - both
     - global and detailed placement, scan chains stitched
     - +64 / +72
     - 0 / 0
     - +21.3 / +9.9
     - not routed
     - not routed
     - 7,012 / 2,324
     - `First scan insertion <scan-1.rst>`_
   * - top-cts-1
     - pimc_top
     - clock trees and global routing
     - -199
     - -24.8
     - -70.6
     - 15,416
     - not routed
     - 2,626
     - `First top clock tree and global route <top-cts-1.rst>`_
   * - top-cts-2
     - pimc_top
     - clock trees and global routing
     - -141
     - -6.7
     - -16
     - 0
     - not routed
     - 2,623
     - `Second top clock tree and global route <top-cts-2.rst>`_
   * - branch-route-1
     - pimc_branch
     - GDS and sign-off (SIGNOFF FAIL, 3 checks)
     - +2.4
     - 0
     - -25.6
     - 0
     - 0
     - 7,175
     - `First partition to GDS <branch-route-1.rst>`_
   * - top-cts-3
     - pimc_top
     - clock trees and global routing, on the views of branch-route-1
     - 0
     - 0
     - +5.4
     - 0
     - not routed
     - 2,638
     - `Third top clock tree and global route <top-cts-3.rst>`_
   * - top-route-1
     - pimc_top
     - GDS and partial sign-off (SIGNOFF FAIL), on the views of branch-route-1
     - +14
     - 0
     - -414
     - 0
     - 0
     - 2,472
     - `First top to GDS <top-route-1.rst>`_
   * - branch-route-2
     - pimc_branch
     - GDS, hold ECO round and sign-off (SIGNOFF FAIL on 2 endpoints before the ECO round, SIGNOFF PASS after it)
     - +17.7
     - 0
     - +4.4
     - 0
     - 0
     - 7,215
     - `Second partition to GDS <branch-route-2.rst>`_
   * - top-route-2
     - pimc_top
     - GDS, hold ECO and sign-off, on the views of branch-route-2 before its ECO (SIGNOFF FAIL)
     - -346
     - -13.4
     - -423
     - 0
     - see record
     - 2,887
     - `Second top to GDS <top-route-2.rst>`_
   * - top-cts-4
     - pimc_top
     - global route, trial on the partition's clock-tree views, with the shift hold passes
     - +0.3
     - 0
     - +19.8
     - 0
     - not routed
     - 2,709
     - `Top clock trees with the shift hold passes <top-cts-4.rst>`_
   * - top-route-3
     - pimc_top
     - GDS, hold ECO and recorded sign-off on the final partition views (SIGNOFF OPEN: slack and clocks under pending rows)
     - -63
     - -3.9
     - -9.6
     - 0
     - 0
     - 2,571
     - `Third top to GDS <top-route-3.rst>`_
   * - top-route-4
     - pimc_top
     - GDS, two routed ECO rounds and recorded sign-off on the final partition views (slack and electrical under pending rows)
     - -57
     - -0.8
     - +5.0
     - 0
     - 0
     - 2,577
     - `Fourth top to GDS <top-route-4.rst>`_
   * - top-floor-1
     - pimc_top
     - global route without a tree, 8.2 um spine, on trial views of the reshaped partition
     - -31.7
     - -0.05
     -
     - 0
     - not routed
     - 2,317
     - `Top floorplan, 8.2 um spine <top-floor-1.rst>`_
   * - top-floor-2
     - pimc_top
     - global route without a tree, 5.4 um spine, kept
     - -37.1
     - -0.08
     -
     - 0
     - not routed
     - 2,319
     - `Top floorplan, 5.4 um spine <top-floor-2.rst>`_
   * - top-floor-3
     - pimc_top
     - global route without a tree, 3.2 um spine
     - -204.5
     - -0.40
     -
     - 2,435
     - not routed
     - 2,316
     - `Top floorplan, 3.2 um spine <top-floor-3.rst>`_
   * - branch-route-3
     - pimc_branch
     - GDS with the clock-generation group, the reshaped outline and designed trunks, routed ECO chain, recorded sign-off (SIGNOFF PASS)
     - +7.9
     - 0
     - +4.3
     - 0
     - 0
     - 7,095
     - `Partition with the clock-generation group to GDS <branch-route-3.rst>`_
   * - top-route-5
     - pimc_top
     - GDS on the views of run branch-route-3 with the clock-generation group, the 69,885 um2 floorplan and trunks, routed ECO chain, recorded sign-off (SIGNOFF OPEN: slack, clocks, goals pending)
     - -93
     - -0.09
     - +7.7
     - 0
     - 0
     - 2,505
     - `Top with the clock-generation group to GDS <top-route-5.rst>`_
   * - top-route-6
     - pimc_top
     - GDS on the views of run branch-route-3 with the spine's root beside the clock select, one port buffer, the routed setup swaps and a 20% slew margin, recorded sign-off (SIGNOFF OPEN: the die-area goal pending)
     - +34.9
     - 0
     - +7.4
     - 0
     - 0
     - 2,501
     - `Top with a shorter clock entry and a setup round <top-route-6.rst>`_
   * - release-trial-1
     - pimc_branch
     - clean rebuild by make signoff of commit e604a0a; stopped in the partition's design round (repair_timing crashed), equal to run branch-route-3 before it and, with the design round's order restored, after it; not signed off on its own
     -
     -
     -
     - 0
     - not run
     - 7,095 (the same database)
     - `First rebuild from a clean checkout <release-trial-1.rst>`_
   * - release-1.0
     - both
     - clean rebuild by make signoff of commit 50922eb to GDS, sign-off and the project's checks, then signoff run --release at each level; the partition equal to run branch-route-3 (SIGNOFF PASS, and PASS under the release bars), the top a new build (SIGNOFF OPEN: the die-area goal pending; FAIL under the release bars on that goal alone)
     - +7.9 / +27.0
     - 0 / 0
     - +4.3 / +4.3
     - 0 / 0
     - 0 / 0
     - 7,095 / 2,500
     - `Release 1.0 <release-1.0.rst>`_
   * - top-pdn-repeat
     - pimc_top
     - power-grid stage only, run again from equal inputs at 1, 3 and 8 threads, in other environments and folders: equal databases after the fix
     -
     -
     -
     -
     -
     -
     - `The top's power grid from equal inputs <top-pdn-repeat.rst>`_
   * - handoff-1
     - both
     - hand-off views and read-backs on release 1.0's databases, with early Liberty views and flat timing as the reference
     -
     -
     -
     -
     -
     -
     - `Hand-off models against flat timing <handoff-1.rst>`_
   * - top-floor-4
     - pimc_top
     - the tree stage, on release 1.0's partition views (estimates): abutted stack, buffer row, ring, group at the port, matched partition feed
     - +12.5 (placement), -20.1 (global route, no tree)
     - 0.02
     -
     - 0
     -
     - 2,042
     - `Top floorplan without the east strip <top-floor-4.rst>`_
   * - branch-route-4
     - pimc_branch
     - receive registers moved in, the redesigned tree; global routing done, detailed routing running at landing
     - +3.3 (global route)
     - 0
     - -1.3 (FF, before the routed hold round)
     - 0
     -
     - 7,120
     - `Partition with the receive registers and its new tree <branch-route-4.rst>`_
   * - top-route-7
     - pimc_top
     - global routing on the partition's early views (estimates), then detailed routing; the group's load cone at the entry
     - +64.4 (global route)
     - 0
     - +19.4
     - 0
     -
     - 2,277
     - `Top on the new partition's early views <top-route-7.rst>`_
   * - branch-clock-1
     - pimc_branch
     - the clock stage and global routing of release 1.0's placement with the flow's own leaves, taps and banded trunks
     - +2.3 (global route)
     - 0
     - +4.0 (FF)
     - 0
     -
     - 7,115
     - `Partition clock tree below its trunks <branch-clock-1.rst>`_
   * - top-route-8
     - pimc_top
     - the ECO rounds of run top-route-7 again, with the clock tree's non-default rules taken off the nets whose wires are kept
     -
     -
     -
     -
     - 0
     -
     - `Top ECO rounds with the clock tree's rules taken off <top-route-8.rst>`_
   * - branch-route-5
     - pimc_branch
     - routed, three ECO rounds, GDS, views and sign-off (SIGNOFF PASS)
     - +12.4
     - 0
     - +7.0
     - 0
     - clean
     - 7,084
     - `Partition of release 1.1, routed and signed <branch-route-5.rst>`_
   * - top-route-9
     - pimc_top
     - routed on the partition's final views, four ECO rounds, GDS and sign-off; the ECO rounds again with the receive inputs' nets free for hold cells
     - +25.5
     - 0
     - +0.7
     - 0
     - clean
     - 2,173
     - `Top of release 1.1, routed and signed off <top-route-9.rst>`_
   * - handoff-2
     - both
     - hand-off views and read-backs on run top-route-9's views, the top's model written from both levels' netlists
     -
     -
     -
     -
     -
     -
     - `The top's timing model from both levels' netlists <handoff-2.rst>`_
   * - release-1.1
     - both
     - clean rebuild by make signoff of commit 4de6446 to GDS, sign-off and the project's checks, then signoff run --release at each level: the design of runs branch-route-5 and top-route-9 again (SIGNOFF PASS at both levels, and PASS under the release bars); hand-off views at commit 3d42001
     - +12.4 / +25.5
     - 0 / 0
     - +7.0 / +0.7
     - 0 / 0
     - 0 / 0
     - 7,084 / 2,173
     - `Release 1.1 <release-1.1.rst>`_
   * - eco1-1
     - both
     - ECO 1 on release 1.1's routed partition (36 cells, 92 nets routed again), fill, views, the top's layout merged again, sign-off of both ECO configurations and the project's checks
     - +12.4 / +25.5
     - 0 / 0
     - +7.0 / +0.7
     - 0 / 0
     - 0 / 0
     - 7,089 / 2,173
     - `ECO 1 on release 1.1's partition <eco1-1.rst>`_
   * - release-1.2
     - both
     - clean rebuild by make signoff of commit c92cba4: release 1.1's databases, ECO 1, signoff run --release on both ECO levels (SIGNOFF PASS), release 1.1's configurations and bench, the project's checks and hand-off views; the design of run eco1-1 again
     - +12.4 / +25.5
     - 0 / 0
     - +7.0 / +0.7
     - 0 / 0
     - 0 / 0
     - 7,089 / 2,173
     - `Release 1.2 <release-1.2.rst>`_
   * - eco2-power
     - both
     - release 1.2 rebuilt by make, the sign-off's power analysis of both ECO 1 levels broken down by group and instance, and the ECO 2 methods' ceilings by what-if
     -
     -
     -
     -
     -
     - 7,089 / 2,173
     - `ECO 2, measurement <eco2-power.rst>`_
   * - eco2-branch-1
     - pimc_branch
     - ECO 2 on release 1.2's partition: 11,070 cells to RVT by setup slack, 140 clock leaves to BUFx6f, hold step at FF, 163 nets routed again, sign-off (SIGNOFF OPEN on the power goal: 17.37 mW against 17.14 mW)
     - +13.0
     - 0
     - +7.2
     - 0
     - 0
     - 7,077
     - `ECO 2 on release 1.2's partition <eco2-branch-1.rst>`_
   * - eco2-top-1
     - pimc_top
     - ECO 2 on release 1.2's top with ECO 2's partitions: data cells to RVT by setup slack, the registers kept, hold step at FF, sign-off (SIGNOFF OPEN on the power goal and on the partitions' open goal)
     - +25.5
     - 0
     - +0.7
     - 0
     - 0
     - 2,173
     - `ECO 2 on release 1.2's top <eco2-top-1.rst>`_

   * - eco3-1
     - both
     - ECO 3 on release 1.2's routed partition (11 cells, 29 nets routed again), fill, views, the top's layout merged again, sign-off of both ECO 3 configurations (SIGNOFF PASS) and the project's checks with the four-state simulation on the final netlists
     - +12.4 / +25.5
     - 0 / 0
     - +6.8 / +0.7
     - 0 / 0
     - 0 / 0
     - 7,091 / 2,173
     - `ECO 3 on release 1.2's partition <eco3-1.rst>`_
   * - release-1.3
     - both
     - clean rebuild by make signoff of commit de41fac: release 1.1's databases, ECO 1, ECO 3, signoff run --release on both ECO 3 levels (SIGNOFF PASS), the earlier configurations and release 1.2's bench, the project's checks with the four-state simulation and hand-off views; the design of run eco3-1 again
     - +12.4 / +25.5
     - 0 / 0
     - +6.8 / +0.7
     - 0 / 0
     - 0 / 0
     - 7,091 / 2,173
     - `Release 1.3 <release-1.3.rst>`_
