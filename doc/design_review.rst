Mollymawk-2SB design review
===========================

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second review of the
plan followed later, in the same way, a third review covered the decap and
spare cells that were added to the layout for release 1.1, and a fourth
covered revision B's weight hold. Each fault below is fixed in the plan or in
the interface document unless the table says otherwise, and each names the
testbench run (``test=NAME``) or the layout run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flags switched at the spectrum boundary while about 15 cycles of the
       previous spectrum were still in the pipeline, so with back-to-back
       spectra at M = 16 the last bins escaped the estimator and the first
       bins of the next sub-integration added to old sums.
     - high
     - Every bin carries its tags from ``chan_input``, and each unit and each
       clock-gate enable acts on the tags at its own stage.
     - ``test=workload`` (M = 16, N = 2, interferer in bins 0 and 511 only)
   * - R2
     - A fixed shift of the sums into 32 bits dropped 36 bits of S2, so weak
       noise bins read an estimator far below 1 and were flagged, and the
       long accumulator saturated at -12 dBFS with N = 16.
     - high
     - S1, S2, the accumulator and the dump words use a 32-bit unsigned
       floating format with a 6-bit exponent and a 26-bit mantissa, rounded
       at each add.
     - ``make model-check`` (noise from 2\ :sup:`14` to 2\ :sup:`30` at
       M = 16 and 64), ``test=flags``, and ``make long-run`` (two dumps at
       M = 64 and N = 16 with noise at -12 dBFS, checked against the model
       and the input power). In release 1.1 (run r08, commit 7a046aa) it
       found 1,483 of the 2,048 dump words above 2\ :sup:`32`
       (``FIGURE long_words_over_32_bits``), and the largest exponent 7 of
       63 (``FIGURE long_max_exponent``). Commit 6958a04 found 1,272 from
       the same block output for the same input, because the count follows
       the separation constants that the run draws: each word's expected
       value lies within about 1% of 2\ :sup:`32`. From commit 5cab2b5 on,
       the bench builds one more object before it draws them, which moves
       its random stream by one draw.
   * - R3
     - With short or malformed spectra an address came round before its
       write, so one address was read and written in one cycle, and a short
       first spectrum left old sums or power-up weights in use.
     - high
     - The framing rule (D cycles after an incomplete spectrum), the restart
       of the sub-integration in first-pass mode, and first-pass weights until
       one whole spectrum after a start.
     - ``test=framing`` with the port-collision assertion in the SRAM wrapper
   * - R4
     - With toggle handshakes a ring reset alone made core copy the reset
       values, and a status request during a core reset completed with no
       snapshot.
     - high
     - Four-phase level handshakes, idle at 0 after reset, acting only on a
       rising request with the acknowledge low, and the ring holding its
       requests while core is in reset.
     - ``test=commit``, ``test=resets``
   * - R5
     - Gating the whole datapath while stopped also stopped constant loads,
       and the readback word had no crossing.
     - high
     - The constant memory and its load control stay on the ungated clock,
       and a qualified crossing carries the readback word to the ring.
     - ``test=constants``, the crossing report of sign-off
   * - R6
     - Scanned reset synchronizers reset their domain during shift, so no
       chain could unload.
     - high
     - The reset synchronizers are not scanned, and the tester holds the
       reset pins inactive in shift.
     - ``make scan_shift``, the shift simulation through all 12 chains of
       the routed netlist
   * - R7
     - The ring's 45 ns budget cannot be met in shift at 40 ns.
     - high
     - In shift the ring ports take the south tester budget of 2 and 18 ns.
     - sign-off timing in ``shift`` at three corners on the routed design
   * - R8
     - A commit took effect in the middle of a sub-integration, so M changed
       inside a sum and every bin was flagged.
     - medium
     - Superseded by S3 below: a commit takes effect only at the start of a
       long integration, or at once while stopped.
     - ``test=commit``
   * - R9
     - The dump buffer counted as free while an offered frame was unread, so
       the next dump overwrote it.
     - medium
     - The buffer is busy from the request until the frame has been sent,
       and a dump that falls due meanwhile is dropped and counted.
     - ``test=ownership`` (fmt reset held across a dump and released at
       three points of the next write), ``test=backpressure``
   * - R10
     - The cells limit of 58,000 allows three times the planned logic.
     - medium
     - None. It is a ceiling against a runaway synthesis, and the size
       target is the placed instance count, recorded in runs/.
     - first synthesis and placement records in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A framing error in the last spectrum of a sub-integration, after part
       of the band had already been added to the accumulator, left those bins
       with one sub-integration more than the rest.
     - high
     - An incomplete last spectrum abandons the whole long integration, no
       dump is offered for it, and the event is counted.
     - ``test=framing``
   * - S2
     - The D-cycle rule refused a correct spectrum whose ``chan_first`` came
       two cycles after bin 511, halving the throughput.
     - high
     - The D-cycle gap applies only after an incomplete spectrum, a start or
       a reset.
     - ``test=workload`` (``FIGURE cycles_per_spectrum``)
   * - S3
     - New M or N applied at a sub-integration boundary gave a dump of mixed
       settings, and an N lowered below the count missed or misplaced the
       dump.
     - high
     - Committed values take effect at the start of a long integration, or
       at once while stopped and drained. Each unit switches when the first
       bin of that integration reaches it, and core acknowledges after the
       last switch.
     - ``test=commit``
   * - S4
     - A core reset cleared the record that fmt was still reading the dump
       buffer, so a new dump overwrote the frame being sent.
     - high
     - fmt holds its acknowledge from the start of reading until the last
       word is accepted, and core treats the buffer as busy while its request
       or the synchronized acknowledge is high, also after its own reset.
     - ``test=ownership`` (core reset after 400 words with ``m_axis_tready``
       held low)
   * - S5
     - A pending commit with no input spectra blocked STOP for ever, and with
       it every constant load.
     - high
     - START and STOP have their own four-phase request, served at once. A
       stop makes core apply and acknowledge the pending commit once drained.
     - ``test=commit``
   * - S6
     - An asynchronous core reset could change the constant memory's address
       and enables inside its setup window and disturb stored words.
     - medium
     - The core reset asserts through its synchronizer, so every register
       that drives an SRAM pin changes only just after a clock edge.
     - ``test=constants`` (all 512 words read back after a core reset at a
       random time while running); the memory disturbance itself is not
       modelled, so only the synchronous assertion is shown, by design

