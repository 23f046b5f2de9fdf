Mollymawk-2SB integration notes
===============================

These notes are for the chip team that places ``mollymawk`` beside the
channelizer (north), the downlink formatter (east) and the controller ring
(south). The ports and registers are specified in the interface document, and
the floorplan and clocking in the plan.

Hand-off views
--------------

Each part's hand-off target (``make revd-handoff``, ``make grade-handoff``
and ``make compact-handoff`` for release 1.10) writes the views of its routed
block into its own folder (``build/revd/handoff/`` and so on) and reads the
abstract, the pin order, the spare list and every Liberty view back. The
table names the files of ``make handoff``, release 1.1's, which each part's
folder holds under the same names. None of them is committed, since every one
is rebuilt from the sources. The corners are ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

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
   * - spare cells
     - ``mollymawk_spares.csv``
     - ``make handoff``, against the DEF: each row's master, place, clock
       and tie nets, every spare cell of the DEF listed, and the cells of
       each cluster as planned
   * - netlist
     - ``mollymawk.v``, with the spare cells and without fill and decap cells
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

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - ``clk_core``, ``rst_core_n``, ``chan_*``
     - Metal4
   * - west
     - ``pt_in_data``, bit 0 southmost
     - Metal3
   * - east
     - ``pt_out_data`` at the same heights as ``pt_in_data``, ``clk_fmt``,
       ``m_axis_*``
     - Metal3
   * - south
     - ``clk_ring``, ``rst_fmt_n``, ``rst_ring_n``, ``ring_*``, ``scan_*``
     - Metal4

The pin order file ``mollymawk_pins.csv`` is written from the routed database
by ``flow/handoff_layout.tcl`` during ``make handoff``. It has one row for
each of the 416 signal pins, with the columns below. The rows run north, east,
south and west, west to east along the north and south edges and south to
north along the east and west edges. Every pin has exactly one shape on the
die edge, and the script stops if one does not.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``pin``
     - port name, with the bit index for a bus bit (``chan_i_re[0]``)
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``layer``
     - routing layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the die's lower left corner, in um

Clock pins
----------

Every port budget counts from the block's own clock pin, so the chip balances
its trees to our pins with the insertion delays below. They are the clock
arrivals at every sink of each tree, SRAM clock pins included, as ``make
clock_targets`` reported them in run r08, with per-corner parasitics. Each corner is timed in a
session of its own, on the router's extraction of the layout scaled to that
corner. The extraction takes the kit's cut resistances, and the capacitance is
scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does.
The hand-off's SPEF files are the same ones. The skew is the spread between
the earliest and the latest sink. The arrivals are the same in both modes,
since the trees are the same.

.. list-table::
   :header-rows: 1

   * - clock pin
     - sinks
     - corner
     - earliest ns
     - latest ns
     - mean ns
     - skew ns
   * - ``clk_core``
     - 2,466
     - slow
     - 1.138
     - 1.649
     - 1.607
     - 0.511
   * - 
     - 
     - typical
     - 0.721
     - 1.047
     - 1.015
     - 0.326
   * - 
     - 
     - fast
     - 0.488
     - 0.708
     - 0.682
     - 0.219
   * - ``clk_fmt``
     - 628
     - slow
     - 1.238
     - 1.694
     - 1.597
     - 0.456
   * - 
     - 
     - typical
     - 0.803
     - 1.088
     - 1.025
     - 0.285
   * - 
     - 
     - fast
     - 0.560
     - 0.752
     - 0.709
     - 0.192
   * - ``clk_ring``
     - 217
     - slow
     - 1.142
     - 1.183
     - 1.170
     - 0.041
   * - 
     - 
     - typical
     - 0.732
     - 0.755
     - 0.747
     - 0.023
   * - 
     - 
     - fast
     - 0.499
     - 0.518
     - 0.509
     - 0.019

The specification allows 0.6 ns of skew and 2.7 ns of insertion delay in each
domain. The earliest ``clk_core`` and ``clk_fmt`` sinks are SRAM clock pins,
which the trees reach first. The port registers sit within 0.097 ns of their
domain's mean at the slow corner, so the mean is the figure to balance
against. The Liberty views give each clock pin's insertion delay as a table
over the slew at the pin, which a chip-level timer reads in place of these
figures.

Run on the SPEF files of run r06's sign-off instead of its own, the same
script put every arrival of that layout up to 10 ps earlier, since the
sign-off's extraction differs slightly from the router's.

Power grid
----------

The supplies ``VDD`` and ``VSS`` are vertical TopMetal1 stripes over the whole
block, 4 um wide, a ``VDD`` and ``VSS`` pair every 60 um. They are the
block's supply pins, and the abstract gives their positions. The cells' Metal1 rails join the stripes directly, and horizontal
Metal5 stripes over the six SRAMs connect the macros' Metal4 supply pins to
them. Signals stay on Metal1 to Metal5, so TopMetal2 is free over the block.

