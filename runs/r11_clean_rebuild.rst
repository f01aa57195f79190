r11: clean rebuild and sign-off
===============================

``make signoff`` ran from a clean clone of commit c57a45f into an empty build folder: both syntheses, scan, the
floorplan on the frozen outline, placement, clock tree, routing, the ECO stage, fill, GDS and the hand-off views,
then the sign-off command whole with ``--record`` (``-j 10``) beside every own check. It took 79 minutes and ended
with exit 0. The layout is the one of run r10, byte for byte (DEF, netlists, SPEF and views; the GDS differs only in
its header dates), so the layout was judged on r10 before this run (record of r10).

::

    SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record
    own check lanes-check: PASS        own check check-xreset: PASS
    own check cases-check: PASS        own check check-scan: PASS
    own check check-cells: PASS        own check check-idle-power: PASS
    own check check-clocks: PASS       own check check-port: PASS
    own check exceptions-report: PASS  own check intake-check: PASS

``record`` has nothing to judge in a run that records, and the figures went into ``runs/signoff.csv``. The limits'
die-area goal (3,002,600 to 3,002,700 um2) is met at 3,002,681 um2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +1.040
     - +2.414
     - +2.838
     - +0.337
     - +0.202
     - +0.101
   * - shift
     - +2.865
     - +4.974
     - +6.098
     - +0.337
     - +0.202
     - +0.101

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesized cells (IHP, sky130)
     - 36,329, 37,106; 8,114 flops and 155 clock gates outside the memory wrappers in both
   * - placed and routed cells
     - 42,412 placed (11,792 buffers and inverters), 44,798 routed without fill
   * - standard-cell area, routed
     - 892,177 um2, utilization 53.1% with the macros
   * - workload power (sign-off, typical, whole block over the whole run)
     - 28.98 mW
   * - idle over full load (standard cells, from the first east transfer until the stream is quiet)
     - 5.6% (1.79 of 31.85 mW), 43 flops clocked on every idle cycle
   * - static IR drop
     - 0.036% VDD, 0.055% VSS (0.664 mV), from the block's TopMetal1 pins
   * - DRC, LVS, antennas, router
     - 0 markers in 862 rules (main and extra, density not checked), clean, passed, 0 violations
   * - coverage, mutants
     - 99.3% lines, 97.0% branches; 30 of 30 mutants over all modules and 17 of 20 more in control logic caught
   * - timed endpoints, exceptions
     - 61,008; 13 exception lines covering 1,376 endpoints by the command's count

Clock tree (``make check-clocks``, routed database, one corner a session, ns):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max
     - skew, all registers
     - skew, balanced tree
     - SRAM clock lead
   * - clk slow
     - 1.037 / 1.722 / 1.792
     - 0.754
     - 0.200
     - 0.471 to 0.701
   * - clk typical
     - 0.667 / 1.119 / 1.172
     - 0.505
     - 0.143
     - 0.321 to 0.467
   * - clk fast
     - 0.458 / 0.761 / 0.799
     - 0.341
     - 0.095
     - 0.215 to 0.318
   * - ring_clk slow
     - 0.810 / 0.823 / 0.838
     - 0.027
     - 0.027
     - no macros

The skew over all registers includes the nine read-done flops that share their macro's early clock; the balanced
tree leaves them out. The sign-off command reports a clock latency of 1.824 ns and a skew of 0.816 ns at the slow
corner.

Buffers and inverters by cause (``scripts/buffer_count.py``, placed and routed netlists):

::

    class                                   placed   routed
    left by synthesis between gates           3029     3009
    left by synthesis in fanout trees          873      893
    placement repair, timing (rebuffer)       4490     4389
    placement repair, fanout, slew and load    390      602
    reset tree                                1299     1342
    scan-enable tree                          1548     1687
    sample broadcast                           154      154
    clock tree                                   0     1590
    hold repair                                  0      288
    port buffers                                 9      224
    total                                    11792    14178

Exceptions and the endpoints each covers (``make exceptions-report``, slow corner, routed netlist; excerpt):

::

    MODE func: 8 exceptions cover 16986 of 35460 endpoints
      set_case_analysis 0 test_mode    8058  reset synchronizers in the path, scan shift off
      set_case_analysis 0 scan_en      8584  scan enable low in every functional cycle, timed in shift
      set_max_delay 8.0 from resets       4  resets reach only the synchronizers in func
      set_false_path -hold from resets    4  no hold on an asynchronous assertion, release retimed
      set_max_delay 8.0 ring_clk->clk   306  requests through synchronizers, command held
      set_max_delay 8.0 clk->ring_clk    35  acknowledges through synchronizers, read data held
      set_false_path -hold ring->clk    306  synchronizers and held command keep data stable
      set_false_path -hold clk->ring     35  synchronizers and held read data keep data stable
    MODE shift: 5 exceptions cover 8398 of 35460 endpoints
      set_case_analysis 1 test_mode    8058  reset synchronizers bypassed
      the four ring crossing bounds from the launching registers, 306 and 35 endpoints each
    MODE flow: 5 exceptions cover 16986 of 35460 endpoints
      the four ring crossing bounds of func, 306 and 154 endpoints each
      set_max_delay 40.0 test pins    16646  test_mode, scan_en and resets change at most once a shift cycle
    ALL MODES: 18 exceptions on 14 lines cover 42370 endpoints summed over the modes

The two case analyses and the 40 ns bound on the test pins cover the most endpoints. Each case analysis only holds a
pin to the value that defines its mode, and the 40 ns bound belongs to the layout flow's own constraints, which
leave the test pins free so that layout repair sees the shift paths. Sign-off times those paths in mode shift. Every
other exception covers the crossing or reset paths that its reason names. The command's own count of excepted
endpoints (1,376) is its measure, and the report's sums are not comparable with it.

Every own check of the target ran and passed. The scan shift check flushed all eight chains (1,190 or 1,191 flops on
the seven ``clk`` chains, 79 on ``ring_clk``). The four-state reset check found no control output unknown after
reset. The sky130 netlist passed all 12 bench runs at gate level. The intake check took the committed LEF and Liberty
in and matched them with the routed block at every corner.

What was not checked:

- The kit's density rules. DRC ran the kit's main and extra rules (862 rules, 0 markers), but the sign-off
  configuration does not ask for the density rules, and the report notes ``density was not checked``.
- The inside of the SRAM macros, which DRC and LVS take as the kit's black boxes.
- The scan outputs in the equivalence checks, which compare with ``scan_en`` at 0. The scan shift check covers the
  chains instead.
