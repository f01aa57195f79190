Integration notes
=================

``bicske_sync`` is one flat hard block in IHP SG13G2 with nine SRAM macros. The resampler abuts its west edge and
the equalizer its east edge. The register ring and the chip's memory test controller reach it on the north edge,
and the clock, resets, time slot and scan ports enter on the south edge. What the ports do, cycle by cycle, is in the
interface specification.

Release 1.2 is ECO 1 on the routed layout of release 1.1: 25 cells added at free sites, no cell of release 1.1
moved, and the pins, outline, clock tree, TopMetal1 and TopMetal2 unchanged, so a chip floorplan made for release
1.1 holds. Figures come from layout r10 unless a table names another run. It is the RTL with its register-group clock
gates, placed and routed on the outline that was frozen with the RTL. The clean rebuilds r11, r14 and r17 give the
same release 1.1 layout byte for byte, apart from the creation dates in the GDS. The ECO changes no figure of the
tables below, except where a table names run r17. Section Status says what is signed off.

Placement
---------

.. list-table:: Outline (r10)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die (LEF size)
     - 2,188.32 x 1,372.14 um
   * - core
     - 2,180.64 x 1,364.58 um
   * - margin from the die edge to the block's own cells and macros
     - 3.84 um west and east, 3.78 um north and south
   * - routed utilization, cells and macros over the core
     - 53.1%

- The block is placed unrotated (orientation N). Mirroring it would swap the resampler and equalizer sides or the
  north and south edges, and a rotation would put its pins across their routing direction.
- Its origin goes on a multiple of 0.48 um in x and 0.42 um in y. Every pin is centred on a track of the block's
  0.48 um vertical and 0.42 um horizontal grid, so the pins then sit on the chip's tracks, provided that those
  start at the chip's origin.
- Window A of the capture memories forms the north row and window B the south row, both flush with the core edges.
  The profile memory sits at the east end, 40 um under the north row.

Keep-outs
~~~~~~~~~

- Over the block the chip may use TopMetal2 only, with TopVia2 down to the block's supply straps. The LEF obstructs
  Metal1 to TopMetal1 over the whole outline, and the GDS holds no shape on TopMetal2 or TopVia2.
- The block asks for no halo beyond the margins above. The one placement we have tested is that of the
  intake check, which leaves 100.8 um free around the block. A tighter placement should be checked with the chip's
  router, because the north and south pins are packed into narrow spans.

Fill and density
~~~~~~~~~~~~~~~~

The block's GDS holds filler cells in every free site of its rows, but no Activ, GatPoly or metal fill. The kit's
fill scripts work inside the chip's seal ring, so the chip fills over the block together with its own area. The
block's timing was signed off without fill. The fill adds capacitance to data and clock wires alike, and its effect
on the block's setup slack (+1.040 ns worst, slow corner) and hold slack (+0.101 ns worst, fast corner) has not been
analysed.

The kit's density rules were run once on the block alone (run r13) and fail there, as expected without fill: the
global minimum densities of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (which the block leaves empty), and the
800 um window minimums of Metal1 (one window) and Metal2 to Metal5 (15 windows each). The other rules of the main
deck found nothing. The chip must meet the density rules after its fill.

Pins
----

Pins lie on the block edge. Bits of a bus stay together and in order. The north and south pins sit in the channels
between the macros, because the macro rows block Metal1 to Metal4 everywhere else along those edges.

.. list-table:: Pins (r10 LEF, coordinates from the block origin)
   :header-rows: 1
   :widths: 8 44 7 15 26

   * - side
     - ports
     - pins
     - layers
     - span
   * - west
     - ``w_smp_tdata``, ``w_smp_tvalid``, ``w_rate_word``, ``w_rate_valid``
     - 50
     - Metal3
     - y = 487.10 to 708.22 um
   * - east
     - ``e_out_tdata``, ``e_out_tuser``, ``e_out_tvalid``
     - 37
     - Metal3
     - y = 505.58 to 544.42 um
   * - north
     - ``n_ring_*``, ``ring_clk``, ``ring_rst_n``, ``n_bist_*``
     - 119
     - Metal2, Metal4
     - x = 844.70 to 924.58 um (channel C1)
   * - south
     - ``clk``, ``rst_n``, ``slot_active``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - Metal2, Metal4
     - x = 843.74 to 873.70 um (channel C2)

