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

- Mode ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0. Mode ``shift`` has both at 1. Capture is timed in ``func``.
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
  passed to the other domain and acknowledged (a four-phase handshake through two-flop synchronizers). Both halves of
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
  cover all 128 offsets.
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
  registers that feed and capture them by about 0.75 ns. The clock tree of the first routed pass gives a lead of 0.29
  to 0.79 ns at the slow corner, against a mean register arrival of 1.836 ns (0.875 ns fast). The macros farthest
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
file are clocked, each through its own enable (sample valid, loop update, register write). The derotator datapath,
correlator bank, profile unit, capture controller and re-estimator are stopped by clock gates near the root of the
tree, and every macro has its clock gated and MEN low unless BIST is active. In the routed clock tree the four unit
gates (``u_cg_stream``, ``u_cg_corr``, ``u_cg_cap`` and ``u_cg_reest``) sit at depth 2 from the root.

Gating follows a run state rather than ``slot_active`` itself. When ``slot_active`` falls, samples stop going east
(those already in the pipeline leave normally, so the stream drains within seven cycles), an open span and an open
capture are dropped, and a closed window's re-estimate runs to its end. The capture and re-estimator gates close
after the window's loop update, at its 512th sample (about 2,800 cycles after the close at 5.5 cycles a sample).
Valid bits and control state are never gated. Samples outside the slot still advance the NCO and the field timer and
are checked for overrun, so phase and flags do not depend on the slot. Capture and correlation restart at the next
span start.
Standard-cell idle power must stay within 15% of the sustained workload's, measured from the ``idle`` and
``workload`` bench runs on the routed netlist.

The block misses this limit. On the routed netlist of the frozen outline (run r6), at the typical corner and with
standard cells only (``make check-idle-power``), idle takes 9.76 mW against 37.12 mW in the workload run, which
is 26.3% of full load. Synthesis inferred clock gates for only 24 register bits, so
about 1,260 flops are clocked in every idle cycle although their enables are low:

.. list-table::
   :header-rows: 1

   * - unit
     - flops clocked in idle
   * - register file
     - 412
   * - BIST port
     - 232
   * - sync state machine
     - 204
   * - timing loop
     - 136
   * - field timer
     - 87
   * - others (NCO, ring interface, derotator, reference generator, carrier loop, reset and run state)
     - 190

The planned fix is an explicit clock gate for each register group in the RTL, opened by the group's own enable.
It is an RTL change after the freeze, and this measurement is its reason.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1`` flops and ``sg13g2_slgcp_1`` clock gates with SCE on ``scan_en``. There are
eight chains: seven on ``clk`` and one on ``ring_clk``. No chain crosses a domain, and none ends on a synchronizer's
first stage. The scan ports stand in the RTL (outputs tied low) and are rewired when the flops are swapped after the
floorplan and the chains are stitched by location after the first global placement.

RTL freeze
----------

The RTL is frozen at commit 5646ced. Later commits change the flow, the testbench and the documents only. An RTL
change after the freeze needs a reason from a run report, a design review or a failing test, and the outline below
stays fixed unless that change says otherwise.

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
     - 2,188.32 x 1,372.14 um (3,002,710 um2)

On the frozen outline the placed design fills 51.7% of the core and the routed design 52.9% (run r6).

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
- Metal5 runs horizontally, so nothing crosses a macro row north to south except through C1 and C2. Because both
  rows lie at the core edges, the lane broadcast and the reference chain stay in one undivided region.
- The lanes are placed as a serpentine that ends at the profile unit, so the reference and dump chains run neighbour
  to neighbour. The stream runs west to east along the middle of the core, with S5 and S6 a third and two thirds of
  the way across.
- Signals use Metal1 to Metal5. The power grid uses Metal5 horizontal straps, which also cross the macros' Metal4
  supply pins, and TopMetal1 vertical straps, which are the block's supply pins. TopMetal2 is left to the chip.
- The block is one flat level, so the whole 3% static IR-drop limit is its own.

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
   * - frozen RTL, routed (run r6, without 118,233 fill cells)
     - 16
     - 44,509
     -
     -

The frozen RTL synthesizes to 678,064 um2 of standard cells and 156 clock gates. Placement adds 6,054 cells (17%),
nearly all of them buffers and inverters for the reset, the scan enable and timing repair, which grow from 5,891 to
11,646. The clock tree, hold repair and the ECO stage add another 2,191 cells.

The block misses the requirements' size estimate of about 32,000 cells. It places at 42,318 cells with LANES at
its lower bound of 16, so no allowed LANES reaches the estimate. A lane costs about 895 cells and 332 flops (the
correlator path synthesized at 16, 24 and 25 lanes), and the units outside the correlator bank take about 21,500
synthesized cells. The estimate missed for these reasons:

- A lane costs about 895 cells against the 750 planned, mostly for its 200 accumulator bits and 45 closed-sum bits.
- The re-estimator forms three complex 27-bit correlations and two half sums, and holds the normalization and the
  CORDIC. Even with serial post-processing it takes 3,655 cells against the 3,000 planned.
- The NCO's sine table and quadrant logic are built of gates (1,306 cells), and the derotator's carry-save stage
  holds 192 registers.
- Buffers and inverters are 11,646 of the 42,318 placed cells, against the 2,400 that the plan allowed for the reset
  and scan-enable trees.

As the plan provided for this case, we correct the planned size to the measured one and neither pad nor cut the
design. LANES stays at 16, the bound nearest the estimate. The planned size is now 36,264 synthesized and 42,318
placed cells.

Verification
------------

A bit-accurate Python model (``model/``) writes the stimulus and the expected outputs of each bench run into
``tests/cases``. The self-checking top-level testbench (``tb/``) plays them and checks every east transfer, every
rate word and the status registers against the model, and checks the interface rules of the interface specification
in runs of its own. The twelve runs are listed in the Top-level testbench document (section Runs), and every run
stays under 50,000 cycles. The model also checks the timing loop law over gaps of one to eight 313-segment fields
(``model/check_loops.py``), which is where the gap scaling and the fraction bits of R were settled.
