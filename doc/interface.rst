bicske-sync interface specification
===================================

``bicske_sync`` takes a complex sample stream from the resampler on its west edge, derotates it and sends it east to
the equalizer with segment, field, training and lock flags. It returns a rate word to the resampler, is programmed
through the chip's register ring on its north edge, and gives the chip's memory test controller direct access to its
nine SRAMs. This document gives what is seen at the ports and in the registers, which is enough to verify the block
without its internals. The architecture and the physical plan are in the specification.

Cycle numbers below count rising edges of the clock named. "Cycle *t*" is the cycle that ends with the edge at which
an input presented in it is sampled. All figures hold for LANES = 16, the product's value, except where a formula in LANES is given.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 118.38 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation and memory test; 1 in scan test, where it bypasses both reset synchronizers and holds every
       macro access off (section Scan test)
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - clk, ring_clk
     - scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     - clk, ring_clk
     - scan chain outputs, low until the chains are stitched
   * - ``w_smp_tdata``
     - in
     - 24
     - clk
     - sample {Q[11:0], I[11:0]}, two's complement
   * - ``w_smp_tvalid``
     - in
     - 1
     - clk
     - sample valid; there is no ready, every valid sample is taken
   * - ``w_rate_word``
     - out
     - 24
     - clk
     - rate word to the resampler, unsigned, nominal 0x400000
   * - ``w_rate_valid``
     - out
     - 1
     - clk
     - one-cycle pulse with each rate word
   * - ``e_out_tdata``
     - out
     - 32
     - clk
     - derotated sample {Q[15:0], I[15:0]}, two's complement
   * - ``e_out_tuser``
     - out
     - 4
     - clk
     - [0] segment start, [1] field start, [2] training, [3] locked
   * - ``e_out_tvalid``
     - out
     - 1
     - clk
     - east sample valid; the equalizer has no ready
   * - ``n_ring_din``
     - in
     - 1
     - ring_clk
     - ring serial data in
   * - ``n_ring_frame_in``
     - in
     - 1
     - ring_clk
     - ring frame in
   * - ``n_ring_dout``
     - out
     - 1
     - ring_clk
     - ring serial data out, to the next block of the ring
   * - ``n_ring_frame_out``
     - out
     - 1
     - ring_clk
     - ring frame out
   * - ``n_bist_en``
     - in
     - 1
     - clk
     - memory test mode
   * - ``n_bist_sel``
     - in
     - 4
     - clk
     - macro: 0 to 3 cap_a0 to cap_a3, 4 to 7 cap_b0 to cap_b3, 8 prof, 9 to 15 none
   * - ``n_bist_men``, ``n_bist_wen``, ``n_bist_ren``
     - in
     - 1 each
     - clk
     - access enable, write, read
   * - ``n_bist_addr``
     - in
     - 9
     - clk
     - word address (prof uses [7:0])
   * - ``n_bist_din``
     - in
     - 32
     - clk
     - write data
   * - ``n_bist_bm``
     - in
     - 32
     - clk
     - bit write mask, 1 writes that bit
   * - ``n_bist_dout``
     - out
     - 32
     - clk
     - read data
   * - ``slot_active``
     - in
     - 1
     - clk
     - receiver time slot; low stops reception and most of the clock tree

Every output is driven from a register. The budgets at the ports are in the specification, section Clocks, resets
and modes, and in the sign-off limits.

Resets
------

Both resets assert asynchronously and are released through a two-flop synchronizer in their own domain. A domain
leaves reset at the second rising edge of its clock at which its reset pin is seen high. No port accepts a transfer
while the logic behind it is in reset.

Core reset
~~~~~~~~~~

While ``rst_n`` is low, samples are dropped, ``e_out_tvalid`` and ``w_rate_valid`` are low, ``w_rate_word`` is
0x400000, ``n_bist_dout`` is 0 and the BIST inputs are ignored. The register file, the loops, the sync state, the field
timer and the NCO return to their reset values. The ring keeps passing frames, and a frame addressed to the block is
answered not ready (section Register ring).

With ``rst_n`` first seen high at edge *e*, the core leaves reset at edge *e* + 1:

- a sample presented in the cycle that starts at edge *e* + 1 is the first one accepted, and it has field position 0
  (segment start and field start set) and NCO phase 0;
- ``w_rate_valid`` pulses in the cycle that starts at edge *e* + 2 with ``w_rate_word`` = 0x400000 (the reset value
  of ``RATE_NOMINAL``), so that the resampler returns to its nominal rate;
- the BIST inputs are taken from the cycle that starts at edge *e* + 1, so an ``n_bist_en`` held high through the
  reset counts as a rise in that cycle (section Memory BIST).

Ring reset
~~~~~~~~~~

While ``ring_rst_n`` is low, ``n_ring_dout`` and ``n_ring_frame_out`` are held low, so a frame passing through is cut.
The core keeps running and no register changes. After the release nothing is forwarded or decoded until
``n_ring_frame_in`` has been seen low: ``n_ring_dout`` and ``n_ring_frame_out`` stay low up to and including the ring
edge at which ``n_ring_frame_in`` is first seen low, and forwarding starts at the next edge. With ``ring_rst_n`` first
seen high at ring edge *r*, a frame that is in progress at the release or whose first bit is sampled at edge *r* + 2
or earlier is dropped whole (not forwarded and not decoded). A frame whose first bit is sampled at edge *r* + 3 or
later is forwarded, and if it is addressed to the block it is accepted.