The chip must run horizontal TopMetal2 straps of both nets over the block and
connect them to every TopMetal1 stripe that they cross. Our drop figure
assumes one strap of each net every 200 um, ``VDD`` from 50 um and ``VSS``
from 150 um above the block's lower edge (``signoff/power_sources.toml``,
which ``scripts/power_sources.tcl`` writes from the routed grid). Sparser
straps raise our drop.

The specification allows a static drop of 3% on each rail, from the chip's
supply to the cells. The drops of the chip's grid and of ours add, so we split
the 3% as follows: 1% (12 mV) from the TopMetal2 crossings to the cells, which
is ours, and 2% (24 mV) from the chip's supply down to its TopMetal2 straps over
the block, which is the chip's. With the straps assumed above, the sustained
workload (59.1 mW, about 49 mA) gave a drop of 0.042% on ``VDD`` (0.51 mV) and
0.030% on ``VSS`` (0.36 mV) in the sign-off of run r08, far inside our 1%.
The sign-off itself holds our part to the whole 3%.

The free sites between the cells hold decap cells (``decap_<n>``, of
``sg13g2_decap_8`` and ``sg13g2_decap_4``), which supply the charge drawn at
each clock edge. They are placed before detailed routing, beside the clock
buffers and gates first, then in the densest areas and then spread over the
rest of the band, and fill cells take the sites left over. In run r08 there
are 36,117 of them, 1,230 pF by the plan's estimate per cell. The timing ECO
removes them to make room for its repair, puts each back on its own sites
where these are still free and adds new ones only to make up the target. Like the fill
cells they are left out of the netlist view. Spare cells, their tie cells,
decap and fill cells are counted apart from the design's instances, and the
hold-buffer share is taken of the design's own cell area.

Timing
------

The three clocks are asynchronous to each other, at any phase, and each may
differ from its nominal period by up to 1% (the plan's section on supported
clocks gives the reason). The core runs at 100 MHz, or at 120 MHz in the
speed grade of releases 1.7 to 1.9. The interface document's
outcomes, and the bench that checks them, hold at both core clocks over that
range.

The port budgets are those of the specification. The formatter's ready input
``m_axis_tready`` has no budget there, so we assume the formatter's own 11 ns
and 1.0 ns, as for the other stream signals. The formatter's 1.0 ns hold is
applied to both east output groups, the stream and the pass-through. Both
modes' constraints are in the hand-off, as ``mollymawk_func.sdc`` and
``mollymawk_shift.sdc``.

Resets and power-up
-------------------

The three reset pins are asynchronous and active low. Each is synchronized in
its own domain, so its clock must run for the reset to act and to end
(``rst_core_n`` takes effect two ``clk_core`` edges after it falls, 20 ns at
100 MHz and 16.7 ns at 120 MHz). Each
domain can be reset alone. The interface document's section on resets gives
the edges and what each reset clears and keeps.

At power-up ``rst_core_n`` and ``rst_fmt_n`` must be low together for at least
two ``clk_core`` edges, with ``clk_fmt`` running (the plan's table of
supported clocks gives this and the other rules that rest on a ratio of the
clocks at both core clocks). The core's offer of a dump
survives a core reset alone, so that a frame being sent is never overwritten,
and only the two resets together clear it. The three pins can then be
released in any order, since the ring node holds its requests while the core
is in reset.

Test
----

In the shift mode the tester drives one 25 MHz clock on all three clock pins,
holds the three reset pins high and drives ``scan_en`` high while shifting.
``scan_en`` and ``scan_in`` must arrive between 2 ns and 18 ns after the
tester clock's rising edge at our pins, and ``scan_out`` is captured with the
same budget. The 12 chains run from ``scan_in[i]`` to ``scan_out[i]``. The
scan report of the placement (``scan_chains.rpt``) gives them as below.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - clock trees, in shift order
     - lockup latch
   * - 0
     - 273
     - ``clk_ring``, then ``clk_core``
     - ``scan_lockup_0``, on ``clk_ring``
   * - 1 to 7
     - 273
     - ``clk_core``
     - none
   * - 8
     - 272
     - ``clk_core``
     - none
   * - 9
     - 272
     - ``clk_core``, then ``clk_fmt``
     - ``scan_lockup_9``, on ``clk_core``
   * - 10 and 11
     - 272
     - ``clk_fmt``
     - none

A chain passes from one tree to another at most once, through a lockup latch
that holds the data for half a tester period (20 ns). The difference in clock
arrival across each hop is given below, capture side minus launch side, from
the same ``make clock_targets`` run as the clock pin table.

