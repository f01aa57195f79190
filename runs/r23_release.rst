r23 and r24: release 2.0
========================

Run r23 ran the sign-off command with the release bars on the r22 build, from commit 9b1eada (the r22 commit with
the record and the documents), in 18 minutes with 8 threads::

    signoff run signoff/bicske_sync.toml --release -j 8 --out build/signoff/release_r23
    PASS  drc          3 of 3 items passed, 888 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bicske_sync: 31 passed; not applicable: frozen, levels, faults

The record check compared every figure with the row that r22 wrote, and none moved. The pending list holds one row
of the project's own (control mutant 100), which the release bars do not judge.

After r23 the README was corrected: the pins keep their sides and bus order, but most of them sit on other tracks of
their edge than in release 1.2. The twins of the own checks were run on the r22 build from the same commit, and each
failed on its broken input (integration notes, section Status).

Run r24 repeated the release run on commit 91d5c98, which holds the corrected documents and is tagged ``v2.0``, on
the same build, in 16 minutes::

    signoff run signoff/bicske_sync.toml --release -j 8 --out build/signoff/release_r24
    SIGNOFF PASS bicske_sync: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of r22 and r23.
