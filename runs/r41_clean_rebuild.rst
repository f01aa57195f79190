r40 and r41: clean rebuild of release 2.2
=========================================

Runs r40 and r41 are ``make signoff`` from a clean clone, into an empty build folder, with ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``HOME`` (an empty folder) in the environment. They rebuild the layout of the third crosstalk
round (run record r36, runs r35 to r39) from the locked RTL through both syntheses, the layout to GDS and the
hand-off views, and run the sign-off command beside every own check.

r40: commit a1f2b25
-------------------

The layout, the GDS and the views were made in about two minutes. The views differed from the committed ones, which
were still those of run r37's layout, before the long control nets were spaced, so the sign-off command's
``rebuilt`` check would have failed. The run was stopped before any sign-off result, the views of its build were
copied into ``handoff/`` by ``make handoff-update`` (commit fac7cb7) and the rebuild was started again as r41. Only
the antenna areas of eight pins differ in the LEF, and the six Liberty models are new.

r41: commit fac7cb7
-------------------

Run r41 (17:37 to 18:48 UTC, 71 minutes) gave SIGNOFF PASS, with 29 checks passed and lock, frozen, levels, faults
and record not applicable. The lock check found no locked limits beside a clone outside the project's own folder,
so it compared nothing here. All 36 own checks and twins passed, and the reports ``exceptions-report``,
``power-breakdown``, ``si-threshold`` and ``si-causes`` were written. The report ``si-probe`` failed, so ``make
signoff`` ended with exit 2 (below).

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 299 s
    PASS  ir           2 of 2 items passed, 528 s
    PASS  lvs          11 of 11 items passed, 609 s
    PASS  drc          3 of 3 items passed, 1788 s
    SIGNOFF PASS bicske_sync: 29 passed; not applicable: lock, frozen, levels, faults, record
    own check si-delay-check: PASS
    own check si-glitch-check: PASS
    own check si-delay-kept-slack-broken: PASS
    own check si-glitch-check-kept-broken: PASS

    SI DELAY BROKEN: fails as expected, on hold behind _00381_ with 400fF of coupling in the re-extraction
    SI DELAY BROKEN: fails as expected, on net10966 with 2 times its capacitance
    SI DELAY BROKEN: fails as expected, on net698 left out of the re-extraction
    SI DELAY BROKEN: fails as expected, on the missing slow parasitics of the re-extraction
    SI GLITCH BROKEN: fails as expected, on net7970 (g_cap[0].u_mem.macro/A_MEN) with 1000 times its coupling in the kept re-extraction
    SI GLITCH BROKEN: fails as expected, on net7970 left out of the kept re-extraction
    SI GLITCH BROKEN: fails as expected, on the missing kept fast parasitics

The layout stages reported these figures. The crosstalk stage found setup at -0.445 ns (24 endpoints) and hold at
-0.138 ns (163) in its own view before repair, and::

    crosstalk: 106 control net drivers sized to sg13g2_buf_16, 106 control nets routed again at 0.84 um spacing
    crosstalk: 2468 cells added, 5579 new, sized or moved, 13285 nets to route again

The routed layout has no DRC marker of the router and no antenna violation. Commit 940aa16 (release 2.1) was also
built again through global placement in a scratch folder: its synthesized netlist, its globally placed DEF and its
scan chains file equal run r41's byte for byte, so the scan chains of release 2.2 are release 2.1's. The layout, the netlists and the views
equal those of trial r38 on the figures that both runs report.

The probe's glitch analysis of the second variant
-------------------------------------------------

The probe's timing of the second variant was written, and its glitch analysis ended on a fault of the glitch
simulator::

    SI GLITCH FAIL: pairs: the simulation of net192 (quiet 0, slow) ended with 1 (...): GLITCH SIM FAIL: net192:
      the driver holds its node at 0.998 V, not at the quiet level 0.000 V
    SI PROBE FAIL: the pairs glitch analysis did not finish (build/checks/si_probe/pairs/si_glitch.log)

``net192`` runs from the core reset synchronizer's last stage (``sg13g2_sdfrbpq_1``) to the hold delay cell in front
of the reset tree. Quiet at 0 is that flop held in reset, where both states of its storage node settle to 0. The
simulator took the first state that ends at 0, which starts at 1, and the flop had not yet pulled its output down
when the aggressors started. The two checks met no such victim, since every one of their simulations ran. The simulator now takes a state that holds the level from the start, and its
self-test (``make glitch-sim-test``) has a line driven by a flop in reset, which failed with the old choice (1.067 V
at slow) and passes with the new one. The analysis had then simulated 1,202 of the 1,281 victims over the bound,
spent its 1,200 s budget and left 79 unsimulated. Three were over their margin, the worst ``net13405`` of the
``scan_en`` tree at 1.05 of its margin (0.597 V against 0.567 V at fast). These figures come from the faulty run. The
complete analysis is in run record r42.

Release 2.2 against release 2.1
-------------------------------

