r19: first layout of the 2.0 RTL
================================

The power changes P1 to P6 (specification, section Power recovery) were laid out with the flow of release 1.2
unchanged, from commit 202366f in the working build, and the whole sign-off command was run on it without a record.
A trial layout of the RTL before the design review's reset terms (V4) had read 22.66 mW in a power-only sign-off
run, so the goal was already in reach before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r17)
     - r19
   * - workload power, mW
     - 28.98
     - 22.81
   * - clock network above / at / below the clock gates, mW
     - 0.98 / 0.48 / 5.74
     - 0.89 / 0.54 / 4.24
   * - flops, mW
     - 17.05
     - 12.43
   * - logic and data buffers, mW
     - 4.63
     - 4.61
   * - setup slack, slow, func (ns)
     - +1.040
     - +1.038
   * - hold slack, fast (ns)
     - +0.101
     - +0.094
   * - synthesized / placed cells
     - 36,366 / 42,412
     - 38,169 / 44,310
   * - clock gates / flops
     - 173 / 8,411
     - 191 / 8,411
   * - idle power, share of full load
     - 5.6%
     - 6.6%

By unit the derotator fell from 3.41 to 1.50 mW, the profile, peak search and sync state machine from 2.79 to
1.01 mW, and the broadcast from 0.84 to 0.49 mW. The lanes fell from 17.06 to 15.22 mW: the closed-sum registers
went from 1.18 to 0.25 mW, and the accumulators, which were not changed, stayed at 7.2 mW. The breakdown is by
``make power-breakdown`` on the run's power table and its exported netlist; that netlist has no fill cells, so the
script's completeness check stops on the 118,335 fill cells of the table, all of them at 0 W.

The run failed two checks:

- ``electrical``: the output of the profile memory's read register ``u_prof.dout_q[29]`` loads 318.3 fF at the slow
  corner, against the library's 300 fF. The flow's last stage judges loads on the router's nominal extraction,
  which is 12% under sign-off's slow corner, and found nothing to repair (0 limit violations before the ECO). The ECO
  stage now repairs once more with the slew and load margins in every build (``eco_always``), which is run r21.
- ``record``: power, synthesized cells and wire length differ from release 1.2's recorded figures, as they should.
  The clean run of 2.0 records its own.

Everything else passed, with 29 checks: the bench (16 runs), gate-level runs on both netlists, coverage (lines 99.3%,
branches 94.5% by the design's own bench), mutants (30 of 30 and 18 of 20), equivalence with the RTL, DRC (862 main
and extra rules, 38 minutes), LVS, static drop, and the goals, among them ``power_mw`` at most 26.0. The own checks
passed on this layout too: scan shift through all eight chains, the four-state reset check, the port checks (8,114
flops and 173 clock gates outside the memory wrappers in both kits, all 12 runs of the sky130 netlist), the intake
check, the clock report, and the equivalence of the 2.0 netlist with release 1.2's RTL (its broken twin failed as it
must).

A control mutant survives that release 1.2 had killed. Mutant 100 holds the condition under which the sync state
machine latches a peak-search result at 1. In release 1.2 its latch was clocked in every cycle, so the mutant
reloaded a stale result in the cycle after a decision had cleared it, and the search run's late search period
caught that. Behind the new result gate (P5) the latch is clocked only with a result, a decision or a stop, so the
mutant differs from the design only when a result arrives outside search with no span open, which no run of the
locked bench produces. It is listed in the pending list with this case. The other survivor is the never-reset copy
of the training-span-0 enable, shown equivalent in release 1.2.