.. list-table::
   :header-rows: 1

   * - chain
     - hop
     - slow ns
     - typical ns
     - fast ns
   * - 0
     - ``clk_ring`` to ``clk_core``
     - +0.429
     - +0.254
     - +0.163
   * - 9
     - ``clk_core`` to ``clk_fmt``
     - -0.001
     - +0.015
     - +0.025

The reset synchronizers are on no chain, and no chain ends on a
synchronizer's first stage. Capture is not a mode of the specification, so no
capture timing is given.

Spare cells
-----------

The layout holds nine clusters of spare cells, so that a later logic fix can
be made in the metal and via layers alone. Each cluster sits beside one unit,
at the median place of that unit's registers. Its flip-flops take the unit's
clocks in turn, the one that most of its registers take first, so in a unit
with a gated stage each clock has a spare flip-flop. A cluster contains two
scan flip-flops with reset (``sg13g2_sdfrbpq_1``), two ``sg13g2_mux2_1``, four
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one
``sg13g2_xor2_1``, two ``sg13g2_a21oi_1`` and one ``sg13g2_buf_2``, with the
tie cells that hold their inputs. That is enough for one or two new register
bits with their select decode. The kurtosis stage spans the band and has a
cluster in each half. The pass-through has no logic and gets none.

In run r08 the clusters lie as below (median place of the cluster's cells).

.. list-table::
   :header-rows: 1

   * - cluster
     - unit
     - clock
     - place (um)
   * - ``chan_input``
     - ``u_chan_input``
     - ``clk_core``
     - 274, 1111
   * - ``separator``
     - ``u_separator``
     - ``clk_core`` behind ``u_gate_datapath``
     - 406, 820
   * - ``canceller``
     - ``u_canceller``
     - ``clk_core`` behind ``u_gate_datapath``
     - 691, 913
   * - ``kurtosis_west``
     - ``u_kurtosis``
     - ``clk_core`` behind ``u_gate_datapath`` and behind
       ``u_kurtosis.u_gate_estimator``, one flip-flop each
     - 1189, 671
   * - ``kurtosis_east``
     - ``u_kurtosis``
     - as ``kurtosis_west``
     - 1506, 877
   * - ``integrator``
     - ``u_integrator``
     - ``clk_core`` behind ``u_gate_datapath``
     - 1932, 956
   * - ``sequencer``
     - ``u_sequencer``
     - ``clk_core``
     - 617, 340
   * - ``dump_reader``
     - ``u_dump_reader``
     - ``clk_fmt``
     - 2431, 342
   * - ``ring_node``
     - ``u_ring_node``
     - ``clk_ring``
     - 641, 329

The spare list gives each cell's place, and for the flip-flops the clock pin
and the clock gates behind them. The datapath units run on gated clocks
(``u_gate_datapath``, and in the kurtosis stage also
``u_kurtosis.u_gate_estimator``), so a spare flip-flop behind a gate is
clocked only while that gate is enabled.

A spare flip-flop is already clocked. Its clock pin is on a leaf of its
domain's tree and balanced with its unit's registers, so a fix adds no clock
wiring. Its data input ``D``, scan data ``SCD`` and scan enable ``SCE`` are
tied low and its reset ``RESET_B`` high, each through a tie cell, and its
output ``Q`` is open. A fix cuts ``D`` from its tie net, connects the new
data to it and takes ``Q`` to its loads. The reset stays tied, so the new
register is never reset unless the fix also moves ``RESET_B`` onto a reset
of the domain. Every input of a spare gate is on a tie net as well, and its
output is open. A fix cuts each input that it uses from its tie net and
connects it. A tie cell holds up to eight inputs, so the fix cuts only the
input's own connection and leaves the tie net to the others. In the routed
database the spare gates, their tie cells and tie nets are marked do not
touch, because the placement repair would otherwise merge the tie cells with
the design's own. A fix clears the mark on what it changes.

Spare flip-flops are on no scan chain. A register that a fix makes from one
is therefore not scanned, unless the fix also joins it into a chain, which
lengthens that chain by one.

The spare list ``mollymawk_spares.csv`` is written from the routed database
by ``flow/handoff_spares.tcl`` during ``make handoff``, one row for each spare
cell and each spare tie cell, ordered by cluster. Spare cells are named
``spare_<cluster>_<cell>_<n>`` (``spare_kurtosis_west_sdfrbpq_1_0``) and their
tie cells ``spare_<cluster>_tielo_<n>`` and ``spare_<cluster>_tiehi_<n>``.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - instance name, as in the DEF and the netlist
   * - ``master``
     - cell (``sg13g2_nand2_1``)
   * - ``cluster``, ``unit``
     - cluster (``kurtosis_west``) and the unit beside which it sits
       (``u_kurtosis``)
   * - ``domain``
     - clock pin of the block whose clock reaches the flip-flop's clock pin,
       and for the other cells that of their cluster's flip-flops
   * - ``clock_gates``
     - clock-gating cells between a flip-flop and the clock pin, nearest
       first, separated by spaces, empty when there are none
   * - ``x_um``, ``y_um``, ``orientation``
     - placement as in the DEF: lower left corner of the cell in um and the
       DEF orientation (``N``, ``FS``)
   * - ``tied_inputs``
     - each tied input as ``pin:net:tie cell``, separated by spaces, for
       example ``D:spare_canceller_low_0:spare_canceller_tielo_0``. A
       flip-flop's clock pin is not listed, and a tie cell has no entry
   * - ``in_use``
     - the net that the cell's output drives when a fix has wired the cell
       in (``eco_hold_new``), empty for a cell still spare and for a tie cell

``make handoff`` reads the list back against the handed-off DEF. It fails
when a row's instance is missing or has another master, place, tie net or
output net,
when the functional constraints bring another clock or the clock passes
other gates, when a spare cell of the DEF is not listed, when a cluster's
cells differ from the plan, or on a line that it cannot parse.

Revision B
----------

Revision B adds the weight hold, ``MU`` bit 7, to release 1.1 as a change in
the metal and via layers alone, made from spare cells. ``make hold-layout``
builds it from 1.1's database (``build/hold/final/``), and ``make
hold-handoff`` writes and reads back its views into ``build/hold/handoff/``,
under the same names and with the same checks as 1.1's. The revised
constraints in those views add the HOLD capture register to the crossing
ends. What the chip sees change:

- Nothing at the pins. The pin order and the abstract are the same as
  1.1's, and the Liberty views, written afresh from the revised layout, give
  the same clock-to-output figures within 1 ps (``make hold-handoff`` in run
  r10).
- ``MU`` bit 7 is HOLD. With HOLD 0 the block behaves as 1.1 at every
  functional port. ``ID`` stays 0xB2, so software tells the revisions apart
  by writing ``MU`` bit 7 and reading it back, as the revised interface
  document describes.
- The masks of Metal2 to Metal5 and Via1 to Via4. Every base layer, Metal1,
  TopVia1 and TopMetal1 are the same as in 1.1 (``make hold-masks``
  compares the two GDS files layer by layer).
- Scan chains 0, 4 and 5 hold one, two and two flip-flops more: 274, 275 and
  275, so shift patterns of 1.1 must be generated again. The other chains,
  the lockup latches and the order of the chains' ends are as in 1.1.
- 20 spare cells are in use: 4 of the ring node's cluster, 10 of the
  sequencer's and 6 of the canceller's. The spare list marks them in
  ``in_use``. The other six clusters are untouched, and the three used ones
  keep 12, 6 and 10 spare cells for a later fix.

Release 1.3
-----------

Release 1.3 is a respin of revision B: the same RTL and constraints, laid out
anew with hold closed by a planned clock arrival (the plan's section on clock
arrival for hold). ``make respin-layout`` builds it into
``build/respin/final/``, and ``make respin-handoff`` writes and reads back its
views into ``build/respin/handoff/``, under the same names and with the same
checks as 1.1's. What the chip sees change against revision B:

- Nothing at the boundary. The outline, the ports, the pin shapes and the pin
  order are those of revision B, which the sign-off's frozen check compares
  with revision B's DEF, and the function is revision B's, ``MU`` bit 7
  included.
- Every mask. The cells, the clock trees and the routing are new.
- The timing views. The respin clocks stage 1 of the pass-through about
  0.33 ns earlier at slow than revision B, and stage 3 and the dump reader
  about 0.1 ns later, and it has about half the delay cells on the port paths.
  In the Liberty views the west inputs' hold requirement rises (``pt_in_data[0]``
  0.77 ns at slow and 0.37 ns at fast, against 0.08 and 0.07 ns) and their setup
  requirement falls (-0.55 against 0.28 ns at slow). The channelizer inputs
  move the same way (hold 0.42 against 0.05 ns at slow). The east outputs'
  clock-to-output falls (``pt_out_data[0]`` 2.64 against 3.91 ns at slow and
  1.15 against 1.70 ns at fast, ``m_axis_tdata[0]`` 2.97 against 4.11 ns at
  slow). All of them stay within the specification's port budgets, which
  sign-off checks, so a chip that meets those budgets needs no change, but
  timing at the chip level must take the new views.
