Runs
====

One row per run that decided something. Setup is at slow_1p08V_125C with 5% derates and 250 ps setup
uncertainty, and hold is the worst over the corners (fast, from r10 on); "ideal" means before the clock tree. Cell counts leave out the nine macros. The records beside this
table give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - std-cell area (um2)
   * - r1
     - first full RTL, LANES = 24
     - placed
     - +0.871 ideal
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 54,938 synthesized, 62,242 placed
     - 944,944 synthesized
   * - r2
     - LANES = 16, first re-estimator
     - synthesized
     - -1.33 (synthesis estimate)
     - -147.8
     - not run
     - not run
     - not run
     - 44,100 synthesized
     - 753,126
   * - r3
     - LANES = 16, serial re-estimator (d33277a)
     - synthesized
     - -0.87 (synthesis estimate)
     - not recorded
     - not run
     - not run
     - not run
     - 36,256 synthesized
     - not recorded
   * - r4
     - fd92cd6
     - placed, stitched, proved equal to the RTL
     - +0.609 ideal
     - 0
     - not run
     - 0 (placement estimate, 5 spots at capacity)
     - not run
     - 36,264 synthesized, 42,316 placed
     - 678,064 synthesized
   * - r5
     - 5646ced RTL, r4 outline, flow before its commit
     - routed, GDS, whole sign-off
     - +0.989
     - 0
     - +0.108
     - 0
     - 1 router marker, 0 DRC
     - 44,497 routed
     - 887,670 routed
   * - r6
     - 02fdcd9, frozen outline
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +1.054
     - 0
     - +0.094
     - 0
     - 0
     - 44,439 routed (42,318 placed)
     - 884,827 routed
   * - r7
     - r6 global route, routed again without the marker list
     - routed, sign-off routing check only: PASS
     - +0.875 (flow)
     - 0
     - +0.074 (flow)
     - 0
     - 0 router, 0 routing-check markers
     - as r6
     - as r6
   * - r8
     - buffer causes and placement settings, frozen and group-gated RTL
     - placed, seeds 1 to 3
     - +0.45 to +0.70 ideal (committed settings)
     - 0
     - not run
     - not run
     - not run
     - 42,263 placed (mean)
     - 851,112 placed
   * - r9
     - shift-mode constraints on the r6 layout
     - sign-off timing checks only
     - +1.054
     - 0
     - +0.094
     - as r6
     - as r6
     - as r6
     - as r6
   * - r10
     - group-gated RTL (f073a84, e4cf57a), flow constraints
     - routed, GDS, own checks, whole sign-off (all checks but the record)
     - +1.040
     - 0
     - +0.101
     - 0 (6 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 44,798 routed (42,412 placed)
     - 892,177 routed
   * - r11
     - c57a45f, clean checkout, ``make signoff``
     - routed, GDS, hand-off, whole sign-off recorded: SIGNOFF PASS, every own check PASS
     - +1.040
     - 0
     - +0.101
     - 0 (as r10)
     - 0
     - 44,798 routed (42,412 placed)
     - 892,177 routed
   * - r12
     - 5b3b244 (r11 build), release 1.0
     - whole sign-off with the release bars: SIGNOFF PASS
     - +1.040
     - 0
     - +0.101
     - 0 (as r10)
     - 0
     - as r11
     - as r11

   * - r13
     - 44e2bd9 to 9dbc6d3 on the r11 build
     - own checks on broken inputs; sign-off probes of IR feed points (``--only power,ir``) and density (``--only drc``)
     - as r11
     - 0
     - as r11
     - as r11
     - main rules 0; density rules fail without fill
     - as r11
     - as r11
   * - r14
     - 9dbc6d3, clean checkout, ``make signoff``
     - routed, GDS, hand-off, whole sign-off recorded: SIGNOFF PASS, every own check PASS
     - +1.040
     - 0
     - +0.101
     - 0 (as r10)
     - 0
     - 44,798 routed (42,412 placed)
     - 892,177 routed
   * - r15
     - df16f0b (r14 build), release 1.1
     - whole sign-off with the release bars: SIGNOFF PASS
     - +1.040
     - 0
     - +0.101
     - 0 (as r10)
     - 0
     - as r14
     - as r14
   * - r16
     - ECO 1 (patch of 7342927 on the release 1.1 RTL), working build
     - ECO stage trials and broken runs, own checks, whole sign-off of the ECO configuration without a record:
       every check passed but the record (no row yet)
     - +1.040
     - 0
     - +0.101
     - not reported (incremental route)
     - 0
     - 44,823 routed (25 added)
     - 892,413 routed
   * - r17
     - cd19c22, clean checkout, ``make signoff``
     - release 1.1 rebuilt, ECO 1, both configurations recorded: SIGNOFF PASS on both, every own check PASS
     - +1.040
     - 0
     - +0.101
     - not reported (incremental route)
     - 0
     - 44,823 routed (25 added)
     - 892,413 routed
   * - r18
     - 55df067 (r17 build), release 1.2
     - whole sign-off of the ECO configuration with the release bars: SIGNOFF PASS
     - +1.040
     - 0
     - +0.101
     - not reported (incremental route)
     - 0
     - as r17
     - as r17
   * - r19
     - 202366f, working build, 2.0 RTL
     - first 2.0 layout, whole sign-off without a record: 29 passed, electrical (one load of 318 fF at slow) and
       record failed
     - +1.038
     - 0
     - +0.094
     - 0
     - 0
     - 44,310 placed
     - 906,980 routed
   * - r20
     - 202366f, trial working tree
     - flow trial: clock tree without ``sg13g2_buf_16``, power recovery at global route; power, slack, electrical and
       clocks only; not taken
     - pass (flow +0.427)
     - 0
     - pass
     - not reported
     - not run
     - as r19
     - not reported
   * - r21
     - 41c9316, working build
     - ECO stage repairs with margins in every build; electrical, slack, clocks and power passed
     - +1.034
     - 0
     - +0.107
     - 0
     - not run
     - 44,310 placed
     - 909,488 routed
   * - r22
     - 2f15171, clean checkout, ``make signoff``
     - release 2.0 to GDS and views, recorded: SIGNOFF PASS, every own check PASS
     - +1.034
     - 0
     - +0.107
     - 0
     - 0
     - 47,239 routed (44,310 placed)
     - 909,488 routed
   * - r23
     - 9b1eada (r22 build)
     - whole sign-off with the release bars: SIGNOFF PASS
     - +1.034
     - 0
     - +0.107
     - 0
     - 0
     - as r22
     - as r22
   * - r24
     - 91d5c98 (r22 build), release 2.0
     - whole sign-off with the release bars: SIGNOFF PASS
     - +1.034
     - 0
     - +0.107
     - 0
     - 0
     - as r22
     - as r22
   * - r25
     - 9c9cc8b, working build
     - release 2.1 layout with the pin plan, to GDS and views: SIGNOFF PASS, every own check PASS
     - +1.060
     - 0
     - +0.107
     - 0 (7 edges over the adjusted capacity, with free tracks)
     - 0
     - 46,821 routed (44,223 placed)
     - 908,849 routed
   * - r26
     - 9c9cc8b, clean checkout, ``make signoff``
     - stopped in the sign-off DRC; layout and views equal r25's
     - not recorded
     - not recorded
     - not recorded
     - as r25
     - not run
     - as r25
     - as r25
   * - r27
     - d88816c, clean checkout, ``make signoff``
     - release 2.1 to GDS and views, recorded: SIGNOFF PASS, every own check PASS
     - +1.060
     - 0
     - +0.107
     - as r25
     - 0
     - as r25
     - as r25
   * - r28
     - 940aa16 (r27 build), release 2.1
     - whole sign-off with the release bars: SIGNOFF PASS
     - +1.060
     - 0
     - +0.107
     - as r25
     - 0
     - as r25
     - as r25
   * - r29
     - badf55c checks on the r27 build
     - current density of grid and signal nets, fill timing estimate, build inputs: every check PASS
     - as r27
     - 0
     - as r27
     - as r25
     - as r27
     - as r25
     - as r25
   * - r30
     - 6a07bea, clean checkout, ``make signoff``, ``HOME`` unset
     - every own check PASS; SIGNOFF FAIL on LVS, whose extraction crashed without ``HOME``
     - +1.060
     - 0
     - +0.107
     - as r25
     - 0
     - as r25
     - as r25
   * - r31
     - 9656af6, clean checkout, ``make signoff``
     - release 2.1 rebuilt byte for byte, with the current-density checks: SIGNOFF PASS, every own check PASS
     - +1.060
     - 0
     - +0.107
     - as r25
     - 0
     - as r25
     - as r25
   * - r32
     - 6cd92be checks on the r31 build, the probe with ae9d007
     - crosstalk delay (couplings x2 late, x0 early) and glitch checks PASS, threshold and probe reports written
     - +0.119 with crosstalk (+1.060 without)
     - 0
     - +0.094 with crosstalk
     - as r25
     - as r27
     - as r25
     - as r25
   * - r33
     - 6cd92be, clean checkout, ``make signoff``
     - SIGNOFF PASS, every own check PASS; stopped in the probe report when a full disk ended the session's jobs
     - +1.060
     - 0
     - +0.107
     - as r25
     - 0
     - as r25
     - as r25
   * - r34
     - ae9d007, clean checkout, ``make signoff``
     - release 2.1 rebuilt byte for byte, with the signal-integrity checks: SIGNOFF PASS, every own check PASS
     - +1.060
     - 0
     - +0.107
     - as r25
     - 0
     - as r25
     - as r25
   * - r35
     - eab9296, clean clone with a copied build folder, ``make signoff``
     - first crosstalk layout; the crosstalk stage remade itself on its own output, figures not used
     - not used
     - 0
     - not used
     - not recorded
     - not recorded
     - not used
     - not used
   * - r36
     - c5586ca, clean checkout, ``make signoff``
     - crosstalk layout with 1.26 um SRAM clock spacing: SIGNOFF FAIL on one clock transition (167.9 ps against 150)
     - +1.049
     - 0
     - +0.112
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - r37
     - df382c6, clean checkout, ``make signoff``
     - second crosstalk round: SIGNOFF PASS, coupling-kept delay check PASS; glitch miss on net13412 and three check
       faults
     - +1.044
     - 0
     - +0.134
     - not recorded
     - 0
     - 46,567 placed
     - not recorded
   * - r38
     - c2367cf on the r37 build, from the crosstalk stage
     - long control nets spaced: six sign-off checks and every signal-integrity check PASS
     - +1.044
     - 0
     - +0.134
     - as r37
     - 0
     - as r41
     - as r41
   * - r39
     - c2367cf, clean checkout, ``make signoff``
     - stopped during the sign-off command, no result
     - not reached
     - not reached
     - not reached
     - not recorded
     - not reached
     - not recorded
     - not recorded
   * - r40
     - a1f2b25, clean checkout, ``make signoff``
     - layout and views; stopped when the views differed from the committed ones
     - not reached
     - not reached
     - not reached
     - as r41
     - as r41
     - as r41
     - as r41
   * - r41
     - fac7cb7, clean checkout, ``make signoff``
     - release 2.2 to GDS and views: SIGNOFF PASS, every own check PASS (coupling-kept setup +0.191, hold +0.003);
       the probe report failed on a glitch simulator fault
     - +1.044
     - 0
     - +0.134
     - 0 (9 gcell edges over the adjusted capacity at global route)
     - 0
     - 51,865 routed (46,567 placed)
     - 970,033 routed
   * - r42
     - 8a0e7b9, clean checkout, ``make signoff``
     - release 2.2 rebuilt byte for byte: SIGNOFF PASS (lock included), every own check PASS, every report written
     - +1.044
     - 0
     - +0.134
     - as r41
     - 0
     - as r41
     - as r41
   * - r43
     - 8a0e7b9 (r42 build), release 2.2
     - whole sign-off with the release bars: SIGNOFF PASS, 31 passed
     - +1.044
     - 0
     - +0.134
     - as r41
     - 0
     - as r41
     - as r41
   * - r44
     - aa8812c, clean checkout, ``make signoff``
     - closing run of release 2.2: byte for byte as r42, SIGNOFF PASS, every own check PASS, every report written
     - +1.044
     - 0
     - +0.134
     - as r41
     - 0
     - as r41
     - as r41
   * - r45
     - b29cdb3 and the static drop fix (r44 build)
     - own checks only: fill estimate on the 2.2 layout, hold with fill on the coupling-kept re-extraction, the two
       static drop analyses traced and the check's grid resistances corrected
     - fill: +0.671 (kit), +0.487 (densest), kit Liberty
     - 0
     - +0.018 with fill, coupling-kept at factors 2 and 0
     - as r41
     - not run
     - as r41
     - as r41
   * - r46
     - f28cbf0, clean checkout, ``make signoff``
     - stopped during the own checks, to rebuild with the static drop fix; its build was not kept
     - not reached
     - not reached
     - not reached
     - not compared
     - not reached
     - not compared
     - not compared
   * - r47
     - 916a76c, clean checkout, ``make signoff``
     - byte for byte as r44, SIGNOFF PASS, all 38 own checks PASS, all seven reports written
     - +1.044
     - 0
     - +0.134
     - as r41
     - 0
     - as r41
     - as r41
   * - r48
     - 536f52f, clean checkout, ``make signoff``
     - closing run: byte for byte as r47, SIGNOFF PASS, all 38 own checks PASS, all seven reports written
     - +1.044
     - 0
     - +0.134
     - as r41
     - 0
     - as r41
     - as r41
   * - r49
     - a20a77d, release 2.2's RTL with the set-up keeping the kit's bars
     - synthesis to hand-off views: netlist and views byte for byte as release 2.2's
     - as r41
     - as r41
     - as r41
     - as r41
     - not run
     - 38,169 synthesized
     - as r41
   * - r50
     - 1bcada7, the eight mends of release 2.3
     - synthesis to hand-off views, committed by make handoff-update as 505e1be
     - +0.815 (flow)
     - 0
     - +0.118 (flow)
     - 0
     - not run
     - 38,243 synthesized
     - not read
   * - r51
     - 505e1be, clean checkout, ``make signoff``
     - release 2.3: SIGNOFF PASS, all 36 own checks PASS, all seven reports written; release run PASS on its build
     - +1.061
     - 0
     - +0.123
     - 0
     - 0
     - 46,865
     - 987,570 (with macros)
   * - r52
     - b3dda29, clean checkout, ``make signoff``
     - byte for byte as r51, SIGNOFF PASS, all 36 own checks PASS
     - +1.061
     - 0
     - +0.123
     - 0
     - 0
     - 46,865
     - as r51
   * - r53
     - eec551e, clean checkout, ``make handoff-update``
     - release 2.4 RTL to views (layout tool's own figures)
     - +0.770
     - 0
     - +0.084
     - 0
     - 0
     - 38,312 synthesized
     - not taken
   * - r54
     - 4bf3c8f, clean checkout, ``make signoff``
     - SIGNOFF FAIL: a port buffer named with brackets broke parasitics, power and IR; coupling-kept hold -0.034 at
       fast and one glitch at 1.012 of its margin
     - +1.034
     - 0
     - +0.135
     - 0
     - 0
     - 46,751
     - not taken
   * - r55
     - 353cd45, clean checkout, ``make signoff``
     - release 2.4: SIGNOFF PASS, all 36 own checks PASS, all seven reports written
     - +1.051
     - 0
     - +0.142
     - 0
     - 0
     - 46,751
     - 988,572 (with macros)

Records: ``r1_first_synthesis.rst``, ``r3_reestimator.rst``, ``r4_lanes16_placement.rst``, ``r5_first_signoff.rst``,
``r6_frozen_outline.rst``, ``r7_routing_marker.rst``, ``r8_buffers.rst``, ``r9_constraints.rst``,
``r10_group_gates.rst``, ``r11_clean_rebuild.rst``, ``r12_release.rst``, ``r13_check_faults.rst``,
``r14_clean_rebuild.rst``, ``r15_release.rst``, ``r16_eco1.rst``, ``r17_clean_rebuild.rst``, ``r18_release.rst``,
``r19_power_recovery.rst``, ``r20_flow_trial.rst``, ``r22_clean_rebuild.rst`` (r21 and r22), ``r23_release.rst`` (r23
and r24), ``r25_pin_plan.rst``, ``r27_clean_rebuild.rst`` (r26 and r27), ``r28_release.rst``, ``r29_em_fill.rst``,
``r31_clean_rebuild.rst`` (r30 and r31), ``r32_signal_integrity.rst``, ``r34_clean_rebuild.rst`` (r33 and r34),
``r36_crosstalk_layout.rst`` (r35 to r39), ``r41_clean_rebuild.rst`` (r40 and r41), ``r42_release.rst`` (r42 to r44),
``r45_fill_and_drop.rst``, ``r47_clean_rebuild.rst`` (r46 to r48), ``r51_release23.rst`` (r49 to r52), ``r53_release24.rst`` (r53 to r55).
``signoff.csv`` holds the main figures of each sign-off configuration, written by the sign-off command. The rows of
``bicske_sync`` are release 2.4's from r55, which replaced release 2.3's from r51, which replaced release 2.2's from r41 (written again, unchanged, by r42 and r44), which replaced release 2.1's (from r27, written again, unchanged, by r31,
r33 and r34), release 2.0's (from r22) and before them release 1.1's (from r11, written again by r14 and r17). The rows of
``bicske_sync_eco1`` are ECO 1's from r17, whose configuration is retired from the head of the repository and runs
from tag ``v1.2``.

Releases
--------

- Release 1.0 (tag ``v1.0``, 5b3b244, run r12) is superseded. Its timing models were written with the nominal wire
  capacitance at every corner, where sign-off scales it by 1.12 at slow and 0.88 at fast. Its fast model gave
  ``w_rate_word[22]`` a clock-to-output 38 ps longer than sign-off's fast corner, which can hide hold misses at the
  chip.
- Release 1.1 (tag ``v1.1``, df16f0b, run r15) is superseded by release 1.2.
- Release 1.1 and 1.2 are rebuilt from their tags, each by its own ``make signoff`` (release 1.2's rebuilds release
  1.1 byte for byte before the ECO).
- Release 1.2 (tag ``v1.2``, 55df067, run r18) is ECO 1 on the release 1.1 database.
- Release 2.0 (tag ``v2.0``, 91d5c98, run r24) is a new layout of the RTL with the power changes, built by
  ``make signoff`` from a clean checkout (run r22). It is superseded by release 2.1, because its pins moved.
- Release 2.1 (tag ``v2.1``, 940aa16, run r28) is a new layout of release 2.0's RTL with every pin at release
  1.2's position, built by ``make signoff`` from a clean checkout (run r27). It is superseded by release 2.2.
- Release 2.2 (tag ``v2.2``, 8a0e7b9, run r43) is a new layout of release 2.1's netlist and pins that closes
  crosstalk delay and glitch on the coupling-kept re-extraction, built by ``make signoff`` from a clean checkout
  (runs r41 and r42). It is superseded by release 2.3.
- Release 2.3 (tag ``v2.3``, run r51 and its release run) mends eight RTL defects of release 2.2 and is a new
  layout of the mended netlist through release 2.2's flow and pins, built by ``make signoff`` from a clean checkout
  (run r51). It supersedes release 2.2 and is superseded by release 2.4.
- Release 2.4 (run r55 and its release run) mends one RTL defect of release 2.3 (a sample presented while
  ``slot_active`` is low is never correlated or captured) and is a new layout of the mended netlist through release
  2.3's flow and pins, with the crosstalk stage in two rounds, built by ``make signoff`` from a clean checkout (run
  r55).

Closed after the first full pass (r5, r6), up to release 1.1:

- Idle power went from 26.3% to 5.6% of full load with a clock gate for every register group that has no idle work
  (specification, section Idle power). The gating plan was reviewed before the RTL (design review, G1 to G15).
- The scan-enable tree and the reset recovery and removal through the test bypass are timed in shift, and layout
  repair sees the shift paths.
- The ECO stage no longer routes a net by name. Neither the router's own checker nor the KLayout deck found a fault
  at the r5 marker, and the sign-off routing check reported no marker on runs r6, r10, r11 and r12 (run r7).
- Buffers and inverters are counted by cause; no setting recovered area or power (run r8), and the specification's
  planned size is the measured one.
- Since release 1.0, each corner's timing model and SPEF take sign-off's capacitance scaling, and the static drop is
  fed at the vias of the chip's TopMetal2 grid instead of along the whole TopMetal1 straps (runs r13 and r14).
