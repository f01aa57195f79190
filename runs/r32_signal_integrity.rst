r32: signal integrity of release 2.1
====================================

Run r32 takes the release 2.1 build of run r31 (layout, views and sign-off run folder of a clean clone of commit
9656af6, the layout of release 2.1) and runs on it the signal-integrity checks, their broken twins and the two
reports, with the scripts of commit 6cd92be (the probe with those of ae9d007), four threads at most:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - target
     - time
     - result
   * - ``make si-delay-check``
     - 35 s
     - PASS
   * - ``make si-delay-check-broken``
     - 11 s
     - PASS (the check failed on hold behind the scaled clock leaf)
   * - ``make si-glitch-check``
     - 427 s
     - PASS, 374 s of it in the noise-margin sweeps
   * - ``make si-glitch-check-broken``
     - 16 s
     - PASS (the check failed on the scaled SRAM clock branch)
   * - ``make noise-margin-broken``, ``make glitch-sim-test``, ``make glitch-sim-test-broken``
     - 2, 5 and 1 s
     - PASS each
   * - ``make si-threshold``
     - 27 s
     - written: the same capacitances
   * - ``make si-probe``
     - 452 s
     - written
   * - ``make si-probe-broken``
     - 0 s
     - PASS (the probe stopped at the missing rules file)

Each ran with ``CHECKS_PNR_DIR``, ``SIGNOFF_DIR`` and ``CHECKS_KIT`` pointing into the r31 build. The sign-off command
was not run again here. The same checks ran inside ``make signoff`` of runs r33 and r34.

Coupling
--------

The sign-off parasitics hold 480,836 coupling pairs, 158,738 of them above zero. OpenRCX with the same rules and
via resistances at a coupling threshold of 0 gave the same ground and coupled capacitance on every net:

::

    sign-off      47232           480836     158738    352147.3     162276.4
    threshold 0   47232           733377     158738    352147.3     162276.4
    FIGURE si_threshold_same 1

The rules file gives a lateral coupling only at a layer's minimum spacing, and the clock tree's non-default rule
spaces its wires 0.44 to 0.56 um apart. The clock network is 1.2% coupled at slow against 20.8% for the broadcast
and 18.4% overall.

Crosstalk delay
---------------

::

    # FACTOR 2 LATE, 0 EARLY (change from factor 1 in ps)
    # mode   corner               setup  change      hold  change  TNS setup  TNS hold  failing  setup
    func     slow_1p08V_125C     0.1186  -940.6    0.2802   -58.0     0.0000    0.0000        0  judged
    func     fast_1p32V_m40C     2.8128   -39.2    0.0936   -13.7     0.0000    0.0000        0  listed
    shift    slow_1p08V_125C     0.7273 -1420.3    0.2802   -58.0     0.0000    0.0000        0  judged
    SI DELAY PASS: 6 modes and corners, factor 1 within 2 ps of sign-off, no negative slack at factor 2/0

Factor 1 came within 1.1 ps of sign-off in every mode and corner (shift setup at slow, 2.1476 against 2.1487 ns),
with the same endpoint counts. The broken twin, ``clknet_leaf_2__00413_`` with 30 times its coupling at fast,
failed hold at factors 2 and 0 with -0.0723 ns on 4 endpoints, with that leaf the most coupled net of the worst
path, and also moved hold at factor 1 to 0.0353 ns, away from sign-off's.

Glitch
------

::

    FIGURE si_glitch_nets 4987
    FIGURE si_glitch_over_bound 58
    FIGURE si_glitch_over_margin 0
    FIGURE si_glitch_worst_peak_ratio_fast 0.7296
    SI GLITCH PASS: 4987 nets at 2 corners, 58 over the bound simulated, none over its margin

The noise-margin sweeps covered the 29 receiving cell pins at slow and fast. The smallest margins are 0.452 V
(``sg13g2_buf_4`` A) at slow and 0.536 V (``sg13g2_sdfrbpq_1`` RESET_B) at fast. The worst simulated peak is on
``net5738`` of the ``scan_en`` tree, 0.412 V at fast against 0.564 V. The broken twin, with the couplings of the
clock branch to ``g_cap[0]`` 1,000 times as large, failed on that branch (1.178 V against 0.567 V) and on the
enables of the same SRAM, which couple to it.

Coupling-kept re-extraction
---------------------------

The layout tool's extractor with the same rules file gave 2.06% more total capacitance at every corner, every net
of the sign-off parasitics present, with a median change of +1.6 to +2.1% on nets over 10 fF and a largest of
+23.8% (a clock leaf). 55.5% of the wire capacitance is coupled, and 79.6% with the couplings between layers.

.. list-table:: Worst slack in ns at factors 2 and 0, with failing endpoints
   :header-rows: 1
   :widths: 28 18 27 27

   * - check
     - sign-off parasitics
     - re-extraction
     - with couplings between layers
   * - func setup, slow
     - 0.119
     - -0.645 (55)
     - -1.316 (336)
   * - func hold, slow / typical / fast
     - 0.280 / 0.196 / 0.094
     - -0.089 / -0.062 / -0.052 (14 / 21 / 45)
     - -0.457 / -0.284 / -0.190 (976 / 1,162 / 1,326)
   * - shift setup, slow
     - 0.727
     - 0.045
     - -0.790 (4)
   * - shift hold, slow / typical / fast
     - 0.280 / 0.196 / 0.094
     - -0.047 / -0.014 / -0.028 (1 / 3 / 18)
     - -0.335 / -0.190 / -0.141 (540 / 688 / 824)
   * - glitch, nets over the margin after simulation
     - 0 (58 simulated)
     - 0 (288 simulated, worst 0.87 of the margin)
     - not run (see below)

In the first variant, 3 of the 55 setup misses fail with the data nets' coupling alone and none with the clock
network's alone, and every hold miss needs both. In the second, the clock network alone fails 73, 204 and 356
func hold endpoints at slow, typical and fast.

The first ``make si-probe`` of this run (commit 6cd92be) gave the timing figures above for both variants and the
first variant's glitch analysis, and was stopped after 50 minutes in the second variant's glitch analysis. Its
simulations kept every node's waveform twice, 7 MB a run, and had filled the disk with 26 GB, which also ended run
r33. Commit ae9d007 writes only the driver's and the receivers' waveforms, keeps one copy, and leaves the second
variant's glitch analysis out. With it the glitch check on the r31 build gave its report again line for line, and
``make si-probe`` was run again (452 s, the figures above unchanged).

Not run or not checked
----------------------

The typical corner is not judged for glitch, since the margins were swept at slow and fast. Timing windows, the
chip's wires over the block and the aggressors outside the ports are not part of either analysis. The probe's
results are a report and were not acted on, since the checks on the sign-off parasitics pass and the layout of
release 2.1 stands.
