Mollymawk-2SB plan
==================

Mollymawk-2SB is the back end of the limb sounder's digital sideband-separating
receiver. It separates the two sidebands of the channelizer's spectra, cancels
the interference that a reference horn sees, flags bins with interference by
spectral kurtosis and integrates the clean bins into a spectrum that the
downlink formatter reads as a 32-bit AXI4-Stream. It also carries the
autocorrelator's 129-bit science bus from west to east and is configured over
the controller ring. The block is one flat level, ``mollymawk``, in IHP SG13G2,
with six of the kit's SRAM macros. It was planned at about 29,000 placed
instances and was built with 34,071 (run r03), because the estimator's exact
16 x 52-bit products are larger than the estimate allowed for.

This plan is the specification of the implementation. What is seen at the
ports and in the registers, with the bit-exact arithmetic, is in the
interface document (Mollymawk-2SB interface). The faults found in review and
their fixes are in the design review table.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - setup uncertainty
     - what it clocks
   * - ``clk_core``
     - north
     - 10 ns
     - 0.3 ns
     - the datapath, the sequencer and every SRAM port except the dump
       buffer's read port
   * - ``clk_fmt``
     - east
     - 25 ns
     - 0.8 ns
     - the pass-through, the dump reader and the stream output
   * - ``clk_ring``
     - south
     - 100 ns
     - 2 ns
     - the ring node and its registers

