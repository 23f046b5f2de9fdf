r04: first whole sign-off run
=============================

The RTL of commit ba3e33d went from synthesis to GDS in one ``make signoff``
(layout 77 s at 8 threads, sign-off 24 minutes, most of it the DRC deck), and
the sign-off command and the project's own checks then ran on the routed
database in both modes at all three corners.

The verdict was SIGNOFF FAIL with 28 checks passed. Two items were not met::

    OPEN  crossings    12 of 17 items passed, 77 s
          fail unlisted/func: 5 crossings with no [[crossing]] entry:
          u_dump_reader.ack_q (clk_fmt) to u_sequencer.u_sync_dump_ack.meta_q (clk_core),
          u_sequencer.u_cfg_request.ack_q (clk_core) to u_ring_node.u_sync_cfg_ack.meta_q (clk_ring) ...
    ERROR record       0 of 1 items passed, 0 s

The crossing entries of the acknowledges had been written before the RTL,
under planned names. With the built names (``u_sequencer.u_*_request.ack_q``
and ``u_dump_reader.ack_q``) a crossings run passes 18 of 18 items, and the
core-to-ring readback and snapshot then count as qualified data behind a
listed synchronizer. The record check fails until a run has written
``runs/signoff.csv``, which r05 does.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack slow / typ / fast (ns)
     - 1.261 / 3.652 / 3.855
     - 8.720 / 9.230 / 9.517
   * - hold slack slow / typ / fast (ns)
     - 0.181 / 0.111 / 0.065
     - 0.181 / 0.111 / 0.065

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - skew, slow, every sink (``make clock_targets``)
     - core 0.499, fmt 0.412, ring 0.080 ns
     - 0.6 ns
   * - insertion delay, slow
     - core 1.591, fmt 1.441, ring 1.267 ns
     - 2.7 ns
   * - port registers from their domain's mean, slow
     - core 0.089, fmt 0.025, ring 0.050 ns
     - 0.5 ns
   * - hold buffers (``make hold_buffers``)
     - 1,472 cells, 21,807 um\ :sup:`2`, 4.16% of standard-cell area
     - 8%
   * - static IR drop
     - 0.036% (0.44 mV)
     - 3%
   * - DRC markers, router violations, LVS
     - 0, 0, 11 of 11 items
     - none
   * - placed instances, standard-cell area
     - 36,659, 524,402 um\ :sup:`2`
     - about 29,000
   * - die
     - 2598.24 x 1451.52 um (3.771 mm\ :sup:`2`)
     - 1.8:1
   * - power of the workload
     - 58.9 mW
     -
   * - coverage lines and branches
     - 97.2% and 95.6%
     - 90%
   * - mutants caught, all and control
     - 93.3% and 90%
     - 85% and 70%

The hold buffers sit mostly on the fmt ports (1,110 cells, 3.36%), because
the pass-through and stream inputs have a 1.0 ns minimum delay against an
fmt insertion delay of about 0.66 ns at the fast corner, and on the SRAM input
pins (347 cells). The scan shift simulation shifted a pattern through all 12
chains of 272 and 273 flip-flops, and the four-state simulation saw no
control output unknown after reset.

The ``clk_core`` skew of 0.499 ns over every sink leaves 0.1 ns to its
target. It comes from the SRAM clock pins at the early end (1.09 to 1.15 ns
against a mean of 1.53 ns), which the plan allows. The IR figure rests on
the assumed chip straps every 200 um on each net. Figures of the SRAM macros
rest on the kit's Liberty views, whose fast corner is characterized at
-55 C rather than -40 C.