Third review: decap and spare cells
-----------------------------------

The change was reviewed in the same way, with the requirements, the plan
with its section on decoupling and spare cells, the change to the flow and a
layout built with it. Faults are numbered T1 to T7.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Both spare flip-flops of the west kurtosis cluster were on the
       estimator's gated clock, which runs only while the last spectrum of a
       sub-integration passes. A fix to any of the 124 registers of that half
       on the datapath clock or on ``clk_core`` had no usable spare nearer
       than 520 um.
     - medium
     - The spare flip-flops take their unit's clock nets in turn, most
       registers first, so each kurtosis cluster has one on the datapath
       clock and one on the estimator's.
     - floorplan check, place stage (clock nets of the spare flip-flops)
   * - T2
     - A spare flip-flop used for a new control bit, as the plan suggested,
       is unknown after reset, since its reset pin is tied inactive. In a
       four-state simulation of the kit's model with the domain reset
       applied, the spare's Q stayed X while the unit's registers read 0.
     - medium
     - The reset stays tied inactive, so that no spare loads the reset tree.
       The plan now says that a fix that needs a reset value also moves the
       reset pin to the unit's reset net, a metal change as well.
     - ``make xcheck`` on the netlist of any such fix
   * - T3
     - The hold-buffer check failed on a layout built with the change, with
       no fault of the spares: hold repair had turned ``scan_en_buffer`` into
       a delay cell, and the check found no clocked endpoint behind it,
       because the functional constraints hold ``scan_en`` at 0.
     - medium
     - A hold buffer whose timing fanout is empty is traced through the
       netlist to the registers that it reaches, and classed as scan when
       those are scan pins.
     - ``make hold_buffers``
   * - T4
     - The timing ECO removed every decap cell before a repair and placed
       the whole target again after it. For one added delay cell, 15,195 of
       36,108 decap cells went to new sites, 10,451 of them over 1 mm from the
       change, and the ECO's report of moved cells did not show it.
     - medium
     - The ECO records the decap cells before it removes them, and the decap
       stage puts each back on its own sites where these are still free,
       then adds only what the target still needs.
     - ``make eco`` under widened constraints (scratch run, not kept):
       35,798 of 36,118 decap cells back on their sites
   * - T5
     - The floorplan check printed "0 scan flops outside the chains" with
       18 spare flip-flops off the chains, because it counted only scan
       flip-flops with an open scan-data pin, and the spares' is tied.
     - low
     - The check counts every scan flip-flop that the chain walk does not
       reach, and prints the spare flip-flops apart.
     - floorplan check, place and final stages
   * - T6
     - The plan gave about 1,000 um\ :sup:`2` for the spare clusters, but
       the kit's LEF gives 303 um\ :sup:`2` a cluster, 2,727 um\ :sup:`2` in
       all. The hold-buffer check still divided by an area that held the
       spare cells and their tie cells.
     - low
     - The plan gives 2,730 um\ :sup:`2`, and the hold-buffer check leaves
       spare and spare tie cells out of its standard-cell area.
     - ``make hold_buffers``
   * - T7
     - The decap spread check counted 74 bins of 200 um that hold rows, 6 of
       them wholly under the blockages of the macro channels, so its 90% bar
       let only one usable bin go empty.
     - low
     - The check counts only bins that hold fill or decap cells, that is,
       bins that had free sites.
     - floorplan check, final stage

