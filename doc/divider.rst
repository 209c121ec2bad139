=============================
Burlap-PIMC divider scheme
=============================

``clk_core`` (1.125 GHz) enters ``pimc_top`` from the PLL, and the divided clocks ``clk_div2`` and ``clk_div4`` are made locally by five dividers: one in the top (``u_clock.u_divider``) and one in each partition (``u_branch_b.u_divider``). All of them count the same core edges, so the three core clocks are synchronous at every level, and crossings among them are timed at one core period. A ``sync`` pulse from the chip aligns the five dividers, and the core reset loads them. The arithmetic of the counts and the pipelines that use them are given in the Burlap-PIMC design plan (sections Dividers, Clock-generation group and Resets).

Clock-generation group
======================

Each level divides ``clk_core`` in a clock-generation group at its clock entry. The group is clocked from the root, ahead of the level's replica path and trees, and holds these cells:

.. list-table:: Clock-generation groups
   :header-rows: 1

   * - Level
     - Group clock
     - Cells
     - Placed
   * - ``pimc_top``
     - ``u_clock.clk_selected``, the output of the clock select
     - clock select ``u_clk_sel``, divider ``u_divider`` (own count ``u_count``, flops ``div2_q`` and ``div4_q``, test muxes ``u_div2_mux`` and ``u_div4_mux``), replica root ``u_core_root``
     - in the spine just above the PLL keep-out, eight rows high, about 67 um north of the ``clk_core`` port
   * - ``pimc_branch``
     - the ``clk_core`` pin
     - divider ``u_divider`` as above, replica root ``u_core_root``
     - 3 um from the ``clk_core`` pin at the middle of the west edge

The group has seven flops at each level: the two divided-clock flops and the five of its count. They feed only each other and the test muxes, and no register on a tree reads them. The group reads only two requests from the tree, ``load`` and ``align``. Those paths start on the late tree clock and end on the early group clock, so they lose the tree's insertion delay from the 889 ps period and cannot miss hold. The flow stops with an error if any register outside the group hangs on the entry net (``FLW-0017``) or a group flop is clocked from another net (``FLW-0019``).

Three tree roots leave the group: the replica's buffer (``clk_core`` below the root), ``u_div2_mux`` and ``u_div4_mux``. Each drives a trunk of its own from one ``BUFx24`` at the entry to ``BUFx12f`` taps, and the three trunks follow one path, so that the registers of a crossing see the same structure on both clocks. The replica (an ICG held open, the same mux cell and a buffer) stands for the divider flop and its mux, so the undivided tree starts as late as the divided ones.

Divided clocks
==============

The group's count steps through phases 0 to 3. ``div4_q`` is high in phases 0 and 1 and ``div2_q`` in phases 0 and 2, so both divided clocks rise with ``clk_core`` at the start of each sample period. The kit's flip-flops have only an inverted output, so each flop reaches its mux through one inverter. The constraints define ``clk_div2`` and ``clk_div4`` as generated clocks on the muxes' outputs (``u_div2_mux.u_cell/Y`` and ``u_div4_mux.u_cell/Y``).

Load at reset
-------------

``pimc_reset_ctrl`` at each level raises ``load`` for one core cycle on the first cycle in which its distributed reset is asserted and on the first cycle in which it is released. At that edge the group's count and the tree's count go to phase 0. A phase can be cut short only by a load, which lies inside the reset. Between the two loads the counts run, so every divided-clock register keeps receiving edges while the logic reset is asserted.

The synchronized reset reaches the five levels through ``clk_core`` pipelines of equal depth: two registers in ``pimc_clock`` for the top, and ``branch_rst_n[b]`` in ``pimc_clock`` followed by the capture register in ``pimc_branch`` for each partition. When the synchronizer's output rises at edge ``S``, every count loads phase 0 at edge ``S + 3``, the first ``clk_div4`` rising edge marked by ``sample_phase`` follows at ``S + 7``, and every level's logic reset ends at ``S + 12``. The logic reset is asserted one core cycle after the assertion load and released one core cycle after the second ``clk_div4`` rising edge that follows the release load, so it never changes on a divided-clock edge and every divided-clock register samples it asserted on at least two edges.

Alignment by sync
-----------------

The top registers ``sync`` on ``clk_core`` and detects its rising edge. The one-cycle ``align`` pulse that follows reaches the five levels through pipelines of the same depth as the reset's, so every count acts on one edge: when ``sync`` is sampled high at edge ``E`` after being low, edge ``E + 3`` starts a sample period at every level.

