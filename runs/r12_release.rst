r12: release 1.0
================

With ``make signoff`` passing from a clean checkout (run r11) and nothing open in ``signoff/pending``, the sign-off
command ran whole with the release bars (``signoff run signoff/bicske_sync.toml --release -j 10``) on the r11 build,
in the checkout of commit 5b3b244. That commit adds only the recorded figures and documents to c57a45f, so every
input of the design and its layout is the one r11 built. It took about 32 minutes, with the CI run beside it for the
first 20.

::

    PASS  rebuilt      4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS bicske_sync: 31 passed; not applicable: frozen, levels, faults

Every figure lay within the record of r11, so the slack, power, IR drop, coverage and mutant figures of the release
are those of r11 (record of r11). Coverage at a release counts the design's own bench alone: 99.3% of lines and 97.0%
of branches. The committed LEF and Liberty views equal the ones just built. Release 1.0 is commit 5b3b244; the
hand-off views are built from it with ``make handoff`` and taken in with ``make intake-check``.

DRC at a release of over 10,000 cells leaves out the kit's extra rules, so this run checked the GDS with the 590
main rules (0 markers), against 862 main and extra rules in r11 (0 markers). Neither run checked the kit's density
rules, which the sign-off configuration does not ask for, and both reports note ``density was not checked``. The
SRAM macros are the kit's black boxes in DRC and LVS.

Release 1.0 is superseded by release 1.1 (run r15), whose timing models take each corner's capacitance scaling.