Cases that showed no fault: the decap target recomputed from the plan's
figures (1.23 nF) and the capacitance of ``sg13g2_decap_8``, which a scratch
AC simulation of the kit's netlist put at 35.4 fF against the plan's 36 fF;
decap cells in halos, blockages or off the rows (none); room left along the
SRAM pin edges and in the pass-through regions; fanout of the leaves that
the spare flip-flops join (5 to 8, the limit is 8) and their clock arrival
within their unit's range; hold of a spare flip-flop wired into a fix, which
the cluster's buffer covers; the scan shift and four-state simulations of the
routed netlist; and the sign-off's structure, equivalence and crossing checks,
which passed on a layout with the spares and with no entry that names them.

Fourth review: revision B, weight hold
--------------------------------------

The reviewer had the requirements, the plan with its ECO section, the revised
interface document, the RTL change, the ECO script and a routed trial of it,
and worked the commit crossing, the first bin of a long integration, START
against first-pass mode, core and ring resets, the write enable at the
weight memory and the stitched scan flip-flops through them. Faults U1 to U7
are the reviewer's. U8 and U9 were found while the bench was written from the
revised document.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The patch held no model or bench change, so the revised bench was
       1.1's: it masked ``MU`` to its low four bits and never committed
       HOLD 1. Every HOLD mutant would have survived.
     - high
     - The patch carries the revised model and bench, with a run of its
       own for HOLD and the HOLD windows in the windows run.
     - ``test=hold``, ``test=windows``, mutants of the revised design
   * - U2
     - The trial's timing read the 1.1 constraints, so the HOLD crossing
       from ``clk_ring`` to ``clk_core`` was timed as a synchronous path. It
       was the worst hold path (0.034 ns at the fast corner) and had no
       delay bound.
     - medium
     - The revised constraints add the HOLD capture register to the crossing
       ends, the sign-off configuration and the variant's reports take them,
       and the hand-off views are written with them.
     - sign-off of revision B (``slack``, ``exceptions``, ``crossings``)
   * - U3
     - The ring reset row said a reset before STATUS commit pending rises
       drops the commit. A reset between edges E + 3 and E + 5 lets a
       captured commit go ahead, although pending rises only at E + 5. The
       corrected row (asserted before E + 3: dropped) was wrong again when
       the synchronizer took the withdrawal one edge late, which the
       late-edge sweep found (a reset just before E + 3 carried the commit
       out).
     - low
     - The row gives the bound by the edge at which core takes the withdrawn
       request (E + 3 or earlier: dropped), so ``rst_ring_n`` asserted before
       E + 2 drops the commit, at or after E + 3 carries it out, and between
       the two either outcome is allowed.
     - ``test=windows`` (withdrawal taken at E + 3 and E + 4), ``make
       hold-late-edges``
   * - U4
     - The plan said the new path from stage-4 HOLD into the weight
       memory's write enable was no faster than the old one. It skips the
       old path's buffer and the new inverter, and so became the pins'
       shortest path (hold 0.221 ns at the fast corner against 0.294 ns in
       1.1, by a timing query on the sign-off's extraction of each layout).
     - low
     - The plan says so, and the run record gives sign-off's figures.
     - sign-off of revision B (``slack``)
   * - U5
     - "HOLD 0 behaves exactly as 1.1 on every port" was false at
       ``scan_out``, since three chains are longer, and at ``MU`` bit 7,
       which reads back what was written.
     - low
     - The document says "at every functional port", names the read-back,
       and the integration notes give the new chain lengths.
     - ``make hold-checks`` (scan shift)
   * - U6
     - The constraint named the capture register's pin exactly, so under an
       instance prefix at chip level it would no longer match, and the
       crossing would be timed with a hold check.
     - low
     - It matches the pin as a pattern, as the other crossing ends do.
     - hand-off views of revision B
   * - U7
     - The paragraph on telling revision B apart split the list of
       commands, its test write is ignored while a commit is busy, and it
       left bit 7 set, so the next COMMIT would hold the weights. The
       canceller section still said every spectrum writes back.
     - low
     - The paragraph follows the list and gives the procedure (wait for
       BUSY commit 0, write, read, write back the old value), and the
       canceller section names the hold.
     - ``test=hold`` (MU read-back)
   * - U8
     - The document gave no edge for the weight write-back. With HOLD, a
       START after a core reset reads the stored weights, so which
       write-backs the reset cut off became visible (a core reset at the
       last bin left sideband-bins 1013 to 1021 different).
     - medium
     - The core timing table gives the write-back edge (k + 10 + s), and
       the core reset table says that write-backs due at r + 1 or earlier
       are made.
     - ``test=windows`` (core reset at the last bin), ``test=hold``
   * - U9
     - After an incomplete spectrum in the first sub-integration the RTL
       takes a pending commit at the next spectrum, which the document did
       not say and the model did not do, so every dump word differed. This
       holds for release 1.1 and M as well.
     - medium
     - The revised document says that such a cut restarts the long
       integration, whose first spectrum takes a pending commit, and the
       revised model follows. Release 1.1's document stays as it was.
     - ``test=hold`` (a cut in sub-integration 0, with HOLD and with M)

Cases that showed no fault: HOLD as the fifth value held by the commit
crossing, captured with the others and cleared by a core reset; every
sideband-bin of one long integration seeing one HOLD for its first-pass
decision and its write-back, with bins of the previous integration still in
the pipeline keeping the old one; START with HOLD in use, with a commit
pending, with COMMIT in the same byte and while running; a core reset alone
with HOLD in use, including the write enable against the macro's hold
window; and shift mode, where each spare flip-flop sits on its successor's
clock leaf, no chain crosses a new tree and the scan-enable nets keep within
the fanout limit.

Fifth review: respin of revision B, clock arrival for hold
----------------------------------------------------------

The reviewer had the requirements, the plan with its section on clock arrival
for hold, the constraints of revision B and revision B's routed database with
its extraction, and worked a west input at fast and slow, the hops between
pass-through stages, an east output at fast, a channelizer input at slow, an
SRAM address pin with its read path, the scan hops and the sign-off's
port-register check at each corner through it, timing the cases on revision
B's database. The first layouts of the respin were made while the review
ran, and the plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The west inputs count from the pin, so only stage 1's own arrival
       helps them. Keeping 1.1's trunk, stage 1 can only lose its tap's three
       pads, 0.344 ns at slow, not the 0.45 ns that its worst input needs.
       ``pt_in_data[121]`` then keeps 0.020 ns of slack at slow, under the
       margin, and every west bit keeps a cell, against the 6 estimated.
     - medium
     - The plan places the other taps against stage 1's unpadded arrival and
       estimates 129 small cells for the west inputs.
     - ``make hold-needs`` and the hold-buffer table on the respin (run r11)
   * - V2
     - The reader tap alone spans 0.456 ns at slow, from the dump buffer's
       read clock to ``m_axis_tdata[19]``, so with its mean 0.45 ns after
       stage 1 the domain spreads over 0.56 ns, and a pad that lands 0.05 ns
       late takes it past 0.6 ns.
     - medium
     - The taps are padded against a reference taken once from the unpadded
       taps, stage 1's arrival plus 0.45 ns, so no tap chases another. The
       skew is checked over every sink at every corner.
     - clock targets and the sign-off's ``clocks`` on the respin
   * - V3
     - Padding against the latest tap, as the plan first said, cannot
       converge: unpadded, the reader tap is 0.19 ns later than the others,
       so stage 1 could never be 0.45 ns ahead of it without pads on every
       tap in turn.
     - low
     - As for V2. The tree step logs the tap means of every round.
     - the clock tree step's log (run r11)
   * - V4
     - The plan's cell delays were taken at 23 fF. As placed,
       ``sg13g2_dlygate4sd3_1`` gives 0.546 / 0.344 / 0.236 ns and
       ``sg13g2_buf_1`` 0.103 / 0.063 / 0.042 ns at slow, typical and fast.
       The need counted port buffers that repair had turned into delay
       cells, one ``sg13g2_buf_1`` too much on 124 east outputs.
     - low
     - The estimate uses the delays as placed and credits the port buffer:
       about 650 cells.
     - the hold-buffer table on the respin (run r11)
   * - V5
     - The plan put the east port registers 0.14 ns after the new mean. They
       are about 0.24 ns after it (stage 1 0.32 ns before), and the plan mixed
       derated and plain arrivals.
     - low
     - Figures corrected and their basis stated. Both are within 0.5 ns and
       the sign-off's 0.75 ns for ``clk_fmt``.
     - clock targets and the sign-off's ``clocks`` on the respin
   * - V6
     - The plan expected up to 20 cells on scan hops out of stage 1 and
       stage 2. Those hops keep 0.16 ns or more at fast. The one scan need
       left is the functional-mode hop through chain 0's lockup latch, from
       ``clk_ring`` to ``clk_core``, one small cell.
     - low
     - Text corrected.
     - the hold-buffer table on the respin (run r11)

Cases that showed no fault: the hops between pass-through stages, which keep
at least 0.55, 0.30 and 0.15 ns of hold slack at slow, typical and fast; one
cell on each east output once its port buffer is credited; one cell on each
channelizer bit at slow; an SRAM address pin (``u_psum_ram`` ``B_ADDR[4]``)
whose clock pin arrives 0.29 ns before its register, and the read paths of
every macro, with at least 1.53 ns of setup slack against the 1.2 ns budget;
the lockup hops between trees in shift, with more than 3 ns; the insertion
limit; and the absence of clock latencies in the constraints. Not worked by
the reviewer: the core tree trial with strong buffers, and the offsets on
routed rather than estimated wires.

Sixth review: revision C, a commit after a ring reset
-----------------------------------------------------

The reviewer had the requirements, the plan with its section on revision C,
the patch on revision B's sources with the revised interface document, the
ECO script, and the respin's database before and after the ECO. The reviewer
worked the replacement against every unit that takes the captured values,
the responder's state through a replacement, the document's new edges, the
ECO's gates in every state of their inputs, the crossing's held data and the
plan's counts, with a simulator on a copy of the revised RTL and bench and a
timing query on both databases. The review ran after the ECO's first build,
and the ECO, the documents and the bench were then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The ECO's replacement term did not take the acknowledge. With pending,
       withdrawn and the acknowledge all high, a state that operation never
       reaches, the layout captured and the RTL did not, so the sign-off's
       equivalence check found 63 registers whose next states differ.
     - high
     - The gate that blocks a taken commit also takes the acknowledge, so
       the ECO's next states equal the RTL's in every state.
     - the sign-off's ``equiv`` on revision C (run r13)
   * - C2
     - Revision C's model and bench were those of revision B. The model
       applied the earlier commit where the document takes neither, and no
       run took a replacement, so a mutant that holds the replacement low
       would survive.
     - high
     - The model takes the replacement as the document gives it, and the
       commit run places bin 0 at every edge from E - 1 to E + 6 of a
       replacement, reads STATUS at E + 1 and resets the ring again inside
       the new commit's check. At the nominal clocks no SNAPSHOT can be
       captured at E + 2 to E + 4, so STATUS commit pending there is
       modelled but not read.
     - ``test=commit`` on revision C's RTL and netlists, and its mutants
       (run r13)
   * - C3
     - A second ring reset in the new commit's three-cycle check drops both
       commits, since the earlier values were overwritten at the capture. The
       document's ring reset row said that core carries out a request that it
       had seen.
     - medium
     - No change to the logic, which has one register set for the captured
       values. Revision C's document states the case, and the plan gives
       the reason.
     - the second ring reset of ``test=commit`` on revision C (run r13)
   * - C4
     - The document said that a new commit meeting an earlier one that is
       being applied while stopped takes effect at the next long
       integration. The RTL applies it at once, still stopped, at E + 7.
     - low
     - Document corrected: the new commit then takes effect as any commit.
     - the blocked cases of ``test=commit`` on revision C (run r13)
   * - C5
     - The plan said that the capture enable's path is the only one that
       changes. The ECO adds paths into the capture registers from the
       datapath's valid bits, the framing logic and the spectrum counters,
       and their setup slack falls from about 7 to 3.2 ns on the reviewer's
       estimate.
     - low
     - Plan corrected. The paths still meet setup with room.
     - the sign-off's ``slack`` on revision C (run r13)

Cases that showed no fault: no unit takes a mix of old and new values and no
commit is half applied, at the tags of bin 0, at ``m_q`` and ``n_q``, in the
loads of the canceller and kurtosis stages while switching, or in the apply
while stopped; the responder after a replacement (pending, a count of 3,
withdrawn and the acknowledge low), with ``done`` never in the same cycle,
under a core reset and with two ring resets and three commits; the
document's edges E + 1, E + 2 and E + 5 and STATUS commit pending at E + 2 to
E + 4; every tap of the ECO, the walk to the capture gate, the polarities and
the fanout; the crossing, where a replacement captures only on the rising
request of a COMMIT that the ring holds; the count of nets routed again; and
that only the commit's responder can meet a new request after a ring reset.
Not worked by the reviewer: a gate-level simulation of the ECO's netlist, and
a SNAPSHOT inside the window E + 2 to E + 4.

Seventh review: the 120 MHz speed grade
---------------------------------------

The reviewer had the requirements, the plan with its section on the speed
grade, the speed grade's limits and the kit's Liberty and LEF views, and
worked by reading and calculation, with no flow or simulation. The review
ran after the speed grade's first layout (run r16), and the plan and the
layout hook were then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan's budget table keeps a setup repair margin of 1.2 ns for the
       canceller to kurtosis path, and the speed grade repairs to 0.2 ns. If
       routing took 0.67 to 1.11 ns from that path, it would end at -0.47 to
       -0.91 ns.
     - high
     - No change of the flow. The 1.2 ns bought extra slack on one path at
       10 ns; routing did not take it away (repaired to zero, the path kept
       0.67 to 1.11 ns after routing). The speed grade lost 0.13 ns from the
       tree to the ECO and ended at +0.061 ns on that path. The budget table
       now gives the speed grade's margin beside revision C's.
     - setup at slow of the speed grade's sign-off (run r16)
   * - G2
     - An SRAM read closes only with the SRAM clock early, and the plan's
       7.9 ns for the shortest read period ignores that revision C's 0.44 ns
       is where the tree builder happened to put it. With the SRAM clock at
       the register mean a read falls to -0.19 ns. With 0.44 ns and a
       register at the pin it keeps about 0.2 ns, so reads close at about
       8.13 ns, and 7.98 ns with the whole skew window.
     - medium
     - Plan corrected to about 8.1 ns (123 MHz). The early SRAM clock is not
       held by a separate check: the sign-off's setup check fails any read
       that loses it, and the clock check of the layout prints each SRAM's
       arrival against its domain.
     - the read class of ``make path-classes`` and the sign-off's setup
       (run r16)
   * - G3
     - The crossing bound of 8.333 ns is above the fastest receiving core
       period, 8.25 ns, and ``set_max_delay -ignore_clock_latency`` takes no
       uncertainty, so a crossing of 8.30 ns would pass the bound and break
       the plan's rule of one period at the fastest clock.
     - low
     - The bound stays at the limits' 8.333 ns, and the plan now states the
       rule's real margin. Qualified data is captured no sooner than two
       receiving edges after the request or acknowledge that enables it
       arrives, so a data path may exceed the request's by up to one
       receiving period. The worst functional crossing of the speed grade is
       6.79 ns.
     - the sign-off's crossings and exceptions checks (run r16)
   * - G4
     - The hook that moves read registers to the SRAM pins also moves the
       dump buffer's port-B registers on ``clk_fmt``, which have 15 ns of
       slack and share a tap whose group already spans most of the 0.6 ns
       window. The first layout's ``clk_fmt`` skew rose from 0.476 to
       0.548 ns. The cost on the paths out of the moved registers is not
       given.
     - low
     - No change of the layout. A second layout whose hook moved only the
       registers on ``clk_core`` routed at -0.027 ns and stopped in its
       timing ECO (run r16), so the first stands, with ``clk_fmt`` skew at
       0.548 ns, within 0.6 ns at every corner. The paths out of the read
       registers are in the class of other core logic, at +0.471 ns.
     - the clock check's ``clk_fmt`` skew and ``make path-classes`` (run r16)
   * - G5
     - The power goal of 70.6 mW is not among the locked limits, and
       scaling the nominal part's 59.12 mW goal instead of revision C's
       58.82 mW would give 70.94 mW.
     - low
     - No change. The goal is the speed grade's own, in its sign-off
       configuration, and it scales revision C's goal, since the speed grade
       is revision C's function.
     - the sign-off's goals check (run r16)
   * - G6
     - The reset rows of the plan's table of supported clocks give two core
       edges at the nominal period (20 and 16.7 ns), while the ring row
       takes the slowest clock (404 ns). Two edges of the slowest core clock
       are 20.2 and 16.83 ns.
     - low
     - Plan corrected to 20.2 ns and 16.9 ns.
     - the core reset runs of the bench at each run's own periods (run r16)

Cases that showed no fault: hold at an SRAM address pin at fast with the
SRAM clock earlier, which only gains; writes into the SRAMs at slow, whose
worst (4.29 ns) keeps at least 4.13 ns with the whole skew window spent;
the channelizer inputs (3.23 ns of setup, hold unchanged); the scan hop
between trees in shift, which the lockup latch holds for half a period; and
the workload's power and IR drop arithmetic (70.57 mW before the added
logic, about 0.047% of drop).

