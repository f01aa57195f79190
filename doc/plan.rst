bicske-sync specification
=========================

bicske-sync is the synchronization front end of the ATSC mobile (8-VSB) demodulator. It takes the resampled
complex baseband stream at two samples per symbol, removes the carrier offset with an NCO and a complex derotator,
finds the field sync and the M/H training spans with a bank of correlator lanes, stores each known span in one of two
capture windows, re-estimates timing and carrier error from the stored span, and closes a timing loop (through a rate
word to the upstream resampler) and a carrier loop (through the NCO). The derotated stream, with segment, field,
training and lock flags, goes east to the equalizer.

The block is one flat level, ``bicske_sync``, in IHP SG13G2 with nine single-port SRAM macros. It was first built on
sky130; the sky130 netlist is still synthesized from the same RTL as a second-source check. The ports and registers
are specified in the interface specification; this document covers the architecture, the numbers behind it and the
physical plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - mode func
     - mode shift
     - use
   * - ``clk``
     - ``clk`` port, chip PLL
     - 8.447 ns (118.38 MHz, 11 times the symbol rate)
     - 40 ns
     - all processing
   * - ``ring_clk``
     - ``ring_clk`` port
     - 50 ns (20 MHz), asynchronous to ``clk``
     - 40 ns
     - register ring interface

- Mode ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0. Mode ``shift`` holds ``test_mode`` at 1 and leaves
  ``scan_en`` free, so it times both shift and capture at 40 ns.
- Within ``clk``, every register group except valid bits, strobes and synchronizers is clocked through a clock gate
  that opens only when the group can change (section Idle power).
- ``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each asserts asynchronously and is released
  through a two-flop synchronizer in its own domain. With ``test_mode`` = 1 the synchronizers are bypassed, so the
  reset pins reach every flop directly.
- A core reset alone returns the datapath, loops, lock state and register file to their defaults. Samples are dropped
  and ``e_out_tvalid`` stays low while it lasts. The ring keeps passing frames, and a frame addressed to the block is
  answered not ready. In the first cycle after the release the nominal rate word is sent with a ``w_rate_valid`` pulse,
  so the resampler also returns to its default rate.
- A ring reset alone clears the ring interface and holds the ring outputs low. The core keeps running. After the
  release nothing is forwarded or decoded until ``n_ring_frame_in`` has been seen low, so a frame that is in progress
  at the release, or starts within three ring cycles of it, is dropped whole.
- The register handshake between the domains is reset as one unit. Each domain's reset raises a clear request that is
  passed to the other domain and acknowledged (a four-phase handshake through two-flop synchronizers, except the
  ring's clear request, which takes five flops into the core so that it arrives after any request sent before it). Both halves of
  the handshake are held clear while a clear request or its acknowledge is set. The held command and the held read
  data are not reset, so a core write that is already under way when the ring reset arrives completes with the right
  address and data. The core's acknowledge toggle is not reset by the core reset either, because a change made by the
  reset could be taken for an acknowledge; it is zeroed only while the ring side is known to be held. No access is
  created, replayed or split by a reset of one side.

Units and pipeline
------------------

The input stage, NCO, derotator, field timer and capture accept a sample in any cycle. The sample interval in normal
operation is 5 or 6 cycles (5.5 on average). A sample that follows the previous one by fewer than 5 cycles is still
derotated, counted, captured and sent east, but the correlator skips it and the sticky ``overrun`` status bit is set.

Stream path
~~~~~~~~~~~

The stream path has exactly seven register stages from the west input register to the east output register:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1
     - input register for sample and ``slot_active``; the sample's field position and flags are taken here
   * - S2
     - four 12 x 12 partial products and carry-save reduction
   * - S3
     - final adders and complex sums (25 bits)
   * - S4
     - round and saturate to 16 bits, merge the flags; feeds the correlator broadcast and the capture write
   * - S5, S6
     - transport registers, placed a third and two thirds of the way across the core
   * - S7
     - east output register

A sample on the west port in cycle *t* is on the east port in cycle *t* + 7. The latency is fixed because the
equalizer aligns the training flags to it and the carrier loop's stability assumes it, so the derotator's multiplies
must fit S2 and S3 at 8.447 ns.

The derotator multiplies by the conjugate of the NCO phasor::

    yi = I*C + Q*S        yq = Q*C - I*S        (25-bit exact)
    out = sat16((y + 64) >>> 7)

with C and S the 12-bit cosine and sine. The correlator takes ``out >>> 4`` (12 bits) and the capture stores
``{out_q, out_i}``.

Carrier NCO
~~~~~~~~~~~

The NCO phase P is 24 bits (2^24 is one turn). At each sample, P advances by the carrier loop's frequency F and, once
per loop update, by the proportional phase step D. The cosine and sine are looked up from the top ten phase bits and
registered before the next sample can reach S1, so no lookup lies on the stream path. Samples at least two cycles apart
each see their own phase. A sample only one cycle behind the previous one (an overrun) is rotated with the previous
sample's phase, and the accumulation goes on undisturbed. The table holds a quarter wave of 256 entries::

    T[k] = round(2047 * sin(pi/2 * (k + 0.5) / 256)),   k = 0 .. 255

and the quadrant (P[23:22]) selects the signs and the mirrored index.

Correlator bank
~~~~~~~~~~~~~~~

LANES = 16 lanes each time-share five lag hypotheses, one per cycle in slots 0 to 4 after each correlated sample, so
the window is 5 x LANES = 80 samples and hypothesis 40 is on time. The requirements accept 16 to 32 lanes. This
design supports 16 to 25 and checks the range at elaboration, since above 128 hypotheses two hypotheses close a
sub-block in the same sample period. LANES was planned at 24 and set to the lower bound of 16 after the first
synthesis (section Size).

- References are binary. The field-sync reference is PN511 (binary in 8-VSB); the M/H training reference is the sign
  of each training symbol, which costs about 1.2 dB of correlation gain (16/21 for uniform 8-level symbols).
- Sub-blocks are 64 symbols (128 samples) long. Each slot has a complex accumulator of 2 x 20 bits, which holds
  128 x 2048 exactly, including -2048 against a negative reference. Each accumulator sits behind its own clock gate,
  and so do the lane's reference taps, its closed-sum register and its dump chain stage (eight gates a lane).
- The 12-bit derotated sample is broadcast through a two-level register tree, with one root register and one
  register for each group of four lanes. The reference and its chunk marks travel lane to lane in a tapped shift
  register, one tap per correlated sample, so hypothesis *h* sees the reference delayed by *h* samples and only the
  sample fans out.
- Because each hypothesis is delayed by one more tap, sub-blocks are staggered by one sample, and at most one
  hypothesis closes a sub-block in any sample period.
- A lane copies a closed sum into its own register and hands it to the pipelined dump chain at slot 0 of the
  following correlated sample. The chain moves one lane per cycle toward the profile unit. A close in lane *l*
  followed by a close in lane *l* + 1 reaches the profile unit one sample interval minus one cycle later, so sums
  arrive at least four cycles apart at intervals of 5 and 6.

Profile, peak search and sync state machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude of each closed sub-block, max(\|I\|, \|Q\|) + min(\|I\|, \|Q\|)/2, is added into the 256 x 32 profile
memory at the hypothesis' address by read-modify-write, with saturation. The span's first sub-block writes instead of
adding. The memory holds one span's profile (80 words, at most 125 at LANES = 25). A read-modify-write takes four
cycles (read, macro access, read register, write), which the four-cycle spacing of the dump chain allows. The peak is
tracked as each hypothesis adds its last sub-block, and the span's result (peak and hypothesis) is latched when the
last hypothesis closes, so the peak search never reads the memory.

The sync state machine has three states:

- **Search.** The reference is PN511 chunk 0, repeated every 128 samples on a grid given by the field timer. Each
  period tests the 80 offsets 0 to 79 after its grid point. The grid moves by 64 samples every field, so two fields
  cover all 128 offsets modulo 128. The next field's first period restarts the reference 64 samples after the last
  period of an odd field starts, so that period has no result, and a field sync in the last 48 samples of the field
  is never tested (interface specification, section Restarted search periods).
  A period whose peak reaches ``SEARCH_THR`` gives a candidate field-sync start, the field timer is loaded to match it,
  and the state moves to verify.
- **Verify.** The window is centred on the expected field sync (hypothesis 40 is on time) and all eight chunks are
  correlated. A peak at or above ``VERIFY_THR`` moves to lock and corrects the field timer by the peak's offset from
  the centre; otherwise the state returns to search.
- **Lock.** The field sync and each enabled training span are correlated with the window centred. A peak below
  ``LOSS_THR`` counts a miss; ``LOSS_COUNT`` misses in a row return to search and set the sticky ``loss`` bit.
  A good peak off centre corrects the field timer.

Every decision takes effect at a fixed sample: 127 correlated samples after the span's reference ends. The chain and
read-modify-write latency (under 40 cycles) ends well within that margin, so the decisions do not depend on cycle
timing.

Field timer
~~~~~~~~~~~

The field timer counts samples in segments of 1,664 samples (832 symbols) and fields of ``FIELD_SEGS`` segments. The
field length is a register field (1 to 313) whose reset value is 313, the ATSC field. Tests program 1 or 2 segments,
which keeps every run under 50,000 cycles. The field sync starts at sample 8 of segment 0 (after the four-symbol
segment sync) and is 512 symbols long (PN511 and its first symbol again). Two training spans have their own position,
length (1 to 15 chunks of 128 samples) and seed registers.

- The field parity, which moves the search grid, toggles whenever the counters move to the field start, by advance
  or by a load, and is even after reset.
- A write to ``FIELD_SEGS`` takes effect at once. If the current segment is then beyond the field, the timer returns
  to segment 0 at the end of the current segment. The clamp to 1 to 313 is applied to bits [8:0] of the written
  value.
- The training flag marks a span inside its own segment only. A span that would run past the segment end is cut
  there, since a span is required to lie inside one segment with 64 samples of margin.

Capture buffers
~~~~~~~~~~~~~~~

Window A is cap_a0 to cap_a3 and window B is cap_b0 to cap_b3. Sample *k* of a window is stored in macro k[10:9] at
address k[8:0] as ``{Q[15:0], I[15:0]}`` from S4. In lock, each known span is captured with 16 samples of margin on
each side into a free window (A first). One capture runs at a time. A span that starts while a capture runs or both
windows are busy is skipped and counted in ``SPAN_SKIP``. A window is released one cycle after its loop update is
applied or discarded, not when its re-estimate ends, so a window's results and its contents stay together until they
are used.

Re-estimator
~~~~~~~~~~~~

The re-estimator reads the closed window at one word per cycle and forms early, on-time and late correlations
(offsets -1, 0 and +1 sample) against the regenerated reference, and on-time sums over the two halves of the span.
Sums are 27 bits per component, exact for 1,920 samples of 16 bits.
The post-processing (magnitudes, normalization, the complex product and both CORDIC runs) shares one 33-bit adder
and one shifter and does one operation per cycle, because the update sample leaves several hundred cycles after the
read pass.

- Timing error is \|E\| - \|L\|, scaled by 2^12 over the power of two at or below \|P\| (a leading-one detector and a
  shifter, in place of a divider), and saturated to 16 bits.
- Carrier phase error is the angle of P. Frequency error is the angle of P2 times the conjugate of P1, divided by the
  half-span length rounded down to a power of two. Both angles come from one iterative CORDIC (14 vectoring
  iterations, 16-bit angle) used twice.
- Only words 15 to *L* + 16 of the window are read. A re-estimate takes 301 cycles for a span of one chunk, 428 for
  two chunks, 1,197 for the field sync and 2,104 for a 15-chunk span. The loop update is applied with the
  512th sample after the window's last captured sample, which is 2,560 to 3,072 cycles after the close at intervals
  of 5 to 6, within the 4,096-cycle bound, and makes the update's effect on the stream a fixed sample.

The CORDIC shifts a vector down to 19 significant bits but never scales a small one up. A vector whose larger
component is below 2^18 is rotated as it is, and its angle grows coarse as it shrinks (the vector (1, 0) gives about
-10 degrees). The sums of a real span are far larger (about 3 x 10^6 for a two-chunk training span at the model's
levels), so we accept this as a limitation.

Loop filters
~~~~~~~~~~~~

Both loops are proportional-integral and update once per re-estimate. Only the integral term is held between
updates, because the gap between spans varies.

- Carrier loop: F += freq_err >>> ``CAR_KI``; the proportional term is one step of the NCO phase,
  (phase_err << 8) >>> ``CAR_KP``. Both reach the NCO at the update sample's own advance, so the loop outputs are not
  registered. A ring write of ``CAR_FREQ`` sets F and wins over an update and over the BIST hold.
- Timing loop: the integral rate R changes by the timing error divided by the gap since the last update, rounded down
  to a power of two, so that the correction does not grow with long idle gaps:
  R += (et << 10) >>> (msb(gap) + ``TIM_KI``). R is held with 16 bits below the step of the rate word, and the word
  (and ``RATE_INT``) takes R rounded half up to that step. One step is 2^-22 of the nominal rate (0.238 ppm), so
  without the fraction bits a small rate error is either rounded away or taken as a whole step, and the loop settled
  one step low in the model's check over long gaps. The proportional term is a rate offset
  (et << 10) >>> (``TIM_PLEN`` + ``TIM_KP``) for 2^\ ``TIM_PLEN`` samples, after which the rate word returns to
  ``RATE_NOMINAL`` + R. ``w_rate_valid`` pulses with each new word. The gap counts the samples strictly between
  two timing updates and saturates. With ``TIM_PLEN`` = 0 the offset never reaches the rate word. The BIST hold
  freezes the integral, the gap count and the offset count, while ``RATE_NOMINAL`` writes still give a pulse.
- A window whose capture overlaps a loop application (a phase step, a frequency change or the timing offset) was
  captured under changing settings. It is re-estimated and reported, but it does not update the loops, and
  ``REEST_DISCARD`` counts it.

A known weakness follows from this rule. With 1-segment fields and a training span after the field sync, the training
span's update lands inside the next field-sync capture, so every field-sync window is discarded and only the training
spans update the loops (the ``workload`` run shows it). In the product's 313-segment field the spans are far apart.
There the training span positions should keep every capture clear of the sample 512 after the end of another span's
capture, which is where that span's update lands.

Register ring and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_if`` runs on ``ring_clk``, passes every frame with one flop of delay, and decodes frames addressed to the
block. Requests cross to ``clk`` with a toggle handshake: the request toggle passes a three-flop synchronizer and the
acknowledge toggle a two-flop synchronizer, and the command and read data are held stable until acknowledged. The
frame leaves eight turnaround bits between the address and the data field, which is more than the round trip of the
handshake (about three ring cycles), so read data are returned in the same frame.

- A read is sent to the core as soon as the id, write flag and address are in (frame bit 16). If its acknowledge has
  not arrived by frame bit 23 the frame is answered not ready. In simulation the acknowledge arrives by frame
  bit 20.
- A write is sent once its last data bit (frame bit 55) is in, and is answered done.
- While a request is outstanding, or the crossing is held after a reset, the next frame for the block is answered
  not ready.

BIST port
~~~~~~~~~

The north BIST inputs pass two register stages, ``n_bist_sel`` picks the macro, and the selected macro's read
register drives ``n_bist_dout`` through one output register. The first stage shows a change of ``n_bist_en`` one
cycle before it reaches A_BIST_EN, so A_MEN and A_BIST_MEN are held low in the cycle before and the cycle after
A_BIST_EN changes, as the macro datasheet requires. The guard applies to the functional enables too, so the first
BIST access can be presented one cycle after ``n_bist_en`` rises and the last two cycles before it falls. Read data
reach ``n_bist_dout`` five cycles after the request. The BIST path is clocked whatever ``slot_active`` is, and its
input stages hold still outside BIST to save clock power. Entering BIST drops any open span and any re-estimate
without a loop update, holds the loops and the lock state, and keeps the run state low from the first BIST input
stage on, so ``STATUS.run`` reads 0 while BIST is active or being entered. Both windows are free on exit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - IHP macro
     - sky130 macro
     - use
   * - cap_a0..3, cap_b0..3
     - RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34 um)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - capture windows
   * - prof
     - RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - profile

