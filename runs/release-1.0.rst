===========
Release 1.0
===========

``make signoff THREADS=8`` from a clean checkout of commit 50922eb into an empty build folder, on this machine's 15 cores, followed by ``signoff run --release`` at each level on the same build. ``make signoff`` started at 12:06 and ended at 16:34 (UTC, 26 December 2026), after 4 h 28 min; the partition's release run ran from 14:22 to 14:39, beside the top's flow, and the top's from 16:04 to 16:28, beside the project's checks:

.. list-table::
   :header-rows: 1

   * - Step
     - Finished after
   * - partition synthesis to GDS (``make branch-final``)
     - 1 h 56 min
   * - partition views for the top, one corner a session
     - 2 h 00 min
   * - partition sign-off, beside the top's flow
     - 2 h 11 min
   * - top floorplan to GDS (``make top-final``)
     - 3 h 28 min
   * - top sign-off
     - 3 h 50 min
   * - the project's checks, the two deliverables and the hand-off views
     - 4 h 28 min

.. image:: img/release-1.0.png

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``'s run
     - ``signoff run --release``
   * - ``pimc_branch``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
     - SIGNOFF PASS: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   * - ``pimc_top``
     - SIGNOFF OPEN: 30 passed; open: goals (the die-area goal, in the pending list)
     - SIGNOFF FAIL: 30 passed; failed: goals

The release bars allow no open item, so the top's release run fails on the die-area goal alone::

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 69885 (at most 67300) [open: 69,885 um2 against at most 67,300 ...]
   SIGNOFF FAIL pimc_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

``make signoff`` exits non-zero, because the top is not signed off and three of the project's checks fail (below).

The partition
=============

The rebuilt partition equals run branch-route-3. Every database, netlist and view that the flow writes has the checksum of that run's: the synthesized netlist, the databases of floorplan, power grid, placement, clock trees, both hold rounds, global routing, detailed routing and the three ECO rounds, the final database, DEF and netlist, the LEF and the Liberty views at SS, TT and FF. The SPEF files differ only in their ``*DATE`` line. The GDS differs in its header's dates and compares equal in a KLayout layout comparison. Its sign-off figures equal that run's::

   figures: synth_cells=48352 die_area_um2=12785 cell_area_um2=7095.4 wire_length_um=2.4571e+05 power_mw=18.13
            setup_slack_ns=0.007874 hold_slack_ns=0.004263 timed_endpoints=18660
   SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

The top
=======

