r11: trials of the respin of revision B, clock arrival for hold
================================================================

The respin lays revision B's RTL and constraints out anew under
``build/respin`` with ``flow/config_respin.mk``. Every layout here ran from
main at 8 layout threads. 1.1 and revision B were rebuilt from the same
commits after the shared scripts changed, and their final DEFs kept the same
sha256 as before. A layout from placement to GDS takes about 3.5 minutes, a
full sign-off about 50 minutes.

What revision B's hold cells are for
------------------------------------

``make hold-needs`` on revision B's routed database (the r10 layout) gives
the table of the plan's section on clock arrival for hold. The cells deliver
about three times the delay that the paths need: a west input needs at most
0.465 ns at slow and has 1.2 ns, an east output needs 0.247 ns at fast and has
about 0.87 ns in three cells. Reproducing revision B's global-route stage
from its clock-tree database showed why: ``pt_out_data[5]`` met hold by
0.17 ns at fast on the global routes, under no margin, and the stock repair
(margin 0.1 ns) still added two cells to it. The layout tool's repair keeps
slack in hand at ends that already meet the margin unless told not to
(``tools/README.rst`` names the option). The log of 1.1's clock tree step
also shows its tap balancing raising every ``clk_fmt`` tap: the reader tap
started latest at 1.566 ns, a pad on another tap overshot it, and the taps
chased each other up to about 1.70 ns.

Core tree trial
---------------

The clock tree step alone on 1.1's placement, estimated wires, slow corner:

.. list-table::
   :header-rows: 1

   * - buffers
     - clock buffers
     - levels
     - latest arrival
     - SRAM clock pins
     - channel input registers
   * - stock choice
     - 536
     - 7 to 10
     - 1.668 ns
     - 1.231 ns (mean)
     - 1.639 ns
   * - ``sg13g2_buf_8`` and ``sg13g2_buf_16``
     - 430
     - 5 to 8
     - 1.534 ns
     - 1.086 ns
     - 1.493 ns

``-no_tree_balance`` changed nothing.

Three layouts
-------------

.. list-table::
   :header-rows: 1

   * - layout
     - settings
     - hold cells (tree, global route, ECO)
     - hold-buffer area, share of revision B's
     - power
   * - 1
     - taps -0.40 / -0.20 ns, repair margin 0.05 ns before routing, strong
       core buffers
     - 764, 89, then routed 998 in all
     - 10,534.4 um\ :sup:`2`, 47.3%
     - 59.824 mW
   * - 2
     - taps -0.45 / -0.25 ns, margin 0 before routing, strong core buffers
     - 597, 63, 770 in all
     - 9,053.9 um\ :sup:`2`, 40.7%
     - 59.894 mW (clock 5.824)
   * - 3
     - as 2, stock core buffers
     - 728, 33, 851 in all
     - 9,991.9 um\ :sup:`2`, 44.9%
     - 58.819 mW (clock 4.763)

Revision B has 1,573 cells, 22,257.2 um\ :sup:`2`, and reads 59.123 mW with
4.856 mW in the clock network. The counts in all include port buffers that
repair turned into delay cells (20, 49 and 43).

The first trial of the tap offsets padded against the latest tap as it moved.
With stage 1 offset -0.45 ns it chased the taps up again (stage 1 from 1.349
to 1.504 ns, the reader tap to 1.953 ns), so the reference is now taken once
from the unpadded taps. In every layout since, stage 1 gets no pad and the
clock tree step logs ``west 1.349 middle 1.529 east 1.815 reader 1.855`` on
estimated wires.

Layout 1 passed every sign-off check but the power goal (59.824 mW against
59.12) and the record, which had no row yet::

    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 59.824 (at most 59.12)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mollymawk_respin: run once with --record, and commit it

