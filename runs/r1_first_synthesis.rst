r1: first synthesis and placement at LANES = 24
===============================================

The first full RTL (LANES = 24) was synthesized with registers kept and placed on a floorplan sized from its
cell area. The synthesis report::

    cells 54938
    cells_without_buffers 45317
    flops 10732
    clock_gates 148
    cell_area_um2 944944.2

Placement on a 2,372.16 x 1,481.76 um core (52.5% utilization) gave 62,242 components and a worst setup slack
of +0.871 ns with ideal clocks, with no overflow in a trial global route. Channel C1 carried 72% of its Metal2
tracks and 45% of its Metal4 tracks.

The count was the decision. The plan predicted 33,000 cells, and the requirements ask for about 32,000 as placed.
The correlator path alone took 23,173 cells (about 895 cells and 332 flops a lane) and the re-estimator about
8,100. The plan sets LANES within 16 to 25 to come nearest 32,000, so LANES went to 16, the lower bound. A trial
synthesis at 16 lanes (r2) gave 44,100 cells, still far above the estimate, which led to the re-estimator
rework of r3.

Not run here: clock tree, routing, hold, DRC.