The west and east pins are placed in a 240 um band centred between the macro rows, where the stream runs through
the core. The pin placement is in ``flow/pins.tcl``, and the sides and layers in ``flow/settings.tcl``.

Supply
------

The block's supply pins are its TopMetal1 straps, 4 um wide and vertical. VSS straps start at x = 40.68 um and VDD
straps at x = 86.28 um, and each net repeats every 91.2 um. They run over the full height of the core, 48 shapes in
all. Inside the block the Metal1 rails are dropped to TopMetal1 by via stacks, and Metal5 straps over each
macro join its Metal4 supply stripes to TopMetal1.

The chip joins its own TopMetal2 grid to these straps with TopVia2. The intake check uses horizontal TopMetal2
straps 10 um wide at an 80 um pitch, which join all 48 shapes with 2 to 18 vias each. The sign-off power of the
workload run is 29.0 mW (r10), about 24 mA at 1.2 V.

IR drop
~~~~~~~

The block's static IR drop is measured from the TopVia2 points where the intake check's chip grid (horizontal
TopMetal2 straps, 10 um wide at an 80 um pitch) lands on its TopMetal1 straps, taken as ideal sources: 393 points on
VDD and 432 on VSS, listed in ``signoff/bicske_sync.feeds.toml`` (generated by ``make ir-sources``, and compared
with the chip grid by every intake check). The drop along the TopMetal1 straps between those points is therefore
the block's. A chip grid at that pitch or finer keeps it, and a coarser one must be analysed again. The chip's drop
from its supply down to the TopVia2 points adds to the block's, and the two together must stay within 3% per rail
(36 mV at 1.2 V).

.. list-table:: Static IR drop (workload activity, feed points of the chip grid; run r14)
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - block, from the chip grid's TopVia2 points
     - left for the chip, down to those points
   * - VDD
     - 0.038% (0.455 mV)
     - 2.96% (35.5 mV)
   * - VSS
     - 0.056% (0.672 mV)
     - 2.94% (35.3 mV)

With the whole TopMetal1 straps as sources (runs r10 and r11) the figures were 0.036% and 0.055%, so nearly all of
the block's drop lies below TopMetal1.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 20 45

   * - clock
     - func
     - shift
     - source
   * - ``clk``
     - 8.447 ns
     - 40 ns
     - chip PLL, 118.38 MHz (11 times the symbol rate)
   * - ``ring_clk``
     - 50 ns
     - 40 ns
     - register ring clock, asynchronous to ``clk``

The table below gives the insertion delay from each clock pin to the block's registers. The insertion delay and the
skew of the balanced tree come from the clock report (``make check-clocks``), and the figures at the port registers
from the sign-off command's port check. The skew over all ``clk`` registers is wider than that of the balanced tree,
because the nine SRAM branches lead the tree on purpose (0.471 to 0.701 ns at the slow corner).

.. list-table:: Insertion delay and skew (r10, ns)
   :header-rows: 1
   :widths: 12 10 28 16 18 16

   * - clock
     - corner
     - insertion min, mean, max
     - skew of the balanced tree
     - mean at the port registers
     - skew of the port registers
   * - ``clk``
     - slow
     - 1.037, 1.722, 1.792
     - 0.200
     - 1.824
     - 0.127
   * - ``clk``
     - typical
     - 0.667, 1.119, 1.172
     - 0.143
     - 1.180
     - 0.083
   * - ``clk``
     - fast
     - 0.458, 0.761, 0.799
     - 0.095
     - 0.804
     - 0.054
   * - ``ring_clk``
     - slow
     - 0.810, 0.823, 0.838
     - 0.027
     - 0.860
     - 0.014
   * - ``ring_clk``
     - typical
     - 0.519, 0.533, 0.544
     - 0.025
     - 0.554
     - 0.016
   * - ``ring_clk``
     - fast
     - 0.354, 0.363, 0.372
     - 0.018
     - 0.376
     - 0.013