Eighth review: the compact outline
----------------------------------

The reviewer had the requirements, the plan with its section on the compact
outline, the compact limits and the kit's LEF and Liberty views of the
macros and cells, and worked by reading and calculation before the first
layout. The cases were the pin count of each edge against its free span and
pitch, the band's routing demand with the pass-through bus in place, the read
of the SRAM farthest from its capture logic at slow, hold at an SRAM address
pin at fast, a channelizer input at 4.5 ns, the ``clk_fmt`` span from its
east pin to pass-through stage 1, the scan hop between trees in shift, the
grid's drop with the decap that fits, and the workload's power. The plan was
fixed as below before any layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The requirements ask for a starting utilization of 52%. The compact
       core holds revision C's floorplan at 1,928,848 / 2,936,196 um\ :sup:`2`
       = 65.7%, and 52% would need a core of 3.709 mm\ :sup:`2`, revision
       C's, which the die limit of 3.0 mm\ :sup:`2` rules out. The plan held
       the check to 66% and still said every target was met.
     - high
     - The plan states the conflict. The compact floorplan is held to 66%
       with its reason, and the 52% target stands unmet for this
       configuration in ``signoff/pending`` with its figure.
     - the floorplan check on the compact settings, and the pending row
   * - H2
     - The estimate gave the reads revision C's slack "since the read
       registers sit at the pins in both", but revision C's placer puts them
       70 to 200 um away behind a buffer, and only the speed grade has the
       read-register hook. The plan also put the dump reader next to the
       port-B pins, which in the speed grade cost 0.07 ns of ``clk_fmt``
       skew.
     - medium
     - No hook in the compact flow. The reads are estimated from revision
       C's placement, and the dump reader is left to the placer.
     - ``make path-classes`` and the clock check on the compact database
   * - H3
     - The chip's straps feed VDD at seven heights and VSS at six, not six
       and seven, and the feed points fall from 344 and 301 to 266 and 228,
       so each carries 29 to 32% more, not 13%. The band's cells are also
       1.6 times as dense. The drop is nearer 0.05 to 0.06% than 0.045%.
     - low
     - Plan corrected. The figure stays far within 3%.
     - the sign-off's drop check with the compact feed points
   * - H4
     - Metal3's tracks are 0.42 um apart, not 0.48 um. The 1,617
       horizontal tracks are Metal3's 599 and Metal5's 1,018 together. A die
       of 4,841 sites also fits under 3.0 mm\ :sup:`2` (aspect 1.803).
     - low
     - Plan corrected; the chosen die is the largest at an aspect of 1.800.
     - review only
   * - H5
     - The compact limits carry no power goal, so nothing planned would
       hold the workload to 58.82 mW, which revision C meets by 6 uW.
     - low
     - The plan names the compact sign-off configuration with the
       ``power_mw`` goal of 58.82 mW and the compact feed points.
     - the sign-off's goals check on the compact configuration