The clocks are asynchronous to each other. In the ``func`` mode they run at the
periods above. In the ``shift`` mode the tester drives one 25 MHz clock on all
three pins, so the shift constraints create the same three clocks at 40 ns with
the same waveform and time them together. Hold uncertainty is 50 ps in both
modes. Both modes are timed at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` with 5% on-chip variation, early and late.

Each domain has its own active-low reset pin and a two-flop synchronizer. The
fmt and ring resets assert at once and release through the synchronizer. The
core reset asserts through its synchronizer as well, two edges late, because
every register that drives an SRAM pin must change only just after a clock
edge (see the design review table, case S6). The reset synchronizers are
never scanned, and the tester holds the reset pins inactive in ``shift``.

Supported clocks
~~~~~~~~~~~~~~~~

The three clocks come from three neighbours, each of which makes its own
clock from its own reference. So no two of them have a fixed phase, and
their frequencies differ slightly from the nominal ones and drift against
each other. The block supports the clocks below at any phase between any two
of them. A speed grade of revision C runs the core at 120 MHz inside the same
boundary, with fmt and ring as in the nominal part (release 1.7, below). The
function, the interface document and the testbench hold for both core clocks
from release 1.6 on.

.. list-table::
   :header-rows: 1

   * - clock
     - nominal part
     - 120 MHz speed grade
     - tolerance on each period
   * - ``clk_core``
     - 10 ns
     - 8.333 ns
     - 1%
   * - ``clk_fmt``
     - 25 ns
     - 25 ns
     - 1%
   * - ``clk_ring``
     - 100 ns
     - 100 ns
     - 1%

The neighbours' references agree to a few hundred ppm, and a spread-spectrum
modulation of a chip clock, where one is used, lengthens its period by
0.5% at most. We take 1% on each clock to cover both with room to spare. At
1% the shortest core period is 9.9 ns (8.25 ns in the speed grade), which
the 0.3 ns setup uncertainty already covers, so the setup constraints keep
the nominal periods.

Every handshake between the domains is four-phase with levels, and each
side acts on what its own synchronizer samples, so no function of the block
rests on a ratio of the clocks. The interface document gives each outcome at
a crossing as an edge of the receiving domain after a stated event, or as a
window with both its edges, so that it holds over the whole range. The rules
below are the ones that follow from a ratio, given for both core clocks.

.. list-table::
   :header-rows: 1

   * - rule
     - 100 MHz core
     - 120 MHz core
     - basis
   * - ``rst_core_n`` low while a ring request may be in progress
     - four ``clk_ring`` periods: 400 ns, 404 ns with the slowest ring
       clock
     - the same
     - the ring copies a readback word or snapshot two ring cycles after it
       samples the acknowledge, up to three ring periods after a core reset
       clears it. Core can take the raised request again no sooner than
       four core edges after the pin rises, so four ring periods leave one
       ring period to spare at either core clock
   * - crossing bound, ``set_max_delay -ignore_clock_latency``
     - 10 ns
     - 8.333 ns
     - one core period. The qualified data is captured no sooner than two
       receiving edges after the synchronizer's first flop samples the
       request or acknowledge that enables it, so a data path may exceed
       that request's by about one receiving period, also at the fastest
       clock of the range (8.25 ns in the speed grade). The ring and fmt
       ends take the same bound, tighter than their own periods need
   * - ``rst_core_n`` acts after it falls
     - two ``clk_core`` edges, 20.2 ns at the slowest core clock
     - 16.9 ns
     - the two-flop synchronizer of the assertion
   * - ``rst_core_n`` and ``rst_fmt_n`` low together at power-up
     - two ``clk_core`` edges, 20.2 ns
     - 16.9 ns
     - the core reset must act while fmt is in reset, so that the offer of
       a dump is cleared on both sides
   * - spectrum period at full rate
     - 10.24 us
     - 8.53 us
     - 1,024 core cycles
   * - shortest interval between dumps (M = 16, N = 1)
     - 163.8 us
     - 136.5 us
     - 16 spectra, against 25.6 us to send a frame of 1,024 words with
       ``m_axis_tready`` high, so a formatter that keeps up never causes a
       drop at either core clock
   * - a new ring request after a ring reset reaches core no sooner than
     - 49 core edges at the tolerance limits
     - 59 core edges
     - five ring edges (two to leave reset, a three-byte frame). A START or
       STOP is done within 10 edges of its E and a SNAPSHOT within 3, so
       neither keeps a second slot, and a commit that is being put in use is
       done within 15 edges, so commits need no third (revision D)

Pipeline
--------

A bin of I, Q and R arrives at most every second ``clk_core`` cycle, and the
datapath handles each bin twice, once per sideband, so it carries exactly one
sideband-bin per cycle. Every unit is fully pipelined, with a valid bit, the
10-bit address ``{bin, sideband}`` and the tags travelling with the data.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
     - memory
   * - input and framing
     - ``chan_input``
     - registers the bus at the pins, applies the framing rule, tags each bin
     - none
   * - separator
     - ``separator``
     - reads the bin's constant word, forms y = I + cQ for each sideband
     - ``u_const_ram``
   * - canceller
     - ``canceller``
     - z = y - wr and the sign-error LMS update of w
     - ``u_weight_ram``
   * - kurtosis
     - ``kurtosis``
     - p, P, Q, the sums S1 and S2, and the estimator in the last spectrum
     - ``u_psum_ram``, ``u_sqsum_ram``
   * - integrator
     - ``integrator``
     - adds clean S1 to the long accumulator, writes the dump
     - ``u_acc_ram``, ``u_dump_ram`` port A
   * - dump reader
     - ``dump_reader``
     - sends a dump as one 1,024-word frame on fmt
     - ``u_dump_ram`` port B
   * - pass-through
     - ``passthrough``
     - three register stages on fmt
     - none
   * - ring node
     - ``ring_node``
     - ring frames and the register file on ring
     - none
   * - sequencer
     - ``sequencer``
     - run state, spectrum and sub-integration counts, tags, commits,
       constant access, status and the dump hand-off
     - none

Each accepted bin carries seven tags, copied at the acceptance of its
spectrum: weights in first-pass mode, first and last spectrum of a
sub-integration, first and last sub-integration of a long integration, dump
written, and configuration load. Each unit acts on the tags at its own stage,
so nothing switches at the spectrum boundary while the previous spectrum is
still in the pipeline. The clock-gate enables come from the valid and tag bits
inside the gated stages.

Every read-modify-write reads on port A and writes on port B of its two-port
macro. In a well-formed stream an address comes round only after 1,024 cycles.
After an incomplete spectrum the framing rule waits D cycles after the last
passed bin, where D is the deepest read-to-write distance of the four loops,
so an address is never read and written in the same cycle. An assertion in
the SRAM wrapper checks this in every simulation.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_const_ram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784 x 191
     - separation constants, read once per bin, loaded over the ring while
       stopped
   * - ``u_weight_ram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - canceller weights
   * - ``u_psum_ram``, ``u_sqsum_ram``
     - same
     - same
     - S1 and S2
   * - ``u_acc_ram``
     - same
     - same
     - long accumulator
   * - ``u_dump_ram``
     - same
     - same
     - dump buffer, written on core, read on fmt

Each macro sits behind a wrapper (``ram_2p_1024x32``, ``ram_1p_512x64``) that
ties the BIST inputs low and ``A_DLY`` and ``B_DLY`` high, and registers the
read data at the macro's pins. The read access is 7.5 ns at the slow corner,
so nothing sits between ``DOUT`` and that register. The constant memory, its
wrapper registers and its load control stay on the ungated core clock, since
loads happen only while the datapath clock is stopped.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - ring
     - core
     - run request with its level (START, STOP)
     - synchronizer and qualified data
   * - ring
     - core
     - configuration commit
     - synchronizer and qualified data
   * - ring
     - core
     - constant load or readback request
     - synchronizer and qualified data
   * - core
     - ring
     - constant readback word, status snapshot
     - synchronizer and qualified data
   * - core
     - fmt
     - dump request and acknowledge
     - synchronizer
   * - pins
     - each domain
     - resets
     - reset synchronizer

Every handshake is four-phase with levels. A request is idle at 0 after reset,
and the responder acts only on a rising synchronized request while its own
acknowledge is low, so a reset of one side can cut a transfer short but never
start or repeat one. Held data is captured into registers whose names end in
``_cdc_q``. Each crossing is bounded in timing by ``set_max_delay
-ignore_clock_latency`` of one core period (10 ns, 8.333 ns in the speed
grade) to those capture registers and to the synchronizers' first stages,
with ``set_false_path -hold`` on the same paths.

Floorplan
---------

The six macros take 1.471 mm\ :sup:`2` (five at 0.2642 mm\ :sup:`2` and one at
0.1497 mm\ :sup:`2`). With standard cells of about 0.49 mm\ :sup:`2` and 52%
utilization at the floorplan, the core is (0.49 + 1.471) / 0.52 =
3.77 mm\ :sup:`2`, which at 1.8:1 gives about 2.6 mm by 1.45 mm. The floorplan
core was computed in this way once from the first full synthesis, with a
margin of 16 sites and two rows round it, and has been fixed in the flow's
settings since the RTL freeze: a die of 2598.24 by 1451.52 um and a core of
2582.88 by 1436.40 um. The floorplan script reports the utilization of each
new netlist in that core (51.9% in r03) and stops above 54%, since a netlist
that needs more would no longer fit the outline that the chip has placed.

The macros sit in two rows, flush with the north and south core edges, with
their pin edges facing a central logic band. With two 385 um rows the band is
1.45 - 2 x 0.385 = 0.68 mm high. The north row holds three 685 um macros and
two 60 um channels, 2.18 mm in all, which leaves about 0.42 mm at the west end
for the channelizer's 74 pins and ``clk_core``. The south row holds 784 +
2 x 685 um of macros and two channels, 2.27 mm, which leaves a free span of
about 0.33 mm for the ring, scan and reset pins.

.. list-table::
   :header-rows: 1

   * - row
     - west
     - centre
     - east
   * - north (R0, pins down)
     - channelizer pin gap, then ``u_weight_ram``
     - ``u_psum_ram``
     - ``u_acc_ram``
   * - band
     - inputs, separator, canceller, pass-through stage 1
     - kurtosis, estimator, pass-through stage 2
     - integrator, dump reader, pass-through stage 3
   * - south (MX, pins up)
     - ``u_const_ram``
     - ``u_sqsum_ram``
     - ``u_dump_ram``

The data flows west to east through the band, in the order of the memories
that each unit uses. Signals route on Metal1 to Metal5, and over the macros
only Metal5 is open, so the pass-through bus runs straight through the band.
Pins on the west and east edges are on horizontal layers, and those on the
north and south edges on vertical ones. The pass-through keeps its bit order
on both edges, with bit 0 southmost.

The power grid has Metal1 rails, horizontal Metal5 stripes over the macros
that cross their Metal4 supply pins, and vertical TopMetal1 stripes (4 um wide,
one pair every 60 um) that are the block's supply pins. The Metal1 rails join
the TopMetal1 stripes directly. Metal5 stripes over the logic band would run
along the rails, and the grid generator takes the gaps between them for
channels that it cannot repair, so Metal5 carries power over the macros only.
TopMetal2 belongs to the chip. The chip feeds the grid where its TopMetal2
straps cross our TopMetal1, and the static drop must stay within 3% on each
rail. The drop analysis assumes horizontal chip straps every 200 um on each
net (``signoff/power_sources.toml``, written from the routed grid by
``scripts/power_sources.tcl``).

The three pass-through stages are held in placement regions 50 um wide at
the west edge, in the middle and at the east edge of the band. Without them
the placer put all three stages near the east pins.

Clock trees and scan
--------------------

``clk_core`` enters at the north pin gap and is built as a balanced tree over
the band and the ten core SRAM clock pins on its two edges, with its skew
bounded to 0.5 ns so that the builder cannot pull the SRAM clock pins far
ahead of the registers. ``clk_fmt`` enters east and needs to reach the first
pass-through stage at the west edge. It is built as an H-shaped trunk of
strong buffers about 600 um apart, from the pin to the middle of the band and
out in two equal arms to the three stage regions, with pad buffers that match
the deeper dump-reader tap. A chain from east to west would leave its taps
unbalanced. ``clk_ring`` stays local to the ring logic, which is placed beside
the sequencer that it talks to rather than by the south pins (a fence by the
pins cost 19% of wire length). The targets for each domain, over every sink,
SRAM clock pins included,
are a skew within 0.6 ns and an insertion delay within 2.7 ns, with the port
registers within 0.5 ns of their domain's mean arrival.

Scan flip-flops replace the plain ones after the floorplan and are stitched by
location after global placement into 12 chains within 10% of each other in
length. A chain crosses from one clock tree to another at most once, through a
lockup latch, and no chain ends on a synchronizer's first stage. In ``shift``
those hops are the only paths between domains that must meet hold, so the
crossing exceptions name the capture registers and never whole clocks.

Timing ECO
----------

After detailed routing and the stock finish, a timing ECO (``make eco``,
``flow/eco.tcl``) reads the routed database with the constraints of both modes
at the slow, typical and fast corners. Parasitics are extracted with the
platform's rules, and capacitance is scaled by 1.12, 1 and 0.88 as sign-off
does. Where a setup, hold, slew, capacitance or fanout check misses, or
setup or hold keeps less than its margin, the ECO sizes cells and adds
buffers, repairing setup to its margin (0, and 0.12 ns in the speed grade)
and hold to a margin of 0.03 ns (0.08 ns in the speed grade). Only new and
resized cells are legalized, and the touched nets are routed again
incrementally. The build stops if any timing violation, rule violation,
antenna violation or wiring fault is left. When nothing misses and every end
keeps its margin, the database goes on unchanged and nothing is routed
again. The final views are the ECO's
result, streamed out with the SRAM layouts merged.

Decoupling and spare cells
--------------------------

Between the logic the layout holds decoupling (decap) cells, which carry the
local supply through the switching at each clock edge, and clusters of spare
cells, which let a later logic fix be made in the metal and via layers alone.
Both are counted apart from the design's instances (see below).

The decap target follows from the charge that one core clock edge draws. In
the sustained workload the power check reads 58.9 mW (run r06), of which the
SRAM macros take 33.0 mW, the clock network 4.75 mW, the registers 12.9 mW
and the combinational logic 8.2 mW. The clock tree and the registers switch
within about 2 ns of the edge, before the chip's supply network can follow, so
local capacitance must supply their charge::

    Q = (4.75 + 12.9) mW / (1.2 V x 100 MHz) = 147 pC per core cycle

The combinational charge (68 pC) is spread over the cycle and left to the
grid. The macros are left out too, since their own array capacitance is not
in the kit's views. We allow a droop of 10% of the supply (120 mV) at the edge,
on top of the 3% static drop, so the local capacitance must be at least
147 pC / 0.12 V = 1.23 nF. The capacitance that the idle logic and the wells
add is not counted, and is margin.

The kit gives no capacitance for its decap cells, so it is estimated from
their gate area in the kit's netlist and the oxide thickness of its models
(2.24 nm for the NMOS, 1.97 nm for the PMOS, that is 15.4 and 17.5
fF/um\ :sup:`2`). ``sg13g2_decap_8`` has 0.84 um\ :sup:`2` of NMOS and
2.0 um\ :sup:`2` of PMOS gate, or 48 fF of oxide capacitance, and we take three
quarters of that, 36 fF, for depletion in the gate and channel.
``sg13g2_decap_4`` is half of it, 18 fF. The target of 1,230 pF is then about
34,000 ``sg13g2_decap_8`` cells, 0.43 mm\ :sup:`2`, or 28% of the 1.57
mm\ :sup:`2` that fill cells took in r06. The leakage that the kit's Liberty
gives for them is small against the block's power:

.. list-table::
   :header-rows: 1

   * - corner
     - ``sg13g2_decap_8`` / ``sg13g2_decap_4``
     - 34,000 ``sg13g2_decap_8``
   * - ``slow_1p08V_125C``
     - 0.20 / 0.10 nW
     - 7 uW
   * - ``typ_1p20V_25C``
     - 0.79 / 0.40 nW
     - 27 uW
   * - ``fast_1p32V_m40C``
     - 2.94 / 1.47 nW
     - 100 uW

The decap cells are placed by their own stage (``flow/decap.tcl``) after the
last timing repair at global routing and before detailed routing, since decap
cells placed after routing break rule M1.b. The stage fills each free gap of a
row from the west with the widest cell that fits, and takes the gaps in this
order: first those within 10 um of a clock buffer or clock gate, then those in
the densest fifth of the 50 um bins (the kurtosis and estimator columns, by
cell area over row area), and then an even share of the rest of the band until
the target is met. Gaps too narrow for ``sg13g2_decap_4`` go to the fill cells
after routing. The timing ECO removes fill and decap cells to make room,
places the decap cells again after its repair, and fills the rest.

Each unit of each domain has a cluster of spare cells beside it, sized for a
fix of one or two register bits with their decode, for example a new control
bit written through an existing register select, or a corrected next-state
term. A cluster holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the register bits
   * - ``sg13g2_mux2_1``
     - 2
     - load or hold of each bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 4, 2, 2
     - a select decode of up to four terms
   * - ``sg13g2_a21oi_1``
     - 2
     - a set or clear merged into a next state
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or a parity bit
   * - ``sg13g2_buf_2``
     - 1
     - a longer net

That is 16 cells and 6 tie cells a cluster. There are nine clusters: beside
the channel input, the separator, the canceller, each half of the kurtosis
stage (it spans the band), the integrator and the sequencer in the core
domain, the dump reader in the fmt domain and the ring node in the ring
domain. The pass-through has no logic to fix and gets none. The spare stage
(``flow/spares.tcl``) finds each unit's registers by name, puts the cluster at
their median place after global placement, and leaves the rest to
legalization. That is 144 spare cells and 54 tie cells in all, 303
um\ :sup:`2` a cluster and about 2,730 um\ :sup:`2` in all.

The spare flip-flops are clocked before the clock trees are built, so the
tree builder puts them on leaves within the fanout limit of 8 and balances
them with their unit. They take the unit's clock nets in turn, the net with
the most registers first. Most units have one clock net (the gated datapath
clock for the datapath units), but each half of the kurtosis stage has the
estimator's own gated clock as well, which runs only while the last spectrum
of a sub-integration passes, so one spare there is on each. The reset of a
spare flip-flop is held inactive by a tie cell and its data, scan data and
scan enable are tied low, so a fix connects its data and output. A fix that
needs a reset value also moves the reset pin from its tie cell to the unit's
reset net, which is a metal change as well. Until then the flip-flop is
unknown after reset and drives nothing. Every input of
a spare gate is tied through a tie cell, at most eight inputs to a tie cell,
and every output is left open. Spare flip-flops are on no scan chain, so a fix
that uses one leaves it unscanned unless the fix also joins it into a chain.

Spare cells are named ``spare_<unit>_<cell>_<n>`` and their tie cells
``spare_<unit>_tielo_<n>`` and ``spare_<unit>_tiehi_<n>``, decap cells
``decap_<n>``. The design's instance count, and the standard-cell area by
which the hold-buffer share is divided, leave out spare, tie-for-spare, decap,
fill and tap cells. The floorplan check holds the placed design to these
counts and to the spread of the decap cells. The sign-off's structure,
equivalence and crossing checks pass with the spare cells in the layout and
no entry that names them (run r07), so its configuration lists none.

Revision B: weight hold as a metal ECO
--------------------------------------

Revision B adds a weight hold to the canceller (``MU`` bit 7, HOLD), so that
the instrument can calibrate against a known load with weights trained
beforehand and keep noise from walking the weights while the interferer is
absent. The 1.1 layout is with chip integration, so the change is made in the
metal and via layers alone, from the spare cells. The 1.1 RTL, bench, scripts
and database stay as they are, and ``make`` still builds them. The revised
RTL, model, bench, constraints and documents are a patch
(``eco/revision_b.patch``) that make applies to a copy under ``build/hold``,
and the layout change is a script (``eco/hold_eco.tcl``) on the finished 1.1
database. The interface document of revision B gives the function.

The logic
~~~~~~~~~

A synthesis of the patched RTL gives five new registers and their loads,
which map onto the spare cells as follows. Each register keeps its RTL
meaning, and the equivalence checks compare the revised layout with the
synthesized patched RTL register by register.

.. list-table::
   :header-rows: 1

   * - RTL register
     - clock
     - spare flip-flop and its next state
   * - ``u_ring_node.cfg_hold``, MU bit 7
     - ``clk_ring``
     - ``spare_ring_node_sdfrbpq_1_0``, loaded by ``spare_ring_node_mux2_1_0``
       from ``in_data_q[7]`` under the MU write enable
   * - ``u_sequencer.cfg_hold_cdc_q``, HOLD captured with the commit
     - ``clk_core``
     - ``spare_sequencer_sdfrbpq_1_0``, loaded by ``spare_sequencer_mux2_1_0``
       under the commit's capture enable
   * - ``u_sequencer.hold_q``, HOLD in use
     - ``clk_core``
     - ``spare_sequencer_sdfrbpq_1_1``, loaded by ``spare_sequencer_mux2_1_1``
       where M and N are taken (a commit taken by bin 0, or applied while idle)
   * - ``u_canceller.hold_3_q``, HOLD at stage 3
     - datapath gate
     - ``spare_canceller_sdfrbpq_1_0``, loaded by ``spare_canceller_mux2_1_0``
       where mu is loaded
   * - ``u_canceller.hold_4_q``, HOLD at stage 4
     - datapath gate
     - ``spare_canceller_sdfrbpq_1_1``, from stage 3 every cycle

The gates around them:

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
     - in, out
   * - read-back of HOLD: a read of address 0x07 returns HOLD on bit 7
     - ``spare_ring_node_nor2_1_0`` (register read and address 0x07, from
       their complements), ``spare_ring_node_mux2_1_1`` in front of
       ``ring_out_data[7]``
     - the old data of ``ring_out_data[7]`` and HOLD in, the new data out
   * - HOLD of the next spectrum: the committed value if this spectrum takes
       the commit, else the value in use
     - ``spare_sequencer_nand2_1_0``, ``_1``, ``_2`` as a multiplexer, with
       the load decode and its complement as selects
     - ``eco_hold_next``
   * - first-pass tag, cleared while HOLD is 1
     - ``spare_sequencer_nor2_1_0``, ``spare_sequencer_inv_1_0``
     - the complement of ``weights_first_q`` in, the tag's complement out to
       the channel input's tag register
   * - committed HOLD to the canceller, 630 um away
     - ``spare_sequencer_buf_2_0``
     - ``eco_hold_new``
   * - weight write enable, cleared while HOLD is in use
     - ``spare_canceller_inv_1_0``, ``spare_canceller_nor2_1_0``,
       ``spare_canceller_buf_2_0``
     - the old write enable and stage-4 HOLD in, ``B_WEN`` and ``B_MEN`` of
       ``u_weight_ram`` out

That is 20 spare cells: 4 of the ring node's cluster, 10 of the
sequencer's and 6 of the canceller's. Where a cluster had no third
multiplexer (the sequencer's), three NAND gates make one, with a select whose
complement the design already has. The HOLD in use could not be read from the
canceller, which takes it only when bin 0 reaches stage 3, so the sequencer
keeps its own copy for the first-pass tag, which it hands out when a spectrum
starts.

Nets of 1.1 that the fix reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script finds each net from a register of 1.1 by the gates that drive it,
and stops if a gate on the way is not of the expected kind.

.. list-table::
   :header-rows: 1

   * - signal
     - found from
   * - MU write enable (config write, address 0x07, no commit busy)
     - the select of ``u_ring_node.cfg_mu[0]``'s load
   * - complement of address 0x07, complement of register read
     - the MU write enable's decode, and ``ring_out_data[7]``'s read path
   * - commit capture enable
     - the select of ``u_sequencer.cfg_mu_cdc_q[0]``'s load
   * - commit taken (bin 0 or applied while idle)
     - the select of ``u_sequencer.m_q[0]``'s load
   * - next spectrum takes the commit (cfg_load tag) and its complement
     - the data of ``u_chan_input.bin_tags[6]``
   * - first-pass tag
     - ``u_sequencer.weights_first_q``, which holds its complement; the pin
       of the channel input's tag register path moves to the new tag
   * - canceller's configuration load (mu load), held low
     - the select of ``u_canceller.mu_q[0]``'s load
   * - weight write enable
     - the net on ``B_WEN`` and ``B_MEN`` of ``u_weight_ram``

Reset and scan
~~~~~~~~~~~~~~

Each flip-flop of the fix takes its domain's reset: its reset pin moves from
the cluster's tie cell to the reset net of the nearest register of its unit
that has room within the fanout limit of 8. HOLD therefore resets to 0 with
the ring (``cfg_hold``) and with the core (the other four), as the interface
asks. Each is stitched into a scan chain just ahead of the nearest scan
flip-flop on its own clock net, whose scan data it takes over, and takes its
scan enable from the nearest scan-enable net with room. Synchronizer stages
keep their links. The ring node's flip-flop joins chain 0, the sequencer's
two chain 4 and the canceller's two chain 5, which then hold 274, 275 and 275
flip-flops against 272 to 273 in 1.1, well within 10% of each other. The
script writes the revised chain report, and the scan shift simulation runs on
the revised netlist with it.

Routes
~~~~~~

The clusters lie beside their units, so most new wires are short. The long
ones, as routed in run r09, are the committed HOLD from the sequencer's
cluster to the canceller's
(about 630 um, driven by ``sg13g2_buf_2``), the write enable from the
canceller's cluster to the weight memory's pins (about 190 um, also by
``sg13g2_buf_2``), the first-pass tag to the channel input (about 240 um),
and the ring node's read-back to ``ring_out_data[7]`` (about 210 um). HOLD
crosses from ``clk_ring`` to ``clk_core`` between the ring node's cluster and
the sequencer's, about 60 um, as the fifth value held by the commit
handshake, so it is constrained as the other committed values are: delay at
most one core period and no hold check. The revised constraints add its
capture register to the crossing ends.

The write enable of the weight memory passes two more gates and about 200 um
more wire, which only lengthens the old path into the memory's hold window.
The new path from HOLD at stage 4 into the same pins starts at the same
datapath clock, but passes only the NOR gate and the buffer, so it becomes the
shortest path into ``B_WEN`` and ``B_MEN`` and sets their hold slack. It
still meets hold at every corner with room, and sign-off times it in both
modes. The run record of release 1.2 gives the figures.

Nets routed again
~~~~~~~~~~~~~~~~~

A net whose pins change is routed again. One that only gains a pin keeps its
wires and gets a branch, and one that loses a pin loses its wires first. We
count, by the tables above: 20 new nets; 18 nets of 1.1 that gain a pin (nine
taps, and the reset and scan-enable nets that the five flip-flops join); 5
scan links whose far end moves to a spare flip-flop; the read path's old
data, the first-pass tag's source and the old write enable, which lose a pin;
and the 16 tie nets of the three clusters, which lose their inputs. That is
62 nets, and we allow 70, leaving 8 for neighbours that the
router may move to make way. Cells are neither added, removed, moved nor
resized. The wires of the fix use Metal1 to Metal5. TopMetal1 holds only the
grid and is held unchanged. Metal5 is not held, because one net that the fix
must route again, the data of ``ring_out_data[7]``, runs on Metal5 in 1.1,
and the router gives some new branches a short Metal5 jog. Keeping new wires
below Metal5 with the router's layer settings routes every Metal5 net of the
layout again (4,035 nets in one trial of run r09), so that was not done.

Release 1.3: clock arrival for hold
-----------------------------------

Release 1.3 is a respin of revision B: its RTL, constraints and bench, laid
out anew in the same outline with the same pins and pin order, so that the
chip sees nothing change at the block's boundary. Releases 1.1 and 1.2 close
hold with delay chains, because their trees bring every sink of a domain to
one arrival. The respin plans the arrival of each group of sinks instead, so
that the clock does the work that the chains did where the limits allow it,
and it keeps the hold repair from adding delay that no path needs. The respin
is selected by one make variable, and 1.1 and revision B build exactly as
before.

Where revision B needs delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B's layout (run r10) holds 1,573 hold buffers, 4.22% of the
standard-cell area. To see what they are for, we timed its routed database in
``func`` at each corner, with the extraction that the project's checks use,
and took for each endpoint its worst hold path (run r11 gives the query). The
delay of the hold cells on
that path less its slack is the delay that the endpoint needs (a figure at or
below zero needs none). The table gives the largest and the mean need of each
class, and the cells on its paths (a cell on several paths counts once for
each).

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - cells
     - need at slow, max / mean (ns)
     - typical
     - fast
     - clock at the sink, slow / fast
   * - west pass-through inputs, ``pt_in`` to stage 1
     - 129
     - 376
     - 0.465 / 0.371
     - none
     - none
     - 1.672 / 0.739
   * - east pass-through outputs, ``pt_out``
     - 129
     - 511
     - none
     - none
     - 0.247 / 0.241
     - 1.665 / 0.743 (stage 3)
   * - stream outputs, ``m_axis_*``
     - 34
     - 114
     - none
     - none
     - 0.182 / 0.128
     - 1.69 / 0.75 (dump reader)
   * - channelizer inputs, ``chan_*``
     - 74
     - 181
     - 0.693 / 0.525
     - 0.157 / 0.062
     - none
     - 1.652 / 0.697
   * - ``m_axis_tready``
     - 7
     - 10
     - 0.090
     - none
     - none
     - 1.653 at slow
   * - SRAM data pins
     - 220
     - 277
     - 0.395 / 0.003
     - 0.238 / 0.009
     - 0.174 / 0.018
     - 1.230 / 0.523
   * - SRAM address pins
     - 109
     - 94
     - 0.121 / none
     - 0.083 / none
     - 0.064 / none
     - 1.240 / 0.529
   * - SRAM enable pins
     - 23
     - 0
     - none
     - none
     - none
     - 1.24 / 0.53
   * - scan hops
     - 3,265
     - 19
     - 0.162
     - 0.100
     - 0.088
     - 1.658 / 0.710

The input classes bind at the slow corner and the output classes at the fast
one, since the clock's insertion grows with the corner and the budgets at the
pins do not. The domains' mean arrivals are 1.607 ns (``clk_core``) and
1.598 ns (``clk_fmt``) at slow, and 0.682 and 0.709 ns at fast.

Most of the 1,573 cells are not needed. A west input needs at most 0.47 ns at
slow but has 1.2 ns, and an east output needs 0.25 ns at fast but has about
0.87 ns in three cells. The repair at the clock tree and again at global
routing pads ends that already meet its margin: ``pt_out_data[5]`` met hold
by 0.17 ns at fast on the global routes and still got two more cells there.
Repaired to its need with whole cells of the kind below, revision B would
have had about 608 cells. The pass-through stages themselves need nothing:
with no
logic between them, each hop of about 1.25 mm holds 0.78 ns of hold slack at
slow and 0.25 ns at fast.

The delay cell
~~~~~~~~~~~~~~

Hold repair in revision B took ``sg13g2_dlygate4sd3_1`` for 840 cells,
``sg13g2_buf_1`` for 323, ``sg13g2_dlygate4sd2_1`` for 161 and
``sg13g2_dlygate4sd1_1`` for 56, and turned 180 port buffers into delay cells.
At a light load (0.1 ns input slew, about 23 fF) the kit's tables give:

.. list-table::
   :header-rows: 1

   * - cell
     - area (um\ :sup:`2`)
     - delay, slow / fast (ns)
     - delay per area, slow / fast (ps/um\ :sup:`2`)
   * - ``sg13g2_buf_1``
     - 7.26
     - 0.18 / 0.08
     - 24 / 11
   * - ``sg13g2_dlygate4sd1_1``
     - 14.52
     - 0.28 / 0.12
     - 20 / 8
   * - ``sg13g2_dlygate4sd2_1``
     - 14.52
     - 0.36 / 0.16
     - 25 / 11
   * - ``sg13g2_dlygate4sd3_1``
     - 16.33
     - 0.66 / 0.29
     - 41 / 18

``sg13g2_dlygate4sd3_1`` gives 1.7 times the delay of ``sg13g2_buf_1`` for
each unit of area, at both corners, and one of them covers any single need in
the table above except the worst channelizer bits. The two smaller delay
gates give less delay per area than either, so the respin bars them, and
``sg13g2_buf_1`` stays for small needs (about 0.1 ns at slow as placed, see
below).

Planned arrivals
~~~~~~~~~~~~~~~~

The limits that bound a planned arrival are the skew within 0.6 ns over every
sink of a domain, the insertion delay within 2.7 ns, the sign-off's check that
registers on port paths lie near their domain's mean arrival at every corner
(within 0.5 ns on ``clk_core`` and 0.75 ns on ``clk_fmt``, 3% of the period or
500 ps with macros, and 0.5 ns by the project's own target for both), and hold
between the pass-through stages, which have no logic between them. A shift
made at slow shrinks at the other corners with the tree, to about 0.63 of
it at typical and 0.43 at fast. The arrivals in this section are those of the
clock targets check, without the on-chip variation derates.

The input classes want an early clock and the output classes a late one. On
``clk_fmt`` both sit on one tree and the skew limit allows only one of them.
The west inputs need 0.47 ns at slow, and the east outputs would need their
clock 0.25 ns later at fast, which is about 0.57 ns later at slow. The two
together would spread the domain over 1.0 ns at slow, so we plan the west one
and leave the east outputs one delay cell each.

The west inputs count from the pin, so only stage 1's own arrival helps
them, and pads on the other taps do not. In 1.1 the trunk brings stage 1's tap
to about 1.35 ns at slow before any pad, and the balancing then added three
pads (0.34 ns). Without them stage 1 arrives about 0.35 ns earlier than in
revision B, not the 0.45 ns that its worst input needs, so each west input
still needs a small cell. The other taps are placed against stage 1:

.. list-table::
   :header-rows: 1

   * - sink group
     - planned arrival at slow
     - reason
   * - ``clk_fmt`` stage 1 (west)
     - as early as the trunk brings it, with no pad
     - the west inputs' hold
   * - ``clk_fmt`` stage 2 (middle)
     - 0.20 ns after stage 1
     - the hops between stages share the offset
   * - ``clk_fmt`` stage 3, dump reader, dump buffer read port
     - 0.45 ns after stage 1
     - the east outputs' hold, with one cell each
   * - ``clk_core`` channel input registers
     - on the tree
     - see below
   * - ``clk_core`` SRAM clock pins
     - at the early end, about 0.4 ns before the mean, as the builder puts
       them
     - helps their data hold and the read path
   * - ``clk_core`` other sinks, ``clk_ring``
     - on the tree
     -

Each hop between stages then gives up 0.20 or 0.25 ns of its hold slack at
slow and about 0.1 ns at fast, and keeps more than 0.15 ns there. ``clk_fmt``
spreads over about 0.5 ns at slow: the dump buffer's read clock sits about
0.36 ns before its tap's mean and the stream registers about 0.1 ns after it,
so the reader tap alone spans 0.46 ns, and a pad can overshoot its target by
up to 0.05 ns. Stage 1 lies about 0.3 ns before the domain's mean and the
stream registers about 0.25 ns after it, within both port-register limits. The
insertion stays under 2 ns.

The channel input registers stay on the tree. An early branch for them could
only reach 0.5 ns before the mean, and their need is spread from 0.2 to
0.69 ns at slow, so most bits would still need a cell. Their next stage
(``u_chan_input.bin_*``) has only 0.13 ns of hold slack from them at fast, so
any shift over about 0.3 ns at slow moves the need there, to 74 more
endpoints. Estimated by endpoint, such a branch with the next stage half as
early would save about 14 cells, so the channelizer inputs keep one cell each.
A shallower core tree would take the same amount off every sink and keep every
hop as it is, but it costs clock power (see below).

Tree structure
~~~~~~~~~~~~~~

``clk_fmt`` keeps 1.1's trunk from the east pin to the middle of the band and
its west and east nodes, with one tap for each pass-through stage and one for
the dump reader and the read port. In 1.1 the earliest tap gets a pad buffer,
one at a time, until every tap's mean arrival is within 0.05 ns of the latest
tap's, and because a pad (0.10 to 0.15 ns at slow) can overshoot that step,
the latest tap changed as pads went in and every tap rose from about 1.35 to
1.7 ns. In the respin each tap has an offset (stage 1 -0.45 ns, stage 2
-0.25 ns, the others 0), and a tap is padded until its mean less its offset is
within the step of a reference taken once from the unpadded taps, the largest
mean less offset. That reference is stage 1's unpadded arrival plus 0.45 ns,
so stage 1 gets no pad. The offsets are judged on estimated wires at the slow
corner, where the inputs bind.

``clk_core`` and ``clk_ring`` are built by the tree builder as in 1.1, from
their own entries, with the skew bounded to 0.5 ns and the SRAM clock pins at
the early end. In a trial of the clock tree step on 1.1's placement (run r11)
the stock choice built 536 buffers in 7 to 10 levels with a latest arrival of
1.668 ns at slow, and ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone built 430
in 5 to 8 levels, with 1.534 ns, which moved the channel input registers
0.14 ns earlier with the rest. In the respin's layout that choice raised the
clock network's power by 0.97 mW, and the workload read 59.89 mW against the
goal of 59.12 mW, so the respin keeps the stock choice (run r11).

The hold repair keeps nothing in hand at ends that already meet its margin,
at the clock tree, at global routing and in the timing ECO. Before routing it
aims at zero, because its estimates of the wires at the ports and the SRAM
pins differ from routing in both directions: in run r11 the east outputs
needed at most 0.11 ns on the estimate after the tree and 0.21 ns as routed,
and the channelizer inputs 0.51 and 0.42 ns. The ECO on the extracted wires
sets the final margin of 0.03 ns.

Estimate and cost
~~~~~~~~~~~~~~~~~

Each endpoint of the first table needs a whole number of cells, after the shift
that the plan gives its launch and capture clocks and a margin of 0.03 ns. In
place, with the loads that the cells drive, ``sg13g2_dlygate4sd3_1`` gives
about 0.55, 0.34 and 0.24 ns at slow, typical and fast (0.27 ns at fast when it
drives a port) and ``sg13g2_buf_1`` about 0.10, 0.06 and 0.04 ns. A port keeps
its own buffer, so where repair turned that buffer into a delay cell, the need
of the first table is one ``sg13g2_buf_1`` too high. With these corrections
and stage 1 0.35 ns earlier:

.. list-table::
   :header-rows: 1

   * - class
     - cells in revision B
     - estimate for the respin
   * - west pass-through inputs
     - 376
     - 129 small cells
   * - east pass-through outputs
     - 511
     - 129
   * - stream outputs
     - 114
     - about 40
   * - channelizer inputs and ``m_axis_tready``
     - 191
     - about 85
   * - SRAM data and address pins
     - 371
     - about 276
   * - scan hops
     - 19
     - 1 (the functional-mode hop through the lockup latch of chain 0)
   * - all
     - 1,573 (22,257 um\ :sup:`2`)
     - about 650, or about 7,700 um\ :sup:`2`

The target is half of revision B's area, 11,129 um\ :sup:`2`, so the estimate
reaches it with room. The east outputs and the SRAM data pins cannot go below
one cell each, because the skew limit has no room left for their clocks, and
the west inputs keep a small cell each, because the trunk cannot bring stage 1
earlier. Run r11 gives the figures of the layout.

The cost in setup, at slow:

- Pass-through. Stage 1 captures about 0.35 ns earlier, against about 11 ns of
  slack on the west inputs (12 ns of input delay in a 25 ns period). Each
  hop's capture comes 0.20 or 0.25 ns after its launch, which adds that much
  setup slack. The east outputs launch about 0.1 ns later than in revision B,
  against about 7.8 ns of slack.
- SRAM read path. No planned move. The SRAM clock pins stay at the early end
  of the core tree.
- Canceller to kurtosis stage, the longest path of the block. No planned move,
  both ends are datapath registers on one gated tree. The new layout moves it
  by its placement and the tree's spread, within the setup repair's margin.
- Fewer hold cells take less setup slack from the paths they sit on, and
  switch less, which helps the power goal of 59.12 mW.

Revision C: a commit after a ring reset
---------------------------------------

The bench's ring-reset run puts a ring reset at every phase of each ring
request and follows it with a request of the same kind. It shows one fault of
the RTL in releases 1.1 to 1.3. A commit that core has seen and that waits
for the next long integration is still carried out after a ring reset, as the
interface document says, but its responder takes no new request until that one
is done. A COMMIT written just after the reset is therefore taken only when
the old one has been applied, and it takes effect one long integration later
than the document's rule for a commit made while running. Take M = 64, N = 100
and a commit of mu = 3 in the middle of a long integration, then a ring reset
and a commit of mu = 2: the next long integration runs with mu = 3 and the one
after it with mu = 2, where the document gives mu = 2 for both. No values are
mixed and none are lost, but BUSY.commit stays high for up to two long
integrations, and software that commits again after a ring reset waits a whole
long integration (minutes at large N) for its values.

Revision C lets the new commit take the old one's place. The commit's
responder takes a rising request while its old request is withdrawn and still
waiting, captures the new values over the old ones and checks the request for
three cycles as for any capture, and from then on the new commit waits for the
next long integration in the old one's place. The old values are never used,
which is what the document's rules give, since both commits take effect at
that long integration and the later one's values hold. The replacement is
blocked while the old commit is being put in use, so that no unit takes a mix:

- in the cycle whose edge starts bin 0 with the commit's tag, because the tags
  of that spectrum are computed from the old M and N,
- in the cycle after it, when the sequencer takes M and N,
- while the datapath switches to the old values, until the last unit has
  loaded them,
- in the cycle that applies the old values while stopped and drained.

A new commit that comes in one of these windows waits for the old one, which
is then applied, and the new one takes effect as any commit does: at the long
integration after while running, and at once while stopped. A bin 0 sampled
while the new commit is still being checked takes neither commit, so that
long integration keeps the values in use. A second ring reset in those three
cycles withdraws the new commit too, and then neither is applied, because
the old values were overwritten at the capture. A commit that core had seen
is then not carried out, against the general rule of the ring reset, and
revision C's document states this case. Revision C's interface document states
these edges. Only the commit's responder replaces. A new constant request
that meets a withdrawn one, and a new commit that meets one being put in use,
are not taken until the earlier one is done, so a second ring reset in that
wait loses them (see revision D). START, STOP and SNAPSHOT never wait long
enough for a new request to meet them after a ring reset.

The RTL change is a replace input on the request responder, held low for the
run, constant and snapshot requests, an output of ``chan_input`` for the edge
that starts a spectrum, and the replace condition in the sequencer
(``eco/revision_c.patch``, on revision B's sources).

As an ECO
~~~~~~~~~

The respin's layout is with chip integration, so revision C is made in the
metal and via layers of the respin alone, from the spare cells that the respin
placed, as revision B was made on 1.1. The respin's RTL, scripts and database
stay as they are. Synthesis of the revised RTL adds no register: the change
is the capture enable of the commit's responder and the next state of its
check count. With ``s``, ``p`` and ``w`` the synchronized request, pending
and withdrawn, the replacement is::

    replace = s & p & w & ~a & ~apply & ~(starting & load_next | taken | switching)

with ``a`` the acknowledge, and the capture enable becomes ``capture |
replace``. The acknowledge is always low while pending is high, but the RTL's
capture asks for it low, so the ECO takes it too and its next states equal
the RTL's in every state, which the equivalence check compares. The responder's logic
for the check count's upper bit takes a capture to mean pending low, so a
replacement forces that bit high. Its other state bits follow the new capture
enable unchanged. Ten spare cells of the sequencer's cluster, about 60 um from
the responder's registers, do this:

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
     - in, out
   * - commit being put in use, or acknowledged
     - ``spare_sequencer_a21oi_1_0`` (tagging or switching),
       ``spare_sequencer_a21oi_1_1`` (taken or acknowledged),
       ``spare_sequencer_nand2_1_2``
     - the tag gate's copy of spectrum_starting and its load_next,
       ``cfg_switching_q``, the cfg_load tag, ``spectrum_accepted`` and
       ``ack_q`` in, ``eco_commit_in_use`` out
   * - request seen and pending, not applied while stopped
     - ``spare_sequencer_nand2_1_3``, ``spare_sequencer_nor2_1_0``
     - ``sync_q``, ``pending_q`` and the apply term of the responder's done
       in, ``eco_commit_seen_pending`` out
   * - withdrawn and free to be replaced
     - ``spare_sequencer_inv_1_0``, ``spare_sequencer_nor2_1_1``
     - ``withdrawn_q`` and ``eco_commit_in_use`` in
   * - replacement, low active
     - ``spare_sequencer_nand2_1_0``
     - ``eco_commit_replace_n``
   * - capture enable, low active
     - ``spare_sequencer_mux2_1_0``, its other input on its tie-low net
     - the old enable's net in, ``eco_commit_capture_n`` out to every load of
       the old one (the buffers to the registers that capture the commit and the
       responder's own gates)
   * - upper bit of the check count
     - ``spare_sequencer_mux2_1_1``, with ``withdrawn_q`` as its 1
     - the old next state in, ``eco_commit_wait_1_next`` out to
       ``wait_q[1]``

The script finds each net from a register by the gates that drive it, as
revision B's does, follows buffers back to the capture gate (an ``or3`` of the
synchronized request's complement, pending and acknowledge), and stops if a
gate on the way is not of the expected kind or a net would pass the fanout
limit of 8.

We count the nets routed again from the tables: 10 new nets, 10 nets of the
respin that gain a pin, the old capture enable and the old next state of
``wait_q[1]``, which lose their loads to the multiplexers, and the 5 tie nets
of the cluster that lose inputs. That is 27 nets, and we allow 40. No flip-flop
is added, so the reset nets, scan chains and clock trees are untouched, and
no cell is added, removed, moved or resized. The new gates put new paths into
the capture registers and ``wait_q[1]``: from the datapath's valid bits
through idle and the apply term, from the framing logic through
spectrum_starting, and from the spectrum counters through load_next, each
through about four gates, the multiplexer and the enable's four buffers. All
start and end on the core clock. The design review's estimate on global
routes at the slow corner, without on-chip variation, gives these endpoints
3.2 ns of setup slack, against about 7 ns before, far from the block's worst
paths. The base layers and
TopMetal1 are held by sign-off's frozen check against the respin's DEF.

Release 1.7: the 120 MHz speed grade
------------------------------------

The speed grade is revision C's function laid out anew with ``clk_core`` at
8.333 ns (120 MHz), in revision C's boundary: the same outline, ports, pins and
pin order, so that the chip can take either part with nothing changed around
it. ``clk_fmt``, ``clk_ring`` and the shift mode stay as they are. Its RTL,
bench, model and interface document are revision C's, and its own sources are
revision C's patched copy with the speed grade's constraints
(``eco/speed_grade.patch``). Those differ from revision C's in two places. The
core period is 8.333 ns, and every ``set_max_delay`` is 8.333 ns, because the
crossing bound is one core period and the speed grade's limits hold every
bound of both modes to it. The scan input and reset bounds, which are also
one core period, follow. All exceptions keep their reasons.

The layout is the respin's flow with its own settings file
(``flow/config_120.mk``), selected by the make targets ``grade-*`` under
``build/grade``, so no earlier release builds differently.

Where revision C misses at 8.333 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed revision C's routed database (release 1.6) with the speed grade's
functional constraints at the slow corner, with 5% on-chip variation, the
0.3 ns setup uncertainty and the parasitics that the project's checks extract
(``make path-classes``, run r16). The table gives the worst path of each class
and its slack at both periods. Clock arrivals are at the launching and
capturing pins at slow.

.. list-table::
   :header-rows: 1

   * - class
     - worst path at 8.333 ns
     - slack at 10 ns
     - slack at 8.333 ns
   * - read of ``u_acc_ram``
     - ``A_DOUT[20]`` to ``g_read_a.a_rdata_q[20]``, clocks 1.308 and
       1.754 ns
     - 1.673
     - 0.006
   * - read of ``u_sqsum_ram``
     - ``A_DOUT[11]`` to ``a_rdata_q[11]``
     - 1.713
     - 0.046
   * - read of ``u_weight_ram``
     - ``A_DOUT[0]`` to ``a_rdata_q[0]``
     - 1.797
     - 0.130
   * - read of ``u_psum_ram``
     - ``A_DOUT[0]`` to ``a_rdata_q[0]``
     - 1.842
     - 0.175
   * - read of ``u_const_ram``
     - ``A_DOUT[0]`` to ``rdata_q[0]``
     - 2.702
     - 1.035
   * - read of ``u_dump_ram`` (port B, ``clk_fmt``)
     - ``B_DOUT[9]`` to ``b_rdata_q[9]``
     - 15.489
     - 15.489
   * - address, data and enable into the six SRAMs
     - enable of ``u_psum_ram`` from ``u_kurtosis.tags_q[1]`` is the worst;
       addresses 5.99 ns and more, data 6.30 ns and more
     - 5.955
     - 4.288
   * - canceller to kurtosis
     - ``u_canceller.z_im_3_q[7]`` to ``u_kurtosis.power_1_q[27]``
     - 1.305
     - -0.362
   * - other core logic
     - ``u_kurtosis.tags_q[15]`` to ``u_kurtosis.s1_4_q[25]``, the S1 adder
     - 1.536
     - -0.131
   * - crossings under the 8.333 ns bound
     - scan hop ``scan_lockup_9`` into pass-through stage 1; the worst
       functional one is ``u_sequencer`` to ``u_ring_node``'s snapshot
       registers at 6.835 ns
     - 3.100
     - 2.267
   * - channelizer inputs
     - ``chan_r_im[6]`` to ``u_chan_input.pin_r_im_q[6]``
     - 4.899
     - 3.232
   * - ring, stream and pass-through ports
     - all on ``clk_ring`` or ``clk_fmt``, unchanged
     - 9.138 and more
     - 9.138 and more

The project's extraction reads the canceller path 0.15 ns worse than
sign-off does (1.305 against 1.454 ns at 10 ns), so the table errs on the safe
side. Only three classes miss or come to zero: the reads of the four core
two-port macros, the canceller to kurtosis path and the kurtosis stage's own
sums.

Budgets at 8.333 ns
~~~~~~~~~~~~~~~~~~~

From the kit's Liberty at slow, with 5% on each delay:

.. list-table::
   :header-rows: 1

   * - item
     - SRAM read
     - canceller to kurtosis
   * - period less setup uncertainty
     - 8.033 ns
     - 8.033 ns
   * - launch, clock to output
     - 7.90 ns (the macro's 7.52 ns at the loads of a short wire)
     - 0.45 ns (``sg13g2_sdfrbpq_2``)
   * - capture setup
     - 0.32 ns for the scan flip-flop ``sg13g2_sdfrbpq_1`` (0.19 ns for
       the plain ``sg13g2_dfrbpq_1``)
     - 0.32 ns
   * - left for wires and logic, equal clocks
     - -0.19 ns
     - 7.26 ns, against 7.61 ns of logic in revision C
   * - clock arrival, launch and capture
     - 1.31 and 1.75 ns in revision C: the SRAM is 0.44 ns early, and
       0.11 ns of common path comes back as pessimism removal
     - 1.74 and 1.76 ns, both on the datapath's gated tree
   * - what revision C spends between them
     - 0.19 ns in a ``max_cap`` buffer and the wire of a register placed
       70 um from its pin (up to 200 um)
     - none

So an SRAM read meets 8.333 ns only with the SRAM clock early and nothing
between the macro's output and its register. With the SRAM 0.44 ns early, a
register at the pin and no buffer, the read keeps about 0.2 ns. The skew
target bounds how far this can go: every sink of ``clk_core``, the SRAM pins
included, must lie within 0.6 ns, and revision C already spends 0.44 ns of it
on the SRAMs. At that offset the reads close at about 8.13 ns (123 MHz), and
with the whole window at about 8.0 ns. Nothing holds the SRAM clock early but
the tree builder's bounded skew, so the sign-off's setup check is what shows a
read that has lost it.

The logic path needs 0.36 ns from synthesis and placement. It squares the two
16-bit components of the cancelled bin, adds them and converts the sum to the
32-bit sum format, about 55 gates deep. Revision C's netlist was synthesized
for 10 ns with 1.0 ns of margin, so synthesis at 8.333 ns with the same margin
asks 1.67 ns more of it.

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

- Read-data registers at the macro outputs. After global placement, and before
  the scan chains are stitched, a hook (``flow/capture_place.tcl``) moves each
  register that an SRAM output drives into the first free row outside the
  macro's halo, under its own pin, in as many rows as the pins' pitch needs
  (two for the 64-bit constant macro). Detailed placement then makes it legal.
  The wire becomes about 15 um, and repair has no reason for a buffer. This
  gains about 0.2 ns on every read. The dump buffer's port-B registers on
  ``clk_fmt`` move too, although they have 15 ns to spare, and this widens
  that tree's reader group a little. Cost: the registers' loads in the band are
  further away, on paths that come in the class of other core logic.
- SRAM clock arrival. The tree builder already brings the SRAM clock pins to
  the early end of the window, bounded by ``-max_skew`` (0.5 ns, with about
  50 ps for routing), which revision C's layout shows as 0.44 ns. We keep that
  bound and add no latency by hand, because the 0.6 ns target leaves no more.
  An earlier SRAM clock takes setup slack from the paths into the macros (at
  least 4.29 ns at 8.333 ns, so 0.1 ns costs nothing) and gives it to their
  input hold at fast, where revision C's worst address pin has 0.022 ns.
  Insertion delay stays about 1.7 ns at slow, within 2.7 ns.
- Logic paths. Synthesis takes the speed grade's constraints, so it maps the
  power and sum paths for 8.333 ns, and setup repair after the tree aims at
  0.2 ns of margin instead of revision C's 1.2 ns at 10 ns. Placement keeps the
  respin's settings. The timing ECO on the routed database keeps 0.12 ns of
  setup on the project's extraction, so that the minimum period of the
  slow functional view stays under 8.25 ns, the short end of the speed
  grade's clock range.
- An RTL change only if these leave a path unmet in three layouts. The
  candidate is to split the power conversion so that the leading-zero count
  and shift of the sum format start a stage later, which moves a register
  boundary inside the kurtosis stage and keeps every port's timing; it would
  be proved against revision C by the locked bench and mutants, since its
  registers do not map one to one.

Hold buffers
~~~~~~~~~~~~

Hold does not depend on the period. The port classes keep revision C's figure,
because the input and output budgets and the tree's insertion are unchanged.
The SRAM pins need what they needed in revision C, or less where the SRAM
clock comes earlier. Moving the read registers changes no hold path into a
macro. So we estimate the speed grade at revision C's hold buffers by class:

.. list-table::
   :header-rows: 1

   * - class
     - revision C (r15)
     - estimate
   * - ports
     - 531 cells, 6,227 um\ :sup:`2`
     - about 530
   * - SRAM pins
     - 319, 3,749 um\ :sup:`2`
     - about 300
   * - scan
     - 1
     - 1
   * - crossings
     - 0
     - 0
   * - all
     - 851, 9,992 um\ :sup:`2`, 1.93% of cell area
     - about 830, near 1.9%, against 8%

Power and IR drop
~~~~~~~~~~~~~~~~~

Revision C's workload draws 58.814 mW at 100 MHz (r15): 33.03 mW in the
macros, 4.76 mW in the clock network, 0.04 mW of leakage and the rest in
registers and logic. Everything but leakage follows the clock, so the same
layout at 120 MHz would draw 1.2 x 58.777 + 0.037 = 70.57 mW, with 5.72 mW in
the clock network. The goal is 70.6 mW (58.82 mW times 120/100), so it leaves
about 0.03 mW, and the speed grade's extra cells for timing count against it.
Synthesis at 8.333 ns gives 30,942 cells against revision C's 30,057, 3% more
and nearly all of them logic. If the logic's 7.72 mW grows by twice that share
(faster cells are larger), the workload gains about 0.5 mW at 120 MHz. The
estimate is therefore 70.6 to 71.1 mW, at the goal or up to 0.5 mW above it,
and the power goal is the target most likely to miss. What can come back is
in cells that do no work of the function: fewer hold buffers, a setup repair
that stops at its margin, and shorter read wires.

Static drop follows the current. Revision C drops 0.039% on its worst rail
(0.46 mV); at 1.2 times the current that is about 0.047%, far inside 3%.

Where the estimate cannot reach 8.333 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the fixes above every class reaches 8.333 ns on the estimate. The reads
stop at about 8.1 ns, set by the macro's access and the skew target. The power
path stops where synthesis and repair stop; if they leave it short, the period
that closes is revision C's path delay plus its overheads, about 8.7 ns
(115 MHz), and the RTL change above is the way past it.

Release 1.8: the compact outline
--------------------------------

The compact outline is revision C laid out in a smaller boundary, so that the
chip can give the freed area to the neighbours. Function, RTL, clocks, both
modes' constraints and the port budgets are revision C's, and its sources are
revision C's patched copy with no further patch. The die must be at most
3.0 mm\ :sup:`2`, 20% below revision C's 3,771,397 um\ :sup:`2`, and keeps
1.8:1 with the long side east-west. The outline, the pin positions and the
abstract are new, but every pin stays on its side and in its order: the
channelizer north, the stream and the pass-through outputs east, the
pass-through inputs west, the ring, scan and resets south, with bit 0 of the
pass-through southmost on both edges. The layout is the respin's flow with its
own settings file (``flow/config_compact.mk``), selected by the make targets
``compact-*`` under ``build/compact``, so no earlier release builds
differently.

Outline
~~~~~~~

At 1.8:1 a die of 3.0 mm\ :sup:`2` is at most 2,323.8 by 1,291.0 um. On the
kit's grid (0.48 um sites, 3.78 um rows) the largest die inside that at an
aspect of 1.800 is 4,834 sites by 341 rows, 2,320.32 by 1,288.98 um, or
2,990,846 um\ :sup:`2`. With revision C's margin of 16 sites and two rows, the core is
2,304.96 by 1,273.86 um (2,936,196 um\ :sup:`2`).

Revision C's floorplan holds 410,343 um\ :sup:`2` of cells, 47,566
um\ :sup:`2` more once the scan flip-flops are swapped in, and 1,470,939
um\ :sup:`2` of macros (run r16). In the compact core that is
1,928,848 / 2,936,196 = 65.7% at the floorplan. The floorplan check's target
for this configuration is therefore 66% with revision C's margin of 2 points.
A netlist that needs more than 68% no longer fits the outline that the chip
has placed, as with revision C's 52%.

Note that the requirements ask for a starting utilization of 52%, which was
revision C's, at its outline frozen with the RTL. The same cells at 52% need a
core of 3.709 mm\ :sup:`2`, which the compact outline's die limit of
3.0 mm\ :sup:`2` rules out, so the compact outline cannot meet both. Its
floorplan is held to 66%, and the 52% target stands unmet for this
configuration in ``signoff/pending`` with its figure.

Macros
~~~~~~

The six macros keep revision C's rows, orientation and order, because the
data flow fixes them: each unit sits in the band between the memories that it
uses, west to east. The north row (R0, pins down) holds ``u_weight_ram``,
``u_psum_ram`` and ``u_acc_ram`` (3 x 685.49 um and two 60 um channels,
2,176.47 um), packed against the east core edge as in revision C. It leaves a
gap of 127.2 um at the west end, from the core edge to ``u_weight_ram`` at
x = 134.88 um, for the channelizer's pins.

The south row (MX, pins up) holds ``u_const_ram``, ``u_sqsum_ram`` and
``u_dump_ram`` (784.48 + 2 x 685.49 um and two channels, 2,275.46 um), which
leaves only 29.5 um of the 2,304.96 um core. Revision C packed the row west
and put the ring and scan pins in the 330 um that it left at the east end. In
the compact core that span is too narrow for 46 pins. So the row is split
after ``u_const_ram``: the constant macro stays flush west, and
``u_sqsum_ram`` and ``u_dump_ram`` are packed against the east core edge with
one 60 um channel between them. The gap between ``u_const_ram`` and
``u_sqsum_ram`` becomes 88.64 um (x = 792.16 to 880.80 um) and takes the
south pins. It opens north into the space above the constant macro, which is
191.34 um high against the others' 385.37 um.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left, um
     - upper right, um
   * - ``u_weight_ram``
     - R0
     - 134.88, 896.05
     - 820.37, 1,281.42
   * - ``u_psum_ram``
     - R0
     - 880.80, 896.05
     - 1,566.29, 1,281.42
   * - ``u_acc_ram``
     - R0
     - 1,626.72, 896.05
     - 2,312.21, 1,281.42
   * - ``u_const_ram``
     - MX
     - 7.68, 7.56
     - 792.16, 198.90
   * - ``u_sqsum_ram``
     - MX
     - 880.80, 7.56
     - 1,566.29, 392.93
   * - ``u_dump_ram``
     - MX
     - 1,626.72, 7.56
     - 2,312.21, 392.93

Each macro keeps its 10 um halo, and each channel between two macros that
face each other is a placement blockage over their common height, as in
revision C. The band between the rows is 1,273.86 - 2 x 385.37 = 503.12 um
high (y = 392.93 to 896.05 um), against revision C's 665.66 um, and
1,159,671 um\ :sup:`2`, 67% of revision C's.

Utilization by region
~~~~~~~~~~~~~~~~~~~~~

The placeable area is the core less the macros, their halos and the
channels. Revision C's routed database holds 517,695 um\ :sup:`2` of design
cells with the hold buffers, 437,477 um\ :sup:`2` of decap cells for 1,230 pF
and 2,727 um\ :sup:`2` of spare cells (r16). We expect the same in the compact
outline, with the cells spread by the data flow.

.. list-table::
   :header-rows: 1

   * - region
     - placeable, mm\ :sup:`2`
     - design cells, estimate
     - with decap and spares
   * - band, y = 402.9 to 886.1 um
     - 1.114
     - 0.43 mm\ :sup:`2`, 39%
     - 76%
   * - beside the constant macro, x = 7.7 to 792.2 um, y = 208.9 to 392.9 um
     - 0.144
     - 0.06 mm\ :sup:`2` (separator, constant wrapper, part of the input), 42%
     - 75%
   * - north pin gap, 117 by 375 um
     - 0.045
     - 0.02 mm\ :sup:`2` (channelizer input registers), 44%
     - 70%
   * - south pin gap above the constant macro, 69 by 194 um
     - 0.013
     - ring node's port registers, small
     - 60%
   * - channels between macros
     - 0 (blocked)
     - none
     - none
   * - all
     - 1.316
     - 0.52 mm\ :sup:`2`, 39%
     - 73%

The decap target of 1,230 pF needs about 0.44 mm\ :sup:`2` of decap cells, as
in revision C, and fits in the 0.80 mm\ :sup:`2` that the design cells leave,
so the plan's decap target is kept. What is left after decap, about 27% of the
placeable area, goes to fill cells. Revision C had 1.14 mm\ :sup:`2` of fill,
the compact outline will have about 0.35 mm\ :sup:`2`. Global placement keeps
revision C's density of 0.60, which is above the design cells' 39% in every
region.

Pins
~~~~

West and east pins are on Metal3, whose tracks are 0.42 um apart, and north
and south pins on Metal4, whose tracks are 0.48 um apart. A pin can be reached only outside the macros' blockages,
which cover Metal1 to Metal4, so each group lies in a span that the macros
leave open on its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - free span
     - pins, in order (west to east, or south to north)
     - pitch
   * - north
     - x = 17.7 to 124.9 um, the west gap less the halo
     - ``chan_valid``, ``chan_first``, ``chan_i_re``, ``chan_i_im``,
       ``chan_q_re``, ``chan_q_im``, ``chan_r_re``, ``chan_r_im`` (bit 0
       first in each), ``rst_core_n``, ``clk_core``: 76 pins
     - 1.41 um, about three tracks
   * - south
     - x = 802.2 to 870.8 um, the gap between ``u_const_ram`` and
       ``u_sqsum_ram`` less the halos
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``clk_ring``, ``rst_ring_n``, ``rst_fmt_n``,
       ``scan_en``, ``scan_in``, ``scan_out``: 46 pins
     - 1.49 um, about three tracks
   * - east
     - y = 402.9 to 886.1 um, the band less the halos
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``, ``clk_fmt`` (y = 402.9 to 508.3 um), then
       ``pt_out_data[0]`` to ``[128]``: 165 pins
     - 2.93 um, about seven tracks
   * - west
     - the same heights as the pass-through outputs
     - ``pt_in_data[0]`` to ``[128]``, each at the height of its output
     - 2.93 um

Revision C had the stream below the band, beside the dump buffer, but the
compact core puts ``u_dump_ram`` flush with its east edge, so the stream and
``clk_fmt`` move into the band span of the same edge, south of the
pass-through. The dump reader is left to the placer, in the band's south-east
between ``u_dump_ram``'s port-B pins and the stream pins. The pin script finds each span from the placed macros: the widest
open span of the north and south edges, and the band on the east and west.
Which edges the groups take, and whether the stream shares the band, come
from the settings file. The pin order is a hand-off view written from the
layout, as revision C's is.

Routing
~~~~~~~

We measured revision C's global routing on the respin's global-routed
database (r16), which revision C's ECO did not route again, with
``scripts/routing_usage.tcl``. It counts the nets that cross each gcell edge
on each layer, from the router's guides, against the tracks that the layer
adjustments leave (Metal2 40%, Metal3 50%, Metal4 and Metal5 85%). The
router's own report gives the whole die, the script the band alone.

.. list-table::
   :header-rows: 1

   * - layer
     - whole die, router's report
     - band, revision C
     - band, compact estimate
   * - Metal2
     - 16.4%
     - 16.1%
     - 20%
   * - Metal3
     - 16.6%
     - 18.6%
     - 24%
   * - Metal4
     - 13.4%
     - 11.2%
     - 14%
   * - Metal5
     - 11.0%
     - 18.8%
     - 24%
   * - all
     - 13.2%, no overflow
     - 16.0%
     - 20%

The fullest gcells of revision C's band are on Metal2 in the row just beside
the north macros' pin edges (up to 11 nets against 6 tracks, at x = 778 and
1,526 um), where the SRAM pins come down and the router takes the pin
access. Their count follows the pins, which the compact outline keeps, so they
stay as they are. The rest of the band's demand follows wire length. The
compact band has 67% of revision C's area, and its nets shorten by about 11%
(the width) for the long ones and 15 to 18% for local ones, so its demand is
about 85% of revision C's over 67% of the capacity, a factor of 1.26.

The pass-through is the largest single load. Its 129 bits run in three
stages, from the west pins to stage 1 in a 50 um strip at the west core edge,
from stage 1 to stage 2 in the middle of the band (1,150 um), from stage 2 to
stage 3 at the east core edge (1,150 um) and to the east pins. The bus runs
straight and horizontal through the band at the height of its pins, on Metal3
and Metal5, since both are horizontal and over the macros only Metal5 is open.
Each column of the band has 503.12 / 0.42 = 1,198 tracks on each of Metal3
and Metal5. The adjustments leave 599 on Metal3 and 1,018 on Metal5, 1,617
together, so the bus takes 8% of the band's horizontal capacity along its
whole length. The kurtosis stage and the
integrator run their wiring east-west along the band between the psum, sqsum
and acc macros' pins, as in revision C, and the clock trunks take a few tracks
of Metal4 and Metal5. No gcell is expected to pass its capacity.

Clock trees
~~~~~~~~~~~

The trees are built by revision C's script with the respin's planned
arrival, from the new sinks.

.. list-table::
   :header-rows: 1

   * - domain
     - span
     - revision C at slow, insertion and skew (r16)
     - compact estimate at slow
   * - ``clk_core``
     - from the north-west pin over the band, 2,305 by 503 um, and the ten
       core SRAM clock pins on its edges
     - 1.720 and 0.503 ns
     - 1.6 and 0.5 ns (the builder's bound)
   * - ``clk_fmt``
     - from the east pin in the band, a trunk of 2.3 mm west to pass-through
       stage 1, stage 2 in the middle, the dump reader and ``u_dump_ram``'s
       port B
     - 1.734 and 0.476 ns
     - 1.65 and 0.45 ns
   * - ``clk_ring``
     - local to the ring node, 218 sinks
     - 1.430 and 0.061 ns
     - 1.4 and 0.06 ns

The builder's own bound on the span of a leaf's cluster suits revision C's
band, where about 30% of the rows are filled. In the compact band, about 46%
full, it put the ungated ``clk_core`` registers of the sequencer and the input
stage, which spread over about 330 by 260 um in both layouts, into 107 leaves
of three or four, so that ``clk_core`` took 440 leaf buffers against revision
C's 392 and the clock network 0.22 mW more (run r17, first layout). The
compact outline's settings therefore let a cluster span 400 um
(``CTS_CLUSTER_DIAMETER``), which fills the leaves to their limit of eight
pins and gives ``clk_core`` 331 leaf buffers.

The ``clk_fmt`` trunk keeps strong buffers (``sg13g2_buf_16``) about 600 um
apart. It is 11% shorter, so its trunk delay drops by about 0.1 ns. The
respin's planned arrival for hold is carried over. Pass-through stage 1 taps
the trunk 0.45 ns before the east and dump-reader taps, and stage 2 0.25 ns
before, so the west inputs' hold (1.0 ns minimum input delay) needs less
padding and the hops between stages share the offset. The tree script derives
the pad buffers on the east and reader taps from the trunk's delays as built,
so the settings carry over unchanged. The east outputs still need at least
0.9 ns of insertion at fast for the formatter's 1.0 ns hold, against about
0.75 ns as estimated, which the hold repair pads at the output registers, as
in revision C. Skew and insertion are held to 0.6 and 2.7 ns per domain at
every corner, and the port registers within 0.5 ns of their domain's mean.

Power grid
~~~~~~~~~~

The grid script is revision C's and takes the outline from the floorplan:
vertical TopMetal1 stripes, 4 um wide in pairs every 60 um from x = 20 um
(38 pairs over the 2,305 um core against 43 in revision C), Metal1 rails, and
horizontal Metal5 stripes over the macros that cross their Metal4 supply pins.
The chip's TopMetal2 straps, every 200 um, feed VDD at seven heights and VSS
at six, against eight and seven in revision C, so the feed points fall from
344 and 301 to 266 and 228. The current is revision C's, so each feed
carries 29 to 32% more, and the band's cells are 1.6 times as dense, which
loads the Metal1 rails between stripes more. The worst drop grows from
revision C's 0.039% to about 0.05 to 0.06% of the supply, far within 3% per
rail. The feed points are written
from the compact grid (``signoff/power_sources_compact.toml``).

The decoupling target stays at 1,230 pF, from the charge of one core clock
edge (see the decap section). It needs 0.44 mm\ :sup:`2` of decap cells and
fits in the white space of the compact outline, so the droop stays within the
planned 10%.

Scan, spares and the timing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan flip-flops are stitched by location into twelve chains within 10% of
each other, with a lockup latch at each hop between trees, as in revision C.
The chains now begin and end at the south pin gap, so the stitch starts each
chain there. The nine spare clusters are placed fresh, each at the median of
its unit's registers, with the cells and ties of revision C.

The timing ECO's hold margin is set from a measured spread. The worst 20
setup and 20 hold endpoints of each mode and corner are listed as the ECO's
timing gives them, beside the sign-off's slack for the same endpoints on the
same database (``make eco-spread``), and the margin is the largest
difference with room.

On the speed grade's database (``make grade-eco-spread``, with the sign-off
run that recorded its row, on the DEF that r16 rebuilt) the sign-off reads
hold at slow up to 0.069 ns worse than the ECO, on ``u_chan_input.pin_valid_q``
and the west pass-through inputs, and the canceller's setup up to 0.12 ns
better. At typical and fast the largest difference is 0.015 ns. The cause is
the via resistance. The platform's RC settings give each cut a tenth of the
technology LEF's resistance (2 against 20 ohm on Via1 to Via4), and the ECO's
extraction took them from the database, while the sign-off takes the LEF's.
With ten times the via resistance the ``clk_fmt`` trunk reads about 0.05 ns
later at stage 1, so the west inputs lose that much hold, and the
canceller's capture clock gains. Timed with the LEF's values, the same
database gives differences of 0.003 ns at slow and 0.012 ns at typical and
fast.

The compact outline's ECO therefore extracts with the LEF's via resistance
(``ECO_CUT_RESISTANCE``), and keeps revision C's hold margin of 0.03 ns, which
covers the 0.013 ns that remains on its layout with room (see its run
record). The earlier configurations keep their settings, so their layouts do
not change. The speed grade's 0.08 ns now has a basis: it covers the measured
0.069 ns by 0.011 ns.

Estimates against revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - revision C (r16, the query at slow for classes)
     - compact estimate
   * - setup, func, slow (sign-off)
     - 1.454 ns
     - 1.3 to 1.5 ns
   * - reads of the four core two-port SRAMs
     - 1.673 to 1.842 ns
     - about the same. As in revision C the placer puts the read registers
       70 to 200 um from the pins, behind a buffer, since the compact flow
       has no read-register hook
   * - read of ``u_const_ram``
     - 2.702 ns
     - the same
   * - canceller to kurtosis
     - 1.305 ns
     - 1.2 to 1.4 ns, with shorter wires and a denser band
   * - other core logic
     - 1.536 ns
     - 1.4 to 1.6 ns
   * - channelizer inputs
     - 4.899 ns
     - 4.8 ns, the core tree about 0.1 ns earlier
   * - crossings and scan hops
     - 3.100 ns
     - 3.1 ns
   * - hold buffers: ports, SRAM pins, scan, crossings
     - 531, 319, 1, 0 (851 cells, 1.93% of cell area)
     - about 500, 320, 1, 0 (about 1.9%), against 8%
   * - power of the workload
     - 58.814 mW (clock network 4.76 mW)
     - 58.2 to 58.6 mW (clock network about 4.5 mW), against 58.82 mW
   * - wire length
     - 1,863,077 um
     - about 1.65 million um
   * - static IR drop, worst rail
     - 0.039%
     - 0.05 to 0.06%

Hold does not depend on the outline, except through insertion. A tree 0.1 ns
shallower needs about 0.1 ns less padding at each input port at slow, so the
port class should shrink a little. The SRAM pins keep their hold windows on
the same trees. The power saving is in the wires: shorter nets in the logic
and the trees, and nothing in the macros' 33.03 mW.

The sign-off configuration ``signoff/mollymawk_compact.toml`` includes the
compact limits and holds the workload's power to revision C's goal of
58.82 mW, which the locked limits do not carry. It has no frozen table, since
the boundary is new.

The estimate reaches 3.0 mm\ :sup:`2` with every target met but the starting
utilization of 52% (see above). The smallest
outline that it reaches is set by the south row: 2,155.46 um of macros, one
60 um channel and a pin gap of at least 66 um for 46 pins at two tracks each
and the halos, 2,281.5 um of core. At 1.8:1 that is a die of about 2,297 by
1,276 um, or 2.93 mm\ :sup:`2`. Below that the constant macro would have to
leave the south row, and the band, already 503 um, would lose its height.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - basis
   * - SRAM read path, slow
     - about 1.2 ns of slack
     - 10 ns less the derated 7.9 ns access, 0.3 ns uncertainty and the
       register at the pins
   * - SRAM input hold, slow
     - 0.6 to 0.9 ns of added delay on each data and address pin
     - the macros' hold of about 1 ns on about 360 driven pins
   * - port input hold, slow
     - 1.0 to 1.4 ns on each of the 203 input bits
     - minimum delays of 0.8 and 1.0 ns against 2.0 to 2.4 ns of insertion
   * - east outputs, fast
     - at least 0.9 ns of ``clk_fmt`` insertion
     - the formatter's 1.0 ns hold
   * - ``clk_fmt`` trunk, slow
     - about 1.0 ns over 2.6 mm
     - strong buffers about 600 um apart
   * - setup repair margin, slow
     - 1.2 ns, and 0.2 ns in the speed grade
     - the kurtosis stage's power of the cancelled bin, the longest path,
       kept 0.67 to 1.11 ns after routing in four builds when repaired to
       zero, and the margin buys more of it at 10 ns. At 8.333 ns the
       speed grade repairs to 0.2 ns, which routing and the timing ECO
       turned into +0.07 ns (run r16)
   * - setup margin of the timing ECO, slow
     - 0, and 0.12 ns in the speed grade
     - the slow functional view gives ``clk_core`` a minimum period of the
       period less the worst setup slack on the project's extraction, which
       the ECO also reads. Repaired only to zero, revision D's speed grade
       kept +0.036 ns there, a minimum period of 8.297 ns against the 8.25 ns
       at the short end of its clock range. With 0.12 ns the ECO reads
       +0.168 ns and the view gives 8.166 ns (run r19)
   * - hold buffers
     - at most 8% of standard-cell area
     - counted on the routed database by domain and by class
   * - standard cells
     - 0.45 to 0.55 mm\ :sup:`2`
     - planned at 29,000 instances, about 3,500 of them scan flip-flops
   * - placed instances as built
     - 34,071 (r03), 17% above the plan
     - ``WEIGHT_WIDTH`` = 14, the smallest of its range; the estimator's
       exact products dominate, and the weight width moves the count by
       about 400 only
   * - cells limit
     - 58,000
     - twice the planned size, a ceiling against a runaway synthesis

Revision D: a request beside a withdrawn one
--------------------------------------------

Core carries out a ring request that it has seen, even when a ring reset
withdraws it before the acknowledge. In revision C the responder holds one
request, so a new request of the same kind that comes while a withdrawn one
waits is neither taken nor checked. Its values stay only in the ring's
registers, and a second ring reset clears them although core had sampled the
request. Three cases reach this:

- a CONST_WRITE or CONST_READ while a withdrawn constant request waits for a
  STOP (with the block running this can last any time),
- a COMMIT while a withdrawn commit is being put in use (tagged, taken,
  switching) in a long integration,
- a COMMIT while a withdrawn commit is being applied while stopped.

Take the nominal clocks, a constant write of word a that waits for a STOP, a
ring reset, a write of word b and a second ring reset some microseconds
later. After the STOP word a holds its new value and word b its old one, and
nothing shows the loss. Revision C's replacement has the same fault from the
other side. The new commit is written over the withdrawn one at E + 2, before
its check, so a second ring reset with X at E + 3 or earlier loses both.

Revision D gives the commit's and the constants' responders a second slot.
The slot has its own pending bit, check count and withdrawn bit, and the
sequencer holds a second copy of the values that the request captures (60
bits for a commit, 74 for a constant request). The rules are:

- a request is taken into the first slot when it is free, and into the second
  when the first holds withdrawn work, at E + 2 in both cases, and checked
  over E + 3 to E + 5 in either slot;
- at the edge after the first slot's work is done, the second slot moves up,
  with what is left of its check. Not at the same edge, because a commit
  applied while stopped is loaded by the datapath one edge after it is done,
  from the first slot's values;
- a withdrawn commit that still waits for its long integration, or for the
  drain after a STOP, gives way to the second slot's commit once that commit
  has passed its check (E + 5), as both would take effect together and the
  later values hold. If the check fails, the withdrawn commit stays and is
  carried out;
- while both slots are held, no third request is taken. It waits in the ring
  with its BUSY bit high, and it is taken when the first slot's work is done.

The START and STOP request and the snapshot keep one slot. A run request is
done within four edges of its check, and a snapshot at once, while a new
request reaches core no sooner than five ring edges after a ring reset (two
to leave reset, a three-byte frame), 49 core edges at the tolerance limits and
59 at 120 MHz. A third constant request can only follow two ring resets while
the block runs, and it is left in the ring because a deeper queue would only
move the limit. Commits never need a third slot, since the second one moves
up within 15 edges of the first one's bin 0. These rest on the ratio of the
ring and core clocks, and the plan's table of supported clocks gives them.
So does the third case above: at the supported clocks a COMMIT cannot meet a
commit being applied while stopped, since one written with the STOP has
passed its check before the drain ends, and one written in a later frame
comes after it. The bench reaches that case with a ring clock of about
30 ns.

Two constant requests held at a STOP are carried out in the order taken. The
first is accessed from the edge after idle rises (I + 1) to I + 4 and done at
I + 5, and the second moves up at I + 6 and is accessed from I + 7, or from its
own E + 6 if it was taken late. A third, taken at I + 7 into the freed slot,
is accessed from I + 13. STATUS
commit pending reads the second slot's checked commit as well as the first
slot's, so a commit that meets a withdrawn one keeps it at 1 from E + 5,
across the edge at which it moves up. The interface document gives these
edges.

Synthesis adds 142 registers (134 value bits and 8 state bits), 620 cells and
0.54% of area to revision C (30,683 cells against 30,063, with today's
synthesis of both). The value registers load only on a capture. They are
qualified-data registers like the first slot's, named ``*_queued_cdc_q``, so
the crossing constraints and sign-off's crossing rules cover them unchanged.
The path from the second copy to the first stays on ``clk_core`` and is timed
as any core path.

The first layouts of revision D drew 59.26 mW on the workload at 100 MHz,
0.44 mW over revision C's goal of 58.82 mW, the speed grade 70.81 mW against
its 70.6 mW, and the compact outline 59.23 mW (run r18). The held values are the cause: 266 registers of the
sequencer (the commit's 59 and the constants' 74 bits in each slot) take
every core edge and keep their contents, and the power report gave them and
their load multiplexers 1.15 mW, half of it in the new slot. Revision D
therefore gates their clocks, with one ``clock_gate`` for the commit's values
and one for the constants', each enabled by a capture into either slot or a
move-up, and with ``scan_en`` as the test enable, as the datapath's gate has.
This is not the gate that review fault R5 removed from the constant loads:
these gates open at the edge at which the registers load, whether the block
runs or not, and the constant memory's wrapper and load control stay on the
ungated core clock. The weight hold's two bits and the run level stay
ungated. The spare stage gives a unit's spare flip-flops its clock nets in
turn, which would put one of the sequencer's two on a gate that opens only at
a capture. Both stay on ``clk_core`` instead (``SPARE_CLOCK_GATES_SKIPPED``),
so that a fix of the sequencer's state can still use them.

Revision D cannot be a metal change: it needs 142 new registers, and each of
the nine spare clusters has two flip-flops. Its three parts are laid out
anew. The 100 MHz part takes the respin's settings (``flow/config_respin.mk``)
in the respin's and revision C's boundary, which sign-off's frozen table
holds against the respin's DEF. The speed grade and the compact outline take
their own settings files on revision D's sources, in revision D's boundary
and in the compact outline.

Two faults of the flow are mended in the same pass. The timing ECO left the
database as it was when nothing failed at zero slack, so a hold path met by
less than ``ECO_HOLD_MARGIN`` stayed so, although that margin is there
because sign-off reads hold up to 0.069 ns worse than the ECO. The ECO now
leaves the database only with hold at least ``ECO_HOLD_MARGIN`` in every mode
and corner. The reset constraints said that each reset pin feeds only the
synchronizer of its own domain. ``rst_fmt_n`` also feeds
``u_sequencer.u_rst_fmt_seen``, a reset synchronizer on ``clk_core`` whose
output clears the dump offer together with the core reset, under the same
bound. The constraints' comment and each sign-off configuration's reset
crossing reason now name it.

Verification
------------

The interface document and the bit-exact reference model come before the
RTL. The self-checking top-level testbench is written from the interface
document, uses the model as its scoreboard, and runs in the simulator that
sign-off uses. Its runs cover the sustained workload, which measures the
throughput and gives the activity for power, the pass-through, each reset
alone, constant load and readback, flagging at both bounds, back-pressure and
dump overrun, framing errors, stop and start, commits, requests that meet
near a crossing (``test=windows``), and a ring reset at every core edge of
each ring request's handshake with the same request right after it
(``test=ring_resets``). Two more reset runs follow the same pattern. The core
reset run (``test=core_resets``) resets core at every core edge of the
handshakes of STOP, START, CONST_WRITE, CONST_READ and COMMIT, with spectra
arriving, cuts constant requests that wait while the block runs, and places
bin 0 around the first edge at which a START held across a reset lets a
spectrum start. The fmt reset run (``test=fmt_resets``) cuts frames held by
``m_axis_tready`` at words 0 to 1,023, reads STATUS buffer busy across each
cut and lets a dump fall due one edge before, at and after the edge at which
the cut frees the buffer. Every run checks the edge of word 0 of every frame.

The bench and the model place every clock edge from the periods that a run
sets, so any ratio of the clocks can be run. Each sign-off run takes its own
periods, each within 1% of nominal and at no exact ratio of the others, so
that the phase between two domains moves through the run and the twelve
runs see different offsets. In the windows run each synchronizer may take a
change one edge late, at random from a seed, through a hook that only the
bench compiles, and the model follows both outcomes. ``make late-edges``
repeats the windows, workload, fmt reset, stop and start, core reset and
ring reset runs that way, at drifting clocks, and fails when an allowed
second outcome of a window is never seen. The core reset run then also
forces the late edge of a request held across a core reset. ``make
revc-clocks`` repeats revision C's sign-off runs on the RTL and both
netlists, the late-edge steps and the long run with the core at 120 MHz,
with fmt and ring at their nominal periods and drifting.

The stop and start run also checks the edge at which the idle bit rises
after a STOP, at a ring clock of about 12 ns so that a SNAPSHOT can be
captured at the STOP's own edge with a core clock of 100 or 120 MHz. The
constant, flagging, back-pressure, fmt reset, ownership and framing runs
(and revision B's weight hold run) take a ring clock of about 30 ns, because
none of them is about ring timing and at 10 MHz the constant load was a
third of their time. The other runs keep about 10 MHz, the workload so that
its activity gives the power at the real ring clock. The constant load posts
its frames without waiting for their answers and reads BUSY once, in the
first ring slot from which the model has the request done. A long run at M =
64 and N = 16 (``make long-run``) is kept out of sign-off for its length.
Each fault of the design review table names the run or report that covers
it.
