r18: revision D, a request beside a withdrawn one, laid out in three parts
==========================================================================

Release 1.8's three parts (revision C at 100 MHz, its 120 MHz speed grade
and the compact outline) carry revision C's RTL, in which a ring request that
core has seen can still be lost. The commit's and the constants' responders
held one request. A new request of the same kind that came while a withdrawn
one was still held (a constant request waiting for a STOP, or a commit being
put in use or applied while stopped) was neither taken nor checked, so its
values stayed only in the ring's registers, and a second ring reset cleared
them although core had sampled the request at E. Revision C's replacement of
a waiting commit had the same fault from the other side: the new commit was
written over the withdrawn one at E + 2, before its check, so a second ring
reset in the check lost both. Nothing showed the loss.

Revision D gives both responders a second slot (the plan's section on
revision D). This record covers the bench that shows the fault, the two
reviews, the layouts of the three parts, the power that they cost and its
fix, two faults of the flow found on the way, and the sign-off.

Bench
-----

The new run ``test=held_requests`` (38 trials) was written from the
interface document: constant writes behind a withdrawn one with the second
ring reset at X = E + 3 to E + 300, a commit sampled while the withdrawn one
is being put in use (bin 0 at b - E from -9 to +1, X = E + 4 to E + 8), a
commit while the withdrawn one is applied while stopped, the edges of two
and three held constant requests after a STOP, the third request's ring
reset at X = I + 6 to I + 11, and a commit that moves up after a framing
error restarts the long integration (bin 0 at k + 13 to k + 16). The commit
run's replacement windows and the model were brought to revision D's rule
(the new commit gives way at E + 5, not E + 2). The bench takes at most 12
runs, so the held requests run shares the constants run's line.

On revision C's RTL the held requests run fails every trial in which the new
request must be carried out:

::

    held request trial 0: word 21 reads be33ff0c40190066 after the STOP, expected
      2a8f6bda321bc64d as the second CONST_WRITE is carried out (X = E + 4), the word before both writes
    held request trial 3: word 27 reads be75ff0c401900a7 after the STOP, expected
      797caef5a3435a44 as the second CONST_WRITE is carried out (X = E + 300), the word before both writes
    held requests: 38 trials, 139 checks, new request carried out in 31 and dropped in 7
    BENCH FAIL

  82 error lines in all; the commit run fails on revision C at bin 0 E + 2 to E + 5 of its
  replacement windows (39 error lines).

On revision D's RTL every one of the twelve sign-off lines passes. Run alone,
the held requests run takes about 5 s.

Reviews
-------

The ninth review (``doc/design_review.rst``) found one fault in the draft
RTL, which the bench had found too: the second slot moved up at the edge at
which a commit applied while stopped was done, but the datapath loads that
commit's mu and bounds one edge later, so one long integration ran with M of
the earlier commit and mu and bounds of the new one (held requests trial
12: 1,022 dump words differ from the model). The slot now moves up one edge
later. The other four faults were gaps and errors of the document and the
plan. A second reader reviewed the clock gates below and found the spare
flip-flop fault J6.

Layouts and power
-----------------