Cases that showed no fault: the outline and the macro places on the site
grid, every pin group in a span clear of the macros' blockages at 1.41 to
2.93 um, the band's routing at about 20% with the bus in it, the read of
``u_acc_ram`` at slow with more than 1.2 ns of slack, SRAM address hold at
fast within what repair adds, the channelizer inputs at about 4.8 ns, the
``clk_fmt`` insertion of about 1.7 ns with the planned tap offsets, the
lockup latches' half period at each scan hop, 0.43 mm\ :sup:`2` of decap in
0.80 mm\ :sup:`2` of white space, and the power estimate.

Ninth review: revision D, a request beside a withdrawn one
----------------------------------------------------------

The reviewer had the requirements, the plan with its sections on crossings,
revision C and revision D, the interface document as revised for revision D,
and revision D's RTL of the responder and the sequencer. The cases were two
and three requests of one kind with a ring reset at every edge of the check
(X from E to E + 8), a commit whose withdrawn predecessor is tagged, taken,
switching or applied while stopped at each edge around the new one's E to
E + 5, a STOP, START or core reset in the middle, the core at 120 MHz, and
the constant accesses after a STOP. The reviewer traced them edge by edge
and confirmed the faults in a unit simulation of the sequencer. One fault
was found in an earlier draft of the RTL, fixed before the layouts, and is
listed first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The draft moved the second slot up, or took a new request into the
       first, at the edge at which the first slot's work was done. For a
       commit applied while stopped at edge c, the datapath loads mu and the
       bounds at c + 1 from the first slot's values, so a new commit taken
       at c put its mu and bounds into use beside the old M, N and HOLD,
       and a second ring reset then dropped it. The testbench's held
       requests run found the same mix (case 3 with X = E + 3: M of the
       earlier commit, mu and bounds of the new one).
     - high
     - A request is taken only into a free first slot, and the second slot
       moves up at the edge after the first one's work is done.
     - ``test=held_requests``, case 3
   * - J2
     - The second of two constant requests is accessed from I + 7 only if
       its own E + 6 is not later. With a STOP frame followed at once by a
       CONST_WRITE and the last bin before the STOP being bin 511 of a
       written dump, E = I + 3, and the access starts at I + 9 with the
       acknowledge at I + 13, against the document's I + 7 and I + 11.
     - medium
     - Document: from I + 7, or from its own E + 6 if that is later.
     - ``test=held_requests``, late second request trials
   * - J3
     - The document gave the third constant request's E as the first edge at
       which core samples it after the earlier of the two is done, I + 6
       after a STOP. The RTL takes it at I + 7, so its E is I + 5, and a
       third ring reset with X at I + 9 leaves it to be carried out, where
       the document predicted a drop. Its access and acknowledge edges were
       not given.
     - medium
     - Document: its E is the edge at which the earlier of the two is done,
       each request moves up at the edge after the one ahead of it is done,
       and the third is accessed from I + 13 and acknowledged at I + 17.
     - ``test=held_requests``, third request trials
   * - J4
     - The document said that both requests are carried out, the withdrawn
       one first, and also that a waiting withdrawn commit gives way at
       E + 5 and is never applied. The weight hold table's row for b < E + 5
       ignored a withdrawn commit that still waits, and the document still
       described revision C. The edge from which a commit that moved up can
       be taken was missing: it moves up at k + 15 after a bin 0 at k took
       the earlier one, and a bin 0 at k + 14 does not take it, which a
       framing error that cuts the first spectrum can reach.
     - low
     - Document reworded: commits are carried out in order except that a
       waiting withdrawn commit gives way, the weight hold row names the
       withdrawn commit's HOLD, and the move-up edge is given.
     - ``test=held_requests``, move-up trials; the commit run's replacement
       windows
   * - J5
     - The plan said that the second slot moves up within 14 edges (it is
       15), and rested three claims on the ratio of the ring and core
       clocks without saying so: START, STOP and SNAPSHOT never meet a held
       request, commits never need a third slot, and a COMMIT cannot meet a
       commit applied while stopped at the supported clocks, one of the
       three cases the plan listed.
     - low
     - Plan corrected, and the table of supported clocks gives the ratio
       and the edges. The bench reaches the third case with a ring clock of
       about 30 ns.
     - review only

