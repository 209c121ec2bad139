===================================
Burlap-PIMC interface specification
===================================

This is what is seen at the ports and registers of ``pimc_top`` and ``pimc_branch``. The arithmetic, pipelines, clocks and resets behind it are given in the Burlap-PIMC design plan.

Top-level ports
===============

``<b>`` is the branch, 0 to 3. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.

.. list-table:: Sample ports (timed against ``clk_div4``)
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Budget
     - Function
   * - ``tx_iq_<b>[31:0]``
     - in
     - west
     - input 1.6 ns
     - transmit IQ, I in 31:16, Q in 15:0
   * - ``tx_valid_<b>``
     - in
     - west
     - input 1.6 ns
     - ``tx_iq_<b>`` holds a sample this period
   * - ``env_<b>[11:0]``
     - in
     - west
     - input 1.78 ns
     - supply sample, unsigned
   * - ``env_valid_<b>``
     - in
     - west
     - input 1.78 ns
     - ``env_<b>`` holds a sample this period
   * - ``rx_in_<b>[31:0]``
     - in
     - east
     - input 1.42 ns
     - received IQ
   * - ``rx_in_valid_<b>``
     - in
     - east
     - input 1.42 ns
     - ``rx_in_<b>`` holds a sample this period
   * - ``rx_out_<b>[31:0]``
     - out
     - east
     - output 1.42 ns
     - cancelled receive IQ
   * - ``rx_out_valid_<b>``
     - out
     - east
     - output 1.42 ns
     - ``rx_out_<b>`` holds a sample this period

Each input is sampled at the ``clk_div4`` rising edge that starts a sample period, and each output changes at that edge. The sources find that edge from ``sample_phase``. The west ports lie above the PLL keep-out, and each branch's receive ports lie on the east edge beside its own partition.

.. list-table:: Clock, reset and sync ports (timed against ``clk_core``)
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Budget
     - Function
   * - ``clk_core``
     - in
     - south
     -
     - 1.125 GHz core clock from the PLL
   * - ``rst_core_n``
     - in
     - south
     - asynchronous
     - core reset, active low
   * - ``sync``
     - in
     - south
     - input 0.30 ns
     - aligns the five dividers on its rising edge
   * - ``sample_phase``
     - out
     - south
     - output 0.30 ns
     - high in the core cycle that ends at each ``clk_div4`` rising edge

.. list-table:: AHB-Lite ports (timed against ``hclk``, north edge, 2.0 ns in and out)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``hclk``, ``hresetn``
     - in
     - bus clock (250 MHz) and synchronous reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - AHB-Lite slave inputs
   * - ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``
     - in
     - accepted and not used: every access is treated as a single transfer
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - AHB-Lite slave outputs

.. list-table:: Test ports (timed against ``scan_clk`` in shift, 4.0 ns in and out)
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``scan_clk``
     - in
     - south
     - 100 MHz shift clock, replaces ``clk_core`` everywhere while ``test_mode`` is high
   * - ``test_mode``
     - in
     - south
     - bypasses the dividers and the reset synchronizer, holds the SRAMs disabled
   * - ``scan_en``
     - in
     - south
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - west
     - chains 0 to 15 are the partitions' (four each, branch ``b`` on ``4b`` to ``4b + 3``), 16 to 19 the top's own

``test_mode`` and ``scan_en`` are low in functional operation.

Partition ports
===============