The sign-off command reports a clock latency of 1.824 ns and a clock skew of 0.816 ns for r10 at the slow corner. In
mode func it holds the port registers within 0.5 ns of their mean arrival on ``clk`` and 1.5 ns on ``ring_clk``. In
mode shift ``scan_en`` reaches every flop, so all 8,332 ``clk`` registers count as port registers there. Their skew
is 0.739 ns at the slow corner, within the 1.2 ns that the command allows in shift.

Every port budget below counts from the mean clock arrival at the block's port registers. The chip's clock tree must
therefore deliver ``clk`` to the block's pin earlier than to the neighbours' registers by that mean (1.824 ns at the
slow corner), and ``ring_clk`` likewise (0.860 ns). The Liberty models carry both as minimum and maximum clock tree
path arcs, so a tree builder that reads them can balance the block's pins. Whatever the chip leaves unbalanced comes
out of the budgets. A late block clock costs output budget and input hold margin, and an early one costs input
budget.

Port budgets
------------

The budgets are the external delays that the block is timed with at every corner, with 0.25 ns of setup uncertainty,
0.05 ns of hold uncertainty and 5% on-chip variation. For an input, the maximum is the latest arrival at the pin
after the clock edge and the minimum the earliest change. For an output, the maximum is what the chip may spend
after the pin up to the receiving register, setup included, and a minimum of 0 leaves the receiver's hold to the
chip. Inputs are taken as driven by ``sg13g2_buf_2`` and outputs as loaded with 15 fF. Every port is registered at
its edge inside the block.

.. list-table:: Port budgets, mode func
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - input, max and min
     - output, max and min
   * - ``w_smp_tdata``, ``w_smp_tvalid``
     - ``clk``
     - 3.4 ns, 0.1 ns
     -
   * - ``w_rate_word``, ``w_rate_valid``
     - ``clk``
     -
     - 3.4 ns, 0 ns
   * - ``e_out_tdata``, ``e_out_tuser``, ``e_out_tvalid``
     - ``clk``
     -
     - 4.2 ns, 0 ns
   * - ``slot_active``
     - ``clk``
     - 4.6 ns, 0.1 ns
     -
   * - ``n_bist_*`` inputs, ``n_bist_dout``
     - ``clk``
     - 4.2 ns, 0.1 ns
     - 4.2 ns, 0 ns
   * - ``n_ring_din``, ``n_ring_frame_in``, ``n_ring_dout``, ``n_ring_frame_out``
     - ``ring_clk``
     - 20 ns, 0.1 ns
     - 20 ns, 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 4.2 ns, 0.1 ns
     - 4.2 ns, 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 4.2 ns, 0.1 ns
     - 4.2 ns, 0 ns

In mode func ``rst_n`` and ``ring_rst_n`` are asynchronous and have no budget at the pin. Their paths inside the
block are bounded at 8 ns, as are the ring crossings. ``test_mode`` and ``scan_en`` are static and must be held at 0
in operation.

In mode shift both clocks run at 40 ns and ``test_mode`` is held at 1. Every other port has 16 ns of the cycle each
way against its scan clock. This includes ``scan_en``, ``rst_n`` and ``ring_rst_n``, which are timed as inputs in
shift. The reset bypass takes the reset pins to every flop, so their recovery and removal are checked there, and the
``scan_en`` budget covers its tree and the first capture after a shift.

.. list-table:: Port budgets, mode shift
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - input, max and min
     - output, max and min
   * - ``w_smp_*``, ``slot_active``, ``n_bist_*`` inputs, ``scan_in[6:0]``
     - ``clk``
     - 16 ns, 0.1 ns
     -
   * - ``scan_en``, ``rst_n``
     - ``clk``
     - 16 ns, 0.1 ns
     -
   * - ``w_rate_*``, ``e_out_*``, ``n_bist_dout``, ``scan_out[6:0]``
     - ``clk``
     -
     - 16 ns, 0 ns
   * - ``n_ring_din``, ``n_ring_frame_in``, ``scan_in[7]``, ``ring_rst_n``
     - ``ring_clk``
     - 16 ns, 0.1 ns
     -
   * - ``n_ring_dout``, ``n_ring_frame_out``, ``scan_out[7]``
     - ``ring_clk``
     -
     - 16 ns, 0 ns

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring interface. Each asserts asynchronously, can be driven alone,
and is released through a two-flop synchronizer in its own domain.

