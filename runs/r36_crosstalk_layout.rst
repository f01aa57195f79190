r35 to r39: crosstalk layout trials
===================================

Release 2.1 passes the crosstalk delay check on the sign-off parasitics, but on the layout tool's re-extraction
that keeps the couplings at every spacing (the first variant of run r32's probe) the Miller bound misses: setup
-0.645 ns at slow and hold -0.089 / -0.062 / -0.052 ns at slow, typical and fast. Release 2.2 closes that in the
layout alone, with the RTL, pins, outline, macro placement, power grid and scan architecture of release 2.1.

Causes
------

``scripts/si_causes.py`` on run r34's layout and re-extraction (specification, section Signal integrity, Causes of
the misses on the first variant) found a small driver on a long, 70 to 83% coupled net behind all 55 setup misses and
97 of the 102 hold misses, and 90 ps of hold taken by the SRAM clock branches at the BIST inputs of ``g_cap[0]``.
The worst setup path loses 2.53 ns over four such stages::

    func    slow    setup    1.8878   -0.6454 ... u_cg_reest.icg/GATE <- u_capture_ctrl.cap_men[6]$_DFF_PP0_;
            _00876_ 826 (small driver on a long net), _00874_ 595 (other), net8431 419 (small driver on a long net)
    net750 | small driver on a long net | sg13g2_inv_1 | 661 um Metal3:267 Metal5:374 | ground 29.0 fF,
            coupled 139.5 fF, share 0.83 | 3 ends, worst 696 ps

Trials
------

Each trial rebuilt the layout from the stage that it changed (about a minute for the whole flow) and was judged by
the delay analysis at factors 2 and 0 on the coupling-kept re-extraction of its routed database, in both modes at
every corner that sign-off times (``scripts/si_causes.py``, about 20 s). Slack in ns, failing endpoints in brackets,
func mode (shift hold was no worse than func hold in any trial).

.. list-table::
   :header-rows: 1
   :widths: 40 14 30 16

   * - layout
     - setup, slow
     - hold, slow / typical / fast
     - cells added by the crosstalk stage
   * - release 2.1 (run r34)
     - -0.645 (55)
     - -0.089 / -0.062 / -0.052 (14 / 21 / 45)
     - none
   * - transition bound of 0.5 ns in repair only
     - -0.049 (1)
     - -0.078 / -0.047 / -0.039 (15 / 21 / 38)
     - none
   * - SRAM clock spacing of 1.26 um only
     - -0.259 (23)
     - -0.078 / -0.008 / -0.023 (1 / 2 / 11)
     - none
   * - both
     - +0.074
     - -0.044 / -0.012 / -0.016 (3 / 2 / 7)
     - none
   * - both, and the crosstalk stage without hold margin (run r36)
     - +0.252
     - +0.120 / +0.105 / +0.057
     - 1,336 hold buffers, 222 resized
   * - spacing 0.84 um
     - +0.240
     - +0.121 / +0.060 / +0.016
     - 1,350
   * - and the control nets' drivers (106 ``sg13g2_buf_16``)
     - +0.228
     - +0.123 / +0.060 / +0.017
     - 1,349
   * - and the last SRAM clock nets at the default rule
     - +0.187
     - -0.010 / -0.015 / -0.026 (1 / 1 / 1)
     - 1,344
   * - and 0.08 ns of hold in hand in the crosstalk stage (run r37)
     - +0.227
     - +0.073 / +0.042 / +0.012
     - 2,468
   * - and the 106 long control nets at 0.84 um spacing (run r38)
     - +0.191
     - +0.070 / +0.034 / +0.003
     - 2,468

A first crosstalk stage with the flow's usual margins (0.05 ns, 0.1 ns at the macro pins) added 1,745 hold buffers
for 923 endpoints of its own view and was not kept. The stage times the layout with the flow's constraints, whose
scan paths and port budgets are stricter than the sign-off modes', so it repairs more endpoints than the check
finds.

The transition bound placed 46,567 cells against release 2.1's 44,223, so the planned size of the specification
(section Size) is now 46,567.

Run r35
-------

``make signoff`` from a clean clone of commit eab9296, with the build folder copied from the working build. The
crosstalk stage wrote its own timing extraction after repair as ``8_xtalk.spef``, the name of its input, so the next
``make`` found the input newer than the stage and made the stage again on the repaired layout's extraction. That
happened once before the sign-off command exported the layout and again during the after-run checks. The sign-off
command failed ``rebuilt`` on the committed views of release 2.1, and the after-run checks met another layout than
the sign-off command (current density, glitch and power breakdown failed on nets and cells that its parasitics did
not hold). The stage's input is now ``8_eco_coupled.spef`` (commit 81ba998), and a rebuild gives the first layout
byte for byte. Its figures are not used.