Every port of ``pimc_branch`` is timed against its ``clk_core`` pin. The data ports are phase-enabled: the launching register loads on the first core edge after a ``clk_div4`` edge (phase 1) and holds for one sample period, and the capturing register loads on the next core edge (phase 2).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk_core``
     - in
     - west (middle)
     - core clock, or ``scan_clk`` in test mode
   * - ``rst_n``
     - in
     - west
     - core reset from the top's distribution pipeline, synchronous, active low
   * - ``sync_in``
     - in
     - west
     - ``align`` pulse from the top's pipeline, one core cycle
   * - ``test_mode``, ``scan_en``
     - in
     - west
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - west
     - four scan chains
   * - ``hist_valid``, ``hist_x[31:0]``, ``hist_e[11:0]``
     - in
     - west
     - history output: ``hist_valid(n)``, ``xh(n)``, ``eh(n)``, one sample a period
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - west
     - configuration bus request, held for one sample period
   * - ``cfg_rdata[31:0]``, ``cfg_rvalid``
     - out
     - west
     - read data, one sample period after the read request
   * - ``rx_in_valid``, ``rx_in[31:0]``
     - in
     - east
     - received sample, straight from the top's port through one port buffer
   * - ``rx_out_valid``, ``rx_out[31:0]``
     - out
     - east
     - cancelled sample, straight to the top's port through one port buffer

A configuration request is one period with ``cfg_sel`` high. A write takes effect in the partition's registers at the next ``clk_div4`` edge. A read returns ``cfg_rvalid`` high, with the data, during exactly the next period. ``pimc_cfg`` issues one request at a time to one partition and waits for ``cfg_rvalid`` on reads.

The partition's port budgets follow from the top's. Each boundary path to and from the top's logic has one core period from a phase-1 launch to a phase-2 capture. The top's boundary registers sit next to each partition's pins. A budget of 40% of the core period (356 ps) is given to the path outside the partition on both inputs and outputs, against the mean clock arrival at the partition's boundary registers, so 60% is left inside the partition, where the capturing register sits next to the pin.

The receive ports are the top's own ports, passed through one port buffer each. At the top, ``rx_in`` may change from the ``clk_div4`` edge on (a minimum input delay of 0) and ``rx_out`` changes no earlier than that edge (a minimum output delay of 0). The partition samples ``rx_in`` and launches ``rx_out`` with ``clk_core`` registers at its east edge that load only on the core edges where ``clk_div4`` rises, so they carry the top's 1.42 ns budgets over four core periods, with hold at that edge. The top's ports change at the top's mean ``clk_div4`` arrival, which comes earlier than the partition's own mean ``clk_core`` arrival, so the partition's minimum ``rx_in`` input delay is negative by that difference plus 20 ps at each corner, and the hold padding lies inside the partition next to its pins. In test mode the ports change at the top's mean ``scan_clk`` arrival, which no divider delays, so the partition's registers lag them by more than that allowance covers; there the top's ECO hold rounds put hold cells between each receive input's port buffer and its partition pin, in the port-buffer row (run top-route-9).

Register map
============

Byte addresses on ``haddr[11:0]``; every register is 32 bits and word-aligned. ``haddr[11:8]`` selects the region: 0 global, 1 to 4 branch 0 to 3. Bits that the maps do not list read as zero, apart from a tap's sign extension. Writes ignore them, and software should write them as zero, since a later release can define them.

