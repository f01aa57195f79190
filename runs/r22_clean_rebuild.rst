r21 and r22: release 2.0 to sign-off
====================================

Run r21 rebuilt the working layout with the ECO stage that always repairs once more with the slew and load margins
(commit 41c9316). The repair touched 662 cells and rerouted 2,007 nets, hold at the flow's fast corner rose from
+0.071 to +0.097 ns, and the profile read register's load left the failing list. The sign-off command, run with
``--only electrical,slack,clocks,power``, passed all four on it (22.823 mW, setup +1.034 ns, hold +0.107 ns).

Run r22 is ``make signoff`` from a clean clone of commit 2f15171, with an empty home folder, on 15 cores (17:34 to
18:25). It synthesized both kits, built the layout to GDS with its views in both modes, and ran the sign-off command
(recorded) beside the own checks. The syntheses, the placed and final DEF, the routed netlist, the SPEF, the LEF and
the Liberty views are byte for byte those of run r21, so the committed views are those of r22.

::

    SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record
    own check lanes-check, cases-check, check-cells, check-clocks, check-xreset, check-scan, check-idle-power,
      check-port, intake-check, equiv-release12, equiv-release12-broken, ir-shift-check, ir-shift-check-broken,
      shift-power: PASS
    report exceptions-report, power-breakdown: written

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r17)
     - release 2.0 (r22)
   * - workload power (goal at most 26.0 mW)
     - 28.98 mW
     - 22.82 mW
   * - clock / flops / logic and buffers / macros, mW
     - 7.20 / 17.05 / 4.63 / 0.10
     - 5.68 / 12.43 / 4.62 / 0.10
   * - setup slack, slow, func and shift (ns)
     - +1.040 and +2.865
     - +1.034 and +2.849
   * - hold slack, fast (ns)
     - +0.101
     - +0.107
   * - static drop, workload, worst rail
     - 0.056%
     - 0.045%
   * - static drop with the shift activity, own check
     - not measured
     - 0.199% VDD, 0.103% VSS
   * - scan shift power (40 ns, typical)
     - 30.50 mW
     - 30.52 mW
   * - idle standard-cell power, share of full load
     - 5.6%
     - 6.7%
   * - synthesized / placed / routed cells
     - 36,366 / 42,412 / 44,823
     - 38,169 / 44,310 / 47,239
   * - placed buffers and inverters
     - 11,792
     - 12,656
   * - clock buffers in the tree
     - 1,534
     - 1,559
   * - coverage, lines and branches
     - 99.3% and 97.0%
     - 99.3% and 94.5%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - DRC markers (main and extra rules), LVS
     - 0, clean
     - 0, clean

The equivalence of the 2.0 netlist with release 1.2's RTL (commit 0dc92a3) closed as a proof from reset with
``test_mode`` and ``scan_en`` at 0, the clock gates taken as enables, and the broken copy with one gate held closed
was found unequal. The intake check's models agree with the block within 0.71 ps. The least SRAM clock lead at the
slow corner is 0.538 ns.

The fill estimate (``make fill-timing``, commit 89cba18) was run on the r22 layout afterwards, outside
``make signoff``, because it takes about 17 minutes and judges nothing. With the kit's fill the worst func setup
slack of that estimate falls from 0.708 to 0.539 ns (per-layer bound) and with the densest fill the kit's rules allow
to 0.269 ns; hold does not get worse. The integration notes (section Fill and density) give the method.

What was not checked: the kit's density deck on a filled copy, sign-off timing with fill in the layout, the SRAM
interiors (black boxes in DRC and LVS).