The register crossing
~~~~~~~~~~~~~~~~~~~~~

Ring requests cross into the core with a toggle handshake, which both resets clear as one unit. Each domain raises a
clear request when its own reset asserts, and both halves of the handshake stay cleared until the other domain has
echoed it. The crossing holds for up to five ring cycles after a core reset is released and about seven ring cycles
after a ring reset is released. Both are well before the decode point (frame bit 16) of a frame that starts after
the release, so the first frame that starts after ``rst_n`` rises is accepted, and so is the first frame that may
start after ``ring_rst_n`` rises.

The outcome of an access that meets a reset:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - read or write whose decode point falls while either domain is in reset or the crossing holds
     - answered not ready, nothing happens in the core
   * - read whose answer has not come back by frame bit 23 because the core entered reset
     - answered not ready
   * - write, core reset asserted after its decode point and before the ``ring_clk`` edge that samples frame bit 53,
       also when the reset is released before frame bit 55
     - answered not ready, nothing happens in the core
   * - write, core reset asserted from the ``ring_clk`` edge that samples frame bit 53 (at that edge either outcome)
       up to the edge that samples frame bit 55, too late to reach the ring side through its synchronizer
     - answered done, but the write is not performed and the register holds its reset value like every other
   * - write answered accepted, core reset asserted less than about one ring cycle after its last data bit
     - the write may be lost; the register then holds its reset value like every other
   * - write whose last data bit was sampled before the ring reset asserts, or core write under way when the ring
       reset asserts
     - completes once with the right address and data (the request and the held command are not reset)
   * - either reset alone, after any number of accesses
     - no access is created or repeated

Sample stream
-------------

A sample presented on the west port in cycle *t* (``w_smp_tvalid`` high) leaves on the east port in cycle *t* + 7,
if ``slot_active`` was high in cycle *t* and the core was out of reset. The latency never varies.

=========  ==========================================================================================
cycle      event for a sample presented in cycle *t*
=========  ==========================================================================================
*t*        sample and ``slot_active`` on the west port
*t* + 1    sample in the input register (S1), field position and flags taken, NCO advances at the end
*t* + 2    partial products (S2), rotated by the NCO phase of this sample
*t* + 3    sums (S3)
*t* + 4    rounded and saturated (S4); the correlator and the capture take it here
*t* + 5    transport (S5)
*t* + 6    transport (S6)
*t* + 7    ``e_out_tvalid`` high, ``e_out_tdata`` and ``e_out_tuser`` of this sample
=========  ==========================================================================================

``e_out_tvalid`` is high for one cycle per sample sent, so east transfers keep the spacing of the west samples.

Sample interval and overrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resampler delivers a sample every 5 or 6 cycles (5.5 on average). A sample presented fewer than 5 cycles after the
previous accepted sample is an overrun. It is still counted by the field timer and, with ``slot_active`` high in its
port cycle, derotated, captured and sent east with the same 7-cycle latency, but the correlator skips it.
``STATUS.overrun`` is set whether or not ``slot_active`` is high. The first sample after a core reset is never an
overrun.

A sample presented one cycle after the previous one is rotated by *P*\ :sub:`n-1`, the previous sample's own
accumulated phase (section Derotation), even when that sample was itself rotated by an earlier one's. From two cycles
apart on, every sample gets its own phase. The phase accumulation itself is not disturbed.

Derotation
~~~~~~~~~~

The NCO phase *P* is 24 bits, unsigned, with 2\ :sup:`24` one turn. Counting accepted samples from 0 after a core
reset, sample *n* is rotated by *P*\ :sub:`n`, with

::

    P0 = 0
    Pn+1 = Pn + Fn + Dn        (mod 2^24)

where *F*\ :sub:`n` is the carrier loop frequency used at sample *n* and *D*\ :sub:`n` the phase step of a loop update
applied at sample *n*, 0 otherwise (section Loops and rate word). The cosine *C* and sine *S* (12 bits, signed) are
read from a quarter-wave table indexed by the top ten phase bits:

::

    T[k] = round(2047 * sin(pi/2 * (k + 0.5) / 256)),   k = 0 .. 255, halves away from zero
    q = P[23:22], i = P[21:14]
    q = 0:  S =  T[i],        C =  T[255-i]
    q = 1:  S =  T[255-i],    C = -T[i]
    q = 2:  S = -T[i],        C = -T[255-i]
    q = 3:  S = -T[255-i],    C =  T[i]

With the input *I*, *Q* (12 bits)::

    yi = I*C + Q*S             yq = Q*C - I*S            (exact)
    out_i = sat16((yi + 64) >>> 7)
    out_q = sat16((yq + 64) >>> 7)

