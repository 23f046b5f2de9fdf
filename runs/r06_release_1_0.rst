r06: release 1.0, sign-off from a clean checkout
=================================================

Since r05 the outline was fixed in the flow's settings, the timing ECO stage
was added between the stock finish and the final views, the bench gained the
run ``test=windows`` and the model its outcomes at the crossings, and the
hand-off gained the shift-mode timing views. The RTL is unchanged since commit
31598b8, because no new run failed on it.

A fresh clone of commit 344b90f, with an empty build folder, ran
``make signoff`` and then ``make handoff``. Synthesis to GDS, the ECO stage,
the whole sign-off and the project's own checks took 52 minutes at 8 threads
(the DRC deck 49 of them), and the hand-off views 37 s more. ``make long-run``
then passed on the same clone.

::

    eco: pass, no change: no setup, hold, slew, capacitance or fanout violation in any mode or corner
    PASS  bench        17 of 17 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 964 s
            note: survivor 13 (all): rtl/request_responder.sv:39: u_sequencer.u_snap_request.pending_q is never reset
    PASS  drc          3 of 3 items passed, 2923 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mollymawk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS: 12 chains, 835 cycles at 40 ns
    XCHECK PASS: 44 control signals known from reset on, 358.0 us simulated
    clock_targets: all targets met in shift mode at the slow corner on build/mollymawk/final/mollymawk.odb
    pass: hold buffers 4.16% of standard-cell area (8% at most)
    check_floorplan: all targets met on build/mollymawk/final/mollymawk.odb
    pass: func hand-off views read back
    pass: shift hand-off views read back

The ECO stage timed both modes at the three corners on extracted wires and
found nothing to repair, so the routed database went on unchanged. Its
figures read 10 to 12 ps below the sign-off's, since it uses the router's own
extraction::

      mode   corner setup WNS  hold WNS  setup   hold   slew    cap fanout
      func   slow       1.161     0.176      0      0      0      0      0
      func   fast       3.877     0.053      0      0      0      0      0
      shift  slow       8.716     0.176      0      0      0      0      0
      shift  fast       9.516     0.053      0      0      0      0      0

The placed DEF is byte-identical to that of r05, and the final DEF equals the
one that the flow built before the ECO stage existed (apart from its header),
so the layout figures are those of r05.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - checks passed
     - 29, and 30 in the clone of 198eccb
     - 30
   * - goals
     - 1 of 1 (throughput)
     - 2 of 2: throughput 1,024 cycles, die 3,771,397 um\ :sup:`2` (at
       most 3,772,000)
   * - outline
     - derived from the synthesized area
     - fixed in the flow's settings, 2598.24 x 1451.52 um
   * - bench runs
     - 16 items, 11 runs
     - 17 items, 12 runs (``test=windows`` added)
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (707 lines), 100% (298 branches)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - setup slack func, slow / typ / fast
     - 1.261 / 3.652 / 3.855 ns
     - 1.261 / 3.652 / 3.855 ns
   * - setup slack shift, slow / typ / fast
     - 8.720 / 9.230 / 9.517 ns
     - 8.720 / 9.230 / 9.517 ns
   * - hold slack, both modes, slow / typ / fast
     - 0.181 / 0.111 / 0.065 ns
     - 0.181 / 0.111 / 0.065 ns
   * - clock targets
     - functional mode, slow corner
     - both modes, three corners, and the two chain hops between trees
   * - timing views in the hand-off
     - functional mode
     - both modes, each corner
   * - long run at M = 64, N = 16, -12 dBFS
     - not run
     - passed, 2,048 words checked, largest exponent 7 of 63
   * - RTL
     - 31598b8
     - 31598b8, unchanged

The surviving mutant is the one of r05. A sweep of core resets against
snapshot requests (1 to 3 cycle resets and a long reset at 70 offsets) read
the same ring bytes with and without it, and the design review gives the
argument that no output can differ. That sweep was a scratch run and is not
kept.

What was not checked: the SRAMs are black boxes in LVS and their fast view is
characterized at -55 C, the drop rests on the assumed chip straps, the scan
and four-state simulations have no delays, and the ECO stage has repaired a
layout only under widened constraints (setup uncertainty 1.6 ns and hold
uncertainty 0.12 ns on ``clk_core``: 627 hold buffers and 68 resized cells,
rerouted clean), since the real constraints left it nothing to do.
