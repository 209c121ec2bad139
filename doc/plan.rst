=======================
Burlap-PIMC design plan
=======================

Burlap-PIMC cancels passive intermodulation (PIM) in the four receive branches of an FDD radio unit whose power amplifiers run on envelope-tracked supplies. For each branch it keeps the recent transmit IQ and supply samples, builds three nonlinear basis terms from them, filters each term with adaptive complex taps and subtracts the estimate from the received samples. The taps adapt by NLMS on the cancelled output.

The block is built in ASAP7 at 1.125 GHz as a top level, ``pimc_top``, which holds the shared logic and twelve 256x32 history SRAMs, and one hardened partition, ``pimc_branch``, which is placed four times (``u_branch_0`` to ``u_branch_3``). The ports, registers and the outcome of every contention are given in the Burlap-PIMC interface specification. This document is the specification of the function, the pipelines, the clocks and resets, and the floorplan.

Sample arithmetic
=================

All samples are two's complement unless noted. A complex sample is packed in 32 bits with I in bits 31:16 and Q in bits 15:0. Supply samples are unsigned 12-bit. ``>>>`` is an arithmetic right shift (rounding toward minus infinity), and ``satN(v)`` clamps ``v`` to the range of an N-bit signed number.

Sample periods are counted per branch from the core reset, one period per ``clk_div4`` cycle. Period ``n`` carries the transmit sample ``x(n)``, the supply sample ``e(n)`` and the receive sample ``r(n)`` that the ports accept at the ``clk_div4`` edge that starts the period. Every stream advances every period, whatever its valid strobe says (see Histories).

Histories
---------

Each branch writes ``x(n)`` and ``e(n)`` into its histories in every period. A sample whose valid strobe is low is stored as zero. The histories hold 512 samples. A read of a sample that is older than 511 periods, or older than the number of periods written since the core reset, returns zero.

The history output for period ``n`` is

.. code-block:: text

   xh(n) = x(n - DI)
   eh(n) = e0 + ((F * (e1 - e0)) >>> 8),  e0 = e(n - DE), e1 = e(n - DE - 1)

where ``DI`` is ``DELAY_IQ``, ``DE`` the integer and ``F`` the 8-bit fractional part of ``DELAY_ENV``. ``eh`` lies between ``e0`` and ``e1`` and is again unsigned 12-bit.

A valid flag goes with each output. ``clean(n)`` is the number of consecutive periods up to and including ``n`` in which both ``tx_valid`` and ``env_valid`` were high (periods before and during the core reset count as invalid), saturating at 1023. Then

.. code-block:: text

   hist_valid(n) = clean(n) > max(DI, DE + 1)

so a result is marked valid only when no sample that it uses was missing, for supply delays up to 511.0. Every write to ``DELAY_IQ`` or ``DELAY_ENV``, even of the value already held, takes effect at the start of one period ``n1``. For periods ``n1`` to ``n1 + 3`` the history outputs ``xh = 0``, ``eh = 0`` and ``hist_valid = 0`` while the supply window refills, and from ``n1 + 4`` on it outputs the values above with the new delays.

Basis terms
-----------

From ``x = xh(n)`` (``xi``, ``xq``) and ``e = eh(n)``:

.. code-block:: text

   p   = (xi*xi + xq*xq) >>> 15                     17-bit unsigned, 0 to 65536
   t1  = (xi*p) >>> 16,        (xq*p) >>> 16          x|x|^2
   t2  = (xi*e) >>> 12,        (xq*e) >>> 12          x.e
   t3  = (t1i*e) >>> 12,       (t1q*e) >>> 12         x|x|^2.e

Since ``p`` is at most 65536, ``|x|^2 / 2^31`` is at most 1 and every term fits in 16 bits without saturation. ``u_t(n)`` denotes term ``t`` (0, 1, 2 for t1, t2, t3) of period ``n``. The valid flag ``hist_valid(n)`` travels with it.

FIR and canceller
-----------------

Each term is filtered with ``TAPS`` complex taps. Tap ``k = t*TAPS + d`` (term ``t``, delay ``d``) holds a 28-bit signed value ``w_k`` in each of I and Q. The FIR uses the upper 18 bits, ``wf_k = w_k >>> 10``. For receive period ``j``:

.. code-block:: text

   acc_i = sum over t, d of  (ui * wfi - uq * wfq),   u = u_t(j - 6 - d)
   acc_q = sum over t, d of  (ui * wfq + uq * wfi)
   est   = sat16(acc_i >>> 17), sat16(acc_q >>> 17)
   y(j)  = sat16(ri - est_i), sat16(rq - est_q)

``y(j)`` leaves on ``rx_out`` with ``rx_out_valid = rx_in_valid`` of period ``j``. The sum is exact: the accumulators are wide enough for every product, and only the final value is shifted and saturated, so the order of the products does not matter. The sum is bounded by 3 * TAPS * 2^33 and is kept in 38 bits. The fixed offset of 6 periods is the latency from the transmit ports to the FIR; the delays ``DI`` and ``DE`` add to it.

NLMS update
-----------

The error is the cancelled output, ``err(j) = y(j)``. The taps ``w(j)`` used for ``est(j)`` include every update from errors up to ``err(j - 5)``. Each error sample updates two taps, so an update from ``err(j)`` is first used for ``est(j + 5)``.

Normalization uses the running power of the regressors that produced ``est(j)``:

.. code-block:: text

   q(u)  = (ui >>> 8)^2 + (uq >>> 8)^2
   P(j)  = sum over t and d = 0 .. TAPS-1 of q(u_t(j - 6 - d))
   v     = P(j) + 64
   E     = position of the leading one of v (v >= 64, so E >= 6)
   m     = (v >> (E - 4)) & 15
   T     = floor(4096 / (16 + m))                    9 bits, 132 to 256
   es    = (erri * T) >>> 7,  (errq * T) >>> 7       17-bit signed
   sh    = max(0, E + MU_SHIFT - 10)

``P`` is kept as a running sum: each period adds ``q`` of the newest sample of each term and subtracts ``q`` of the one that leaves the window. It is exact, so it cannot drift. For a tap ``k`` (term ``t``, delay ``d``) with ``u = u_t(j - 6 - d)``:

.. code-block:: text

   di    = (esi*ui + esq*uq) >>> sh
   dq    = (esq*ui - esi*uq) >>> sh
   w_k   = sat28(w_k + d)            for each of I and Q

The sums ``esi*ui + esq*uq`` and ``esq*ui - esi*uq`` reach 2^32 and are kept in 34 bits, as is the sum before the 28-bit saturation. Each update's normalized step is 2^-MU_SHIFT.

Update schedule
---------------

The FIR has ``M = ceil(3*TAPS/4)`` complex multipliers, and tap ``k`` is multiplied by multiplier ``k mod M`` in slot ``floor(k / M)`` of the four core cycles of a sample. The first update of each error sample goes to a tap in slots 0 and 1 (``k`` from 0 to ``2M - 1``), the second to a tap in slots 2 and 3 (``k`` from ``2M`` to ``3*TAPS - 1``). Two counters, ``ia`` and ``ib``, select them:

.. code-block:: text

   first tap  = ia,           ia counts 0 .. 2M - 1 and wraps
   second tap = 2M + ib,      ib counts 0 .. 3*TAPS - 2M - 1 and wraps

Both counters are cleared by the core reset and advance once for each error sample that the NLMS takes: one whose ``rx_in_valid`` was high, unless ``CLIP_SKIP`` is set and the sample was clipped (either half of ``rx_in`` at -32768 or +32767). For ``TAPS = 4`` (M = 3) the taps of the ``i``-th sample that the NLMS takes after the core reset are ``i mod 6`` and ``6 + (i mod 6)``, and each tap comes up every sixth sample taken. Samples whose updates are not applied (``ADAPT_EN`` clear or the regressor window not valid) are taken and counted.

The updates of ``err(j)`` are applied when all of these hold: ``ADAPT_EN`` is set, ``rx_in_valid`` of period ``j`` was high, ``CLIP_SKIP`` is clear or ``r(j)`` was not clipped, and ``hist_valid`` was high for every period ``j - 6 - d`` with ``d`` from 0 to ``TAPS - 1``. The counter ``UPDATES`` counts the tap updates that are applied.

Partition pipeline
==================

The partition's core cycles are numbered from the ``clk_div4`` rising edge that starts a sample period: edge ``4k`` starts period ``k``, and edges ``4k + 1`` to ``4k + 3`` are the ``clk_core`` edges inside it. ``clk_div2`` rises at ``4k`` and ``4k + 2``. When ``sync`` stretches a period, the core edges inside it that do not advance the phase count are held cycles, and every counted step below refers to edges that advance it.