The memories, clock gates and synchronizers sit behind wrappers (``sram_512x32``, ``sram_256x32``, ``clock_gate``,
``sync_cell``, ``reset_sync``) with one file per kit in ``rtl/ihp`` and ``rtl/sky130``, with the same module names
and ports. Every other RTL file is shared by both kits.

- The IHP macro's clock-to-output at the slow corner is 6.4 ns (512 x 32) and 5.2 ns (256 x 32), which leaves under
  1.5 ns of the cycle. Every macro output is therefore registered in flops placed against its pin edge, with no logic
  before them. Read data of a read in cycle *t* are in the read register from cycle *t* + 2.
- The macro inputs need about 0.9 ns of hold at the slow corner, so the macro clock pins were planned to lead the
  registers that feed and capture them by about 0.75 ns. On the routed layout of release 2.4 (run r55) the lead is
  0.45 to 0.72 ns at the slow corner, against a mean register arrival of 1.72 ns, and 0.22 to 0.33 ns at the fast
  corner (mean 0.76 ns), from ``make check-clocks``. The macros farthest
  from the root (cap_a0, cap_a3 and the profile memory) get the least lead, so hold repair keeps a margin of 0.1 ns
  at the macro pins, and hold into every macro is met with it.
- A_DLY is tied to 1. A_BIST_CLK is the same gated clock as A_CLK. Each macro's clock gate is open only for an access
  or in BIST.
- The sky130 macros write in bytes. Their wrapper makes every write a read of the old word through port 1 and a
  write of the merged word through port 0 one cycle later, reads through port 1, and forwards the merged word to a
  following access at the same address, so the BIST bit-mask test is the same on both kits.

Idle power
----------

With ``slot_active`` low only the NCO phase, the loop state, the field timer, the ring interface and the register
file are clocked, and each of them only in the cycles in which it has work. The derotator datapath, correlator bank,
profile unit, peak search, capture controller and re-estimator are stopped by the four unit gates near the root of
the tree. A macro's clock runs only for an access, the cycle after it and BIST, and its MEN is high only for an
access, so a re-estimate that finishes in idle still reads its window.

Gating follows the run state rather than ``slot_active`` itself. Run follows ``slot_active`` two cycles later and is
held low while BIST is active or being entered (the interface specification, section Time slots). When
``slot_active`` falls, samples stop going east (those already in the pipeline leave normally, so the stream drains
within seven cycles), an open span and an open capture are dropped, and a closed window's re-estimate runs to its
end. The sync state and the miss count are kept. The capture and re-estimator gates close after the window's loop
update, at its 512th sample (about 2,800 cycles after the close at 5.5 cycles a sample). Samples outside the slot
still advance the NCO and the field timer and are checked for overrun, so phase and flags do not depend on the slot.
Capture and correlation restart at the next span start.

Standard-cell idle power must stay within 15% of the sustained workload's, measured from the ``idle`` and
``workload`` bench runs on the routed netlist.

Unit and macro gates
~~~~~~~~~~~~~~~~~~~~

Each gated unit asks for its clock until every pulse that it drives has ended, so no strobe from a stopped unit
stays high.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_cg_stream``
     - derotator S2 to S7 data and stage flags
     - S1 send bit, a valid bit of S2 to S6, or the registered slot bit
   * - ``u_cg_corr``
     - correlator bank, profile unit, peak search
     - correlation running (search, a span or its start, or the drop cycle), broadcast root or flush, a lane busy,
       or the profile pipeline busy until one cycle after its last sum
   * - ``u_cg_cap``
     - capture controller
     - armed (lock and run), capturing, a window held, a close or skip pulse, or a macro write
   * - ``u_cg_reest``
     - re-estimator
     - a window waiting or under re-estimate, the release pulse, or ``u_cg_cap`` open
   * - ``macro_gate`` in each memory wrapper
     - the macro (A_CLK and A_BIST_CLK) and the read-tracking flop
     - an access, a BIST access, BIST active or being entered or left, or a read in the previous cycle (sky130: also
       a write in the previous cycle, for the merged word)
   * - ``read_gate`` in each memory wrapper
     - the macro read register
     - a read in the previous cycle, functional or BIST

In the routed clock tree the unit gates sit at depth 2 from the root. The loop update, ``est_valid`` and the discard
strobe are formed from the free-running sample tick, and ``result_valid``, the close and skip pulses and the window
release are held in their unit's enable until they clear.

Register group gates
~~~~~~~~~~~~~~~~~~~~

Inside the units that run in idle, every register group has its own ``clock_gate``, instantiated in the unit beside
the registers. Its enable is the condition under which the group can change: a register write, an update strobe, the
sample tick or the run state. A group gate whose registers have a reset is also open while that reset is asserted,
because a reset that is low from time zero makes no edge in a two-state simulator, and a register behind a closed
gate would then keep its start value. The registers keep their load conditions in the RTL as well, so a gate that is
open while its group holds changes nothing. The gates therefore change no visible behaviour, and the bench runs and
model cases are the same as without them.

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - flops
     - gate
     - enable
     - clocked in idle
   * - register file
     - control registers, ``FIELD_SEGS`` to ``CAR_FREQ``
     - 265
     - ``u_reg_file.u_cg_config``
     - register write (``acc_req`` and ``acc_wr``)
     - on a write
   * - register file
     - ``PEAK``, ``PEAK_IDX``, ``TIMING_ERR``, ``PHASE_ERR``, ``FREQ_ERR``
     - 95
     - ``u_reg_file.u_cg_result``
     - ``result_valid`` or ``est_valid``
     - no
   * - register file
     - ``SPAN_SKIP``, ``REEST_COUNT`` and ``REEST_DISCARD`` counters
     - 48
     - ``u_reg_file.u_cg_count``
     - a skipped span, a loop update at its tick, or a discard
     - no
   * - BIST port
     - first stage: select, enables, address, data, mask
     - 80
     - ``u_bist_port.u_cg_first``
     - ``n_bist_en`` or first-stage ``n_bist_en``
     - in BIST only
   * - BIST port
     - second stage: macro enables, address, data, mask
     - 106
     - ``u_bist_port.u_cg_second``
     - first-stage ``n_bist_en`` or ``bist_active``
     - in BIST only
   * - BIST port
     - read return: macro select of stages 3 and 4, ``n_bist_dout``
     - 40
     - ``u_bist_port.u_cg_read``
     - ``bist_active`` or a read in stage 3 or 4
     - in BIST only
   * - sync state machine
     - span targets, latched result, threshold compares, search periods, pending starts, span counter, state,
       miss count, drop
     - 205
     - ``u_sync_fsm.u_cg_state``
     - active (run without BIST hold), active or drop in the previous cycle, or a register write in the previous
       cycle
     - on a write
   * - NCO
     - phase accumulator
     - 24
     - ``u_carrier_nco.u_cg_phase``
     - sample tick
     - each sample
   * - NCO
     - cosine and sine registers, reset to 2047 and 6 (the table at phase 0)
     - 24
     - ``u_carrier_nco.u_cg_phasor``
     - sample tick one cycle later
     - each sample
   * - carrier loop
     - frequency integral F
     - 24
     - ``u_carrier_loop.u_cg_integral``
     - ``CAR_FREQ`` write strobe or loop update
     - on a write
   * - timing loop
     - gap counter and its highest bit
     - 29
     - ``u_timing_loop.u_cg_gap``
     - sample tick without BIST hold
     - each sample
   * - timing loop
     - integral R and rate offset
     - 64
     - ``u_timing_loop.u_cg_integral``
     - loop update
     - no
   * - timing loop
     - offset period flag and count
     - 16
     - ``u_timing_loop.u_cg_period``
     - loop update, or a sample tick while the offset is applied
     - until the offset period ends
   * - timing loop
     - rate word
     - 24
     - ``u_timing_loop.u_cg_word``
     - a new word (update, offset end, ``RATE_NOMINAL`` write, first cycle after reset)
     - on a write
   * - field timer
     - segment, sample and parity counters
     - 21
     - ``u_field_timer.u_cg_count``
     - sample tick or load
     - each sample
   * - field timer
     - S2, S3 and S4 copies of the counters
     - 3 x 21
     - ``u_field_timer.u_cg_stage2``, ``u_cg_stage3``, ``u_cg_stage4``
     - sample tick in S1, S2 and S3
     - each sample
   * - reference generator
     - span state and sequence register
     - 33
     - ``u_ref_gen.u_cg_span``
     - correlated sample or drop
     - no
   * - derotator
     - S1 sample register
     - 24
     - ``u_derotator.u_cg_input``
     - ``w_smp_tvalid`` and ``slot_active``
     - no
   * - derotator
     - stage flags S2 to S7 (user bits, overrun, correlate)
     - 27
     - ``u_cg_stream``
     - the valid bit of the stage that the flags come from
     - no
   * - ring interface, core side
     - read data held for the ring
     - 32
     - ``u_ring_if.u_cg_read``
     - ``acc_req``
     - on a ring access
   * - ring interface, ring side
     - header, held write flag and address
     - 24
     - ``u_ring_if.u_cg_frame``
     - ``n_ring_frame_in`` or ring reset
     - in a frame
   * - ring interface, ring side
     - held command data
     - 32
     - ``u_ring_if.u_cg_data``
     - in a frame, or a read waiting for its data
     - in a frame

In the first cycle after ``active`` falls the sync state machine clears its per-span registers (pending starts,
search periods, span busy, latched result) and holds the state and the miss count. Drop is set in that cycle and
cleared in the next one. The registered copies of ``FIELD_SEGS``, the training positions and the compares against
the thresholds follow a register write by one cycle. The strobe ``config_written`` is the register write delayed by
one cycle and is 1 out of reset, so the copies take the reset values in the first cycle as they did on the free
clock.

The enables of ``u_derotator.u_cg_input`` and ``u_bist_port.u_cg_first`` come from the input ports (input delays of
3.4, 4.6 and 4.2 ns) and must meet the gate's setup within the cycle, because the S1 and first BIST stages take the
port's value in its own cycle.

