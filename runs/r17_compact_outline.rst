r17: the compact outline, its two layouts, and release 1.8's release run
=========================================================================

Release 1.8 is to add a third part to revision C at 100 MHz and its 120 MHz
speed grade: revision C's RTL and constraints laid out anew in a die of at
most 3.0 mm\ :sup:`2`, 1.8:1, with every pin on its old side and in its old
order. The testbench, model, interface document and the patches of revisions
B and C are locked and did not change, and no RTL change was made. The plan's
section on the compact outline and the eighth review (five faults, all fixed
in the plan) came before the first layout.

This record covers the compact outline's two layouts, each built and signed
off whole in a working build, and three release runs, of which the third
completed. The second layout gave SIGNOFF PASS (30 checks passed, with
``goals`` among them), after its record row was written by a run with
``--record`` whose only miss was a pending row for the power goal that
nothing failed under any more:

::

    SIGNOFF PASS mollymawk_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run, a clean clone of commit f4fe4aa running ``make signoff``
for the six configurations and then the compact outline's hand-off, rebuilt
the same DEF and signed off revision C, the speed grade and the compact
outline (below), so release 1.8 is signed off.

First layout
------------

The plan's outline was built as planned: a die of 2320.32 by 1288.98 um,
the north row packed east as in revision C, and the south row split after
``u_const_ram`` so that the 88.64 um gap between it and ``u_sqsum_ram`` takes
the ring, scan and reset pins. The stream and ``clk_fmt`` share the band's
span of the east edge, south of the pass-through. The macro, pin and
floorplan scripts take this from the settings file (``MACRO_SOUTH_SPLIT_AFTER``,
``STREAM_PINS_IN_BAND``) and find the spans from the placed macros, and the
respin's floorplan and placement came out byte for byte as before the change
(checked in a working build, and by the DEFs that the stopped release run
rebuilt, below).

Each stage was judged before the next. At the floorplan, utilization was
65.7% against the target of 66 +- 2 and every floorplan target passed; after
placement 66.8%, with the scan chains, spares and keep-outs met. After the
clock trees and repair, setup at slow was +1.490 ns on the flow's estimate and
hold met at both corners with 463 hold buffers. At global routing:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          146926         34910           23.76%             0 /  0 /  0
    Metal3          231909         59984           25.87%             0 /  0 /  0
    Metal4          293151         53874           18.38%             0 /  0 /  0
    Metal5          729912         89297           12.23%             0 /  0 /  0
    Total          1401898        238065           16.98%             0 /  0 /  0
    Tightest area (1497.6, 590.4) (1526.4, 619.2) um: 93% of what detailed routing can fill

