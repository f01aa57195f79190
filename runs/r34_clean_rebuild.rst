r34: clean rebuild with the signal-integrity checks
===================================================

Runs r33 and r34 are ``make signoff`` from a clean clone, into an empty build folder, with ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``HOME`` (an empty folder) in the environment. Both rebuilt release 2.1 from the locked RTL through
both syntheses, the layout to GDS and the hand-off views, and ran the sign-off command beside the own checks, now
with the crosstalk delay and glitch checks, their broken twins and the two signal-integrity reports.

r33: commit 6cd92be
-------------------

Run r33 gave SIGNOFF PASS, with 30 checks passed and frozen, levels, faults and record not applicable, and every own
check passed, the signal-integrity checks and twins included. The reports ``exceptions-report``, ``power-breakdown``
and ``si-threshold`` were written. It ended in the last report, ``si-probe``, when the disk filled with the
simulator output of run r32's probe and the session's jobs ended (run record r32). Its syntheses, DEF, routed netlist,
SPEF, LEF, six Liberty views and sign-off parasitics are byte for byte those of run r31, and its sign-off record is
unchanged.

r34: commit ae9d007
-------------------

Run r34 (commit ae9d007, 43 minutes) gave SIGNOFF PASS, with 30 checks passed and frozen, levels, faults and record
not applicable. All 28 own checks passed and the four reports were written.

::

    PASS  lvs          11 of 11 items passed, 465 s
    PASS  ir           2 of 2 items passed, 401 s
    PASS  drc          3 of 3 items passed, 1536 s
    SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record
    own check si-delay-check: PASS
    own check si-delay-check-broken: PASS
    own check si-glitch-check: PASS
    own check si-glitch-check-broken: PASS
    own check si-probe-broken: PASS
    report si-threshold: written
    report si-probe: written

    SI DELAY PASS: 6 modes and corners, factor 1 within 2 ps of sign-off, no negative slack at factor 2/0
    SI DELAY BROKEN: fails as expected, on hold behind clknet_leaf_2__00413_ at 30 times its coupling
    SI GLITCH PASS: 4987 nets at 2 corners, 58 over the bound simulated, none over its margin
    SI GLITCH BROKEN: fails as expected, on _00381_ (g_cap[0].u_mem.macro/A_CLK) with 1000 times its coupling
    SI THRESHOLD DONE: the same capacitances

Both syntheses, the DEF, the routed netlist, the SPEF, the LEF, the six Liberty views and the sign-off parasitics of
the three corners (below their date line) are byte for byte those of run r31, and the sign-off record
(``signoff.csv``) is unchanged, so the layout and views stay release 2.1's. The GDS has the same records as r31's,
and only the dates of the library and of its 227 structures differ. The crosstalk, glitch, threshold and probe
reports equal those of run r32 line for line, apart from paths and run times.

Not run here: the release run (the release and its views are unchanged), the fill estimate (run r29), the second
probe variant's glitch analysis (left out since commit ae9d007), and the broken twins that ``make signoff`` leaves
out. CI (``.ci/run``) passed on a clean clone of ae9d007 with ``HOME`` unset, in
4.5 minutes.