Cases that showed no fault: a request taken at E + 2 into either slot and
checked over E + 3 to E + 5, and dropped with X at E + 3 or earlier, also
while it moves up during its check; a waiting commit's bin 0 at E + 4 taking
the earlier values and at E + 5 the new ones; no replacement while the
earlier commit is tagged, taken, switching or applied; no request taken
twice; no acknowledge for a withdrawn request, with BUSY and STATUS commit
pending consistent across the move-up; a core reset clearing both slots; a
START during the first access leaving the second for the next STOP, as the
document allows; the new ``*_queued_cdc_q`` registers enabled by the
synchronized request and matching the crossing constraints' patterns; 142
registers; and the same core-edge rules at 120 MHz. Not checked by the
reviewer: the full bench, a run with late synchronizer edges, synthesis and
layout, and the model.

The clock gates of the held values were added after the first layouts,
when the workload's power came out over its goals, and were reviewed in the
same way by a second reader, with the plan's paragraph on them, the RTL, both
modes' constraints and the clock-tree and scan scripts. The reader compared
the gated sequencer with an ungated copy under random stimulus (three seeds
of 200,000 cycles, with captures, queued captures, move-ups and core resets)
and ran the bench on three copies with one enable term dropped each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J6
     - The spare stage gives a unit's spare flip-flops its clock nets in
       turn, most registers first. The sequencer now has three, so its
       second spare flip-flop went onto the constants' gated clock, which
       pulses only at a capture. A fix of the sequencer's state such as
       revision B's, which needed both sequencer spares on ``clk_core``,
       would no longer fit.
     - low
     - ``SPARE_CLOCK_GATES_SKIPPED`` names the two gates, whose nets the
       spare stage and the floorplan check leave out.
     - the floorplan check at placement, and the hand-off's spare list