- Scan. The chains are stitched afresh: 12 chains of 273 and 274 flip-flops,
  with lockup latches on chains 0 (``clk_ring`` to ``clk_core``) and 9
  (``clk_core`` to ``clk_fmt``), so shift patterns must be generated again.
- Spare cells. Nine fresh clusters of 16, none in use
  (``build/respin/handoff/mollymawk_spares.csv``).

Release 1.4
-----------

Release 1.4 is revision C, a change in the metal and via layers of release
1.3's layout. After a ring reset, a COMMIT takes the place of a commit that
core had seen and that still waits for its long integration, so the new
values take effect at the next long integration as the interface document's
commit rule gives (the plan's section on revision C, and revision C's
interface document, ``make revc-sources`` into ``build/revc/src/doc/``).
``make revc-layout`` builds it into ``build/revc/final/`` from the respin's
finished database, and ``make revc-handoff`` writes and reads back its views
into ``build/revc/handoff/``. What the chip sees change against release 1.3:

- Nothing at the boundary, in the base layers, the placement, the clock
  trees or TopMetal1, which the sign-off's frozen check compares with the
  respin's DEF. No cell is added, removed, moved or resized.
- Ten spare cells of the sequencer's cluster are in use
  (``build/revc/work/spares_used.txt``), and the spare list marks them. The
  other eight clusters are untouched.
