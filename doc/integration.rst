Mollymawk-2SB integration notes
===============================

These notes are for the chip team that places ``mollymawk`` beside the
channelizer (north), the downlink formatter (east) and the controller ring
(south). The ports and registers are specified in the interface document, and
the floorplan and clocking in the plan.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/mollymawk/handoff/`` and reads the abstract, the pin order and every
Liberty view back. None of them is committed, since every one is rebuilt from
the sources. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - checked by
   * - layout
     - ``mollymawk.gds``, ``mollymawk.def``, ``mollymawk.odb``
     - ``make signoff``, on the GDS and DEF in ``build/mollymawk/final/``
       that these copy
   * - abstract
     - ``mollymawk.lef``
     - ``make handoff``: supplies ``VDD`` and ``VSS`` only, and the same
       signal pins as the pin order and every Liberty view
   * - pin order
     - ``mollymawk_pins.csv``
     - ``make handoff``, against the abstract
   * - netlist
     - ``mollymawk.v``, without fill and decap cells
     - ``make handoff`` checks only that it is not empty
   * - parasitics
     - ``mollymawk_<corner>.spef``
     - ``make handoff`` checks the capacitance scale of the corner, and the
       timing views of that corner are extracted with it
   * - constraints
     - ``mollymawk_func.sdc``, ``mollymawk_shift.sdc``
     - ``make signoff``, on the same files in ``constraints/``
   * - timing, functional
     - ``mollymawk_func_<corner>.lib``
     - ``make handoff``: pins against the abstract, ``rst_core_n`` timed and
       ``scan_en`` untimed, clock to output rising from fast to slow
   * - timing, shift
     - ``mollymawk_shift_<corner>.lib``
     - ``make handoff``: as for the functional views, with ``scan_en`` timed
       and ``rst_core_n`` untimed
   * - hold buffers
     - ``mollymawk_hold_buffers.rpt``
     - ``make hold_buffers``, whose report is taken only when it passes

Timing views
~~~~~~~~~~~~

Each Liberty view models the whole block as one cell, ``mollymawk``, in one
mode at one corner. The library is named after both, for example
``mollymawk_shift_fast_1p32V_m40C``. Every view is written in a session that
loads only its own corner's libraries and parasitics, because with several
corners loaded the fast view would get the slow clock-to-output delays and hide
hold misses at the chip. The session reads the mode's constraints without
``set_driving_cell``, which the model would otherwise count into every arc from
an input. Clocks are propagated.

A view contains:

- setup and hold arcs of each timed input against the clock pin that captures
  it, as tables over the input and clock slews,
- late and early clock-to-output arcs of each output, as tables over the
  clock slew and the output load (the early arcs are the groups with an
  ``sdf_cond``),
- the insertion delay of each clock pin (``min_clock_tree_path`` and
  ``max_clock_tree_path``), its minimum pulse width and its minimum period.

The arcs count from the block's clock pins and already hold our insertion
delay, so the chip times the block with propagated clocks. The port delays,
output loads and input drivers of our constraints are not in the views. The
chip's own constraints give them.

To find what the model keeps, we wrote the slow functional view again without
each part of our constraints in turn and compared the tables. The table below
gives the result and what the chip's analysis has to do about it.

.. list-table::
   :header-rows: 1

   * - item of our constraints
     - in the views
     - at the chip
   * - 5% derates, early and late, on cells and nets
     - in the input setup and hold arcs, pulse widths and minimum periods,
       not in the clock-to-output or insertion-delay arcs
     - derate the block's delay arcs like any cell's, but apply no check
       derate (``-cell_check``) to the block, which would count our margin
       twice
   * - clock uncertainty (setup 0.3, 0.8 and 2 ns for ``clk_core``,
       ``clk_fmt`` and ``clk_ring``, hold 0.05 ns)
     - only the setup uncertainty, and only in each clock pin's minimum
       period
     - apply the chip's own uncertainty to the paths into and out of the block
   * - crossing bounds between the three clocks (``set_max_delay
       -ignore_clock_latency`` with ``set_false_path -hold`` to synchronizer
       and qualified-data registers)
     - nothing, because they begin and end inside the block
     - nothing, since they are signed off with the block
   * - 10 ns bound on ``scan_in`` and the reset pins, functional mode
     - an ordinary setup arc to the capturing clock and no hold arc
     - bound these pins as asynchronous inputs in the chip's constraints
   * - false path to ``scan_out``, functional mode
     - clock-to-output arcs are kept, because the model leaves out
       exceptions given with ``-to`` or ``-through``
     - declare the same false path at the chip

