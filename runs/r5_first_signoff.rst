r5: first routed pass and the first whole sign-off run
======================================================

The placed design of r4 went through the clock tree, global and detailed routing, an ECO stage, fill and the GDS
merge (``make pnr-final pnr-gds``, about two minutes on 4 and 8 threads). The sign-off command then ran whole on
that layout (64 minutes on 8 cores). Its verdict::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal2: 1 in routing/violations.txt: net5619 at 373.987 1022.598 um
    ERROR record       runs/signoff.csv has no row for bicske_sync: run once with --record
    figures: synth_cells=36264 core_area_um2=2.9116e+06 cell_area_um2=8.8767e+05 power_mw=34.997
             setup_slack_ns=0.98894 hold_slack_ns=0.10826
    SIGNOFF FAIL bicske_sync (not signed off): 28 passed; failed: routing, record

Every other check passed, DRC and LVS included: slack in both modes at the slow, typical and fast corners, clocks,
electrical limits, crossings, equivalence and the RTL match, gate-level simulation from random starts, coverage,
mutants, power, IR drop, antennas and the power grid.

The single marker is a Metal2 spacing report between two pieces of one net that the router's own checker did not
give. The ECO stage routed its net again, which cleared it. Run r7 found no rule there that the router had missed;
the KLayout DRC had no marker at that place.

The routed standard-cell area without fill was 887,670 um2 (44,497 cells), so the placed utilization had grown to
54.1% against the specification's 53%. The outline was therefore frozen from this pass: 887,670 um2 of cells plus
687,248 um2 of macros at 53% and 1.6:1 gives a core of 2,180.64 x 1,364.58 um (run r6).

The clock tree put the SRAM clock pins 0.29 to 0.79 ns ahead of the registers' mean arrival at the slow corner,
against the plan's 0.75 ns. The macros far from the root (cap_a0, cap_a3 and the profile memory) get the least
lead; hold into them was met with the flow's 0.1 ns margin.