``e_out_tdata`` = {out_q, out_i}. Here ``>>>`` is an arithmetic shift (rounding toward minus infinity) and satN
clamps to the signed N-bit range. The correlator uses ``out >>> 4`` (12 bits) and the capture buffers store
{out_q, out_i}.

Flags
~~~~~

The flags of a sample are those of its field position (section Field timing), taken when it is in S1.

============  =============================================================================================
bit           set when
============  =============================================================================================
0             the sample is the first of a segment (sample offset 0)
1             the sample is the first of a field (segment 0, sample offset 0)
2             the sample lies inside an enabled training span (``TRAIN0_POS``, ``TRAIN1_POS``), within that
              span's own segment; a span that would run past the segment end is cut there
3             the sync state is lock in the cycle the sample is in S1
============  =============================================================================================

The training flag follows a ``TRAIN0_POS`` or ``TRAIN1_POS`` write from the next sample on, while the correlator and
the capture take the new position at the span's next start.

Time slots
----------

``slot_active`` is registered every cycle. The run state follows it two cycles later and is forced low while memory
test is active or being entered. A sample is correlated and captured only if ``slot_active`` was high in its port
cycle (so that it is sent east) and run is high in its S4 cycle. A sample presented while ``slot_active`` is low is
never correlated or captured, even when ``slot_active`` rises in the next two cycles and run is therefore high in its
S4 cycle: it counts as a sample with run low, so a span start, a search period start or a capture start on it is
dropped. The NCO, the field timer, the loops, the ring and the register file keep running whatever the slot, so a
sample's phase and flags do not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - behaviour
   * - ``slot_active`` low in cycle *t*
     - the sample presented in cycle *t* is accepted (NCO, field timer, overrun) but not sent east, correlated or
       captured
   * - samples already sent before the fall
     - leave normally, the last one 7 cycles after its port cycle; ``e_out_tvalid`` then stays low
   * - span being correlated when run falls
     - dropped without a result; no decision and no lock miss
   * - span being captured when run falls
     - dropped, its window freed
   * - window already closed when run falls
     - re-estimated, and its loop update applied at the usual sample (section Capture and re-estimate)
   * - clock gates
     - the stream datapath gate closes when the last sent sample has left, the correlator gate once the lanes are
       flushed and the earlier sums in flight have reached the profile (the sum closed by the last correlated sample
       before the fall is dropped with the lanes), and the capture and re-estimator gates when every
       closed window has had its loop update (at once if none is closed)
   * - ``slot_active`` high again in cycle *t*
     - the sample presented in cycle *t* goes east in cycle *t* + 7
   * - correlation and capture after the rise
     - start again at the next span start reached with run high (the next search period in search)

Samples must keep arriving while ``slot_active`` is low, because a closed window's loop update waits for its 512th
sample. The sync state is kept through an idle period.

Field timing
------------

The field timer gives every accepted sample a field position (segment, sample offset). Segments are 1,664 samples,
and a field is ``FIELD_SEGS`` segments. The first sample after a core reset has position (0, 0), and each accepted
sample advances it by one. A field parity bit, 0 after reset, toggles whenever the position moves to (0, 0), by
advance or by a load.

The sync state machine loads the timer at its decisions, in the S4 cycle of the decision sample and in place of that
cycle's advance. A sample whose S1 falls in or before that cycle takes its position as usual, and the first sample
after it gets the loaded position. An overrun one to three cycles after the decision sample therefore moves the
loaded position one sample later. For a search hit this moves the candidate start one sample later, which the verify
decision then corrects. A write to ``FIELD_SEGS`` takes effect at once, and if the current segment is then
beyond the field the timer returns to segment 0 at the end of the current segment.

Spans are placed by field position. With *E* the expected start of a span and *L* = 128 x chunks its length:

==============  ===============================  ================  ===================================
span            expected start *E*               chunks            reference
==============  ===============================  ================  ===================================
field sync      segment 0, sample 8              8                 PN511, 512 symbols
training 0      ``TRAIN0_POS`` segment, offset   ``TRAIN0_POS``    training sequence, ``TRAIN0_SEED``
training 1      ``TRAIN1_POS`` segment, offset   ``TRAIN1_POS``    training sequence, ``TRAIN1_SEED``
==============  ===============================  ================  ===================================

- The correlator tests 5 x LANES hypotheses, and hypothesis *c* = 5 x LANES / 2, rounded down, is on time (40 of 80
  at 16 lanes, 62 of 125 at 25). Correlation of a span starts at position *E* - *c*. For the field sync at 16 lanes
  this is sample 1,632 of the last segment of the previous field.
- Capture of a span starts at position *E* - 16 and takes *L* + 32 samples (16 of margin on each side). For the field
  sync this is sample 1,656 of the last segment.
- A training span must lie inside one segment with 64 samples of margin on each side: offset of at least 64, and
  offset + *L* + 64 at most 1,664. The block does not check this.

Reference sequences
~~~~~~~~~~~~~~~~~~~

Each symbol covers two samples, and a symbol bit of 1 is +1 and 0 is -1.

