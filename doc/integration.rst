Mollymawk-2SB integration notes
===============================

These notes are for the chip team that places ``mollymawk`` beside the
channelizer (north), the downlink formatter (east) and the controller ring
(south). The ports and registers are specified in the interface document, and
the floorplan and clocking in the plan.

Hand-off views
--------------

``make handoff`` writes the hand-off views into
``build/mollymawk/handoff/``: the GDS, DEF and routed database, the abstract
LEF, Liberty for each corner, the final netlist, SPEF for each corner, the
constraints of both modes, the pin order (``mollymawk_pins.csv``) and the
hold-buffer report. None of them is committed, since every one is rebuilt
from the sources. Each Liberty view is written in a session that loads only
its own corner, from the functional constraints without the driving cell, so
the fast view keeps the fast clock-to-output. The views hold the functional
mode only, with the 5% derates of our constraints, and the timing model
leaves out the exceptions that end on internal pins (the crossing bounds).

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
