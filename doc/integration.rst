Integration notes
=================

``bicske_sync`` is one flat hard block in IHP SG13G2 with nine SRAM macros. It sits between the resampler on its
west edge and the equalizer on its east edge, is programmed through the chip's register ring and tested through the
chip's memory test controller, both on its north edge. These notes are for the chip team that drops the block into
the chip floorplan. What the ports do is specified in the interface specification.

Views
-----

The hand-off views are to be built by ``make`` from the routed database. None of them has been delivered yet.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - view
     - contents
     - status
   * - GDS
     - block layout with the SRAM macros merged in
     - not yet built
   * - LEF
     - outline, pins, obstructions on Metal1 to Metal5, TopMetal1 supply straps
     - not yet built
   * - Liberty
     - timing model at the slow (1.08 V, 125 C) and fast corners
     - not yet built
   * - netlist
     - Verilog of the routed design, scan chains stitched
     - not yet built
   * - SPEF
     - extracted parasitics of the routed design
     - not yet built
   * - SDC
     - ``func`` and ``shift`` constraints
     - in ``constraints/``

Outline
-------

The outline is a rectangle, 1.6 wide to 1 high, sized for 53% utilization by the rule in the specification (section
Floorplan), and is fixed at RTL freeze. The current core is 2,372.16 x 1,481.76 um, from the placement run of the
LANES = 24 netlist. It will be redone with the product's LANES = 16 netlist, which by the same rule gives about
2,220 x 1,390 um. The block holds about 42,300 standard cells as synthesized, well above the requirements' estimate
of 32,000 (specification, section Size).

Window A of the capture memories forms the north row and window B the south row, both flush with the core edges, so
Metal1 to Metal4 are blocked along most of the north and south edges.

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
     - band of 240 um across the middle of the edge, Metal3
   * - east
     - ``e_out_tdata``, ``e_out_tuser``, ``e_out_tvalid``
     - 37
     - band of 240 um across the middle of the edge, Metal3
   * - north
     - ``n_ring_*``, ``ring_clk``, ``ring_rst_n``, ``n_bist_*``
     - 119
     - channel C1 between cap_a1 and cap_a2 (about 90 um), Metal2 and Metal4
   * - south
     - ``clk``, ``rst_n``, ``slot_active``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - channel C2 between cap_b1 and cap_b2 (about 40 um), Metal2 and Metal4

The bits of a bus stay together and in order. North and south pins can only be reached through their channels,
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

Every port is registered at its edge inside the block. The resets are asynchronous and bounded by an 8 ns maximum
delay, as are the ring crossings inside the block. In functional mode ``test_mode`` and ``scan_en`` must be held at 0.

Power
-----

The supply pins are the TopMetal1 straps of VDD and VSS. They are vertical and 4 um wide, the two nets alternate,
and each net repeats every 91.84 um (snapped to the grid), starting 21.32 um from the core edge. The chip connects
its own grid to them from TopMetal2, which is left entirely to the chip over the block. Inside, Metal1 rails are
dropped to TopMetal1 by via stacks, and Metal5 straps over each macro connect its Metal4 supply stripes to
TopMetal1.

The block is one flat level and owns the whole static IR-drop limit of 3% per rail, measured from its TopMetal1
straps. The drop of the chip grid to those straps adds to it, so the chip has to budget its own drop on top. The
estimate in the power grid script is about 8 mV of the 36 mV allowed; the sign-off figure is not yet available.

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

Not yet delivered
-----------------

- The routed layout and every hand-off view except the constraints. The flow reaches detailed placement, so far
  with the LANES = 24 netlist.
- The frozen outline, which waits for the placement of the LANES = 16 netlist.
- The early clocking of the macro clock pins for input hold, which is a clock-tree step.
- Sign-off: the block is not signed off, and the IR-drop, timing and idle-power figures are not yet measured.
- The sky130 netlist at gate level in the top testbench.
