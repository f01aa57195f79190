r15: release 1.1
================

With ``make signoff`` passing from a clean checkout (run r14) and nothing open in ``signoff/pending``, the sign-off
command ran whole with the release bars (``signoff run signoff/bicske_sync.toml --release -j 10``) on the r14 build,
in the checkout of commit df16f0b. That commit adds to 9dbc6d3 only documents, run records and the names of the
intake check's port figures, so every input of the design, its layout and its views is the one r14 built. It took
19 minutes::

    PASS  rebuilt      4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS bicske_sync: 31 passed; not applicable: frozen, levels, faults

Every figure lay within the record, so the slack, power, IR drop, coverage and mutant figures of the release are
those of r14 (record of r14). Coverage at a release counts the design's own bench alone: 99.3% of lines and 97.0% of
branches. The committed LEF and the three Liberty models, now written with each corner's capacitance scaling, equal
the ones just built. Release 1.1 is commit df16f0b, tagged ``v1.1``. It supersedes release 1.0 (run r12), whose
models carried the nominal capacitance at every corner.

DRC at a release of over 10,000 cells leaves out the kit's extra rules, so this run checked the GDS with the 590 main
rules (0 markers); r14 ran 862 main and extra rules (0 markers). Neither run asked for the density rules, which fail
on the block without fill (run r13) and are left to the chip. The SRAM macros are the kit's black boxes in DRC and
LVS.

The README of the tagged commit already named this run, and its record follows in the next commit. The intake check
with the renamed port figures passed in the checkout of df16f0b (``make intake-check``), on a working build of the same layout whose DEF and views
equal r14's.

The run was started without a report folder of its own, so it replaced r14's sign-off report in the build. r14's
console log and the figures above, which were read from its report before, remain.
