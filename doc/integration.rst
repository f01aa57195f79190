Integration notes
=================

``bicske_sync`` is one flat hard block in IHP SG13G2 with nine SRAM macros. It sits between the resampler on its
west edge and the equalizer on its east edge, is programmed through the chip's register ring and tested through the
chip's memory test controller, both on its north edge. These notes are for the chip team that drops the block into
the chip floorplan. What the ports do is specified in the interface specification.

Views
-----

``make handoff`` builds every view from the routed database of the frozen outline. The GDS is written to
``build/pnr/final.gds`` and the other views to ``build/pnr/views/``. The block is not signed off (section Open
items), so these views are for floorplanning and early chip timing.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - view
     - contents
     - file
   * - GDS
     - block layout with the SRAM macros merged in
     - ``final.gds``
   * - LEF
     - outline, pins, obstructions on Metal1 to Metal5, TopMetal1 supply straps
     - ``bicske_sync.lef``
   * - Liberty
     - timing model at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V) corners
     - ``bicske_sync_slow.lib``, ``bicske_sync_typical.lib``, ``bicske_sync_fast.lib``
   * - netlist
     - Verilog of the routed design, scan chains stitched
     - ``bicske_sync.v``
   * - SPEF
     - extracted parasitics of the routed design
     - ``bicske_sync.spef``
   * - SDC
     - ``func`` and ``shift`` constraints
     - ``sdc/``

Each Liberty corner is written in a session of its own, from a copy of the constraints without
``set_driving_cell``, because the driving cell would otherwise be counted into every arc of the model. The chip's
own constraints set the input drive at the block pins.

Outline
-------

The outline is frozen with the RTL (specification, sections RTL freeze and Floorplan). It is a rectangle sized for
53% utilization at 1.6:1 from the first routed pass.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,188.32 x 1,372.14 um (3,002,710 um2)
   * - core
     - 2,180.64 x 1,364.58 um, 361 rows
   * - core margins
     - 3.84 um left and right, 3.78 um top and bottom
   * - standard cells
     - 42,318 placed, 44,509 routed (plus fill)
   * - routed utilization (cells and macros over the core)
     - 52.9%

Window A of the capture memories forms the north row and window B the south row, both flush with the core edges, so
Metal1 to Metal4 are blocked along most of the north and south edges. The profile memory is placed below the east
end of the north row, 40 um under it and flush with the east core edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 32

   * - side
     - ports
     - pins
     - placement
   * - west
     - ``w_smp_tdata``, ``w_smp_tvalid``, ``w_rate_word``, ``w_rate_valid``
     - 50
     - y = 486.68 to 726.68 um, Metal3
   * - east
     - ``e_out_tdata``, ``e_out_tuser``, ``e_out_tvalid``
     - 37
     - y = 486.68 to 726.68 um, Metal3
   * - north
     - ``n_ring_*``, ``ring_clk``, ``ring_rst_n``, ``n_bist_*``
     - 119
     - x = 843.84 to 924.48 um, in channel C1 between cap_a1 and cap_a2, Metal2 and Metal4
   * - south
     - ``clk``, ``rst_n``, ``slot_active``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - x = 843.84 to 874.56 um, in channel C2 between cap_b1 and cap_b2, Metal2 and Metal4

Coordinates are from the die origin. The bits of a bus stay together and in order. North and south pins can only be reached through their channels,
because the macro rows block the lower layers elsewhere.

Clocks and constraints
----------------------

=============  ===========  ===========  =============================================================
clock          func         shift        source
=============  ===========  ===========  =============================================================
``clk``        8.447 ns     40 ns        chip PLL, 118.38 MHz (11 times the symbol rate)
``ring_clk``   50 ns        40 ns        register ring clock, asynchronous to ``clk``
=============  ===========  ===========  =============================================================

The port budgets below are the external delays that the block assumes, at the slow corner with 0.25 ns of setup
uncertainty and 5% on-chip variation. Inputs are taken as driven by ``sg13g2_buf_2`` and outputs as loaded with
15 fF.

=============================================  ============  ============  ===================
ports                                          input delay   output delay  clock
=============================================  ============  ============  ===================
``w_smp_*``                                    3.4 ns                      ``clk``
``w_rate_*``                                                 3.4 ns        ``clk``
``e_out_*``                                                  4.2 ns        ``clk``
``slot_active``                                4.6 ns                      ``clk``
``n_bist_*``                                   4.2 ns        4.2 ns        ``clk``
``n_ring_*``                                   20 ns         20 ns         ``ring_clk``
all ports in shift                             16 ns         16 ns         their scan clock
=============================================  ============  ============  ===================

