Mollymawk-2SB interface
=======================

Mollymawk-2SB takes the channelizer's 512-bin spectra of the mixer's I and Q
outputs and of the reference horn, separates the two sidebands, cancels what
the reference horn sees, flags bins with interference by spectral kurtosis and
integrates the clean bins. The formatter reads each integrated spectrum as a
32-bit AXI4-Stream frame. The block also carries the autocorrelator's 129-bit
science bus from west to east, and it is configured over the 8-bit controller
ring. This document gives everything that can be seen at the ports and in the
registers, and it is the reference for the testbench and the model. It
describes release 1.1. Revision B adds a weight hold in ``MU`` bit 7 as a
metal change of this release, and its own version of this document comes
from the patch in ``eco/``.

Ports
-----

All ports are plain wires. Every input is sampled by a register at the pin
and every output comes straight from a register, except ``m_axis_tready``,
which is used in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 100 MHz, from the channelizer
   * - ``clk_fmt``
     - in
     - 1
     -
     - 40 MHz, from the formatter
   * - ``clk_ring``
     - in
     - 1
     -
     - 10 MHz, from the controller ring
   * - ``rst_core_n``, ``rst_fmt_n``, ``rst_ring_n``
     - in
     - 1 each
     - none
     - active-low reset of each domain
   * - ``chan_valid``
     - in
     - 1
     - core
     - a bin is on the bus
   * - ``chan_first``
     - in
     - 1
     - core
     - with ``chan_valid``, the bin is bin 0 of a spectrum
   * - ``chan_i_re``, ``chan_i_im``
     - in
     - 12 each
     - core
     - mixer I output, two's complement
   * - ``chan_q_re``, ``chan_q_im``
     - in
     - 12 each
     - core
     - mixer Q output
   * - ``chan_r_re``, ``chan_r_im``
     - in
     - 12 each
     - core
     - reference horn
   * - ``pt_in_data``
     - in
     - 129
     - fmt
     - science bus from the west
   * - ``pt_out_data``
     - out
     - 129
     - fmt
     - science bus to the east, three cycles later
   * - ``m_axis_tdata``
     - out
     - 32
     - fmt
     - dump word
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1 each
     - fmt
     - AXI4-Stream valid and last
   * - ``m_axis_tready``
     - in
     - 1
     - fmt
     - AXI4-Stream ready
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - test
     - scan chains (``scan_out`` is tied low until the chains are stitched)

Channelizer input
-----------------

A bin carries I, Q and R together. ``chan_valid`` is high for one
``clk_core`` cycle per bin, at most every second cycle, and ``chan_first`` is
high with bin 0. There is no back-pressure. At the full rate bin 0 arrives at
cycle 0, bin 511 at cycle 1,022 and the next bin 0 at cycle 1,024, so one
spectrum takes 1,024 cycles.

Each input bin is processed twice, once per sideband. The sideband-bin of bin
``b`` and sideband ``s`` has the address ``a = 2b + s`` (``{b[8:0], s}``),
where ``s = 0`` is the upper sideband and ``s = 1`` the lower one. Every
memory that is indexed by sideband-bin, and the dump frame, use this address.

Framing rule
~~~~~~~~~~~~

A spectrum is passed to the datapath bin by bin as it arrives, so the rule
below decides at each bin. The last passed bin is the last bin that went into
the datapath.

* While the block is running and a spectrum is in progress, each bin without
  ``chan_first`` is passed until bin 511, which completes the spectrum.
* After a complete spectrum, a bin with ``chan_first`` starts the next
  spectrum.
* After an incomplete spectrum, after a start and after a reset, a bin with
  ``chan_first`` starts a spectrum only if it comes at least D = 5
  ``clk_core`` cycles after the last passed bin. The weight loop has the
  deepest read-to-write distance of the four read-modify-write loops, 4
  cycles, and the second sideband of a bin follows the first by one cycle.
  Bins before that are discarded without further counting.

The following are framing errors. Each one is counted once in
``FRAME_ERRORS``, the spectrum in progress is left incomplete, and the bin
that showed the error is not passed.

* A bin with ``chan_first`` while a spectrum is in progress (an early
  ``chan_first``).
* A bin in the cycle right after another bin (two bins closer than two
  cycles). This applies to bin 0 as well.