- After a core reset every register is back at its reset value, so the ring master must program the block again
  (at least ``FIELD_SEGS``, the thresholds and the training spans). Two cycles after the edge at which ``rst_n`` is
  first seen high, the block sends the nominal rate word with a ``w_rate_valid`` pulse, which returns the resampler
  to its nominal rate.
- During a core reset the block answers frames addressed to it as not ready and passes every other frame.
- After a ring reset nothing is forwarded until ``n_ring_frame_in`` has been seen low. A frame whose first bit is
  sampled at the third ring edge after ``ring_rst_n`` is first seen high, or later, is accepted. An earlier one is
  dropped whole, so the ring master must leave that gap after the release.

Scan
----

Full scan uses ``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2`` flops, and every clock gate takes ``scan_en`` on its
test enable. In shift, ``test_mode`` and ``scan_en`` are 1, the reset synchronizers are bypassed and every clock gate
is open. Capture is timed in mode func. No chain crosses a clock domain, so the block holds no lockup latch. The
scan shift check shifts each clock's chains on their own clock, and shifting both clocks together was not
simulated.

From release 1.2 the macros take no access while ``test_mode`` is 1: A_MEN and A_BIST_MEN are held low in shift and
capture, and A_BIST_EN may change at any edge, since both enables are low around it. The chip must raise
``test_mode`` at least one ``clk`` cycle before the first shift edge and lower it only while ``rst_n`` is low, and
must run memory test with ``test_mode`` at 0 (interface specification, section Scan test). The macro outputs hold
the last word read before ``test_mode`` rose, so pattern generation treats the macros as black boxes. Release 1.1
let the macros take whatever accesses the shifted registers presented.

.. list-table:: Scan chains (r10)
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - clock
     - ports
     - flops each
   * - 0, 1, 2, 4, 5
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,190
   * - 3, 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,191
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 79

The chains are stitched by location after the first placement, so only the routed netlist holds them, and ECO 1
leaves them as they are. On the ECO layout (run r17) the scan shift check passes every chain, 8,411 flops in all, and
finds no macro enable high and no macro output changed in 5,306 shift and 4 capture cycles (``make check-scan``). On
the release 1.1 netlist it fails at all nine macros. The scan chains file lists, for each
chain, a line ``chain N clock C in PORT out PORT length L`` and then its flops from ``scan_in`` to ``scan_out`` by
instance name.

Scan shift power, at a 40 ns clock on both clocks with random fill, at the typical corner and with the macros
included (``make shift-power``, run r17), is above the func workload power at which the static drop was signed off:

.. list-table:: Power in scan shift and in the workload (run r17)
   :header-rows: 1
   :widths: 40 20 20 20

   * - activity
     - block (mW)
     - macros (mW)
     - against the workload
   * - func workload, 8.447 ns (sign-off power)
     - 28.98
     - 0.10
     - 100%
   * - scan shift, release 1.2
     - 30.50
     - 1.15
     - 105%
   * - scan shift, release 1.1
     - 34.62
     - 5.28
     - 119%

The chip must allow for 30.5 mW in scan test at this shift clock, and for more at a faster one, since nearly all of
it is switching in the flops and the open clock gates. Scaled linearly from the signed-off 0.056%, the block's
own static drop in shift would be about 0.059% per rail. That is an estimate, since no drop analysis was run with the
shift activity. The chip's grid and supplies must carry the higher current.

Memory BIST
-----------

The memory test controller drives the ``n_bist_*`` pins on ``clk``. ``n_bist_sel`` picks one of the nine macros
(0 to 3 cap_a0 to cap_a3, 4 to 7 cap_b0 to cap_b3, 8 prof). The interface specification gives the full rules, and the
controller must keep these:

.. list-table:: BIST timing, in cycles of ``clk``
   :header-rows: 1
   :widths: 50 50

   * - rule
     - cycles
   * - first access at the pins, ``n_bist_en`` rising in cycle *t0*
     - *t0* + 1
   * - last access at the pins, ``n_bist_en`` falling in cycle *t1*
     - *t1* - 2
   * - macros take no access, functional or BIST
     - *t0* + 1 and *t0* + 2, *t1* + 1 and *t1* + 2
   * - access rate
     - one per cycle, reads and writes mixed
   * - read presented in cycle *t*
     - data on ``n_bist_dout`` from *t* + 5

