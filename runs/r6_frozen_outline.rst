r6: frozen outline, whole sign-off run
======================================

The outline was frozen from r5 (core 2,180.64 x 1,364.58 um) and the flow rebuilt from the floorplan, with two
fixes from the project's own checks: the six inferred clock gates now take ``scan_en`` on their test enable (the
shift simulation had found 48 flops that did not shift), and the floorplan check accepts the profile memory at
the east core edge below the north row. The layout of commit 02fdcd9 was then signed off whole (69 minutes on
12 cores, with ``--record``)::

    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=36264 die_area_um2=3.0027e+06 core_area_um2=2.9757e+06 cell_area_um2=8.8483e+05
             power_mw=34.109 setup_slack_ns=1.0536 hold_slack_ns=0.094323
    SIGNOFF PASS bicske_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6
   * - core (um)
     - 2,157.60 x 1,349.46
     - 2,180.64 x 1,364.58
   * - utilization (cells and macros, routed)
     - 54.1%
     - 52.8%
   * - worst setup slack, slow corner
     - +0.989 ns
     - +1.054 ns
   * - worst hold slack, fast corner
     - +0.108 ns
     - +0.094 ns
   * - router markers at sign-off
     - 1
     - 0
   * - cells, routed without fill
     - 44,497
     - 44,439
   * - power in the workload run
     - 35.0 mW
     - 34.1 mW
   * - static IR drop
     - 0.042%
     - 0.039%

The project's own checks on this layout: scan shift through all eight chains passed, the four-state reset check
passed, the port checks passed (the sky130 netlist passes all twelve bench runs at gate level, and both kits hold
8,113 flops and 138 clock gates outside the memory wrappers), and the idle-power check failed::

    # idle: 3566 cycles, total 9.7640 mW
    # workload: 38694 cycles, total 37.1241 mW
    # clocked on every idle cycle: u_reg_file 412, u_bist_port 232, u_sync_fsm 204, u_timing_loop 136, u_field_timer 87, ...
    IDLE POWER FAIL: idle standard-cell power is 26.3% of full load, limit 15%

So the command passes, but the block is not signed off. The cause is that synthesis inferred clock gates for only
24 register bits; the fix is explicit clock gates per register group in the RTL, followed by a new layout and
sign-off run, which was not started. The IR drop is measured with the block's TopMetal1 supply pins as ideal
sources; the chip's own drop above them is not included.