The second reader found the gates sound otherwise: every load of the gated
registers falls on an edge at which their gate is open, the datapath and the
constant memory read the same values at the same edges, the constant load
while stopped keeps its ungated wrapper and control (fault R5), ``scan_en``
opens both gates in shift, and the registers stay qualified data for the
constraints and the sign-off's crossing rules.

Surviving mutant
----------------

One mutant of the sign-off's draw survives every run: the snapshot request's
pending bit in core (``u_sequencer.u_snap_request.pending_q``) without its
reset. The mutants check of ``make bench`` passes with it (29 of 30 over all
modules against a bar of 26, and 20 of 20 in control logic), and it stays
listed here because no input can make an output differ.

The core reset leaves its synchronizer only just after a clock edge and is
still low at the next edge. At that edge the request synchronizer, the
acknowledge and the withdrawn bit are in reset. A pending bit that the reset
found set then clears itself, because the snapshot's done input is the bit
itself, and from that edge on the mutant holds the same state as the design.
Before that edge the bit reaches only the responder's own next state and the
capture term, which also needs the synchronized request, and that is 0 in
reset. The sign-off's proof cuts instances out, so there the synchronized
request is a free input that may be high during a reset, which the block never
allows, and the proof does not close.

A scratch sweep (not kept in the repository) in the sign-off's mutant build
agreed with this. Core resets of one, two and three cycles, asserted at each
of the first 70 core cycles after the ring slot of the SNAPSHOT command's data
byte, and a long reset released at each of those 70 cycles, gave the same ring
output byte for byte with and without the mutant (22,918 ring slots). Across
the sweep the snapshot moved from after the reset (status 0x02) to before it
(0x01), so the cycle in which the bit is set was met.
