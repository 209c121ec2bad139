===========================================
Partition of release 1.1, routed and signed
===========================================

``make signoff THREADS=8`` from a clean checkout of commit c3d0f26 into an empty build folder, with the ECO stage's script of commit 9db0ffc brought in before its first ECO round ran (the non-default rules of kept nets, run top-route-8); no stage ran with the older script, and the stages' input hashes equal those of a build of commit 9db0ffc. This record covers the partition; the top of the same build has its own record. The build started at 03:02 UTC on 27 December 2026; the partition's GDS and views were written by 05:15.

.. image:: img/branch-route-5.png

Closure
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - global routing
     - setup +0.4 ps, hold +13.7 ps (flow's estimate)
   * - detailed routing
     - 0 violations after the ninth iteration
   * - hold round (FF)
     - 58 hold buffers at 58 endpoints, 116 nets routed again, 0 violations; 61 clock nets lost their non-default rule before the round's routing
   * - design round (SS)
     - 4 buffers in 3 nets for slew, 2 cells swapped to a lower threshold voltage, 0 violations
   * - last hold round (FF)
     - 3 cells, 0 violations
   * - final (flow's report, SS and FF)
     - setup +12.4 ps, hold +24.5 ps at SS and +10.1 ps at FF

Clocks from the partition's pin at SS, routed and extracted (the flow's final report)::

   clock       regs      min     mean      max     skew
   clk_core    2796     33.0    302.8    321.3    288.3
   clk_div2    1536    347.7    359.0    368.6     20.9
   clk_div4     427    325.4    337.2    346.4     21.0

The latest ``clk_core`` register comes 321.3 ps after the pin (465.6 ps in release 1.0), so with the pins at about 239 ps from the top's port its registers are clocked near 561 ps, inside the 595 ps budget; the divided clocks' latest, about 608 ps, are inside 714 ps. The ``clk_core`` minimum (33.0 ps) is the divider's own flops near the pin.

Sign-off
========

The first run of the sign-off command passed every check but its record, whose figures were release 1.0's::

   FAIL  record       12 of 17 items passed, 0 s
   figures: synth_cells=48074 die_area_um2=12785 core_area_um2=12466 cell_area_um2=7084 wire_length_um=2.5911e+05 power_mw=18.029
            period_ns=0.8889 setup_slack_ns=0.012442 hold_slack_ns=0.007031 timed_endpoints=19192 exceptions=13
            excepted_endpoints=893 max_delays_ns=10.889 multicycles=7
   SIGNOFF FAIL pimc_branch (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels

The four new exceptions are the receive ports' setup and hold multicycles, whose endpoints the record counted 97 fewer. A run with ``--record`` and ``--only placement,size,design,routing,parasitics,electrical,slack,corners,clocks,power,exceptions,constrained,sdc`` on the same build wrote these figures to the project's record (14 figures), and the sign-off command was run again on the same build:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pimc_branch: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - release 1.0
     - this run
   * - setup WNS at SS
     - +7.9 ps
     - +12.4 ps
   * - hold, worst
     - +4.3 ps
     - +7.0 ps
   * - cell area
     - 7,095 um2
     - 7,084 um2
   * - synthesized cells
     - 48,352
     - 48,074
   * - wire length
     - 245,706 um
     - 259,111 um
   * - power, workload at TT
     - 18.13 mW
     - 18.03 mW
   * - timed endpoints
     - 18,660
     - 19,192
   * - latest ``clk_core`` register from the pin, SS
     - 465.6 ps
     - 321.3 ps

Repeat
======

A second build, ``make signoff THREADS=8`` from a clean checkout of commit 9db0ffc into another empty folder, started an hour later on the same machine beside this one (at a lower priority), was stopped once the top had passed global routing. Its databases equal this build's byte for byte (SHA-256, first 12 digits):

.. list-table::
   :header-rows: 1

   * - File
     - both builds
   * - partition ``1_synth.v``, ``4_place.odb``, ``7_route.odb``, ``7_eco.odb``, ``final.odb``
     - 3645b875bffa, 764e7e04b5ad, 4810db6fc166, 5017c99314b5, fee0d3b25f5a
   * - partition views ``pimc_branch_SS.lib``, ``pimc_branch_FF.lib``, ``pimc_branch.lef``
     - 9de76a52b290, 95a55aa28ec1, 04d6b5ea6165
   * - top ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``5_cts.odb``, ``6_grt.odb``
     - 3f75757a8cc7, d1f89a623a70, b8bfcd033b60, 076ad7a97ec4, 18bae5997504, b4e9274a8f3e

The partition's GDS differs in its header's dates (not compared further here). The second build's partition sign-off gave the same figures as this build's first run (``SIGNOFF FAIL`` on the record alone, since its checkout held release 1.0's record).

Not done here: the release run (``--release``) and the project's checks, which ``make signoff`` runs after the top's sign-off.
