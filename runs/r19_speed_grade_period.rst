r19: the speed grade's minimum period, and release 1.10's release run
=====================================================================

Release 1.9's speed grade gave ``clk_core`` a minimum period of 8.297 ns in
its slow functional view, against 8.272 ns in releases 1.7 and 1.8. The
speed grade runs the core at 8.333 ns within 1%, so a chip's check of that
arc at 8.25 ns read 47 ps short, and the block's own paths kept only
0.253 ns of the 0.3 ns setup uncertainty there. This record covers the
cause, the change to the timing ECO, the speed grade's new ECO result and
its sign-off, and release 1.10's release run.

Cause
-----

Release 1.9's layout of the speed grade was rebuilt from its sources for
this run, and its timing ECO was run again on it with the release's
settings (a flow variant of its own, ``ECO_SETUP_MARGIN=0``). The routed
database read the same timing as in r18, and the ECO gave the same changes:

::

    ECO timing as routed (ns, violations)
      mode   corner setup WNS  hold WNS  setup   hold   slew    cap fanout
      func   slow      -0.029    -0.009      1      2      0      0      0
    ECO timing after the change (ns, violations)
      func   slow       0.036     0.095      0      0      0      0      0
    ECO changes: 336 cells added, 29 resized, 0 removed, 663 nets routed again

The views of that database, written by the hand-off's rules, gave 8.29712 ns
(functional) and 8.29736 ns (shift) at slow, 5.205 ns typical and 3.440 ns
fast, as release 1.9's hand-off did. The slow figure is the period less the
worst setup slack of ``clk_core``, 8.333 - 0.036 ns. The ECO repairs setup
only to zero, and the worst path, from ``u_canceller.z_re_3_q[4]`` to
``u_kurtosis.power_1_q[27]``, was left at +0.036 ns. The views take the
project's extraction, as the ECO does, with the platform's via resistance.
The sign-off takes the technology LEF's, which reads that path about
0.14 ns better (+0.175 ns in r18), so no sign-off check showed the loss.
Release 1.7's layout had kept +0.061 ns on the same class after its ECO.

Fix
---

The ECO got a setup margin beside its hold margin, ``ECO_SETUP_MARGIN``. It
is 0 in ``flow/config.mk`` and 0.12 ns in ``flow/config_120.mk``. The ECO
now leaves a database unchanged only when setup keeps the margin too, and
repairs setup to it. A minimum period under 8.25 ns needs 0.083 ns, and
0.12 ns leaves 37 ps of room. Revision D at 100 MHz and the compact outline keep a margin of 0,
so their ECOs take the same steps as before. Both were laid out again with
the changed script and gave their release 1.9 DEFs byte for byte (773c1e1e...
and 1fcd254e...).

On the speed grade the ECO sized one more inverter, and setup at slow came
to +0.168 ns:

::

    ECO timing after the change (ns, violations)
      mode   corner setup WNS  hold WNS  setup   hold   slew    cap fanout
      func   slow       0.168     0.095      0      0      0      0      0
      func   typ        2.767     0.140      0      0      0      0      0
      func   fast       2.985     0.081      0      0      0      0      0
    ECO changes: 336 cells added, 30 resized, 0 removed, 664 nets routed again
    ECO routing: 0 rule violations, 0 antenna violations, 0 wiring faults

Against release 1.9's ECO result, three cells have another size (two
inverters up, and an AND gate that the old repair had sized up stays at its
first size), three decap cells stand elsewhere, and 21 nets are routed
differently, ``pt_out_data[125]`` and ``[126]`` among them. The special nets
are unchanged. In the new views every arc but the minimum period is within
7 ps of release 1.9's; the largest change is the clock-to-output of
``pt_out_data[126]``, 7 ps earlier at slow.

Results
-------

The speed grade's whole sign-off ran with ``--record`` in a working build
whose sources are those of commit e213e35:

::

    SIGNOFF PASS mollymawk_120: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.9 (r18)
     - release 1.10 (r19)
   * - ECO setup at slow, project's extraction
     - +0.036 ns
     - +0.168 ns
   * - ``clk_core`` minimum period, slow view, func and shift
     - 8.297 and 8.297 ns
     - 8.166 and 8.166 ns
   * - minimum period, typical and fast views
     - 5.205 and 3.440 ns
     - 5.117 and 3.393 ns
   * - check of the arc at 8.25 ns
     - 47 ps short
     - passes by 84 ps
   * - setup at slow, sign-off, func and shift
     - +0.175 and +6.403 ns
     - +0.238 and +6.403 ns
   * - hold at slow, typical and fast, sign-off
     - +0.047, +0.140 and +0.078 ns
     - the same
   * - hold cells
     - 1,032 (2.08%)
     - 1,032 (2.08%)
   * - power of the workload
     - 69.237 mW
     - 69.237 mW
   * - standard-cell area (sign-off)
     - 538,884 um\ :sup:`2`
     - 538,886 um\ :sup:`2`

``make path-classes`` on the new database gives the canceller to kurtosis
class at +0.167 ns (``u_canceller.z_re_3_q[4]`` to
``u_kurtosis.power_1_q[24]``) and the reads of ``u_acc_ram`` at +0.302 ns as
the two worst classes. The project's checks (``make grade-checks``), the
clock checks (``make grade-clocks``: late edges, the long run on the RTL
and on the routed netlist) and the placed checks passed. ``make
grade-handoff`` wrote and read back the views. The views of revision D at
100 MHz and of the compact outline give 8.487 and 8.443 ns for the same arc
(``make revd-handoff`` and ``make compact-handoff``).

Release run
-----------

The release run, a clean clone of commit e213e35 under a folder where the
lock is found, ran ``make -j3 signoff THREADS=4`` and then the three
hand-offs. It rebuilt the working builds' DEFs byte for byte (revision D
773c1e1e..., speed grade 86a32ef3..., compact 1fcd254e..., and the
respin's 470a7a9b...), and ``make signoff`` ended with exit status 0 after
8,479 s, beside CI:

::

    SIGNOFF PASS mollymawk_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mollymawk_revd: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mollymawk_120: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in each, and the project checks, placed
checks and clock checks of each part passed. ``make -j3 revd-handoff
grade-handoff compact-handoff`` ended with exit status 0 and read every view
back; the slow functional views give ``clk_core`` minimum periods of
8.48678, 8.16581 and 8.44321 ns, as in the working build.

CI on a fresh clone of the same commit with an empty HOME, ``CI_THREADS=3``
beside the release run, passed all 8 steps in 3,241 s, 3,148 s of it in
revision D's bench, mutants and coverage. It was not timed on a quiet
machine.

Not run or not checked
----------------------

- The ECO's spread against the sign-off was not measured again. The
  difference of about 0.13 ns on the canceller's setup is the one that the
  plan's section on scan, spares and the timing ECO of the speed grade
  gives for release 1.7.
- No core period shorter than 8.333 ns was timed. The figure of 8.166 ns
  is the views' own.
- The earlier releases' configurations were not run at this commit; they
  are run at commit f4fe4aa.