Registers on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Valid bits, single-cycle strobes, synchronizers and the state that forms the gate enables stay on ``clk`` without a
gate. They must see every cycle, so that a strobe clears in the next cycle, a crossing samples the other domain in
every cycle, and no stale sample leaves when ``slot_active`` rises.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
   * - core reset synchronizer
     - two stages
     - 2
   * - run state
     - ``run``
     - 1
   * - derotator
     - ``tick``, S1 send and slot bits, overrun interval count, valid bits S2 to S7
     - 12
   * - NCO
     - delayed tick
     - 1
   * - field timer
     - tick in S2, S3 and S4
     - 3
   * - timing loop
     - ``primed``, pending ``RATE_NOMINAL`` write, ``w_rate_valid``
     - 3
   * - register file
     - ``RATE_NOMINAL`` and ``CAR_FREQ`` write strobes, ``config_written``, sticky ``overrun`` and ``loss``
     - 5
   * - BIST port
     - first-stage ``n_bist_en``, ``bist_active``, guard, BIST hold, read in stages 3 and 4
     - 6
   * - ring interface, core side
     - clear flag, request and clear synchronizers, ``acc_req``, acknowledge toggle
     - 13
   * - total on ``clk``
     -
     - 46

On ``ring_clk`` the ring reset synchronizer, the clear handshake, the frame position, the answer state, the request
toggle and the ring outputs (23 flops) stay on the free clock.

Scan and reset
~~~~~~~~~~~~~~

Every group gate is the ``clock_gate`` wrapper with ``test_en`` on ``scan_en``, as the unit and macro gates are. A
gate is therefore open in every shift cycle, so the chains pass through the gated flops, and follows its functional
enable in capture. The macro gates are open in shift too. From release 1.2 the macros take no access in scan test
(section Memories in scan test). In release 1.1 they took the accesses that the shifted registers presented, and the
datasheet guard around A_BIST_EN was not kept while ``scan_en`` was high.

Gated registers keep their asynchronous reset, so a core reset sets them whatever their gate does. The enables are
formed from reset registers and input ports, except the held ring command (``acc_wr``), which has no reset. It
reaches ``u_reg_file.u_cg_config`` only through ``acc_req``, which is reset, and which rises at least two ``clk``
cycles after the command was last changed. After the release every gate is therefore known to be open or closed from
the first low phase of ``clk``, and no gated clock is unknown in the four-state reset simulation. A ring reset alone
changes no core-side gate.

Measurement
~~~~~~~~~~~

The group gates were added after the RTL freeze, because the block missed the idle limit without them. On the
routed netlist of the frozen outline (run r6), at the typical corner and with standard cells only
(``make check-idle-power``), idle took 9.76 mW against 37.12 mW in the workload run, which is 26.3% of full load.
Synthesis had inferred clock gates for only 24 register bits on ``clk`` (and 24 on ``ring_clk``), so 1,261 flops were
clocked in every idle cycle although their enables were low. The right-hand column below is counted in the synthesized
netlist with the group gates, which is the same for both kits.

.. list-table::
   :header-rows: 1

   * - unit
     - on ``clk`` without a gate, run r6
     - on ``clk`` without a gate, with the group gates
   * - register file
     - 412
     - 5
   * - BIST port
     - 232
     - 6
   * - sync state machine
     - 204
     - 0
   * - timing loop
     - 136
     - 3
   * - field timer
     - 87
     - 3
   * - NCO
     - 49
     - 1
   * - ring interface (core side)
     - 42
     - 13
   * - derotator
     - 39
     - 12
   * - reference generator
     - 33
     - 0
   * - carrier loop
     - 24
     - 0
   * - reset and run state
     - 3
     - 3
   * - total
     - 1,261
     - 46

In idle the NCO, the timing loop's gap counter and the field timer are also clocked once per sample (161 flops), and
the remaining groups only on a register write or a ring access.

The same power script, run on the synthesized netlists without wires or a clock tree, gives an estimate of the
change. The clock tree above the gates still toggles in idle, so the routed figure is higher than the synthesized
one, and ``make check-idle-power`` on the routed netlist decides.

.. list-table::
   :header-rows: 1

   * - netlist
     - workload (mW)
     - idle (mW)
     - idle over workload
   * - frozen RTL, routed (run r6)
     - 37.12
     - 9.76
     - 26.3%
   * - frozen RTL, synthesized, no wires (estimate)
     - 26.81
     - 8.68
     - 32.4%
   * - group gates, synthesized, no wires (estimate)
     - 20.78
     - 0.79
     - 3.8%
   * - group gates, routed (run r11)
     - 31.85
     - 1.79
     - 5.6%
   * - release 2.2, routed (run r41)
     - 25.88
     - 1.85
     - 7.2%
   * - release 2.3, routed (run r51)
     - 26.39
     - 2.04
     - 7.7%
   * - release 2.4, routed (run r55)
     - 26.09
     - 1.87
     - 7.2%

The check counts the standard cells alone over the busy part of the workload run, from the first east transfer
until the stream is quiet (38,694 cycles), whereas the sign-off power of that run (28.98 mW in run r11) counts the
whole block, macros included, averaged over the whole run from reset.

On the routed netlist the block meets the limit. What is left in idle belongs mostly to the units that must run: the
derotator's input and valid registers (0.27 mW), the field timer (0.25 mW), the ring interface (0.22 mW), the capture
wrappers' read and gate flops (0.17 mW), the timing loop and the NCO (0.16 and 0.15 mW), and the clock tree above the
unit gates (0.10 mW). The check prints the whole breakdown.

The group gates are 23 clock gates, which take the place of the 6 that synthesis had inferred, and add one flop
(``config_written``). Both kits still hold the same flops and clock gates outside the memory wrappers.

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - cells
     - flops
     - clock gates
     - outside the memory wrappers
   * - IHP, frozen RTL
     - 36,264
     - 8,410
     - 156
     - 8,113 flops, 138 gates
   * - IHP, group gates
     - 36,329
     - 8,411
     - 173
     - 8,114 flops, 155 gates
   * - sky130, frozen RTL
     - 37,015
     - 9,452
     - 156
     - 8,113 flops, 138 gates
   * - sky130, group gates
     - 37,106
     - 9,453
     - 173
     - 8,114 flops, 155 gates
   * - IHP, release 2.0 (run r22)
     - 38,169
     - 8,411
     - 191
     - 8,114 flops, 172 gated groups
   * - sky130, release 2.0 (run r22)
     - 37,752
     - 9,453
     - 191
     - 8,114 flops, 172 gated groups
   * - IHP, release 2.3 (run r51)
     - 38,243
     - 8,420
     - 191
     - 8,123 flops, 172 gated groups
   * - sky130, release 2.3 (run r51)
     - 38,330
     - 9,462
     - 191
     - 8,123 flops, 172 gated groups
   * - IHP, release 2.4 (run r55)
     - 38,303
     - 8,419
     - 191
     - 8,122 flops, 172 gated groups
   * - sky130, release 2.4 (run r55)
     - 38,262
     - 9,461
     - 191
     - 8,122 flops, 172 gated groups

In release 2.0 the port check counts the clock gates that clock flops of their own. The stream gate now drives only
the six stage gates of the derotator, so 173 gates outside the wrappers make 172 such groups in both kits.

Power
-----

The sign-off power of release 1.2 is 28.98 mW: the whole block, macros included, at the typical corner, with the
extracted parasitics of the routed layout and the activity of the ``workload`` bench run from reset to its end
(run r17). The table below groups the sign-off command's per-instance figures of that run by the project's own script
(``make power-breakdown``), which attributes each generic cell of the flat netlist to the unit whose registers its
output reaches.

.. list-table:: Workload power of release 1.2 by group (run r17, typical corner)
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - clock network above the clock gates
     - 59
     - 0.977
     - 3.4%
   * - clock gates
     - 173
     - 0.483
     - 1.7%
   * - clock network below the clock gates
     - 1,531
     - 5.741
     - 19.8%
   * - flops
     - 8,411
     - 17.046
     - 58.8%
   * - combinational logic
     - 21,755
     - 3.065
     - 10.6%
   * - buffers and inverters on data nets: placement timing repair
     - 4,389
     - 0.974
     - 3.4%
   * - buffers and inverters on data nets: synthesis, fanout and slew repair, broadcast, ports, hold
     - 5,177
     - 0.590
     - 2.0%
   * - buffers on the reset and scan-enable trees (static in the workload)
     - 3,029
     - 0.000
     - 0.0%
   * - SRAM macros
     - 9
     - 0.103
     - 0.4%
   * - total (leakage 0.013 mW, within the groups)
     - 44,533
     - 28.979
     - 100%

.. list-table:: Workload power of release 1.2 by unit (run r17, typical corner)
   :header-rows: 1

   * - unit
     - cells
     - mW
     - share
     - flops
     - flop mW
   * - correlator lanes
     - 17,675
     - 17.064
     - 58.9%
     - 5,312
     - 9.924
   * - sample and reference broadcast
     - 911
     - 0.838
     - 2.9%
     - 167
     - 0.651
   * - derotator, NCO and sine table
     - 7,186
     - 3.411
     - 11.8%
     - 470
     - 1.992
   * - capture wrappers and controller
     - 3,275
     - 1.189
     - 4.1%
     - 453
     - 0.572
   * - profile memory, peak search and sync state machine
     - 2,955
     - 2.789
     - 9.6%
     - 495
     - 2.223
   * - re-estimator
     - 5,168
     - 2.262
     - 7.8%
     - 498
     - 1.395
   * - timing and carrier loops
     - 2,356
     - 0.085
     - 0.3%
     - 160
     - 0.041
   * - field timer
     - 730
     - 0.192
     - 0.7%
     - 87
     - 0.096
   * - ring interface and register file
     - 2,938
     - 0.119
     - 0.4%
     - 534
     - 0.105
   * - BIST port
     - 1,274
     - 0.038
     - 0.1%
     - 232
     - 0.032
   * - clock tree above the unit gates
     - 59
     - 0.977
     - 3.4%
     - 0
     - 
   * - reset synchronizer and run control
     - 6
     - 0.016
     - 0.1%
     - 3
     - 0.016

A unit's figure includes its share of the clock tree below its gates and the generic cells that the script gives it.
The lanes' 17.1 mW is the slot accumulators (3,200 flops, 7.21 mW), the closed-sum registers (640 flops, 1.18 mW),
the slot sequence and reference taps (0.96 mW), the lanes' clock tree below the correlator's unit gate and the slot
gates, and the shared adders.

Three causes account for most of it:

- **Clock edges on registers that hold.** A ``sg13g2_sdfrbpq_1`` costs about 4.5 to 5 uW at the typical corner when
  it is clocked in every cycle, whether or not its value changes, and about 0.9 uW when it is clocked once a sample.
  About 950 data registers outside the correlator lanes load once a sample or less through an enable, but sit on a
  unit clock that runs in every cycle while the unit works: the derotator's S2 to S7 data and flags (385 flops, about 1.85 mW), the
  broadcast root and group registers (132 flops, 0.58 mW), the profile pipeline, memory port and sum registers
  (179 flops, 0.83 mW), the peak search (79 flops, 0.36 mW) and the sync state machine's result, period and span
  registers (about 125 of its 204 flops, 1.02 mW in all). Their share of the clock tree toggles in every cycle too.
- **Data inputs that toggle without a load.** A transition at a scan flop's D pin costs about as much internal energy
  as a clock edge (0.02 pJ in the library). Each lane's five slot accumulators and its closed-sum register take their
  D inputs from the lane's one shared adder, whose output changes in every slot. The 640 closed-sum flops load about
  once a sub-block and still draw 1.18 mW, nearly all of it at D. The 3,200 accumulator flops draw 7.2 mW, about 0.9
  uW each for their one clock edge a sample and the rest at D.
