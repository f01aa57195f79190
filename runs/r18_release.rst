r18: release 1.2
================

With ``make signoff`` passing from a clean checkout on both configurations (run r17) and nothing open in
``signoff/pending``, the sign-off command ran whole on the ECO configuration with the release bars::

    signoff run signoff/bicske_sync_eco1.toml --release -j 12 --out build/signoff/release_r18

It ran on the r17 build, in the same clone moved to commit 55df067. That commit adds to cd19c22 only documents, run
records and the ECO configuration's row in ``signoff.csv``, so every input of the design, its layouts and its views
is the one r17 built. The report folder of its own kept r17's reports. It took 12 minutes::

    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        10 of 10 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS bicske_sync_eco1: 32 passed; not applicable: levels, faults

Every figure lay within the record of r17, so the figures of release 1.2 are those of r17: setup +1.040 ns and hold
+0.101 ns in func and shift, IR drop 0.056%, workload power 28.98 mW, 25 cells added, 51 nets rerouted, none
removed, resized or moved. The committed LEF and the six Liberty models (func and shift, three corners) equal the
ones just built. Release 1.2 is commit 55df067, tagged ``v1.2``. It supersedes release 1.1 (run r15).

DRC at a release of over 10,000 cells leaves out the kit's extra rules, so this run checked the GDS with the 590 main
rules (0 markers); r17 ran 862 main and extra rules (0 markers). The density rules were not asked for, and are left
to the chip. The SRAM macros are the kit's black boxes in DRC and LVS.

The README of the tagged commit already named this run, and its record follows in the next commit.
