=====================================
First rebuild from a clean checkout
=====================================

``make signoff THREADS=8`` from a clean checkout of commit e604a0a into an empty build folder, the flow of runs branch-route-3 and top-route-6. It stopped after 73 minutes in the partition's routed design round::

   pimc_branch 7_eco_hold: done in 1130 s
   pimc_branch 7_eco_design: running, log in build/flow/pimc_branch/7_eco_design.log
    7# rsz::UnbufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin
    8# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float) in /usr/local/bin/openroad.bin
   Segmentation fault
   pimc_branch 7_eco_design: failed

Up to that stage the rebuild matched run branch-route-3 exactly. The synthesized netlist and the databases of placement, clock trees, global routing, detailed routing and the first hold round had the same checksums as that run's.

Run branch-route-3's design round was run with the order of commit 399934c. It started the router's incremental mode, repaired slew and load, and then made the threshold-voltage swaps with repair_timing. Commit 3f77713 moved the swaps ahead of the incremental start for both levels, because the top had stopped there (RSZ-0074). No run of the partition was made with that order. With the extracted parasitics, repair_timing crashed in its buffer removal on the partition's database. The design round now keeps each level's own order: the top's swaps (its own, since repair_timing crashed there too) before the incremental start, and the partition's repair_timing after repair_design, as run branch-route-3 had it.

The partition's stages from the design round on were run again with the corrected script, from this rebuild's database:

.. list-table::
   :header-rows: 1

   * - Database
     - run branch-route-3
     - this rebuild
   * - 1_synth.v to 7_eco_hold.odb (seven files)
     - reference
     - equal checksums
   * - 7_eco_design.odb
     - reference
     - equal checksums
   * - 7_eco.odb
     - reference
     - equal checksums
   * - final.odb, final.gds
     - reference
     - final.odb equal checksums; final.gds the same size, differing only in its header's dates, and equal in a KLayout layout comparison

Not done here: the top's stages and both sign-off runs of the rebuild. The rebuild for release 1.0 is still to be run from a clean checkout of the corrected flow.