.. list-table:: Partition timing of one sample (times in core cycles)
   :header-rows: 1

   * - Edge
     - Clock
     - Event
   * - 4k + 2
     - clk_core
     - boundary registers capture ``hist_*`` of the history output ``n``
   * - 4k + 3 to 4k + 7
     - clk_core
     - basis generator, five stages
   * - 4k + 8
     - clk_div4
     - basis output enters the delay line (head)
   * - 4k + 9 to 4k + 12
     - clk_core
     - operand registers read slots 0 to 3 of that delay line and the taps
   * - 4k + 10 to 4k + 15
     - clk_core
     - three multiplier stages of each product
   * - 4k + 13 to 4k + 16
     - clk_core
     - the four products of each multiplier accumulated
   * - 4k + 17 to 4k + 19
     - clk_core
     - ``pimc_cancel`` forms ``r - est`` from the accumulated rows in two halves, then shifts and saturates
   * - 4k + 20
     - clk_div4
     - the error register takes the result without logic

Operand registers read the delay line and the coefficient registers in the four core cycles after the ``clk_div4`` edge that loaded the head, so one sample's operands all come from the same delay-line content. A tap written on ``clk_div2`` edge ``4k`` is seen by reads at ``4k + 1`` and later, and one written at ``4k + 2`` by reads at ``4k + 3`` and later.

The NLMS loop, counted from the ``clk_div2`` edge on which the error register loads (edge 0, in core cycles):

.. list-table:: NLMS latency
   :header-rows: 1

   * - Step
     - ``clk_div2`` cycles
     - First tap
     - Second tap
   * - scaled error ``es`` (multiply by T, shift)
     - 2
     - edge 4
     - edge 4
   * - product with the conjugate regressor, shift, saturating add, tap write
     - 2, and 1 more for the second tap
     - edge 8
     - edge 10
   * - operand read of the tap
     - at most 0.5
     - edge 9 (slot 0) to 12
     - edge 11 (slot 2) or 12
   * - three multiplier stages and accumulate
     - 2
     - accumulated at 13 to 16
     - accumulated at 15 or 16
   * - total
     -
     - 6.5 to 8 cycles
     - 7.5 to 8 cycles

The limit is 8 ``clk_div2`` cycles. The second tap is written one ``clk_div2`` cycle after the first, so it must sit in slot 2 or 3 to be read in the same sample; the update schedule above guarantees that. An assertion in ``pimc_branch`` measures every applied update from the error register's edge to the accumulation of the first product that uses it, and fails above 8 ``clk_div2`` cycles.

Top-level pipeline
==================

The top keeps the histories and moves samples between its ports and the partitions.

.. list-table:: Top timing of transmit period n (core cycles from the edge 4n that accepts x(n))
   :header-rows: 1

   * - Edge
     - Clock
     - Event
   * - 4n
     - clk_div4
     - input registers accept ``tx_iq``, ``env`` and their valids
   * - 4n + 4
     - clk_div2
     - write slot: ``x(n)`` written; ``e`` pair written in an odd period
   * - 4n + 6
     - clk_div2
     - read slot: IQ at ``n - DI``, supply word when the window needs one
   * - 4n + 8
     - clk_div2
     - read registers capture the SRAM outputs
   * - 4n + 10
     - clk_div2
     - supply interpolation registered
   * - 4n + 12
     - clk_div4
     - history output registers
   * - 4n + 13
     - clk_core
     - boundary registers launch ``hist_*`` towards the partition
   * - 4n + 14
     - clk_core
     - the partition captures them (partition edge 4k + 2, with k = n + 3)

The head of the partition's delay line therefore holds ``u(n)`` from edge ``4n + 20``. The receive sample ``r(j)`` passes the top through one port buffer and is accepted at ``4j`` by the partition's port register at its east edge, moved on at ``4j + 1`` and ``4j + 2``, and taken by its ``clk_div4`` input register at ``4j + 4``. The partition's error register loads ``y(j)`` at ``4j + 8``, and registers on ``clk_core`` move it on at ``4j + 9`` and ``4j + 10``, before the port register drives ``rx_out`` from ``4j + 12`` through the top's port buffer. The port registers load on the ``clk_core`` edges where ``clk_div4`` rises: the counted edge out of phase 3, taken from a register one cycle ahead of the count, or a divider load out of phase 2 or 3. An assertion in ``pimc_branch`` holds that enable to the divider's ``clk_div4`` in every RTL run, and the fault ``tests/faults/branch_sample_phase.patch``, which drops the load term, is caught by it. The estimate that ``y(j)`` uses came from the delay-line head loaded at ``4j - 4``, which holds ``u(j - 6)``, so the transmit-to-FIR offset is six periods and ``rx_out`` follows ``rx_in`` by three.

SRAM schedule
-------------

Each branch owns three macros. Transmit IQ goes to ``u_sram_iq0`` for even and ``u_sram_iq1`` for odd sample indices, at word ``n[8:1]``. Supply samples are packed two to a word, the even sample in bits 11:0 and the odd one in bits 23:12, at word ``n[8:1]`` of ``u_sram_env``. The even sample is held in a register until the odd one arrives, and the pair is written in the odd sample's write slot. Bits 31:24 are written as zero.

Each period has two ``clk_div2`` cycles. The first edge (``4n``) is the write slot and the second (``4n + 2``) the read slot, so no macro sees more than one write and one read a period. The supply path keeps a window of three consecutive samples and reads one new word every second period, also after a delay change, when the window is complete again by the third period, inside the four zeroed ones. The sample being held for pairing is taken from the hold register, not from the SRAM. The SRAM output is captured only in the ``clk_div2`` cycle after a read. In test mode the chip enable is held low.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk_core``
     - 0.8889 ns
     - port, from the PLL
     - basis generator, FIR, dividers, reset and sync pipelines, boundary registers
   * - ``clk_div2``
     - 1.7778 ns
     - divider in the top and in each partition
     - SRAMs, history control, NLMS, coefficient registers
   * - ``clk_div4``
     - 3.5556 ns
     - divider, likewise
     - sample ports, history output, delay line, canceller, configuration registers
   * - ``hclk``
     - 4.0 ns
     - port, asynchronous
     - AHB-Lite slave and the global registers
   * - ``scan_clk``
     - 10.0 ns
     - port
     - every register in shift

The top selects ``scan_clk`` in place of ``clk_core`` when ``test_mode`` is high (``u_clk_sel``), and the selected clock reaches the partitions on their ``clk_core`` pins ahead of the top's replica path, since each partition has a replica of its own.

Every clock mux (``pimc_clock_mux``) is an ``AO22x2`` with an ``INVx1`` on the select, because the kit has no two-input mux cell. The select is ``test_mode``, which does not change while the clocks run, so the and-or form cannot glitch.

Dividers
--------

Each level divides ``clk_core`` in a clock-generation group at its clock entry, clocked from the root ahead of the replica and the trees (``clk_selected`` in ``pimc_clock`` at the top, the ``clk_core`` pin in the partition). Its divider ``u_divider`` holds its own phase count ``u_count``, the divided-clock flops ``div2_q`` and ``div4_q``, and the test muxes ``u_div2_mux`` and ``u_div4_mux``, which select the undivided clock when ``test_mode`` is high. ``clk_div4`` is high in phases 0 and 1 and ``clk_div2`` in phases 0 and 2, so the divided clocks rise with ``clk_core`` at the start of each period.

The phase count (``pimc_phase_counter``) is placed twice at each level. The copy on the ``clk_core`` tree gives the phase to the datapath: the FIR's operand select, accumulate enable and estimate dump, the canceller's stages, the boundary capture and launch enables, the history slots, the configuration bus, the logic reset and ``sample_phase``. Both copies take the same ``load`` and ``align`` on the same edge, so they run in lockstep, and the divider simulation checks in every core cycle that each level's tree count equals the phase of its divided clocks.

The testbench's runs check this too. An assertion in ``pimc_clock`` and one in ``pimc_branch`` compare the tree count with the phase that the level's divided clocks show, half a core period after each edge, because the divided clocks change in the same simulation step as ``clk_core``. Each starts at its level's first ``load`` and stops while ``test_mode`` is high, since the counts are arbitrary before the first load and after a scan shift. The assertions sit in the RTL because the sign-off bench may not reach inside the design. A level that the sign-off command simulates as a netlist (gate-level runs) or as Yosys reads it (mutant runs) therefore carries no check, and every bench run prints a line that says so. The faults ``tests/faults/branch_phase_align.patch`` and ``tests/faults/top_phase_align.patch`` cut the tree count's ``align`` at one level, and the ``test=sync`` run must then fail.