The guard cycles come from the macro datasheet, which asks for both enables low in the cycle before and after the
BIST enable changes. Memory test works whatever ``slot_active`` is, but it stops reception, because correlation,
capture and re-estimation are dropped and the loops are held. It belongs in the chip's test or start-up sequence.

Register ring
-------------

The block is one node of the demodulator's ring daisy chain, with block id 0x2C. ``n_ring_din`` and
``n_ring_frame_in`` come from the previous node, and ``n_ring_dout`` and ``n_ring_frame_out`` go to the next, all on
the north edge.

- Each 58-bit frame passes the block with exactly one ring cycle of delay, so the ring master counts one cycle per
  block on the way round.
- Frames are separated by at least one ring cycle with the frame signal low.
- Read data come back in the same frame, which needs ``clk`` running. With the core in reset, frames for the block
  are answered not ready (status 10).

Hand-off
--------

``make eco1-layout eco1-views`` builds the views of release 1.2 from the ECO's database. The GDS is written to
``build/eco1/pnr/final.gds`` and the other views to ``build/eco1/pnr/views/``. The LEF and the six Liberty models
are also kept in ``handoff/``, where they were generated from the ECO layout and equal the r17 build. Release 1.1's
LEF and func models stay in ``handoff/release_1.1/``. The LEF of release 1.2 equals that of release 1.1.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - contents
   * - GDS
     - ``final.gds``
     - the block with the kit's cell and SRAM layouts merged in, filler cells in the rows, no Activ or metal fill
   * - LEF
     - ``bicske_sync.lef``
     - outline, 227 signal pins with their antenna areas (gate area on inputs, diffusion area on outputs, partial
       metal and cut areas), VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1
   * - Liberty, func
     - ``bicske_sync_slow.lib``, ``bicske_sync_typical.lib``, ``bicske_sync_fast.lib``
     - timing model per corner in mode func, with the clock tree path arcs
   * - Liberty, shift
     - ``bicske_sync_shift_slow.lib``, ``bicske_sync_shift_typical.lib``, ``bicske_sync_shift_fast.lib``
     - timing model per corner in mode shift: scan ports, ``scan_en`` and the resets through the bypass, against both
       clocks at 40 ns
   * - netlist
     - ``bicske_sync.v``
     - routed Verilog with the scan chains stitched
   * - SPEF
     - ``bicske_sync_slow.spef``, ``bicske_sync_typical.spef``, ``bicske_sync_fast.spef``
     - parasitics of the routed block
   * - SDC
     - ``bicske_sync_func.sdc``, ``bicske_sync_shift.sdc``
     - the block's constraints per mode, as the timer writes them
   * - scan chains
     - ``scan_chains.txt``
     - chain order by instance name

- The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The SRAM's fast views are
  characterized at -55 C, and the block's fast model is built from them.
- Each Liberty model is written in a session of its own, from a copy of the constraints without
  ``set_driving_cell``. A driving cell would otherwise be counted into every arc of the model. The chip's own
  constraints set the drive at the block pins.
- The chip times functional operation and scan capture with the func models, and scan shift with the shift models,
  of the same corner. ``scan_en`` and ``test_mode`` are held at 0 in the func models and ``test_mode`` at 1 in the
  shift models, so ``test_mode`` carries no timing arc in either: it is a static pin, set before the test starts
  (section Scan).
- The layout flow has one RC model. Each corner's SPEF is that extraction with its capacitance scaled by 1.12 at
  slow and 0.88 at fast (the unit line of the file), as sign-off times its maximum- and minimum-RC corners, and each
  Liberty model is written with its own corner's SPEF.

Intake
~~~~~~

``make intake-check`` takes the committed LEF and Liberty models, with the GDS, netlist, SPEF and scan chains of the
build, in as the chip would. It places the block in a larger die, joins a TopMetal2 grid to its supply straps, routes
a net to every pin and times the models against the routed block in each mode at each corner. It checks these
points:

- Every signal pin touches the block edge within Metal1 to Metal5, the supply pins lie on TopMetal1 alone, and
  nothing of the block lies on TopMetal2.
