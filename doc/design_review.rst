Design review
=============

The plan was reviewed before design work from the requirements and the plan alone. Each finding below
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
       size still misses at that bound, so the planned size is corrected in the specification (section Size).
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
     - ``make check-clocks`` and sign-off (r10 layout): the macro clocks lead by 0.47 to 0.70 ns at the slow
       corner, and hold at every macro pin is met.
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


Clock gates per register group
------------------------------

The register-group clock gates were added after the RTL freeze, because the idle-power check of run r6 read 26.3%
of full load. Their plan (specification, section Idle power) was reviewed before the RTL from the requirements and the
plan alone, with the aim of breaking it with concrete cases. Each finding was checked against
the plan and the RTL; the table gives the verdict, what changed and what covers it. The bench checks are described in
the Top-level testbench document (section Gating review cases).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case
     - verdict
     - fix, or reason for none
     - covered by
   * - G1
     - The sync state machine clears its registers in the cycle after ``active`` falls, so lock is lost at every
       slot end and BIST entry.
     - wording
     - Only the per-span registers clear then; the state and the miss count change only at a decision, which
       needs ``active``. The plan now says so.
     - ``idle``, ``bist_span`` (lock flag of every east sample)
   * - G2
     - A ``slot_active`` edge at, before or after a sample's port cycle; the run state is not defined against the
       pipeline, and the stage flags could load one stage late.
     - ambiguity
     - A sample is sent if ``slot_active`` is high in its port cycle and correlated and captured if it is high
       two cycles later; flags load with the valid bit of the stage they come from. Plan and model changed. From
       release 2.4 a sample must also have been sent to be correlated or captured (interface specification,
       section Time slots).
     - ``idle``, ``doppler`` (slot edges at chosen cycles)
   * - G3
     - The capture gate's enable, capture busy, cannot start, skip or release a window.
     - wording
     - The enable also holds the armed state, a held window and the close and skip pulses; the plan's table
       lists every term.
     - ``idle``, ``doppler`` (``SPAN_SKIP``, ``REEST_COUNT``, ``REEST_DISCARD``)
   * - G4
     - A re-estimate that ends in idle needs the memories, while the idle text kept MEN low unless in BIST.
     - ambiguity
     - One rule in both sections: a macro is clocked for an access, the cycle after it and BIST.
     - ``idle`` (re-estimate results in idle against the model)
   * - G5
     - The clock of the memory read registers is not stated; a unit gate misses BIST reads, a per-access gate
       misses the cycle after.
     - wording
     - The read register is clocked by a gate open in the cycle after any read, functional or BIST.
     - ``bist`` (slot low throughout), ``acquire``, ``search``
   * - G6
     - The sky130 wrapper's merged write one cycle after the access gets no clock edge.
     - holds
     - The sky130 macro gate enable includes a write in the previous cycle.
     - ``make check-port`` (12 runs at gate level)
   * - G7
     - BIST entry and exit with ``slot_active`` low and the macro guard cycles.
     - holds
     - None needed. MEN in the guard cycles is not asserted inside the design by the bench.
     - ``bist``
   * - G8
     - The BIST hold freezes an applied timing offset and the gap count, so a BIST during reception stretches
       the offset and over-corrects the next integral update.
     - open
     - Not changed: the specification holds the loops in BIST (section Loop filters), and BIST is the chip's
       memory test outside reception. Counting the offset and the gap through BIST changes the rate word at the
       port, so it needs its own change of plan, model and RTL.
     - ``bist_span`` checks the specified behaviour
   * - G9
     - Enables from the ring domain (register write, read data load).
     - wording
     - The held command reaches the gate only through the synchronized, reset request. The plan's wording on reset
       enables was corrected.
     - ``ring_regs``, ``ring_reset``
   * - G10
     - One-cycle strobes made inside gated groups can stick when the gate closes in the same edge.
     - holds
     - Strobes are formed from the free-running tick or are terms of their gate's enable.
     - bound strobe checks in ``workload``, ``idle``, ``doppler``, ``loss``, ``bist_span``
   * - G11
     - With a gated phasor register the first sample after reset uses the reset value.
     - holds
     - The registers reset to the phasor of phase 0 (2047, 6), and the gate is open in reset.
     - ``ring_regs``, ``core_reset``
   * - G12
     - Registers that count in idle, ``CAR_FREQ`` and ``FIELD_SEGS`` written in idle, an offset ending in idle.
     - holds
     - None needed.
     - ``idle`` (writes and offset in idle)
   * - G13
     - In scan shift the memory gates open with enables driven by chain flops, so the macros take random accesses
       and the BIST guard is not kept.
     - fixed in release 1.2
     - Every macro's A_MEN and A_BIST_MEN are held low while ``test_mode`` is 1 (ECO 1, cases E1 to E13 below).
     - ``make check-scan`` on the ECO's routed netlist, which fails on the release 1.1 netlist
   * - G14
     - Four-state reset with gates closed.
     - holds
     - Gated flops have an asynchronous reset and every gate is open while its reset is asserted.
     - ``make check-xreset``, every run in both simulators
   * - G15
     - The idle-power budget with the new gates is not shown.
     - measured
     - Idle is 5.6% of full load on the routed layout of the gated RTL (run r10).
     - ``make check-idle-power``