- PN511: a 9-bit Fibonacci LFSR *s* started at 0x002, output bit s[8], feedback
  s[8] ^ s[7] ^ s[5] ^ s[4] ^ s[2] ^ s[1] shifted in at s[0]. This is the PN511 of ATSC A/53 Part 2, section 5.3.2.1
  (x\ :sup:`9` + x\ :sup:`7` + x\ :sup:`6` + x\ :sup:`4` + x\ :sup:`3` + x + 1, pre-load 010000000), which begins
  0000 0001 0111 1111 1100 1010 1010 1110. The field-sync reference is its first 512 symbols, so the last symbol
  repeats the first.
- Training: a 16-bit Fibonacci LFSR *t* loaded with the seed (a seed of 0 is taken as 1), output bit t[15],
  feedback t[15] ^ t[13] ^ t[12] ^ t[10] shifted in at t[0].

Correlation and sync state
--------------------------

Only correlated samples (accepted with ``slot_active`` high, not an overrun, run high in S4) advance the correlator.
A span start that falls on an overrun is taken at the next correlated sample. A start that falls on a sample with run
low, or on a sample presented while ``slot_active`` is low (section Time slots), is dropped, so only an
overrun defers a start. When overruns defer several span starts to one correlated sample, the latest of them is
correlated, and the others are dropped and not counted.

- Hypothesis *h* (0 to 5 x LANES - 1) sees the reference delayed by *h* correlated samples. Its complex sum restarts at each
  128-sample chunk and closes at the chunk's last sample. References are binary, so a sum is the sample (``out >>> 4``)
  added or subtracted. The sums are exact in 20 bits.
- The magnitude of a closed sum is max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1). The profile of hypothesis *h* is the
  magnitude of its first chunk in the span, plus that of each further chunk, saturated at 2\ :sup:`32` - 1.
- As each hypothesis adds its last chunk, its profile is compared with the running peak, and a strictly larger one
  replaces it (so the lowest hypothesis wins a tie). The running peak is cleared when hypothesis 0 closes its first
  chunk. The span's result (peak and hypothesis) is latched when the last hypothesis closes its last chunk, and it is
  loaded into ``PEAK`` and ``PEAK_IDX``.

The sync state (``STATUS.state``) is search (0), verify (1) or lock (2), and search after a core reset.

- **Search.** The reference is the first 64 PN511 symbols, started as a one-chunk span at every correlated sample
  whose sample offset is 0 modulo 128 in even fields and 64 modulo 128 in odd fields (the field parity). A period
  tests the field-sync starts 0 to 5 x LANES - 1 samples after its own start, so two fields cover all 128 offsets (but see
  Restarted search periods). Periods overlap. At correlated sample *n0* + 255 of a period that started at *n0*, if
  its peak is at least ``SEARCH_THR``, the timer is loaded so that the next sample gets segment 0, offset 264 - idx
  (which puts the candidate start at offset 8), the periods in flight are dropped, and the state becomes verify.
- **Verify.** The next field sync is correlated. At its decision, a peak of at least ``VERIFY_THR`` moves to lock,
  anything else back to search.
- **Lock.** The field sync and each enabled training span are correlated. At each decision a peak below
  ``LOSS_THR`` counts a miss, and any other result clears the count. ``LOSS_COUNT`` misses in a row return to search
  and set ``STATUS.loss_event``.
- A span's decision is at correlated sample *n0* + *L* + 127, with *n0* the span's first correlated sample, so it does
  not depend on cycle timing. In verify (when it passes) and in lock (when it is not a miss), a peak at hypothesis
  idx other than *c* retimes the field: the next sample gets the current position + 1 - (idx - *c*), modulo the field
  length.
- A span whose correlation would start while the previous span is still being correlated is not correlated, and it
  is not counted anywhere. A span is being correlated from its first correlated sample up to and including its
  decision sample, so a span whose start falls on that decision sample is not correlated.

Restarted search periods
~~~~~~~~~~~~~~~~~~~~~~~~

A search period start restarts the reference, even while the previous period's reference is still running. The
earlier period then closes no chunk and has no result of its own, and the restarting period is correlated in full.
This happens whenever the next start comes fewer than 128 correlated samples after a period's own start:

- the last period of every odd field, because the first period of the next field starts 64 samples later;
- a period with an overrun among the 128 samples from its grid sample on, because the grid counts overruns and the
  correlator skips them. A period whose grid sample is an overrun is one of these, and its start waits for the next
  correlated sample. The last period of an even field is restarted only if 65 or more of the 192 samples from its
  grid sample on are overruns, since the next grid sample is 192 samples on.

At most three search periods are kept until their decisions. A start that finds three periods open, none of them
deciding at that sample, takes the place of the oldest of them that was restarted, and that period makes no
decision. One of the two oldest is always a restarted period, because all three started within the last 255
correlated samples, so every period with a result of its own makes its decision. Without overruns no more than two
periods are open at a start.

A search decision uses the result latched since the previous decision, or a peak of 0 at hypothesis 0 if there is
none. A result latched in the cycle of a search decision is kept for the next decision. A period without a result
therefore stays in search unless ``SEARCH_THR`` is 0 (a hit then loads offset 264), and ``PEAK`` and ``PEAK_IDX``
keep their values. Note that because the last period of an odd field never has a result of its own, no search period
tests a field sync that starts in the last 48 samples of the block's field.