- Metal1 to Metal5 and their vias, on the nets that the change routes again.
  ``make revc-masks`` gives the changed area of each layer.
- The netlist, and slightly the timing views, since the capture path of the
  commit's values gains four gates. No port's arc belongs to that path.
- Scan is unchanged: no flip-flop is added, so the chains and their lengths
  are those of release 1.3, and the same shift patterns apply.

Releases 1.1 to 1.3 keep the fault. On them, a COMMIT written after a ring
reset that withdrew a commit still waiting for its long integration takes
effect one long integration late, and BUSY.commit stays high until then.
Software that needs its values at the next long integration writes STOP
first (the earlier commit is then applied once the pipeline has drained),
then COMMIT and START, or waits for BUSY.commit to fall before relying on the
new values.

Release 1.5
-----------

Release 1.5 is revision C again, with the same layout and views as release
1.4: its DEF, GDS and netlist are rebuilt unchanged from this checkout. What
changed is the bench, which now resets core at every edge of each ring
request's handshake, cuts frames stalled by ``m_axis_tready`` with an fmt
reset and holds the ring reset run to exact edges, and the interface
document, which gives four outcomes that it had left open. Software and the
formatter may rely on them:

- A ring reset drops a request when core first samples it low at edge E + 3
  or earlier, and core carries it out, without an acknowledge, from E + 4
  (a SNAPSHOT only with E or earlier). A real part may carry it out at
  E + 3 as well.
- Word 0 of a frame comes at ``clk_fmt`` edge F1 + 6 (F1 + 7 in a real
  part), after an offer and after an fmt reset alike.
- After an fmt reset that cuts a frame, STATUS buffer busy falls at the
  second core edge after the reset, and the buffer is free from then.
- A request that a ring reset withdrew is not carried out again at a later
  core reset, so the reset values stay in use.

None of the new cases found a fault of revision C. The designs of releases
1.1 to 1.3 still keep the fault of a COMMIT written after a ring reset,
with the usage rule above, and pass every other new case.

Release 1.6
-----------

Release 1.6 is revision C again, with the same layout and views as releases
1.4 and 1.5. What changed is the bench, which now holds at any phase and
ratio of the three clocks, and the documents, which state the clocks that
the block supports. The plan's section on supported clocks gives them: the
core at 100 MHz, or at 120 MHz in the planned speed grade, fmt at 40 MHz and
ring at 10 MHz, each asynchronous to the other two at any phase and within
1% of its nominal period. The rules that rest on a ratio of the clocks are
given there for both core clocks. The usage rule on the core reset's length
stays four ring periods at either core clock.

The interface document states these outcomes more exactly, and software and
the formatter may rely on them:

- F1, the ``clk_fmt`` edge from which the dump reader samples an offer, is
  the later of the first edge after the offer and the third edge at which
  ``rst_fmt_n`` is sampled high. Word 0 comes at F1 + 6 (F1 + 7 in a real
  part), as before.
- After the last word of a frame at ``clk_fmt`` edge F, the buffer is free
  and STATUS buffer busy reads 0 from the second ``clk_core`` edge after
  F + 1, or the third in a real part.
- After an fmt reset that cuts a frame, a last spectrum whose bin 0 is
  sampled at X + 1 or later writes its dump (X + 2 in a real part), and one
  sampled at X or earlier is dropped and counted, where X is the first core
  edge after ``rst_fmt_n`` falls.
- A SNAPSHOT written in a later ring frame than a STOP is taken after the
  drain whenever a ring period spans at least nine core periods, which holds
  at both core clocks.
- BUSY of a request falls four to five ring periods after core's
  acknowledge whenever a ring period is longer than three core periods.

None of the runs at the new clocks found a fault of revision C, at 100 MHz
or at 120 MHz. The designs of releases 1.1 to 1.3 keep the fault of a
COMMIT written after a ring reset, with the usage rule of release 1.4, and
pass every other run at the new clocks.