Release 2.1 figures are from runs r27 (sign-off and own checks), r31 (current density) and r32 (signal integrity),
release 2.2 figures from run r41.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 2.1
     - release 2.2
   * - crosstalk delay, sign-off parasitics, factors 2 and 0: func setup / hold (slow, typical, fast)
     - +0.119 / +0.280, +0.196, +0.094 ns
     - +0.793 / +0.393, +0.230, +0.129 ns
   * - same, shift setup / hold
     - +0.727 / +0.280, +0.196, +0.094 ns
     - +2.161 / +0.393, +0.230, +0.129 ns
   * - crosstalk delay, first variant (coupling-kept): func setup / hold
     - -0.645 (55) / -0.089, -0.062, -0.052 (14, 21, 45) ns
     - +0.191 / +0.070, +0.034, +0.003 ns
   * - same, shift setup / hold
     - +0.045 / -0.047, -0.014, -0.028 (1, 3, 18) ns
     - +1.550 / +0.174, +0.157, +0.084 ns
   * - crosstalk delay, second variant (report): func setup / hold
     - -1.316 (336) / -0.457, -0.284, -0.190 (976, 1,162, 1,326) ns
     - -0.551 (160) / -0.386, -0.239, -0.158 (139, 132, 120) ns
   * - same, shift setup / hold
     - -0.790 (4) / -0.335, -0.190, -0.141 (540, 688, 824) ns
     - +0.959 / -0.208, -0.091, -0.062 (77, 66, 51) ns
   * - second variant, func hold endpoints failing on the clock network's coupling alone (slow, typical, fast)
     - 73, 204, 356
     - 0, 0, 1
   * - glitch, sign-off parasitics: simulated, worst peak of the margin
     - 58, 0.73
     - 15, 0.55
   * - glitch, first variant: simulated, worst peak of the margin
     - 288, 0.87
     - 173, 0.86
   * - glitch, second variant (report)
     - not run
     - 1,281 simulated, 3 over the margin, worst 1.05 (run r42)
   * - coupled share of the total capacitance at slow, sign-off parasitics (clock network / all)
     - 0.012 / 0.184
     - 0.018 / 0.158
   * - wire capacitance coupled, first / second variant
     - 55.5% / 79.6%
     - 53.7% / 79.9%
   * - sign-off setup at slow, func / shift
     - +1.060 / +2.149 ns
     - +1.044 / +2.911 ns
   * - sign-off hold, worst corner (fast)
     - +0.107 ns
     - +0.134 ns
   * - workload power (limit 26.0 mW)
     - 22.77 mW
     - 23.15 mW
   * - of which buffers and inverters on data nets
     - 1.55 mW
     - 2.53 mW
   * - idle standard-cell power (limit 15%)
     - 7.1% (1.81 of 25.45 mW)
     - 7.2% (1.85 of 25.88 mW)
   * - scan shift power
     - 30.72 mW
     - 31.67 mW
   * - static drop, workload (sign-off), worst rail
     - 0.040%
     - 0.053% (VSS; VDD 0.039%)
   * - static drop, shift (own check)
     - 0.216% VDD, 0.118% VSS
     - 0.109% VDD, 0.128% VSS
   * - current density, supply grid, worst of the limit
     - 0.136 (a flop's Metal1 VSS pin)
     - 0.231 (the Metal1 VSS pin of ``load_slew10966``, an ``sg13g2_buf_8`` of repair)
   * - current density, signal nets, worst of the limit
     - 0.082, 47,232 nets
     - 0.094 (``clknet_0__00405_``), 52,276 nets
   * - LEF pins, straps, outline and obstructions against release 1.2
     - 227 of 227 pins equal
     - 227 of 227 pins equal
   * - cells synthesized / placed / routed
     - 38,169 / 44,223 / 46,821
     - 38,169 / 46,567 / 51,865
   * - buffers and inverters placed / routed, of which hold repair (routed)
     - 12,569 / 15,167, 459
     - 14,913 / 20,211, 3,045
   * - standard-cell area routed, wire length
     - 908,849 um2, 3.397 m
     - 970,033 um2 (+6.7%), 3.484 m
   * - utilization at placement (53 +- 2%), routed with macros
     - 52.2%, 53.6%
     - 53.0%, 55.7%
   * - least SRAM clock lead at slow (0 to 0.800 ns)
     - 0.425 ns
     - 0.458 ns
   * - DRC and LVS, IHP decks without waiver
     - clean
     - clean
   * - sky130 port check, equivalence with release 1.2
     - 12 of 12 runs, equal
     - 12 of 12 runs, equal
   * - coverage, mutants (design's own bench)
     - 99.3% lines, 94.5% branches, 30 of 30 and 18 of 20
     - 99.3% lines, 94.5% branches, 30 of 30 and 18 of 20

Every target of release 2.1 holds. The cost of the crosstalk closure is 2,344 placed and 5,044 routed cells, 6.7%
of standard-cell area and 0.38 mW of workload power. The buffers on data nets draw 0.98 mW more and the
combinational logic 0.58 mW less, because the buffers now drive the long wires that small gates drove. The supply grid's
worst current density rose to 0.231 of its limit at the supply pin of an ``sg13g2_buf_8``, which is still within it.

Not run or not checked here: the fill timing estimate (run r29 on release 2.1), the kit's density deck, and the twins
that ``make signoff`` leaves out. The typical corner is not judged for glitch. The second variant is a report and is
not signed off.