Overruns between the two starts can bring the restarting period's result ahead of the earlier decision. Below, the
starts are *d* correlated samples apart, and *g* is the number of cycles between the port cycles of the earlier
period's correlated samples *n0* + 254 and *n0* + 255.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - *d* >= 48, or *d* = 47 and *g* <= 8
     - the earlier period decides on a peak of 0, the later one on its own result
   * - *d* = 47 and *g* = 9
     - the later period's result is lost, and both decide on a peak of 0
   * - *d* <= 46, or *d* = 47 and *g* >= 10
     - the earlier period decides on the later period's result, so a hit loads the timer at the earlier decision
       and drops the later period; without a hit the later period decides on a peak of 0

Capture and re-estimate
-----------------------

In lock, with run high and no memory test, each span is captured into a free window (A before B) from its capture
start at position *E* - 16. A capture start on a sample presented while ``slot_active`` is low is dropped as with run
low: the span is neither captured nor counted in ``SPAN_SKIP``. The window holds the *L* + 32 consecutive accepted samples from that start, word *k*
the *k*-th of them (*k* = 0 to *L* + 31), even if the timer is loaded while the window is captured. A capture start
that falls on a decision sample sees the state before that decision. A capture that is running, or a window that has
closed, when the state leaves lock goes on as usual: the capture ends, and the window is re-estimated and applied.
A ``TRAIN0_SEED`` or ``TRAIN1_SEED`` write acts at the span's next correlation start and at its next capture start,
so a span that is being correlated, captured or re-estimated keeps the seed it started with. A span that starts
while a capture runs or while both windows are busy is skipped and counts in ``SPAN_SKIP``. Its correlation goes on
as usual.

A closed window w[0 .. *L* + 31] (w = {q, i}, 16 bits each) is re-estimated with its span's reference r\ :sub:`k`
(symbol k >> 1), *k* = 0 to *L* - 1::

    E  = sum w[15+k] * r_k        P  = sum w[16+k] * r_k        Lt = sum w[17+k] * r_k
    P1 = sum over k < L/2 of w[16+k] * r_k                     P2 = P - P1
    mag(z) = max(|zi|, |zq|) + (min(|zi|, |zq|) >> 1)
    et     = mag(E) - mag(Lt)
    et_n   = 0 if mag(P) = 0, else sat16((et << 12) >>> msb(mag(P)))
    phase_err = CORDIC(P)
    s = max(0, msb(max(|P1i|, |P1q|, |P2i|, |P2q|)) - 14)
    a = P1 >>> s,  b = P2 >>> s                               (per component, 16 bits)
    d = b * conj(a):  di = bi*ai + bq*aq,  dq = bq*ai - bi*aq
    freq_err = (sext24(CORDIC(d)) << 8) >>> (6 + msb(chunks))

msb(x) is the position of the highest set bit (0 for x = 0). CORDIC(z) returns a 16-bit angle (2\ :sup:`16` one
turn)::

    s = max(0, msb(max(|zi|, |zq|)) - 18);  x = zi >>> s;  y = zq >>> s;  ang = 0
    if x < 0:  x = -x;  y = -y;  ang = 0x8000
    for i = 0 .. 13:
        if y >= 0:  x, y, ang = x + (y >>> i), y - (x >>> i), ang + AT[i]
        else:       x, y, ang = x - (y >>> i), y + (x >>> i), ang - AT[i]
    AT = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

Both updates of an iteration use the values from before it, and ang wraps in 16 bits. Note that a vector whose
larger component is below 2\ :sup:`18` is not scaled up, so its angle grows coarse as it shrinks: CORDIC(1, 0) is
63,739 (about -10 degrees). The sums of a real span are far above that.

The window's results are applied at the sample tick (S1) of the 512th sample after its last captured sample,
counting every accepted sample. If the re-estimate has not finished by then, they are applied at the first sample
after it finishes. At that sample ``TIMING_ERR``, ``PHASE_ERR`` and ``FREQ_ERR`` take the window's results, and the
window is released one cycle later.

A window closes four cycles after the S1 cycle of its last captured sample. Its re-estimate starts in the next
cycle, or, if the other window is being re-estimated then, in the cycle after that one finishes. It takes
128 x chunks + 172 cycles, plus one cycle for each doubling that brings msb(mag(P)) up to 12 when mag(P) is below
2\ :sup:`12` (at most 12), so at most 312 cycles for one chunk and 2,104 for 15. A re-estimate that would end before
the previous window's results have been applied ends in the cycle after that application.

A window is disturbed if its captured samples other than the first (words 1 to *L* + 31) include the sample of an
applied loop update, or a sample of a timing offset period (the 2\ :sup:`TIM_PLEN` samples that start with a timing
update, section Loops and rate word). In cycles, a loop application at a sample's S1 cycle counts if it falls between
the S4 cycles of the window's first and last words, inclusive, so with intervals under three cycles the edge can move
by one sample. A disturbed window reports its errors but does not update the loops, and ``REEST_DISCARD`` counts it
instead of ``REEST_COUNT``. A discarded update disturbs nothing. Note that with 1-segment fields and an enabled
training span after the field sync, the training span's update falls inside the next field-sync capture, so every
field-sync window is discarded.

