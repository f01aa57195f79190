r8: buffers and inverters by cause, and placement settings
==========================================================

The r6 layout held 11,646 buffers and inverters among its 42,318 placed cells, where the plan had allowed about
2,400 for the reset and scan-enable trees. ``scripts/buffer_count.py`` now sorts them by cause on the synthesized,
placed and routed netlists (table in the specification, section Size). The causes are the library and the
RTL's wide enables rather than a setting:

- The IHP library limits every output to a fanout of 8. At placement that alone asks for at least 5,074 buffers or
  inverters: 1,147 for the reset, 1,223 for the scan enable, 2,653 on data nets (mostly register-group enables, such
  as the derotator's S1 send bit with 368 loads) and 51 behind tie cells. The trees built are 1.2 times that least
  count for the reset and scan enable, 2.0 times on data nets, which timing repair shapes too.
- Synthesis leaves 5,891 on IHP against 3,208 on sky130 from the same RTL. Only the IHP netlist holds fanout trees
  (1,376 buffers, which placement removes and builds again), and IHP has no AND-OR cell with a true output, so each
  enable multiplexer is an inverting AO22 and an inverter (1,846 inverters).

Settings were judged at placement, four threads, seeds 1 to 3 where shown, WNS with ideal clocks and power from the
workload run on the placed netlist (typical corner, estimated wires, no clock tree):

.. list-table::
   :header-rows: 1

   * - settings
     - placed cells
     - buffers and inverters
     - std-cell area (um2)
     - WNS (ns)
     - workload (mW)
   * - r6 as committed (mean of seeds 1 to 3)
     - 42,263
     - 11,592
     - 851,112
     - +0.45 to +0.70
     - 29.26 (seed 1)
   * - repairs made by the placer during spreading dropped (mean of seeds 1 to 3)
     - 41,873
     - 11,143
     - 852,305
     - +0.24 to +0.36
     - 29.42 (seed 1)
   * - timing-driven placement off
     - 41,937
     - 11,216
     - 853,435
     - -1.069
     - not run
   * - timing-driven placement off, timing repair after
     - 42,373
     - 11,295
     - 850,523
     - +0.435
     - not run
   * - placer repairs kept only below an overflow of 0.18
     - 42,674
     - 12,004
     - 850,648
     - +0.289
     - not run

Dropping the placer's own repairs gives shallower reset and scan trees (9 levels against 22) and 300 to 450 fewer
buffers, but more area, more power and half the placed slack, because the later repair upsizes instead. No setting
recovered area or power, so the committed settings stay and the specification's size section now gives the
measured breakdown. Buffers and inverters take 85,284 um2 (10% of the placed standard-cell area) and draw about
1.9 mW of 29.3 mW in the workload run; the reset and scan-enable trees hold 20,512 um2 of that but switch only at
reset and in test. Two options of the placer's own (a slack-spending area recovery, -0.76% area, and turning off
its crosstalk buffering) were tried on the group-gated RTL; the first was not measured for power or after the clock
tree, the second removes protection on resets and SRAM inputs, and neither was taken.

Not done: none of these settings was routed or signed off, and power rests on the placed netlist alone.