Memories in scan test
---------------------

The change of ECO 1 (plan, sections Memories in scan test and ECO 1) alters the block's test architecture, so the
plan was read again from the requirements and the plan alone, with the aim of breaking it with concrete cases. The
findings were checked against the plan, the patched RTL and the routed release 1.1 database. The ``eco1-*``
targets named below belong to release 1.2 and are run from its tag (``v1.2``). In release 2.0 the change is part of
the RTL, and the scan shift check and ``make equiv-release12`` cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - case
     - verdict
     - fix, or reason for none
     - covered by
   * - E1
     - The gate holds the macros off whenever ``test_mode`` is 1, but the interface specification did not say that
       memory test then fails, and a chip that runs memory test in its test mode reads back stale words.
     - serious
     - The interface specification (sections Ports, Memory BIST and Scan test) says that memory test needs
       ``test_mode`` at 0, and what a write and a read do with it at 1.
     - ``bist`` and ``bist_span`` runs on the patched RTL at ``test_mode`` 0; ``make check-scan`` (no enable high
       while ``test_mode`` is 1)
   * - E2
     - The plan called ``test_mode`` static but did not say which clock its paths to the new gates are timed
       against, so their slack could go unreported.
     - wording
     - The layout constraints time them against ``clk`` with a 16 ns input delay and the 40 ns bound of the static
       test pins. The plan now says so.
     - ECO stage summary (``test_mode`` to the new gates, setup and hold at slow and fast)
   * - E3
     - Fill was to be taken out only where the new cells go, which leaves no room for the buffers that the
       ``test_mode`` tree needs, whose places are not known before repair.
     - ambiguity
     - All fill is taken out before the edit and put back after routing. Fill is excepted from the frozen items.
     - frozen check of the ECO configuration (placement, except fill)
   * - E4
     - Setup repair on the new paths could size release 1.1 cells, against the goal of no resized cell.
     - ambiguity
     - Every release 1.1 cell is held from sizing and buffering, and setup is not repaired. A setup miss fails
       the stage.
     - goal ``cells_resized`` = 0 and ``cells_moved`` = 0 in the ECO configuration
   * - E5
     - The plan allowed hold buffers without saying when hold is repaired, and a buffer added after detailed
       routing needs another routing pass.
     - ambiguity
     - Hold is repaired before detailed routing. No buffer is expected, since the new gate only lengthens the
       enable paths and the ``test_mode`` paths are static.
     - ECO stage summary (cells added by master); ``make eco1-paths`` (setup and hold of every new macro-pin path at
       slow and fast); hold at every corner in the ECO's sign-off
   * - E6
     - A read in flight (``read_done``) when ``scan_en`` rises, and the first capture after it falls.
     - holds
     - The read is lost, the read register takes the chain, and in capture it loads the macro output, which holds
       the word last read before ``test_mode`` rose. The macros are black boxes to pattern generation.
     - scan shift simulation (read just before ``test_mode`` rises)
   * - E7
     - A memory test in progress when ``scan_en`` rises, and memory test entered in the first capture cycle.
     - holds
     - Only the BIST port's registers and A_BIST_EN change; both enables stay low, so A_BIST_EN changes inside the
       guard.
     - scan shift simulation (``n_bist_en`` driven in shift and capture, guard monitored at every macro)
   * - E8
     - A core reset asserted while BIST accesses are in flight clears the BIST port at once, so A_BIST_EN falls
       without the guard cycles.
     - open
     - Present in release 1.1 and not changed by the ECO, whose RTL change is limited to the enables. The interface
       specification (section Memory BIST) states that the contents are then not defined, and how the chip ends
       memory test before a reset.
     - none; stated in the specification
   * - E9
     - ``scan_en`` with the core reset asserted through the test bypass.
     - holds
     - Every enable register is reset and the gate holds the enables low as well.
     - scan shift simulation (``rst_n`` pulse in shift and in capture)
   * - E10
     - New loads on the scan-enable tree (slew, fanout, shift setup).
     - holds
     - The gates take ``test_mode``, not ``scan_en``, so the scan-enable tree is unchanged. ``test_mode`` gets its
       own buffers within the fanout limit.
     - electrical and timing checks of the ECO's sign-off in both modes
   * - E11
     - Functional equivalence with ``scan_en`` at 0 was proved on the synthesized netlists only, not on the ECO's
       layout.
     - wording
     - The patched RTL is proved equal to the release 1.1 netlist, and the ECO's routed netlist to the release 1.1
       RTL, with ``test_mode`` alone held at 0. Both proofs fail with ``test_mode`` free.
     - ``make eco1-equiv-release11``, ``make eco1-equiv-layout-release11``; equivalence in the ECO's sign-off
   * - E12
     - Capture results differ from release 1.1 wherever a macro output reaches a register.
     - holds
     - The macro outputs are unknown to pattern generation in both releases. The interface specification
       (section Scan test) gives the held outputs.
     - specification only
   * - E13
     - The plan left out the sky130 netlist, the chip rules for ``test_mode`` and the frozen items.
     - wording
     - Added to the plan (sections Memories in scan test and ECO 1).
     - ``make check-port`` on the patched RTL's sky130 netlist; frozen check of the ECO configuration