Loops and rate word
-------------------

Both loops update at the sample at which a window's results are applied, unless the window is disturbed or memory
test is active.

- Carrier loop. F (24 bits, signed) becomes sat24(F + (freq_err >>> ``CAR_KI``)), and the phase step
  D = (phase_err << 8) >>> ``CAR_KP`` is added to the NCO phase once. Both act on the NCO advance at the update
  sample itself, so the next sample is the first to see them. F is held between updates. A write to ``CAR_FREQ`` sets
  F, and later samples use the written value.
- Timing loop. With G the number of samples between the previous timing update (or the core reset) and this one,
  saturating at 2\ :sup:`24` - 1 and not counting samples during memory test, and g = msb(G):

  ::

      Rf = clamp(Rf + ((et_n << 26) >>> (g + TIM_KI)), -2^39, 2^39 - 2^15 - 1)
      R  = (Rf + 2^15) >>> 16
      O  = sat24((et_n << 10) >>> (TIM_PLEN + TIM_KP))

  Rf is the integral rate held with 16 bits below the step of the rate word (40 bits, 0 after a core reset), and R is
  Rf rounded half up to that step. The bounds are exactly the values of Rf whose R fits in 24 signed bits.
  The offset O is active for 2\ :sup:`TIM_PLEN` samples starting with the update sample, and a new update starts
  the period again. With ``TIM_PLEN`` = 0 the offset never reaches the rate word. Memory test freezes the offset
  count, and the rate word keeps its offset until the count resumes.

The rate word is ``RATE_NOMINAL`` + R + (O while the offset is active), clamped to 0 to 2\ :sup:`24` - 1. One step
of the word is 2\ :sup:`-22` of the nominal rate (0.238 ppm at 0x400000). The timing loop has negative feedback only
if a word above ``RATE_NOMINAL`` makes the resampler's samples later. The loops' gain and stability depend on the
resampler's response to the rate word, which the block does not know, so the reset values of ``CAR_GAIN`` and
``TIM_GAIN`` are only a starting point and the chip must set both for its resampler.
``w_rate_word`` changes only together with a ``w_rate_valid`` pulse, and pulses come:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pulse
     - word
   * - cycle that starts at edge *e* + 2 after a core reset (section Core reset)
     - 0x400000
   * - cycle after the timing update sample's S1 cycle (its port cycle + 2)
     - ``RATE_NOMINAL`` + R + O (or + R alone with ``TIM_PLEN`` = 0)
   * - cycle after the last sample of the offset period (the 2\ :sup:`TIM_PLEN`-th, counting the update sample)
     - ``RATE_NOMINAL`` + R
   * - three core cycles after the core performs a ``RATE_NOMINAL`` write, also during memory test
     - the new ``RATE_NOMINAL`` + R (+ O if active)

A pulse can come with an unchanged word, and two pulses can come in consecutive cycles. Events that fall in the same
cycle give one pulse carrying all of them.

Register ring
-------------

The ring is a serial daisy chain through the demodulator's blocks on ``ring_clk``. A frame is
``n_ring_frame_in`` high for exactly 58 consecutive ring cycles, with the bits sent most significant first on
``n_ring_din``. Frames are separated by at least one ring cycle with ``n_ring_frame_in`` low.

=========  ==========  =============================================================
bits       frame bit   field
=========  ==========  =============================================================
[57:50]    0 to 7      block id; ``bicske_sync`` is 0x2C
[49]       8           1 write, 0 read
[48:42]    9 to 15     register address
[41:34]    16 to 23    turnaround, ignored and forwarded unchanged
[33:2]     24 to 55    data: write data, or read data on the way back
[1:0]      56, 57      status: 01 done, 10 not ready, left as sent by other blocks
=========  ==========  =============================================================

"Frame bit *b*" is the ring cycle in which bit *b* is on ``n_ring_din``.

Forwarding
~~~~~~~~~~

``n_ring_dout`` and ``n_ring_frame_out`` are ``n_ring_din`` and ``n_ring_frame_in`` delayed by exactly one ring cycle,
inside and between frames. A frame for another block passes unchanged. In a frame for ``bicske_sync`` the block
replaces the data field of an accepted read and the status field of every such frame.

Answers
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - request
     - data field out
     - status out, and effect
   * - read, accepted
     - register value, sampled in the core at the fifth ``clk`` edge after the ring edge that samples frame bit 16
     - 01
   * - write, accepted
     - unchanged
     - 01; the core performs the write at the fifth ``clk`` edge after the ring edge that samples frame bit 55
   * - not ready
     - unchanged
     - 10; nothing happens in the core

The block decides in frame bit 16, once the id, write flag and address are in. A frame is not ready if the core is
in reset, if the crossing still holds after a reset, or if the previous write has not been acknowledged by the core
(which cannot happen with both clocks running at their rates). A read is sent to the core at once and must be
answered before frame bit 24, or it is answered not ready. A write is sent once its last data bit is in, unless the
crossing has held in a ring cycle since the decision, in which case it is answered not ready. A synchronizer that
resolves late can move the read sample or the write to the sixth ``clk`` edge. Reads have no side effects. Writes to
read-only or unmapped addresses are answered done and ignored, and reads of unmapped addresses return 0.

