r13: own checks on broken inputs, and two probes of the sign-off configuration
==============================================================================

Every own check that ``make signoff`` runs was run once on a broken copy of its input, and once more on the input
itself, on the r11 clean-rebuild build, commit c57a45f layout. The ``-broken`` targets stand next to their checks.
Each writes its copy under ``build/`` and then runs the check's own script on it, so the committed files and the
build results stay as they are. A broken run must exit non-zero with a line that names the fault.

Own checks and their failing inputs
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 26 20

   * - check
     - broken input
     - target
     - failing line of the broken run
     - passing line of the normal run
   * - ``lanes-check``
     - LANES = 26, one above the guard's range
     - ``lanes-check`` (its third case)
     - ``Cannot find file containing module: 'lanes_out_of_range_16_to_25'``
     - ``lanes-check: 16 and 25 elaborate, 26 stops``
   * - ``cases-check``
     - copy of the committed cases, line 10 of ``workload/expect_out.hex`` changed from ``0ed04e8a5`` to
       ``1fe15f9b6``
     - ``cases-check-broken``
     - ``CASES FAIL: build/cases-check-broken/committed differs from what the model writes``, after
       the diff ``10c10``
     - ``CASES PASS: tests/cases is what the model writes``
   * - ``check-cells``
     - copy of ``5_place.def`` with 500 placed cells taken out, evenly over the COMPONENTS section
     - ``check-cells-broken``
     - ``FAIL placed cells 41912 within the planned 42412 +- 1% (41988 to 42836)``
     - ``CELL COUNT PASS: 42412 placed cells (11792 buffers and inverters), 9 macros, utilization 0.518``
   * - ``check-clocks``
     - copy of the functional constraints in which the wire into ``g_cap[0].u_mem.macro/A_CLK`` takes 1 ns
     - ``check-clocks-broken``
     - ``FAIL clk: SRAM lead -0.528 (g_cap[0].u_mem.macro/A_CLK) to 0.701 ns (g_cap[7].u_mem.macro/A_CLK),
       within 0 to 0.800 ns (planned 0.75 ns)``, and the lead fails at the typical and fast corners too
     - ``PASS clk: SRAM lead 0.471 (g_cap[0].u_mem.macro/A_CLK) to 0.701 ns (g_cap[7].u_mem.macro/A_CLK),
       within 0 to 0.800 ns (planned 0.75 ns)``
   * - ``check-xreset``
     - copy of ``derotator.sv`` without the line ``e_out_tuser <= 4'd0;``
     - ``check-xreset-broken``
     - ``XCHECK FAIL: 78 unknown output values after reset``
     - ``XCHECK PASS: no control output unknown after reset in 1916 core cycles``
   * - ``check-scan``
     - copy of ``final.v`` with the scan inputs of flops 10 and 20 of chain 1 swapped, which cuts flops 10 to
       19 out of the chain
     - ``check-scan-broken``
     - ``SCAN SHIFT FAIL: 7 of 8 chains shift (failing: chain 1), 2 structure faults on the broken copy``
     - ``SCAN SHIFT PASS: 8 chains, 8411 flops, every pattern out after its chain length``
   * - ``check-idle-power``
     - copy of ``final.v`` with the enable of every clock gate tied to 1
     - ``check-idle-power-broken``
     - ``IDLE POWER FAIL: the workload run does not pass the bench on the netlist``, and on a real layout
       ``IDLE POWER FAIL: idle standard-cell power is 26.3% of full load, limit 15%`` (run r6)
     - ``IDLE POWER PASS: idle standard-cell power is 5.6% of full load, limit 15%``
   * - ``check-port``
     - copy of the sky130 synthesis folder without the flop of ``u_capture_ctrl.span_skip``
     - ``check-port-broken``
     - ``flop u_capture_ctrl.span_skip only in build/synth``, then ``PORT CHECK FAIL: 3 of 12 gate-level runs
       pass (...), flops and clock gates differ``
     - ``PORT CHECK PASS: 12 of 12 gate-level runs pass (...), flops and clock gates match``
   * - ``intake-check``
     - copy of the LEF with ``w_smp_tvalid`` moved by 10.08 um along its edge
     - ``intake-check-broken-pin``
     - ``FAIL every LEF pin shape equals a pin shape of the GDS on its layer: 1 fail, first w_smp_tvalid``
     - ``INTAKE CHECK PASS``
   * - ``intake-check``
     - slow model written with the port driver in front of every input
     - ``intake-check-broken-liberty``
     - ``FAIL slow: the model's slack at every port is within 5 ps of the block's own: 444 fail, first
       e_out_tdata[0] ...``
     - ``INTAKE CHECK PASS``

In the scan log of the broken copy, chains 0 and 2 to 7 pass with their usual lengths and only chain 1 fails, with
the pattern out after 1,180 shifts instead of 1,190. The earlier log of this target came from an older netlist
(8,410 scan flops) on which chains 0 and 7 failed beside chain 1, and it ended with exit 0 as a caught copy.

The removed sky130 flop is also seen by the bench. Its net is left undriven, and 9 of the 12 runs read a wrong
``SPAN_SKIP`` count (``register 17 reads 00005c90, expected 00000000`` in ``core_reset``). The flop comparison names
the flop on its own line before the bench runs, and the verdict reports both.

Exceptions report
-----------------

