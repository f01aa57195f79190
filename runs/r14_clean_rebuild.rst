r14: clean rebuild with corner views and the chip grid's feed points
======================================================================

``make signoff`` ran from a clean clone of commit 9dbc6d3 into an empty build folder, as in r11. Since r11 the
hand-off views take each corner's capacitance scaling, the static drop is fed at the vias of the chip grid, and
every own check has been seen to fail on a broken input (run r13). It took 77 minutes and ended with exit 0::

    SIGNOFF PASS bicske_sync: 30 passed; not applicable: frozen, levels, faults, record
    own check lanes-check: PASS        own check check-scan: PASS
    own check cases-check: PASS        own check check-idle-power: PASS
    own check check-cells: PASS        own check check-port: PASS
    own check check-clocks: PASS       own check intake-check: PASS
    own check check-xreset: PASS       report exceptions-report: written

The layout is the one of r10 and r11: both syntheses, the final DEF and database, the routed netlist, the SPEF, the
LEF and the picture have the same checksums as r11's, and the GDS has the same size (its header dates differ). The
slow and fast Liberty models and corner SPEF files differ from r11's by the capacitance scaling, the typical ones in
the unit line and the order of the tables, and all three models equal the committed ones.

Figures
-------

Of the 93 figures in the sign-off report, only the IR drop (and the run time of the RTL simulation) differ from r11:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r14
   * - worst setup slack, func and shift, every corner
     - +1.040 ns
     - +1.040 ns
   * - worst hold slack, func and shift, every corner
     - +0.101 ns
     - +0.101 ns
   * - workload power
     - 28.98 mW
     - 28.98 mW
   * - static IR drop, worst rail (VSS)
     - 0.055% (0.664 mV), whole TopMetal1 straps fed
     - 0.056% (0.672 mV), 825 vias of the chip grid fed
   * - idle over full load
     - 5.6% (1.79 of 31.85 mW)
     - 5.6% (1.79 of 31.85 mW)
   * - placed cells, buffers and inverters
     - 42,412, 11,792
     - 42,412, 11,792
   * - SRAM clock lead, slow corner
     - 0.471 to 0.701 ns
     - 0.471 to 0.701 ns
   * - DRC, LVS
     - 0 markers in 862 rules, clean
     - 0 markers in 862 rules, clean

The slack per mode and corner, the clock tree, the buffers by cause and the exceptions are those of the record of
r11. The intake check took in the new models within 1.4 ps of the block's own timing at every port and corner, and
found the 825 feed points of the configuration equal to the vias of its chip grid.

What was not checked:

- The kit's density rules, which fail on the block without fill (run r13) and are left to the chip's fill.
- Glitch power, since the workload activity comes from a run without cell delays.
- Of the crossings, only their structure; Gray coding, pulse widths and data stability are left to the bench.
- Some LEF58_ENCLOSURE rules, which the router's checker skips (the KLayout deck checks the GDS in full).
- Mutants 23, 24 and 29 of the first group, which the command set aside by rule and redrew.
- The release run r15 used the same report folder and replaced this run's sign-off report. Its console log remains,
  and the figures above were read from the report before.
- The inside of the SRAM macros, which DRC and LVS take as the kit's black boxes.
- The scan outputs in the equivalence checks, which compare with ``scan_en`` at 0. The scan shift check covers the
  chains instead.