.. list-table:: Phase counts
   :header-rows: 1

   * - Level
     - Group count
     - Tree count
     - Tree clock
   * - top
     - ``u_clock.u_divider.u_count``
     - ``u_clock.u_phase``
     - ``clk_root``
   * - partition
     - ``u_divider.u_count``
     - ``u_phase``
     - ``clk``, the replica's output

No register on a tree reads a flop of the group. The group's count and divided-clock flops feed only each other and the test muxes, and the group reads only ``load`` and ``align`` from tree registers. Those paths run from a late clock to an early one, so they lose about 300 ps of the core period to the tree's insertion delay. That leaves room for one level of logic, and they cannot miss hold.

.. list-table:: Phase count registers
   :header-rows: 1

   * - Register
     - Width
     - Next value
   * - ``phase``
     - 2
     - 0 on ``load``, ``phase + 1`` when ``step`` is high, else held
   * - ``reference``
     - 2
     - 0 on ``load`` or ``align``, else ``reference + 1``
   * - ``step``
     - 1
     - high when the next ``phase`` equals the next ``reference``

``step`` is high in each cycle whose closing edge advances the phase, and low in the held cycles of a stretched period. ``roll_next`` is high when the next edge leaves the count in phase 3 with ``step`` high, so the edge after it is a ``clk_div4`` rising edge.

Two pulses control the counts, each one core cycle long and brought to the top and the four partitions through pipelines of equal depth, so that every count acts on the same ``clk_core`` edge:

- ``load``, on the first cycle in which the distributed core reset is asserted and on the first cycle in which it is released. The count goes to phase 0 at that edge. A phase can be cut short this way, but only inside the reset. Between these two pulses the count runs, so every domain keeps receiving clock edges during reset.
- ``align``, one cycle after each rising edge of ``sync``. It marks the next edge as the start of a sample period. A count that would not reach phase 0 on that edge holds (stretches its current phase) until the free-running reference count, which ``align`` restarts, and the phase count agree. A period therefore lengthens by 0 to 3 core cycles for one ``sync`` edge, and no high or low phase is ever shortened. When the divided clocks are already in phase, ``sync`` changes nothing.

The reset and ``sync`` pass through the same number of ``clk_core`` registers on their way to the top's counts and to each partition's:

.. list-table:: Distribution pipelines
   :header-rows: 1

   * - Path
     - Top
     - Partition
   * - from the reset synchronizer's output
     - two registers in ``pimc_clock``
     - ``branch_rst_n[b]`` in ``pimc_clock``, then the capture register in ``pimc_branch``
   * - from the ``sync`` input register's rising edge
     - two registers in ``pimc_clock``
     - ``branch_sync[b]`` in ``pimc_clock``, then the capture register in ``pimc_branch``

When the synchronizer's output rises at edge ``S``, every phase count loads phase 0 at edge ``S + 3``, and every level's logic reset ends at edge ``S + 12``. When ``sync`` is sampled high at edge ``E`` after being low, every count takes edge ``E + 3`` as the start of a sample period. The four ``branch_*`` copies are kept as separate registers so that each can be placed beside its partition.

``sample_phase`` is a ``clk_core`` register in the top, loaded from the tree count's ``roll_next``. It is high in the core cycle that ends at a ``clk_div4`` rising edge of the top, stretches included. The edges made by ``load`` inside the reset are not marked, except that after a short reset the release load's edge is marked when the count that ran through the reset reaches phase 0 on that same edge. After the release the first marked ``clk_div4`` edge comes seven core cycles after the synchronizer's output rises.