- Every LEF pin equals a labelled pin shape of the GDS, and the LEF size equals the GDS cell.
- The antenna areas of each pin equal the sums over the cells on its net.
- The pins of the LEF, the models and the netlist agree in name, direction and width.
- The model's slack at every port is within 5 ps of the routed block's own, for the func models with the func
  constraints and for the shift models with the shift constraints.
- The TopVia2 points of its chip grid on the block's supply straps are the feed points of the sign-off
  configuration's static drop.

On the ECO layout and its views (run r17) it passed, with the models within 1.4 ps of the block at every port, corner
and mode (the worst is the early output slack of ``w_rate_word[22]`` at the slow corner, 1.33 ps in both modes).
``make intake-check-release11`` takes release 1.1's views in the same way, in mode func. Four broken inputs must fail
the check. A slow shift model written with the port driver counted in (``make intake-check-broken-shift-liberty``)
fails at 447 port figures, on the release 1.1 layout and on the ECO layout (run r16). The other three have a pin
moved along its edge (``make intake-check-broken-pin``), a slow func model written with the port driver counted in
(``make intake-check-broken-liberty``), and a feed file with one point left out (``make intake-check-broken-feeds``),
and fail as they should (run r13): the moved pin fails three comparisons of pin shapes and labels, the slow model with
the driver fails at all 444 port figures, and the missing point is named.

Status
------

Release 1.2 is signed off on the clean rebuild r17 (``make signoff`` from a clean checkout of commit cd19c22), which
rebuilt release 1.1 byte for byte and made ECO 1 on it. The sign-off command gave SIGNOFF PASS on both
configurations, and every own check of the target passed on the ECO layout:

.. list-table:: Own checks on the ECO layout, r17
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - placed size (``make check-cells``)
     - 42,412 placed cells of release 1.1 against the planned 42,412 (1% allowed), 51.8% utilization after placement;
       the ECO adds 25 after routing
   * - clock report (``make check-clocks``)
     - passes at the slow, typical and fast corners, with the SRAM clock lead at 0.471 ns and more (slow)
   * - idle power (``make check-idle-power``)
     - 5.6% of full load against the 15% limit
   * - scan shift (``make check-scan``)
     - 8 chains, 8,411 flops, every pattern out after its chain length; no macro enable high, no macro output changed
       and A_BIST_EN always inside the guard in scan test; a read in flight, ``n_bist_en`` in shift and capture, and
       ``rst_n`` pulses in shift and capture pass
   * - scan shift on release 1.1 (``make check-scan-release11``)
     - fails at all nine macros and nothing else, as it must
   * - shift power (``make shift-power``)
     - 30.50 mW (release 1.1: 34.62 mW) against the workload's 28.98 mW (section Scan)
   * - reset check (``make check-xreset``)
     - no control output unknown after reset in 1,916 core cycles, on the patched RTL
   * - port check (``make check-port``)
     - the sky130 netlist of the patched RTL passes 12 of 12 gate-level runs, and both kits hold 8,114 flops and 155
       clock gates outside the memory wrappers
   * - intake check (``make intake-check``)
     - passes at the three corners in both modes (section Intake), with the 825 feed points equal to the chip
       grid's vias
   * - equivalence with release 1.1 (``make eco1-equiv-release11``, ``make eco1-equiv-layout-release11``)
     - the patched RTL and the release 1.1 netlist, and the ECO's routed netlist and the release 1.1 RTL, are
       equivalent with ``test_mode`` at 0
   * - enable paths (``make eco1-paths``)
     - least setup slack +2.694 ns (slow), least hold slack +0.269 ns (fast) over the 18 macro enable pins
   * - ``make lanes-check``, ``make cases-check``
     - LANES of 16 and 25 elaborate and 26 stops; the committed cases are what the model writes

``make exceptions-report`` wrote every exception of each mode with the endpoints it covers. Each own check has been
seen to fail on a broken copy of its input (runs r13 and r16). The release run of the ECO configuration passed with
the release bars on the r17 build (run r18). Release 1.1 (tag ``v1.1``) is superseded, and its views stay in
``handoff/release_1.1/``.

The block places at 42,412 cells against the requirements' estimate of about 32,000, with the correlator at its
smallest allowed size. The frozen outline already holds it.
