r03: synthesis margin for the layout
====================================

Synthesis keeps no margin of its own and trades every spare picosecond for
area, and the placed design lost about 0.7 to 1.0 ns against its estimate in
r01 and r02 (scan flip-flops, placed wires and repair buffers). The synthesis
script now adds 1.0 ns to the setup uncertainty of ``clk_core`` for synthesis
alone. With ``WEIGHT_WIDTH`` = 14 the placed design meets setup at the slow
corner on every clock::

    clk_core  u_kurtosis.u_estimator.flag$_DFF_P_/D    9.32    9.11    0.21 (MET)
    clk_fmt   worst slack 3.51
    clk_ring  worst slack 45.24

.. list-table::
   :header-rows: 1

   * - figure
     - r02, W = 14
     - r03
   * - synthesized cells
     - 29,706
     - 29,863
   * - registers
     - 3,280
     - 3,280
   * - placed instances
     - 33,882
     - 34,071
   * - core WNS (ns)
     - -0.48
     - +0.21
   * - core (um)
     - 2582.40 x 1436.40
     - 2582.88 x 1436.40
   * - utilization at the floorplan
     - 51.9%
     - 51.9%

The same run at the high synthesis effort gave 33,060 placed instances but
-0.35 ns, so the flow keeps the medium effort. Clock trees, hold and routing
were not run here, and the slack uses ideal clocks.