Registers
---------

Addresses are 7 bits. Bits not listed read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 7 15 8 13 57

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0xB5C00100
     -
   * - 0x01
     - FIELD_SEGS
     - RW
     - 313
     - [8:0] segments per field. Only [8:0] is taken, then 0 is stored as 1 and values above 313 as 313 (a write
       of 512 stores 1).
   * - 0x02
     - SEARCH_THR
     - RW
     - 0x00C000
     - [23:0] search peak threshold, compared with the 32-bit profile sum
   * - 0x03
     - VERIFY_THR
     - RW
     - 0x00040000
     - [31:0] verify peak threshold
   * - 0x04
     - LOSS_THR
     - RW
     - 0x00020000
     - [31:0] a lock peak below it is a miss
   * - 0x05
     - LOSS_COUNT
     - RW
     - 3
     - [3:0] misses in a row that end lock; 0 is stored as 1
   * - 0x06
     - TRAIN0_POS
     - RW
     - 0
     - [31] enable, [27:24] chunks (0 is stored as 1; the reset value 0 acts as 1), [20:12] segment, [10:0] sample
       offset of the span start
   * - 0x07
     - TRAIN0_SEED
     - RW
     - 0xACE1
     - [15:0] training LFSR seed (0 acts as 1)
   * - 0x08
     - TRAIN1_POS
     - RW
     - 0
     - as ``TRAIN0_POS``
   * - 0x09
     - TRAIN1_SEED
     - RW
     - 0x1D2B
     - [15:0]
   * - 0x0A
     - CAR_GAIN
     - RW
     - 0x21
     - [3:0] KP shift, [7:4] KI shift
   * - 0x0B
     - TIM_GAIN
     - RW
     - 0x821
     - [3:0] KP shift, [7:4] KI shift, [11:8] PLEN (offset length 2\ :sup:`PLEN` samples)
   * - 0x0C
     - RATE_NOMINAL
     - RW
     - 0x400000
     - [23:0] nominal rate word; every write gives a ``w_rate_valid`` pulse
   * - 0x0D
     - CAR_FREQ
     - RW
     - 0
     - [23:0] carrier loop frequency F (signed, NCO units per sample); a write sets F, a read returns the current F
   * - 0x10
     - STATUS
     - RO, W1C
     - 0
     - [1:0] sync state (RO), [2] overrun (W1C), [3] loss_event (W1C), [4] memory test active (RO), [5] run (RO)
   * - 0x11
     - PEAK
     - RO
     - 0
     - [31:0] peak of the last span or search period
   * - 0x12
     - PEAK_IDX
     - RO
     - 0
     - [6:0] hypothesis of that peak, 0 to 5 x LANES - 1
   * - 0x13
     - TIMING_ERR
     - RO
     - 0
     - [15:0] et_n of the last window applied (signed)
   * - 0x14
     - PHASE_ERR
     - RO
     - 0
     - [15:0] phase_err of the last window applied (2\ :sup:`16` one turn)
   * - 0x15
     - FREQ_ERR
     - RO
     - 0
     - [23:0] freq_err of the last window applied (signed, NCO units per sample)
   * - 0x16
     - RATE_INT
     - RO
     - 0
     - [23:0] current integral rate R, rounded from Rf (signed, section Loops and rate word)
   * - 0x17
     - SPAN_SKIP
     - RO
     - 0
     - [15:0] spans not captured, saturating
   * - 0x18
     - REEST_COUNT
     - RO
     - 0
     - [15:0] windows that updated the loops, saturating
   * - 0x19
     - REEST_DISCARD
     - RO
     - 0
     - [15:0] disturbed windows, saturating
   * - others
     -
     - RO
     - 0
     - read 0, writes ignored

A register read returns its value in the core cycle the read is performed. A write is stored in one cycle, and the
units use the new value from the next cycle on: thresholds at the next decision, gains at the next update, span
positions at the next span start. ``STATUS`` bit 4 is high while the macros are switched to their BIST port
(cycles *t0* + 2 to *t1* + 1 of section Memory BIST). Bit 5 is the run state of section Time slots, so it reads 0
while memory test is active or being entered, whatever ``slot_active`` is.

Memory BIST
-----------

The chip's memory test controller reaches each macro through the north BIST port. The inputs pass two register
stages, and the selected macro's read data return through one output register.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rule
     - value
   * - access presented in cycle *t*
     - performed if ``n_bist_en`` is high in cycles *t* - 1, *t* and *t* + 1, and ``n_bist_men`` is high with exactly
       one of ``n_bist_wen`` and ``n_bist_ren``
   * - write
     - written into the macro at the end of cycle *t* + 2, bits with ``n_bist_bm`` = 1 only
   * - read
     - data on ``n_bist_dout`` from cycle *t* + 5, held until the next performed read replaces them
   * - read after write
     - a read presented one cycle after a write to the same address returns the written data
   * - back-to-back accesses
     - one per cycle, reads and writes mixed
   * - ``n_bist_sel`` 9 to 15
     - no macro is accessed; a read returns 0
   * - ``n_bist_dout`` after a core reset
     - 0

