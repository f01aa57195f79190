Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below
was shown with a failing case. The fix is in the specification (the plan and the interface specification in this
folder), and the last column names the run or check that covers it.

A second reading of the plan against the requirements produced cases S1 to S5. They were checked against the
specification and the RTL as written; each one held for the plan and is fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Above 25 lanes the window holds more than 128 hypotheses, so hypotheses h and h+128 close a sub-block in the
       same sample period. At 26 lanes that is 130 closes per 128 periods against one read-modify-write per period,
       and the backlog grows without end.
     - serious
     - LANES is limited to 16 to 25 and checked at elaboration. LANES was set to 16 after the first synthesis; the
       size still misses at that bound, so the planned size is corrected in the specification (section Size estimate).
     - Elaboration with LANES = 26 stops (``make lanes-check``); bench assertion of at most one close per sample.
   * - R2
     - With single-domain resets on the toggle handshake, a ring reset after an odd number of accesses clears the
       request toggle and the core sees a request that nobody sent. A core reset alone replays the last write.
     - serious
     - The handshake is reset as one unit: each domain's reset raises a clear request that is handshaken into the
       other domain, and both halves stay cleared until both sides have seen it.
     - ``core_reset`` and ``ring_reset`` runs, started after an odd number of accesses.
   * - R3
     - A field-length parameter cannot be both the product's 313 segments and a test size, since the bench cannot
       override parameters and the netlists carry the product's value.
     - serious
     - The field length is a register field (1 to 313 segments) whose reset value is 313. The bench programs 1 or 2.
     - Every run programs its field length; ``ring_regs`` reads the reset value 313.
   * - R4
     - Gating directly on ``slot_active`` freezes work in flight: a valid sample held in S7, a span resumed with later
       samples, a re-estimate that misses its bound.
     - serious
     - A run state drains the stream, drops an open span and capture, finishes a closed window's re-estimate and only
       then closes the gates. Valid bits are never gated. Work restarts at the next span start.
     - ``idle`` run with falls mid-span and after a window closes; ``e_out_tvalid`` low in idle is asserted.
   * - R5
     - BIST that depends on ``slot_active`` fails on a good die when the slot is off, and with the slot on it overwrites
       a captured span that the loops then use. The macro's guard on A_BIST_MEN was not applied.
     - serious
     - The BIST path is clocked whatever ``slot_active`` is. Two input stages give the guard cycles around A_BIST_EN.
       Entering BIST drops open spans and re-estimates without a loop update and holds the loops and lock state.
     - ``bist`` run with ``slot_active`` low, and a second case entering BIST while correlating.
   * - R6
     - A loop that holds its proportional output as a frequency applies it for the whole gap to the next update, and
       over-corrects beyond the early-late reach.
     - serious
     - Only the integral term is held. The carrier proportional term is one NCO phase step; the timing proportional
       term is a rate offset for a fixed number of samples.
     - ``doppler`` and ``workload`` runs, rate words and stream compared with the model.
   * - R7
     - 19-bit slot accumulators overflow on a multi-level training reference and wrap on 128 x (-2048 x -1).
     - serious
     - Binary references (the training reference is the sign of each symbol) and 20-bit accumulators.
     - ``limits`` run with full-scale samples matched to the reference, including -2048.
   * - R8
     - One close per sample period does not keep the dump chain free of collisions at a 5-cycle interval.
     - minor
     - Each lane hands its closed sum to the chain at slot 0 of the following sample.
     - Assertion that sums reach the profile unit at least four cycles apart, in every run.
   * - R9
     - The 119 north pins cannot drop through a 40 um channel when the macros block Metal1 to Metal4.
     - serious
     - Channel C1 is widened to about 90 um; the profile memory leaves the north row unless 20 um remain.
     - Floorplan check in CI (pin sides, channel width); global-route overflow at placement.
   * - R10
     - With balanced clocks every macro input misses hold (about 0.9 ns needed at the slow corner).
     - minor
     - The macro clock pins are clocked about 0.75 ns early at the slow corner.
     - Clock-tree report and sign-off (r6): the macro clocks lead by 0.29 to 0.79 ns at the slow corner, and hold
       at every macro pin is met.
   * - R11
     - Reset and scan-enable buffering at fanout 8 adds about 2,400 cells, so the synthesized count under-predicts
       the placed count.
     - minor
     - The placed count is predicted from the first synthesis and confirmed at the first placement.
     - Run records of the synthesized and placed counts: at LANES = 24 the first synthesis gave 54,938 cells and
       placement 62,242 (13% more, far above the 2,400 estimated).
   * - R12
     - A latency counted from the input register reads 6 for the required 7.
     - minor
     - Latency is counted from the cycle a sample is on the west port to the cycle it is on the east port.
     - Bench check of exactly 7 on every sample.
   * - R13
     - About 760 free-running flops against about 4,800 flop clocks per cycle at full load is 16% on clock power alone.
     - minor
     - Every register that runs in idle is clocked through its own enable.
     - Idle-power script on the routed netlist (r6): 26.3% of full load, so the limit is still missed; synthesis
       inferred clock gates for only 24 bits, and explicit gates per register group are the open fix.
   * - S1
     - A loop update that lands while the next window is being captured rotates part of that window by the phase
       step, and the window then reports a frequency error that the integral keeps.
     - serious
     - A window whose capture overlaps a loop application (phase step, frequency change or timing offset) is still
       re-estimated and reported, but does not update the loops. REEST_DISCARD counts such windows.
     - ``workload`` (1-segment fields: the training span's update lands in the next field-sync capture, so two
       field-sync windows are discarded) against the model.
   * - S2
     - The timing error at an update is the rate error times the gap since the last update, so a fixed integral gain
       over-corrects across idle gaps and diverges.
     - serious
     - The integral correction is divided by the gap, rounded down to a power of two (shift by the position of the
       gap's highest set bit). The integral is held with 16 fraction bits and rounded half up into the word, because
       at the word's own 0.238 ppm step small corrections were rounded away.
     - Rate words against the model in every run; ``model/check_loops.py --bit-accurate`` over gaps of one to eight
       fields.
   * - S3
     - A ring reset during a core write clears the held address and data by a different path than the core's
       strobe, so the core can write a wrong value into a wrong register.
     - serious
     - The held command and read data are not reset. The other domain's half is cleared synchronously from a
       synchronized reset, and the request synchronizer has one more stage than that reset path.
     - ``ring_reset`` run mid-access.
   * - S4
     - After a core reset the resampler keeps its old rate word, since no valid pulse follows the reset.
     - serious
     - The nominal rate word is sent with a one-cycle ``w_rate_valid`` pulse in the first cycle after every core
       reset release.
     - ``core_reset`` run checks the pulse and the word.
   * - S5
     - The sky130 macros write in bytes, so a single-bit masked BIST write cannot be done, and a byte-only test would
       miss faults on the IHP part.
     - serious
     - The sky130 wrapper writes a partial-byte mask as a read through port 1 and a merged write through port 0 one
       cycle later, forwarding the merged word to a following access at the same address.
     - ``bist`` run with single-bit masks, on the sky130 netlist at gate level (``make check-port``: all twelve runs
       pass).