Release 1.7
-----------

Release 1.7 has two parts with the same function, the same interface
document and the same boundary, so that the chip can take either with
nothing changed around it:

- revision C at 100 MHz, the layout and views of releases 1.4 to 1.6,
  unchanged (``make revc-layout`` and ``make revc-handoff``, into
  ``build/revc/``);
- the 120 MHz speed grade of revision C, ``clk_core`` at 8.333 ns, laid out
  anew (``make grade-layout`` into ``build/grade/final/`` and ``make
  grade-handoff`` into ``build/grade/handoff/``).

What the chip sees of the speed grade against revision C:

- The same boundary. The outline (2598.24 x 1451.52 um), the ports, their
  pins and the pin order are revision C's, which the sign-off's frozen check
  compares with revision C's DEF. The abstract and the pin order of the
  hand-off are read back as revision C's are.
- Every mask is new. Synthesis, placement, clock trees and routing were run
  again, so no base or metal layer is revision C's, and the netlist and the
  spare list are new. The six SRAMs stand at the same places.
- New timing views, both modes at the three corners
  (``build/grade/handoff/mollymawk_<mode>_<corner>.lib``), written as
  revision C's are, one corner a session. The port budgets of the
  specification hold for both parts, and the sign-off checks them at
  8.333 ns, but every arc differs from revision C's, so timing at the chip
  must take the speed grade's views when it takes the speed grade. The
  ``clk_core`` pin's minimum period is 8.272 ns in the slow functional
  view (5.223 ns typical, 3.454 ns fast), and it holds our 0.3 ns setup
  uncertainty. At the short end of the supported range, 8.25 ns, a chip's
  check of that arc reads 22 ps short; the plan's section on supported
  clocks takes the 1% on the period out of that uncertainty, so the block's
  own paths keep 0.28 ns of it there.
- Scan is stitched afresh: 12 chains of 273 and 274 flip-flops, with
  lockup latches on chain 0 (``clk_ring`` to ``clk_core``) and chain 9
  (``clk_core`` to ``clk_fmt``), so shift patterns must be generated for
  the speed grade; revision C's patterns do not apply.
- Nine fresh spare clusters of 16 cells, none in use
  (``build/grade/handoff/mollymawk_spares.csv``).
- Power of the workload at 120 MHz: 70.13 mW, 5.79 mW of it in the clock
  network and 39.62 mW in the SRAMs, against revision C's 58.81 mW at 100
  MHz (run r16). The static drop is 0.048% with chip straps every 200 um
  per net, as for revision C.

Usage rules at 120 MHz:

- ``clk_core`` at 8.333 ns within 1% (8.25 to 8.416 ns), at any phase to
  ``clk_fmt`` (25 ns) and ``clk_ring`` (100 ns), each also within 1%. The
  speed grade is signed off at 8.333 ns; its static timing only gains
  slack at a longer core period, but its netlists were simulated with the
  core at 8.333 ns only.
- The rules of the plan's section on supported clocks for the 120 MHz
  core: ``rst_core_n`` low for at least four ``clk_ring`` periods whenever
  a ring request may be in progress (404 ns at the slowest ring clock, as at
  100 MHz), and the core reset acts 16.9 ns after it falls at the slowest
  core clock of the range.
- Every other usage rule of revision C holds unchanged, since the RTL is
  revision C's.

Release 1.8
-----------

Release 1.8 adds a third part, revision C in the compact outline, for a chip
that wants the area back. Its function, RTL, clocks, both modes' constraints
and port budgets are revision C's, so every usage rule of revision C holds
for it unchanged. It is built by ``make compact-layout`` into
``build/compact/final/`` and ``make compact-handoff`` into
``build/compact/handoff/``. Revision C at 100 MHz and its speed grade at
120 MHz stay as they were in release 1.7.

What the chip sees of the compact outline against revision C:

- A new outline: a die of 2320.32 x 1288.98 um (2,990,846 um\ :sup:`2`,
  1.8:1 with the long side east-west) against revision C's 2598.24 x
  1451.52 um, 20.7% smaller, and a new abstract
  (``build/compact/handoff/mollymawk.lef``).
