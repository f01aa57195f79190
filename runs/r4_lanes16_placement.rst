r4: placement at LANES = 16
===========================

Synthesis and placement of commit fd92cd6 through the make flow (about 50 s in all on 4 threads)::

    cells 36264            flops 8410           clock_gates 156
    cell_area_um2 678064.4 macro_area_um2 687247.7
    floorplan: core 2157.60 x 1349.46 um, expected placed utilization 53.0 %
    [INFO DPL-0009] Utilization: 52.9%
    worst slack max 0.609  tns max 0.000   (ideal clocks)

The outline follows the plan's rule (53% utilization, 1.6:1), so with less logic the core shrank from
2,372 x 1,482 um to 2,158 x 1,349 um. Less than 20 um then remain beside cap_a3, and the profile memory moved
below the east end of the north row, as the plan allows. The placed design has 42,316 cells besides the macros.

Checks of this run: the floorplan check passed with no failures (utilization, keep-outs, pin sides, macro
orientation, eight chains of which seven on clk and one on ring_clk, routing layers); early sign-off passed lock,
sdc, constrained and exceptions in both modes; the placed, scan-stitched netlist was proved equal to the RTL
(EQUIVALENT, 19 s) with scan_en held low. The worst paths left are reset recovery paths through the reset
buffer tree, with 0.6 ns to spare before the clock tree.

Not run here: clock tree, routing, hold.