Layout 2 took the offsets of the plan's review, with the repair aiming at zero
before routing: 128 fewer cells, and the timing, clock and frozen checks
passed. Its power was 59.894 mW, and the sign-off's breakdown put the excess
in the clock network, 5.824 mW against revision B's 4.856 mW: the strong
buffers of the core tree. Layout 3 drops them. Its core tree is the stock
one, later at every sink (mean 1.663 against 1.607 ns at slow), so the
channelizer inputs take 120 cells instead of 90, and the power is 58.819 mW.
Layout 3 is the respin.

Layout 3
--------

Clock arrival by sink group, ``make clock-groups``, without derates, in ns,
revision B (r10 layout) and respin:

.. list-table::
   :header-rows: 1

   * - group
     - slow, B / respin
     - typical, B / respin
     - fast, B / respin
   * - pass-through stage 1
     - 1.592 / 1.264
     - 1.020 / 0.815
     - 0.704 / 0.565
   * - pass-through stage 2
     - 1.626 / 1.439
     - 1.044 / 0.926
     - 0.721 / 0.638
   * - pass-through stage 3
     - 1.585 / 1.675
     - 1.019 / 1.075
     - 0.708 / 0.745
   * - dump reader
     - 1.600 / 1.708
     - 1.027 / 1.102
     - 0.709 / 0.764
   * - dump buffer read port
     - 1.240 / 1.267
     - 0.804 / 0.826
     - 0.561 / 0.578
   * - channel input registers
     - 1.573 / 1.609
     - 0.987 / 1.017
     - 0.664 / 0.680
   * - SRAM clock pins
     - 1.175 / 1.239
     - 0.740 / 0.787
     - 0.498 / 0.527
   * - other core sinks
     - 1.610 / 1.667
     - 1.018 / 1.056
     - 0.683 / 0.701
   * - ring sinks
     - 1.170 / 1.386
     - 0.748 / 0.881
     - 0.509 / 0.592

Hold delay needed by class (``make hold-needs``), largest / mean in ns, at
the corner that binds, and the cells on the endpoints' worst paths:

.. list-table::
   :header-rows: 1

   * - class
     - revision B
     - respin
   * - west pass-through inputs (slow)
     - 0.465 / 0.371, 376 cells
     - 0.062 / 0.051, 247 cells (two ``sg13g2_buf_1`` a bit)
   * - east pass-through outputs (fast)
     - 0.247 / 0.241, 511
     - 0.185 / 0.166, 129
   * - stream outputs (fast)
     - 0.182 / 0.128, 114
     - 0.182 / 0.160, 34
   * - channelizer inputs (slow)
     - 0.693 / 0.525, 181
     - 0.570 / 0.502, 120
   * - SRAM data pins (slow)
     - 0.395 / 0.003, 277
     - 0.415 / 0.012, 231
   * - SRAM address pins (slow)
     - 0.121, 94
     - 0.144, 92
   * - scan data pins
     - 0.162 (slow), 19
     - 0.042 (fast), 1

The hops between pass-through stages keep at least 0.21 ns (stage 1 to 2)
and 0.16 ns (stage 2 to 3) of hold slack at fast with no cell. The clock
targets pass at every corner in both modes: ``clk_fmt`` skew 0.476 ns at
slow, ``clk_core`` 0.503 ns, stage 1 0.297 ns from the ``clk_fmt`` mean.

The sign-off checks of slack, clocks, power and the frozen table passed on
layout 3 (setup +1.454 ns at slow, hold +0.017 ns, 58.819 mW). Its whole
sign-off with ``--record`` then gave::

    SIGNOFF PASS mollymawk_respin: 30 passed; not applicable: rebuilt, levels, faults, record

and wrote the respin's rows of ``runs/signoff.csv``.

Not run here: 1.1's and revision B's sign-off, whose sources and layouts did
not change. Open: the west inputs keep two small cells a bit, because the
trunk cannot bring stage 1 earlier than about 1.26 ns at slow; the SRAM data
pins and the east outputs keep one cell each, because the skew limit leaves no
room for their clocks.