In a zero-delay netlist simulation a divided clock rises one evaluation step after ``clk_core``, so a divided-clock register would see the new value of a ``clk_core`` register that changed on the same edge. No ``clk_core`` register that reaches a divided-clock register therefore changes on a divided-clock edge, in stretched periods and on ``load`` edges too: such registers load on counted edges of the phase (the canceller's stages at 4j + 5 to 4j + 7 before the error register at 4j + 8, the boundary captures on phase 1, which feed only ``clk_div4`` logic) or, as the basis output register does, on the core edge after a capture edge (4k + 7 in a period that is not stretched), which is never a divided-clock edge. The logic reset moves one core cycle off the load edge. The RTL of the divider also raises its outputs in the same simulation step as ``clk_core``.

A held cycle of a stretched period adds no product to the FIR's accumulator.

Replica path and skew
---------------------

The divided clock path holds the divider flop and its test mux, which the undivided path lacks (about 180 ps at SS in RVT, 90 ps at FF). At every level the root of ``clk_core`` therefore passes through ``pimc_clock_root``, a replica of that path: an ICG held enabled (standing in for the divider flop), the same mux cell and one buffer. The divider, the muxes and the clock buffers use LVT cells. The kit's flip-flops have only an inverted output, so the divider flop reaches its mux through one inverter, which the replica lacks.

The replica's ICG has its enable on the inverse of ``test_mode`` and its test enable on ``test_mode``, so it is open in every mode. Neither pin is tied high, because OpenSTA passes no edge through an ICG whose enable or test enable is held at 1, and the flow, which leaves ``test_mode`` free, would then time the ``clk_core`` tree through the bypass alone, without the gate's delay. In test mode the replica's mux selects the undivided clock, as the dividers' test muxes do, so the two paths also match in shift.

.. list-table:: Clock budgets at SS (from the top's clock port)
   :header-rows: 1

   * - Item
     - Limit
     - Plan
   * - ``clk_core`` at the partitions' clock pins
     - within 10 ps of each other
     - 225 ps (port buffer, clock select, three matched buffers and about 181 um of wire)
   * - ``clk_core`` insertion at the partitions' flops
     - 595 ps
     - 225 ps to the pin and 370 ps inside
   * - divided clocks at the partitions' flops
     - 714 ps
     - 225 ps to the pin and 489 ps inside
   * - ``clk_core`` insertion at the top's flops
     - 350 ps
     - about 200 ps (port buffer, clock select, replica, trunk driver), 150 ps (trunk to the farthest tap), 80 ps (leaf tree), so about 430 ps, over the limit
   * - divided clocks at the top's flops
     - 420 ps
     - as ``clk_core``, since the replica stands for the divider flop
   * - skew in each domain
     - 80 ps at the top, 100 ps over the partition flops of one clock
     - matched taps
   * - ``clk_core`` to divided clock at crossing register pairs
     - 100 ps (worst pair), SS and FF
     - trunks of the same structure; ``clk_div2`` matched to ``clk_div4`` at the histories

The partition took 465.6 ps from its pin to its latest flop in release 1.0, so it must lose about 95 ps to the 370 ps that the matched feed leaves it. At the top the clock select and the replica path (about 130 ps in LVT) stand ahead of every trunk, so neither the 350 ps at the top's ``clk_core`` flops nor the 420 ps at its divided-clock flops can be met with the trunk and leaf shares above, and both items are expected to stand as listed misses.

Clock-generation group
----------------------

Each level's divider flops, their own count and align logic, the divider muxes, the replica and, at the top, the clock select form one clock-generation group at the level's clock entry. The group is clocked from the root, ahead of every tree: at the top from the clock select's output, in the partition from its ``clk_core`` pin. It takes only control from tree registers, the ``load`` and ``align`` requests. Those paths run from a late clock into an early one, so they lose the tree's latency (about 300 ps of the 889 ps period) and cannot miss hold, which leaves room for one level of load and align logic. No register on a tree reads a flop of the group.

Every datapath use of the sample phase (the FIR's operand select, ``sample_phase``, the receive launch and capture enables, the history slots, the reset control) comes from the phase counter ``u_phase`` on the ``clk_core`` tree, the same count logic as the group's, loaded and aligned by the same requests on the same edge. An assertion at each level checks in every RTL run that it equals the divided clocks' phase. The flow places the group's flops and the logic between them together at the entry, and stops with an error if any other register hangs on the entry net or a group flop on another. The clock check lists the group's flops apart and leaves them out of the domains' insertion and skew, because they are clocked ahead of every tree and no tree register reads them. It fails if a level's group flops spread over more than 50 ps.

Clock trees
-----------

Below the group the trees are designed. Each tree root (the replica's buffer and each divider mux) drives a trunk: one ``BUFx24`` at the entry on a wire of minimum width and double spacing (the kit's width tables allow no double width), and a ``BUFx12f`` tap at each point along it, which takes the registers and clock gates nearest to it. The three trunks of a level start at one point and run along one path, so the crossing registers see the same structure on both clocks. The tree builder is given only the tap nets and the clock gates' outputs and makes the leaf trees below them. Delay cells and buffers ahead of the earlier taps then match every tap of a trunk to its latest one, and the trees are matched at their roots as described below.

In the partition the group sits 3 um from the clock pin at the middle of the west edge, and the flow builds the trees below the trunks itself. Every register hangs on a ``BUFx12`` leaf with at most 24 registers within 20 um, and the leaves on ``BUFx12f`` taps of at most eight, each on the trunk's line over a column at most 40 um wide. Each trunk is cut into bands at 40, 95, 150 and 240 um, each on a ``BUFx24`` repeater, and a repeater more than 90 um from its driver is reached through express repeaters that carry no tap. The replica's buffer is a ``BUFx24`` that drives the ``clk_core`` trunk, the divider flops are ``SDFHx4`` with ``INVx3`` inverters, and each clock gate (``ICGx5``) stands at the centre of its registers, drives their leaves and hangs on a tap of its own fed from the root. In the partition ``clk_core`` is matched 40 ps ahead of the divided clocks, whose budget is 119 ps larger (run branch-clock-1).

At the top the group sits at the clock port in the spine's mouth beside the keep-out, sixteen rows high, since the spine leaves about 4 um of rows there. One port buffer at the group drives the clock select. The partitions' ``clk_core`` pins hang on a matched tree of their own from the clock select, ahead of the top's replica: a root buffer beside the select, a buffer in the spine at the stack's middle height, and one at the middle of each pair of partitions, each driving two pins, so that every pin sees three buffers and about 181 um of wire. The top's own trunks run north up the spine to four taps, two above the SRAM field and two along its east side.

The SRAMs' clock pins are taken off before the tree builder runs and joined after it, through one buffer for each leaf, to the leaf net of the nearest ``clk_div2`` register, because the tree builder puts macros on a tree of their own that runs well ahead of the registers. A leaf whose registers lie more than 40 um from its buffer gets a buffer for each far group, north, south, east or west of it, since the tree builder once made leaves over 150 um long that broke the clock slew limit at their ends (run top-route-3).

The trees are then balanced in this order. A clock gate is fed from a buffer higher up its tree by the gate's own delay. The taps of each trunk are matched to its latest tap. The trees below the roots are matched to the slowest by buffers at their roots, which holds in both modes. The sources of the trees (port to mux output) differ only on the muxes' functional inputs, the replica's gate against the divider flop and its inverter, so buffers on the faster functional input match them in ``func``, while the test bypasses, which skip both, stay matched in ``shift``. Last, the top's ``hclk`` tree is delayed at its root to the ``clk_core`` registers' latency in ``shift``. The tester drives ``scan_clk`` on ``hclk`` too, and that tree is otherwise about 500 ps shorter than the core trees, so every scan hop from an ``hclk`` register into a core tree missed hold by the difference (run top-route-2).

Every signal that crosses the partition boundary is launched and captured by ``clk_core`` registers, enabled at a fixed phase where the data belong to a divided clock: between the top's logic and the partition the launching side is enabled on phase 1 (the first core edge after a ``clk_div4`` edge) and the capturing side on phase 2, and the receive ports, which pass the top through port buffers alone, are sampled and launched on the edge where ``clk_div4`` rises, with the 1.42 ns budgets over four core periods and hold at that edge. The top's ports change at the top's mean ``clk_div4`` arrival, about 76 ps at SS and 41 ps at FF before the partition's own mean ``clk_core`` arrival, so the partition's minimum ``rx_in`` input delay is negative by that difference plus 20 ps at each corner, and its flow pads the hold next to its pins, where the top has no rows. Each level changes between ``clk_core`` and its divided clocks inside itself, so no pair of a ``clk_core`` and a divided-clock register crosses the boundary. The partitions' flops are about 100 ps later than the top's at SS (latest ``clk_core`` flop 735 against 637 ps in run top-route-5), and the flow's hold repair pads the boundary paths at FF and in test mode.

Crossings among ``clk_core``, ``clk_div2`` and ``clk_div4`` are ordinary synchronous paths timed at one core period. ``hclk`` crosses only in the top, through one request and acknowledge handshake between ``hclk`` and the top's ``clk_div4``.

Resets
======

``rst_core_n`` resets the core family. It is asserted asynchronously and released through a two-stage synchronizer on ``clk_core`` (``pimc_reset_sync``), whose output is replaced by the port in test mode. The synchronized reset runs through the distribution pipeline to the top and each partition, where ``pimc_reset_ctrl`` sends ``load`` on its assertion and its release to both phase counts. Each level asserts its logic reset one core cycle after the assertion load, because that edge can be a divided-clock edge, holds it while its distributed reset is asserted, and releases it one core cycle after the second ``clk_div4`` rising edge that follows the release load, counted on the tree count. It therefore changes on no divided-clock edge, and every divided-clock register samples it asserted on at least two edges. Every register but the synchronizer's has a synchronous reset or none.

A core reset alone clears the datapath, the histories' fill counts and valid counts, the delay line, the taps, the update counters and the partition's configuration, and leaves the AHB registers. While the core logic is in reset the sample ports ignore their valid inputs, ``rx_out_valid`` is low from the first ``clk_div4`` edge after the logic reset begins, and an AHB access to a core-side register ends with an ERROR response.

``hresetn`` is released synchronously to ``hclk`` by the AHB system and is used directly as the synchronous reset of the ``hclk`` side. It clears the slave's state, the global registers and the ``hclk`` half of the handshake, and leaves the core running on its configuration.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - Why
   * - ``rst_core_n`` low
     - 2 ``clk_core`` periods (1.78 ns), with ``clk_core`` running
     - the synchronizer is cleared asynchronously; its release, the distribution pipeline and two ``clk_div4`` edges follow from the logic itself, so every core domain and the core half of the handshake see at least two edges of their clock in reset
   * - ``hresetn`` low
     - 1 ``hclk`` period
     - every ``hclk`` register has a synchronous reset; the handshake recovers by itself (below)

The core logic reset lasts 12 core cycles after the release of the synchronizer (edge ``S + 12`` under Dividers), longer than two ``hclk`` periods, so the ``hclk`` side always sees it.

Handshake
---------

A core-side access is passed from ``hclk`` to the top's ``clk_div4`` by a four-phase request and acknowledge. The ``hclk`` side raises the request only while the synchronized acknowledge is low, and its acknowledge synchronizer has no reset. After ``hresetn``, and after it sees the core logic reset end, it waits 12 ``hclk`` cycles before it raises a request, so that an acknowledge left over from before the reset is seen and has fallen first. The core side performs an access once for each rising request and raises the acknowledge. After its own reset it ignores the request for eight ``clk_div4`` cycles and then waits for it to be low before it accepts one, because a request that the ``hclk`` side raised before it saw the reset can still arrive in that time. An access in flight when the core enters reset completes on the bus with ERROR, unless the core side performed it more than two ``hclk`` cycles before its logic reset began. One performed later can end with either response, because the reset clears the acknowledge at its first ``clk_div4`` edge, the acknowledge and the reset reach ``hclk`` through separate synchronizers, and the slave tests the reset first.

At 250 MHz a stale request is seen low at the core side at most about 30 ns after the logic reset begins, with both synchronizers' first stages metastable, and the core side starts looking at least 43 ns after it. The first new request reaches the core side at least about 63 ns after the reset ends, and the core side looks from 31 ns after it.

Partition units
===============

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``pimc_basis``
     - ``clk_core``
     - the three basis terms, five stages, and the delay-line head
   * - ``pimc_fir``
     - ``clk_core``, delay line on ``clk_div4``
     - ``TAPS`` taps a term on ``M`` complex multipliers time-shared four to one, estimate register
   * - ``pimc_nlms``
     - ``clk_div2``
     - regressor store, running power, reciprocal, scaled error, two tap updates a sample, latency assertion
   * - ``pimc_coef``
     - ``clk_div2``
     - tap registers, one clock gate a tap; NLMS and bus write ports
   * - ``pimc_cancel``
     - ``clk_div4``, subtraction on ``clk_core``
     - receive input and error registers, subtractor with saturation in three ``clk_core`` stages
   * - ``pimc_branch_regs``
     - ``clk_div4``
     - configuration registers and counters behind the configuration bus

Each complex multiplier forms the radix-4 Booth partial products of its four real 16 x 18 products and compresses the two products of each component into one carry-save pair in its first ``clk_core`` stage. The second stage compresses the pairs of all multipliers of a slot, the third adds them, and the fourth accumulates, so there is one accumulator for I and one for Q. The accumulator adds its low 13 bits in full and keeps the upper bits as two carry-save rows, so no carry runs its full width in one cycle; the canceller resolves the rows while it subtracts. Sharing the later stages across multipliers saves about 1,000 flops against separate multipliers with the same timing.

Top units
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pimc_clock``
     - clock select, the top's divider, tree phase count and replica root, reset synchronizer and distribution, ``sync`` retiming, ``sample_phase``
   * - ``pimc_ahb``
     - AHB-Lite slave on ``hclk``, global registers, handshake to ``clk_div4``
   * - ``pimc_cfg``
     - decodes core-side accesses, holds the history delays, drives the configuration bus to the four partitions
   * - ``pimc_history`` (four)
     - write and read control of one branch's three SRAMs, fill and valid counts, supply interpolation
   * - ``pimc_sram`` (twelve)
     - wrapper of ``fakeram7_256x32``

Test
====

Full scan, with shift at ``scan_clk`` through the clock muxes: ``test_mode`` high bypasses every divider and the reset synchronizer. Each partition has four chains and the top four of its own, twenty at the top's ports. Clock gates are ICG cells behind ``pimc_clock_gate`` with the test enable on ``scan_en``. The sign-off modes hold ``test_mode`` and ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``); the flow's own constraints leave both free so that registers behind the gates get hold repair on their shift paths. The tester drives ``hclk`` with the shift clock too, so that the AHB registers shift with the rest.

With ``test_mode`` high and ``scan_en`` low (capture), every register runs on ``scan_clk``, the reset synchronizer is bypassed and the SRAMs are disabled. The histories' read registers load only on read edges, which test mode does not have, so ``hist_valid`` stays low after a core reset and ``hist_x`` and ``hist_e`` are not defined. With the taps at their reset value ``rx_out`` equals ``rx_in`` three sample periods later, and ``rx_out_valid`` equals that sample's ``rx_in_valid``, and the global registers and the history delays can be written and read. An access to a partition's register is not supported in test mode, because the partition samples the configuration bus's one-cycle select on every fourth ``scan_clk`` edge only. A write is acknowledged by ``pimc_cfg`` without the partition and ends with OKAY whether or not it lands, and a read completes only when the select meets that edge.

Scan chains
-----------

Right after the synthesized netlist is read, the flow replaces every flip-flop by the kit's scan flip-flop of the same drive strength and threshold flavour (``DFFHQNxN`` by ``SDFHxN``) under the same instance name, with its scan enable on ``scan_en``. After the first global placement each level's scan flops are stitched into four chains of nearly equal length. The level is cut into one band a chain across the edge that holds its scan ports, and each chain runs away from its ports along one half of its band and back along the other, in short columns of alternating direction. The placement stage writes each chain's ports, length, first and last register and its whole order to ``reports/scan_chains.rpt``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Ports
     - Scan flip-flops
     - Chain length
   * - ``pimc_branch``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - 4,628
     - 1,157
   * - ``pimc_top``, its own
     - ``scan_in[19:16]`` to ``scan_out[19:16]``
     - 2,621
     - 655 or 656
   * - ``pimc_top``, through ``u_branch_b``
     - ``scan_in[4b+3:4b]`` to ``scan_out[4b+3:4b]``
     - the partition's
     - the partition's

The scan flip-flop has only the inverted output ``QN``, so each flop inverts the bit that it shifts, and a chain of odd length delivers the inverse of what entered it.

The two flops of the reset synchronizer (``u_clock.u_reset_sync``, ``DFFASRHQNx1``) stay out of the chains, because the kit has no scan flip-flop with an asynchronous set or reset. ``test_mode`` bypasses the synchronizer, so no captured value depends on them. The first stage of each other synchronizer at the top (``u_req_sync``, ``u_ack_sync``, ``u_status_sync``) is stitched directly ahead of its second stage, so that its output reaches no other flop in shift either, and no chain ends on it.

No lockup latches are used. In shift every scan flop of a level is clocked by ``scan_clk``: in a partition through its ``clk_core`` pin, the dividers' test muxes and the clock gates, and at the top through ``u_clk_sel``, except for the ``hclk`` registers, which the tester clocks from the ``hclk`` port with the same clock. A chain therefore never changes clock. The flow's constraints define ``scan_clk`` as one clock on every port that carries it and leave ``scan_en`` free, so skew between branches of the trees is repaired as hold on the shift paths. Those constraints still define the divided clocks at the dividers' muxes, and a clock defined on a pin stops every other clock there, so the top's divided-clock registers never see ``scan_clk`` in the flow. Each level therefore gets two more hold passes after the tree, at SS and at FF, each in a session of its own with the level's test constraints (``test_mode`` held at 1, ``scan_en`` free), where ``scan_clk`` is the only clock, and the top's routed ECO stage a second hold round with them. A partition's chains leave it at its own ports, so no chain crosses a level.

Scan flush
----------

``make sim-scan LEVEL=pimc_branch`` (or ``pimc_top``) shifts a random pattern through every chain of the level's netlist, written from its placed database unless ``NETLIST`` names another, with ``test_mode`` and ``scan_en`` high and ``scan_clk`` and ``hclk`` running. For twice the longest chain it compares every bit that leaves a chain, once the chain is full, with the bit that entered it the chain's length earlier, inverted for an odd length, and fails on any difference. At the top the partition's netlist stands in each ``u_branch_b`` and the SRAMs use the project's model, so all twenty chains are shifted through the top's ports. The cell models are written from the kit's Liberty functions. The simulation is two-state (Verilator) and starts every register from a random value, so a chain that does not shift gives wrong bits rather than unknown ones. ``make sim-scan-fault`` swaps the scan inputs of two flops of the first chain in a copy of the netlist, which drops one flop from the chain, and passes only if the flush then fails.

Constraints
===========

Each level has one constraint file for each sign-off mode, one for test mode and one for the flow, in ps and fF. The divided clocks are generated clocks on the outputs of the dividers' test muxes (``u_div2_mux``, ``u_div4_mux``), because the tree builder fails on a generated clock at a flip-flop's own output.

.. list-table:: Constraint files
   :header-rows: 1

   * - File
     - Used by
     - Holds
   * - ``pimc_top.func.sdc``
     - sign-off, ``func``
     - ``clk_core``, ``clk_div2``, ``clk_div4``, ``hclk``, the port budgets of the interface specification, case analysis 0, the exceptions below
   * - ``pimc_top.shift.sdc``
     - sign-off, ``shift``
     - ``scan_clk`` on ``scan_clk`` and ``hclk``, case analysis 1, 4.0 ns on every other port
   * - ``pimc_top.test.sdc``
     - ``make check-shift``, the flow's hold passes after the tree and the second routed hold round
     - ``scan_clk`` on ``scan_clk`` and ``hclk``, ``test_mode`` at 1 and ``scan_en`` free, 4.0 ns on the scan, sample, bus and south ports
   * - ``pimc_top.flow.sdc``
     - flow
     - the ``func`` file without its case analysis and scan bounds, and ``scan_clk`` on the same two ports, physically exclusive with the functional clocks, with 4.0 ns on the test ports
   * - ``pimc_branch.func.sdc``
     - sign-off, ``func``
     - ``clk_core`` on its pin, ``clk_div2``, ``clk_div4``, the boundary budgets below, case analysis 0
   * - ``pimc_branch.shift.sdc``
     - sign-off, ``shift``
     - ``scan_clk`` on the ``clk_core`` pin, case analysis 1, 4.0 ns on every other port
   * - ``pimc_branch.test.sdc``
     - ``make check-shift``, the flow's hold passes after the tree
     - ``scan_clk`` on the ``clk_core`` pin, ``test_mode`` at 1 and ``scan_en`` free, 4.0 ns on the scan and boundary ports
   * - ``pimc_branch.flow.sdc``
     - flow
     - as for the top

Setup uncertainty is 3% of the faster period of each path: 26.7 ps within ``clk_core`` and on every crossing among the core clocks, 53.3 ps within ``clk_div2``, 107 ps within ``clk_div4``, 120 ps within ``hclk`` and 300 ps within ``scan_clk``. Hold uncertainty is 10 ps. Cells and nets are derated by 5% early and late, and the SRAM by 10%, since it has a typical view only. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. Each port budget counts from the mean arrival of its clock at the level's registers.

Every partition port to and from the top's logic is a boundary path between phase-enabled ``clk_core`` registers, launched on phase 1 and captured on phase 2, so it has one core period of 888.9 ps. The top's register sits beside the partition's pin, and the partition's register beside its own side of it. The path outside the partition gets 40% of the period, 356 ps, as its input or output delay against ``clk_core``, with a minimum of 0, which leaves 533 ps less setup time and uncertainty inside. This holds for ``rst_n``, ``sync_in``, ``hist_*`` and the configuration request as inputs, and for ``cfg_rdata`` and ``cfg_rvalid`` as outputs.

The receive ports carry the specification's budgets: 1.42 ns of input delay on ``rx_in*`` and of output delay on ``rx_out*``, against the mean ``clk_div4`` arrival at the top and the mean ``clk_core`` arrival in the partition, over four core periods. The minimum output delay is 0 at both levels, and so is the minimum input delay at the top. In the partition the minimum ``rx_in*`` input delay is -100, -75 and -65 ps at SS, TT and FF (``pimc_branch.receive.tcl``, read by the partition's ``func`` and test files), which is the measured lead of the top's ``clk_div4`` mean over the partition's own ``clk_core`` mean plus 20 ps. In test mode the ports change at the top's mean ``scan_clk`` arrival, which no divider delays, so the partition's registers lag them by more than that allowance covers; there the top's ECO hold rounds put hold cells between each receive input's port buffer and its partition pin, in the port-buffer row (run top-route-9).

.. list-table:: Timing exceptions
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - maximum delay of 888.9 ps between ``clk_div2`` and ``clk_div4``, both ways
     - ``func``, both levels
     - STA would allow a whole ``clk_div2`` period. Both clocks come from one divider and the data move between them on adjacent core edges, so they get one core period like every other crossing. The bound names the registers of the two clocks, not the clocks, because the crossing check takes a bound between two clocks as a sign that they are asynchronous.
   * - maximum delay of 3555.6 ps without clock latency between ``hclk`` and the core clocks, both ways, and no hold check
     - ``func``, top
     - The clocks are asynchronous. Every such path ends in a synchronizer or in a register that is loaded only after the synchronized request or acknowledge, two or more destination edges later, so one ``clk_div4`` period leaves a margin.
   * - maximum delay of 888.9 ps without clock latency from ``rst_core_n``, and no hold check
     - ``func``, top
     - The reset is asserted asynchronously. The bound keeps its net within one core period of both synchronizer stages.
   * - maximum delay of 10 ns without clock latency to ``scan_out``, and no hold check
     - ``func``, both levels
     - ``scan_out`` carries nothing while ``scan_en`` is low. It is bounded as a static signal to one shift period, and ``shift`` times it.
   * - case analysis 0 on ``scan_in``
     - ``func``, both levels
     - ``scan_in`` reaches only the scan inputs of the chain heads, which ``scan_en`` at 0 deselects, so its value changes no timed path. A bound or a false path would leave the chain heads as unconstrained endpoints. Flat timing confirms in ``func`` that every pin that ``scan_in`` reaches is such a scan input.
   * - case analysis on ``test_mode`` and ``scan_en``
     - sign-off modes
     - 0 in ``func`` and 1 in ``shift``. The flow leaves both free (see Test).
   * - case analysis 1 on ``test_mode``, none on ``scan_en``
     - test mode
     - ``test_mode`` is high on the tester, and ``scan_en`` toggles between shift and capture, so both are timed together on ``scan_clk``.
   * - ``scan_clk`` physically exclusive with the functional clocks
     - flow
     - ``test_mode`` selects one or the other at every clock root.
   * - multicycle of four core periods for setup and three for hold from ``rx_in*`` and to ``rx_out*``
     - ``func``, both levels
     - The partition's receive registers load only on the core edges where ``clk_div4`` rises, so each receive budget spans one ``clk_div4`` period and hold stays at that edge. At the top the launch or capture is a partition's ``clk_core`` register against the port's ``clk_div4``, so the setup multiple counts at the capture clock on the inputs and at the launch clock on the outputs. An assertion in ``pimc_branch`` holds the registers' enable to the divider's ``clk_div4`` rise in every RTL run, and its fault is caught.

No other multicycle path is used.

Floorplan
=========

The outline follows from the utilization targets and the design's sizes. At ``TAPS`` = 3 the partition synthesizes to 49,680 cells and 6,170 um2 and carries 7,230 um2 of cells after closure, and the top has 14,700 synthesized cells and about 2,580 um2 placed (runs branch-route-2 and top-route-4). As built, the partition has 48,352 synthesized cells and 7,095 um2 of cells (57.2%), and the top 14,565 and 2,500 um2 (release 1.0).

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Core
     - Die
     - Goal
   * - ``pimc_branch``
     - 243.0 x 51.3 um, 58% with 7,230 um2 of cells
     - 244.08 x 52.38 um, 12,785 um2
     - at most 12,900 um2
   * - ``pimc_top``
     - core margin 1.08 um
     - 315.79 x 212.11 um, 66,984 um2, with a 5.4 um spine and a 1.62 um buffer row (run top-floor-4)
     - at most 67,300 um2

The partition is taller and narrower than in the first pass, so that the stack, the spine and the buffer row fit east of the keep-out column. Its pins stay on the west edge (clock, reset, sync, test, scan, histories and configuration) and the east edge (receive). Its 132 receive registers, which moved in from the top, are placed near those east pins.

At the top the four partitions abut north to south from the south core edge, branch 0 at the north. Their pins are all on M4 at the west and east edges, so each copy stands on the M4 pitch (0.048 um) and abutted copies are 0.036 um apart. East of the stack one row of port buffers stays, 1.62 um wide, since sign-off wants a cell of the top at every switching port: it holds the partition halo, two endcaps and a ``BUFx2`` in each row, and a script places each receive port's buffer in the free slot nearest its port and fixes it, because the placer's density pass could not fit them there. The buffers and their nets are left alone by repair, and the receive hold is padded inside the partition. The spine runs beside the PLL keep-out between the keep-out column and the stack. It is only as wide as branch 3's west buses need where they pass the keep-out: placed and globally routed without a tree, it had no overflow at 8.2 and 5.4 um and 2,435 overflows at 3.2 um (runs top-floor-1 to top-floor-3), and none at 5.4 um with the abutted stack (run top-floor-4), so it is 5.4 um. The keep-out is a fifth of the die's width, rounded up to a whole row, so the width follows from the spine, the partition and the buffer row by iteration. The SRAM field (two rows of three mirrored pairs facing shared pin channels) sits on the keep-out, and the top's logic fills the rest of the column above it, with the AHB slave under the north pins. Each branch's receive pins sit on the east edge beside its own partition's receive pins. Transmit and supply samples enter on the west edge into the SRAM field, the histories run east into the partitions' west pins, and receive passes straight through the buffer row. Only the clock, ``sync``, ``sample_phase``, reset and test pins enter from the south, in the spine's mouth beside the keep-out, and the scan buses join the sample ports on the west edge above the keep-out, since the chains are stitched by location from a west or south edge.

The 3% static IR limit is shared as 1.5% in the partition, from its own M6 pins, and 1.5% in the top, up to those pins, since the two drops add. With no channel, no strap of the top crosses the stack below M7, so the power grid has a ring in the core margin (M6 and M7, 0.16 um wide) that joins the straps over the stack, the SRAM column and the buffer row, and the M7 straps reach it. The partitions keep 0.3 um of the grid clear of them, so the ring passes above the stack. Every span of rows that holds no whole M5 pair (the SRAM pin channels and the buffer row) gets a pair of its own before the grid is built, and the stage stops if the grid builder still repairs a channel, because its repair places a strap by the order of shapes in memory (run top-pdn-repeat).

The outline meets its goal and the top's 53% does not. The keep-out column is a fifth of the width at any size and holds more area above the keep-out than the SRAM field and the top's logic need, so the top's cells fill 39.5% of its 5,165 um2 of rows at placement (run top-floor-4).

ECO 1: clipped receive samples
==============================

Release 1.2 adds ``CLIP_SKIP`` (``BCTRL`` bit 1) to the partition as a functional ECO on release 1.1's routed database. Release 1.1's RTL, constraints, flow scripts and design files are frozen as they were signed off, so that make still rebuilds its databases. The change lives beside them in ``eco/``: a patch of the RTL, one of the model and case generator, and one of the bench, which make applies to a copy in the build folder (``make eco-source``), and the layout script ``eco/eco1.tcl``.

Function
--------

The clip flag is taken from the partition's ``rx_in`` port register (``rx_port``) and travels beside the receive valid bit through ``rx_launch``, ``rx_in_q`` and the canceller's two ``clk_div4`` registers, so it reaches the error with its own sample. The NLMS reads ``update_valid = err_valid && !(CLIP_SKIP && err_clip)`` in place of ``err_valid``, which covers the tap updates, ``UPDATES`` and both schedule counters at once, while ``err_valid_q`` and ``rx_out_valid`` keep ``err_valid``. The update-latency assertion in ``pimc_branch`` advances its own schedule on ``update_valid`` too. ``CLIP_SKIP`` is held with ``ADAPT_EN`` and ``MU_SHIFT`` in ``pimc_branch_regs`` and read back in bit 1. The NLMS latency and the throughput do not change, and the top's RTL does not change, because the configuration bus carries the whole word.

Layout
------

The script starts from release 1.1's routed partition before fill (``7_eco.odb``) and works on it as follows:

- The five new registers take the names that synthesis of the patched RTL gives them (``rx_launch_clip``, ``rx_in_clip_q``, ``u_cancel.rx_clip``, ``u_cancel.err_clip``, ``u_regs.clip_skip``), so that the equivalence check pairs them. Each is an ``SDFHx1`` on the clock leaf net and scan enable of the register beside it (``rx_launch_valid``, ``rx_in_valid_q``, ``u_cancel.rx_valid``, ``u_cancel.err_valid``, ``u_regs.adapt_en``), so it adds no clock buffer, and it is stitched into the scan chain just ahead of that register.
- The clip test is made on the port register's inverted outputs, since inversion maps -32768 and +32767 onto each other: per half three ``AND5`` and three ``OR5`` over bits 14:0, then the all-ones and all-zeros terms against bit 15. The enables of the new registers and the ``BCTRL`` write, read and reset terms are taken from the base registers beside them, found by query and checked for the expected structure.
- Each new cell starts at the middle of the cells that it connects and is legalized with every base cell locked. The global router follows the edits incrementally, and only the nets on new cells lose their wires and are routed again.
- Fill, extraction, the layout and the partition's views for the top (LEF, Liberty at SS, TT and FF) then come from the flow's own final and view stages, run on the ECO's folder.

The top's database is release 1.1's. Its layout is written again from its final DEF with the ECO's partition layout (``eco/top_gds.tcl``), and it is timed and checked with the ECO's partition views.

Checks
------

Each level has its own sign-off configuration for ECO 1 (``pimc_branch_eco1``, ``pimc_top_eco1``) with the same limits as the base level. The partition's ``[frozen]`` table starts from release 1.1's routed database and keeps placement, ports, pins, pin order and outline. Fill is placed again after the ECO, and the comparison leaves fillers out of its counts, so ``cells_added`` counts the ECO's own cells. Its goals bound the cells added at 36 and allow no base cell to be moved, resized or removed. The top's table starts from release 1.1's final database and keeps its netlist, placement, clock tree, ports, pins, pin order and outline. ``equiv`` compares the ECO's final netlist with a synthesis of the patched RTL, and ``rtl`` with the patched RTL. Release 1.1's bench runs unchanged on the ECO's RTL and netlists as the configurations' ``locked`` bench variant, and the ECO's bench adds the test ``clip`` as the second test of its twelfth run.

ECO 2: power recovery
=====================

ECO 2 recovers power on release 1.2's routed databases of both levels, without a functional change. It is held back from release 1.3, which is release 1.2 with ECO 3. Release 1.2's sources (release 1.1's RTL, constraints, flow scripts and design files, ECO 1's patches, layout scripts and design files) stay as they are and still build release 1.2's databases. ECO 2 is new scripts beside them in ``eco/`` (``eco2_vt.tcl``, ``eco2_leaves.tcl``, ``eco2_hold.tcl``, ``eco2_route.tcl``, with each level's settings in ``eco2.cfg.tcl``), run as stages of their own by the make file ``eco/eco2.mk``. They are outside the build and CI of release 1.3, and ``make signoff`` at commit cf95e23 runs them.

Where the power goes
--------------------

The sign-off's own power analysis of release 1.2 (final netlists, extracted parasitics, the workload at TT) was broken down by group at each level (run eco2-power). A partition draws 18.04 mW: 6.08 mW of combinational logic, 3.92 mW at the registers' clock pins, 3.15 mW in the clock network (2.44 mW of it in the 282 leaf buffers), 2.69 mW in data buffers and inverters, 2.06 mW of register data and output power, and 0.09 mW of leakage in all. The top's instance table holds 24.78 mW, of which 19.88 mW is the twelve SRAMs' Liberty power (their clock pin is charged on every ``clk_div2`` edge) and 4.90 mW the top's own 16,135 cells, 0.30 uW a cell against the partition's 0.35. The sign-off adds the SRAMs' assumed 1.5 mW each to their Liberty power. Of release 1.2's 114.94 mW, the partitions and the top's cells are 77.06 mW, so the 5% (5.84 mW) is 7.6% of what the ECO may change.

Target and bounds
-----------------

The total at the workload falls to at most 109.1 mW, each level's figure a goal of its ECO 2 configuration (a partition 17.14 mW, the top 109.1 mW with its partitions). Every target and margin that release 1.2 meets stays met: worst setup and hold at each level, mode and corner no worse than release 1.2's (partition +12.4 and +7.0 ps, top +25.5 and +0.7 ps), the clock budgets at the partitions' registers (``clk_core`` 2.3 ps below its 595 ps), every skew, the crossing skew, clock slew, IR drop, the SLVT share and every project check that passes on release 1.2. The ceilings of the methods, by what-if on the partition's sign-off inputs (run eco2-power), are 0.61 mW for every LVT and SLVT cell to RVT, 0.54 mW for every leaf to ``BUFx6f`` and about 0.17 mW for clock gates on banks with a leaf of their own: about 1.3 mW a partition before timing, 5.2 mW for four, short of the target before the top's few tenths.

Methods
-------

- Threshold voltage by setup slack (``eco2_vt.tcl``, both levels, at SS with the flow's extraction of release 1.2): cells with a regular-threshold twin go to RVT in batches from 200 ps of slack down to 35 ps. A batch is taken back cell by cell wherever a path falls below the floor (release 1.2's worst setup plus the flow's 10 ps margin and 3 ps for the extraction's difference from sign-off: 25.4 ps in the partition, 38.5 ps at the top) or loses more than 0.5 ps where it was already below. The swap keeps the footprint and the pins, so nothing moves and no wire changes. Left out (P4, P5): the clock network (every cell named ``clock_*`` and every cell whose output carries a clock), the clock gates, the clock-generation group with every cell on one of its nets (the divider's inverters ahead of the clock muxes have no module in their names), and the cells between the data ports and the first and last registers, those registers included.
- Smaller clock leaves (``eco2_leaves.tcl``, partition): a leaf ``BUFx12`` goes to ``BUFx6f``, which clocks its registers a few ps earlier and loads its tap less, at a higher slew. Left out (P4): every leaf that clocks a boundary register and every leaf that shares a tap with one. A leaf is taken back where a path below the setup floor lost slack or its registers' clock slew at SS passes 45 ps. The smaller leaf stands at its old origin inside its old footprint, and its two nets are routed again (``eco2_route.tcl``).
- Hold (``eco2_hold.tcl``, each level, at FF, once with the flow's constraints and once with the test constraints): a swap on a path whose hold slack is under 10 ps, on a net of it, or on the leaf of either register, is taken back.
- Clock gates on banks of enable registers (P1, P2) were judged on the what-if alone: only the NLMS stores and one counter have leaves of their own, for about 0.17 mW a partition, against a gate, its enable logic and the muxes' removal in a routed partition. They were not applied.

Result
------

The partition fell from 18.04 to 17.37 mW (-3.7%, run eco2-branch-1): 11,070 cells to RVT and 140 of its 282 leaves to ``BUFx6f``, with setup and hold at or above release 1.2's at both corners in both modes and every clock budget kept. The top's result is in run eco2-top-1. The 5% is not reached: the best figure and what limits it stand in the pending list.

Checks
------

Each level has its own sign-off configuration for ECO 2 (``pimc_branch_eco2``, ``pimc_top_eco2``) with the same limits as its base level. The ECO works on release 1.2's routed databases before fill (the partition's from ECO 1, the top's from release 1.1, which ECO 1 did not change), and fill goes in again. The ``[frozen]`` tables compare with release 1.2's final databases, since the partition's database before fill holds a net and a cell of the same name (ECO 1's ``eco1_capture_n``), which the comparison's netlist reader rejects, and the comparison leaves fillers out. They keep the logic, placement, ports, pins, pin order and outline; the top's keeps its clock tree as well. Their bounds come from the dry run: the partition's 11,210 resized cells and up to 200 rerouted nets, the top's 2,447 resized cells and no rerouted net. ``equiv`` compares each final netlist with the synthesis of release 1.2's patched RTL, and ``rtl`` with that RTL. The benches are release 1.2's. The partition's ECO is judged by flat timing of both levels' netlists (``make check-flat``, both modes, SS and FF) before the top's ECO, and every project check runs on ECO 2's views.

ECO 3: sync edges close together and test-mode capture
=======================================================

Release 1.3 is release 1.2 with ECO 3, two mends of the partition's RTL made as a functional ECO on its routed database in the same way as ECO 1. Release 1.2's sources stay as they are and still build its databases. ECO 3 is a patch of the RTL and one of the bench in ``eco/`` (``eco3_rtl.patch``, ``eco3_bench.patch``), which make applies after ECO 1's to a copy in the build folder (``make eco3-source``), and the layout script ``eco/eco3.tcl``.

Function
--------

- The basis generator's five stages run on every core edge, and its output register (terms and ``term_valid``) loads on the core edge after each capture edge, but not on a divider load. Stage 4 then holds the terms of the sample captured one period before, however long ``sync`` holds a phase, because consecutive capture edges are at least four core edges apart. Two ``sync`` edges two core cycles apart can hold phase 2 for five core cycles, so the counted edge into phase 3 can come too late for that pipeline. Without a stretch both edges are 4k + 7.
- The canceller's valid bit and clip flag load with its result, on the counted edge into phase 3, into ``result_valid`` and ``result_clip``, which feed ``err_valid`` and ``err_clip``. In test mode, where ``clk_div4`` is ``scan_clk`` and ``rx_valid`` moves on every edge, each error thus keeps the valid bit and clip flag of its own sample, as ``rx_out_valid`` and the NLMS's clip test need.
- The other ``clk_core`` stages do not depend on the length of a held phase. The FIR's products carry a tag of the counted edge that read them, the canceller's stages and the boundary registers load on counted edges from sources that hold for the whole period, and phase 0 is never held, because a count that reaches phase 0 on a counted edge agrees with its reference there. In test mode the FIR's delay line and ``head_valid`` shift on every edge together, and the NLMS takes each error twice a period, which matters only with adaptation, which test mode does not support.

The NLMS latency, the throughput and the top's RTL do not change.

Layout
------

The script starts from release 1.2's routed partition before fill and works on it as follows:

- The three new registers (``captured``, ``u_cancel.result_valid``, ``u_cancel.result_clip``) take the names that synthesis of the patched RTL gives them. Each is an ``SDFHx1`` on the clock leaf net and scan enable of a register beside it (``u_basis.term_valid``, ``u_cancel.result[0][0]``) and is stitched into the scan chain just ahead of it.
- ``captured`` takes phase 1 and ``step`` from the phase and step registers, and ``basis_load`` and its inverse are made from it and the inverse of ``load``, which also reaches the clock-generation group and so gets no new load.
- The late-load term (phase 2, ``step`` and no ``load``) is found ahead of the 97 output registers by its gate, whose inputs are exactly the term's literals, and its buffer tree is followed with each net's polarity. Branches of the tree that serve only output registers move whole to ``basis_load`` or its inverse, and the output registers' pins on shared nets move one by one. The script checks that every gate between the term and an output register's D serves that register alone, and that each moved pin reads ``basis_load`` with its old polarity.
- ``result_valid`` and ``result_clip`` take the late-load term from its nets nearest to the result register, and ``err_valid``'s gate and ECO 1's inverter ahead of ``err_clip`` move to them.
- New cells start at the middle of the cells that they connect and are legalized with every base cell locked. The global router follows the edits incrementally, and the nets on new cells and the nets that lost a pin are routed again.
- Fill, extraction, the layout and the partition's views for the top then come from the flow's own final and view stages, each corner's view in a session of its own.

The top's database is release 1.1's, as in ECO 1. Its layout is written again with the ECO's partition layout, and it is timed and checked with the ECO's partition views.

Checks
------

Each level has its own sign-off configuration for ECO 3 (``pimc_branch_eco3``, ``pimc_top_eco3``) with the same limits as the base level. The partition's ``[frozen]`` table compares with release 1.2's final partition (the database before fill has a net and a cell of one name, which the comparison rejects) and keeps placement, ports, pins, pin order and outline. Its goals bound the cells added at the ECO's eleven and allow no base cell to be moved, resized or removed. The top's table is ECO 1's. ``equiv`` compares the ECO's final netlist with a synthesis of the patched RTL, and ``rtl`` with the patched RTL. The ECO's bench adds the tests ``sync_close`` and ``capture_stream``, and release 1.2's bench runs unchanged on the ECO's RTL and netlists as the configurations' ``eco3_locked`` bench variant. The four-state simulation runs on the release's final netlists of both levels.

Sign-off checks of the project
==============================

The sign-off command judges each level in both modes. Two checks of the project's own stand beside it, because the command's settings leave a gap:

- Timing in test mode. The ``shift`` mode holds ``scan_en`` at 1, so it times shift alone, and capture, with ``scan_en`` low and every register on ``scan_clk``, is timed nowhere else. A script times the final netlist of each level with its extracted parasitics at SS and FF with the test constraints, ``test_mode`` held at 1 as on the tester and ``scan_en`` free, so that shift and capture are timed together. It fails on any setup, hold, recovery or removal violation, on an unclocked register or unconstrained endpoint, and on constraints that do not hold ``test_mode`` at 1 or that hold ``scan_en``.
- Partition power at the top. The top's static IR analysis gives every partition the power of its own workload run (the command's default for a hardened block) and every SRAM 1.5 mW. The top's IR report is read to confirm that each of the four partitions and twelve SRAMs carries its power, and the check fails if any has none.

More scripts measure what the command does not report, and make the hand-off views:

.. list-table:: Project checks
   :header-rows: 1

   * - Target
     - Measures
     - Limit
   * - ``make check-clocks``
     - insertion delay of each domain at the top's and the partitions' flops, the arrival at each partition clock pin and the pins' spread, skew of each domain, ``clk_core`` to divided-clock skew at every crossing register pair (worst pair listed), clock slew at every clock pin, from the top's clock ports across the hierarchy, at SS and FF in both modes, one corner a session
     - the clock budgets above
   * - ``make check-flat``
     - setup and hold of both levels flat, each partition copy with its own parasitics, at SS and FF in both modes, with the worst paths across the boundary, and in ``func`` the pins that ``scan_in`` reaches
     - no negative slack, no unconstrained endpoint, only scan inputs deselected by ``scan_en``
   * - ``make check-shift``
     - the first item above
     - no violation, no unclocked register
   * - ``make check-slvt``
     - SLVT share of cells (and of area) at each level and in all, the partition counted four times, fill, decap and taps left out
     - 25% of cells
   * - ``make check-routed-floorplan``
     - the floorplan rules on the final databases: utilization, outline, channels, keep-out, pin sides, macro orientation and signal layers
     - the floorplan above
   * - ``make check-partition-power``
     - the second item above
     - every partition and SRAM within 10% of its power
   * - ``make check-scan``
     - the scan flush of every chain of both levels' routed netlists
     - every bit out as shifted in
   * - ``make crossing-report``
     - ``clk_core`` to divided-clock skew at every crossing register pair, with the count and the worst pair of each clock pair, the partition alone from its pin and the top from its port with the four partitions, at SS and FF
     - 100 ps
   * - ``make sim-divider-netlist``
     - the divider simulation on the final netlists of both levels with the SRAM model: the five dividers after reset and after ``sync``, from random starts
     - in phase, no runt pulse, phase counts equal to the divided clocks
   * - ``make handoff``
     - the hand-off views of both levels (GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, ``func`` and ``shift`` SDC), each read back, and the top's late and early sample-port models against flat timing of both levels' netlists with their parasitics
     - every read-back clean, the models within 5 ps of flat timing

Each target has a ``-fault`` twin that plants a bad input and passes only if the check then fails. The flat view needs each partition copy's divided clocks, which ``scripts/flat_func.sdc`` defines on top of the sign-off constraints. All of them run in ``make signoff`` on the final databases.