Power recovery
--------------

The power-recovery plan of release 2.0 (plan, sections Power and Power recovery) was reviewed from the requirements
and that plan alone, before the RTL changes were committed. The reviewer worked cases through the new gates at slot
edges, window closes, field boundaries, loop updates, resets of either domain, BIST entry and exit, sample intervals
of 4, 5 and 6 cycles, scan and hold, and rechecked the predicted savings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The plan said that about 1,000 enable multiplexers go away. A register without its multiplexer loads in every
       cycle that its gate is open, which is wrong wherever the gate's enable is wider than the load condition: the
       running peak would load each sum (h41 at 7,000 replacing h40 at 12,000), not only a higher last sub-block.
     - serious
     - No multiplexer goes away. Every register behind a new gate keeps its load condition and its next value exactly
       as in release 1.2, and the gate's enable is that condition (or the OR of the group's conditions). The plan's
       text was wrong, not the RTL.
     - ``make equiv-release12`` (2.0 netlist against the release 1.2 RTL); locked bench on RTL and netlists
   * - V2
     - The cell count does not change little. The 640 hold multiplexers of P6 add about 1,300 cells, so the size
       check at 1% fails against the release 1.2 count.
     - minor
     - The planned size is taken again from the 2.0 synthesis and placement and stated with its run (section Size),
       and the size check holds the design to it.
     - ``make check-cells`` on the 2.0 layout
   * - V3
     - If the root sample or the running peak also loaded on a flush, a drop or a span start, a gate opened only by
       the sample tick or the sum valid bit would keep a stale value into the next span.
     - none
     - In the RTL the root registers load only with the correlated sample tick, ``head_ref`` and the group registers
       only with the root's valid bit, and the running peak only with a sum. The enables equal those conditions.
     - ``make equiv-release12``; ``acquire``, ``loss`` and ``bist_span`` runs
   * - V4
     - None of the new gates was open during reset. With ``rst_n`` low from time zero a two-state simulator makes no
       reset edge, and a register behind a closed gate keeps its start value, for example the span counter's end
       (reset value 1,151) or the latched result's offsets.
     - serious
     - Every new gate is also open while the core reset is asserted, as the group gates of release 1.1 are.
     - every bench run starts with ``rst_n`` low from time zero; gate-level runs from random starts in sign-off
   * - V5
     - The hold multiplexer of P6 is redundant behind its gate: a mutant that holds its select at 1 changes no
       output, and the matching stuck-at fault cannot be detected by scan.
     - minor
     - Stated as a redundancy of the power change. The sign-off command's mutant proof replaces such a mutant as
       equivalent, and a survivor would be listed with this reason.
     - mutants in sign-off
   * - V6
     - The P1 group was given as 421 flops, which is every flop of the derotator. The stage data and flags behind
       the new gates are 385; the other 36 are S1, the valid bits and the overrun counter.
     - minor
     - Recounted from the r17 netlist: 385 flops, about 1.85 mW, predicted saving 1.4 mW.
     - power breakdown of the 2.0 layout
   * - V7
     - The span-target copies in the sync state machine were left ungated for a wrong reason: ``config_written`` is
       set out of reset, so gating them by it would reproduce release 1.2.
     - none
     - The reason is corrected. The copies would equal release 1.2 only as a sequence (a copy changes one cycle
       after its field, whatever the gate), which a register-by-register proof can't show, and the saving (about
       0.25 mW) is not needed for the goal, so they stay as they are.
     - specification only
   * - V8
     - P6 puts a multiplexer between each lane's adder and the 40 closed-sum D pins, on the one-cycle accumulate path
       that the requirements name as a risk.
     - note
     - The slack of the lane adder to closed-sum paths was read on the r22 layout: +0.90 ns in the flow's timing at
       the slow corner (nominal extraction), against +1.06 ns to the accumulators and +0.82 ns for the worst path of
       the block there. Sign-off's five worst setup paths of ``clk`` end at the rate word (+1.034 ns).
     - slack in sign-off (run r22)
