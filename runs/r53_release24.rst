Runs r53 to r55: release 2.4, the mended RTL laid out again
===========================================================

Release 2.3 moved a sample through S2 to S4 only if ``slot_active`` was high in its port cycle, but the sync state
machine and the capture controller took every sample in S4, and the correlator every such sample with run high. Run
follows ``slot_active`` two cycles later, so a sample presented while ``slot_active`` was low, with ``slot_active``
rising one or two cycles later, met run high in S4. It was correlated with the S4 value and overrun bit of the last
sample sent, and a capture that started on it counted its first word without writing it. Now the sample's own S4
valid bit stands for the sample at both units, and the correlator's tick is ``s4_valid & s4_corr & run``. Such a
sample counts as one with run low, so a start on it is dropped. The field timer's S4 tick copy lost its last reader
and is gone. The model follows the rule, and the committed cases came out byte for byte the same.

Two bench runs were written from the mended interface specification (bench notes, section Defect runs):
``slot_rise_search`` (search periods, profile word 0 and overruns around the rise) and ``slot_rise_capture`` (a
field-sync capture start in lock). On release 2.3's RTL the first fails six checks, the first of them::

    ERROR cycle 8294: grid sample 896 presented in cycle p, slot_active rising in cycle p + 1: result held from the
    period at sample 640, because a search period start on a sample presented while slot_active is low is dropped:
    PEAK 32311 at PEAK_IDX 49, expected 38944 at 77

and the second five (a rate pulse and ``REEST_COUNT`` 2 from a window that must not exist). Both pass on release 2.4.

Runs
----

- r53: ``make handoff-update`` from a clean clone of eec551e through release 2.3's flow. Synthesis gave 38,312 cells
  with 8,419 registers (the layout run r55 synthesized 38,303 from the same RTL, by the sign-off command's count).
  The layout tool's own last figures were +0.770 ns setup and +0.084 ns hold. The LEF pin check passed, and the
  views were committed as 4bf3c8f.
- r54: ``make signoff`` from a clean clone of 4bf3c8f, exit 2::

      SIGNOFF FAIL bicske_sync (not signed off): 26 passed; failed: power, ir, parasitics, goals

  Three faults of the layout steps showed:

  * The clock-tree stage names a port buffer after its port, so ``scan_in[7]`` got the instance
    ``scan_in[7]_buf12992``, and sign-off's extraction did not match it to the netlist (``2 of 53242 loaded nets
    have no or partial parasitics``, and power and IR stopped on ``net scan_in\[7\]_buf12992 not found``). The own
    checks that read the power figure failed with them.
  * The crosstalk delay check failed on the coupling-kept re-extraction at factors 2 and 0: hold -0.083 ns at slow
    and -0.034 ns at fast, at ``g_cap[0].u_mem.macro/A_BIST_ADDR[8]``, with two more ``g_cap[0]`` inputs at slow and ``g_cap[3]`` A_DIN[16] at fast (-0.001 ns).
    The crosstalk stage repairs on its own extraction of the ECO database and then routes about 17,000 nets again,
    which couple anew.
  * The glitch check on the coupling-kept extraction found ``net177`` at 1.012 of its margin (0.531 V at
    ``g_cap[0]`` A_BIST_EN, fast). An ``sg13g2_inv_8`` that repair had put there drives A_BIST_EN of ``g_cap[0]``
    and ``g_cap[1]`` over 420 um, and the stage held only nets driven by buffers.

  Port buffer names now take underscores for the brackets, the stage holds control nets driven by inverters with
  ``sg13g2_inv_16``, and a second crosstalk round repairs on the extraction of the first round's result (c80ed6b).
  A trial on a copy of r54's build, with the layout rebuilt from the floorplan, passed sign-off's parasitics, power
  and IR and both the crosstalk delay and glitch checks, and its views were committed as 353cd45.
- r55: ``make signoff`` from a clean clone of 353cd45 under an empty home folder, 78 minutes (01:35 to 02:54 UTC),
  exit 0::

      SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record

  All 36 own checks passed and all seven reports were written. The built views equal the committed ones (rebuilt,
  7 of 7), and the layout's crosstalk summaries equal the trial's. The release run on its build passed as well::

      SIGNOFF PASS bicske_sync: 31 passed; not applicable: frozen, levels, faults    (--release)

- CI (``.ci/run`` with ``HOME`` unset) passed on a clean clone of 353cd45 in 7.2 minutes.

.. list-table:: Crosstalk stage of r55 (reports ``8_xtalk_summary.rpt`` and ``8_xtalk2_summary.rpt``), hold at factors 2 and 0 on the stage's own extraction
   :header-rows: 1

   * - round
     - before repair: setup, hold (ns), failing
     - cells added
     - nets routed again
   * - first, on the ECO database
     - -0.101 (8), -0.173 (130)
     - 3,262
     - 17,092
   * - second, on the first round's result
     - -0.034 (8), -0.129 (15)
     - 1,367
     - 8,880

.. list-table:: Release 2.4 against release 2.3
   :header-rows: 1

   * - figure
     - release 2.3 (r51)
     - release 2.4 (r55)
   * - synthesized cells, flops
     - 38,243, 8,420
     - 38,303, 8,419
   * - placed cells, utilization after placement
     - 46,865, 52.8%
     - 46,751, 52.9%
   * - setup, func and shift, slow (ns)
     - +1.061, +3.358
     - +1.051, +3.391
   * - hold, fast (ns)
     - +0.123
     - +0.142
   * - workload power (mW)
     - 23.617
     - 23.338
   * - idle power share
     - 7.7%
     - 7.2%
   * - static drop, workload (sign-off) and shift (own check), worst rail
     - 0.033%, 0.029%
     - 0.037%, 0.028%
   * - supply grid current density, worst ratio
     - 0.119
     - 0.181
   * - crosstalk, coupling-kept, setup slow and hold fast (ns)
     - +0.241, +0.028
     - +0.261, +0.064
   * - glitch, worst peak over margin, sign-off and coupling-kept parasitics
     - 0.69, 0.85
     - 0.53, 0.78
   * - fill estimate, func setup slow with the kit's and the densest fill (ns)
     - 0.693, 0.570
     - 0.677, 0.509
   * - second variant (report): setup and hold, glitch nets over margin
     - -0.383, -0.326, 4 (470 victims not simulated)
     - -0.508, -0.206, 0 (72 victims not simulated)

Not run or unchecked
--------------------

- The defect runs leave out a capture start with ``slot_active`` rising two cycles after it, a training span's
  capture start and verify or lock field-sync starts on such a sample. ``STATUS.overrun`` is read only at the end.
- The supply grid's worst current density ratio rose from 0.119 to 0.181, still under the limit. Its cause was not
  traced.
- The second variant's glitch analysis spent its 1,200 s budget and left 72 of 1,404 victims over the bound
  unsimulated. It is a report, not a check.