- Every pin on the same side and in the same order as in revision C, at new
  positions (``mollymawk_pins.csv``):

  .. list-table::
     :header-rows: 1

     * - edge
       - pins, west to east or south to north
       - span
     * - north
       - ``chan_valid``, ``chan_first``, ``chan_i_re``, ``chan_i_im``,
         ``chan_q_re``, ``chan_q_im``, ``chan_r_re``, ``chan_r_im``,
         ``rst_core_n``, ``clk_core`` (Metal4)
       - x = 18.24 to 124.32 um
     * - east
       - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
         ``m_axis_tready``, ``clk_fmt``, then ``pt_out_data[0]`` to
         ``[128]`` (Metal3)
       - y = 404.46 to 884.52 um
     * - south
       - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
         ``ring_out_data``, ``clk_ring``, ``rst_ring_n``, ``rst_fmt_n``,
         ``scan_en``, ``scan_in``, ``scan_out`` (Metal4)
       - x = 803.04 to 870.24 um
     * - west
       - ``pt_in_data[0]`` to ``[128]``, each at the height of its output
         (Metal3)
       - y = 509.88 to 884.52 um

  The stream and ``clk_fmt`` now lie in the band's span of the east edge,
  below the pass-through, since ``u_dump_ram`` is flush with the east core
  edge. The south pins lie in the gap between ``u_const_ram`` and
  ``u_sqsum_ram``.
- Every mask is new. The netlist, the spare list, the scan chains and the
  SRAM places are new, so shift patterns must be generated for this part.
- New timing views and SPEF, both modes at the three corners, written as
  revision C's are, one corner a session. The port budgets are the
  specification's and the sign-off checks them, but every arc differs from
  revision C's.
- The grid: TopMetal1 stripes every 60 um as before, 38 pairs over the core.
  The drop figure assumes the chip's TopMetal2 straps every 200 um per net
  as before, which cross the block at seven heights for ``VDD`` and six for
  ``VSS`` (``signoff/power_sources_compact.toml``).
- Power of the workload at 100 MHz: 58.50 mW, 4.43 mW of it in the clock
  network and 33.03 mW in the SRAMs, against revision C's 58.81 mW. The
  static drop is 0.066% on ``VDD`` (0.79 mV) and 0.032% on ``VSS``, within
  our 1% share of the 3%.
- Hold buffers 1.65% of the cell area (663 cells), scan 12 chains of 273 and
  274 flip-flops with lockup latches on chain 0 (``clk_ring`` to
  ``clk_core``) and chain 9 (``clk_core`` to ``clk_fmt``), and nine fresh
  spare clusters, none in use.
- Insertion delays at slow of 1.679 ns (``clk_core``), 1.635 ns (``clk_fmt``)
  and 0.986 ns (``clk_ring``), at typical 1.057, 1.049 and 0.624 ns, and at
  fast 0.701, 0.729 and 0.422 ns, all shorter than revision C's, with skews
  within 0.6 ns (0.507 ns on ``clk_core`` at slow).

The figures are those of the compact outline's sign-off and ``make
clock_targets`` in release run r17, on the DEF of its second layout.

Release 1.9
-----------

Release 1.9 replaces the three parts of release 1.8 with revision D: at 100
MHz, as the 120 MHz speed grade and in the compact outline. Revision D is
revision C with one change in the sequencer. In releases 1.1 to 1.8, a
COMMIT, CONST_WRITE or CONST_READ written after a ring reset, while core
still held a request of the same kind that the reset had withdrawn, was not
taken until that request was done, so a second ring reset before then lost
it without a trace, although core had sampled it. Revision D takes and
checks the new request at once and carries out both, as revision D's
interface document gives (``make revd-sources``, into
``build/revd/src/doc/``). Its section on ring requests in core gives the
edges, and its CONST_WRITE row the order and edges of two constant accesses
after a STOP.

What the chip sees change against release 1.8:

- The same boundaries. Revision D at 100 MHz and the speed grade keep the
  outline, ports, pins and pin order of revision C (2598.24 x 1451.52 um),
  which the sign-off's frozen checks compare with the respin's DEF and with
  revision D's DEF, and the compact outline keeps release 1.8's
  (2320.32 x 1288.98 um) with the same pin order, in the spans of the
  table under Release 1.8.
- Every mask is new in every part. The netlists, spare lists and scan
  chains are new, so shift patterns must be generated again. The six SRAMs
  stand at the same places in each outline.
- 142 more registers in the sequencer, and two clock gates on ``clk_core``
  (``u_sequencer.u_gate_cfg_held`` and ``u_gate_const_held``, with
  ``scan_en`` as test enable) for the held ring values, which load only at a
  capture. Both of the sequencer's spare flip-flops stay on ``clk_core``.
- New timing views and SPEF for each part, written as before. The port
  budgets are unchanged, and no port's arc passes through the new logic.
- ``rst_fmt_n`` also feeds ``u_sequencer.u_rst_fmt_seen``, a reset
  synchronizer on ``clk_core`` whose output clears the dump offer together
  with the core reset, as in every earlier release. The functional
  constraints now say so, under the same bound of one core period.
- Power of the workload: 57.93 mW at 100 MHz (4.39 mW in the clock
  network), 69.24 mW at 120 MHz (5.52 mW) and 57.95 mW in the compact
  outline (4.29 mW), against 58.81, 70.13 and 58.50 mW in release 1.8. The
  static drop is 0.035%, 0.042% and 0.035% on ``VDD``, with chip straps every
  200 um per net as before.
