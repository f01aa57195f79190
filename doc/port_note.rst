Port note: sky130 to IHP SG13G2
===============================

bicske-sync ships on sky130 and is ported to IHP SG13G2 as a second source. Both kits build from the same RTL,
parameters and constraint files. Only five wrappers (``sram_512x32``, ``sram_256x32``, ``clock_gate``,
``sync_cell``, ``reset_sync``) have one file per kit, in ``rtl/ihp`` and ``rtl/sky130``, with the same module names
and ports. Outside the memory wrappers both netlists must hold the same flops and clock gates. The 18 clock gates
that release 2.0 adds for power are in the shared RTL, so both kits get them (specification, section Power
recovery).

Memories
--------

Each of the nine memories moves from a sky130 1RW+1R macro to an IHP single-port macro with a BIST port. The
wrappers keep the shared RTL unaware of the change:

- **One functional port.** A capture window is either written or read, never both, because it is read only after
  it closes. The profile read-modify-writes are at least four cycles apart. One port per macro is therefore enough.
- **Read register.** The sky130 macros give read data after the falling edge. The IHP macro's clock-to-output at the
  slow corner is 6.4 ns (512 x 32) and 5.2 ns (256 x 32), which leaves under 1.5 ns of the 8.447 ns cycle. Both
  wrappers register the macro output with no logic in front, so the data of a read in cycle *t* is in the read
  register from cycle *t* + 2 on both kits.
- **Macro clock gating.** Each wrapper gates its macro clock with its own clock gate, open for an access, in BIST
  and for one cycle after a read. A second gate clocks the read register only after a read. A_BIST_CLK is the same
  gated clock as A_CLK, and A_DLY is tied to 1.
- **Input hold.** The IHP macro inputs need about 0.9 ns of hold at the slow corner. The clock tree gives each macro
  clock pin a branch of its own that leads the registers around it, planned at 0.75 ns. In the release 2.4 layout
  (run r55) the lead is 0.45 to 0.72 ns at the slow corner and 0.22 to 0.33 ns at the fast corner (``make
  check-clocks``). Hold repair keeps 0.1 ns of margin at the macro pins, and hold into every macro is met.
- **Write mask.** The IHP macros take a bit mask, the sky130 macros a byte mask. The sky130 wrapper makes every write
  a read of the old word through port 1 and a write of the merged word through port 0 one cycle later. It forwards
  the merged word to a following access at the same address. The BIST bit-mask test then runs the same on both kits.
- **BIST port.** On IHP the north BIST port drives the macro's own BIST pins. The datasheet asks for A_MEN and
  A_BIST_MEN low in the cycle before and the cycle after A_BIST_EN changes, and the BIST port holds them low. The
  sky130 wrapper selects between the functional and BIST inputs in logic, under the same guard.

Clock and library cells
-----------------------