The band alone, by ``make compact-routing`` against revision C's
(respin's) global routing by the same script:

.. list-table::
   :header-rows: 1

   * - layer
     - revision C, band
     - compact, band
     - plan's estimate
   * - Metal2
     - 16.1%
     - 23.5%
     - 20%
   * - Metal3
     - 18.6%
     - 30.2%
     - 24%
   * - Metal4
     - 11.2%
     - 15.7%
     - 14%
   * - Metal5
     - 18.8%
     - 25.3%
     - 24%
   * - all
     - 16.0%
     - 23.1%
     - 20%

The band is 16% fuller than the plan estimated, mostly on Metal3, and still
far from full. Its fullest gcells are on Metal2 just below the north macros'
pin edges, as in revision C, and one on Metal3 at (1317.6, 453.6) um beside
pass-through stage 2, 13 nets against 8.5 tracks. Setup was +1.739 ns at
global routing on the estimate, so the layout was routed. The timing ECO
found 87 hold ends at slow and 20 at fast short by up to 0.047 ns, and
repaired them:

::

    ECO timing after the change (ns, violations)
      mode   corner setup WNS  hold WNS  setup   hold   slew    cap fanout
      func   slow       1.350     0.044      0      0      0      0      0
      func   typ        3.516     0.067      0      0      0      0      0
      func   fast       3.761     0.031      0      0      0      0      0

.. image:: mollymawk_compact.png
   :width: 600
   :alt: the compact outline's routed layout, the south row split after the constant macro

Its whole sign-off with ``--record`` (DEF MD5 6acffc96...) gave SIGNOFF FAIL
on the power goal alone, 59.014 mW against 58.82 mW, with 28 checks passed:
setup +1.454 ns, hold +0.026 ns at fast, 661 hold cells, DRC, LVS and
antennas clean. The outline met 3.0 mm\ :sup:`2` at the first floorplan with
every timing, clock, routing and layout target met, so no second floorplan
was needed.

The ECO's hold margin
---------------------

``make grade-eco-spread`` on the speed grade's database, against the sign-off
run that recorded its row (the same DEF as this run's), listed the worst 20
setup and 20 hold endpoints of each mode and corner as the timing ECO times
them beside the sign-off's slack. At slow the sign-off reads hold about
0.05 ns worse than the ECO on every west pass-through input and 0.069 ns worse
on ``u_chan_input.pin_valid_q``, and the canceller's setup about 0.12 ns
better:

::

    func slow_1p08V_125C (ns, sign-off worst setup 0.190, hold 0.040)
      kind  endpoint                                       ECO sign-off difference
      setup u_kurtosis.power_1_q[8]$_DFF_P_/D            0.072    0.190      0.117
      hold  u_passthrough.stage1_q[3]$_DFF_PN0_/D        0.091    0.040     -0.050
      hold  u_chan_input.pin_valid_q$_DFF_PN0_/D         0.111    0.042     -0.069
    Largest difference, sign-off minus ECO (ns)
      func   slow_1p08V_125C  setup     -0.005  u_acc_ram.g_read_a.a_rdata_q[13]$_DFF_P_/D
      func   slow_1p08V_125C  hold      -0.069  u_chan_input.pin_valid_q$_DFF_PN0_/D
      func   typ_1p20V_25C    hold      -0.015  u_weight_ram.u_macro/B_ADDR[3]
      func   fast_1p32V_m40C  hold      -0.012  u_weight_ram.u_macro/B_ADDR[3]

The ECO's timing reproduced the sign-off's exactly once it read the sign-off's
SPEF, so the difference is in the extraction. The router's database carries
the platform's via resistance, 2 ohm on Via1 to Via4 against the technology
LEF's 20 ohm, and the ECO extracted with it. The ``clk_fmt`` trunk's wires
then read up to 0.05 ns short, so pass-through stage 1 is clocked earlier in
the ECO's view and its inputs' hold looks better. With the LEF's values the
differences fell to 0.003 ns at slow and 0.012 ns at typical and fast. The
speed grade's 0.08 ns margin therefore covers its measured 0.069 ns by
0.011 ns; its layout is left as it is.

The compact outline's ECO takes the LEF's values (``ECO_CUT_RESISTANCE =
lef``) and keeps the margin of 0.03 ns. ``make compact-eco-spread`` on its
first layout against its recorded sign-off gave at most 0.013 ns:

::

    Largest difference, sign-off minus ECO (ns)
      mode   corner           kind  difference      ECO sign-off  endpoint
      func   slow_1p08V_125C  setup     -0.002    1.727    1.725  u_sqsum_ram.g_read_a.a_rdata_q[3]$_DFF_P_/D
      func   slow_1p08V_125C  hold       0.006    0.049    0.055  u_passthrough.stage1_q[86]$_DFF_PN0_/D
      func   typ_1p20V_25C    hold      -0.013    0.086    0.074  u_dump_ram.u_macro/A_DIN[17]
      func   fast_1p32V_m40C  setup     -0.010    5.257    5.247  u_chan_input.pin_q_re_q[10]$_DFF_P_/D
      func   fast_1p32V_m40C  hold      -0.010    0.046    0.036  u_dump_ram.u_macro/A_DIN[22]

The rest, up to 0.013 ns on SRAM data pins at typical and fast, comes from
2 to 4% more load on a few nets in the ECO's extraction of the database than
in the sign-off's of the DEF; it was not traced further. On the second layout
the largest difference is 0.008 ns (hold at typical and fast, SRAM pins), and
the sign-off's worst hold is +0.028 ns at fast against the ECO's +0.033 ns.

Power
-----

The sign-off's power by group and the project's count of clock cells from its
instance table, revision C (r16) against the compact outline's two layouts:

.. list-table::
   :header-rows: 1

   * - group
     - revision C
     - first layout
     - second layout
   * - macros
     - 33.033 mW
     - 33.028 mW
     - 33.031 mW
   * - sequential
     - 13.296 mW
     - 13.400 mW
     - 13.392 mW
   * - combinational
     - 7.722 mW
     - 7.601 mW
     - 7.648 mW
   * - clock network
     - 4.763 mW
     - 4.984 mW
     - 4.432 mW
   * - all
     - 58.814 mW
     - 59.014 mW
     - 58.503 mW
   * - clock cells in the power table
     - 656
     - 698
     - 572
   * - ``clk_core`` tree: leaf buffers, levels
     - 392, 8
     - 440, 9
     - 331, 9

The tree builder put the ungated ``clk_core`` registers of the sequencer and
the input stage into 107 leaves of three or four sinks (none in revision C),
although those registers spread over about the same area in both layouts
(about 330 by 260 um), and made 179 leaves ``sg13g2_buf_8`` against 51. Wire
length fell by 6% (1,752,960 against 1,863,077 um), which the combinational
logic shows, but the clock network and the registers more than took it back.
The builder forms each leaf's cluster within a bound on its span, and the
band's rows round the sequencer are about 46% full at placement against 30%
in revision C, so we read the small clusters as that bound at work.

Second layout
-------------

The builder's ``-sink_clustering_max_diameter`` was tried at 150 um and at
400 um after the clock trees of the first layout's placement, judged by the
leaf count: 150 um gave ``clk_core`` 416 leaf buffers against 440 before,
and 400 um 331, with 329 of the 444 leaves of
all trees driving eight sinks. The second layout is the first with the
clusters allowed 400 um (``CTS_CLUSTER_DIAMETER`` in
``flow/config_compact.mk``, read by ``flow/clock_tree.tcl`` only where a
settings file sets it), from the same floorplan and placement. Its clock
network dropped by 0.55 mW to 4.43 mW, below revision C's, and the workload to
58.503 mW. Setup at slow fell from +1.454 to +1.108 ns at sign-off, on the
estimator's square, since the fuller leaves move that path's clocks apart, and
``clk_core`` skew at slow came down from 0.545 to 0.507 ns. The ECO added 166
cells, resized 8 and routed 308 nets again, with no rule, antenna or wiring
fault. Its whole sign-off with ``--record`` (DEF MD5 3d5231c7...) passed every
check but ``goals``, which failed only because the pending row of the power
goal no longer had a miss under it. With the row removed, the whole sign-off
passed (above).

Release runs
------------

Three release runs were started, each in a fresh clone with an empty build
folder. The first two were stopped when memory ran out, and the third
completed.

The first, of commit 7c4cfc3 (the first layout), started at 21:47 with
``make -j6 signoff THREADS=2``. Its six layouts rebuilt with the five earlier
DEFs byte for byte r16's (MD5 4b5320ad..., 086d37f5..., 470a7a9b...,
2fd58a51..., 5465b5c0...) and the compact outline's equal to the first
layout's (6acffc96...), and the speed grade's clock cases and placed checks
passed. A second whole sign-off, of the trial layout at 3 jobs, was started
beside it. The kernel then killed a sign-off process and three KLayout DRC
runs between 22:30 and 23:15, and 1.1's sign-off came out SIGNOFF FAIL on
``drc`` (klayout exited with -9). The run was stopped at 23:24.

The second, of commit f99c5ef, ran the same command with the machine to
itself, on a machine that had been replaced since the first. Its six layouts
rebuilt with the same five DEFs and the compact outline's equal to the
second layout's (3d5231c7...). With six sign-offs and their DRC decks side by
side, each sign-off process held 3.3 to 4.7 GB and each KLayout DRC run 3 to
4.5 GB, and free memory fell to 0.26 GB at 02:54. The kernel killed 1.1's
DRC after 3,877 s (``klayout exited with -9: no output``) and the speed
grade's sign-off process, which ended without a verdict. The run was stopped
at 03:19. Six sign-offs cannot run side by side on this machine, so ``make
signoff`` is now run four at a time (``make -j4``), as the Makefile and
README say.

The third, of commit f4fe4aa, ran ``make -j4 signoff THREADS=3`` from 03:20,
then ``make compact-handoff``. Available memory stayed above 13.8 GB. It
rebuilt the five earlier DEFs byte for byte r16's and the compact outline's
equal to the second layout's (3d5231c7...), and ``make signoff`` ended with exit status 0 after 14,196 s (3 h 57 min):

::

    SIGNOFF OPEN mollymawk (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_hold (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_respin (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mollymawk_revc: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mollymawk_120: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS mollymawk_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Revision C's and the speed grade's figures are r16's (setup at slow +1.454
and +0.190 ns, hold +0.017 ns at fast and +0.040 ns at slow, 58.814 and
70.13 mW), and the compact outline's those of its second layout. The
clone's parent folder holds no lock, so the sign-off had nothing to compare
and reported ``lock`` as not applicable in each configuration. ``make locks`` on a clone of the same commit where the
lock is found passed for all seven configurations (``PASS  lock`` in each).
1.1, revision B and the respin come out SIGNOFF OPEN on the pending rows of
the ring reset run alone, as in r16. The clock cases of revision C (``make revc-clocks``, seven parts) and of
the speed grade (three parts) passed every part. ``make compact-handoff``
then built and read back the compact outline's views in 27 s (``pass``
lines for the views of both modes), with exit status 0.


Revision C against the compact outline
--------------------------------------

Sign-off figures are from the release run's sign-off, which gave the same
figures as the second layout's whole sign-off in the working build (DEF MD5
3d5231c7... in both) and from r16 for revision C. The clock figures are from ``make
clock_targets``, the classes from ``make path-classes`` at slow on the
project's extraction (a query, not a sign-off figure), and the band's usage
from ``make compact-routing``.

.. list-table::
   :header-rows: 1

   * - figure
     - revision C
     - compact outline, second layout
   * - die; core
     - 2598.24 x 1451.52 um (3,771,397 um\ :sup:`2`); 2582.88 x 1436.40 um
     - 2320.32 x 1288.98 um (2,990,846 um\ :sup:`2`, 20.7% less); 2304.96 x
       1273.86 um
   * - utilization at the floorplan; routed
     - 52.0%; 53.7%
     - 65.7%; 67.6%
   * - wire length; vias
     - 1,863,077 um; 254,339
     - 1,746,403 um; 254,944
   * - global routing, whole die: usage Metal2 / 3 / 4 / 5; overflow
     - 16.4 / 16.6 / 13.4 / 11.0%; 0
     - 23.6 / 25.7 / 18.2 / 12.2%; 0
   * - global routing over the band: all, Metal2 / 3 / 4 / 5
     - 16.0%: 16.1 / 18.6 / 11.2 / 18.8%
     - 23.1%: 23.4 / 30.1 / 15.7 / 25.3%
   * - setup, func, slow / typical / fast
     - 1.454 / 3.514 / 3.752 ns
     - 1.108 / 3.498 / 3.753 ns
   * - setup, shift, slow / typical / fast
     - 8.523 / 9.133 / 9.459 ns
     - 8.717 / 9.225 / 9.502 ns
   * - reads of the four core SRAMs (query)
     - 1.673 to 1.842 ns
     - 1.673 to 1.833 ns
   * - read of ``u_const_ram``; of ``u_dump_ram`` (port B)
     - 2.702; 15.489 ns
     - 2.719; 16.154 ns
   * - canceller to kurtosis (query)
     - 1.305 ns
     - 1.362 ns
   * - other core logic (query)
     - 1.536 ns
     - 0.977 ns, the estimator's square (sign-off 1.108 ns)
   * - channelizer inputs; crossings (scan hop into stage 1)
     - 4.899; 3.100 ns
     - 4.938; 3.050 ns
   * - hold, slow / typical / fast
     - 0.080 / 0.057 / 0.017 ns
     - 0.060 / 0.075 / 0.028 ns
   * - hold buffers, cells and um\ :sup:`2`
     - 851, 9,991.9 (1.93%)
     - 663, 8,464.2 (1.65%)
   * - by class: ports, SRAM pins, scan, crossings, other (cells)
     - 531, 319, 1, 0, 0
     - 405, 256, 2, 0, 0
   * - by domain: core, fmt, ring (cells)
     - 420, 431, 0
     - 352, 311, 0
   * - cells at synthesis; design cells routed; cell area (sign-off)
     - 30,057; 36,397; 520,423 um\ :sup:`2`
     - 30,057; 35,985; 515,204 um\ :sup:`2`
   * - skew, core / fmt / ring: slow, typical, fast
     - 0.503 / 0.476 / 0.061, 0.314 / 0.309 / 0.053, 0.216 / 0.215 / 0.053 ns
     - 0.507 / 0.481 / 0.026, 0.327 / 0.307 / 0.016, 0.218 / 0.213 / 0.012 ns
   * - insertion, core / fmt / ring: slow, typical, fast
     - 1.720 / 1.734 / 1.430, 1.081 / 1.120 / 0.917, 0.724 / 0.778 / 0.627 ns
     - 1.679 / 1.635 / 0.986, 1.057 / 1.049 / 0.624, 0.701 / 0.729 / 0.422 ns
   * - port registers from the mean, worst (slow)
     - 0.297 ns (fmt)
     - 0.260 ns (fmt)
   * - power; clock network
     - 58.814; 4.76 mW
     - 58.503; 4.43 mW (goal 58.82 mW)
   * - static IR drop, VDD / VSS
     - 0.039% worst rail
     - 0.066% / 0.032%
   * - decap: cells, capacitance, bins of 200 um with decap
     - 36,112, 1,230 pF, 68 of 68
     - 36,192, 1,230 pF, 43 of 45
   * - DRC, LVS, antennas, router violations
     - 0, passed, 0, 0
     - 0, passed, 0, 0
   * - layout time
     - the respin's flow to GDS 132 s, then revision C's ECO and GDS 26 s
       (r16, beside four others)
     - synthesis to GDS 137 s in the release run, beside five others
       (clock trees and repair 40 s, global routing 16 s, detailed routing
       4 s, GDS 7 s); its whole sign-off 6,008 s at 3 jobs, beside three
       others; in a working build alone, floorplan to GDS 87 s and the
       whole sign-off about 35 minutes at 14 jobs

The compact outline keeps revision C's timing within its margins: setup at
slow 0.35 ns less, on the estimator's square, more hold in hand, and 188
fewer hold cells, mostly at the ports, since its trees are 0.04 to 0.44 ns
shallower at slow. The drop rose against revision C's, with fewer feed points
and denser cells, and is still far within 3%. The power is 0.31 mW below
revision C's.

CI
--

CI on a fresh clone of 7c4cfc3 with an empty HOME, beside the first part of
the stopped release run, took 14 min 6 s (846 s; the layout lane 113 s with the compact
outline's placement and its three checks, the bench lane 842 s) and passed.
Release 1.7's CI took 14 min 5 s beside r16 and 12 min 32 s on a quiet
machine, with the speed grade's placement instead. Both are within the
20-minute aim. After the release run, CI on a fresh clone of acbee79 with
an empty HOME on a quiet machine took 11 min 1 s (661 s, 15 threads). Its
seven other steps passed, and its lock step failed, since that clone's
parent folder holds no lock and the sign-off reported ``lock`` as not
applicable. ``make locks`` passed on a clone of f4fe4aa where the lock is
found. The second layout changes the clock trees only, which CI does
not build.

Not run or not checked
----------------------

- The release run's sign-offs found no lock to compare (``lock`` not
  applicable); the lock check of each configuration ran by ``make locks`` on
  a separate clone of the same commit.
- No second or third floorplan of the compact outline was made, since the
  first met 3.0 mm\ :sup:`2`; no outline below 2.99 mm\ :sup:`2` was tried
  (the plan puts the smallest at about 2.93 mm\ :sup:`2`).
- The trial at a 150 um cluster span was judged by its leaf count alone; the
  400 um one was the only one taken to a sign-off.
- The compact outline's netlists were simulated at the nominal clocks only,
  through the sign-off's runs and the long run on the routed netlist.
