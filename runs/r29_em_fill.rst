r29: current density and fill timing of release 2.1
===================================================

Run r29 takes the release 2.1 build of run r27 (layout and sign-off run folder of commit d88816c, the layout of
release 2.1) and runs on it the checks that were new or not yet repeated for 2.1, with the scripts of commits
6a07bea and badf55c:

- ``make ir-shift-check``, which now also writes the layout tool's current files: 1 minute 41 seconds, PASS with
  the same drops as run r27 (0.216% VDD and 0.118% VSS in shift, 0.284% worst with the workload).
- ``make em-grid-check`` and its broken twin: 36 seconds each.
- ``make em-signal-check`` and its broken twin: 8 and 4 seconds.
- ``make fill-timing``: 9.5 minutes with four threads.
- ``make inputs-check`` and ``make inputs-check-broken`` in the working tree.

Each ran with ``CHECKS_PNR_DIR`` and ``SIGNOFF_DIR`` pointing into the r27 build, and the shift power report of
r27. The sign-off command was not run again here.

Supply grid
-----------

Every resistor of the sign-off command's workload solution (302,677 on VDD, 299,482 on VSS) and of the layout
tool's shift solution (76,706 and 80,421) matched a shape of the routed database. The feed points carry 20.950 mA
per rail with the workload and 28.819 mA in shift, each equal to the rail's current at the fast corner. The corner
factors came from the layout tool's power with the sign-off command's parasitics of each corner:

::

    # activity  corner   power (mW) supply (V) current/typ
    # workload  slow         14.937       1.08      0.9415
    # workload  typical      17.628       1.20      1.0000
    # workload  fast         21.414       1.32      1.1043
    # shift     slow         20.666       1.08      0.9362
    # shift     typical      24.527       1.20      1.0000
    # shift     fast         30.369       1.32      1.1256
    FIGURE em_grid_worst_ratio 0.136128
    # worst item: workload VSS Metal1 cell supply pin, 0.03539 of 0.260 mA,
    #   u_corr_bank.g_lane\[1\].u_lane.taps\[3\]\[4\]$_DFF_PP0_/VSS w 0.26 um, (1146.73, 630.97) to (1146.91, 631.75)
    FIGURE em_grid_feed_max_ma 0.19666
    EM GRID PASS: worst ratio 0.13613 (workload VSS Metal1 cell supply pin), largest feed point 0.1967 mA

The first version of the check (commit 6a07bea) judged a rail piece that a cell's pin stub overlaps at the stub's
0.26 um and gave 0.176 on a rail piece next to a flop. Such a piece runs along the 0.44 um rail, so commit badf55c
judges it at the rail's width, and only pieces across a shape or between two shapes take the narrower shape. The
broken twin, with the workload currents read 1,000 times too large, failed on every class from the Metal1 rails to
the TopMetal1 straps (Via1 rail stacks 9.5 times over, Metal1 rails 104 times) and on the feed point sums.

Signal nets
-----------

::

    # driver activity origin: clock 10, clock network 1711, saif 45511
    FIGURE em_signal_nets 47232
    FIGURE em_signal_nets_over 0
    FIGURE em_signal_worst_ratio 0.08164
    EM SIGNAL PASS: 47232 nets, worst clknet_gates10844 at 0.0816 of its limit (32.655 of 400.0 uA, fast corner)

The broken twin, ``clknet_0_clk`` at 100 times its capacitance, failed on that net at 2,151.7 uA against 400 uA. In
a first version the nets behind clock gates took their simulated rate. They now take the clock's rate, which raised
no net above the worst, since the worst nets are ungated branches.

Fill timing
-----------

``make fill-timing`` on the 2.1 layout gave the figures of the integration notes, section Fill and density. Func
setup at the slow corner (the layout tool with the kit's Liberty) falls from 0.738 ns to 0.605 ns with the kit's
fill and to 0.271 ns with the densest, by the per-layer bound, and hold moves by less than 1 ps.

Build inputs
------------

::

    $ make inputs-check
    BUILD INPUTS PASS: PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow, 16 files
    $ make inputs-check-broken
    flow/inputs.mk:27: *** FLOW_HOME is not set. The build reads the process kits under PDK_ROOT and the layout
      flow's platform under FLOW_HOME (README, section Building and testing).  Stop.
    BUILD INPUTS BROKEN: make stops before its first step without FLOW_HOME

With ``PDK_ROOT`` unset, ``make -n pnr-final`` stopped the same way on that variable, and with ``PDK_ROOT`` pointing
at an empty folder, ``make -n synth`` stopped on the first missing kit file.

Not run here: the fill estimate's broken twin, and the sign-off command itself.