``align`` restarts a free-running reference count. A phase count that would not reach phase 0 on that edge holds its current phase until it agrees with the reference. The period that contains the align therefore lengthens by 0 to 3 core cycles for one ``sync`` edge, and no high or low phase of either divided clock is ever shortened. When the dividers are already in phase, ``sync`` changes nothing. ``sample_phase`` marks the new edges, the core cycles held in a stretched period add no product to the FIR's accumulator, and no sample is lost or repeated.

Phase counter on the tree
=========================

The datapath does not read the group. Each level has a second copy of the same count logic, ``u_phase`` (``pimc_phase_counter``), clocked by the ``clk_core`` tree (``u_clock.clk_root`` at the top, ``clk`` in the partition) and loaded and aligned by the same ``load`` and ``align`` on the same edge. Every datapath use of the sample phase comes from it: the FIR's operand select, accumulate enable and estimate dump, the canceller's stages, the boundary launch and capture enables, the history slots, the configuration bus, the logic reset and ``sample_phase``. With two copies, only the two requests cross between the group and the tree. In run top-route-4, before the split, the divider's count sat on the tree and fed the divider flops, which are clocked about 440 ps earlier, and those paths missed setup.

The two copies must agree. An assertion in ``pimc_clock`` and one in ``pimc_branch`` compare the tree count with the phase that the level's divided clocks show (``phase == ~{clk_div4, clk_div2}``) at every falling edge of ``clk_core``, half a period after the divided clocks change. Each starts at its level's first ``load``, because the counts are arbitrary before it, and stops while ``test_mode`` is high. The assertions live in the RTL, so they run in every RTL simulation of the testbench and the divider simulation, and not in netlist or mutant runs.

Test bypass
===========

With ``test_mode`` high, ``u_clk_sel`` passes ``scan_clk`` in place of ``clk_core`` at the top, and the partitions receive it on their ``clk_core`` pins. At every level the dividers' test muxes and the replica's mux then select the undivided clock, so every register, the group's flops included, runs on ``scan_clk`` and no chain changes clock. Each mux is an ``AO22x2`` with an ``INVx1`` on the select, and the select is ``test_mode``, which is static while the clocks run, so the and-or form cannot glitch. The ``shift`` constraints hold ``test_mode`` at 1 and define only ``scan_clk``.

After a scan shift the counts hold arbitrary values. A core reset or a ``sync`` is needed before functional use.

Verification
============

The divider simulation (``make sim-divider``) runs the top's ``pimc_clock`` with four copies of the partition's clock front in Icarus, with the kit's cell models for the muxes, the clock gate and the reset synchronizer, and ``clk_core`` at 888.9 ps. The partition's front is the bench module ``branch_clocks``, which repeats the clock root, boundary capture, reset control, divider and tree count of ``pimc_branch``. The run applies a power-up reset, a ``sync`` with the align in each of the four phases, two ``sync`` pulses two core cycles apart, a core reset of the minimum length (two core periods, off the clock edge) in mid-run, and one more ``sync``. From the first release load it checks these conditions at every half cycle:

- all five ``clk_div2`` and all five ``clk_div4`` are known and equal
- each level's tree count equals the phase of its divided clocks
- no high or low phase is shorter than one core period on ``clk_div2`` or two on ``clk_div4``, except at a load edge
- the top's divided clocks rise in the same simulation step as ``clk_core``, before the tree count moves on
- every rising edge of the top's ``clk_div4`` follows a cycle with ``sample_phase`` high and falls on the grid of four core cycles from the last align, and no other cycle has ``sample_phase`` high
- an align in phase ``k`` stretches the period by ``(k + 1) mod 4`` core cycles

``make sim-divider-fault`` builds five faulty copies (align taken as a load, ``div4_q`` inverted, divided clocks driven a simulation step late, the top's align pipeline one register short, the top's tree count never aligned) and passes only if the simulation rejects every one. The sign-off command's fault check applies ``tests/faults/top_phase_align.patch`` and ``tests/faults/branch_phase_align.patch``, which cut the tree count's ``align`` at one level, and the bench run ``test=sync`` must then fail on the phase assertion.