- Hold buffers 1.75%, 2.08% and 1.70% of the cell area (795, 1,032 and 714
  cells), scan 12 chains of 284 and 285 flip-flops in each part with lockup
  latches on chain 0 (``clk_ring`` to ``clk_core``) and chain 9
  (``clk_core`` to ``clk_fmt``), and nine fresh spare clusters, none in use.
- Insertion delays at slow of 1.678, 1.707 and 1.035 ns (``clk_core``,
  ``clk_fmt``, ``clk_ring``) at 100 MHz, 1.572, 1.689 and 0.944 ns in the
  speed grade and 1.886, 1.710 and 0.790 ns in the compact outline, with
  skews within 0.6 ns (``clk_core`` 0.543, 0.559 and 0.558 ns at slow).

The figures are those of each part's sign-off and ``make clock_targets`` in
run r18.

On releases 1.1 to 1.8, software that resets the ring should stop the
block and wait for STATUS idle before its next COMMIT or constant request.
Core then holds no withdrawn request when the new one comes, since a held
commit is applied and held constant requests are carried out once the
pipeline has drained.

Release 1.10
------------

Release 1.10 is release 1.9 with a new timing ECO on the speed grade. Revision
D at 100 MHz and the compact outline are unchanged, with the same DEFs and
views as in release 1.9.

In release 1.9 the speed grade's slow functional view gave the ``clk_core``
pin a minimum period of 8.297 ns, so at 8.25 ns, the short end of the speed
grade's clock range, a chip's check of that arc read 47 ps short. The timing
ECO had repaired setup only to zero, and the worst path, from the canceller
to the kurtosis stage (``u_canceller.z_re_3_q[4]`` to
``u_kurtosis.power_1_q[27]``), kept +0.036 ns on the project's extraction,
which the views also take. The sign-off read +0.175 ns on the same path,
because it takes the technology LEF's via resistance (the plan's section on
scan, spares and the timing ECO of the speed grade). The ECO of the speed
grade now repairs setup to 0.12 ns.

What the chip sees change in the speed grade against release 1.9:

- The same boundary, ports, pins and pin order, clock trees and scan
  chains. Against release 1.9's database, three cells
  have another size, three decap cells stand elsewhere and 21 nets are
  routed differently, so the GDS is new in the base layers of those cells
  and in the metal of those nets.
- New timing views. The ``clk_core`` minimum period is 8.166 ns in the slow
  functional view (8.166 ns in shift), 5.117 ns typical and 3.393 ns fast.
  At 8.25 ns a chip's check of that arc passes with 84 ps to spare, so the
  block's own paths keep the whole 0.3 ns of setup uncertainty over the
  supported range. Every other arc is within 7 ps of release 1.9's. The
  largest change is the clock-to-output of ``pt_out_data[126]``, 7 ps
  earlier at slow, whose wire was routed again.
- Setup of +0.238 ns at slow in the sign-off (release 1.9: +0.175 ns). Hold
  (+0.047 ns at slow), the 1,032 hold cells, the clock trees' figures and
  the power of the workload (69.24 mW) are release 1.9's.

The figures are from the speed grade's sign-off and ``make grade-handoff``
in run r19. Every usage rule of release 1.9 holds.

Ring
----

The block answers ring frames addressed to node 5. The number is the
``NODE_ID`` parameter of ``ring_node``, set where ``rtl/mollymawk.sv``
instantiates it. Another node number changes the netlist, so it needs a new
build from synthesis to GDS and a new sign-off, and the chip must take the new
views.

Usage rules
-----------

The interface document gives the outcome of every pair of events that meet
at a crossing. Two uses are left out, because no outcome can be promised for
them, and the testbench treats them as errors of its stimulus.

* ``rst_core_n`` must stay low for at least four ``clk_ring`` periods
  whenever a ring request may be in progress: 400 ns at the nominal ring
  clock and 404 ns at its slowest, with the core at 100 MHz or at 120 MHz. If the ring samples a
  SNAPSHOT's or CONST_READ's acknowledge just before a core reset clears it,
  the ring copies the core's held data two ring cycles later. A shorter reset
  lets core take the still raised request again and change that data while
  the ring copies it, which could mix the bits of two copies.
* A COMMAND bit, or a write to a register that a request carries (M to
  HIGH_BOUND for COMMIT, CONST_ADDR and CONST_DATA for the constant
  requests), takes effect only once the request's BUSY bit has been read
  low. While the acknowledge is crossing back, in the last few ring cycles
  before BUSY falls, such a write may be taken or ignored. Earlier it is
  ignored, as the interface document states.