``make exceptions-report`` lists each exception with the endpoints it covers. It judges nothing, so ``make
signoff`` now lists it as ``report exceptions-report: written`` beside the own checks, and its last line reads::

    exceptions report written: 18 exceptions of the modes func, shift, flow with the endpoints that each covers;
    sign-off judges their reasons

It fails when it can't read an exception. ``exceptions-report-broken`` misspells the first ``-from`` of
``functional.sdc`` as ``-form`` in a copy of the constraints::

    EXCEPTIONS REPORT FAIL: .../exceptions_broken/constraints/functional.sdc:4: set_max_delay: unknown option -form

The timing session records path exceptions without applying them, so the timer never saw that option. Before this
change the report took ``-form`` for a flag and measured the line without its ``-from``. On the same copy it gave
26,008 endpoints for that bound instead of 306, and ended with ``exceptions: PASS``. The report now reads every
option and argument of each exception against the command's syntax before it measures anything.

Inputs without fallback
-----------------------

- ``check-scan`` takes ``build/pnr/final.v`` only. It used to fall back to ``5_place.v`` when the routed netlist
  was missing.
- ``check-idle-power`` takes the routed netlist, DEF and SPEF, and fails when one is missing (``IDLE POWER FAIL:
  missing build/pnr/missing.spef, the check needs the routed layout``). It used to fall back to the synthesized
  netlist without wires, or to wires estimated from placement. The estimate before layout is now ``make
  idle-power-estimate``, which prints ``IDLE POWER ESTIMATE`` and is not an own check.
- ``cases-check`` lets the model write into a copy that holds no cases, so a case file that the model stops writing
  shows up in the comparison. It used to copy the committed cases in first.

Run times
---------

.. list-table::
   :header-rows: 1

   * - check
     - normal run (s)
     - broken run (s)
   * - ``lanes-check``
     - 1.8
     - (same target)
   * - ``cases-check``
     - 11.9
     - 6.2
   * - ``check-cells``
     - 0.9
     - 1.3
   * - ``check-clocks``, three corners
     - 9.6
     - 10.3
   * - ``check-xreset``
     - 1.4
     - 0.8
   * - ``check-scan``
     - 184
     - 172
   * - ``check-idle-power``
     - 855
     - 896
   * - ``check-port``
     - 240
     - 240
   * - ``intake-check``
     - 12.2
     - 11.4 (pin), 17.3 (Liberty)
   * - ``exceptions-report``
     - 145
     - 0.4

``check-idle-power`` first kept both simulation builds of r11, whose sources are byte for byte the same, and took
230 s. It was run again with its work folder removed, so that both simulations were built afresh, and gave the same
figures (1.7912 of 31.8507 mW, 43 flops clocked in every idle cycle).

Not checked
-----------

- ``check-idle-power-broken`` fails because the workload bench fails on the copy (``east transfer 1168 ...
  mismatch: tuser 4``), since the registers behind an open gate load in every cycle. It shows that the check runs
  the bench on the netlist it measures, not the comparison with the limit. That comparison failed on a real layout
  in run r6 (26.3%), and no break was found that raises idle power and keeps the function.
- ``check-xreset-broken`` first exited 0, because the reset check's script reported the catch as its result. It now
  fails like any other run (``XCHECK FAIL: simulator exit 1`` after 78 unknown output values, exit 2 from make).
- ``make signoff`` was not run, nor the sign-off command whole (only the two probes below). The own checks ran one by
  one with ``make NAME``.

Probes of the sign-off configuration on the r11 layout
------------------------------------------------------

Two changes to the sign-off configuration were tried on the r11 layout before the clean rebuild r14, each with
``signoff run --only`` into a folder of its own.

Static drop at the chip grid's vias. The intake check's chip grid (TopMetal2 straps 10 um wide at an 80 um pitch)
lands on the block's TopMetal1 straps at 825 TopVia2 points, 393 on VDD and 432 on VSS. ``make ir-sources`` writes
them into ``signoff/bicske_sync.feeds.toml``, which the configuration includes as power sources, and every intake
check compares them with the grid (``intake-check-broken-feeds`` leaves one point out: ``FAIL the 825 vias of the
chip's grid on the supply straps are the sign-off feed points ...: 1 fail, first VDD: via at (88.28, 50.54) um on
TopMetal1 is not a feed point``).

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - whole TopMetal1 straps (r11)
     - 0.036%
     - 0.055%
   * - 825 vias of the chip grid (``--only power,ir``)
     - 0.038% (0.455 mV)
     - 0.056% (0.672 mV)

Nearly all of the block's drop lies below TopMetal1, and the worst point for both rails is the clock-gate buffer
``clkbuf_gates10738`` at (855.12, 197.1) um, under the short VDD strap that stops at the profile memory.

Density rules. With ``[decks] density = true`` in a copy of the configuration, ``--only drc`` ran the 590 main rules
and the density rules (1,538 s). The main rules found nothing. GatPoly met its global minimum (25.0% against 15%) and
the slit rules found nothing, but these minimums failed: the global minimums of Activ (35%), Metal1 to Metal5 (35%), TopMetal1 and TopMetal2 (25%), and the 800 um window minimum
of Metal1 (one window) and Metal2 to Metal5 (15 windows each). The block carries filler cells but no Activ, GatPoly
or metal fill, and the kit's fill scripts work inside the chip's seal ring. Fill and density are left to the chip,
so the configuration does not ask for the density rules (integration notes, section Fill and density).
