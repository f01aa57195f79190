r16: ECO 1 on the working build
===============================

ECO 1 holds every macro's A_MEN and A_BIST_MEN low while ``test_mode`` is 1 (specification, sections Memories in
scan test and ECO 1). The RTL change is the patch in ``eco/``. We built the ECO stage on a working rebuild of release
1.1, ran its own checks and broken inputs, and then ran the sign-off command whole on the ECO configuration
(``signoff run signoff/bicske_sync_eco1.toml -j 8``, without a record), so that the clean rebuild r17 started from a
flow that had passed once.

ECO stage
---------

The stage (``flow/eco1_edit.tcl``) reads the routed release 1.1 database, takes out all fill, locks and holds every
other cell, and puts one ``sg13g2_nor2b_1`` on each of the 18 enable pins. ``test_mode`` reaches them from the output
of its port buffer, so the port's load and the func models' input pins stay as they were. Repair of the electrical
limits could touch only the ``test_mode`` nets and the new ones, and hold repair ran before detailed routing::

    cells added: 25
      sg13g2_nor2b_1             18
      sg13g2_buf_2                4
      sg13g2_buf_4                2
      sg13g2_buf_1                1
    hold buffers: 0
    nets routed again: 44
    router violations: 0
    antenna repair rounds: 0, nets left: 0

The detailed router left 11 shorts after its first pass and none after the second. The stage ran in 8 s, fill and the
final files in 4 s, and a second run gave the same database and DEF byte for byte. The sign-off command counts 51
rerouted nets where the stage counts 44, since it also counts the nets whose wires the router moved.

Three broken runs must fail, and do: a start cell moved after legalization stops the stage with "1 start cells
changed: _28280_ (moved)", a hold margin of 2 ns at the enable pins stops it on those pins, and a false path on every
A_MEN pin stops the enable-path report with "not timed".

The first trial's make rule copied the release 1.1 scan chains file as a prerequisite. With the kit set-up rewritten
by a parallel make call, that rule rebuilt release 1.1's floorplan to global placement in the working build. The
chains are now read by content, and a dry run of every ECO target starts no release 1.1 rule. The clean rebuild r17
is the check that release 1.1 still comes out byte for byte.

Sign-off of the ECO configuration
---------------------------------

Every check passed but the record, which fails until the configuration has a row in ``signoff.csv``::

    PASS  frozen       10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2397 s
    PASS  goals        10 of 10 items passed
            error run: runs/signoff.csv has no row for bicske_sync_eco1: run once with --record, and commit it
    SIGNOFF FAIL bicske_sync_eco1 (not signed off): 31 passed; failed: record; not applicable: levels, faults

=========================== ================ ==================
figure                       release 1.1      ECO 1 (r16)
=========================== ================ ==================
setup, func slow (ns)        +1.040           +1.040
hold, func fast (ns)         +0.101           +0.101
setup, shift slow (ns)       +2.865           +2.865
IR drop VSS                  0.056%           0.056%
workload power (mW)          28.977           28.979
cells added / rerouted nets  -                25 / 51
=========================== ================ ==================

The worst paths do not pass the new gates, so the block's slack figures are those of release 1.1. The 18 enable paths
lose 0.01 to 0.35 ns of setup and gain hold: the least hold at fast is +0.269 ns at ``g_cap[1]`` A_BIST_MEN (release
1.1: +0.231 ns) on the hand-off SPEF.

Own checks
----------

On the ECO layout the scan shift check passed (8 chains, 8,411 flops, no enable high in 9 of 9 macros, four scan-test
cases), and on the release 1.1 routed netlist it failed at all nine macros and nothing else. Idle power read 5.6%
(1.7912 of 31.8523 mW). The sky130 netlist of the patched RTL passed all 12 bench runs at gate level, with 8,114 flops
and 155 clock gates in both kits. Shift power, at a 40 ns clock, typical corner, with every pin annotated:

============ ======== ======== ======== ======== ====================
layout        total    macros   cells    clock    against 28.98 mW
============ ======== ======== ======== ======== ====================
release 1.1   34.62    5.28     29.34    5.71     119.5%
ECO 1         30.50    1.15     29.35    5.71     105.2%
============ ======== ======== ======== ======== ====================

Shift models written from the release 1.1 layout and from a copy of a trial ECO layout passed the intake check in
both modes (worst difference 1.33 ps against 5 ps). A slow shift model written with the port driver counted in
failed it at 447 port figures on the release 1.1 layout and on the ECO layout, and func models given as shift models failed at 6 port
figures a corner (``rst_n``, ``ring_rst_n``, ``scan_en``).

The bench with the late search period (bench notes, section Search run) passed all 12 runs on the release 1.1 RTL,
and the mutants check caught mutant 100 in the search run (18 of 20 control mutants). Mutant 100 applied by hand to a
copy of the RTL in the build passed the old bench and failed the new one.

Not run here: the release bars, and the own checks of the release 1.1 layout other than scan shift and idle power.
