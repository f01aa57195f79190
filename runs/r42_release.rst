r42 to r44: release 2.2
=======================

r42: commit 8a0e7b9, clean checkout
-----------------------------------

Run r42 is ``make signoff`` from a clean clone of commit 8a0e7b9, which adds the glitch simulator's fix and the
release documents to run r41's commit, into an empty build folder with ``HOME`` an empty folder. It ran from 18:57 to
20:07 UTC (70 minutes) and ended with exit 0: SIGNOFF PASS with 30 checks passed (lock among them) and frozen,
levels, faults and record not applicable, all 36 own checks and twins passed, and all five reports were written.

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  slack        42 of 42 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 253 s
    PASS  drc          3 of 3 items passed, 1737 s
    SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record
    report si-probe: written

The synthesized netlist, the DEF, the routed netlist, the SPEF, the LEF, the Liberty models and the scan chains file
are byte for byte those of run r41, and the sign-off record (``signoff.csv``) is unchanged. The figures of both
crosstalk checks equal run r41's, apart from run times, so the simulator's new choice of a driver state changed no
result of the checks.

The probe's glitch analysis of the second variant now ran to its end. It simulated all 1,281 victims over the bound in
1,188 s, within its budget of 1,200 s, and left none unsimulated::

    SI GLITCH REPORT: net13405 over its margin at the fast corner after simulation: 0.5965 V at load_slew13414/A
      (quiet 1) against 0.5669 V, bound 0.9786 V
    SI GLITCH REPORT: net5100 over its margin at the fast corner after simulation: 0.5876 V at rebuffer5649/A
      (quiet 1) against 0.5669 V, bound 0.9717 V
    SI GLITCH REPORT: net169 over its margin at the fast corner after simulation: 0.5361 V at
      g_cap[4].u_mem.macro/A_BIST_EN (quiet 1) against 0.5358 V (estimate), bound 1.0144 V
    SI GLITCH REPORT: 4991 nets at 2 corners, 1281 over the bound, 1281 simulated and 0 not (budget 1200 s),
      3 over their margin after simulation, worst 1.052 of its margin (net13405, fast)

The second variant is a report, and these three nets pass on the sign-off parasitics and on the first variant
(specification, section Signal integrity). They are listed and were not acted on.

r43: release run
----------------

Run r43 is the sign-off command with the release bars (``signoff run signoff/bicske_sync.toml --release -j 8`` into
a folder of its own) on the build of run r42, at commit 8a0e7b9, which is tagged ``v2.2``.

It ran from 20:16 to 20:28 UTC (12 minutes) and gave SIGNOFF PASS with 31 checks passed and frozen, levels and
faults not applicable. The lock check compared the locked limits, and the record check passed against the figures of
``signoff.csv`` that run r41 wrote and run r42 wrote again unchanged.

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  slack        42 of 42 items passed, 131 s
    PASS  drc          3 of 3 items passed, 609 s
    PASS  lvs          11 of 11 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 730 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bicske_sync: 31 passed; not applicable: frozen, levels, faults

The coverage and mutants checks bind at the release by the design's own bench alone: 99.3% of lines and 94.5% of
branches, 30 of 30 mutants and 18 of 20 control mutants, with the survivors 100 and 113 (bench notes, section
Mutants). With the release bars the command ran the kit's main DRC deck and not its extra rules (a release of over
10,000 cells). In run r42 the command, without the release bars, gave no such note and passed
DRC on the same GDS (1,737 s against 609 s here). Density was not checked in either.

Not run here: the own checks, which ran in run r42 on the same build, the fill timing estimate, and the twins that
``make signoff`` leaves out.

r44: closing run, commit aa8812c
--------------------------------

Run r44 is ``make signoff`` from a clean clone of commit aa8812c, which adds the records of runs r42 and r43 and the
release commit to the documents, with ``HOME`` an empty folder. It ran from 20:37 to 21:47 UTC (70 minutes) and ended
with exit 0: SIGNOFF PASS with 30 checks passed (lock included) and frozen, levels, faults and record not applicable,
all 36 own checks and twins passed, and all five reports were written. The DEF, the routed netlist, the SPEF, the LEF,
the Liberty models and the scan chains file are byte for byte those of run r42, and the sign-off record is unchanged.
The GDS file differs, since it carries the date when it was written, and was not compared further. Every figure of
both crosstalk checks and of the probe's second variant, timing and glitch, equals run r42's, apart from run times.
CI (``.ci/run``) passed on a clean clone of the same commit with ``HOME`` unset, in 6 minutes, while r44 ran.

The commit after aa8812c changes only this record, the runs table and the README. The release run was not repeated on
the r44 build.