Each part was laid out with the settings it had in release 1.8, on revision
D's sources: the respin's settings at 100 MHz in revision C's boundary,
``flow/config_120.mk`` for the speed grade and ``flow/config_compact.mk``
for the compact outline. Layout takes three to four minutes a part at the
fixed eight threads. The RTL changed three times after the first layouts
(the draft's move-up, the clock gates, and the spare setting), and each part
was laid out again each time. The figures below are those of the layouts
that were signed off, unless a row says otherwise.

The first layouts with the second slot but without the clock gates met
timing and failed only the power goals (``signoff run --only
slack,power,goals`` on each):

::

    revision D, 100 MHz:  fail power_mw: 59.263 (at most 58.82)
    speed grade, 120 MHz: fail power_mw: 70.808 (at most 70.6)
    compact outline:      fail power_mw: 59.231 (at most 58.82)

The power report by instance put 1.15 mW of revision D's 59.26 mW in the
sequencer's ``*_cdc_q`` registers and their load multiplexers, 0.57 mW of it
in the new ``*_queued_cdc_q`` slot: 266 registers that take every core edge
and change only at a capture. Gating their clocks, with one gate for the
commit's values and one for the constants', each enabled by a capture into
either slot or a move-up, gave 58.383 mW and 69.258 mW on the next layouts
(the same runs), with every bench run passing on the gated RTL.

A second reader then found that the spare stage had put the sequencer's
second spare flip-flop on the constants' gated clock (review J6), and
``SPARE_CLOCK_GATES_SKIPPED`` keeps both on ``clk_core``. The respin's
layout, rebuilt with that setting as the start of revision D's frozen
table, has the same DEF as in releases 1.3 to 1.8 (MD5 470a7a9b...).

Flow faults
-----------

The timing ECO copied the database unchanged when nothing failed at zero,
and only otherwise repaired hold with ``ECO_HOLD_MARGIN``. A path met by
less than the margin therefore stayed there, while the margin exists
because sign-off reads hold up to 0.069 ns worse than the ECO on the speed
grade. The ECO now stays clear only with hold at least the margin in every
mode and corner. On revision D's layouts the ECO repaired in every part,
since each had hold misses as routed (for example revision D at 100 MHz:
-0.060 ns at slow before, +0.093 ns after, 76 cells added).

One layout of the speed grade then stopped in the ECO on its own check:

::

    Error: eco.tcl, 209 ECO: 4 unchanged cells moved, among them u_acc_ram.u_macro_42
    u_acc_ram.u_macro_1187 u_acc_ram.u_macro_1221 {u_acc_ram.g_read_a.a_rdata_q\[31\]$_DFF_P_}

The three tie cells and the flip-flop beside ``u_acc_ram`` were placed and
unlocked before the repair, and the legalizer had moved only the new and
resized cells (3,298 um\ :sup:`2` movable), so the hold repair itself had
shifted them while it inserted 245 buffers. The ECO now puts such cells back
on their own sites before it legalizes the new ones and routes their nets
again. The next run of the same database put 4 cells back and passed; the
later layouts put back 0 or 1.

The functional constraints said that each reset pin feeds only the
synchronizer of its own domain, and each configuration's reset crossing
reason said the same. ``rst_fmt_n`` also feeds ``u_sequencer.u_rst_fmt_seen``,
a reset synchronizer on ``clk_core`` that clears the dump offer together with
the core reset. The constraint was right; its comment and every
configuration's reason now name that path.

Sign-off
--------

Each part was signed off whole in the working build, with ``--record``, three
side by side at 5 jobs (about 100 minutes each):

::

    SIGNOFF PASS mollymawk_revd: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mollymawk_120: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mollymawk_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The project's
own checks passed on each database (``revd-checks``, ``grade-checks``,
``compact-checks``), and so did the placed checks of each part, ``make
revd-clocks``, ``make grade-clocks`` and the compact outline's long run on
its routed netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - revision C (r16)
     - revision D, 100 MHz
     - speed grade, release 1.8 (r16)
     - speed grade, revision D
     - compact, release 1.8 (r17)
     - compact, revision D
   * - cells at synthesis
     - 30,057
     - 30,573
     - 30,936
     - 31,702
     - 30,057
     - 30,573
   * - setup, func, slow (ns)
     - +1.454
     - +1.610
     - +0.190
     - +0.175
     - +1.108
     - +1.659
   * - hold, worst corner (ns)
     - +0.017 (fast)
     - +0.027 (slow)
     - +0.040 (slow)
     - +0.047 (slow)
     - +0.028 (fast)
     - +0.029 (fast)
   * - hold buffers
     - 1.93%, 851
     - 1.75%, 795
     - 2.08%, 982
     - 2.08%, 1,032
     - 1.65%, 663
     - 1.70%, 714
   * - skew, clk_core, slow (ns)
     - 0.503
     - 0.543
     - 0.491
     - 0.559
     - 0.507
     - 0.558
   * - power (mW); clock network
     - 58.814; 4.76
     - 57.931; 4.39
     - 70.13; 5.79
     - 69.237; 5.52
     - 58.503; 4.43
     - 57.946; 4.29
   * - static drop, worst rail
     - 0.039%
     - 0.035%
     - 0.048%
     - 0.042%
     - 0.066%
     - 0.035%
   * - wire length (um)
     - 1,863,077
     - 1,903,506
     - 1,953,479
     - 1,976,421
     - 1,746,403
     - 1,775,812
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The power fell below revision C's in every part, as the gates also stop the
clock of the 133 first-slot registers that revision C clocked every edge.
Setup and hold moved within their margins. The bench's runs took 41 s on
revision D against the sign-off's guide of 40 s, which it notes.

The release run, a clean clone of commit 5f1ea04 under a folder where the
lock is found, ran ``make -j3 signoff THREADS=4`` and then the three
hand-offs. It rebuilt the DEFs of the working build byte for byte (revision D
773c1e1e..., speed grade 7c5545dc..., compact 1fcd254e..., and the respin's
470a7a9b...), and ``make signoff`` ended with exit status 0 after 8,189 s,
partly beside CI:

::

    SIGNOFF PASS mollymawk_revd: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mollymawk_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mollymawk_120: 31 passed; not applicable: rebuilt, levels, faults

``make revd-handoff``, ``make grade-handoff`` and ``make compact-handoff``
then built and read back every view in 33, 25 and 27 s, each with exit
status 0. Release 1.9 is signed off.

CI
--

CI on a fresh clone of 5f1ea04 with an empty HOME, with ``CI_THREADS=4``
beside the release run, took 3,506 s and passed every step: the sources,
the lock check of the eight configurations, the model check, revision D's
bench, mutants and coverage (3,402 s of it, at 4 threads on a loaded
machine), and the compact outline's placement with its floorplan targets,
equivalence and early sign-off. It was not timed on a quiet machine, where
release 1.8's took 661 s.

Not run or not checked
----------------------

- The earlier releases' configurations (1.1, revision B, the respin,
  revision C and its clock cases) were not run at this commit; they are run
  at commit f4fe4aa. Only the respin's layout was rebuilt, as the start of
  revision D's frozen table, with its DEF unchanged.
- ``make path-classes`` and the ECO spread (``make *-eco-spread``) were not
  run on revision D's layouts; the speed grade's ECO hold margin of 0.08 ns
  rests on release 1.7's spread.
- Revision C's clock cases at 120 MHz (``make revc-clocks``) have no
  counterpart for revision D at 100 MHz; the speed grade runs revision D's
  RTL at 8.333 ns instead.
- The held requests run places the acknowledges of held constant accesses
  to about one ring period (an error of four core edges was caught, one of
  one edge was not), and the third constant request's ring reset sweep reads
  only the words.
- The bench's case of a COMMIT meeting a commit applied while stopped runs
  only at a ring clock of about 30 ns, since the supported clocks cannot
  reach it.