The functional views time ``rst_core_n``, ``rst_fmt_n`` and ``rst_ring_n`` and
leave ``scan_en`` untimed, since our constraints hold it low. The shift views
time ``scan_en`` against all three clock pins and each ``scan_in`` bit against
the clock of the first flop of its chain, with setup and hold, and leave the
reset pins untimed, since the tester holds them high. The chain hops between
clock trees lie inside the block, behind lockup latches, and are checked there
(``make clock_targets`` gives the difference in clock arrival at each). The
clock-to-output arcs of the two modes differ by less than 1 ps.

The kit has no SRAM view at -40 C, so the fast views take the SRAMs' fast
view, characterized at 1.32 V and -55 C. No path from a data input or to an
output starts or ends at an SRAM, so the colder characterization enters no
input or output arc. It can reach only the arcs of the clock pins (insertion
delay, minimum period and pulse width).

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - ``clk_core``, ``rst_core_n``, ``chan_*``
     - vertical
   * - west
     - ``pt_in_data``, bit 0 southmost
     - horizontal
   * - east
     - ``pt_out_data`` at the same heights as ``pt_in_data``, ``clk_fmt``,
       ``m_axis_*``
     - horizontal
   * - south
     - ``clk_ring``, ``rst_fmt_n``, ``rst_ring_n``, ``ring_*``, ``scan_*``
     - vertical

The supplies ``VDD`` and ``VSS`` are vertical TopMetal1 stripes over the whole
block, one pair every 60 um. The chip connects them from horizontal TopMetal2
straps, which must cross every stripe. Our drop figure assumes a strap of each
net every 200 um, VDD from 50 um and VSS from 150 um above the block's lower
edge. Sparser straps raise the drop. The block's own static drop is held to 3% of the supply. Since
the drops of the chip's grid and the block's add, the chip's budget down to
our TopMetal1 comes on top of that figure. Signals stay on Metal1 to Metal5,
so TopMetal2 is free over the block.

Timing
------

Every port budget counts from the block's own clock pin, because each clock
arrives from a neighbour and no chip-level tree hides our insertion delay.
The budgets are those of the requirements. The formatter's ready input
``m_axis_tready`` has no budget there, so we assume the formatter's own 11 ns
and 1.0 ns, as for the other stream signals. The formatter's 1.0 ns hold is
applied to both east output groups, the stream and the pass-through.

The reset pins are asynchronous. Each is synchronized in its own domain, and
``rst_core_n`` takes effect two ``clk_core`` edges after it falls, so the core
clock must run for a reset to act. At power-up ``rst_core_n`` and
``rst_fmt_n`` must be low together for at least two ``clk_core`` edges: the
core's offer of a dump survives a core reset alone, so that a frame being sent
is never overwritten, and only the two resets together clear it.

Test
----

In the shift mode the tester drives one 25 MHz clock on all three clock pins,
holds the three reset pins high and drives ``scan_en`` high while shifting.
There are 12 chains between ``scan_in[i]`` and ``scan_out[i]``, with a lockup
latch wherever a chain passes from one clock tree to another. The reset
synchronizers are not on any chain.

Ring
----

The block answers ring frames addressed to node 5, the ``NODE_ID`` parameter
of the top. Another node number needs a new build, because the parameter
changes the netlist.
