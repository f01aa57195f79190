r26 and r27: release 2.1 from a clean checkout
==============================================

Run r26 was ``make signoff`` from a clean clone of commit 9c9cc8b. It was stopped during the sign-off command's DRC,
because the bench run ``hit_in_flight`` was committed after it had started, and the release must be judged with
that bench. By then its syntheses, layout and views were byte for byte those of the working build r25 (the GDS
differs only in its time stamp), and every own check that had finished had passed.

Run r27 is ``make signoff`` from a clean clone of commit d88816c, with an empty home folder, on 15 cores (21:20 to
21:53). It synthesized both kits, built the layout to GDS with its views in both modes, and ran the sign-off command
(recorded) beside the own checks. The syntheses, the final database, DEF and netlist, the SPEF, the LEF and the six
Liberty views are byte for byte those of run r25, so the committed views are those of r27.

::

    SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record
    own check lanes-check, cases-check, check-cells, check-clocks, check-xreset, check-scan, check-idle-power,
      check-port, intake-check, equiv-release12, equiv-release12-broken, ir-shift-check, ir-shift-check-broken,
      lef-pin-check, lef-pin-check-broken, shift-power: PASS
    report exceptions-report, power-breakdown: written

Every figure of the sign-off command equals run r25's except branch coverage, which the new run raises from 94.52%
to 94.62% (94.5% by the design's own bench alone). The before-and-after table against release 2.0 is in the record
of run r25 and holds for r27 unchanged. The main lines:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r22)
     - release 2.1 (r27)
   * - signal pins moved against release 1.2 (LEF pin check)
     - 181 of 227
     - 0 of 227
   * - setup slack, slow, func and shift (ns)
     - +1.034 and +2.849
     - +1.060 and +2.149
   * - hold slack, worst corner (ns)
     - +0.107
     - +0.107
   * - worst port slack at the layout tool, func setup and hold (ns)
     - +1.512 (``n_bist_*`` in) and +0.129 (``n_bist_*`` out)
     - +1.504 (``n_bist_*`` in) and +0.105 (``w_rate_*`` out)
   * - workload power (goal at most 26.0 mW)
     - 22.82 mW
     - 22.77 mW
   * - idle standard-cell power, share of full load
     - 6.7%
     - 7.1%
   * - static drop, workload (sign-off) and shift (own check), worst rail
     - 0.045% and 0.199%
     - 0.040% and 0.216%
   * - synthesized / placed / routed cells
     - 38,169 / 44,310 / 47,239
     - 38,169 / 44,223 / 46,821
   * - buffers and inverters, placed / routed
     - 12,656 / 15,586
     - 12,569 / 15,167
   * - coverage, lines and branches
     - 99.3% and 94.5%
     - 99.3% and 94.6%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - DRC markers (main and extra rules), LVS
     - 0, clean
     - 0, clean

The survivors are control mutants 100 and 113, as in release 2.0. Both are argued equivalent in the bench notes,
and neither equivalence proof closed.

What was not checked: the kit's density deck on a filled copy, sign-off timing with fill in the layout, the fill
estimate on this layout, the SRAM interiors (black boxes in DRC and LVS). The broken twins of the own checks outside
``make signoff`` were not run again on this build.