Run r36
-------

``make signoff`` from a clean clone of commit c5586ca (spacing 1.26 um, crosstalk stage without margin) rebuilt the
working layout byte for byte. The sign-off command failed one check::

    FAIL  clocks       14 of 16 items passed, 290 s
            fail slew/func/typ_1p20V_25C: 167.92 ps (at most 150), u_prof.read_done$_DFF_P_/CLK; 1 of 8411 pins over
    SIGNOFF FAIL bicske_sync (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record

The profile SRAM's last branch net (``_00389_``) also clocks ``u_prof.read_done``, 850 um from the macro. Under the
wide rule it was routed with 334 um of Metal4 and 51 um of Metal3 besides its 850 um of Metal5, against 28 and 17 um
in release 2.1, and its far end's transition grew from under 148 ps to 168 ps (166.6 ps with the coupling-kept
extraction, which was used to judge the trials that followed). With 0.84 um it was 146 ps, and after the control
drivers were sized, 151.5 ps (``signoff run --only slack,electrical,clocks``). With the last net of each branch at the
default rule it passes. Setup (+1.049 ns), hold (+0.112 ns), power (23.10 mW), static drop and both current-density
checks passed in r36; the run was stopped in its probe report, since its layout was superseded.

Run r37
-------

``make signoff`` from a clean clone of commit df382c6 (40 minutes) gave SIGNOFF PASS (29 passed; frozen, lock,
levels, faults and record not applicable), setup +1.044 ns, hold +0.134 ns, and every own check before the sign-off
command passed. On the coupling-kept extraction the delay check passed: func setup +0.227 ns at slow, hold +0.073 /
+0.042 / +0.012 ns at slow, typical and fast, shift setup +1.551 ns and hold +0.138 / +0.150 / +0.089 ns, no net
unannotated or over the capacitance bound. Seven after-run items failed:

- ``si-glitch-check`` and the pairs glitch analysis of ``si-probe`` stopped with no reset pin behind the core reset
  synchronizer. The crosstalk stage had put a hold delay cell (``sg13g2_dlygate4sd3_1``) between the synchronizer
  and its tree, and the check followed the trees through buffers and inverters only. Its three twins failed with it,
  having no saved tables.
- ``si-delay-check-broken``: 200 fF on the clock leaf of the worst fast hold endpoint left hold at +2 ps at the
  factors on this layout, so the check did not fail as the twin requires.
- ``si-delay-kept-input-broken``: the check named the missing file under the resolved build folder and the twin
  compared the linked path.

Commit 0d38234 lets the glitch trees pass through hold delay cells, sets the twin's coupling to 400 fF (hold then
-0.118 ns, 8 endpoints) and compares the resolved path; both twins then passed on the r37 build. The glitch check
then ran to its end and failed on the coupling-kept extraction: ``net13412`` of the scan enable tree, 0.6115 V at
``u_prof.dout_q[15]$_DFF_P_/SCE`` against a margin of 0.5654 V at fast (115 of 181 fF coupled, driven by an
``sg13g2_buf_16``). On the sign-off parasitics it passed.

Run r38
-------

A trial on the r37 build with commit c2367cf: the crosstalk stage routes the 106 long control nets whose driver it
sizes again at 0.84 um spacing (specification, section Signal integrity, Causes of the misses on the first
variant). The layout was made again from the crosstalk stage (routing DRC 0), and ``signoff run --only
parasitics,electrical,slack,clocks,routing,antenna`` with its own folder passed all six (setup +1.044 ns, hold
+0.134 ns). ``make si-glitch-check`` passed on both parasitics sets (sign-off: 15 victims simulated, worst 0.55 of
the margin; coupling-kept: 173 simulated, worst 0.86, ``net13405`` at fast) and ``make si-delay-check`` passed on
both (coupling-kept: func setup +0.191 ns, hold +0.070 / +0.034 / +0.003 ns; shift setup +1.550 ns, hold +0.174 /
+0.157 / +0.084 ns). The fast hold margin on the coupling-kept extraction is 3 ps.

Run r39
-------

``make signoff`` from a clean clone of commit c2367cf was started and stopped during the sign-off command, before
any result, since the time left could not hold it, the release run and the records. Release 2.2 is therefore not
made: no tag, views or release run, and the figures of r38 are those of a trial, not of a clean rebuild. The second
variant's report after the fixes, the before-and-after table against release 2.1 and the held items of release
2.1's targets (power, static drop, current density, coverage and mutants, equivalence) on the new layout are still to
be taken from a clean rebuild; r37 passed all of them on the layout before the control-net spacing.
