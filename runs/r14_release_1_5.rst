r14: release 1.5, core and fmt resets against every request and the stream
===========================================================================

Release 1.5 is revision C, laid out and signed off as in release 1.4, with a
bench that now covers every cell of the table of each reset alone and an
interface document that gives the outcomes that the new cases found open.
Three new or stricter reset cases were written for it from the interface
document and the model, without reading the RTL. None of them found a fault
of any design. They found three faults of the model and six places where the
document left an outcome open, all settled before the run. A fresh clone of
commit 7e34eb5, with an empty build folder, ran ``make -j4 signoff
THREADS=4``, which builds 1.1, revision B, the respin and revision C from the
sources to GDS, signs off each and runs the project's checks on each
database, the four side by side. The three ``late-edges`` targets, the three
long runs and the four hand-offs followed. Each hand-off was written and read
back (revision C's spare list: 198 rows in 9 clusters, 10 in use). ``make
revc-masks`` then gave the same eight changed layers of 33 as r13, Metal2 to
Metal5 and their vias, with the same areas (Metal3 170.2 um\ :sup:`2`).

::

    SIGNOFF OPEN mollymawk (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_hold (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN mollymawk_respin (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mollymawk_revc: 31 passed; not applicable: rebuilt, levels, faults
    pass: hold buffers 1.93% of standard-cell area (8% at most)              (respin, revision C)
    pass: hold-buffer area 9991.9 um2, 44.9% of 22257.2 um2 ... (50% at most) (respin, revision C)

Revision C is signed off again, and the project's checks passed on all four
databases (scan shift through 12 chains, the four-state simulation, the
clock targets, the hold-buffer area and the floorplan targets). ``make
signoff`` took 7,797 s. Release 1.1, revision B and the respin come out open
as in r13, on the ring reset run alone: its bench and gatesim items, and the
mutants and coverage that need every run to pass. ``make late-edges`` and
``make hold-late-edges`` fail at their last step, the ring reset run, and
their other five steps pass (windows, workload, fmt resets, stopstart, core
resets). ``make revc-late-edges`` passes all six steps. The three long runs
pass (largest dump exponent 7 of 63 in each).

Since no case failed on revision C's design, there is no revision D. The
designs of 1.1, revision B and the respin still keep the COMMIT fault that
revision C fixed, and the stricter ring reset run finds it in the first of
its four held-COMMIT trials::

    ERROR: 3643137.1 ns: ring_out_data 02, expected 00 (mask ff)

BUSY.commit still reads 1 there, where the interface document's commit rule
has the follow-up COMMIT in use. The 29 unexpected frames and 120 snapshot
registers that follow come from that one late commit. With the four
held-COMMIT trials taken out (a scratch bench, not kept), the run passes on
1.1's design, so no other case fails there.

The new cases
-------------

Each new check was seen to fail once on a bad input in a scratch build that
was not kept. The table of bad inputs follows the cases.

Core resets against the ring requests (``test=core_resets``, sharing the
commit run). Each trial holds ``rst_core_n`` low for 410 ns, above the
integration notes' 400 ns, at one core edge from the ring's sample of the
COMMAND byte until BUSY falls, about 67 edges for each request, which covers
the four phases of the handshake. START and STOP run with the block running
and spectra arriving, and a SNAPSHOT after BUSY falls is compared with the
model; a STOP that acts twice is followed by a START and a dump. CONST_WRITE
and CONST_READ run in pairs with the block stopped and bins still arriving.
The written word differs in every byte from the old one and from its
neighbours, so its readback shows which write stood and that it is whole,
and each readback is told apart from the words beside it (70 of 70). COMMIT
writes M = 17, N = 2, mu = 5, L = 0x1400 and H = 0x3800 at every edge, and
the values in use are compared with the model. The first bin after a reset
is placed with a START held across it, written in the reset or cut after it
acted, at E, E + 5, E + 6, E + 7, E + 8 and E + 9, and each dump is compared.
Two of those resets cut a COMMIT, one at the edge at which the ring samples
its acknowledge (reset values in use) and one an edge before (the commit is
carried out again, a 34-spectrum long integration).

.. list-table::
   :header-rows: 1

   * - run
     - trials
     - complete
     - carried out again
     - settled on a second edge
   * - nominal (1.1, revision B, revision C)
     - 327
     - 205
     - 116
     - 0
   * - late edges, seed 1
     - 327
     - 172
     - 149
     - 33
   * - late edges, seed 2
     - 327
     - 180
     - 141
     - 26

At the nominal clocks a START, STOP or COMMIT is carried out again up to
E + 9 and complete from E + 10, the edge at which the ring samples the
acknowledge, and a constant request (acknowledged at E + 10) is carried out
again up to E + 19. Bin 0 at E, E + 5 and E + 6 is discarded, and at E + 7 to
E + 9 it starts the long integration, as the START row gives.

Fmt resets against the stream (``test=fmt_resets``, sharing the back-pressure
run). Five trials and six dumps at M = 16 and N = 1. Each trial holds a frame
with ``m_axis_tready`` low at one word (0, 1, 511, 1022, and 1023 with tlast
offered), cuts it with an fmt reset, reads STATUS buffer busy by a SNAPSHOT
whose copy falls after X - 1, X, X + 1 or X + 2 of the reset, and offers the
next dump either just after fmt leaves reset or while it is still in reset.
The stream must clear at once, the held word match the model, the buffer read
busy 1, 1, 0, 0 at the nominal edges, the next dump be written, and word 0 of
every frame come at F1 + 6 (F1 + 7 only with late edges). 23 checks, all met
on the three designs, with and without late edges (seeds 1 and 2, where word
0 came at F1 + 7 three times each).

The ring reset run held to the document's window (``test=ring_resets``). Each
request now has one trial at each edge X from E - 9 to E + 8 and must come out
as the document gives: dropped with X at E + 3 or earlier and carried out from
E + 4, a SNAPSHOT dropped only with X at E or earlier. Without late edges only
that outcome is accepted, and with them the other outcome only at that one
edge. All three designs follow it exactly. The held COMMIT is now withdrawn at
four places of a long integration (early in a sub-integration, in the last
spectrum of a sub-integration that is not the last, in the middle of the long
integration, and in its last spectrum), and two trials follow a withdrawn
commit with a core reset, with and without a follow-up written before it.
Every SNAPSHOT trial has a framing error between the dropped request's capture
and the follow-up's, so that a stale copy always differs from a fresh one (60
of 60 told apart). The run has 409 trials and 596 checks.

.. list-table:: Bad inputs, one per new check, each in a scratch build
   :header-rows: 1

   * - check
     - bad input
     - first failure
   * - core reset: request acknowledged before the reset is complete
     - model takes every acknowledged request as complete at a reset
     - ``core reset trial 77: STATUS 01 after the reset, expected running 0``
   * - core reset: the ring's sample of the acknowledge
     - model has the ring see the acknowledge one ring edge early
     - the same line, trials 77 to 79
   * - core reset: constant word whole
     - bench alters byte 5 of CONST_DATA
     - ``constant word 401 reads 09842460192b6d37, a mix of c08c001c41a40057
       (before) and 0984db60192b6d37 (written)``
   * - core reset: readback to its own request
     - bench points CONST_READ at the next address
     - ``CONST_READ of word 401 after the reset returned 6e3ef0b6706fbc91,
       expected 0984db60192b6d37, the word of another request``
   * - core reset: COMMIT values in use
     - model keeps a commit whose acknowledge the ring had sampled
     - ``core reset trial 280: settings in use '{m:'h11, n:'h2, ...},
       expected '{m:'h10, n:'h1, ...}``
   * - first bin after a reset
     - model lets bin 0 at E + 6 start a spectrum
     - ``dump word 0: 003d445f last 0, expected 003f59cc``
   * - first bin after a reset, held request
     - model samples the held request one edge after the edge after release
     - ``m_axis_tvalid with no dump offered``
   * - core reset: late acknowledge accepted
     - bench without the late-acknowledge outcome, seed 1
     - ``ring_out_data 01, expected 00`` (the design ran the STOP again after
       the ring took the acknowledge one edge late)
   * - fmt reset: held word
     - model offers the neighbouring sideband's word
     - ``frame held at word 0 shows 003b322f last 0, expected 003a63cc``
   * - fmt reset: stream clears at once
     - bench drops ``rst_fmt_n`` 20 ns late
     - ``stream not cleared at once by the fmt reset (valid 1 last 0 ...)``
   * - fmt reset: buffer busy by SNAPSHOT
     - reset placed one core edge late
     - ``STATUS buffer busy 1 with the copy after X + 1, expected 0``
   * - fmt reset: word 0 after a reset
     - third high edge taken one edge early
     - ``word 0 at fmt edge 87977, F1 + 6 is 87976``
   * - fmt reset: word 0 after an offer
     - offer taken three core edges early
     - ``word 0 at fmt edge 68315, F1 + 6 is 68314``
   * - fmt reset: frames sent and cut
     - one cut more of the last frame
     - ``0 frames sent whole and 6 cut, expected 1 and 5``
   * - fmt reset: dumps written
     - last frame held past the next due dump
     - ``1 dumps dropped and 6 offered, expected 0 and 6``
   * - ring reset: nominal window
     - model drops up to E + 2
     - ``constant word 1 reads c0c5001c41a400ef, but the model has
       edf21ad9f794565f`` (CONST_WRITE, X = E + 3)
   * - ring reset: the other outcome at one edge only
     - model drops up to E + 5, seed 1
     - ``STATUS register 0 read 01, which no whole snapshot holds`` (START,
       X = E + 5, which the r13 run accepted)
   * - ring reset: held COMMIT at four places
     - model takes a commit at every sub-integration start
     - ``ring_out_data 02, expected 00``, then ``dump word 0: 00ea6803,
       expected 006c6e72``
   * - ring reset: stale SNAPSHOT told apart in every trial
     - framing error between the captures left out
     - ``run resets,ring_resets compared too little`` (0 told apart)
   * - ring reset: stale copy
     - model expects the dropped SNAPSHOT's copy
     - ``SNAPSHOT after the reset holds '{'h1, 'hb, ...}, not the status at
       its own capture '{'h1, 'ha, ...}``
   * - ring reset then core reset
     - the model before its fix
     - ``no follow-up, next COMMIT after the core reset: settings in use
       '{m:'h16, ... mu:'h4 ...}, expected '{m:'h10, ... mu:'h8 ...}``
   * - constant load compares every stored word
     - BUSY read straight after the command
     - ``constant word 0 loaded as bf8afe4f4062009d, planned
       bfb1fe4f40620070`` (512 lines)

Two allowances were not seen to fail: the core reset run's hypothesis in
which core samples a held request one edge late after the release passed
with and without it (the design never took that edge), and the held-COMMIT
trials other than the first have no bad input of their own, only the designs
of 1.1 and revision B, which fail them. The counter part of the core reset
run's STATUS check and its minimum counts were not shown failing on their own.

Faults of the model
-------------------

The new cases found three faults of the model and none of a design. Each was
judged against the interface document and fixed in the model.

- A core reset that cleared an acknowledge after the ring model had timed it
  freed BUSY in the model. The design kept BUSY.const set (read 04 for 00 at
  resets from E + 13 to E + 18 of a constant request), which is the core
  reset table's outcome: the ring had not sampled the acknowledge, so the
  request is carried out again.
- A core reset just after a frame ended left STATUS buffer busy set in the
  model for good (the design read 01 where the model had 05). The buffer is
  busy only until the frame has been sent.
- A commit that a ring reset had withdrawn while it waited was carried out
  again by the model after a later core reset (M = 22 in use). The ring no
  longer holds it, so it is lost and the reset values stay in use.

The document's new outcomes
---------------------------

Each was settled in the interface document (and so in every revision's copy,
through the patches) before the model and bench followed.

- The ring reset's window: with X the first core edge after ``rst_ring_n``
  falls, a request is dropped with X at E + 3 or earlier and carried out,
  without an acknowledge, from E + 4; a SNAPSHOT is dropped only with X at E
  or earlier. A real part may also carry out a request at E + 3.
- Word 0 of a frame at ``clk_fmt`` edge F1 + 6 (F1 + 7 in a real part), after
  an offer and after an fmt reset, with F1 then the third edge at which
  ``rst_fmt_n`` is sampled high.
- STATUS buffer busy after an fmt reset that cuts a frame falls at X + 1, so a
  SNAPSHOT copied after X - 1 reads 1 and one after X + 2 reads 0.
- A request that a ring reset withdrew is not carried out again at a core
  reset.
- A core reset that clears an acknowledge that the ring has sampled ends the
  request early, and BUSY falls at Rb + 1 after the reset acts, at Ra + 2 at
  the earliest.
- A COMMIT carried out again together with a START, or written in the same
  COMMAND byte, is in use from the first long integration after the START.

Each reset alone
----------------

The table gives, for each reset alone, the runs that reset it in
mid-traffic and that make an access in the first cycle after it ends, for
each port and each ring request. It was made by reading the bench. "No path"
means that the domain has no logic behind that port or request; the cell then
says what the bench does there, and it is not counted as a test of it. Every
configuration runs the same runs (revision B's, the respin's and revision
C's bench through the patches), unless a revision is named.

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
     - yes
     - ``core_resets``: a START held across the reset, then bin 0 at E,
       E + 5, E + 6 (discarded) and E + 7 to E + 9 (each starts the long
       integration), E being the first edge that samples the port when the
       START was written in the reset, each dump compared; ``resets``,
       ``constants``, ``ownership``, ``windows`` as in r13
   * - core
     - pass-through
     - no path
     - no path
     - compared every fmt cycle through every core reset
   * - core
     - dump stream
     - yes
     - n/a
     - ``windows`` (``window_reset_offer``), ``ownership`` (frame held at
       word 400 across the reset); ``core_resets`` resets core 327 times
       with frames moving
   * - core
     - ring port
     - no path
     - no path
     - frames written and answered during every reset of ``core_resets``,
       ``resets`` and ``windows``
   * - core
     - START, STOP
     - yes
     - yes
     - ``core_resets``: the reset at each of about 67 core edges from the
       ring's sample of the COMMAND byte until BUSY falls, block running and
       spectra arriving, then a SNAPSHOT against the model; a STOP acting
       twice followed by a START and a dump; ``resets`` (START written
       during the reset)
   * - core
     - CONST_WRITE, CONST_READ
     - yes
     - yes
     - ``core_resets``: a write and a read at each edge, block stopped with
       bins arriving; the written word differs in every byte from the old
       one and from its neighbours and is read back whole (never a mix),
       and each readback is told apart from its neighbours' words (70 of 70)
   * - core
     - COMMIT
     - yes
     - yes
     - ``core_resets`` in every configuration (changed M, N, mu and bounds at
       each edge; the values in use against the model, and two dumps that
       show them); in revision B and after also ``windows``
       (``window_hold_core_reset``)
   * - core
     - SNAPSHOT
     - yes
     - yes
     - ``windows`` (``window_reset_snapshot``), ``resets``, as in r13
   * - fmt
     - channelizer
     - no path
     - no path
     - spectra keep coming through every fmt reset
   * - fmt
     - pass-through
     - yes
     - yes
     - ``passthrough``, ``resets``, ``ownership``, ``window_fmt_reset``, as in
       r13
   * - fmt
     - dump stream
     - yes
     - yes
     - ``fmt_resets``: frames stalled by tready low and cut at words 0, 1,
       511, 1022 and 1023 (tlast offered); the stream clears at once, the
       next dump is written and sent whole, and word 0 of every frame comes
       at F1 + 6 (three ordinary offers, three offered in reset or just
       out of it); ``resets`` (a moving frame cut), ``ownership``,
       ``window_fmt_reset``
   * - fmt
     - ring port, START to CONST_READ
     - no path
     - no path
     - no ring request is in progress during an fmt reset
   * - fmt
     - SNAPSHOT
     - yes
     - yes
     - ``fmt_resets``: STATUS buffer busy copied after X - 1, X, X + 1 and
       X + 2 of each cut
   * - ring
     - channelizer, pass-through, dump stream
     - no path
     - no path
     - spectra and frames go on through every ring reset of the ring reset
       run
   * - ring
     - ring port
     - yes
     - yes
     - the ring reset run and ``commit``, as in r13
   * - ring
     - START, STOP, SNAPSHOT, CONST_WRITE, CONST_READ
     - yes
     - yes
     - the ring reset run: one trial at each edge X from E - 9 to E + 8,
       each held to the document's edge (dropped with X at E + 3 or earlier,
       a SNAPSHOT with X at E or earlier), then the acknowledge's crossing
       and fall; every SNAPSHOT trial tells a stale copy from a fresh one
       (60 of 60)
   * - ring
     - COMMIT
     - yes
     - yes
     - the ring reset run (every edge as above; a held commit withdrawn at
       four places of a long integration, each with a follow-up; a withdrawn
       commit followed by a core reset, with and without a follow-up),
       ``commit``; in revision C the replacement trials of ``commit``

Cells still open, and what they leave unchecked:

- No run has a dump fall due at the edge at which an fmt reset frees the
  buffer (a last spectrum's bin 0 at X + 1 against X). The document gives
  that edge, but only the STATUS bit is checked at it.
- The core reset run cuts constant requests only while the block is
  stopped. A constant request that waits while the block runs is cut by a
  ring reset in the ring reset run, but not by a core reset.
- In the ring reset run the bench tells the two outcomes of a trial apart for
  START, STOP and CONST_WRITE. For a COMMIT while stopped, a CONST_READ and
  a SNAPSHOT the outcome at each edge is not visible, and a START or STOP
  trial catches only a request carried out that should have been dropped,
  because the follow-up's paired SNAPSHOT may be taken in either order.
- With late edges the ring reset run also keeps "dropped, sampled late" open
  at X = E + 4, since the document lets a real part take E + 1 in place of
  E and the bench cannot see a late sample before the reset.
- The core reset run's allowance for core taking a held request one edge
  late after the release was never exercised by a seed.

Bench time
----------

The sign-off's guide is 40 s for all bench runs together, since gate-level
simulation and mutants repeat them. Before the new cases the runs took 41.6 s
on 1.1's RTL (r13 measured 46 s under load). The constant load now posts its
frames and reads BUSY once at the edge that the model gives, and checks every
stored word against the planned one; the runs that are not about the ring
take a 30 ns ring clock (the workload keeps 10 MHz, since its activity gives
the power); and the channelizer driver waits on clock edges instead of
polling. That took 1.1's runs from 31.4 s to 22.3 s and revision C's from
38.9 s to 29.5 s on a quiet machine, with the same trials and checks. The
three reset cases then added about 10 ms of simulated time. On a quiet
machine 1.1's runs take about 38 s and revision C's about 42 s, over the
guide for revision C; in this run, with four sign-offs side by side, the
sign-off gave 35.6 s for 1.1, 36.5 s for revision B, 37.7 s for the respin
and 43.3 s for revision C, the one over the guide. Revision C's commit run, which also carries the
core resets, and its windows run are the longest, at about 10 ms and 8 ms of
simulated time.

Since the faster bench draws fewer random numbers before the workload, the
workload's stimulus differs from r13's and its activity window moved to 1.084
to 2.067 ms. ``runs/signoff.csv`` was written again for the bench figures
(``signoff run --only bench --record``), and the power over the new window
read 58.813 mW for revision C and 58.812 mW for the respin before the run,
within revision C's goal of 58.82 mW.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - r13
     - r14
   * - 1.1, revision B, the respin
     - not run: the ring reset run fails on their designs, and both need
       every run to pass
     - not run, for the same reason (listed in ``signoff/pending``)
   * - revision C
     - mutants 29 of 30 and 20 of 20, lines 100%, branches 100%
     - mutants 29 of 30 and 20 of 20 (1 proved equivalent), lines 726 of
       726, branches 307 of 307

The surviving mutant is the one of r13, the lost reset of the snapshot
request's pending bit.

Revision C's figures
--------------------

Revision C's layout is rebuilt unchanged, so its figures are r13's:
setup +1.454 ns (func, slow), hold +0.017 ns (fast, both modes), hold
buffers 1.93% (851 cells), 27 nets routed again from 10 spare cells, 0
cells added, removed, moved or resized, DRC 0 and LVS passed. The power over
the new workload window is 58.813 mW (58.820 in r13 over the old window),
within its goal of 58.82 mW.

The four DEFs are byte for byte those of r13 (MD5 4b5320ad... for 1.1,
086d37f5... for revision B, 470a7a9b... for the respin and 2fd58a51... for
revision C), so the RTL, patches and scripts of the four layouts are as r13
built them.
