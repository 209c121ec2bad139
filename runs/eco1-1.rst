========================================================
ECO 1 on release 1.1's partition: clipped receive samples
========================================================

``make eco-layout``, ``eco-final``, ``eco-abstract`` and ``eco-top`` at 8 threads on a build folder that held release 1.1's databases (the build of run release-1.1, whose stage hashes matched, so no base stage ran again), followed by ``signoff run`` on both ECO configurations and the project's checks on the ECO's views. The ECO adds ``BCTRL`` bit 1, ``CLIP_SKIP``, to the partition as the plan's section on ECO 1 describes.

.. image:: img/eco1-branch.png

The picture (``eco/picture.py`` on the ECO's final DEF) shows the partition with its 36 new cells in red, each framed in yellow. The clip test and the first two flag registers sit beside the receive port registers at the east edge, the canceller's two flag registers and the qualifier toward the NLMS, and the ``CLIP_SKIP`` register with its write and read-back gates beside ``u_regs.adapt_en`` near the west edge.

The change
==========

``eco/eco1.tcl`` started from release 1.1's routed partition before fill (``7_eco.odb``) and wrote the ECO's routed database, from which the flow's own final and view stages made fill, parasitics, layout and views. Its change report::

   36 cells added, 92 nets routed again

   rx_launch_clip$_DFFE_PP_             SDFHx1_ASAP7_75t_L      205.956   41.580
   rx_in_clip_q$_DFFE_PP_               SDFHx1_ASAP7_75t_L      201.906   40.770
   u_cancel.rx_clip$_DFF_P_             SDFHx1_ASAP7_75t_L      193.644   35.100
   u_cancel.err_clip$_DFF_P_            SDFHx1_ASAP7_75t_L      171.342   29.430
   u_regs.clip_skip$_SDFFE_PP0P_        SDFHx1_ASAP7_75t_L       90.828    9.720

The other 31 cells are the clip test (per half three ``AND5x1``, three ``OR5x1``, an ``AND3x1``, a ``NOR3x1``, an ``INVx1`` and an ``AOI22x1``, and one ``AND2x2`` for both halves), the two flag enables (``AOI22x1``, and an ``INVx1`` with an ``AOI22x1``), two inverters between the flag stages, the ``CLIP_SKIP`` write (``NAND2x1``, ``OA211x2``), its read-back (``INVx1``, ``AO31x2`` ahead of ``u_regs.cfg_rdata[1]``) and the qualifier ``update_valid`` (``OA21x2`` ahead of ``u_nlms.error_valid``). Legalized with every base cell locked, the new cells moved 1.8 um at most from their start points. The detailed router, run on the 92 nets that lost their wires, went from 345 violations after its first iteration to 0 after its fourth, with no antenna violation.

The sign-off's frozen comparison against the start database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pimc_branch_eco1``
     - ``pimc_top_eco1``
   * - cells added
     - 36 (goal at most 36)
     - 0
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - 106
     - 0
   * - kept
     - placement, ports, pins, pin order, outline
     - netlist, placement, clock tree, ports, pins, pin order, outline

The sign-off counts 106 rerouted nets against the script's 92: a comparison of the two databases' routed nets shows that the router also moved the wires of 14 nets that the ECO did not touch, beside the new cells, to clear its violations (among them ``net3533``, ``net3573`` and ``net3595``, and the inputs of ``u_cancel.rx[13]`` and ``rx_capture[0]``).

Timing before and after
=======================

Sign-off slack of the partition, release 1.1 (run release-1.1) against the ECO, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, SS
     - +12.4
     - +12.4
     - +24.6
     - +24.6
   * - ``func``, FF
     - +338.0
     - +338.0
     - +10.1
     - +7.8, ``rx_in_clip_q`` to ``u_cancel.rx_clip``
   * - ``shift``, SS
     - +5,180.6
     - +5,177.6
     - +25.6
     - +25.6
   * - ``shift``, FF
     - +5,461.0
     - +5,460.7
     - +7.0
     - +7.0

The only path that moved a worst figure is the new ``clk_core`` to ``clk_div4`` hop of the clip flag, an inverter between two registers, which meets hold at FF with 7.8 ps. ``make eco-timing`` times the ECO's own paths on the ECO's netlist and parasitics (``build/eco/checks/eco1_paths/``)::

   ECO 1 paths, pimc_branch, func at SS
   new registers, data                            max      166.7 ps  pass  u_phase.phase[0]$_DFF_P_/QN to rx_in_clip_q$_DFFE_PP_/D
   new registers, data                            min       31.8 ps  pass  rx_in_clip_q$_DFFE_PP_/QN to u_cancel.rx_clip$_DFF_P_/D
   rewired registers, data                        max       28.6 ps  pass  cfg_addr_q[4]$_DFFE_PP_/QN to u_regs.cfg_rdata[1]$_SDFFE_PP0P_/D
   ECO 1 paths, pimc_branch, func at FF
   new registers, data                            min        7.8 ps  pass  rx_in_clip_q$_DFFE_PP_/QN to u_cancel.rx_clip$_DFF_P_/D
   new registers, scan in                         min       13.0 ps  pass  u_coef.tap[8].value[54]$_SDFFE_PP0P_/QN to u_regs.clip_skip$_SDFFE_PP0P_/SI

The read-back of bit 1 gained the ``AO31x2`` and keeps 28.6 ps of setup at SS, the least of the ECO's paths. No hold or setup repair was needed, so none ran.

Scan chains
===========

Each new register went into the chain of the register that it sits beside, just ahead of it:

.. list-table::
   :header-rows: 1

   * - Chain
     - Length before
     - Length after
     - New registers
   * - 0
     - 1190
     - 1191
     - ``rx_launch_clip``
   * - 1
     - 1190
     - 1191
     - ``rx_in_clip_q``
   * - 2
     - 1190
     - 1192
     - ``u_cancel.rx_clip``, ``u_cancel.err_clip``
   * - 3
     - 1191
     - 1192
     - ``u_regs.clip_skip``

The script traces the chains from the routed database into the ECO's ``reports/scan_chains.rpt``. Its wire lengths are measured on the final placement and are not comparable with those that the placement stage wrote.

Sign-off
========

::

   PASS  frozen       5 of 5 items passed, 172 s
   PASS  equiv        5 of 5 items passed, 178 s
   PASS  rtl          5 of 5 items passed, 538 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pimc_branch_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

``equiv`` proved 4,766 of 4,766 registers' next states and 66 outputs equal to a synthesis of the patched RTL, and ``rtl`` 5,054 of 5,054 against the patched RTL. Coverage stayed at 100% of lines and branches, mutants at 90% and 90%, and all three faults were caught, the new one (``tests/faults/eco1_clip_flag_early.patch``) by the run ``test=capture,next=clip``.

What failed on the way
======================

- The partition's first sign-off run failed ``frozen``: its table named the fillers under ``except``, and the comparison found no change that the name matched, because it leaves fillers out by itself. It counted 36 added cells, the ECO's own. The ``except`` was dropped and ``cells_added`` bounded at 36 (design review E2).
- The top's first run failed ``frozen`` with "frozen.start is the final layout itself", since its database was release 1.1's file. The top's database for ECO 1 is now read again from release 1.1's final DEF with the partition's abstract, which the ECO left byte for byte as it was, and the comparison then finds no change in any kept item.
- Both first runs failed ``record`` for want of a row in the project's record, and the top's ``levels``, because no passing run of the partition had judged its new layout yet. Both configurations were run again with ``--record``.

The project's checks
====================

``make eco-checks`` ran every project check on the ECO's partition in release 1.1's top. ``check-flat`` (both modes, SS and FF), ``check-shift``, ``check-slvt`` (12.2% of the partition's cells, 12.1% in all), ``check-scan`` (``SCAN PASS 4 chains, 2392 shifts`` and ``SCAN PASS 20 chains, 2392 shifts``), ``crossing-report`` (75.6 ps at SS and 40.3 ps at FF, 26,562 pairs from the top's port), ``sim-divider-netlist``, ``check-partition-power`` and ``handoff`` (14 of 14 read-backs) pass. ``check-clocks`` and ``check-routed-floorplan`` fail on their pending rows with release 1.1's figures: the top's own flops at 493.4, 485.6 and 478.3 ps, the partition pins at 242.6 to 246.8 ps, and the top's utilization at 45.1%; the partition's registers, now five more, still meet their budgets (592.7, 643.6 and 618.6 ps). ``make eco-check-faults`` then planted each check's faults on the same views, and every one was caught, as was the ECO path report's on release 1.1's partition.

Against release 1.1's hand-off views, the top's models move only at the receive ports, by up to 8.2 ps at SS, 5.0 at TT and 3.6 at FF, since ``rx_launch_clip`` and ``rx_in_clip_q`` hang on the clock leaves of the receive port registers; the top's LEF lists the same pins and shapes in another order, and its netlist, SPEF and SDC are unchanged. Flat timing with 5% derates now asks up to 54.7 ps more setup and 55.3 ps more hold at the sample inputs at SS (54.5 and 55.2 ps in release 1.1).

Not done
========

Every stage ran from make on a build folder that held release 1.1's databases, and the sign-off runs were started by hand. The router's moves of 14 untouched nets were found by comparing the routed nets of the two databases after the run. A trial outside make that marked every untouched net do-not-touch before the detailed router gave the same routes, net for net (the same 345, 25, 29 and 0 violations by iteration), so the router does not honour that mark; no other way of holding them was tried.