- **Clock tree cells.** The tree has 1,569 buffers and draws 6.68 mW, of which the tree below the correlator's unit
  gate alone is 114 buffers and 2.0 mW. It is built from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` for the most part.

The derotator's multipliers do not glitch between samples, because S1 loads only with a sample and the NCO's sine and
cosine registers change once a sample. Combinational logic draws 3.4 mW and the buffers and inverters on data nets
1.5 mW. Leakage is 0.013 mW, and the nine macros draw 0.10 mW, since each is clocked only for an access.

Power recovery
--------------

Release 2.0 takes out at least 10% of the workload power without changing what the block does. Every change below
adds a clock gate or a load condition to registers that already had one, so a register loads the same values in the
same cycles as in release 1.2, and the bench, the model cases and the ports see no difference. Each new gate is a
``clock_gate`` with SCE on ``scan_en``, like every other gate of the design, so scan shifts through it, and both
kits get the same gates. Valid bits, strobes and every register that a strobe check watches stay on the clock they
had.

.. list-table::
   :header-rows: 1

   * - change
     - registers
     - gates added
     - predicted saving
   * - P1 stage gates in the derotator, each enabled by the valid bit of the stage before (S1 send bit, S2 to S6
       valid), below the stream gate
     - S2 to S7 data and stage flags, 385 flops
     - 6
     - 1.4 mW
   * - P2 broadcast gates, the root enabled by the correlated sample tick and the group registers by the root's valid
       bit
     - ``root_i``, ``root_q``, ``root_ref``, ``head_ref`` and the four group registers, 132 flops
     - 2
     - 0.45 mW
   * - P3 profile pipeline gates: each stage by the valid bit before it, the memory address by a write or read, and
       the write data and the sum to the peak search by the last stage's valid bit
     - 179 flops
     - 5
     - 0.6 mW
   * - P4 peak search gates: the running peak by the sum valid bit, the result by the span's last hypothesis
     - 78 flops (``result_valid`` stays on the unit clock)
     - 2
     - 0.3 mW
   * - P5 sync state machine gates below ``u_cg_state``: the latched result, the three search periods and the span
       counter, each by exactly the condition under which it can change
     - about 125 flops
     - 3
     - 0.5 mW
   * - P6 the closed-sum register of each lane keeps its load condition (``close``) as an enable behind its gate, so
       its D inputs hold between closes
     - 640 flops, with a hold multiplexer each
     - 0
     - 0.9 mW
   * - clock tree below the new gates, whose leaf buffers toggle once a sample instead of in every cycle
     - 
     - 
     - 0.5 mW

Every register behind a new gate keeps its load condition and next value exactly as in release 1.2, so its enable
multiplexer stays, and each gate's enable is that condition or the OR of its group's conditions. Each new gate is
also open while the core reset is asserted, as the group gates are, because a reset held low from time zero makes
no edge in a two-state simulator. The changes add 18 clock gates and 640 hold multiplexers, about 1,300 cells. The
predicted total is about 4.6 mW, which would bring the workload power to about 24.4 mW against the goal of 26.0 mW.
The flow's settings are changed only where the first layout of the new RTL shows a cause in the breakdown (clock
tree cell choice, sizing on paths with slack), and each is recorded with its run.

Not changed, and why:

- The slot accumulators load once a sample each, which is their work. Holding their D inputs as in P6 would take
  3,200 multiplexers (about 35,000 um2, 4% more cell area) for a predicted 1.5 mW. It is the second attempt if the goal
  is missed.
- The re-estimator's registers change in nearly every cycle of a re-estimate and are stopped by their unit gate
  otherwise.
- The span-target copies in the sync state machine reload from the register file in every cycle of ``state_clk``.
  Gating them by ``config_written``, which is set out of reset, would keep their values, but they would equal release
  1.2 only as a sequence, which a register-by-register proof can't show, for about 0.25 mW that the goal does not
  need.
- The macro clocks in scan shift. The macro gates open with ``scan_en`` like every gate of the design, so each macro
  is clocked in shift while its enables are held low (1.15 mW of the 30.50 mW of shift power in run r17). Holding
  them closed while ``test_mode`` is 1 would need a gate whose test pin does not follow ``scan_en`` and the read
  tracking flop moved off the macro clock, for a saving that the static drop in shift does not need (it is measured
  by its own check, with a limit of 3%). They stay as they are.

Each change is checked by the locked bench and cases on the RTL, on the IHP netlist and on the sky130 netlist at gate
level, by the equivalence of the 2.0 netlist with the release 1.2 RTL, and by the scan shift check, in which every
new gate must pass the shifted data.

Result
~~~~~~

The clean rebuild of release 2.0 (run r22) draws 22.82 mW in the workload, 21% under release 1.2 and 3.18 mW under
the goal, with the flow of release 1.2 and one closure change in its ECO stage (runs r19 to r21). The savings came
out larger than predicted, because the clock tree below the new gates shrank more than the estimate allowed.

.. list-table:: Workload power by group, releases 1.2 (run r17), 2.0 (run r22), 2.3 (run r51) and 2.4 (run r55), typical corner
   :header-rows: 1

   * - group
     - 1.2, mW
     - 2.0, mW
     - 2.3, mW
     - 2.4, mW
   * - clock network above the clock gates
     - 0.977
     - 0.890
     - 1.189
     - 1.052
   * - clock gates
     - 0.483
     - 0.543
     - 0.539
     - 0.544
   * - clock network below the clock gates
     - 5.741
     - 4.244
     - 4.051
     - 4.051
   * - flops
     - 17.046
     - 12.426
     - 12.421
     - 12.384
   * - combinational logic
     - 3.065
     - 3.073
     - 2.557
     - 2.523
   * - buffers and inverters on data nets
     - 1.564
     - 1.546
     - 2.758
     - 2.681
   * - SRAM macros
     - 0.103
     - 0.103
     - 0.103
     - 0.103
   * - total
     - 28.979
     - 22.823
     - 23.617
     - 23.338

.. list-table:: Workload power by unit, releases 1.2 (run r17), 2.0 (run r22), 2.3 (run r51) and 2.4 (run r55)
   :header-rows: 1

   * - unit
     - 1.2, mW
     - 2.0, mW
     - 2.3, mW
     - 2.4, mW
   * - correlator lanes
     - 17.064
     - 15.223
     - 15.611
     - 15.528
   * - sample and reference broadcast
     - 0.838
     - 0.491
     - 0.532
     - 0.535
   * - derotator, NCO and sine table
     - 3.411
     - 1.508
     - 1.541
     - 1.477
   * - capture wrappers and controller
     - 1.189
     - 1.149
     - 1.232
     - 1.197
   * - profile memory, peak search and sync state machine
     - 2.789
     - 1.005
     - 0.957
     - 1.009
   * - re-estimator
     - 2.262
     - 2.122
     - 2.093
     - 2.088
   * - timing and carrier loops
     - 0.085
     - 0.082
     - 0.085
     - 0.082
   * - field timer
     - 0.192
     - 0.181
     - 0.186
     - 0.178
   * - ring interface and register file
     - 0.119
     - 0.119
     - 0.135
     - 0.135
   * - BIST port
     - 0.038
     - 0.038
     - 0.040
     - 0.041
   * - clock tree above the unit gates
     - 0.977
     - 0.890
     - 1.189
     - 1.052
   * - reset synchronizer and run control
     - 0.016
     - 0.016
     - 0.016
     - 0.016

The closed-sum registers fell from 1.18 to 0.25 mW (P6), and the accumulators, which were left as they are, still
draw 7.2 mW. Idle power is 6.7% of full load (1.70 of 25.49 mW of standard cells), against 5.6% in release 1.2,
because full load fell and idle did not. Shift power is unchanged at 30.52 mW (run r22), since every gate is open in
shift.

Release 2.4 draws 23.34 mW in the workload (run r55), against 23.62 mW for release 2.3 (run r51), and stays 2.66 mW
under the goal. Its shift power is 32.01 mW (release 2.3: 31.94 mW).

The hold arms of the load conditions that P1 to P6 keep behind gates with the same enable are never reached, because
their gate gives no edge without the condition. They show as uncovered branches, so branch coverage by the design's
own bench fell from 97.0% (run r17) to 94.5%, against the limit of 90%.

Electromigration
----------------

The block's wires and vias are held to the kit's current-density limits. Two own checks in ``make signoff`` apply
them, one to the supply grid (``make em-grid-check``) and one to every routed signal net (``make
em-signal-check``). The figures below are of release 2.4, from run r55.

Limits
~~~~~~

The kit gives DC (average) limits only. The technology LEF states them as ``DCCURRENTDENSITY AVERAGE`` for each metal
and via layer, and the SG13G2 Process Specification (Rev. 1.2, section 2.15, Maximum Current Densities) gives the
same figures. By its note A.v they are set for less than 0.01% failures in 11 years of operation at 105 C. The
checks read the figures from the technology LEF at run time.

.. list-table:: Current-density limits used (technology LEF and Process Specification, section 2.15)
   :header-rows: 1
   :widths: 28 20 52

   * - layer
     - limit
     - applies to
   * - Metal1
     - 1 mA/um
     - Metal1 rails (0.44 um, 0.44 mA) and the cells' supply pins (0.25 to 0.26 um where the grid reaches them)
   * - Metal2 to Metal5
     - 2 mA/um
     - signal wires (0.20 um, 0.40 mA), Metal5 straps over the SRAMs (2 um, 4 mA), the Metal2 to Metal5 metal of
       the via stacks
   * - Metal4 (SRAM pins)
     - 2 mA/um
     - the SRAMs' upright VDD!, VDDARRAY! and VSS! pins (2.81 um, 5.62 mA)
   * - TopMetal1
     - 15 mA/um
     - supply straps (4 um, 60 mA)
   * - Via1 to Via4
     - 0.4 mA per cut
     - rail stacks (10 cuts, 4 mA), SRAM pin vias (24 cuts, 9.6 mA), single-cut signal vias (0.4 mA)
   * - TopVia1
     - 1.4 mA per cut
     - rail stacks and SRAM straps to TopMetal1 (4 cuts, 5.6 mA)
   * - TopVia2
     - 10 mA per cut
     - the chip's vias on the feed points

These choices follow from the kit's figures:

- A wire's limit is the density times its drawn width. For narrow lines the Process Specification also allows an
  absolute current (0.36 mA on Metal1 from 0.16 to 0.36 um, 0.6 mA on Metal2 to Metal5 from 0.2 to 0.3 um). The
  checks do not use it, since the density times the width is lower for those widths.
- The LEF format gives a cut layer's density per square micron of cut, but the kit's figures equal the Process
  Specification's, whose unit is mA per via. The checks take them per cut. Read per area, a 0.19 um cut of Via1 to
  Via4 would carry 14.4 uA, and the worst signal net (37.1 uA through one cut) would exceed it.
- The limits hold at 105 C. The block's reliability temperature would be the slow corner's 125 C, but the kit gives
  no limit and no derating for it. Operation at 125 C over the lifetime is therefore unchecked. The worst ratio of
  current to limit (0.18) is given so that the chip can apply its own derating.
- The kit gives no RMS (self-heating) or peak limit for signal lines. Those cases are unchecked.

Supply grid
~~~~~~~~~~~

The sign-off command solves each rail's static drop at the workload power and leaves the current of every resistor of
its model, with the ends' layers and places. ``make em-grid-check`` takes these currents and the shapes of the routed
database: supply wires with their widths, via arrays with their cut counts, and the supply pins of the SRAMs and the
cells. Each resistor is matched to the narrowest shape that holds both of its ends, or, for a via, to the nearest via
array of its layers, and held to that shape's limit. A resistor that matches no shape fails the check.

Currents are taken at the corner that draws the most supply current. The layout tool's power of each corner, with
the same activity and the sign-off command's parasitics of that corner, divided by the corner's supply, gives the
ratio to the typical corner. The fast corner draws the most, 1.102 times the typical current with the workload and
1.124 times in shift, and the currents are scaled by these factors.

Scan shift draws more than the workload (32.01 against 23.34 mW). Its currents come from the layout tool's own
solution of the shift drop (``make ir-shift-check``), scaled by 32.01 / 25.91 mW, the sign-off engine's shift power
over the layout tool's, and then by the corner factor. From run r47 on, that solution takes the technology LEF's sheet
and cut resistances instead of the routed database's timing values (integration notes, section IR drop), which moved
only the shift currents. The layout tool's model of the rails is coarser than the sign-off command's: 6,094 Metal1
pieces on VDD and no cell pins, against 266,444 rail pieces and 33,014 cell pin pieces. The shift figures for
Metal1 are therefore not comparable with the workload's. Above Metal1 both models have the same shapes.

The current entering each of the 825 feed points is what leaves the solver's sources there. Their sum must equal the
rail's current, which the check holds within 1%. The chip's TopVia2 on a feed point carries it.

.. list-table:: Worst current against limit by class (run r55, fast corner)
   :header-rows: 1
   :widths: 34 14 14 12 13 13

   * - class
     - workload (mA)
     - limit (mA)
     - workload ratio
     - shift (mA)
     - shift ratio
   * - Metal1 cell supply pin
     - 0.0471
     - 0.26
     - 0.181
     - not modelled
     - not modelled
   * - Metal1 rail
     - 0.0471
     - 0.44
     - 0.107
     - 0.0109
     - 0.025
   * - Via1 to Via4 rail stack, 10 cuts
     - 0.0457
     - 4.0
     - 0.0114
     - 0.0189
     - 0.0047
   * - TopVia1 rail stack, 4 cuts
     - 0.0457
     - 5.6
     - 0.0082
     - 0.0189
     - 0.0034
   * - Metal4 SRAM supply pin
     - 0.0004
     - 5.62
     - 0.0001
     - 0.0009
     - 0.0002
   * - Via4 SRAM pin to Metal5 strap, 24 cuts
     - 0.0003
     - 9.6
     - 0.00003
     - 0.0009
     - 0.0001
   * - Metal5 strap
     - 0.0008
     - 4.0
     - 0.0002
     - 0.0067
     - 0.0017
   * - TopVia1 Metal5 strap to TopMetal1, 4 cuts
     - 0.0009
     - 5.6
     - 0.0002
     - 0.0048
     - 0.00085
   * - TopMetal1 strap
     - 0.1056
     - 60
     - 0.0018
     - 0.1017
     - 0.0017
   * - feed point (TopVia2, per cut)
     - 0.183
     - 10
     - 0.018
     - 0.188
     - 0.019

The worst item is the Metal1 supply pin of a clock buffer (``clkbuf_leaf_0__00545_``, on VDD) where the solver
joins it to the rail, at 0.181 of its limit. The worst rail piece carries 0.047 mA, 0.107 of its limit. A
piece that runs along a rail is judged at the rail's width even where a cell's narrower pin overlaps it, and a piece
that joins two shapes at the narrower of them. The rail stacks carry about 1.1% of their limit, and the TopMetal1
straps under 0.2%. One TopVia2 cut at each feed point carries fifty times the largest feed current. The layout tool's
shift solution also splits the via stacks' own metal into pieces, which stay under 0.016 of their limit.

Signal nets
~~~~~~~~~~~

Each rising transition of a net draws C V from the supply through the driver and the wire and via next to it, and
each falling one returns the charge to ground through the same path. Each direction therefore carries half the
transitions, and its average current, I = C V D / 2, is held to the DC limit:

- C is the net's total capacitance at the corner, from the sign-off command's extracted parasitics of that corner
  (scaled 1.12 at slow and 0.88 at fast) and that corner's pin capacitances.
- V is the corner's supply (1.08, 1.20 or 1.32 V).
- D is the driver's transitions per second in the workload simulation. Every net of a clock network, gated
  branches included, is taken at its clock's rate of two transitions a period instead (236.8 million per second
  for ``clk``, 40 million for ``ring_clk``), whenever that is higher.
- The corner with the largest current is taken. It is the fast corner for the worst nets, where V outweighs the
  lower capacitance.

The whole current passes through the segment next to the driver, the driver's first via and wire. The check holds
it to the smallest limit of any wire or via of the net, which is never above that segment's. Every signal wire is
drawn 0.20 um wide on Metal2 to Metal5 and every signal via has one cut, so every net's limit is 0.40 mA. The
router's patches, which add metal beside a wire or a via landing for minimum area, are not counted as the path. The
cells' own pins and contacts belong to the library and are not checked.

.. list-table:: Named signal nets (run r55)
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - net
     - role
     - C (fF), corner
     - I (uA)
     - ratio
   * - ``clknet_gates12986``
     - clk branch to three SRAMs, worst net
     - 237.3, fast
     - 37.1
     - 0.093
   * - ``clknet_0_clk``
     - clk root, first buffer
     - 143.8, fast
     - 22.5
     - 0.056
   * - ``clk``
     - clk port
     - 23.9, fast
     - 3.7
     - 0.009
   * - ``clknet_0_ring_clk``
     - ring_clk root, first buffer
     - 109.1, fast
     - 2.9
     - 0.007
   * - ``u_corr_bank.root_q[2]``
     - sample broadcast root, worst of 31 nets
     - 20.8, fast
     - 0.13
     - 0.0003
   * - ``net10452``
     - sample broadcast group (a buffer of group 1), worst of 433 nets
     - 93.1, fast
     - 0.57
     - 0.0014
   * - ``u_corr_bank.g_lane[13].u_lane.taps[4][0]``
     - reference chain, worst of 126 nets
     - 59.4, fast
     - 0.113
     - 0.0003

All 54,606 routed nets pass. The ten worst are clock tree nets, nine of them driven by ``sg13g2_buf_16`` and one by
``sg13g2_buf_8``, at 0.056 to 0.093 of their limit. The SRAM branches behind their clock gates are held at the full
clock rate although the workload opens those gates rarely. The broadcast and reference chain nets stay below 0.0015.

The checks fail on any item over its limit, a missing or empty input, a layer without a limit, a resistor or net
that matches no shape, and a net without an annotated driver. Each has a broken twin in ``make signoff``: the grid
check on the workload currents read 1,000 times too large fails on rails and via stacks, and the signal check with
``clknet_0_clk`` at 100 times its capacitance fails on that net (2,247 uA).

Signal integrity
----------------

The sign-off command times each corner with the extracted coupling capacitances taken as grounded at their nominal
value. Two own checks in ``make signoff`` cover what that leaves out. ``make si-delay-check`` times the routed block
again with every coupling capacitance at the worst Miller factor, and ``make si-glitch-check`` bounds the glitch that
switching neighbours couple onto the nets where a glitch is a functional fault. Both run after the sign-off command,
first on its own parasitics and then on a re-extraction of the same layout that keeps the couplings which the sign-off
rules ground (subsection Coupling-kept re-extraction), and a miss on either fails the check.

Release 2.2 kept the RTL, the synthesized netlist and the pins of release 2.1 in a new layout, made so that both
checks pass on the re-extraction as well (subsection Causes of the misses on the first variant). Releases 2.3 and 2.4
each mend the RTL and are laid out through the same flow, and release 2.4's crosstalk stage repairs in two rounds
(same subsection). The figures below are of release 2.4 from run r55, ``make signoff`` from a clean clone of commit
353cd45, unless they name an earlier release. Release 2.3's figures come from run r51, release 2.2's from runs r41
and r42, and release 2.1's from runs r32 and r34.

Coupling in the parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off extraction (OpenRCX with the flow's IHP rules, one extraction scaled by 1.12 at slow and 0.88 at fast)
writes 565,683 coupling capacitances, each under both of its nets. 184,489 of them are above zero. The other
381,194 are the neighbours whose coupling the rules put into ground capacitance. The rules give a lateral coupling
only between neighbours on one layer at the layer's minimum spacing. At 0.42 um and wider, and between wires that
cross on other layers, the whole capacitance is taken to ground. ``make si-threshold`` extracts the sign-off
command's layout again with the same rules at a coupling threshold of 0, and every net's ground and coupled
capacitance comes out the same, so no coupling is lost to the extraction's 0.1 fF threshold.

.. list-table:: Coupled share of the total capacitance, wire and pins (run r55)
   :header-rows: 1
   :widths: 34 12 18 12 12 12

   * - net class
     - nets
     - coupled at slow
     - slow
     - typical
     - fast
   * - clock networks of ``clk`` and ``ring_clk``, both modes
     - 1,696
     - 1,619 fF
     - 0.022
     - 0.020
     - 0.018
   * - sample broadcast and reference chain to the lanes
     - 601
     - 3,957 fF
     - 0.193
     - 0.184
     - 0.173
   * - other signal nets
     - 52,309
     - 158,722 fF
     - 0.170
     - 0.157
     - 0.142
   * - all
     - 54,606
     - 164,298 fF
     - 0.160
     - 0.148
     - 0.134

Release 2.3 had 53,035 nets, 179,030 fF coupled at slow and a share of 0.173. Release 2.2 had 52,276 nets, 158,928 fF
and 0.158, and release 2.1 had 47,232 nets, 181,750 fF and 0.184. The twenty nets of most coupling on release 2.4 are
data nets driven by ``sg13g2_buf_8``, ``sg13g2_buf_16``, ``sg13g2_inv_8`` and ``sg13g2_inv_16``, with 98 to 157 fF
coupled at slow (net11085 has 157 of 280 fF), where release 2.3 had ``sg13g2_buf_8``, ``sg13g2_buf_16`` and
``sg13g2_inv_8`` with 114 to 237 fF. The ``clk`` and ``ring_clk`` roots have no coupling, and the nine SRAM clock
branches 0.4 to 17.5 fF (best rank 1,731 of 54,606). The broadcast's best rank is 659, with a median share of 0.14.

Because the rules ground the coupling of every net that is not at minimum spacing, the clock network's crosstalk is
not seen by this extraction. The clock tree is routed with a double-spacing rule (0.44 to 0.56 um), and the SRAM clock
branches with 0.84 um.

Crosstalk delay
~~~~~~~~~~~~~~~

Each mode and corner that sign-off times is timed again in one session of the layout tool on the routed database, with
the committed constraints, that corner's Liberty, 5% OCV, the clock uncertainties and common path pessimism removal. The
session first reads the sign-off parasitics as sign-off does (factor 1). Its worst setup and hold slack must equal
sign-off's within 2 ps, and its failing endpoints and total negative slack must match them. It then reads them again
with every coupling capacitance multiplied by 2 for late (max) timing and by 0 for early (min) timing. The check reads
the change of load of the most coupled net, which must equal that net's coupled capacitance. The same sessions then
read the coupling-kept re-extraction at factor 1 and at factors 2 and 0, and every slack at the factors must be
positive there too.

The factors assume that every neighbour switches against the victim (late) or with it (early) at the same moment.
Where the neighbours' timing windows cannot meet the victim's, that is pessimistic. A neighbour with a much faster
edge than the victim's can push it by more than factor 2 allows, which it then understates. Setup is therefore
judged with a slowed launch clock and data path against a fast capture clock, and hold the other way.

.. list-table:: Worst slack in ns, factor 1 against sign-off, and at factors 2 and 0 (run r55)
   :header-rows: 1
   :widths: 14 18 17 17 17 17

   * - mode
     - check
     - sign-off
     - factor 1
     - factors 2 and 0
     - factors 2 and 0, coupling-kept
   * - func
     - setup, slow
     - 1.0513
     - 1.0507
     - 0.8159
     - 0.2608
   * - func
     - hold, slow, typical, fast
     - 0.4211, 0.2434, 0.1422
     - 0.4212, 0.2435, 0.1422
     - 0.4008, 0.2358, 0.1386
     - 0.1323, 0.0914, 0.0639
   * - shift
     - setup, slow
     - 3.3905
     - 3.3897
     - 2.9146
     - 2.4868
   * - shift
     - hold, slow, typical, fast
     - 0.4211, 0.2434, 0.1422
     - 0.4212, 0.2435, 0.1422
     - 0.4008, 0.2358, 0.1386
     - 0.3091, 0.1900, 0.1160

No endpoint fails on either set of parasitics, and the total negative slack is zero in every mode and corner.
Factor 1 is within 0.9 ps of sign-off everywhere, with the same 52,827 (func) and 67,893 (shift) endpoints. The
factor acts: the load of net11085 at slow moves from 279.5 fF to 436.5 fF (late) and 120.6 fF (early), by its
157.0 fF of coupling. On the sign-off parasitics the factors cost 235 ps of func setup, against 206 ps on release
2.3, 250 ps on release 2.2 and 941 ps on release 2.1 (0.119 ns left), since repair holds every data transition to
0.5 ns at slow.

The worst setup path on the sign-off parasitics runs from ``u_reg_file.tim_ki[0]`` to the rate word, and on the
re-extraction from ``u_reestimator.count[0]`` to ``u_reestimator.p1_q[25]``, where the clock gate's output
``clknet_gates12986`` (59.2 fF coupled) delays the launch clock by 116 ps and advances the capture clock by 114 ps.
The worst hold path on the re-extraction ends at ``g_cap[1].u_mem.macro/A_BIST_DIN[14]`` from
``u_bist_port.m_din[14]`` with 64 ps in hand at fast. Of the 218 ps that it loses from factor 1, 75 ps are the clock
skew that the coupling makes and the rest lie on its data path (net1400 has 75.7 fF coupled). Across the whole clock
network the couplings of the re-extraction move a clock arrival by +248 / -232 ps at slow, +151 / -141 ps at typical
and +95 / -87 ps at fast.

Glitch
~~~~~~

A glitch is a functional fault on the nets below, and each is checked at slow (1.08 V) and fast (1.32 V):

- every net of the ``clk`` and ``ring_clk`` networks in both modes, root, clock gate outputs and SRAM branches
  included (1,696),
- the reset nets from the two synchronizers' last stages to every reset pin (1,494),
- the ``scan_en`` tree (1,852) and the ``test_mode`` tree (13), from the ports through buffers, inverters and hold
  delay cells,
- the SRAMs' memory, read and write enables and the BIST enables of all nine macros (60).

The peak of a glitch is bounded by charge sharing, VDD times the net's coupled capacitance over its total (wire and
receiver pins). The bound ignores the driver that holds the net, so it cannot understate the peak. Each receiving
pin's margin is its DC noise margin, the input level at the unity-gain point of the cell. It comes from a DC sweep
of the kit's SPICE netlist of that cell with the kit's transistor models at the corner, up from 0 V and down from
VDD, over every combination of the other inputs, and with the state of flops, latches and clock gates held both ways.
The smaller of the two sides counts. The SRAM's input stage is not in the kit's netlists, so its pins take the
smallest standard-cell margin of the corner, marked as an estimate.

A net whose bound is over the smallest margin of its receivers is simulated. Its holding driver is the kit cell with
its inputs at the quiet level, its wire is the extracted RC network, its receivers are their pin capacitances, and
each aggressor is an ideal ramp at its fastest timed transition, all starting together against the quiet level. The
net passes when the peak at every receiver stays below that receiver's margin. The same victims are then judged on
the coupling-kept re-extraction.

.. list-table:: Glitch bound and simulated peak against the margin (run r55), sign-off parasitics and coupling-kept
   :header-rows: 1
   :widths: 16 10 25 25 24

   * - class
     - nets
     - worst bound, slow / fast (of margin)
     - simulated nets, worst peak (of margin)
     - coupling-kept: simulated nets, worst peak
   * - clock networks
     - 1,696
     - 0.82 / 0.78
     - none needed
     - 17 and 13, 0.68
   * - resets
     - 1,494
     - 0.77 / 0.73
     - none needed
     - 9 and 6, 0.32
   * - ``scan_en``
     - 1,852
     - 1.22 / 1.18
     - 5 and 5, 0.53 (net11156, fast)
     - 77 and 49, 0.78 (net11156, fast)
   * - ``test_mode``
     - 13
     - 0.91 / 0.87
     - none needed
     - 6 and 4, 0.31
   * - SRAM enables
     - 60
     - 1.14 / 1.11
     - 3 and 3, 0.34 (net3598, fast)
     - 21 and 20, 0.67 (net3829, fast)

Every net passes on both sets of parasitics. On the sign-off parasitics 16 of them were over their margin by the
bound, and their simulated peaks reach at most 0.53 of the margin (``net11156`` of the ``scan_en`` tree at fast, 0.300
against 0.565 V at the SCE pin of ``g_cap[7].u_mem.dout_q[18]``). On the re-extraction 222 were simulated, and the
worst peak is 0.443 V against 0.565 V on the same net and pin at fast (39 of 55 fF coupled). The cells' margins lie
between 0.42 and 0.44 times VDD at slow and between 0.40 and 0.43 at fast. The smallest among the receivers here are
``sg13g2_buf_4`` A at slow (0.452 V) and ``sg13g2_nand4_1`` A at fast (0.525 V), which the SRAM pins take as their
estimate. On release 2.3, 12 nets were simulated on the sign-off parasitics (worst 0.69 of the margin) and 204 on the
re-extraction (worst 0.85).

Nets that the constraints hold at one level in every mode are taken as quiet aggressors, grounded in the simulation.
The nets from ``rst_n`` and ``ring_rst_n`` to the synchronizers' own reset pins lie ahead of the synchronizers and
are not among the victims, nor are the 373 set and clear pins on the nets of tie cells.
The margins are DC margins, with no allowance for the glitch's width. The aggressors' own wires are left out, which
makes their edges faster than they are. The glitch simulations of each check have a wall-time budget of 600 s and a
disk limit of 3,000 MB, and a victim left unsimulated fails the check. In run r55 they took 107 s (444 runs) on the
re-extraction.

Coupling-kept re-extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool's own extractor, with the sign-off rules file, the kit's via resistances and the sign-off corner scales,
keeps a coupling at every spacing (``make si-kept``). This is the first variant. On release 2.4 it gives 2.35% more
wire capacitance than the sign-off extraction at every corner (median +1.4 to +1.9% a net over 10 fF, 99th percentile
12%, largest +23.1% on a short clock leaf), and 53.6% of the wire capacitance is coupled, against 2.16% and 54.5% on
release 2.3. Both checks judge it as they judge the sign-off parasitics, with these conditions of their own:

- every net of the layout with a driver and a load must be annotated at every corner,
- each net's wire capacitance (ground and coupled, without pins) must stay within 30% of the same net's in the sign-off
  parasitics, or within 2 fF for a net under 6.7 fF,
- the extraction and each of its scaled copies must be there, and the extraction's log must end without an error.

The bound was set on release 2.1, where the largest change of a net over 6.7 fF was +24.0% and no smaller net moved by
more than 1.3 fF. It leaves a quarter of headroom over the first and half again over the second, and still catches a
wrong scale, a wrong rules file or a net that lost its couplings. On release 2.4 the largest change of a net over
6.7 fF is +23.1% (a clock leaf of 12.3 fF), 0.77 of the bound. Factor 1 on the re-extraction is not held to sign-off.
It times within 77 ps of it (func setup 0.974 against 1.051 ns).

``make si-probe`` is a report, not a check. It extracts the layout a second time with the couplings between layers
listed as well (the second variant, 80.4% of the wire capacitance coupled, 1,968,637 coupling pairs), times it at
factor 1 and at factors 2 and 0, splits each failing endpoint's loss into what the clock network's coupling and the
other nets' coupling cause alone, and runs the glitch analysis on every victim with simulations inside a wall-time
budget of 1,200 s. The rules give no coupling between layers, and factor 2 on hundreds of crossing aggressors at once
is not a bound that a layout is held to, so the second variant is not signed off.

.. list-table:: Crosstalk delay at factors 2 and 0, worst slack in ns with failing endpoints, release 2.3 (run r51) and 2.4 (run r55)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - check
     - first variant, 2.3
     - first variant, 2.4
     - second variant, 2.3
     - second variant, 2.4
   * - func setup, slow
     - +0.241
     - +0.261
     - -0.383 (101)
     - -0.508 (124)
   * - func hold, slow / typical / fast
     - +0.059 / +0.044 / +0.028
     - +0.132 / +0.091 / +0.064
     - -0.326 / -0.182 / -0.121 (133 / 139 / 125)
     - -0.206 / -0.123 / -0.071 (24 / 45 / 33)
   * - shift setup, slow
     - +2.237
     - +2.487
     - +1.689
     - +2.026
   * - shift hold, slow / typical / fast
     - +0.259 / +0.094 / +0.052
     - +0.309 / +0.190 / +0.116
     - -0.047 / -0.134 / -0.058 (5 / 18 / 20)
     - +0.034 / -0.073 / -0.031 (0 / 27 / 15)

The glitch analysis of the second variant judges the same 5,115 victims at slow and fast. In run r55 the budget of
1,200 s was spent first: of the 1,404 victims over the bound, 1,332 were simulated (834 at slow, 498 at fast) and 72
were not. The analysis takes the worst bounds first, so each victim left out has a bound of at most 1.017 times its
margin. Release 2.3 (run r51) left 470 of its 1,506 victims over the bound unsimulated, with bounds of at most 1.105
times the margin, and release 2.2 (run r42) simulated all 1,281 of its victims within the budget.

.. list-table:: Glitch on the second variant (run r55, a report), worst peak of the margin, slow / fast
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - class
     - nets
     - simulated, slow / fast
     - worst peak
     - worst net
   * - clock networks
     - 1,696
     - 381 / 167
     - 0.63 / 0.93
     - ``_00389_`` (profile SRAM branch)
   * - resets
     - 1,494
     - 75 / 50
     - 0.59 / 0.58
     - ``net7265``
   * - ``scan_en``
     - 1,852
     - 312 / 217
     - 0.88 / 0.96
     - ``net16341``, ``net13077``
   * - ``test_mode``
     - 13
     - 9 / 8
     - 0.41 / 0.41
     - ``net8008``
   * - SRAM enables
     - 60
     - 57 / 56
     - 0.76 / 0.78
     - ``net3829``

No simulated victim is over its margin. The worst peak is 0.543 V against 0.568 V at fast, on ``net13077`` of the
``scan_en`` tree at the SCE pin of ``u_prof.macro_gate.icg`` (54 of 95 fF coupled), and at slow 0.88 of the margin
(``net16341``). Release 2.3 had four simulated victims over their margin at fast, worst 1.17 on the last net of
``g_cap[4]``'s SRAM clock branch, and release 2.2 three, worst 1.05. The second variant's glitch is a report, the
victims left unsimulated are not judged, and the layout was not changed for it.

In the second variant the clock network's coupling moves a clock arrival by +436 / -427 ps at slow, +268 / -270 ps at
typical and +179 / -167 ps at fast. With only the clock network's coupling factored, no func endpoint fails at slow
or fast and two fail at typical, and the same in shift. Release 2.3 failed two that way at typical and one at fast,
release 2.2 one at fast, and release 2.1 73, 204 and 356 func hold endpoints. With only the other nets' coupling
factored, 23 func setup endpoints fail (22 on release 2.3) and no hold endpoint. The remaining misses need both. The
worst func setup path of the second variant loses 599 ps to skew (612 ps on release 2.3), and the worst hold path at
slow 437 ps (440 ps).

These results are not signed off. Which of the extractions holds in silicon depends on coupling that the rules do not
model and on timing windows that the bound does not use. The block passes the worst-case Miller bound on the first
variant, and on the second it does not.

Causes of the misses on the first variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/si_causes.py`` takes the worst path of every endpoint that fails at factors 2 and 0 on the first variant,
times the same path pin for pin at factor 1, and gives each net the change of its driver's delay and of its wire
delay as its loss. It names the driver, the routed length by layer, the ground and coupled capacitance and the main
aggressors of the nets that lose most. On release 2.1 (run r34's layout and re-extraction) 157 endpoints fail, and
the net of most loss belongs to one of these classes:

.. list-table:: Failing endpoints by the class of their net of most loss (release 2.1, first variant)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - class
     - func setup, slow
     - func hold, slow / typ / fast
     - shift hold, slow / typ / fast
     - loss of such a net
     - example
   * - small driver on a long net
     - 55 of 55
     - 13 / 20 / 43
     - 0 / 3 / 18
     - 100 to 830 ps at slow
     - net750, ``sg13g2_inv_1``, 661 um
   * - clock branch to the SRAMs
     - none first
     - none first
     - none first
     - 15 to 30 ps a net
     - clknet_gates10844
   * - other (input port, short nets behind a slowed edge)
     - none
     - 1 / 1 / 2
     - 1 / 0 / 0
     - 50 to 180 ps
     - net10703

- Small drivers on long nets. Every setup miss and 97 of the 102 hold misses have, as their net of most loss, a net of
  250 to 900 um, mostly on Metal5 and Metal4, driven by an ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand2_1`` or an
  ``sg13g2_sdfrbpq_1`` register. 70 to 83% of such a wire's capacitance is coupled, to parallel data wires of the
  BIST buses, the capture data and the re-estimator. The repair left them because they meet the library's 2.5 ns
  transition limit and had slack at factor 1, with transitions up to 1.9 ns at slow. A small cell's delay follows its
  load, so the doubled coupling slows it by about R times Cc: ``rebuffer8431`` (``sg13g2_inv_1``, 213 fF, 1.12 ns
  transition) loses 419 ps on its 70.5 fF of coupling, 0.38 times its transition. The worst setup path has four such
  stages and loses 2.53 ns. The hold misses are the same nets at factor 0: the BIST inputs of ``g_cap[0]`` lose up to
  0.45 ns at fast, and the SRAM's hold time grows by up to 50 ps with the sharper data edge.
- Clock branches to the SRAMs. The trunk buffers to the SRAM gates (``clknet_gates10844``, 1,797 um on Metal4 and
  Metal5, 68 fF coupled of 209 fF) and the SRAM branch chains are built after the tree and carry no spacing rule. On
  the capture side of the ``g_cap[0]`` BIST inputs, the clock network's coupling alone takes 90 ps of hold slack at
  fast (0.401 to 0.310 ns), spread over the eight nets of that branch.
- Other. The ``n_bist_en`` input (net10703, shift hold at slow) and short nets whose loss is the slower edge that they
  receive from a coupled net before them.

Fixes, each derived from these figures and made in the layout scripts:

- Transition bound in repair. Every repair of the flow (placement, tree, global route, routed ECO) holds data
  transitions to 0.5 ns at slow in place of the library's 2.5 ns, so that repair upsizes or buffers the small
  drivers of long nets. With a loss of about 0.38 times the transition a stage, a path of four such stages then loses
  at most 0.76 ns, within the 0.98 ns of the worst setup slack at factor 1. At fast, where transitions are about half
  as long, two such stages on a BIST input lose at most about 0.2 ns, against 0.28 to 0.44 ns of hold slack there at
  factor 1.
- Spacing rule on the SRAM clock branches and their trunk. The rules give a wire on Metal4 and Metal5 0.047 fF/um of
  capacitance a side above its isolated value at 0.42 um (the tree's double spacing), 0.020 fF/um at 0.84 um and
  0.011 fF/um at 1.26 um, which the coupling-kept extraction keeps as coupling. A rule of 0.84 um spacing on Metal2 to
  Metal5 for the trunk to the SRAM gates, the gates' outputs and the branch chains to the nine macros cuts that
  coupling to 43%, so the 90 ps on the ``g_cap[0]`` branch falls to about 40 ps. The last net of each branch, which
  also clocks registers of the memory wrapper, keeps the default rule. A rule of 1.26 um on every branch net was tried
  first (run r36): the profile SRAM's last net, which also clocks ``u_prof.read_done`` 850 um from the macro, then
  detoured by 330 um on Metal4, and that register's clock transition reached 168 ps at typical against sign-off's
  150 ps limit. At 0.84 um on that net it still reached 151.5 ps. With the last nets at the default rule the worst
  clock transition is within the limit, as in release 2.1 (148 ps).
- Strong drivers on long control nets. On the layout with the two fixes above, the scan enable net to
  ``u_prof.read_gate.icg`` (982 um, 138 of 185 fF coupled at fast, driven by an ``sg13g2_buf_4`` that the transition
  bound had added) reached 1.18 of its receiver's noise margin in the glitch simulation on the coupling-kept
  extraction. The peak falls with the holding driver's resistance, so every buffer that drives a scan enable, reset or
  SRAM enable pin over a net of more than 300 um half perimeter becomes an ``sg13g2_buf_16`` (106 nets), a quarter of
  the ``sg13g2_buf_4``'s resistance.
- Crosstalk repair on the routed layout. A stage after the routed ECO extracts the layout with couplings kept, as the
  check does, and repairs setup and hold on that extraction at factors 2 and 0 at the slow and fast corners. Hold
  buffers therefore go only where the crosstalk change, as measured on this layout, leaves a miss. The repaired nets
  are timed on their placement estimate until they are routed again. Without a margin, one BIST input of
  ``g_cap[0]`` met hold with 54 ps to spare in the stage and missed it by 26 ps at fast on the routed extraction,
  so the stage keeps 0.08 ns of hold in hand. The cells that it adds are counted in its report.
- Spacing of the long control nets. On the layout with every fix above (run r37) the glitch check on the
  coupling-kept extraction found the scan enable net ``net13412`` (115 of 181 fF coupled at fast, already driven by
  an ``sg13g2_buf_16``) at 1.08 of the noise margin of ``u_prof.dout_q[15]/SCE``. The driver can do no more: the
  wire's own resistance lies between it and the far receivers. The crosstalk stage therefore routes the 106 control
  nets whose driver it sizes again at the SRAM clock branches' spacing of 0.84 um (run r38, a trial on the r37
  build: both glitch checks and the delay check pass, worst peak 0.86 of the margin).

On release 2.2 (run r41) no endpoint of the first variant fails, and ``make si-causes`` lists none. The fixes cost
2,344 placed cells (the transition bound), 2,468 cells of the crosstalk stage (nearly all hold buffers, 3,045 hold
repair cells routed against 459 on release 2.1), 6.7% of standard-cell area and 0.38 mW of workload power. Fast
hold on the first variant keeps only 3 ps, at the BIST address input of ``g_cap[0]``. The stage repaired with
0.08 ns in hand on the placement estimate of its new wires, and the routed extraction gives less. The second variant
still fails (subsection Coupling-kept re-extraction), and the layout tool's own crosstalk repair was not tried.

Release 2.3 (run r51) is laid out by the same flow. No endpoint of its first variant fails, ``make si-causes`` lists
none, and fast hold keeps 28 ps, at the BIST mask input of ``g_cap[3]``.

Release 2.4 is laid out by the same flow with two changes to the crosstalk stage. Its first layout (run r54) missed
hold at factors 2 and 0 on the first variant at three BIST inputs of ``g_cap[0]`` and one data input of ``g_cap[3]``,
worst -0.083 ns at slow and -0.034 ns at fast at A_BIST_ADDR[8] of ``g_cap[0]``. The stage had repaired on its
extraction of the ECO database and routed 17,074 nets again, and those nets couple anew. The glitch check on the same
extraction found ``net177`` at 1.012 of its margin at fast (0.531 against the estimated 0.525 V). Repair had put an
``sg13g2_inv_8`` on that net, which drives the A_BIST_EN pins of ``g_cap[0]`` and ``g_cap[1]``, 420 um apart, and the
stage did not hold it because it held only buffers. The stage now gives a long control net driven by an inverter
``sg13g2_inv_16`` and the 0.84 um spacing too, and it repairs in a second round on an extraction of the first round's
result, which the final stage reads.

In run r55 the first round sizes 125 control net drivers, adds 3,262 cells and routes 17,092 nets again. The second
round starts from hold -0.129 ns on 15 endpoints and setup -0.034 ns on 8 at the factors, adds 1,367 cells and routes
8,880 nets again. No endpoint of the first variant fails, ``make si-causes`` lists none, and fast hold keeps 64 ps,
at the BIST data input of ``g_cap[1]``. The worst glitch peak on the first variant is 0.78 of the margin
(``net11156`` of the ``scan_en`` tree at fast). ``net177``, now driven by an ``sg13g2_inv_16``, stays below its
margin by the bound, so it needs no simulation.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1`` flops and ``sg13g2_slgcp_1`` clock gates with SCE on ``scan_en``. Layout repair
may size a scan flop up to ``sg13g2_sdfrbpq_2`` (211 in the routed netlist of run r11). There are eight chains: seven
on ``clk`` and one on ``ring_clk``. No chain crosses a domain, and none ends on a synchronizer's first stage. The
scan ports stand in the RTL (outputs tied low) and are rewired when the flops are swapped after the floorplan and the
chains are stitched by location after the first global placement.

Memories in scan test
~~~~~~~~~~~~~~~~~~~~~

From release 1.2 every macro is held off while ``test_mode`` is 1. Each IHP wrapper ANDs A_MEN and A_BIST_MEN with
``!test_mode``, after the guard, and the sky130 wrapper holds both chip selects high. The top level passes
``test_mode`` to the nine wrappers. Release 1.2 made the change as an ECO on the routed release 1.1 layout (section
ECO 1). From release 2.0 it is part of the RTL and of every layout.

.. list-table::
   :header-rows: 1

   * - macro pins
     - ``test_mode`` = 0 (operation, memory test)
     - shift (``test_mode`` = 1, ``scan_en`` = 1)
     - capture (``test_mode`` = 1, ``scan_en`` = 0)
   * - A_MEN, A_BIST_MEN
     - ``men`` and ``bist_men`` with the guard, as in release 1.1
     - 0
     - 0
   * - A_BIST_EN
     - ``bist_active``
     - the shifted ``bist_active``, may change at any shift edge
     - the captured ``bist_active``, may change at a capture edge
   * - A_WEN, A_REN, addresses, data, bit masks
     - from their registers
     - follow the shifted registers, not used by the macro
     - follow the captured registers, not used by the macro
   * - A_CLK, A_BIST_CLK
     - open for an access, in BIST and for one cycle after a read
     - every cycle (the gate's SCE is on ``scan_en``)
     - when the gate's functional enable is high
   * - sky130 ``csb0``, ``csb1``
     - from the access and write stages
     - 1
     - 1

The enables are gated with the static ``test_mode`` and not with ``scan_en``, for these reasons:

- After the last shift edge A_BIST_EN holds its shifted value, and the capture cycle that follows presents enables
  from the shifted registers. A gate on ``scan_en`` alone would let that capture cycle access the macro in the cycle
  after A_BIST_EN changed. With both enables low for the whole test, A_BIST_EN changes only with both enables low in
  the cycle before and the cycle after, which is the datasheet guard.
- The gate needs no new register and adds no load to the scan-enable tree. ``test_mode`` gains 18 gate inputs, which
  are buffered in the ECO.
- Scan test loses nothing. The macros are black boxes to the pattern generator, so their outputs are unknown in
  capture with or without an access.

Cases in scan test:

- A read in flight when ``scan_en`` rises is lost. Its read register is a scan flop and takes the chain at the first
  shift edge, as every other register does. ``read_done`` may be shifted to 1, and the read register then loads
  the macro's output in capture. That output still holds the last word read before ``test_mode`` rose, and the
  pattern generator treats it as unknown.
- A memory test in progress when ``test_mode`` rises, and a memory test entered in a capture cycle, change only the
  BIST port's registers and A_BIST_EN. No macro access follows.
- With ``rst_n`` asserted through the reset bypass every enable register is 0, and the gate holds the enables low as
  well.
- ``test_mode`` must be 1 from at least one ``clk`` cycle before the first shift edge, and may fall only while
  ``rst_n`` is asserted. The registers hold shifted values after a scan test, so the chip resets the block before
  operation in any case. The reset clears ``bist_active`` and every enable register, so the guard is kept when
  A_BIST_EN returns to 0.
- With ``test_mode`` at 0 the patched RTL is the RTL of release 1.1 whatever ``scan_en`` does, proved by equivalence
  of the patched RTL with the release 1.1 netlist, and of the ECO's routed netlist with the release 1.1 RTL, with
  ``test_mode`` alone held at 0 (release 1.2). Release 2.0's netlist is proved equal to release 1.2's RTL with
  ``test_mode`` and ``scan_en`` at 0 (``make equiv-release12``, run r22).

Timing. ``test_mode`` is a constant in both sign-off modes (0 in func, 1 in shift), so the new gates are timed only on
the functional paths from the enable registers and the guard, which pass one gate more than in release 1.1. That gate
adds to hold slack at the macro pins and takes one gate delay off their setup slack. The paths from ``test_mode``
itself are static. The layout constraints time them against ``clk`` with a 16 ns input delay and the 40 ns bound
that all static test pins get there, and the ECO run reports their slack.

The interface specification gives the rules for the chip (section Scan test): ``test_mode`` rises at least one
``clk`` cycle before the first shift edge and falls only while ``rst_n`` is low, and memory test runs with
``test_mode`` at 0.

RTL freeze
----------

The RTL was frozen at commit 5646ced. An RTL change after the freeze needs a reason from a run report, a design
review or a failing test, and the outline below stays fixed unless that change says otherwise. Two such changes were
made, and the outline held both:

- f073a84: a clock gate for every register group without idle work, because the idle-power check of run r6 read
  26.3% of full load (section Idle power).
- e4cf57a: the sync state machine keeps a search result that an overrun delays into a decision cycle, because the
  ``ring_reset`` run failed on it (STATUS read 0x24 for 0x25).

Floorplan
---------

The core holds the placed design at the requirements' 53% utilization and is 1.6 times as wide as it is high, with
the width rounded up to the site (0.48 um) and the height to the row (3.78 um). It was sized from the first routed
pass (run r5), whose standard-cell area already holds the scan flops, the clock tree and the repair buffers. Fill
is left out.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - routed standard cells without fill
     - 887,670 um2
   * - macros (8 x 416.64 x 191.34 um plus 416.64 x 118.78 um)
     - 687,248 um2
   * - core area at 53%
     - 2,971,543 um2
   * - core height, sqrt(area / 1.6) = 1,362.80 um rounded up to 361 rows
     - 1,364.58 um
   * - core width, 1.6 x 1,362.80 um rounded up to 4,543 sites
     - 2,180.64 um (1.598:1)
   * - die, with margins of 3.84 um left and right and 3.78 um top and bottom
     - 2,188.32 x 1,372.14 um (3,002,681 um2)

On the frozen outline the placed design fills 51.8% of the core and the routed design 53.1% (run r11).

::

   north: ring and BIST pins through channel C1
   +---------------------------------------------------------------------+
   | [cap_a0][cap_a1]  C1  [cap_a2][cap_a3]                north row, R0   |
   |          ring_if, bist_port under C1                        [prof]   |
   |                              profile_unit, peak, fsm                 |
   | west: S1, NCO, derotator     correlator lanes, serpentine        S6  |
   |  capture_ctrl, reestimator   broadcast root at the lane centroid  S7 | east
   |  loops, S2 to S4 ... S5 ...                                          |
   | [cap_b0][cap_b1]  C2  [cap_b2][cap_b3]                south row, MX   |
   +---------------------------------------------------------------------+
   south: clk, resets, slot_active, scan pins through channel C2

- Window A forms the north row and window B the south row, flush with the core edges, with their pin edges facing the
  core. Pairs of macros abut with the minimum spacing (1.92 um). The north row is 4 x 416.64 um plus C1 (90 um),
  1,760.40 um. The profile memory sits at the east end of the north row if at least 20 um remain between it and
  cap_a3, or else directly below that end, 40 um under the row and flush with the east core edge. The frozen
  outline leaves 3.36 um, so the profile memory is placed below.
- The 119 north pins (ring and BIST) drop to the core through C1 on Metal2 and Metal4, because the macros block
  Metal1 to Metal4. At two-track spacing on both layers they need at least 57 um; C1 is 90 um so that they take
  under half of its vertical tracks. C2 (about 40 um) carries the 21 south pins.
- The signal pins are part of the block's interface and stay where the chip has them. From release 2.1 every pin is
  placed from a pin plan that holds release 1.2's side, layer, centre and size for it, written once from that
  release's LEF, and the placer chooses no pin track. Releases 1.0 to 1.2 and 2.1 have the same pins. Release 2.0
  let the placer choose tracks inside each side's span and moved 181 of them. A pin moves only with a new plan and a
  note to the chip (integration notes, section Pins).
- Metal5 runs horizontally, so nothing crosses a macro row north to south except through C1 and C2. Because both
  rows lie at the core edges, the lane broadcast and the reference chain stay in one undivided region.
- The lanes are placed as a serpentine that ends at the profile unit, so the reference and dump chains run neighbour
  to neighbour. The stream runs west to east along the middle of the core, with S5 and S6 a third and two thirds of
  the way across.
- Signals use Metal1 to Metal5. The power grid uses Metal5 horizontal straps, which also cross the macros' Metal4
  supply pins, and TopMetal1 vertical straps, which are the block's supply pins. TopMetal2 is left to the chip.
- The block's static IR drop is fed at the TopVia2 points where a TopMetal2 grid at an 80 um pitch lands on its
  TopMetal1 straps, so the chip's drop above them adds to it, and the two together must stay within 3% per rail
  (integration notes, section IR drop).

Size
----

The planned figures were estimated for LANES = 24. The measured totals come from the flat synthesis of the frozen
RTL and from the layout of the frozen outline. The flat netlist names only its flops by unit, so the cells of each
unit come from an earlier synthesis of the LANES = 16 RTL with the unit boundaries kept (run bf25a15f, 42,480
cells). That RTL differs from the frozen one mainly in the re-estimator, which then took 10,669 cells and now takes
3,655 when synthesized alone (run r3).

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - planned flops
     - cells (bf25a15f)
     - flops (frozen RTL)
   * - correlator bank with broadcast, reference and dump chains
     - 18,000
     - 6,700
     - 14,752
     - 5,479
   * - NCO, derotator and stream stages
     - 4,500
     - 450
     - 6,443
     - 470
   * - capture controller and macro wrappers
     - 1,500
     - 400
     - 1,206
     - 486
   * - re-estimator
     - 3,000
     - 300
     - 10,669
     - 498
   * - profile unit, peak search, sync state machine, field timer
     - 2,000
     - 350
     - 2,917
     - 549
   * - loop filters
     - 1,500
     - 200
     - 1,875
     - 160
   * - ring interface, register file, crossings
     - 2,000
     - 500
     - 2,216
     - 535
   * - BIST port
     - 800
     - 120
     - 1,051
     - 232
   * - top level: run state, unit clock gates, fanout buffers
     -
     -
     - 1,351
     - 1
   * - total
     - about 33,000
     - about 9,000
     - 42,480
     - 8,410

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - cells
     - without buffers and inverters
     - flops
   * - first synthesis of the full RTL (run 51869fba)
     - 24
     - 54,938
     - 45,317
     - 10,732
   * - first synthesis at LANES = 16
     - 16
     - 44,100
     - 36,341
     - 8,378
   * - closed-sum registers and 40-bit timing integral (run bf25a15f)
     - 16
     - 42,293
     - 35,234
     - 9,002
   * - frozen RTL, commit 5646ced, synthesized
     - 16
     - 36,264
     - 30,373
     - 8,410
   * - frozen RTL, placed (run r6)
     - 16
     - 42,318
     - 30,672
     - 8,410
   * - frozen RTL, routed (run r6, without 118,487 fill cells)
     - 16
     - 44,439
     -
     -
   * - register-group gates, commit 02fd80a, synthesized
     - 16
     - 36,329
     - 30,323
     - 8,411
   * - register-group gates and flow constraints, placed (run r11)
     - 16
     - 42,412
     - 30,620
     - 8,411
   * - register-group gates and flow constraints, routed (run r11, without 118,093 fill cells)
     - 16
     - 44,798
     -
     -
   * - release 2.0 power changes, commit b2d86c5 and later, synthesized (run r22)
     - 16
     - 38,169
     - 31,357
     - 8,411
   * - release 2.0, placed (run r22)
     - 16
     - 44,310
     - 31,654
     - 8,411
   * - release 2.0, routed (run r22, without 118,220 fill cells)
     - 16
     - 47,239
     -
     -
   * - release 2.3, synthesized (run r51)
     - 16
     - 38,243
     - 31,336
     - 8,420
   * - release 2.3, placed (run r51)
     - 16
     - 46,865
     - 31,633
     - 8,420
   * - release 2.3, routed (run r51, without 112,755 fill cells)
     - 16
     - 52,624
     -
     -
   * - release 2.4, synthesized (run r55)
     - 16
     - 38,303
     - 31,370
     - 8,419
   * - release 2.4, placed (run r55)
     - 16
     - 46,751
     - 31,667
     - 8,419
   * - release 2.4, routed (run r55, without 113,470 fill cells)
     - 16
     - 54,195
     -
     -

The RTL with its register-group gates synthesizes to 679,346 um2 of standard cells and 173 clock gates (run r11).
Placement adds 6,083 cells (17%), nearly all of them buffers and inverters for the reset, the scan enable and timing
repair, which grow from 6,006 to 11,792. The clock tree, hold repair and the ECO stage add another 2,386 cells.

The block misses the requirements' size estimate of about 32,000 cells. It places at 42,412 cells (run r11) with
LANES at its lower bound of 16, so no allowed LANES reaches the estimate. A lane costs about 895 cells and 332 flops
(the correlator path synthesized at 16, 24 and 25 lanes), and the units outside the correlator bank take about 21,500
synthesized cells. The estimate missed for these reasons:

- A lane costs about 895 cells against the 750 planned, mostly for its 200 accumulator bits and 45 closed-sum bits.
- The re-estimator forms three complex 27-bit correlations and two half sums, and holds the normalization and the
  CORDIC. Even with serial post-processing it takes 3,655 cells against the 3,000 planned.
- The NCO's sine table and quadrant logic are built of gates (1,306 cells), and the derotator's carry-save stage
  holds 192 registers.
- Buffers and inverters are 11,792 of the 42,412 placed cells, against the 2,400 that the plan allowed for the reset
  and scan-enable trees. The library's fanout limit alone asked for at least 5,074 of them in the placed design of
  run r6 (section Buffers and inverters below).

As the plan provided for this case, we correct the planned size to the measured one and neither pad nor cut the
design. LANES stays at 16, the bound nearest the estimate. The planned size is the measured one of the design with
its register-group clock gates: 36,329 synthesized and 42,412 placed cells (run r10, which a clean checkout rebuilds
exactly). ``make check-cells`` holds the placed count to it within 1%, which covers the spread of placement seeds
(0.2% on the frozen RTL, 0.4% on this one) and stays under half a lane.

Release 2.0 adds 18 clock gates and the hold multiplexers of the closed-sum registers (section Power recovery). It
synthesizes to 38,169 cells (695,836 um2, 191 clock gates) and places at 44,310, so the planned size is now the
measured one of release 2.0: 38,169 synthesized and 44,310 placed cells (run r22, which rebuilt the working layout
of run r21 byte for byte).

Release 2.2 keeps that RTL and netlist. Its repair holds data transitions to 0.5 ns at slow against crosstalk
(section Signal integrity), which buffers long nets at placement: the block places at 46,567 cells (runs r37 and r41), and
that is the planned size from release 2.2 on.

Release 2.3 mends the RTL and keeps the flow of release 2.2. It synthesizes to 38,243 cells (696,370 um2, 191 clock
gates) and places at 46,865 (run r51), 0.6% over the planned size and within the 1% that ``make check-cells`` allows,
so the planned size stays.

Release 2.4 mends the RTL again and adds a second round to the crosstalk stage after routing. It synthesizes to
38,303 cells (697,332 um2, 191 clock gates) and places at 46,751 (run r55), 0.4% over the planned size, so the
planned size stays. The routed block holds 54,195 cells against 52,624 in release 2.3, and the second crosstalk
round added 1,367 of them.

Buffers and inverters
~~~~~~~~~~~~~~~~~~~~~

``scripts/buffer_count.py`` sorts the buffers and inverters of a netlist by cause. It follows each tree of them to
its driver and its loads, and counts a cell that the synthesized netlist does not hold as one of layout. A tree whose
loads are all reset pins, all scan-enable pins or clock pins counts as the reset, scan-enable or clock tree, whichever
step built it. Delay cells of hold repair count as buffers, and tie cells are counted apart.

.. list-table::
   :header-rows: 1

   * - cause
     - synthesized (r11)
     - placed (r11)
     - routed (r11)
   * - left by synthesis between gates
     - 3,487
     - 3,029
     - 3,009
   * - left by synthesis in fanout trees
     - 2,401
     - 873
     - 893
   * - timing repair in placement
     -
     - 4,490
     - 4,389
   * - fanout, slew and load repair
     -
     - 390
     - 602
   * - reset tree
     -
     - 1,299
     - 1,342
   * - scan-enable tree
     -
     - 1,548
     - 1,687
   * - sample broadcast
     - 118
     - 154
     - 154
   * - clock tree
     -
     -
     - 1,590
   * - hold repair
     -
     -
     - 288
   * - port buffers
     -
     - 9
     - 224
   * - total
     - 6,006
     - 11,792
     - 14,178
   * - tie cells
     - 2
     - 299
     - 299

Synthesis leaves 6,006, where the sky130 netlist of the same RTL holds 3,247. The IHP library limits every output
to a fanout of 8 and the sky130 library sets no limit, so only the IHP netlist holds fanout trees. Its 1,330 buffers
all belong to such trees and are removed before the first placement, which builds the trees again on placed cells.
The IHP library also has no AND-OR cell with a true output. The enable multiplexer in front of a flop is therefore an
inverting AO22 and an inverter (1,898 inverters, 1,638 of them at a flop's D input), where sky130 uses one a22o cell.
In both netlists a flop whose complement is read drives an inverter (1,037 on IHP, 1,376 on sky130).

The fanout limit alone asked for at least 5,074 buffers or inverters in the placed design of run r6, one for every
seven loads of a driver beyond its first eight:

- 1,147 in the reset tree and 1,223 in the scan-enable tree, which the plan's 2,400 covered,
- 2,653 on the data nets with more than eight loads, most of them enables of register groups such as the
  derotator's S1 send bit with 368 loads,
- 51 behind tie cells.

In run r6 the trees that placement built were 1.2 times that least count for the reset and the scan enable, and
2.0 times for the data nets, which timing repair also shapes, and about 2,700 inverters of synthesis and 800 cells of
repair sat on nets of eight loads or fewer. In run r11 buffers and inverters take 85,761 um2, 10% of the placed
standard-cell area, and the reset and scan-enable trees hold 20,336 um2 of that, but switch only at reset and in
test. In the workload run on the placed netlist of run r6 (typical corner, estimated wires, no clock tree) the
buffers and inverters drew about 1.9 mW of the 29.3 mW of the standard cells.

We looked for buffers that only a setting asks for. Synthesis adds no wire-load or slew margin, and placement
repairs at the library's limits without margin (the 12% margins start at the clock tree). The timing-driven placer
keeps the repairs that it makes while the cells still spread, and these build the reset tree up to 22 buffers deep.
Dropping them saved 300 to 450 buffers and left the reset tree at most 9 deep, but cost 0.1 to 0.7% of standard-cell
area, 0.5% of workload power and about half of the placed slack (seeds 1 to 3, on the frozen RTL and on commit
a44784a). Placement without timing drive saved 430 buffers and missed the clock by 1.07 ns. No setting was changed,
because none recovered area or power. The count follows from the fanout limit, the library's cells and the enables
of the RTL, and the register-group gates changed it little (5,891 synthesized and 11,646 placed on the frozen RTL in
run r6).

ECO 1
-----

This section describes release 1.2, which is rebuilt from its tag (``v1.2``) by its own ``make signoff``. Release 2.0
has the same change in its RTL and a layout of its own, so none of this applies to its build.

ECO 1 makes release 1.2 from the routed and filled release 1.1 database, which ``make signoff`` rebuilds byte for
byte from the release 1.1 RTL and flow scripts. The scripted stage edits that database in place of a new layout:

- All fill is taken out first. Every other cell of release 1.1 is locked in place and kept from sizing and buffering,
  so that only the new cells are placed and legalized.
- Each macro's A_MEN and A_BIST_MEN pins are moved off their nets onto the output of a new ``sg13g2_nor2b_1``, whose
  B_N input takes the old net and whose A input takes ``test_mode``. The gate is placed in free sites next to the pin
  it drives.
- ``test_mode`` then has 20 loads spread over the core. It gets a buffer tree within the library's fanout limit of
  8, placed by the repair of the layout's electrical limits, which may touch only the ``test_mode`` nets.
- Hold is repaired on the new paths before detailed routing. None should need a buffer, because the new gate only
  lengthens the enable paths and the ``test_mode`` paths are static, so a hold buffer would be a fault to find. Setup
  is not repaired: a setup miss at an enable pin fails the ECO.
- The nets whose pins changed are routed again by incremental global and detailed routing, and antenna diodes are
  added where the rerouted nets need them.
- Fill, the GDS and the hand-off views are written again, with a timing model per corner in each mode.
- The sky130 netlist is synthesized again from the patched RTL, and runs the testbench at gate level.

The ECO's sign-off configuration keeps the die and core outline, the pins (shapes, edges and order), the placement
of every release 1.1 cell and the clock tree as they were, so the chip's floorplan of release 1.1 and its LEF stay
valid. Fill is taken out and put back, so it is excepted. The netlist and its logic change by the new gates, which
the equivalence checks prove against the patched RTL.

The plan sets the ECO's own targets before the run, and they are goals of its sign-off configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - reason
   * - cells added, fill aside
     - at most 40
     - 18 gates, up to 6 ``test_mode`` buffers (20 loads at a fanout of 8, over two rows of macros), and antenna
       diodes on the long ``test_mode`` branches
   * - cells removed, fill aside
     - 0
     - the old enable logic still drives the new gates
   * - cells resized
     - 0
     - no release 1.1 cell is sized
   * - cells moved
     - 0
     - every release 1.1 cell is locked
   * - nets rerouted
     - at most 80
     - as the sign-off command counts them: 18 old enable nets and 18 new ones, the ``test_mode`` nets, and
       neighbours that the router has to move

The ECO met every goal (run r17): 25 cells added (the 18 gates, four ``sg13g2_buf_2``, two ``sg13g2_buf_4`` and one
``sg13g2_buf_1`` on ``test_mode``), none removed, resized or moved, and 51 nets rerouted. No hold buffer and no
antenna diode was needed. ``test_mode`` reaches the gates from the output of its port buffer, which already had one
load, so it has 19 loads there rather than the 20 counted above, and the tree took one buffer more than planned.

Verification
------------

A bit-accurate Python model (``model/``) writes the stimulus and the expected outputs of each bench run into
``tests/cases``. The self-checking top-level testbench (``tb/``) plays them and checks every east transfer, every
rate word and the status registers against the model, and checks the interface rules of the interface specification
in runs of its own. The thirteen runs are listed in the Top-level testbench document (section Runs), and every run
stays under 50,000 cycles. The model also checks the timing loop law over gaps of one to eight 313-segment fields
(``model/check_loops.py``), which is where the gap scaling and the fraction bits of R were settled.