The macros need their enables low in the cycle before and the cycle after their BIST enable changes. For
``n_bist_en`` rising in cycle *t0* (low in *t0* - 1), the macros switch to the BIST port at the start of cycle
*t0* + 2, and every macro access, functional or BIST, is blocked in cycles *t0* + 1 and *t0* + 2. For ``n_bist_en``
falling in cycle *t1*, the macros switch back at the start of cycle *t1* + 2 with the same guard in *t1* + 1 and
*t1* + 2. So the first access may be presented in cycle *t0* + 1 and the last in cycle *t1* - 2, and a read presented
then is still returned in cycle *t1* + 3.

Entering memory test (from cycle *t0* + 1):

- the correlation in progress, the capture in progress and every re-estimate are dropped without a loop update, and
  both windows are free;
- the sync state, the carrier frequency, the integral rate and the timing offset count are held, while ring writes
  to ``CAR_FREQ`` and ``RATE_NOMINAL`` still act;
- the NCO, the field timer and the east stream keep running.

On leaving, the functional units are released in cycle *t1* + 3 and run rises in cycle *t1* + 4 if ``slot_active``
is high. Correlation and capture start again at the next span start, and the profile and capture contents are not
kept. BIST works with ``slot_active`` low or high.

Memory test needs ``test_mode`` at 0. With ``test_mode`` at 1 no access reaches a macro, so a write is lost and a read
returns the word that the macro last read (release 1.1 performed such accesses).

A core reset clears the BIST port at once, so a reset asserted while BIST accesses are in flight changes the macros'
BIST enable without the guard cycles. The contents of the macros are then not defined. The chip should end memory
test, with ``n_bist_en`` low from cycle *t1*, before it asserts ``rst_n`` in cycle *t1* + 3 or later.

Scan test
---------

Scan test runs with ``test_mode`` at 1 throughout, ``scan_en`` at 1 in shift and at 0 in capture. The reset pins then
reach every flop directly, every clock gate is open in shift, and no macro takes an access in shift or in capture.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rule
     - value
   * - ``test_mode`` rising
     - at least one ``clk`` cycle before the first shift edge
   * - ``test_mode`` falling
     - only while ``rst_n`` is low; the block must be reset after scan test in any case
   * - macro accesses
     - none while ``test_mode`` is 1, whatever the shifted or captured registers hold
   * - macro outputs in capture
     - the word that each macro last read before ``test_mode`` rose, held; pattern generation must treat the macros
       as black boxes with unknown outputs
   * - memory contents after scan test
     - those before it, unless an access was in flight in the cycle in which ``test_mode`` rose

Release 1.1 let the macros take the accesses that the shifted registers presented, so their contents were lost in
scan test.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ring write to ``CAR_FREQ`` and a carrier update in the same cycle
     - the write wins: F is the written value from the next sample on. The update's phase step and its own sample's
       advance still take place.
   * - W1C write to ``STATUS`` and a sticky bit set in the same cycle
     - the set wins, and the bit stays 1. ``STATUS.overrun`` is set in the S1 cycle of the overrun sample (its port
       cycle + 1), and ``STATUS.loss_event`` in the cycle after the S4 cycle of the decision sample (its port
       cycle + 5).
   * - ``RATE_NOMINAL`` write and a timing update
     - order is free: both take effect, and each pulse carries the word of its cycle (one pulse if they meet in one
       cycle)
   * - ring read and a register update in the same cycle
     - the read returns the value before the update
   * - BIST and functional access to a macro
     - BIST wins: the functional work is dropped and the loops and sync state are held (section Memory BIST)
   * - capture writes and re-estimate reads
     - cannot meet: a window is written only while it is being captured and read only after it is closed, until its
       release at its loop update
   * - profile read-modify-write and the peak search
     - cannot meet: the peak search takes the sum being written back and never reads the memory
   * - two sub-block sums for the profile
     - cannot meet: at most one hypothesis closes a chunk per sample, and sums reach the profile at least four cycles
       apart at intervals of 5 and 6 cycles
   * - span start while a capture runs or both windows are busy
     - skipped and counted in ``SPAN_SKIP``; its correlation is not affected
   * - two or three span captures that start at the same sample
     - the first in the order field sync, training 0, training 1 is captured if the row above allows it, and every
       other one is skipped and counted in ``SPAN_SKIP`` on its own
   * - span start while the previous span is still being correlated
     - not correlated, not counted
   * - timer load and a sample in the same cycle
     - the load replaces the advance: the sample keeps its position and the next one gets the loaded position
   * - ``FIELD_SEGS`` written below the current segment
     - the timer returns to segment 0 at the end of the current segment
   * - loop update during a capture
     - the window is disturbed and counted in ``REEST_DISCARD`` (section Capture and re-estimate)
   * - two closed windows waiting
     - applied in the order they closed, each at its own sample