* A bin without ``chan_first`` after a complete spectrum (a 513th bin).

Errors are counted only while running. While the block is stopped every bin
is discarded.

An incomplete spectrum abandons the sub-integration in progress: the next
accepted spectrum is the first of a new sub-integration. If the incomplete
spectrum was the last spectrum of its sub-integration, the whole long
integration is abandoned as well, so the next accepted spectrum starts a new
long integration, no dump is offered for the abandoned one, and
``INTEGRATIONS_ABANDONED`` counts it. This keeps every bin of a dump
integrated over the same sub-integrations. (Take M = 64 and an early
``chan_first`` after bin 299 of spectrum 63: bins 0 to 299 have already been
added to the long accumulator, so only a restart keeps the dump even.)

A framing error after a complete spectrum (a 513th bin, or a bin one cycle
after bin 511) leaves no spectrum incomplete, but it abandons the
sub-integration in progress all the same, since the channelizer's framing
can no longer be trusted: the next accepted spectrum is the first of a new
sub-integration. The long integration goes on, as each of its spectra was
complete, and ``INTEGRATIONS_ABANDONED`` does not count it. (Take M = 16 and
a 513th bin after spectrum 3: the next accepted spectrum starts the
sub-integration again, which then runs for 16 more spectra.)

Arithmetic
----------

All values are two's complement integers unless stated. ``x >>> n`` is an
arithmetic right shift (rounding towards minus infinity), and ``sat16(x)``
clamps x to [-32768, 32767].

Separator
~~~~~~~~~

The constant word of bin b is ``{lsb_im, lsb_re, usb_im, usb_re}``, four
16-bit fields from bit 63 down to bit 0, each with 14 fractional bits (range
-2 to just under 2). For sideband s the separator uses c = usb for s = 0 and
c = lsb for s = 1, and computes y in units of half an input LSB::

    y_re = (I_re * 2^14 + c_re * Q_re - c_im * Q_im + 2^12) >>> 13
    y_im = (I_im * 2^14 + c_re * Q_im + c_im * Q_re + 2^12) >>> 13

With 12-bit inputs ``|y|`` is at most 20,480, so y always fits 16 bits and no
clamp is needed.

Canceller
~~~~~~~~~

