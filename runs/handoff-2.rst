=================================================
The top's timing model from both levels' netlists
=================================================

On the closure views of release 1.1 (run top-route-9, second part) the hand-off read-back failed at the receive ports at every corner. At SS the top's model asked up to 26.6 ps less setup and 20.7 ps less hold at ``rx_in`` than flat timing of both levels' netlists, and gave ``rx_out`` 5 to 10 ps early. Every port that ends on the top's own registers agreed exactly. Since release 1.1 the receive ports pass through the top into the partitions, and the model was written from the top's database with the partition as its hand-off Liberty.

The two paths were compared at SS on ``rx_in_1[26]`` and ``rx_out_1[0]``. The partition's view states each check as a scalar and each delay by output load alone, both at an ideal slew at its pins, as ``write_timing_model`` does. In the top the receive inputs reach the partition pins through the port buffers and the test-mode hold cells with 67 ps of slew, and ``clk_core`` through the spine with 27 ps:

.. list-table:: From the partition pin, SS, ps
   :header-rows: 1

   * - Path
     - Top on the partition's view
     - Flat
   * - ``rx_in_1[26]`` falling, setup at ``rx_port[26]``
     - 150.5, the view's setup arc
     - 163.3 (data 436.7, clock 291.6, setup 18.2)
   * - ``clk_core`` to ``rx_out_1[0]`` rising
     - 464.9, the view's arc
     - 472.7

The top's model is now written from both levels' netlists, each partition copy with its own SPEF, in OpenSTA, one corner and analysis a session (``scripts/handoff_flat_model.tcl``). The partition's views are unchanged. The first version of that session read the parasitics before the constraints and gave every ``rx_out`` delay 26.9 ps late at SS. ``at_mean_arrival`` in the constraints updates the timing graph while the outputs carry their 10 fF, and with the parasitics already read that load stayed in the writer's clock-to-output arcs, although the writer sets loads aside. Setting the loads to 0 and updating again did not change the arcs. Reading the parasitics after the constraints, as the partition's model does, did.

``make handoff`` then ran on the views of run top-route-9 (commit 9c5f784, six jobs, 8 min 36 s for the changed models and every read-back).

.. list-table:: The top's model minus flat timing, worst over the ports, ps
   :header-rows: 1

   * - Figure
     - Before, SS
     - SS
     - TT
     - FF
   * - ``rx_in`` setup
     - -26.6
     - 0.0
     - 0.0
     - 0.0
   * - ``rx_in`` hold
     - +20.7
     - 0.0
     - 0.0
     - 0.0
   * - ``rx_out`` longest delay, without / with 5% derates
     - -9.5 / -10.0
     - -1.0 / -1.0
     - -1.0 / -1.0
     - -1.0 / -1.0
   * - ``rx_out`` shortest delay, early model, without / with 5% derates
     - -6.6 / -6.3
     - +2.3 / +2.2
     - +1.9 / +1.8
     - +1.4 / +1.3
   * - setup / hold that flat timing asks more with 5% at the sample inputs (not judged)
     - 
     - 54.5 / 55.2
     - 38.5 / 39.1
     - 29.6 / 30.1

Every read-back passed, 14 of 14. ``make handoff-fault`` caught its four faults; the one that writes the top's model without ``clk_div4`` on the clock port now uses the flat session. The margins for on-chip variation at the sample inputs grew from 44.4 / 45.4 ps (release 1.0) to 54.5 / 55.2 ps at SS, because the receive inputs now pass the port buffers, hold cells and the partition's own hold padding, and the integration notes give the new figures. Not run: the views of the release build, which was still running.
