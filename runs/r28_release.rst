r28: release 2.1
================

Run r28 is the sign-off command with the release bars (``signoff run signoff/bicske_sync.toml --release -j 8`` into
a folder of its own) on the build of run r27, from commit 940aa16, which is tagged ``v2.1``. It took 12 minutes and
gave SIGNOFF PASS with 31 checks passed and frozen, levels and faults not applicable. The record check passed
against the figures of ``signoff.csv`` that run r27 wrote.

::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  crossings    10 of 10 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   19 of 19 items passed, 146 s
    PASS  corners      12 of 12 items passed, 147 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  slack        42 of 42 items passed, 151 s
    PASS  exceptions   3 of 3 items passed, 255 s
    PASS  constrained  19 of 19 items passed, 255 s
    PASS  macros       11 of 11 items passed, 255 s
    PASS  clocks       16 of 16 items passed, 255 s
    PASS  sdc          23 of 23 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 320 s
    PASS  gatesim      24 of 24 items passed, 330 s
    PASS  routing      6 of 6 items passed, 355 s
    PASS  power        4 of 4 items passed, 372 s
    PASS  rtl          6 of 6 items passed, 383 s
    PASS  ir           2 of 2 items passed, 519 s
    PASS  lvs          11 of 11 items passed, 604 s
    PASS  drc          3 of 3 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bicske_sync: 31 passed; not applicable: frozen, levels, faults

The coverage and mutants checks bind at the release by the design's own bench alone: 99.3% of lines and 94.5% of
branches, 30 of 30 mutants and 18 of 20 control mutants, with the survivors 100 and 113 (bench notes, section
Mutants).

Release 2.1 against release 2.0 (runs r22 and r24) and the pins of release 1.2 are compared in the record of run
r25 and again in that of run r27.