The weight of each sideband-bin is ``w = w_re + j w_im``, two signed fields
of W = ``WEIGHT_WIDTH`` bits (14 to 16, 14 as built), with W - 2 fractional
bits, so its range is -2 to just under 2. The weight word is
``{w_im, w_re}`` in the low 2W bits of the 32-bit memory word. With W' =
W - 3::

    z_re = sat16(y_re - ((w_re * r_re - w_im * r_im + 2^(W'-1)) >>> W'))
    z_im = sat16(y_im - ((w_re * r_im + w_im * r_re + 2^(W'-1)) >>> W'))

The sign-error LMS update uses csgn(z), whose parts are -1 for a negative
part and +1 otherwise, times conj(r)::

    d_re = s_re * r_re + s_im * r_im      (s_re = -1 if z_re < 0, else +1)
    d_im = s_im * r_re - s_re * r_im
    w_re' = satW(w_re + ((d_re * 2^(W-13)) >>> mu))
    w_im' = satW(w_im + ((d_im * 2^(W-13)) >>> mu))

satW clamps to the W-bit range. mu is the committed step exponent (0 to 15),
so a full-scale reference moves a weight by 2^-mu of full scale per spectrum.
The new weight is written back in every spectrum. In the first complete
spectrum after a start the old weight is taken as 0 for both z and the update,
so no clearing pass is needed. This first-pass mode lasts until one spectrum
has completed after the start, across any incomplete ones.

Sum format
~~~~~~~~~~

S1, S2, the long accumulator and the dump words share one unsigned 32-bit
format ``{e[5:0], m[25:0]}`` whose value is ``m * 2^e``. A word with e > 0
always has m[25] set, so the format is monotonic: a larger word is a larger
value, and the words can be compared as integers.

F(x) converts a non-negative exact value x to the format. For x < 2^26 it
gives e = 0 and m = x. Otherwise let k be the position of the leading one of
x, take e = k - 25, and round x / 2^e to the nearest integer m, ties to even.
If rounding gives m = 2^26, the result is m = 2^25 with e + 1. The sum
``A (+) B`` is F(value(A) + value(B)), formed from the exact sum and rounded
once. Values in this design stay below 2^69, far inside the format's range,
so there is no overflow handling.

Examples: F(2^26 + 1) = {1, 2^25} (a tie, rounded to even), F(2^26 + 3) =
{1, 2^25 + 2}, F(2^27 - 1) = {2, 2^25}.

Kurtosis and flags
~~~~~~~~~~~~~~~~~~

For each sideband-bin::

    p  = z_re^2 + z_im^2                 (exact, up to 2^31)
    P  = F(p)
    Q  = F(value(P)^2)                   (the exact square of P, rounded once)

In the first spectrum of a sub-integration S1 = P and S2 = Q are stored, and
in the others S1 = S1 (+) P and S2 = S2 (+) Q. After the update in the last
spectrum, the sideband-bin is flagged when::

    M * S2 * 4096 > H * S1^2    or    M * S2 * 4096 < L * S1^2

compared exactly on the values of the stored S1 and S2, with the committed M,
L and H. L and H are 16-bit bounds on M S2 / S1^2 with 12 fractional bits. For
Gaussian noise M S2 / S1^2 is close to 2 (for large M), so a typical window
is L = 0x1800 and H = 0x2800 (1.5 to 2.5). A bin with no power (S1 = S2 = 0)
is never flagged.

Integrator and dump
~~~~~~~~~~~~~~~~~~~

After each sub-integration, the long accumulator of each sideband-bin becomes
``T`` in the first sub-integration of a long integration and ``A (+) T``
otherwise, where T is 0 for a flagged sideband-bin and S1 for a clean one.
After N sub-integrations that result is written to the dump buffer instead,
and the next sub-integration starts a new long integration. A dump holds 1,024
words in the sum format, word a for sideband-bin a.

A dump is written only if the dump buffer is free when the last spectrum of
the long integration starts. Otherwise the dump is dropped, counted in
``DUMPS_DROPPED``, and the accumulator restarts all the same. Once the last
word of a written dump is in the buffer, the dump is offered to the fmt side
and counted in ``DUMPS_OFFERED``. The buffer is busy from then until the fmt
side has sent the last word of the frame (or was reset while sending it), and
this holds across a core reset as well.

Configuration
-------------

The committed values are M (spectra per sub-integration, 16 to 64), N
(sub-integrations per dump, 1 to 65,535), mu (0 to 15) and the bounds L and H.
Core clamps M to 16..64 and takes N = 0 as 1. A commit made while the block is
stopped and its pipeline has drained takes effect at once. A commit made while
running takes effect at the start of the next long integration, whose first
spectrum and all later ones use the new values, while the bins of earlier
spectra still in the pipeline finish with the old ones. So a long integration
always uses one setting throughout. (Take M = 64 and N = 100, and a commit of
M = 16 after 50 sub-integrations: the dump still sums 6,400 spectra, and the
next long integration uses M = 16.) The commit completes, and
``BUSY.commit`` falls, only once the values are in use.

After a core reset the committed values are M = 16, N = 1, mu = 8, L =
0x0000 and H = 0xFFFF, which are also the reset values of the ring
registers. A core reset does not restore earlier commits, so software commits
again after it.

Start and stop
~~~~~~~~~~~~~~

START makes the block run and starts afresh. The next accepted spectrum is
the first of a new long integration, in first-pass mode for the weights as
well. A START while running restarts in the same way. STOP takes effect at
once. No further bin is passed, the current long integration is abandoned
without a dump, and the pipeline drains within 24 cycles. Bins passed before
the stop complete, so a spectrum whose bin 511 was passed before the stop
still counts, and its dump (if it was the last) is still offered. STOP does
not wait for a commit in progress. A pending commit is applied once the
pipeline has drained, and then acknowledged.

Constants
~~~~~~~~~

The 512 constant words are loaded and read back over the ring. Core carries
out a constant request only while stopped and drained, so the separator never
reads a word that is being written. A request made while running waits until
the block is stopped. The constants are kept through every reset; only a new
load changes them.

Controller ring
---------------

A ring frame is three bytes on three consecutive ``clk_ring`` cycles with
``ring_in_valid`` high: a header ``{response, write, node[5:0]}``, a register
address and a data byte. Every byte sampled at a rising edge leaves on
``ring_out_data`` after the next rising edge, with ``ring_out_valid`` equal
to the ``ring_in_valid`` it came with, so the ring delay is one cycle.

A frame with response = 0 and ``node`` equal to the block's node number
(``NODE_ID``, a parameter, 5 as built) is answered in place: its header leaves
with response = 1, the address byte unchanged, and the data byte replaced by
the register's value for a read, or by the written value for a write. A write
takes effect when the data byte is sampled. Every other frame, and every
response, is forwarded unchanged. A frame cut short by a gap in
``ring_in_valid`` is forwarded as received, writes nothing, and the next valid
byte is taken as a header.

Register map
~~~~~~~~~~~~

Registers are 8 bits. Unmapped addresses read 0x00 and ignore writes, as do
the read-only registers. Multi-byte values are little-endian.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0xB2
     - block identifier
   * - 0x01
     - ``COMMAND``
     - WO
     - 0x00
     - bit 0 START, bit 1 STOP, bit 2 COMMIT, bit 3 CONST_WRITE, bit 4
       CONST_READ, bit 5 SNAPSHOT; reads 0x00
   * - 0x02
     - ``BUSY``
     - RO
     - 0x00
     - bit 0 run, bit 1 commit, bit 2 const, bit 3 snapshot: the request is
       in progress
   * - 0x04
     - ``M``
     - RW
     - 0x10
     - bits 6:0, spectra per sub-integration
   * - 0x05, 0x06
     - ``N``
     - RW
     - 0x0001
     - sub-integrations per dump
   * - 0x07
     - ``MU``
     - RW
     - 0x08
     - bits 3:0, LMS step exponent
   * - 0x08, 0x09
     - ``LOW_BOUND``
     - RW
     - 0x0000
     - L, 12 fractional bits
   * - 0x0A, 0x0B
     - ``HIGH_BOUND``
     - RW
     - 0xFFFF
     - H, 12 fractional bits
   * - 0x0C, 0x0D
     - ``CONST_ADDR``
     - RW
     - 0x0000
     - bits 8:0, constant word address
   * - 0x10 to 0x17
     - ``CONST_DATA``
     - RW
     - 0x00
     - the 64-bit constant word, byte 0 at 0x10
   * - 0x20
     - ``STATUS``
     - RO
     - 0x00
     - snapshot: bit 0 running, bit 1 idle (stopped and drained), bit 2 dump
       buffer busy, bit 3 commit pending
   * - 0x21
     - ``FRAME_ERRORS``
     - RO
     - 0x00
     - snapshot, saturating count
   * - 0x22
     - ``DUMPS_DROPPED``
     - RO
     - 0x00
     - snapshot, saturating count
   * - 0x23
     - ``INTEGRATIONS_ABANDONED``
     - RO
     - 0x00
     - snapshot, saturating count
   * - 0x24
     - ``DUMPS_OFFERED``
     - RO
     - 0x00
     - snapshot, count modulo 256

The counters run in core. They are cleared by a core reset and by START, and
the ring sees them only through SNAPSHOT.

Commands
~~~~~~~~

Each command bit starts a four-phase request from the ring to core, and the
matching ``BUSY`` bit is high until it has completed. A command whose request
is still busy is ignored. While a request is busy, the registers it carries
ignore writes: M to HIGH_BOUND during a commit, CONST_ADDR and CONST_DATA
during a constant request.

* START and STOP share the run request, which carries the run level. When
  both bits are written together, STOP wins.
* COMMIT carries M, N, MU, LOW_BOUND and HIGH_BOUND.
* CONST_WRITE writes CONST_DATA to the constant word at CONST_ADDR.
  CONST_READ reads that word into CONST_DATA. When both bits are written
  together, the write wins.
* SNAPSHOT copies the core's status and counters into STATUS and the counter
  registers.

Dump stream
-----------

When a dump is offered, the fmt side sends one frame of 1,024 words in
address order, with ``m_axis_tlast`` on word 1,023, under the usual AXI4-Stream
rules: a word is transferred on a rising ``clk_fmt`` edge with
``m_axis_tvalid`` and ``m_axis_tready`` both high, and ``m_axis_tdata`` and
``m_axis_tlast`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready``
low. ``m_axis_tvalid`` is low between frames. The formatter may hold
``m_axis_tready`` low for any time; the core goes on integrating, and a dump
that falls due meanwhile is dropped.

Pass-through
------------

``pt_out_data`` shows the value sampled on ``pt_in_data`` three ``clk_fmt``
cycles earlier, bit for bit in the same order. There is no logic between the
three register stages, which sit at the west edge, in the middle and at the
east edge of the block.

Resets
------

Each domain has its own reset and leaves the other two running. A reset pin
is sampled by a two-flop synchronizer in its own domain. The domain leaves
reset at the second rising edge of its clock at which the pin is sampled high,
and the third such edge is the first that samples a port. While a domain is in
reset, no port of that domain accepts a transfer and its outputs are low.

``rst_fmt_n`` and ``rst_ring_n`` act at once when asserted. ``rst_core_n`` is
asserted through the synchronizer as well, two ``clk_core`` edges after it
falls, so that every register that drives an SRAM pin changes only just after
a clock edge. An asynchronous assertion could change the constant memory's
address inside its setup window while it is read and disturb stored words.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - core
     - The block stops with the reset configuration, the counters clear and
       the pipeline is emptied. The constants and the other memories keep
       their contents. A frame already offered to fmt is still sent, and the
       buffer stays busy until it has been sent. A ring request whose
       acknowledge the ring had not yet sampled is carried out after the
       reset (a START then starts the block).
   * - fmt
     - The pass-through and the stream output clear. A frame being sent is
       cut short without ``m_axis_tlast``, and the buffer becomes free. A dump
       offered while fmt is in reset is sent from word 0 once it leaves reset.
   * - ring
     - The ring registers return to their reset values and ring output is
       idle. A request in progress is dropped. Core keeps its committed values
       and goes on running. Core carries out a request that it had already
       seen, but a reset never starts or repeats one.

Shared resources
----------------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one address of a read-modify-write memory
     - never in the same cycle: an address comes round again only after
       1,024 cycles in a well-formed stream, and after D cycles otherwise
   * - constant load or readback and the separator's reads
     - never together: constant requests wait until stopped and drained
   * - dump buffer written by core and read by fmt
     - never together: the buffer belongs to one side at a time
   * - dump due while the buffer is busy
     - dropped and counted
   * - commit while running, or START, STOP and COMMIT together
     - each request completes on its own; a commit waits for the next long
       integration, or for the drain after a stop
   * - ring write to a register held by a busy request
     - ignored
   * - SNAPSHOT written together with START or STOP
     - the order is free, but the snapshot is whole: every counter in it is
       from before the START or every one from after it

Requests that meet in time
--------------------------

Some events change the outcome of others when they come a few cycles apart,
for example a SNAPSHOT taken as a counter steps, or a dump that falls due as
the formatter frees the buffer. This section gives the edge at which each
such event takes effect. Within ``clk_core`` the outcome is exact. Where a
synchronizer lies between the two events, it may take one edge more than the
table says, so both outcomes of that one edge are allowed, and from the next
edge on only the later outcome remains. Core edges are numbered, and a bin is
sampled at edge k when it is on the bus in the cycle before edge k.

Core timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - takes effect
   * - framing error in a bin sampled at edge k
     - ``FRAME_ERRORS``, and ``INTEGRATIONS_ABANDONED`` if counted, step at
       edge k + 2
   * - dump dropped, bin 0 of the last spectrum sampled at edge k
     - ``DUMPS_DROPPED`` steps at edge k + 2
   * - bin 511 of a written dump sampled at edge k
     - the dump is offered at edge k + 21: ``DUMPS_OFFERED`` steps, STATUS
       buffer busy rises and the fmt side is asked to send it
   * - commit taken by bin 0 of a long integration sampled at edge k
     - the commit completes at edge k + 14 (STATUS commit pending falls)
   * - last bin passed before a STOP, sampled at edge k
     - STATUS idle rises at edge k + 18, k + 21 if the bin writes the long
       accumulator or the dump buffer, and k + 22 if it is bin 511 of a
       written dump, or at the STOP's edge if that is later
   * - commit applied while stopped and drained, at edge c
     - STATUS idle reads 0 at edges c and c + 1, because the new mu is loaded
       into the datapath
   * - ``rst_core_n`` sampled low at edge r
     - the reset acts after edge r + 1: what edge r + 1 registers is
       cleared, except an offer of a dump, which survives
   * - ``rst_core_n`` released
     - STATUS idle rises at the edge after the core leaves reset

Framing has no crossing, so bin 0 in the cycle after a bin that was discarded
has one outcome: it is discarded as well and nothing is counted, because two
bins closer than two cycles never start a spectrum.

Ring requests in core
~~~~~~~~~~~~~~~~~~~~~

A command's request is raised at the ``clk_ring`` edge after the one that
samples the COMMAND data byte. Edge E is the first ``clk_core`` edge after
that, at which core's synchronizer first samples it, and a real part may take
E + 1 instead. The acknowledge rises at the edge given last.

.. list-table::
   :header-rows: 1

   * - request
     - core timing
   * - SNAPSHOT
     - copies status and counters as they stand after edge E + 1, so a change
       at edge E + 1 or earlier is in the copy and a later one is not;
       acknowledge at E + 3
   * - START, STOP
     - the run state, the counters' clear and STATUS running change at edge E
       + 6. After a STOP, bins sampled at edge E + 5 or earlier are passed and
       complete. After a START, bins sampled at edge E + 7 or later may start
       a spectrum, and a START while running discards the bin sampled at E +
       6, which cuts the spectrum in progress. Acknowledge at E + 6.
   * - COMMIT
     - STATUS commit pending from edge E + 5. Stopped and drained, the values
       are applied at E + 6. Running, bin 0 of a long integration sampled at
       edge E + 5 or later takes them, and an earlier one leaves them for the
       next long integration. After a STOP they are applied at the edge after
       idle rises. Acknowledge when applied.
   * - CONST_WRITE, CONST_READ
     - stopped and drained, the word is accessed from edge E + 6 and the
       acknowledge rises at E + 10. After a STOP the access starts at the
       edge after idle rises, and the acknowledge four edges later.

So a SNAPSHOT holds every counter and status bit from one edge: each one from
before an event or each one from after it, never a mix. A SNAPSHOT written
in a later frame than a STOP is taken after the drain whenever a ``clk_ring``
period spans at least nine ``clk_core`` periods, as at the nominal clocks and
with a 120 MHz core clock. Core then samples the two requests at least 27
edges apart, so the copy is taken at least 21 edges after the STOP's run
change even when the STOP's synchronizer takes an edge more, and the drain
ends within 21. A SNAPSHOT written with START or STOP is
taken first, as the synchronizers run in parallel and the run request waits
three more cycles, but software should treat that order as free.

A ring reset clears the request at once. Let X be the first ``clk_core`` edge
after ``rst_ring_n`` falls, the first at which core's synchronizer samples the
request low. With X at E + 3 or earlier, core drops the request and nothing
of it is carried out. With X at E + 4 or later, core carries out a START,
STOP, COMMIT, CONST_WRITE or CONST_READ with the values that it took at
E + 2, but it never acknowledges it, so the ring's registers keep their reset
values. A SNAPSHOT is dropped only with X at E or earlier, and otherwise core
takes a copy that the ring never reads. The synchronizer may take the low
request one edge late, so a real part may also carry out a request with X at
E + 3 (a SNAPSHOT with X at E).

Acknowledges on the ring
~~~~~~~~~~~~~~~~~~~~~~~~

The BUSY bit of a request is set from the ``clk_ring`` edge after the
COMMAND data byte, so a read frame that follows the command always sees it.
When core acknowledges at edge A, let Ra be the first ``clk_ring`` edge after
A. The ring copies the snapshot into STATUS to DUMPS_OFFERED, or the readback
into CONST_DATA, at edge Ra + 2 and drops the request. Let Ea be the first
``clk_core`` edge after that. Core drops its acknowledge at Ea + 2, and BUSY
falls at Rb + 1, where Rb is the first ``clk_ring`` edge after Ea + 2. When a
``clk_ring`` period is longer than three ``clk_core`` periods, as at the
nominal clocks, Rb is Ra + 3, so BUSY falls four to five ring periods after
the acknowledge. Each of the four synchronizers on the way may take one edge
more, so a read whose data byte is sampled between the nominal edge and the
one at which every synchronizer was late may return either value of the bit,
or either whole snapshot. A read before that window sees the old value, and
a read after it the new one.

A core reset that clears the acknowledge after the ring has sampled it ends
the request early, and the request is complete (see Core reset against other
events). BUSY then falls at Rb + 1, where Rb is the first ``clk_ring`` edge
after the reset acts at core edge r + 1, and at Ra + 2 at the earliest.

Dump buffer and formatter
~~~~~~~~~~~~~~~~~~~~~~~~~

The formatter takes the last word of a frame at ``clk_fmt`` edge F, and the
dump reader drops its acknowledge at F + 1. Core's synchronizer takes the
fall at the first ``clk_core`` edge after F + 1 (the second in a real part),
and from the edge after that the buffer is free and STATUS buffer busy
reads 0. So the buffer is free from the second ``clk_core`` edge after
F + 1, or the third in a real part. The last spectrum of a long integration
whose bin 0 is sampled at that edge or later writes its dump, and an earlier
one finds the buffer busy, so its dump is dropped and counted.

A dump offered at core edge D is sampled by the dump reader from edge F1,
the later of the first ``clk_fmt`` edge after D and the third edge at which
``rst_fmt_n`` is sampled high after its last release. With fmt running, F1
is simply the first ``clk_fmt`` edge after D. The reader takes the dump and
raises its acknowledge at F1 + 2 (F1 + 3 in a real part). ``m_axis_tvalid``
rises with word 0 at F1 + 6 (F1 + 7 in a real part), so the formatter can
take it at the edge after. An fmt reset before the acknowledge leaves the
dump offered, and it is sent whole from word 0 once fmt leaves reset. An
fmt reset after the acknowledge has risen and before the first word is taken
drops the frame without a word if core has seen the acknowledge, and the
buffer is free from the second core edge after the reset. Core's synchronizer
takes the acknowledge at the first ``clk_core`` edge after it rises (the
second in a real part). An fmt reset that clears the acknowledge before that
edge leaves the dump offered, so the frame is sent whole as above. No counter
shows the drop, as with a frame cut by an fmt reset.

An fmt reset that cuts a frame, whether the frame is moving or stalled by
``m_axis_tready`` low, clears ``m_axis_tvalid`` at once. Let X be the first
core edge after ``rst_fmt_n`` falls. STATUS buffer busy falls at X + 1 (X + 2
in a real part), and from that edge the buffer is free. So a SNAPSHOT whose
copy is taken after edge X - 1 reads 1 and one taken after X + 2 reads 0.
In between, the SNAPSHOT's own synchronizer and the acknowledge's make
either value possible in a real part. When neither synchronizer takes an
extra edge, the copy after X reads 1 and the one after X + 1 reads 0. In the
same way the last spectrum of a long integration whose bin 0 is sampled at
X + 1 or later writes its dump (X + 2 or later in a real part), and one
sampled at X or earlier finds the buffer busy, so its dump is dropped and
counted. A dump offered while fmt is in reset is sent once it leaves reset,
with F1 the third edge at which ``rst_fmt_n`` is sampled high, as above, so
word 0 comes at F1 + 6, or F1 + 7 in a real part.

Core reset against other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - core reset sampled at edge r, close to
     - outcome
   * - the offer of a dump, due at edge D
     - D at r + 1 or earlier: the dump is offered and sent whole. D later:
       it is never offered, and since the reset clears the counters it is not
       counted. This includes a reset at the last bin of a long integration.
       A frame is never cut by a core reset.
   * - a ring request
     - a request whose acknowledge the ring had sampled before the reset
       cleared it is complete. Any other request is carried out again after
       the reset, from the edge after core leaves reset, as if it had been
       written during the reset. A START or a COMMIT may so act twice, which
       leaves the block as one would. A COMMIT carried out again together
       with a START is in use from the first long integration after the
       START, as is a COMMIT written in the same COMMAND byte as START,
       whichever synchronizer takes an extra edge. A request that a ring reset withdrew
       is not carried out again, as the ring no longer holds it, so a
       withdrawn commit that still waits for its long integration is lost
       and the reset values stay in use.
   * - a SNAPSHOT
     - the copy holds the status from before the reset if the ring sampled
       the acknowledge, and otherwise the status after it (stopped, counters
       0). It is never a mix, given the reset length that the integration
       notes require.
   * - bins and spectra
     - bins sampled at edge r or later are not passed, and the spectrum in
       progress is lost with the pipeline
