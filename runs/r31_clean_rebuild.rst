r31: clean rebuild with the current-density checks
==================================================

Runs r30 and r31 are ``make signoff`` from a clean clone, into an empty build folder, with only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and, for r31, ``HOME`` in the environment. Both rebuilt release 2.1 from the locked RTL
through both syntheses, the layout to GDS and the hand-off views, and ran the sign-off command beside the own checks,
now with both current-density checks and their broken twins.

r30: HOME unset
---------------

Run r30 (commit 6a07bea, 31 minutes) had no ``HOME``. Every own check passed, but the sign-off command failed on LVS:
its layout extraction in Magic crashed at start, before reading the layout.

::

    ERROR lvs          5 of 6 items passed, 269 s
            error run: magic exited with -11: Switching to BOX tool.; see build/signoff/bicske_sync/lvs/extract.log
    SIGNOFF FAIL bicske_sync (not signed off): 29 passed; failed: lvs; not applicable: frozen, levels, faults, record

Magic started as that run calls it crashes in the same way with ``HOME`` unset and starts with ``HOME`` set to an
empty folder. Commit ecdc241 therefore adds ``HOME`` to the variables that every goal reading the kits checks before
its first step. Its grid check gave 0.176, the figure of the rule that commit badf55c replaced (run r29).

r31: commit 9656af6
-------------------

Run r31 (commit 9656af6, ``HOME`` an empty folder, 32 minutes) gave SIGNOFF PASS, with 30 checks passed and frozen,
levels, faults and record not applicable, and all 20 own checks passed and both reports were written.

::

    PASS  lvs          11 of 11 items passed, 491 s
    PASS  ir           2 of 2 items passed, 405 s
    PASS  drc          3 of 3 items passed, 1647 s
    SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record
    own check em-grid-check: PASS
    own check em-grid-check-broken: PASS
    own check em-signal-check: PASS
    own check em-signal-check-broken: PASS

    EM GRID PASS: worst ratio 0.13613 (workload VSS Metal1 cell supply pin), largest feed point 0.1967 mA
    EM GRID BROKEN: fails as expected, on rails and vias over their limit
    EM SIGNAL PASS: 47232 nets, worst clknet_gates10844 at 0.0816 of its limit (32.655 of 400.0 uA, fast corner)
    EM SIGNAL BROKEN: fails as expected, on clknet_0_clk at 100 times its capacitance

Both syntheses, the DEF, the routed netlist, the SPEF, the LEF and the six Liberty views are byte for byte those of
run r27, and the sign-off record (``signoff.csv``) is unchanged, so the layout and views stay release 2.1's. The
GDS was not compared byte for byte. The current-density reports equal those of run r29 line for line, paths aside,
and the sign-off figures are r27's: 22.766 mW, setup +1.060 ns, hold +0.107 ns, 0.040% static drop.

Not run here: the release run (the release and its views are unchanged), the fill estimate (run r29), and the broken
twins that ``make signoff`` leaves out. CI (``.ci/run``) passed on a clean clone of 9656af6 with ``HOME`` unset, in
5 minutes.
