r16: release 1.7, revision C at 100 MHz and its 120 MHz speed grade
===================================================================

Release 1.7 has two parts with one function and one boundary: revision C at
100 MHz, the layout of releases 1.4 to 1.6, and the speed grade, revision C's
RTL laid out anew with ``clk_core`` at 8.333 ns inside revision C's outline,
ports, pins and pin order. The testbench, model, interface document and the
patches of revisions B and C are locked for this release and did not change.
The speed grade needed no RTL change: its sources are revision C's patched
copy with the constraints at 8.333 ns (``eco/speed_grade.patch``), and its
layout is the respin's flow with its own settings (``flow/config_120.mk``).

A fresh clone of commit 1eaa498, with an empty build folder, ran ``make -j5
signoff THREADS=3``, which builds 1.1, revision B, the respin, revision C and
the speed grade from the sources to GDS at 8 layout threads, signs off each,
runs the project's checks on each database, 1.1's and the respin's placed
checks, and the clock cases of revision C (``make revc-clocks``) and of the
speed grade (``make grade-clocks``), the five side by side, and ended with
its own exit status. ``make grade-handoff`` followed in the same clone.

::

    SIGNOFF OPEN mollymawk (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_hold (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_respin (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mollymawk_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mollymawk_120: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL mollymawk_revc_clocks-core (not signed off): 2 passed (bench 17 of 17 items, gatesim 24 of 24)
    SIGNOFF PARTIAL mollymawk_revc_clocks-drift (not signed off): 2 passed (bench 17 of 17 items, gatesim 24 of 24)
    revc-clocks: all seven parts exit 0; grade-clocks: all three parts exit 0
    make signoff exit 0 in 9056 s at Thu Dec 24 18:01:46 UTC 2026
    grade-handoff exit 0 in 34 s at Thu Dec 24 18:02:20 UTC 2026

Both parts of release 1.7 are signed off: revision C again (31 checks, the
record compared with r15's row) and the speed grade for the first time (31
checks, its record compared with the row of its ``--record`` run). ``make
signoff`` ran unbroken, from 15:30:50 to 18:01:46 UTC, and gave its own exit
status 0. Release 1.1, revision B and the respin come out open as in r15, on
the ring reset run alone (its bench item, two of 24 gate simulations, and
the mutants and coverage that need every run to pass), which
``signoff/pending`` lists; ``make late-edges`` and ``make hold-late-edges``
are not part of ``make signoff`` and were not run. The project's checks passed on all
five databases (scan shift through 12 chains, the four-state simulation,
the clock targets in both modes at every corner, the hold-buffer area and
the floorplan targets), as did 1.1's and the respin's placed checks. Every
part of revision C's clock cases and of the speed grade's passed: the
twelve runs at 8.333 ns on revision C's RTL and both netlists with fmt and
ring nominal and drifting, the late-edge steps (all six) and the long runs
(largest dump exponent 7 of 63 in each).

The four earlier DEFs are byte for byte r15's (MD5 4b5320ad... for 1.1,
086d37f5... for revision B, 470a7a9b... for the respin and 2fd58a51... for
revision C). The speed grade's DEF (MD5 5465b5c0...) is the one whose
sign-off run with ``--record`` gave its row in ``runs/signoff.csv``, built
from the same sources before this run.

Layouts of the speed grade
--------------------------

The plan's section on the speed grade timed revision C's routed database at
8.333 ns (``make path-classes``): the reads of the four core two-port SRAMs
came to +0.006 to +0.175 ns, the canceller to the kurtosis stage to
-0.362 ns and the kurtosis stage's sums to -0.131 ns, all else with 2.2 ns
or more. Its fixes were the read registers at their SRAM pins (the
placement hook ``flow/capture_place.tcl``), repair to 0.2 ns of setup in
hand before routing (``SETUP_SLACK_MARGIN``), and the respin's clock
arrival and hold repair. Each layout below was judged at placement, after
the clock trees and at global routing by setup at slow, the hold buffers
after repair and the clock targets, and routed only when those looked met.
The first two layouts ran in a working build before r16, and their
databases were not kept; the third is the one that r16 rebuilt.

.. list-table::
   :header-rows: 1

   * - layout
     - what changed
     - outcome
   * - first layout, timing ECO with 0.03 ns of hold in hand
     - the hook moves every register that an SRAM output drives beside its
       pin, outside the halo, ahead of the scan chains
     - setup +0.198 ns after the tree and repair, +0.186 ns at global
       routing, +0.072 ns after the timing ECO on the router's extraction;
       760 hold cells (1.71%). The whole sign-off failed on hold, and on
       the record, which had no row for the speed grade yet:
       -0.016 ns at slow from ``pt_in_data[1]`` into pass-through stage 1,
       where the ECO had read +0.032 ns, 0.048 ns better. Setup +0.190 ns,
       power 70.08 mW, every other check passed
   * - second layout, the hook limited to ``clk_core``
     - the hook leaves the dump buffer's port-B registers on ``clk_fmt``
       where the placer puts them, to keep ``clk_fmt`` skew at revision C's
       0.476 ns (design review G4)
     - routed at -0.027 ns; the timing ECO stopped on its own check, since
       an unchanged cell moved (``u_acc_ram.g_read_a.a_rdata_q[30]``). Not
       kept
   * - first layout again, timing ECO with 0.08 ns of hold in hand
     - ``ECO_HOLD_MARGIN`` of 0.08 ns in the speed grade's settings, from
       the 0.048 ns that the sign-off read worse than the ECO, with room;
       every earlier configuration keeps 0.03 ns
     - the ECO added 282 cells and resized 22, routed 551 nets again with
       no rule, antenna or wiring fault, and left hold at +0.079 ns (fast)
       by its own timing; the sign-off reads +0.040 ns (slow). SIGNOFF PASS,
       kept as release 1.7's speed grade

The timing ECO's own table of the kept layout::

    ECO timing as routed (ns, violations)
      mode   corner setup WNS  hold WNS  setup   hold
      func   slow       0.072    -0.051      0      5
      func   fast       2.964    -0.088      0     25
    ECO timing after the change (ns, violations)
      func   slow       0.072     0.091      0      0
      func   typ        2.755     0.138      0      0
      func   fast       2.964     0.079      0      0
    ECO changes: 282 cells added, 22 resized, 0 removed, 551 nets routed again
    ECO routing: 0 rule violations, 0 antenna violations, 0 wiring faults

Three attempts were not needed: the first layout met 8.333 ns once its hold
margin was set, so no shorter period was tried and no RTL change was made.

.. image:: mollymawk_120.png
   :width: 600
   :alt: the speed grade's routed layout, the same macro rows and boundary as revision C

Revision C at 10 ns against the speed grade at 8.333 ns
-------------------------------------------------------

Sign-off figures are from r16's sign-off runs, the clock figures from
``make clock_targets`` on each database (the project's checks in r16), and
the worst path of each class from ``make path-classes`` at slow on the
project's extraction (a query, not a sign-off figure; it reads the canceller
path 0.15 ns worse than sign-off does), run on the same databases in a
working build.

.. list-table::
   :header-rows: 1

   * - figure
     - revision C, 10 ns
     - speed grade, 8.333 ns
   * - setup, func, slow / typical / fast
     - 1.454 / 3.514 / 3.752 ns
     - 0.190 / 2.730 / 2.939 ns
   * - setup, shift, slow / typical / fast
     - 8.523 / 9.133 / 9.459 ns
     - 6.814 / 7.444 / 7.781 ns
   * - read of ``u_acc_ram``, slow (query)
     - 1.673 ns
     - 0.204 ns
   * - read of ``u_sqsum_ram``
     - 1.713 ns
     - 0.229 ns
   * - read of ``u_weight_ram``
     - 1.797 ns
     - 0.230 ns
   * - read of ``u_psum_ram``
     - 1.842 ns
     - 0.227 ns
   * - read of ``u_const_ram``
     - 2.702 ns
     - 1.245 ns
   * - read of ``u_dump_ram`` (port B, ``clk_fmt``)
     - 15.489 ns
     - 16.313 ns
   * - address, data and enable into the SRAMs, worst of each
     - 7.657, 7.968, 5.955 ns
     - 6.061, 6.346, 4.189 ns
   * - canceller to kurtosis
     - 1.305 ns (sign-off 1.454)
     - 0.061 ns
   * - other core logic
     - 1.536 ns
     - 0.471 ns
   * - crossings: the scan hop ``scan_lockup_9`` into pass-through stage 1, and the worst functional one
     - 3.100, 8.502 ns (bound 10 ns)
     - 2.372, 6.804 ns (bound 8.333 ns)
   * - channelizer inputs
     - 4.899 ns
     - 3.454 ns
   * - ring, stream and pass-through ports, worst
     - 9.138 ns (pass-through output)
     - 8.674 ns (pass-through output)
   * - hold, func and shift, slow / typical / fast
     - 0.080 / 0.057 / 0.017 ns
     - 0.040 / 0.136 / 0.067 ns
   * - hold buffers, cells and um\ :sup:`2`
     - 851, 9,991.9 (1.93%)
     - 982, 10,822.9 (2.08%)
   * - by class: ports, SRAM pins, scan, crossings, other (cells / um\ :sup:`2`)
     - 531 / 6,227.0, 319 / 3,748.6, 1 / 16.3, 0, 0
     - 626 / 6,787.7, 352 / 3,997.1, 1 / 16.3, 0, 3 / 21.8
   * - by domain: core, fmt, ring (cells / um\ :sup:`2`)
     - 420 / 5,336.2, 431 / 4,655.8, 0
     - 414 / 5,044.0, 567 / 5,771.6, 1 / 7.3
   * - cells at synthesis; placed cells (sign-off)
     - 30,057; 36,595
     - 30,936; 37,492
   * - standard-cell area (sign-off)
     - 520,423 um\ :sup:`2`
     - 524,222 um\ :sup:`2`
   * - skew, core / fmt / ring, slow
     - 0.503 / 0.476 / 0.061 ns
     - 0.491 / 0.548 / 0.030 ns
   * - skew, typical
     - 0.314 / 0.309 / 0.053 ns
     - 0.308 / 0.344 / 0.019 ns
   * - skew, fast
     - 0.216 / 0.215 / 0.053 ns
     - 0.209 / 0.232 / 0.016 ns
   * - insertion delay, core / fmt / ring, slow
     - 1.720 / 1.734 / 1.430 ns
     - 1.567 / 1.827 / 1.145 ns
   * - insertion delay, typical
     - 1.081 / 1.120 / 0.917 ns
     - 1.007 / 1.170 / 0.747 ns
   * - insertion delay, fast
     - 0.724 / 0.778 / 0.627 ns
     - 0.696 / 0.806 / 0.519 ns
   * - port registers from the mean, core / fmt / ring, slow
     - 0.069 / 0.297 / 0.044 ns
     - 0.081 / 0.289 / 0.021 ns
   * - the same, typical
     - 0.044 / 0.190 / 0.036 ns
     - 0.047 / 0.181 / 0.010 ns
   * - the same, fast
     - 0.027 / 0.131 / 0.036 ns
     - 0.025 / 0.121 / 0.005 ns
   * - scan chain hops (shift, slow, capture minus launch)
     - chain 0 +0.212, chain 9 -0.415 ns, both latched
     - chain 0 +0.353, chain 9 -0.218 ns, both latched
   * - power of the workload
     - 58.814 mW at 100 MHz
     - 70.130 mW at 120 MHz (goal 70.6)
   * - clock network, sequential, combinational, macros
     - 4.76, 13.30, 7.72, 33.03 mW
     - 5.79, 15.62, 9.11, 39.62 mW
   * - static IR drop, worst rail
     - 0.039%
     - 0.048%
   * - wire length; vias
     - 1,863,077 um; 254,339
     - 1,953,479 um; 272,110
   * - DRC, LVS, antennas, router violations
     - 0, passed, 0, 0
     - 0, passed, 0, 0
   * - stage times in r16 (five builds side by side, 8 layout threads each)
     - the respin's flow to GDS 132 s, then revision C's ECO and GDS 26 s
     - sources and synthesis 16 s, floorplan 5 s, placement with scan and the hook 13 s, clock trees with repair 61 s, global routing 22 s, detailed routing 7 s, report 3 s, timing ECO 31 s, GDS 16 s: 173 s in all
   * - sign-off run in r16 (3 jobs, beside four others)
     - 6,401 s
     - 6,087 s

The shorter period takes 1.667 ns from every path of ``clk_core``. The
reads got 0.05 to 0.2 ns of it back from their registers at the pins, and
the canceller path and the kurtosis stage's sums 0.4 to 0.6 ns from the
repair margin and the new placement. The ``clk_core`` tree is 0.15 ns
shallower at slow, and the ``clk_fmt`` tree 0.09 ns deeper and 0.07 ns wider,
from the moved port-B registers of the dump buffer. The speed grade has 131
more hold cells, 95 more at the ports and 33 more at the SRAM pins, and by
domain 136 more on ``clk_fmt`` and 6 fewer on ``clk_core``, for 0.15 points
of cell area. Power rises by 11.32 mW, a factor of 1.192 for 1.2 times the
core clock, of which the clock network takes 1.03 mW.

Clock cases and hand-off
------------------------

``make grade-clocks`` ran the late-edge steps on the speed grade's RTL with
the core at 8.333 ns and fmt and ring drifting (windows swept six times,
workload, fmt reset, stopstart, core reset and ring reset: all pass), and
the long run at 8.333 ns on the RTL and on the routed netlist (both pass,
largest dump exponent 7 of 63). The sign-off's own bench of the speed grade
ran each of its twelve runs at drifting periods within 1% of 8.333 ns, and
the workload at 8.333 ns exactly, on the RTL and both netlists (bench 17 of
17 items, gate simulation 24 of 24).

``make grade-handoff`` wrote the speed grade's views into
``build/grade/handoff/`` (GDS, DEF, database, LEF, netlist, pin order,
spare list, SPEF at three corners, Liberty of both modes at three corners,
each in a session of its own, both modes' constraints and the hold-buffer
report: 19 files) and read them back::

    Spare list: 198 rows
    pass: spare list read back, 198 rows in 9 clusters, 0 in use
    LEF: 416 signal pins, supplies VDD VSS, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    pass: func hand-off views read back
    pass: shift hand-off views read back

The slow functional view gives ``clk_core`` a minimum period of 8.272 ns
(5.223 ns typical, 3.454 ns fast), with the 0.3 ns setup uncertainty in it.
At the short end of the supported range, 8.25 ns, a chip's check of that
arc reads 22 ps short; the integration notes say so. The views are the
same, byte for byte, as those that a working build wrote from the same DEF
(the slow functional Liberty, the LEF and the pin order compared).

CI before and after
-------------------

CI now runs the lock check of every configuration (``make locks``), revision
C's bench with mutants and coverage (the speed grade's RTL and bench are
revision C's), the model check, and the speed grade's flow through global
placement with its floorplan and scan targets, equivalence of its placed
netlist and its early sign-off. The respin's placed checks moved to ``make
signoff`` (``signoff-respin``). Since the layout lane ends in about 90 s, the
bench's sign-off now takes all the machine's cores.

.. list-table::
   :header-rows: 1

   * - run
     - time
   * - release 1.6's CI, fresh clone, 8 threads, the two lanes one after
       the other (r15)
     - 20 min 50 s
   * - release 1.6's CI, fresh clone of 3ea9127, 6 threads, beside r15
     - 26 min 53 s
   * - release 1.7's steps, fresh clone of ffb7bcf with an empty HOME, 15
       cores, the bench's sign-off at 7 threads, beside a sign-off run at 10
       jobs
     - 24 min 46 s (layout lane 87 s, bench lane 1,472 s); passed
   * - the same after the bench's sign-off took all cores, fresh clone of
       f8f061c with an empty HOME, 15 threads, beside r16's revision C clock
       cases (two sign-off runs at 3 jobs)
     - 14 min 5 s (layout lane 107 s, bench lane 828 s: bench and coverage
       739 s, mutants 87 s more); passed
   * - the same steps, fresh clone of 9ae6160 (this record's commit) with
       an empty HOME, 15 threads, on a quiet machine
     - 12 min 32 s (layout lane 109 s, bench lane 737 s); passed

CI is within its 20-minute aim on this machine. Almost all of it is the
bench's two builds in the sign-off's simulator and its twelve runs.

Not run or left open
--------------------

- No core period shorter than 8.333 ns was tried. The plan estimates that
  the reads close at about 8.1 ns (123 MHz) with the SRAM clocks as early
  as this layout has them.
- The speed grade's netlists ran the bench with the core drifting within 1%
  of 8.333 ns, not at 10 ns. Late edges need the synchronizer hook that only
  the RTL has, so the late-edge steps at 8.333 ns ran on the RTL alone; the
  long run ran on the RTL and the routed netlist.
- ``make revc-masks`` and revision C's hand-off were not run again: its DEF
  is r15's. ``make grade-handoff`` wrote and read back every view of the
  speed grade; the chip's own timing with them was not run.
- r15's listed weaknesses of the bench stay listed, since the bench is
  locked: outside the HOLD window and the sweep of waiting constant
  requests, the model follows only the first edge of a STOP; ring reads
  accept either value over a late window; the ring reset run's second
  outcome of a trial is the first one flipped; the flagging run cannot see
  an error of a ring edge; clock edges lie on the simulator's picosecond
  grid, with no jitter and no period that changes within a run.
- The surviving mutant is the one that the design review lists (the lost
  reset of the snapshot request's pending bit), in revision C and in the
  speed grade alike.
