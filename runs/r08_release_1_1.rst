r08: release 1.1, sign-off from a clean checkout
=================================================

Release 1.1 puts decap cells and spare-cell clusters into the layout (see
the plan's section on decoupling and spare cells), repairs setup to a margin
of 1.2 ns, and adds to the bench a hook that lets each synchronizer take a
change one edge late, the check of the idle bit after a drain and ``make
late-edges``. The RTL is that of commit 31598b8 apart from the hook in
``rtl/sync_bit.sv``, which only the bench compiles. Synthesis of the old and
the new synchronizer gave byte-identical netlists.

A fresh clone of commit 7a046aa, with an empty build folder, ran ``make
signoff`` and then ``make handoff``, ``make picture``, ``make late-edges``
and ``make long-run``. The layout is the same as that of r07 (its DEF equals
r07's), whose record check had failed on figures that this release moved.

::

    eco: pass, no change: no setup, hold, slew, capacitance or fanout violation in any mode or corner
    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  bench        17 of 17 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 1362 s
            note: survivor 13 (all): rtl/request_responder.sv:39: u_sequencer.u_snap_request.pending_q is never reset
    PASS  drc          3 of 3 items passed, 3127 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mollymawk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS: 12 chains, 835 cycles at 40 ns
    XCHECK PASS: 44 control signals known from reset on, 358.0 us simulated
    clock_targets: all targets met in shift mode at the slow_1p08V_125C corner on build/mollymawk/final/mollymawk.odb
    pass: hold buffers 4.22% of standard-cell area (8% at most)
    check_floorplan: all targets met on build/mollymawk/final/mollymawk.odb
    pass: spare list read back, 198 rows in 9 clusters
    pass: func hand-off views read back
    pass: shift hand-off views read back

How the change was judged
-------------------------

The spares and the decap stage were judged at placement and global routing
against a rebuild of the r06 layout (the same flow without the change). The
spares moved hardly more logic in legalization (total displacement 77,818
um against 76,803 um in the second build), global routing had no overflow in
any build, and in the first build its wire length was within 0.1% of the
rebuild's. Setup, however, came out between 0.67 and 1.11 ns at the slow
corner after routing in four builds of the change, against 1.16 ns for r06's
layout, by the ECO stage's extraction. The worst path was the same in all of
them: the kurtosis stage's power of the cancelled bin, from
``u_canceller.z_*_3_q`` to ``u_kurtosis.power_1_q``, about 30 cells of logic
and little wire. The timing repair stops at zero slack, so what is left
after routing is what placement happened to leave on that path. With a setup
margin of 1.2 ns the repair works it to 1.46 ns after the tree and at global
routing, and sign-off reads 1.507 ns.

Hold at the fast corner reads 0.055 ns against r06's 0.065 ns, with the
same repair margin of 0.1 ns before routing. The worst hold path of r08 ends
at an SRAM data pin (``u_sequencer.const_wdata_cdc_q[62]`` to
``u_const_ram``). In the builds of the change the fast-corner hold after
routing read 0.018 to 0.073 ns by the ECO stage's extraction, against 0.053
ns for r06's layout, so we take the difference as the spread of routing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (release 1.0)
     - r08 (release 1.1)
   * - setup slack func, slow / typ / fast
     - 1.261 / 3.652 / 3.855 ns
     - 1.507 / 3.554 / 3.788 ns
   * - setup slack shift, slow / typ / fast
     - 8.720 / 9.230 / 9.517 ns
     - 8.651 / 9.193 / 9.496 ns
   * - hold slack, both modes, slow / typ / fast
     - 0.181 / 0.111 / 0.065 ns
     - 0.105 / 0.076 / 0.055 ns
   * - hold buffers, share of the design's cell area
     - 4.16%, 1,472 cells
     - 4.22%, 1,573 cells
   * - hold buffers, ports (core / fmt / ring)
     - 188 / 916 / 6 cells
     - 181 / 1,009 / 3 cells
   * - hold buffers, SRAM pins (core / fmt)
     - 337 / 10 cells
     - 344 / 14 cells
   * - hold buffers, scan (core / fmt)
     - 9 / 1 cells
     - 14 / 4 cells
   * - hold buffers, crossings and other
     - 0 and 5 cells
     - 0 and 4 cells
   * - utilization at the floorplan
     - 51.9%
     - 51.9%
   * - instances: design, spare (with ties), decap, fill
     - 36,659, 0, 0, 124,316
     - 37,087, 198, 36,117, 111,122
   * - decap capacitance (plan's estimate per cell)
     - none
     - 1,230 pF, in 68 of 68 bins of 200 um with free sites
   * - static IR drop, worst rail
     - 0.036%
     - 0.042%
   * - power on the workload, of it leakage
     - 58.9 mW, 0.010 mW
     - 59.1 mW, 0.037 mW
   * - DRC, LVS
     - 0 markers, passed
     - 0 markers, passed
   * - checks passed
     - 30
     - 30
   * - run time: synthesis to GDS, sign-off, DRC deck
     - not recorded, 52 min in all, 49 min
     - 2 min 7 s, 54.7 min in all, 52 min

The stages of the layout took, at 8 threads: synthesis 10 s, floorplan 3 s, placement with the spares 11 s, clock trees and their repair 29 s, global routing and its repair 17 s, decap cells and detailed routing 5 s, fill and finish 5 s, the timing ECO 16 s, and the final report with the GDS merge 18 s. The hand-off took 45 s more.

The hold-buffer figures of r06 are from the same check run on a rebuild of
its layout, since its own report was not kept. In r06 they were divided by
all standard-cell area, and in r08 by the design's own cells, without spare
cells and their ties.

``make late-edges`` passed on the clone. ``make long-run`` passed with the
largest exponent 7 of 63, but printed 1,483 words above 2\ :sup:`32`, where
it printed 1,272 on commit 6958a04. We did not trace the difference. The
bench's random streams changed with this release (the late-edge module draws
from them), and the run checks every word against the model either way.

What was not checked
--------------------

The decap capacitance is the plan's estimate, since the kit gives none, and
no dynamic drop analysis was run. The ECO stage again had nothing to repair;
its repair with decap cells was run only under widened constraints on an
earlier build of the change (scratch run, not kept), where it put 35,798 of
36,118 decap cells back on their sites and routed clean by the router's own
check, and the kit's DRC deck was not run on that layout. The SRAMs are
black boxes in LVS and their fast view is characterized at -55 C. The scan
shift and four-state simulations run without delays.
