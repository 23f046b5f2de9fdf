r15: release 1.6, the bench at any clock ratio and at a 120 MHz core
=====================================================================

Release 1.6 is revision C, laid out and signed off as in releases 1.4 and
1.5, with a bench that holds at any phase and ratio of the three clocks and
at a 120 MHz core clock, and with the four gaps that r14 listed closed as far
as the ports allow. The block's three clocks come from three neighbours, so
the plan now states the clocks that it supports (core at 100 MHz, or 120 MHz
for the speed grade, fmt at 40 MHz, ring at 10 MHz, any phase, 1% on each
period) and derives the rules that rest on their ratio for both core clocks.
A fresh clone of commit 3ea9127, with an empty build folder, ran ``make -j4
signoff THREADS=4``, which builds 1.1, revision B, the respin and revision C
from the sources to GDS, signs off each, runs the project's checks on each
database and, new in this release, 1.1's placed checks and revision C's
clock cases (``make revc-clocks``). The three ``late-edges`` targets and the
three long runs ran beside it from the same clone. The bench was written for
this release from the interface document and the model, without reading the
RTL. It found no fault of any design, so there is no revision D and no
review table for one.

::

    SIGNOFF OPEN mollymawk (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_hold (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_respin (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mollymawk_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL mollymawk_revc_clocks-core (not signed off): 2 passed (bench 17 of 17 items, gatesim 24 of 24)
    SIGNOFF PARTIAL mollymawk_revc_clocks-drift (not signed off): 2 passed (bench 17 of 17 items, gatesim 24 of 24)
    revc-clocks-late-edges-core, -drift: all six steps pass; revc-clocks-long-run-rtl, -synth, -routed: pass (exponent 7 of 63)

Revision C is signed off again, and the project's checks passed on all four
databases (scan shift through 12 chains, the four-state simulation, the
clock targets, the hold-buffer area and the floorplan targets), as did 1.1's
floorplan, equivalence and early checks of its placed design. The four sign-offs with their checks took about 5,640 s (05:52 to 07:26 UTC), then ``make revc-clocks`` began. Its first case ran to its end under ``make signoff``; its second case, the late-edge steps and the long runs at 8.333 ns were started by hand from the same clone beside it, to finish sooner, and ``make signoff``'s own loop was stopped before it reached them, so ``make signoff`` did not give its own exit status for revision C's clock cases.
Release 1.1, revision B and the respin come out open as in r14, on the ring
reset run alone (its bench item, two of 24 gate simulations, and the
mutants and coverage that need every run to pass). ``make late-edges`` and
``make hold-late-edges`` fail at their ring reset step and pass the other
five. ``make revc-late-edges`` passes all six. The three long runs pass
(largest dump exponent 7 of 63 in each).

Before the run, the sign-off's power check refused revision C's
configuration: the run that gives the activity for power was named
``test=workload`` there, and the run's name now carries its periods. The
workload run was also given back the nominal core clock, so that its
activity gives the power at 100 MHz (a core drifting 0.13% slower would have
lowered the figure by about as much), with fmt and ring a little faster than
nominal. The four configurations name the run by its new name, and the bench
figures in ``runs/signoff.csv`` were written again (workload window 1.082 to
2.065 ms). This moved the release commit from 11563bd to 3ea9127, and the
run was started again from the new clone.

Runs against the clocks
-----------------------

Each cell gives the outcome of the twelve sign-off runs (the late-edge
steps in the last two columns) on each configuration's RTL. "Nominal" is
10, 25 and 100 ns (the faster ring clocks of some runs at 30 and 12 ns).
"Drifting" is each sign-off run's own periods, each within 1% of nominal and
at no exact ratio of the others, which the sign-off now applies (core 10 to
10.061 ns, fmt 24.987 to 25.127 ns, ring 99.47 to 100.83 ns and about 30 and
12 ns). The workload keeps the core at 10 ns, with fmt and ring a little
faster than nominal, so that its activity gives the power at 100 MHz. The late-edge steps run at core 9.98 ns, fmt 25.013 ns and ring
100.37 ns (12.04 and 30.07 ns for the stop and start and fmt reset steps), or
with the core at 8.333 ns. The RTL cells come from the simulator that the
bench is written in, run before r15; the netlist cells from sign-off's gate
simulations in r15 (drifting) and ``make revc-clocks`` (120 MHz).

.. list-table::
   :header-rows: 1

   * - configuration
     - nominal
     - drifting
     - core 8.333 ns, fmt and ring nominal
     - core 8.333 ns, fmt and ring drifting
     - late edges, drifting
     - late edges, core 8.333 ns
   * - 1.1
     - 11 of 12, the ring reset run fails on the COMMIT fault
     - 11 of 12, the same; netlists 22 of 24, the ring reset run fails on both
     - 11 of 12, the same
     - 11 of 12, the same
     - 5 of 6, the ring reset step fails on the COMMIT fault
     - 5 of 6, the same
   * - revision B and the respin (the same RTL)
     - 11 of 12, the same
     - 11 of 12, the same; netlists 22 of 24 for each, the same
     - 11 of 12, the same
     - 11 of 12, the same
     - 5 of 6, the same
     - 5 of 6, the same
   * - revision C
     - 12 of 12
     - 12 of 12; netlists 24 of 24
     - 12 of 12; netlists 24 of 24
     - 12 of 12; netlists 24 of 24
     - 6 of 6
     - 6 of 6 (fmt and ring nominal and drifting)

The first failing line of the COMMIT fault is the same at every clock:
``ring_out_data 02, expected 00`` in the ring reset run's first held-COMMIT
trial (3,824,061.6 ns at the run's drifting clocks, 3,834,406.5 ns in the
sign-off's simulator), BUSY.commit still set where the interface document
has the follow-up commit applied. The long run passes at 8.333 ns on
revision C's RTL and on its synthesized and routed netlists.

Failures found on the way
-------------------------

Before this work, revision C's bench passed 4 of its 12 sign-off runs with
the core at 8.333 ns, and 10 of 12 with fmt at 25.013 ns and ring at 100.37
ns. Every failure was the bench's. None was the model's or the RTL's.

.. list-table::
   :header-rows: 1

   * - run and clocks
     - first line
     - cause
   * - ring resets, flags, framing, stopstart, commit, hold, windows; core
       8.333 ns
     - ``ring_out_data 00, expected 04 (mask ff)`` at 5,460,237.1 ns (ring
       resets), and the same kind of read in the others
     - the clock generators toggled every half period, which the simulator
       rounds to 1 ps: 4.1665 ns became 4.167 ns, so the core ran at 8.334 ns
       while the model planned 8.333 ns, and by 1.96 ms the model's edge
       numbers were 28 core edges off
   * - backpressure and fmt resets; core 8.333 ns, and fmt 25.013 ns
     - ``fmt reset trial 0: word 0 at fmt edge 56139, F1 + 6 is 56132``
     - the same rounding (25.013 ns ran at 25.014 ns)
   * - windows; fmt 25.013 ns, ring 100.37 ns
     - ``buffer released at core edge 214921, planned 214912``
     - the same rounding
   * - commit and core resets; core 8.333 ns
     - ``stimulus hazard ... core reset shorter than four ring periods``
     - the bench held a core reset for a fixed 41 core cycles, 342 ns at
       8.333 ns; it now holds one cycle more than four ring periods
   * - stopstart; core 8.333 ns
     - ``idle check: bin at slot 139113 does not drain across the STOP at
       edge 139114``
     - the gap from STOP to SNAPSHOT was a fixed 180 ns of ring time; it is
       now the smallest that puts the capture 13 core edges after the run
       change
   * - stopstart; core 8.333 ns, ring 15 ns
     - ``no ring slot puts the SNAPSHOT's capture -1 edges after the rise``
     - two ring frames are at least three ring periods apart, longer than
       five core periods at 120 MHz, so the capture one edge before the run
       change cannot be placed; the run takes a ring of about 12 ns
   * - late windows; core 8.333 ns
     - ``window reset_snapshot never ended on the synchronizer's second
       edge``
     - core resets at E + 9 to E + 11 lay around the ring's sample of the
       acknowledge only at the nominal clocks; they now follow that sample
   * - late ring resets; core 10.03, ring 99.2, fmt 25.22 ns
     - ``ring_out_data a7, expected 6b`` at 4,641,108.9 ns
     - the sweep of waiting constant requests did not follow a STOP taken
       one edge late, which can pass one more bin and so delay the constant
       access after the drain

The fix of the first three is the bench's: each rising edge is placed at the
time that the model's clocks object plans for it, on the picosecond grid, so
no error accumulates. The model plans the end of a frame from the exact fmt
edge, and the ring resets after a commit, the HOLD window at a STOP and the
SNAPSHOT reset window are placed by core edges.

The document's new edges and rules
----------------------------------

The interface document already gave most outcomes as edges of the receiving
domain. These were tied to the nominal ratio, or left an edge open, and are
now stated so that they hold over the plan's whole range of clocks. Revision
B's and C's copies change through their patches.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - now
   * - F1, the first fmt edge that samples an offer
     - defined twice, as the first ``clk_fmt`` edge after the offer and as
       the third edge at which ``rst_fmt_n`` is sampled high
     - the later of the two
   * - end of a frame
     - the buffer is free from the second ``clk_core`` edge after F + 1
     - core's synchronizer takes the acknowledge's fall at the first core
       edge after F + 1 (the second in a real part), and the buffer is free
       and STATUS buffer busy reads 0 from the edge after
   * - dump falling due as an fmt reset frees the buffer
     - not stated
     - bin 0 of the last spectrum sampled at X + 1 or later writes its dump
       (X + 2 in a real part), at X or earlier it is dropped and counted
   * - SNAPSHOT after a STOP
     - taken at least 25 core cycles after the STOP at the nominal clocks
     - taken after the drain when a ring period spans at least nine core
       periods: core samples the two requests at least 27 edges apart
   * - BUSY fall after an acknowledge
     - about five ring cycles at the nominal clocks
     - Rb is Ra + 3 when a ring period is longer than three core periods, so
       four to five ring periods
   * - core reset length (integration notes' usage rule)
     - four ring periods (400 ns)
     - four ring periods at either core clock, 404 ns at the slowest ring

The plan gains a section on supported clocks, with the 1% tolerance and its
reason (neighbours' references and a possible spread-spectrum modulation),
and a table of the rules that rest on a ratio at both core clocks: the core
reset length, the crossing bound of one core period (10 ns, 8.333 ns in the
speed grade), the core reset's action and the power-up overlap of the core
and fmt resets, the spectrum period and the shortest interval between dumps
against a frame's readout.

The gaps of r14
---------------

- A dump falling due at the edge at which an fmt reset frees the buffer:
  three of the fmt reset run's five trials place bin 0 of a last spectrum at
  X, X + 1 and X + 2 of the reset that cuts a frame. X is dropped and
  counted, X + 1 and X + 2 are written, as the document now gives.
- A core reset against a constant request that waits while running: the
  core reset run cuts a CONST_WRITE and CONST_READ pair at E - 1, E + 1,
  E + 5, E + 6, E + 40 and in the drain after a STOP written behind it. The
  design carries each out after the reset, as the document gives.
- Ring reset trials that tell the two outcomes apart: a START or STOP trial
  now takes a SNAPSHOT alone as the first access, so STATUS running shows
  the outcome in both directions. A COMMIT while stopped records its outcome
  in the weights of one bin, which revision B's weight hold keeps until a
  dump shows it (60 of 60 records told apart, 58 of 58 with late edges).
  Release 1.1 has no weight hold, so its bench runs the COMMIT trials
  without records. For a SNAPSHOT and a CONST_READ the two outcomes are the
  same at every port by the interface document: a request carried out after
  a ring reset is never acknowledged, so the ring keeps its reset values, and
  the next request of the same kind takes its own copy or word. What the
  bench can see there, a follow-up that returns the trial's stale copy or
  word, it checks. This part of the gap cannot be closed at the ports.
- Core taking a held request one edge late after a core reset: with late
  edges on, the core reset run forces that edge for the trial "START held
  across a reset, bin 0 at E + 7", where the two edges give different dumps,
  and fails under ``+late_required`` if no trial ends on the late branch.
  With seeds 1 to 3, that forced trial is the only one that took the late
  edge, which confirms that no seed had reached it before.

Bad inputs
----------

Each changed or new check was seen to fail once, in a scratch copy that was
not kept. Core at 8.333 ns unless noted.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - first failing line
   * - clock edges at the plan
     - the old half-period generator
     - ``ring_out_data 00, expected 08`` at 1,958,506.1 ns (flags)
   * - model's ring edge conversion
     - ``ring_after`` one edge late
     - ``ring_out_data 00, expected 04 (mask fe)`` (ring resets)
   * - model's core edge conversion
     - ``core_after`` one edge late
     - ``ring_out_data 01, expected 00`` (windows)
   * - core reset length
     - two cycles shorter
     - ``stimulus hazard ... core reset shorter than four ring periods``
   * - SNAPSHOT reset window
     - the ring's sample of the acknowledge one core edge late in the model
     - ``ring_out_data 00, expected 08`` in ``reset_snapshot`` at offset 12
   * - stop and start drain
     - drain of 19 edges for 18
     - ``idle check: model drains at edge 135088, planned 135087``
   * - idle rise after a STOP
     - expected one edge late
     - ``STATUS idle 1 at edge 135445, expected to rise at edge 135445``
   * - idle at a STOP, drain one edge longer
     - allowed outcome moved by one
     - ``STATUS idle 1 running 0 at edge 207878, expected idle 0 running 0``
   * - ring resets after a commit
     - model carries out the commit with the cleared registers
     - ``dump word 0: 004a477f ..., expected 00379db6``
   * - HOLD window at a STOP
     - model takes the STOP one edge late (no late edges)
     - ``dump word 600: 00369d11 ..., expected 003695d3``
   * - waiting constant request at a ring reset
     - model drops it at X = E + 4 (10.03/99.2 ns)
     - ``ring_out_data 97, expected a7``
   * - end of a frame
     - model given edge F for F + 1 (drifting)
     - ``buffer released at core edge 214466, planned 214468``
   * - fmt reset placement
     - window target 30 fmt edges early
     - ``fmt slot 113498 has passed``
   * - STATUS buffer busy at the end of a frame
     - expected 1 only before the free edge
     - ``STATUS buffer busy 0 with the copy after free_edge + 1, expected 1``
   * - model's buffer-busy fall
     - one edge earlier (no late edges)
     - ``STATUS register 0 read 05, which no whole snapshot holds``
   * - word 0 in every run
     - expected at F1 + 5
     - ``word 0 at fmt edge 56480, F1 + 6 is 56480`` (workload)
   * - word 0 against every open outcome
     - only the first outcome taken
     - ``word 0 at fmt edge 129349, F1 + 6 is 129349`` (windows)
   * - frames timed in the fmt reset run
     - seven expected
     - ``word 0 timed in 6 frames, expected 6``
   * - dump due at the free edge, drop count
     - model frees the buffer one edge late
     - ``fmt reset trial 1: last spectrum's bin 0 at X + 1: DUMPS_DROPPED 0, expected 0``
   * - dump due at the free edge, placement
     - bin 0 one edge late
     - ``fmt reset trial 2: last spectrum's bin 0 at X: DUMPS_DROPPED 0, expected 1``
   * - planned drops at the end of the run
     - drop not counted
     - ``fmt reset trial 3: ... at X + 2: DUMPS_DROPPED 1, expected 0``
   * - constant request waiting while running, core reset
     - model drops it at the reset
     - ``core reset trial 130: constant word 404 reads 107c9cfed47e2412, but the model has c027001c41a4004e``
   * - the same, drain guard
     - reset 12 edges after the STOP's run change
     - ``core reset trial 131: STOP acknowledged at core edge 207412 is sampled by the ring before the reset at 207424``
   * - START and STOP outcome, both directions
     - model drops at E + 4; model carries out at E + 3
     - ``ring reset trial 13: STATUS 01 after the reset: the START was carried out, but should have been dropped``; ``ring reset trial 12: STATUS 02 ...: the START was dropped, but should have been carried out``
   * - COMMIT record, both directions
     - COMMIT dropped at E + 4; carried out at E + 3
     - ``dump word 108: 00e7e590 last 0, expected 00aecc20``; ``dump word 110: 00b22190 last 0, expected 06e0a950``
   * - forced late edge after a core reset
     - force switch not set
     - ``no core reset trial ended on core's late edge for a request held across the reset``
   * - clock case targets
     - ``+watchdog_us=1`` on one run (sign-off case), ``+long_dumps=0`` (long
       runs), ``+watchdog_us=1`` on one late step
     - each part named as failed on the target's last line
   * - CI steps
     - a wrong separator vector; an unknown key in revision C's sign-off
       configuration
     - ``ci: 2 of 7 steps failed``

Two bad inputs show what the old bench missed: with a model that carries out
a START at E + 3, or a COMMIT at E + 3, the old ring reset run passed.

Bench time, mutants and coverage
--------------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - bench, r14 (another machine, four sign-offs side by side)
     - bench, r15 (four sign-offs side by side)
     - mutants and coverage, r14
     - mutants and coverage, r15
   * - 1.1
     - 35.6 s
     - 24.7 s
     - not run (the ring reset run fails)
     - not run, for the same reason
   * - revision B
     - 36.5 s
     - 28.2 s
     - not run
     - not run
   * - the respin
     - 37.7 s
     - 29.7 s
     - not run
     - not run
   * - revision C
     - 43.3 s
     - 26.6 s
     - 29 of 30, 20 of 20; lines 726 of 726, branches 307 of 307
     - 29 of 30, 20 of 20 (1 proved equivalent); lines 726 of 726,
       branches 307 of 307

The figures are the sign-off's ``rtl_simulation_s``. This machine is faster
than r14's: r14's bench of revision C measured 24.3 s here (a bench-only
sign-off run before this work, with other simulations on the machine), and
the new bench 28.7 s in the same kind of run and 26.6 s in r15. The new
bench's own work grew by about 5% to 15% (the drifting clocks run a little
slower, and the gaps' trials add about 0.5 ms of simulated time), so on
r14's machine it would take about 45 to 50 s. Revision C's sign-off bench is
within the 40 s guide on this machine, but not through a faster bench. The
longest runs stay the commit run with the core resets and the windows run.
The surviving mutant is the one of r13 and r14, the lost reset of the
snapshot request's pending bit.

CI
--

CI now runs what the requirements name for revision C: its lock, design,
bench, mutants and coverage, the model check, and the respin's flow through
placement with the floorplan and scan targets, equivalence of the placed
netlist and the early sign-off, the bench lane beside the layout lane.
1.1's and revision B's checks moved to ``make signoff`` (their whole
sign-off runs hold their benches, and ``signoff-base`` runs ``make
placed-checks``).

.. list-table::
   :header-rows: 1

   * - run
     - time
   * - r14, the local CI of release 1.5
     - 51 min
   * - fresh clone of the CI change, 8 threads, the two lanes one after the
       other, other simulations on the machine
     - 20 min 50 s (layout lane 82 s, model 5 s, revision C's sign-off
       checks 1,158 s)
   * - fresh clone of 3ea9127 with an empty HOME, 6 threads, beside this
       run
     - 26 min 53 s (layout lane 80 s, model 8 s, revision C's sign-off
       checks 1,522 s); passed

Almost all of the time is revision C's sign-off checks, two builds of the
bench in the sign-off's simulator and the mutants' runs. The default of 15
threads, with the lanes side by side, was not measured on a quiet machine.
CI is near its 20-minute aim but not shown within it.

Revision C's figures
--------------------

Revision C's layout is rebuilt unchanged: setup +1.454 ns (func, slow),
hold +0.017 ns (fast, both modes), hold buffers 1.93%, 27 nets routed again,
0 cells added, removed, moved or resized, DRC and LVS passed. The power over
the new workload window is 58.814 mW (the respin 58.814 mW), within its goal
of 58.82 mW. The four DEFs are byte for byte those of r14 (MD5 4b5320ad...
for 1.1, 086d37f5... for revision B, 470a7a9b... for the respin and
2fd58a51... for revision C). The picture is unchanged
(``runs/mollymawk_respin.png`` and ``runs/mollymawk_revc_eco.png``).

Not run or left open
--------------------

- The hand-offs and ``make revc-masks`` were not run again: the DEFs are
  r14's, whose hand-offs and changed layers r14 gives.
- Late edges need the synchronizer hook that only the RTL has, so the
  late-edge steps at 8.333 ns ran on the RTL alone.
- In the ring reset run the outcomes of a SNAPSHOT and a CONST_READ trial
  cannot be told apart at the ports; 1.1's bench runs the COMMIT trials
  without records, having no weight hold.
- Weaknesses found on the way and left: outside the HOLD window and the
  sweep of waiting constant requests, the model follows only the first
  edge of a STOP; ring reads accept either value over a late window; the
  ring reset run's second outcome of a trial is the first one flipped; the
  flagging run cannot see an error of a ring edge.
- The bench places each edge on the simulator's picosecond grid at the
  planned time; jitter and a period that changes within a run are not
  simulated.