The crossing skew report (``make crossing-report``) gives the ``clk_core`` to divided-clock skew at every crossing register pair at SS and FF, against the specification's 100 ps. The project's clock check (``make check-clocks``) judges the worst such pair from the top's clock ports across the hierarchy, together with insertion delay, skew in each domain and the spread of each level's group flops, which may not exceed 50 ps.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Source
   * - five dividers after reset, after each ``sync`` and after a minimum-length reset in mid-run
     - in phase, no runt
     - in phase, no runt, ``DIVIDER PASS``
     - ``make sim-divider``
   * - period stretch by ``sync``, align in phase 0, 1, 2, 3
     - 0 to 3 core cycles, never shortened
     - 1, 2, 3, 0 core cycles
     - ``make sim-divider``
   * - logic reset released at every level after the power-up reset
     - released
     - within 15 core cycles of ``rst_core_n`` rising
     - ``make sim-divider``
   * - planted divider faults
     - every one caught
     - 5 of 5
     - ``make sim-divider-fault``
   * - tree count's ``align`` cut in the partition
     - caught
     - caught by ``test=sync`` (phase counter at 2, divided clocks at phase 1)
     - sign-off of release 1.1
   * - tree count's ``align`` cut in the top
     - caught
     - caught by ``test=sync`` (phase counter at 2, divided clocks at phase 1)
     - sign-off of release 1.1
   * - setup of the load request into the partition's group (``u_reset_ctrl.rst_in_last_n`` to ``u_divider.u_count.step``), SS
     - 0 or better
     - +77.6 ps
     - sign-off of release 1.1
   * - latest flop from the partition's pin at SS, ``clk_core`` / ``clk_div2`` / ``clk_div4``
     -
     - 321.3 / 368.6 / 346.4 ps (flow's report)
     - run branch-route-5, equal to release 1.1
   * - clock slew at TT, partition
     - 60 ps
     - 31.2 ps
     - sign-off of release 1.1
   * - clock slew at TT, the top
     - 60 ps
     - 44.7 ps
     - sign-off of release 1.1
   * - the top's group flops, clock arrival from the port at SS
     -
     - 79.9 to 80.3 ps
     - ``make check-clocks``, release 1.1
   * - five dividers on the final netlists after reset and ``sync``, nine starts
     - in phase, no runt
     - in phase, 0 runts, 0 phase-count errors
     - ``make sim-divider-netlist``, release 1.1
   * - planted netlist faults (branch 2's ``sync`` cut, the partition's ``clk_div4`` and the top's ``clk_div2`` inverted)
     - every one caught
     - 3 of 3 in every start
     - ``make sim-divider-netlist-fault``
   * - ``clk_core`` to divided-clock skew, worst crossing pair, from the top's port
     - 100 ps
     - 75.5 ps at SS, 40.3 ps at FF, 26,502 pairs
     - ``make crossing-report``, release 1.1
   * - the same, the partition alone from its pin
     - 100 ps
     - 75.5 ps at SS, 40.3 ps at FF, 5,561 pairs
     - ``make crossing-report``, release 1.1
   * - insertion at the top's flops, SS, ``clk_core`` / ``clk_div2`` / ``clk_div4``
     - 350 / 420 / 420 ps
     - 493 / 486 / 478 ps, missed
     - ``make check-clocks``, release 1.1
   * - insertion at the partitions' flops, SS, ``clk_core`` / ``clk_div2`` / ``clk_div4``
     - 595 / 714 / 714 ps
     - 592.7 / 643.6 / 618.6 ps
     - ``make check-clocks``, release 1.1
   * - the four partition ``clk_core`` pins from the top's port, SS
     - 225 ps, within 10 ps
     - 242.6 to 246.8 ps, within 4.2 ps, missed
     - ``make check-clocks``, release 1.1
   * - ``clk_div2`` skew over the partitions' flops, SS
     - 100 ps
     - 27.2 ps
     - ``make check-clocks``, release 1.1

The RTL simulation figures come from ``make sim-divider`` and ``make sim-divider-fault`` on the RTL of release 1.1. The RTL simulation is a zero-delay run and shows the logic of the scheme. The netlist simulation runs the same checks on the final netlists of release 1.1 (the top with four copies of the partition), also at zero delay, and the clock check and the crossing skew report measure the skew on the routed views. In release 1.0 the partitions' ``clk_div2`` flops spread over 128.6 ps, because the spine's root buffer stood beside the clock select and reached the north pair of partitions about 40 ps after the south pair. Release 1.1 feeds the four pins from one matched tree, and the spread fell to 27.2 ps.
