r10: release 1.2, revision B's weight hold, sign-off from a clean checkout
=========================================================================

Release 1.2 is revision B: release 1.1's layout with a weight hold in the
canceller (``MU`` bit 7), wired from 20 spare cells in the metal and via
layers alone (see the plan's ECO section and run r09 for the trials). A
fresh clone of commit ac0566f, with an empty build folder, ran ``make
signoff`` at 8 threads, which builds 1.1 from the sources to GDS, signs it
off, runs the project's checks on it, then builds revision B from the
patched sources and the ECO on 1.1's database, signs that off and runs the
same checks on the revised database. ``make handoff``, ``make
hold-handoff``, ``make picture``, ``make hold-picture`` and ``make
hold-masks`` followed. 1.1's DEF equals r08's, and revision B's DEF equals
that of the trial whose whole sign-off is in r09.

::

    SIGNOFF PASS mollymawk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hold ECO: 20 spare cells used, 62 nets routed again, 24 of them from the start
    hold ECO routing: 0 rule violations, 0 antenna violations, 0 wiring faults
    PASS  frozen       8 of 8 items passed, 351 s
    PASS  equiv        6 of 6 items passed, 394 s
    PASS  drc          3 of 3 items passed, 3080 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mollymawk_hold: 31 passed; not applicable: rebuilt, levels, faults
    SCAN SHIFT PASS: 12 chains, 841 cycles at 40 ns
    XCHECK PASS: 44 control signals known from reset on, 358.0 us simulated
    pass: chain lengths 272 to 275, within 10%
    pass: 20 spares listed in use
    check_floorplan: all targets met on build/hold/final/mollymawk.odb
    pass: spare list read back, 198 rows in 9 clusters, 20 in use

Before and after
----------------

1.1 is run r08 (the same layout as this run's 1.1), and revision B this
run's. Setup and hold are the sign-off's, hold buffers and clocks from the
project's checks.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r08)
     - revision B (r10)
   * - setup, func, slow / typical / fast
     - 1.507 / 3.554 / 3.788 ns
     - 1.507 / 3.554 / 3.788 ns
   * - setup, shift, slow / typical / fast
     - 8.651 / 9.193 / 9.496 ns
     - 8.650 / 9.193 / 9.496 ns
   * - hold, func and shift, slow / typical / fast
     - 0.105 / 0.076 / 0.055 ns
     - 0.106 / 0.077 / 0.055 ns
   * - hold buffers (ports, SRAM pins, scan, crossings, other)
     - 1,573 cells, 4.22%: 1,193, 358, 18, 0, 4
     - the same cells, 4.22%
   * - hold buffers by domain (core, fmt, ring)
     - 541, 1,028, 4
     - the same
   * - cells added, removed, moved, resized
     - (start)
     - 0, 0, 0, 0
   * - nets routed again
     - (start)
     - 65: 62 whose pins changed (20 new) and 3 neighbours that the router
       moved; the allowance was 70
   * - layers changed
     - (start)
     - Metal2 to Metal5 and Via1 to Via4; every base layer, Metal1, TopVia1
       and TopMetal1 the same (8 of 33 GDS layers differ)
   * - spare cells in use
     - 0 of 144
     - 20: ring node 4, sequencer 10, canceller 6; 124 left
   * - write enable of the weight memory, hold at fast
     - 0.294 ns, from ``valid_4_q``
     - 0.221 ns, from the stage-4 HOLD flip-flop (timing query on the
       sign-off's extraction, not a sign-off figure)
   * - clk_core skew and insertion delay, slow
     - 0.511, 1.649 ns
     - 0.511, 1.649 ns
   * - scan chains
     - 272 to 273
     - 272 to 275 (chains 0, 4 and 5 longer by 1, 2 and 2)
   * - DRC, LVS, antennas
     - 0, passed, 0
     - 0, passed, 0
   * - power of the workload
     - 59.12 mW
     - 59.12 mW
   * - static drop, VDD / VSS
     - 0.042% / 0.030%
     - 0.042% / 0.030%
   * - cells at synthesis
     - 29,857
     - 29,962 (of the revised RTL)

The core skew at the slow corner is 0.511 ns in both, against the limit of
0.6 ns. The ECO leaves every clock buffer and every sink as they are, and
the arrivals of the 2,466 core sinks come out the same. The rise from r06's
0.497 ns came with release 1.1, whose decap and spare cells moved the tree
and its sinks. The latest sink is still a register of the kurtosis stage and
the earliest the accumulator SRAM's clock pin.

The HOLD runs
-------------

The revised bench has twelve runs. ``test=hold`` checks the ``MU``
read-back, trains the weights with HOLD 0, commits HOLD 1 while running
(every dump word from the next long integration on equals the model, which
writes no weight), stops and starts with HOLD in use (the first spectrum
reads the stored weights), commits HOLD 0 again (adaptation resumes from the
held weights), resets the core alone with HOLD in use, and commits across a
cut in the first sub-integration, for M and for HOLD. ``test=windows`` has
the HOLD windows: a commit against the first bin of a long integration, a
START (also in the same byte), a STOP, a ring reset and a core reset. The
runs pass on the RTL and on both netlists (``bench`` and ``gatesim``), and
mutants and coverage run on the revised design. ``test=passthrough,ring``
holds both of 1.1's runs of those names.

Failed or not checked
---------------------

``make hold-late-edges`` (the windows run six times with every synchronizer
one edge late at random, then the workload) fails on this commit's sources.
In the hold ring-reset window a reset just before edge E + 3 carried the
commit out in four of six rounds, because the synchronizer took the
withdrawn request one edge late, an outcome that the interface row allows
but this commit's bench did not follow. Commit 2dc1f76 (bench only) follows
it, and the sweep then passes. Its earlier run on the trial sources found a
second bench fault, a COMMIT in the START's byte that waits for the first
bin 0, which this commit already has fixed.

``make hold-masks`` gave::

    layer         before um2      after um2        xor um2
    10/0            694933.5       694972.4         86.726
    19/0             67956.5        67957.0          1.877
    29/0             42050.1        42052.3          5.812
    30/0            800496.5       800652.2        229.257
    49/0             29600.2        29601.9          2.310
    50/0            786796.4       787355.8        648.779
    66/0              9140.4         9141.0          0.722
    67/0            288896.1       289208.2        366.784
    mask_diff: 8 of 33 layers differ

These are Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4 and Metal5 in the
kit's layer numbers. Metal5 is not held, for the reasons in r09. Metal1 is unchanged in the GDS,
but the frozen table cannot list it: the fix's Via1 cuts stand on the cells'
Metal1 pins, and a trial with Metal1 in the table failed on 33 such vias.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - 1.1: synthesis to GDS
     - 2.2 min
   * - 1.1: sign-off (DRC 42 of it)
     - 42.5 min
   * - 1.1: project's checks
     - 0.3 min
   * - revision B: patch, synthesis, ECO and GDS
     - 0.4 min
   * - revision B: sign-off
     - 51.3 min (DRC 51 of it)
   * - revision B: project's checks
     - 0.5 min
   * - hand-off of 1.1 and of revision B
     - 48 s and 53 s
   * - layer comparison (``make hold-masks``)
     - 10.4 min