The IHP set-up (libraries, SRAM views, clock-gate and don't-use lists, layer limits) is written from the installed
kit at build time by ``flow/setup_ihp.py``. It may only remove cells or narrow the layers. Both its synthesis and its
layout lists keep every cell that the kit bars, and besides those it bars these for the whole flow:

- ``sg13g2_lgcp_1``, because every clock gate must take ``scan_en`` on its test enable (the kit bars it too).
- The three-state buffers and inverters, because the design has no three-state nets.
- The plain latches, because the only latches allowed are scan lockups.
- The flops with a QN output, because the scan swap maps each single-output flop to its single-output twin.

Synthesis also leaves the scan flops and lockup latches to the scan step, and the hold delay cells to the layout's
repair. The clock cells of both kits are in the generated tables below.

The kit bars its other clock gate, ``sg13g2_slgcp_1``, as well. Its Liberty marks the cell ``dont_use`` and
``dont_touch``, its OpenROAD platform and its LibreLane set-up leave it out of synthesis and layout, and its release
notes give no reason. The design's 191 clock gates are nevertheless instances of that cell, named in the IHP
``clock_gate`` wrapper. Synthesis keeps them and infers no gate of its own, and the layout only places them, so no
step adds or resizes one. This is a miss against the requirement that the set-up only remove or tighten: the
design uses a cell that the kit bars. A gate built from cells that the kit allows (a latch and an AND gate) was not
made, because its gating check, its place in the clock tree and its proof in the sign-off equivalence have not been
shown with these tools. The pending list carries the item.

Constraints
-----------

The constraints in ``constraints/`` were written for IHP from the requirements, one set per mode, arranged by clock
and interface. The sky130 synthesis reads the same files and differs only in the port driver
(``sky130_fd_sc_hd__buf_2``).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - constraint
     - IHP value
     - reason
   * - ``clk`` period, func
     - 8.447 ns
     - 118.38 MHz core clock, 11 times the symbol rate
   * - ``ring_clk`` period, func
     - 50 ns
     - 20 MHz register ring, asynchronous to ``clk``
   * - both clocks, shift
     - 40 ns
     - 25 MHz scan shift
   * - clock uncertainty
     - 0.25 ns setup, 0.05 ns hold
     - requirements
   * - timing derate
     - 0.95 early, 1.05 late, cells and nets
     - 5% on-chip variation
   * - crosstalk
     - none in sign-off; couplings x2 on late and x0 on early paths in the own check
     - the sign-off command grounds the couplings; with the factors setup is +0.816 ns and hold +0.139 ns on its
       parasitics and +0.261 ns and +0.064 ns on the coupling-kept re-extraction (run r55, specification, section
       Signal integrity)
   * - input drive, output load
     - ``sg13g2_buf_2``, 15 fF
     - requirements
   * - port delay reference
     - mean clock arrival at the port registers
     - the budgets are shared with the neighbours at the registers, so the block's clock insertion is not charged
       to them
   * - west sample input, rate word output
     - 3.4 ns each
     - the resampler abuts the west edge
   * - east stream output
     - 4.2 ns
     - the equalizer abuts the east edge
   * - ``slot_active`` input
     - 4.6 ns
     - requirements
   * - BIST inputs and output
     - 4.2 ns
     - the specification's budget for the north BIST port
   * - ring inputs and outputs
     - 20 ns on ``ring_clk``
     - north ring, daisy-chained through the demodulator
   * - scan ports
     - 4.2 ns in func, 16 ns in shift
     - chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - maximum delay 8 ns and no hold check in func, 16 ns input delay in shift
     - asynchronous inputs that reach only the reset synchronizers in func, while in shift the bypass takes them to
       every flop
   * - ring crossing, both ways
     - maximum delay 8 ns from the launching registers, no hold check
     - toggles pass synchronizers and the data are held until acknowledged, so only the delay is bounded
   * - ``test_mode``
     - 0 in func, 1 in shift
     - mode selection by case analysis
   * - ``scan_en``
     - 0 in func, 16 ns input delay in shift
     - the scan enable tree and the first capture after a shift are timed in shift

Layout settings
---------------

These settings in ``flow/settings.tcl`` were set for IHP:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - setting
     - IHP value
     - reason
   * - signal layers
     - Metal2 to Metal5
     - requirements, with Metal1 kept inside the cells
   * - power grid
     - Metal5 and TopMetal1 straps
     - requirements, which leave TopMetal2 to the chip
   * - supply current density
     - worst 0.181 of the limit (a clock buffer's Metal1 supply pin), rail stacks 0.011, TopMetal1 straps 0.002,
       0.188 mA at the worst feed point (run r55)
     - the kit's DC limits (technology LEF, 11 years at 105 C) with the workload and shift currents at the fast
       corner (specification, section Electromigration)
   * - signal current density
     - worst 0.093 of the 0.4 mA limit (an SRAM clock branch), every net passes (run r55)
     - same limits, with the average current of each net in one direction
   * - SRAM clock lead
     - 0.75 ns at the slow corner
     - clears most of the macro input hold
   * - hold margin at the SRAM pins
     - 0.1 ns
     - the macro input hold is large, and the clock lead differs from macro to macro
   * - macro spacing
     - 1.92 um
     - covers the 1.8 um gap that rule NW.b1 asks between NWells of different nets
   * - maximum fanout
     - 8
     - the library's fanout limit, which also binds the clock tree
   * - signal pins
     - from the pin plan ``flow/pin_plan.tsv``
     - the IHP chip floorplan is built on the pins of release 1.2, so every later layout keeps them

Pins across the IHP releases
----------------------------

The IHP block's pins were first placed by the layout tool's pin placer, on the sides, layers and bus order that the
settings give, and releases 1.0, 1.1 and 1.2 have the same pins. Release 2.0 kept the pin script, but the placer
chose tracks for its new netlist, and 181 of the 227 signal pins moved along their edge. Release 2.1 places every
pin from a plan written from release 1.2's LEF, so its LEF has release 1.2's pins, supply straps, outline and
obstructions, and a chip floorplan made for release 1.2 takes it with its routes unchanged (integration notes,
section Hand-off). Releases 2.2 to 2.4 keep that plan. Releases 2.3 and 2.4 each mend the RTL, so their synthesized
netlists in both kits are new, and the tables below and the port checks are release 2.4's.

Synthesized area
----------------

The tables come from the two whole-block syntheses, read by ``scripts/port_table.py``. Every area is taken from the
Liberty files that the synthesis of its kit reads, and the totals agree with that synthesis' own summary.

- A wrapper holds the cells named under its macro's instance and the logic whose loads all lie in that wrapper. The
  per-macro select logic of the units in front of a wrapper (address, enables) is therefore counted with it, alike
  on both kits.
- The IHP scan flops are swapped in after the floorplan, one for one. The sky130 netlist is not scan-built, so each
  of its flops is priced as its Liberty's scan flop of the same function and drive (``dfrtp_1`` as ``sdfrtp_1``).
- The sky130 macros have typical Liberty views only, so the sky130 timing estimate holds no slow macro corner.

The figures below come from the syntheses of the release 2.4 RTL and its routed netlist in run r55 (``make
signoff`` from a clean clone of commit 353cd45).

.. BEGIN GENERATED AREA TABLES

Generated by ``python3 scripts/port_table.py --ihp build/synth --sky130 build/synth_sky130 --settings
flow/settings.tcl --layout build/pnr/final.v --note doc/port_note.rst`` from the synthesized netlists of sky130 run
80839399 (build/synth_sky130, sky130_fd_sc_hd__ss_100C_1v60.lib) and IHP run 5383f0c6 (build/synth,
sg13g2_stdcell_slow_1p08V_125C.lib). A run is named by the first eight digits of its netlist's SHA-256. Lockup latches
are counted in the routed netlist build/pnr/final.v (a216bcf3), which holds 8,419 scan flops. Areas are in um2.

.. list-table:: Memories
   :header-rows: 1
   :widths: 8 12 14 12 14 40

   * - memory
     - sky130 macro
     - sky130 wrapper
     - IHP macro
     - IHP wrapper
     - reason
   * - cap_a0
     - 284,538
     - 4,662 (330 cells, 149 flops)
     - 79,720
     - 1,912 (64 cells, 33 flops)
     - sky130_sram_2kbyte_1rw1r_32x512_8 (1RW+1R, read data after the falling edge) becomes
       RM_IHPSG13_1P_512x32_c2_bm_bist (single port with its own BIST port)
   * - cap_a1
     - 284,538
     - 4,673 (333 cells, 149 flops)
     - 79,720
     - 1,912 (64 cells, 33 flops)
     - as cap_a0
   * - cap_a2
     - 284,538
     - 4,624 (318 cells, 149 flops)
     - 79,720
     - 1,907 (63 cells, 33 flops)
     - as cap_a0
   * - cap_a3
     - 284,538
     - 4,612 (316 cells, 149 flops)
     - 79,720
     - 1,908 (63 cells, 33 flops)
     - as cap_a0
   * - cap_b0
     - 284,538
     - 4,676 (332 cells, 149 flops)
     - 79,720
     - 1,910 (62 cells, 33 flops)
     - as cap_a0
   * - cap_b1
     - 284,538
     - 4,607 (314 cells, 149 flops)
     - 79,720
     - 1,907 (63 cells, 33 flops)
     - as cap_a0
   * - cap_b2
     - 284,538
     - 4,668 (331 cells, 149 flops)
     - 79,720
     - 1,912 (64 cells, 33 flops)
     - as cap_a0
   * - cap_b3
     - 284,538
     - 4,639 (323 cells, 149 flops)
     - 79,720
     - 1,917 (64 cells, 33 flops)
     - as cap_a0
   * - prof
     - 190,713
     - 4,857 (362 cells, 147 flops)
     - 49,488
     - 1,738 (41 cells, 33 flops)
     - sky130_sram_1kbyte_1rw1r_32x256_8 (1RW+1R, read data after the falling edge) becomes
       RM_IHPSG13_1P_256x32_c2_bm_bist (single port with its own BIST port)

.. list-table:: Clock and library cells
   :header-rows: 1
   :widths: 14 30 30 26

   * - item
     - sky130
     - IHP SG13G2
     - reason
   * - clock gates
     - 191 x sky130_fd_sc_hd__sdlclkp_1, 3,585 um2 (18 in the memory wrappers)
     - 191 x sg13g2_slgcp_1, 5,891 um2 (18 in the memory wrappers)
     - latch-based gate with a test enable, which takes scan_en so that every gate is open in shift
   * - scan flops
     - 9,461 flops, 292,532 um2 as scan flops (priced per flop, not built) against 233,230 um2 as synthesized
     - 8,419 flops, 535,112 um2 as scan flops (swapped in after the floorplan) against 412,531 um2 as synthesized
     - full scan with single-output reset flops, eight chains
   * - lockup latches
     - none (not built)
     - none in the layout
     - no chain crosses a clock domain, so none is needed
   * - synchronizers
     - 20 flops, 490 um2
     - 20 flops, 980 um2
     - plain reset flops in sync_cell and reset_sync, because neither kit has a synchronizer cell

.. list-table:: Whole netlists
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - sky130
     - IHP SG13G2
   * - standard cells
     - 38,262
     - 38,303
   * - flops
     - 9,461
     - 8,419
   * - clock gates
     - 191
     - 191
   * - standard-cell area (um2)
     - 426,628
     - 697,332
   * - of which outside the memory wrappers (um2)
     - 384,609
     - 680,308
   * - macro area (um2)
     - 2,467,020
     - 687,248
   * - total area (um2)
     - 2,893,648
     - 1,384,580
   * - worst setup slack, synthesis estimate (ns)
     - -2.150
     - -0.945

- The IHP macros take 28% of the sky130 macro area.
- The IHP standard-cell area is 1.63 times the sky130 one, with 6,933 buffers and inverters against 3,524.
- Each sky130 wrapper holds 114 or 116 flops more than its IHP twin.

.. END GENERATED AREA TABLES

The macros are what shrinks the block. The standard cells grow because the IHP rows are 3.78 um high against
2.72 um, because the IHP library has no flop without a reset, and because the IHP netlist holds more buffers and
inverters. The extra flops of the sky130 wrappers hold the write merge: the address, data and mask of the access,
and the address and merged word of the last write, which the forwarding needs.

Port checks
-----------

Both port checks of the requirements run on the two netlists above (``make check-port``), with the result
PASS in run r55.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - check
     - result
     - figures
   * - same flops and clock gates outside the memory wrappers (``make check-port``, or ``make synth-compare``
       alone)
     - PASS
     - 8,122 flops and 172 clock gates outside the memory wrappers in both netlists
   * - sky130 netlist in the top testbench at gate level (``make check-port``)
     - PASS
     - 12 of 12 pass, the runs workload, idle, acquire, doppler, limits, loss, core_reset, ring_regs, ring_reset,
       bist, bist_span and search
