r13: release 1.4, revision C, and the resets against every ring request
=======================================================================

Release 1.4 is revision C: after a ring reset, a COMMIT takes the place of a
commit that core had seen and that still waits for its long integration (the
plan's section on revision C). The fault was found by the bench's new ring
reset run, written for this release from the interface document and the
model. A fresh clone of commit 92b93d2, with an empty build folder, ran ``make
-j4 signoff THREADS=4``, which builds 1.1, revision B, the respin and revision
C from the sources to GDS at 8 layout threads, signs off each and runs the
project's checks on each database, the four side by side. ``make
late-edges``, ``make hold-late-edges``, ``make revc-late-edges``, the three
long runs, ``make revc-handoff``, ``make revc-picture`` and ``make revc-masks``
followed.

::

    SIGNOFF OPEN mollymawk (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_hold (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_respin (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mollymawk_revc: 31 passed; not applicable: rebuilt, levels, faults
    pass: hold buffers 1.93% of standard-cell area (8% at most)              (respin, revision C)
    pass: hold-buffer area 9991.9 um2, 44.9% of 22257.2 um2 ... (50% at most) (respin, revision C)
    pass: spare list read back, 198 rows in 9 clusters, 10 in use            (revision C's hand-off)
    pass: func hand-off views read back
    pass: shift hand-off views read back

Release 1.1, revision B and the respin come out open, not signed off: the
ring reset run fails on their designs, and every other check passes. A COMMIT
written after a ring reset, while core holds a commit that it had seen and
that waits for its long integration, is taken only once that commit is
applied, so its values come into use one long integration late and BUSY.commit
stays high meanwhile::

    ERROR: 4104037.1 ns: ring_out_data 02, expected 00 (mask ff)      (30 BUSY reads)
    ERROR: ... STATUS register 0 read 01, which no whole snapshot holds  (34 snapshot registers)

The interface document's commit rule puts such a commit, made while running,
into use at the next long integration, and bin 0 sampled at E + 5 or later of
its own sample takes it. So the design is wrong, not the model or the bench,
and the fault is fixed as revision C. The run stays in the bench of all four
configurations and is listed in ``signoff/pending`` for the three that keep
the fault; on them mutants and coverage cannot run, since they need every run
to pass on the unchanged RTL, and ``make late-edges`` and ``make
hold-late-edges`` fail at the same run (64 errors each) and so do not reach
their stopstart step. ``make revc-late-edges`` passes all four steps. The
three long runs pass (largest dump exponent 7 of 63 in each).

The project's own checks passed on all four databases: scan shift through 12
chains, the four-state simulation, the clock targets in both modes at every
corner, the hold-buffer area (1.93% for the respin and revision C, 44.9% of
revision B's) and the floorplan targets.

The new cases
-------------

All were written from the interface document and the model, without reading
the RTL. Each new check was seen to fail once on a bad input in a scratch
build that was not kept.

Ring resets against every ring request (``test=resets,ring_resets``). The
run resets the ring at every core edge of each phase of a request's
four-phase handshake (before core's synchronizer takes it, before the
acknowledge rises, while it crosses to the ring, and after the ring has
withdrawn the request and before the acknowledge falls), with 512-bin
spectra running and every dump compared with the model, and writes a request
of the same kind in the first ring cycle after the shortest ring reset. It
shares a run with ``test=resets``, since the sign-off allows twelve runs, and
``make late-edges`` runs it with every synchronizer one edge late at random.

.. list-table::
   :header-rows: 1

   * - request
     - trials
     - how
   * - START, STOP, COMMIT, SNAPSHOT
     - 60 each
     - every core edge of the four phases; the follow-up of a START or STOP
       is the opposite request with a SNAPSHOT, and a later SNAPSHOT shows
       that the block acted once
   * - CONST_WRITE, CONST_READ
     - 70 each, stopped; 7 each, waiting in a running block until a STOP
     - the word written whole or not at all, read back; a readback returned
       to its own request or dropped
   * - COMMIT held for a long integration
     - 1
     - ring reset, then a COMMIT of other values in the first ring cycle
   * - CONST_DATA bytes
     - 9
     - ring reset in one slot of each frame of a constant's bytes, before
       its command byte: nothing is written

.. list-table::
   :header-rows: 1

   * - check
     - bad input (scratch)
     - failing line
   * - a SNAPSHOT copy is whole and from its own capture
     - a model that keeps the old SNAPSHOT request
     - ``SNAPSHOT after the reset holds '{'h5,...}, not the status at its own
       capture``
   * - START or STOP acts once or not at all
     - a bench that repeats the old command after the follow-up
     - ``STATUS 01 after the follow-up STOP: the request before the reset
       acted again``
   * - a constant word is written whole or not at all
     - a model that never drops a constant request
     - ``constant word 1 reads c0c5001c41a400ef, but the model has
       0000000000000048``
   * - a readback word goes to its own request
     - no reset, so the follow-up meets the old read while it is busy
     - ``CONST_READ of word 0 ... returned 06a0b87cc736a2d0, expected
       b86020309b3ecf73, the word that the dropped request asked for``
   * - committed values untouched
     - a model that restores the reset values at a ring reset
     - ``START trial: settings in use '{...mu:'h8...}, expected
       '{...mu:'h5...}``
   * - the follow-up request is carried out
     - the follow-up sent as COMMAND 0
     - ``constant word 0 reads d0 in byte 0 after the follow-up wrote 0``
   * - bytes cut before the command write nothing
     - the command byte sent before the reset
     - ``constant word 2 reads 44b2a6746d6aa28a after a ring reset in the
       bytes of ...``
   * - a held constant request is carried out before a new one
     - the former model, in which a new request replaced the held one
     - ``ring_out_data 02, expected 00``, then ``dump word 0: 00ab2726,
       expected 0092aa24``
   * - the window in which either outcome is allowed
     - a model that drops a request up to E + 6
     - ``STATUS register 0 read 01, which no whole snapshot holds``
   * - the run compared enough
     - SNAPSHOT trials with no dump offer between the two captures
     - ``run ring_resets compared too little``

STATUS idle at a STOP's own edge (``test=stopstart``, now at a 15 ns ring
clock so that the SNAPSHOT in the frame after a STOP is captured at the
STOP's edge). Each round places the last bin's drain 100 edges and 1 edge
before the run change, so that idle rises at the STOP's edge, and 1 edge
after it, a drain still under way, and reads each one edge before the rise
and at it. The older checks of drains of 18, 21 and 22 edges stay, with the
SNAPSHOT kept about 13 edges after the STOP. ``make late-edges`` runs four
rounds with late edges and requires that some trial needs one. A model whose
idle rises one edge late failed (``idle check: model drains at edge 208728,
planned 208727``), and so did a bench that expected idle one edge after the
rise (``STATUS idle 1 running 0 at edge 208944, expected idle 0 running
0``).

Framing after a complete spectrum (``test=framing``). A 513th bin, and a bin
0 one cycle after bin 511, in the middle of a sub-integration. The interface
document did not say whether such an error, which leaves no spectrum
incomplete, abandons the sub-integration; the RTL does, the model did not,
and an exploration of the ring reset run showed the difference (``dump word
0: 0048e9bb, expected 00505811`` with a 513th bin after spectrum 3 of 16).
The document now says that it abandons the sub-integration but not the long
integration, the model follows, and the former model fails the new case at
dump word 13.

Revision C's commit replacement (revision C's ``test=commit``). Three
settings (M 16, 17 and 18, mu 7, 5 and 9, three pairs of bounds) so that each
dump shows which one its long integration used; bin 0 of the next long
integration at E - 10 (the earlier commit still switching) and at every edge
from E - 1 to E + 6 of the new COMMIT, a SNAPSHOT captured at E + 1, a second
ring reset at E + 1, 3, 4 and 6, and a STOP with the COMMIT and one frame
before it: 15 trials, each held to the document's outcome, with copies for
late edges. Bad inputs: a model without the replacement, one that replaces
at E + 3 or E + 1, one that acknowledges the earlier commit for the new one,
one in which a second reset drops only the new commit, one that loses a
commit behind a switching one, one that undoes a commit already applied
while stopped, and one that keeps the earlier commit for a STOP in the
COMMIT's byte; each failed (for example ``m_axis_tvalid with no dump
offered`` for the first).

Each reset alone
----------------

The table gives, for each reset alone, the runs that reset it in
mid-traffic and that make an access in the first cycle after it ends, for
each port and each ring request. It was made by reading the bench. "No path"
means that the domain has no logic behind that port or request; the cell then
says what the bench does there, and it is not counted as a test of it. The
runs are those of the sign-off bench, where all four configurations run them
(revision B's, the respin's and revision C's through the patches), unless a
revision is named.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 8 60

   * - reset
     - port or request
     - mid-traffic
     - first cycle
     - run and task
   * - core
     - channelizer
     - yes
     - weak
     - ``resets`` (reset at spectrum 36, bin 250, random phase, bin 0 in the
       first slot); ``constants`` (then all 512 words read back);
       ``ownership``; ``windows`` (``window_reset_offer``). The first bin
       reaches a stopped block, so it is only checked to be discarded.
   * - core
     - pass-through
     - no path
     - no path
     - compared every fmt cycle through every core reset
   * - core
     - dump stream
     - yes
     - n/a
     - ``windows`` (``window_reset_offer``: the frame moves during the
       reset); ``ownership`` (the frame held at word 400 across the reset,
       then sent whole)
   * - core
     - ring port
     - no path
     - no path
     - frames written and answered during the reset (``resets``,
       ``window_reset_snapshot``)
   * - core
     - START
     - partly
     - yes
     - ``resets``: START written during a core reset and taken at the first
       edge after it. No run resets core between a START's sample and its
       acknowledge.
   * - core
     - STOP, CONST_WRITE, CONST_READ
     - no
     - no
     - none
   * - core
     - COMMIT
     - revision B to C
     - revision B to C
     - ``windows`` (``window_hold_core_reset``) in revision B's bench and
       after; none in 1.1's
   * - core
     - SNAPSHOT
     - yes
     - yes
     - ``windows`` (``window_reset_snapshot``: around the capture, the
       acknowledge and the ring's sampling of it); ``resets`` (written during
       the reset, taken at the first edge)
   * - fmt
     - channelizer
     - no path
     - no path
     - spectra keep coming through fmt resets (``resets``); ``ownership``
       holds fmt in reset across whole long integrations
   * - fmt
     - pass-through
     - yes
     - yes
     - ``passthrough`` (three resets, one a single-edge pulse),
       ``resets``, ``ownership``, ``window_fmt_reset``: zero until the word
       sampled at the third edge comes out, and that word told apart from
       the one before
   * - fmt
     - dump stream
     - one trial
     - partly
     - ``resets`` cuts a frame at word 500 or later with tready high, and the
       next frame must be whole; ``ownership`` and ``window_fmt_reset`` send
       offered frames from word 0 after the release, but the edge of the
       first word is not checked (the document gives none)
   * - fmt
     - ring port, START to CONST_READ
     - no path
     - no path
     - no ring request is in progress during an fmt reset
   * - fmt
     - SNAPSHOT
     - no
     - no
     - no SNAPSHOT reads the buffer-busy bit across an fmt reset
   * - ring
     - channelizer, pass-through, dump stream
     - no path
     - no path
     - spectra and frames go on through every ring reset of the ring reset
       run, and later dumps must use the committed values (``resets``,
       ``commit``)
   * - ring
     - ring port
     - yes
     - yes
     - the ring reset run resets in the slots of constant frames in flight;
       ``commit`` makes 20 resets while a COMMIT's answer leaves; the first
       access is a read header at the third edge with a stray byte before it
       (``resets``, ``commit``), or the follow-up command of the ring reset
       run
   * - ring
     - START, STOP, SNAPSHOT
     - yes
     - yes
     - the ring reset run, at every core edge of each phase, with the
       follow-up in the first ring cycle
   * - ring
     - COMMIT
     - yes
     - yes
     - the ring reset run (every edge, and a commit held for its long
       integration with a follow-up COMMIT), ``commit`` (a waiting commit
       carried out, 20 resets near a commit); in revision C, the replacement
       trials of ``commit`` with a second ring reset
   * - ring
     - CONST_WRITE, CONST_READ
     - yes
     - yes
     - the ring reset run, stopped at every edge and waiting while running

Cells that no run covers, and what they leave unchecked:

- A core reset against STOP, CONST_WRITE and CONST_READ, and against a START
  between its sample and its acknowledge: that a request acknowledged before
  the reset is complete and any other is carried out once after it, and that
  a constant access cut by a core reset leaves the word whole.
- A core reset against COMMIT in 1.1's bench.
- The first bin after a core reset reaches a stopped block; the earliest bin
  that core can pass after a reset, with a START held across it, is never
  placed.
- An fmt reset that cuts a frame stalled by tready low, the edge of the first
  word after an fmt reset, and the buffer-busy bit read across an fmt reset.
- The interface document does not give the last core edge at which a ring
  reset still drops a request that core's synchronizer has sampled, so the
  ring reset run accepts either outcome from the sample to the edge at which
  the request first acts (the design dropped up to E + 3 and carried out
  from E + 4). The follow-up's ring slot is placed but not checked, and the
  held COMMIT trial has one placement.

Revision C
----------

The ECO script took ten spare cells of the sequencer's cluster, about 60 um
from the commit responder's registers, and routed 27 nets again: 10 new, 10
of the respin that gained a pin, the old capture enable and the old next state
of ``wait_q[1]``, which lost their loads, and 5 tie nets of the cluster. The
router's own check found no rule violation, antenna or wiring fault. The
first build left the acknowledge out of the replacement term, so the
sign-off's equivalence check found 63 registers whose next states differed
from the resynthesized RTL in a state that operation never reaches (review
fault C1). With the acknowledge in, the next states equal the RTL's, and the
check passes.

::

    revision C ECO: 10 spare cells used, 27 nets routed again, 7 of them from the start
    revision C ECO routing: 0 rule violations, 0 antenna violations, 0 wiring faults
    goals pass cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
    goals pass nets_rerouted 27 (at most 40)
    goals pass power_mw 58.82 (at most 58.82)
    frozen pass base_layers, placement, clock_tree, pins, pin_order, outline, ports, layer/TopMetal1: 0 changes

``make revc-masks`` compares the GDS layer by layer with the respin's. Eight
of 33 layers differ, all of them Metal2 to Metal5 and their vias: Metal2
46.0 um\ :sup:`2`, Via1 0.64, Via2 2.02, Metal3 170.2, Via3 0.69, Metal4 105.4,
Via4 0.07 and Metal5 10.5 um\ :sup:`2` of changed area. Metal1, the base
layers and TopMetal1 are unchanged.

.. image:: mollymawk_revc_eco.png
   :width: 400
   :alt: the ten spare cells in use (dark red), the unused spares (pink) and the wires of the nets routed again (green), near the sequencer

.. list-table::
   :header-rows: 1

   * - figure
     - respin (r12)
     - revision C (r13)
   * - setup, func, slow / typical / fast
     - 1.454 / 3.514 / 3.752 ns
     - 1.454 / 3.514 / 3.752 ns
   * - setup, shift, slow / typical / fast
     - 8.530 / 9.137 / 9.461 ns
     - 8.523 / 9.133 / 9.459 ns
   * - hold, func and shift, slow / typical / fast
     - 0.080 / 0.057 / 0.017 ns
     - 0.080 / 0.057 / 0.017 ns
   * - hold buffers, cells and um\ :sup:`2`
     - 851, 9,991.9 (1.93%)
     - 851, 9,991.9 (1.93%), the same cells; ports 531 / 6,227.0,
       SRAM pins 319 / 3,748.6, scan 1 / 16.3, crossings 0; clk_core 420,
       clk_fmt 431, clk_ring 0
   * - power of the workload
     - 58.82 mW, 4.76 in the clock network
     - 58.82 mW, 4.76 in the clock network
   * - wire length
     - 1,861,701 um
     - 1,863,077 um
   * - DRC, LVS, antennas
     - 0, pass, 0
     - 0, pass, 0
   * - spare cells in use
     - 0
     - 10

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - before (r12)
     - after (r13)
   * - 1.1
     - 29 of 30 mutants, 20 of 20 control, lines and branches 100%
     - not run: the ring reset run fails on the unchanged RTL (pending)
   * - revision B, respin
     - 29 of 30, 20 of 20, 100% (respin)
     - not run, as for 1.1
   * - revision C
     - (new)
     - 29 of 30 mutants, 20 of 20 control, lines and branches 100%

The surviving mutant is the one listed in the design review (the lost reset
of the snapshot request's pending bit).

Not run or not checked
----------------------

- The hand-off views of 1.1, revision B and the respin were not built again
  (their layouts are those of r08, r10 and r12).
- A later reading of the ring reset run found that its
  held-COMMIT case has a single placement of bin 0, that only one or two of
  its SNAPSHOT trials can tell a stale copy from a fresh one, and that the
  model would carry out again, after a later core reset, a commit that a ring
  reset had withdrawn (no run makes that sequence). These are listed, not
  fixed, in this release.
- The cells of the reset table that no run covers, listed above.

Run times
---------

``make -j4 signoff THREADS=4`` took 6,813 s (114 minutes) for the four
configurations from empty, on a machine that also ran other simulations. The
late-edge targets took 36 to 55 s each, the long runs 25 to 28 s, revision C's
hand-off 52 s. The bench's twelve runs took 46 s on revision C's RTL under
that load, against the sign-off's guide of 40 s.