.. list-table:: Global registers (``hclk`` side, cleared by ``hresetn``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x50494D43
     - identification
   * - 0x004
     - ``PARAM``
     - RO
     - TAPS, 4
     - 3:0 ``TAPS``, 7:4 number of branches
   * - 0x008
     - ``STATUS``
     - RO
     -
     - 0: the core logic is in reset, seen through a two-stage ``hclk`` synchronizer, two to three ``hclk`` cycles late
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - 31:0 free for software

.. list-table:: Branch registers at 0x100 * (b + 1) + offset (core side, cleared by the core reset)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
     - Held in
   * - 0x00
     - ``BCTRL``
     - RW
     - 0x400
     - 0 ``ADAPT_EN`` (1 adapts, 0 freezes the taps); 1 ``CLIP_SKIP`` (1 skips the update of a clipped sample); 11:8 ``MU_SHIFT``
     - partition
   * - 0x04
     - ``DELAY_IQ``
     - RW
     - 0
     - 8:0 transmit IQ delay in periods, 0 to 511
     - top, ``pimc_cfg``
   * - 0x08
     - ``DELAY_ENV``
     - RW
     - 0
     - 16:8 integer and 7:0 fractional supply delay, in periods, 0 to 511.0
     - top, ``pimc_cfg``
   * - 0x0C
     - ``UPDATES``
     - RO
     - 0
     - 31:0 tap updates applied since the core reset, wrapping
     - partition
   * - 0x40 + 8k
     - ``TAP_I[k]``
     - RW
     - 0
     - 27:0 I of tap ``k``, read sign-extended to 32 bits
     - partition
   * - 0x44 + 8k
     - ``TAP_Q[k]``
     - RW
     - 0
     - 27:0 Q of tap ``k``, likewise
     - partition

Tap ``k = t*TAPS + d`` for term ``t`` (0 x|x|^2, 1 x.e, 2 x|x|^2.e) and delay ``d``, ``k`` from 0 to ``3*TAPS - 1``. A supply delay above 511.0 is not supported, because its older sample reads as zero while the result is still marked valid.

Clipped receive samples
-----------------------

A receive sample is clipped when either 16-bit half of ``rx_in`` holds a full-scale code, -32768 (0x8000) or +32767 (0x7FFF). The codes one step inside, -32767 and +32766, are not clipped. Such a sample was limited ahead of the block, so its error does not follow the model and an update on it pulls the taps away from the solution.

With ``CLIP_SKIP`` set, the NLMS treats a clipped sample exactly as one whose ``rx_in_valid`` was low. It updates no tap, it is not counted in ``UPDATES``, and it does not advance the update counters ``ia`` and ``ib``. The taps that the skipped sample would have updated move to the next sample that the NLMS takes, which updates them only if its own update is applied (``ADAPT_EN`` set and the regressor window valid). The clipped sample's own ``rx_out`` and ``rx_out_valid`` do not change: ``rx_out`` carries ``sat16(rx_in - est)`` three periods later, as for any sample. Later outputs differ from those with ``CLIP_SKIP`` clear as far as the taps differ. With ``CLIP_SKIP`` clear, a clipped sample is used like any other. A sample with ``rx_in_valid`` low is never used, clipped or not.

The NLMS samples ``CLIP_SKIP`` once for each error sample, together with the sample's valid bit and clip flag, when it takes the error (``clk_div2`` edge 0 of the NLMS latency table in the design plan). One decision therefore covers both tap updates of the sample, its count in ``UPDATES`` and the advance of both ``ia`` and ``ib``.

``CLIP_SKIP`` is defined from release 1.2. In release 1.1 bit 1 of ``BCTRL`` read as zero and ignored writes. Software for release 1.1 that wrote 0 to bit 1 sees no change, and software that wrote 1 there turns ``CLIP_SKIP`` on. ``ID`` and ``PARAM`` are the same in both releases. Software can tell release 1.2 by writing bit 1 and reading it back while no valid clipped sample arrives, for example before the stream starts.

Bus responses
-------------

- Transfers with ``hsel`` low, or ``htrans`` IDLE or BUSY, get a zero-wait OKAY and do nothing.
- An access to the global region completes with no wait state.
- An access to a branch register waits, with ``hreadyout`` low, for the handshake to ``clk_div4`` and, on a read, for the data. It takes 8 to 14 ``hclk`` cycles from its address phase to the end of its data phase, and up to 22 for the first access after ``hresetn`` or after a core reset, which waits out the 12-cycle hold-off before its round trip. Core cycles by which ``sync`` lengthens periods during the access add to it, rounded up to whole ``hclk`` cycles. Test mode does not support it: a write ends with OKAY but reaches the partition only if its one-cycle select meets the edge on which the partition samples it, and a read may never complete.
- ERROR, with the usual two-cycle response, ends: an access with ``hsize`` other than word or with ``haddr[1:0]`` not zero; an address in regions 5 to 15, or at an offset that the maps above do not list; any access to a branch register while the core logic is in reset, or whose address phase ends while ``STATUS`` still shows the reset, and one in flight when the reset starts that the core side has not yet performed. The core logic reset begins at most four core cycles after ``rst_core_n`` falls. An access that the core side performed more than two ``hclk`` cycles before that point ends with OKAY, on the bus at most four ``hclk`` cycles after that point, and one performed later ends with OKAY or ERROR. The reset clears its effect either way. Any other write that ends with ERROR changes nothing.
- A write to a read-only register is ignored and ends with OKAY.

Contention outcomes
===================

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - SRAM write and read in one period
     - The write uses the first ``clk_div2`` edge of the period and the read the second; no macro sees two requests on one edge. A read at delay 0 returns the sample written in the same period, and the even supply sample that waits for its pair comes from the hold register.
   * - Bus write to a tap and an NLMS update
     - A bus write to a tap takes effect only while ``ADAPT_EN`` is 0 in the coefficient registers; while adaptation runs it is ignored and ends with OKAY. The NLMS writes a tap only while ``ADAPT_EN`` is 1, so the two never meet. An update whose write comes after ``ADAPT_EN`` has cleared is dropped and not counted.
   * - ``ADAPT_EN`` or ``MU_SHIFT`` changed while streaming
     - The change reaches the NLMS at one ``clk_div4`` edge; errors before it use the old value and those after it the new. Which sample that is depends on the bus timing, so the order is free within the few periods of the access. ``ADAPT_EN`` gates each tap write as it is made, so a change can fall between the two updates of one sample, and ``UPDATES`` then counts one of them.
   * - ``CLIP_SKIP`` changed while streaming
     - The change reaches the NLMS at one ``clk_div4`` edge. Every sample accepted on ``rx_in`` before the write's address phase follows the old setting, and every sample accepted after the write has ended with OKAY follows the new one. Between them there is exactly one boundary, so the order is free only for the samples accepted during the access. Each sample is taken or skipped whole, as described under Clipped receive samples.
   * - ``ADAPT_EN`` and ``CLIP_SKIP`` set in one write while streaming
     - ``ADAPT_EN`` acts on each tap write and ``CLIP_SKIP`` on each error as the NLMS takes it, about eight core cycles earlier. A clipped sample taken just before the write can therefore still be applied after it. Software that must never apply a clipped sample sets ``CLIP_SKIP`` in a write of its own before it sets ``ADAPT_EN``.
   * - Delay change while streaming
     - Takes effect at the start of one period ``n1``, one to three periods after the write reaches ``clk_div4``. Periods ``n1`` to ``n1 + 3`` give zero history and ``hist_valid`` low, and the stream of ``rx_out`` goes on without a gap.
   * - AHB access to a core-side register during a core reset
     - ERROR, and no effect. Global registers answer as usual.
   * - ``hresetn`` during a core-side access
     - The access is abandoned on the bus side. If the request had reached the core, it completes there once; no access is repeated, and the first access after the reset waits until the old acknowledge has fallen.
   * - ``sync`` while streaming
     - One period is lengthened by up to three core cycles at every divider together, or, when ``sync`` rises again within that period, until the counts agree with the later edge. No sample is lost or repeated, ``sample_phase`` marks the new edges, and ``rx_out`` carries the same values as without the ``sync``.
   * - Gaps in the valid strobes
     - Every stream advances every period. A missing transmit or supply sample is stored as zero and keeps ``hist_valid`` low for as long as a delayed read can reach it. ``rx_out_valid`` follows ``rx_in_valid`` three periods later, and ``rx_out`` always carries ``sat16(rx_in - est)``. An error sample with ``rx_in_valid`` low updates no tap and does not advance the update schedule, and neither does a clipped one while ``CLIP_SKIP`` is set.
   * - Sample inputs during a core reset
     - Ignored: the histories write nothing, and ``rx_out_valid`` is low from the first ``clk_div4`` edge after the core logic reset begins, at most seven core cycles after ``rst_core_n`` falls.