The top's synthesized netlist and floorplan database equal run top-route-6's. Its power grid does not: one M5 strap of the core grid near the west edge (x = 11.39 um, beside the SRAM field) stands one track, 0.096 um, east of where run top-route-6 has it, with its vias. The inputs of that stage (floorplan database, scripts, configuration, the partition's views) are the same files, and the grid equals the one built for run top-route-5 from the same floorplan, so the power-grid step gave two results from equal inputs; the cause was not found. Every later stage differs from run top-route-6 through that strap. The release's figures are its own:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-route-6
     - release 1.0
   * - setup WNS at SS
     - +34.9 ps
     - +27.0 ps
   * - hold, worst (shift, FF)
     - +7.4 ps
     - +4.3 ps
   * - hold at FF in ``func``
     - +10.1 ps
     - +4.6 ps
   * - clock slew at TT, worst
     - 48.1 ps
     - 49.4 ps
   * - mean ``clk_core`` arrival at SS
     - 540 ps
     - 552 ps
   * - IR drop, worst rail
     - 1.37%
     - 1.37%
   * - power, workload at TT
     - 116.4 mW
     - 116.4 mW
   * - placed cells / cell area
     - 18,311 / 2,500.9 um2
     - 18,305 / 2,500.4 um2
   * - wire length
     - 148,444 um
     - 148,346 um
   * - mutants caught, all / control
     - 86.7% / 85%
     - 86.7% / 85%
   * - DRC, LVS
     - clean
     - clean
   * - verdict
     - SIGNOFF OPEN (goals)
     - SIGNOFF OPEN (goals)

The release goes on from its own routed databases: the hand-off views below come from them. Run top-route-6's top database has more setup and hold margin (+34.9 and +7.4 ps) and the same verdict, but its design round and the stages after it were run by hand with the scripts of an earlier commit, and this clean rebuild did not reproduce it (its power grid came out different, above).

The routed design round swapped one hold cell on the same ``u_history_2.env_out[11]`` path to a lower threshold voltage, as in run top-route-6. The sign-off's record check passed against the recorded figures of run top-route-6, all within 2%. A run of the sign-off command with ``--record`` and ``--only placement,size,routing,parasitics,electrical,slack,corners,clocks,power,ir`` on the same build (16:31 to 16:34; the command refuses ``--record`` together with ``--release``) then wrote the release's figures to the project's record: setup 0.026976 ns, hold 0.004304 ns, 116.368 mW, 2,500.4 um2 of cells and 148,346 um of wire for the top.

The project's checks
====================

Each ran in ``make signoff`` on the release's final views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make check-clocks``
     - FAIL, in the pending list
     - insertion over every budget, two skews over theirs (table below)
   * - ``make check-flat``
     - PASS
     - both modes at SS and FF: ``func`` setup +7.9 ps, hold +4.6 ps at FF; ``shift`` hold +4.3 ps at FF; no register unclocked, nothing unconstrained
   * - ``make check-shift``
     - PASS
     - ``test_mode`` at 1 and ``scan_en`` free: hold +11.9 ps at SS and +4.3 ps at FF at both levels, 21,147 registers on ``scan_clk``
   * - ``make check-slvt``
     - PASS
     - 14.8% of the partition's cells, 8.9% of the top's own, 14.3% in all, against 25%
   * - ``make check-routed-floorplan``
     - FAIL, in the pending list
     - the top's die area 69,885 um2 against 67,300 and its utilization 37.8% against 53%; every other item of both levels passes
   * - ``make check-partition-power``
     - PASS
     - each partition copy at 18.13 mW and each SRAM at 3.15 to 3.16 mW in the top's IR analysis
   * - ``make check-scan``
     - PASS
     - 4 chains of the partition and 20 of the top flush with 0 wrong bits
   * - ``make crossing-report``
     - PASS
     - 68.3 ps at SS, 41.5 ps at FF, 26,774 pairs from the top's port
   * - ``make sim-divider-netlist``
     - PASS
     - five dividers in phase, 9 starts
   * - ``make handoff``
     - FAIL, in the pending list
     - the top model's shortest ``rx_out`` delay, below

The planted faults of these checks are not part of ``make signoff``. They were run on the release's build after it. A first pass started two copies of the fault loop on the same build at once, by mistake, and three targets that share output folders failed there; ``crossing-report-fault`` had finished before the overlap, and every other target was then run again alone, one after the other: ``crossing-report-fault``, ``sim-divider-netlist-fault``, ``handoff-fault``, ``check-clocks-fault``, ``check-flat-fault``, ``check-shift-fault``, ``check-slvt-fault``, ``check-partition-power-fault`` and ``check-scan-fault`` each caught its fault. ``check-routed-floorplan-fault`` could not plant two of its three faults: the wire-layer and keep-out faults expected the ``clk_core`` and ``sync`` nets without wires, as in a placed database, and stopped on the routed one ("fault not planted"). Both now replace the net's wire with the planted one (commit after this run), and with that change all three faults were caught on the release's databases.

Clock report at SS (``make check-clocks``), latest flop and spread of each domain:

.. list-table::
   :header-rows: 1

   * - Domain
     - Budget
     - top-route-6
     - release 1.0
   * - ``clk_core``, top
     - 350 ps
     - 626.0 ps
     - 636.7 ps (380.8 ps at FF, also over)
   * - ``clk_div2``, top
     - 420 ps
     - 609.8 ps
     - 619.7 ps
   * - ``clk_div4``, top
     - 420 ps
     - 638.6 ps (skew 88.0 against 80)
     - 648.5 ps (skew 89.2 against 80)
   * - ``clk_core``, partitions
     - 595 ps
     - 718.7 ps
     - 727.3 ps
   * - ``clk_div2``, partitions
     - 714 ps
     - 760.9 ps (skew 131.1 against 100)
     - 769.5 ps (skew 128.6 against 100)
   * - ``clk_div4``, partitions
     - 714 ps
     - 710.8 ps
     - 719.5 ps
   * - ``clk_core``, the partition alone from its pin
     - 465 ps
     - 465.6 ps
     - 465.6 ps
   * - ``scan_clk`` in ``shift``, top / partitions, skew
     - 80 / 100 ps
     - 88.0 / 137.1 ps
     - 89.2 / 134.6 ps
   * - group flops, top / partitions
     -
     - 122.9 / 247 to 288 ps
     - 134.5 / 258 to 296 ps

The top's clock arrives about 10 ps later everywhere than in run top-route-6, and the partitions' ``clk_div4`` flops, 5.5 ps inside their budget there, now miss it by 5.5 ps. The partition alone misses its 465 ps ``clk_core`` budget by 0.6 ps, as run branch-route-3 did; the pending list did not name that row before this run. The ``scan_clk`` skews in ``shift`` at SS come from the same trees as the ``func`` skews. The crossing skew and the group's spread pass.

The two deliverables
====================

The crossing skew report (``make crossing-report``), the worst pair of each clock pair from the top's port at SS::

   launch   capture   pairs   skew_ps  limit_ps result
   clk_core clk_div2   3776      57.5     100.0 pass
   clk_core clk_div4   4449      64.7     100.0 pass
   clk_div2 clk_core   1296     -67.6     100.0 pass
   clk_div2 clk_div4   3188     -66.9     100.0 pass
   clk_div4 clk_core   6613     -51.2     100.0 pass
   clk_div4 clk_div2   7452      68.3     100.0 pass
   26774 pairs in all, each in pimc_top.SS.pairs.tsv
   PASS crossing skew: every clock pair within 100 ps
   CROSSING PASS: 4 of 4 sessions within the limit

At FF the worst pair is -41.5 ps (``rx_capture`` to ``rx_out_q``, 38.7 ps in run top-route-6), and the partition alone from its pin (5,561 pairs) gives 68.3 ps at SS and 38.7 ps at FF, as in run branch-route-3.

The divider simulation on the final netlists (``make sim-divider-netlist``), the top with four copies of the partition's netlist and the SRAM model at zero delay::

   divider u_clock: 56 clk_div4 rises after release, 0 core cycles out of phase with the top, 0 phase count errors, 0 runts, pass
   divider u_branch_0: 56 clk_div4 rises after release, 0 core cycles out of phase with the top, 0 phase count errors, 0 runts, pass
   (the same for u_branch_1 to u_branch_3)
   starts ones 1 2 3 4 5 6 7 8: pass pass pass pass pass pass pass pass pass (142 s)
   DIVIDER NETLIST PASS: all five dividers in phase after reset and sync, no runt, phase counts agree

Their planted faults (``make crossing-report-fault``, ``make sim-divider-netlist-fault``) are not part of ``make signoff``; run on this build after it, both caught their faults.

Hand-off views
==============

``make handoff`` wrote both levels' views from the release's final databases and read each back. Every view and read-back passes except one item of the top's timing model at each corner::

   pimc_top.gds.rpt         PASS gds: pimc_top layout matches its abstract
   pimc_top.lef.rpt         PASS lef: pimc_top abstract matches its die, ports and netlist
   pimc_top.func.sdc.rpt    PASS sdc: pimc_top.func.sdc reads alone
   pimc_top.shift.sdc.rpt   PASS sdc: pimc_top.shift.sdc reads alone
   pimc_branch.gds.rpt      PASS gds: pimc_branch layout matches its abstract
   pimc_branch.lef.rpt      PASS lef: pimc_branch abstract matches its die, ports and netlist
   netlist_SS.rpt           PASS netlist: read back at SS
   pass input setup: 632 figures, 0 beyond 5 ps or missing
   pass input hold: 632 figures, 0 beyond 5 ps or missing
   pass output longest delay: 264 figures, 0 beyond 5 ps or missing
   FAIL output shortest delay, stated by the model's one (late) clock-to-output delay: 264 figures, 264 beyond 5 ps or missing
       rx_out_2[22] fall: model 670.1 ps, netlist 637.2 ps, +32.9 ps
   model_SS.rpt             FAIL model: 1 items at SS

The sample inputs' setup and hold agree with the netlist to 0.1 ps at every corner, and the outputs' longest delay within 3.5, 3.3 and 4.1 ps at SS, TT and FF. The outputs' shortest delay is up to 32.9, 21.7 and 16.1 ps later in the model than in the netlist with parasitics (33.2, 22.0 and 16.2 ps in run top-route-6). This is the hand-off row of the pending list. No sample-port path or clock path passes through a partition or an SRAM, so no figure of the comparison is an estimate.

Not done
========

The flow ran as committed, and no stage was run by hand; the release runs, the record run and the fault targets named above were started by hand on the finished build. The power grid's two results from equal inputs were not explained, and no further top build was made to see how often each appears.