On the routed layout the flow's own timing gives +0.875 ns of setup slack and +0.074 ns of hold slack. These are not
sign-off figures. Every port is registered at its edge inside the block. The resets are asynchronous and bounded by an 8 ns maximum
delay, as are the ring crossings inside the block. In functional mode ``test_mode`` and ``scan_en`` must be held at 0.

Power
-----

The supply pins are the TopMetal1 straps of VDD and VSS. They are vertical and 4 um wide, the two nets alternate,
and each net repeats every 91.2 um (snapped to the grid), starting 39.84 um from the core edge, so that the straps
keep 12 um clear of every macro edge. The chip connects
its own grid to them from TopMetal2, which is left entirely to the chip over the block. Inside, Metal1 rails are
dropped to TopMetal1 by via stacks, and Metal5 straps over each macro connect its Metal4 supply stripes to
TopMetal1.

The block is one flat level and owns the whole static IR-drop limit of 3% per rail, measured from its TopMetal1
straps. The drop of the chip grid to those straps adds to it, so the chip has to budget its own drop on top. The
estimate in the power grid script is about 12 mV of the 36 mV allowed, and the sign-off command's IR-drop check
passed on the first routed layout.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring interface. Both can be driven independently and asynchronously,
and each is synchronized inside the block.

- After every core reset the registers are back at their reset values, so the ring master must program the block
  again (at least ``FIELD_SEGS``, the thresholds and the training spans). The block sends the nominal rate word with a
  ``w_rate_valid`` pulse in the cycle after the third rising edge of ``clk`` that sees ``rst_n`` high, so the
  resampler returns to its nominal rate.
- During a core reset the block answers frames addressed to it as not ready, and passes all other frames.
- After a ring reset the block forwards nothing until ``n_ring_frame_in`` has been low, so the ring master should
  leave at least three ring cycles between the release and the next frame.

Resampler
---------

The rate word steers the resampler around ``RATE_NOMINAL``, and the timing loop is stable only in the sense that the
interface specification gives (section Loops and rate word). The resampler must take each word with its
``w_rate_valid`` pulse and keep delivering samples while ``slot_active`` is low, because a pending loop update waits
for samples.

Register ring
-------------

The block is one node of the demodulator's ring daisy chain, with block id 0x2C. Each frame is 58 bits and passes the
block with exactly one ring cycle of delay, so the ring master has to count one cycle per block on the way round.
Frames must be separated by at least one ring cycle with the frame signal low. Read data come back in the same frame,
which needs ``clk`` running. With the core in reset, frames for the block are answered not ready (status 10). With
the core clock stopped, reads are answered not ready, and after a write every later frame for the block is answered
not ready until the clock runs again and the write is done.

BIST hookup
-----------

The memory test controller drives the ``n_bist_*`` pins on ``clk``. ``n_bist_sel`` picks one of the nine macros
(0 to 3 cap_a0 to cap_a3, 4 to 7 cap_b0 to cap_b3, 8 prof). One access can be made per cycle, and read data appear
on ``n_bist_dout`` five cycles after the request. The controller must raise ``n_bist_en`` at least one cycle before
the first access and keep it high for two cycles after the last, because the macros need guard cycles around their
switch to BIST. Memory test works whatever ``slot_active`` is, but it stops reception: correlation, capture and
re-estimation are dropped and the loops are held, so it belongs in the chip's test or start-up sequence.

Scan
----

There are eight scan chains: chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``, with ``scan_in`` and ``scan_out``
on the south edge. In shift, ``test_mode`` and ``scan_en`` are 1, the reset synchronizers are bypassed and every clock
gate is open. The chains are stitched by location after the first placement, so ``scan_out`` is tied low in the RTL
netlist.

Open items
----------

- Idle power. Standard-cell idle power is 26.3% of full load (9.76 mW against 37.12 mW, typical corner) against
  the requirements' 15%, because about 1,260 flops of the register file, BIST port, sync state machine, timing loop
  and field timer are clocked in every idle cycle. The fix is an explicit clock gate per register group. It changes
  the RTL after the freeze, so the netlist and every view will be delivered again.
- Size. The block places at 42,318 cells against the requirements' estimate of about 32,000, with the correlator at
  its smallest allowed size (specification, section Size). The outline above already holds it.
- Sign-off. The block is not signed off. The first whole sign-off run failed on one Metal2 spacing marker, which
  the ECO stage now clears, and on its missing run record. The run on the frozen outline is recorded in ``runs/``.
