Port note: sky130 to IHP SG13G2
===============================

bicske-sync ships on sky130 and is ported to IHP SG13G2 as a second source. The RTL is shared by both kits except
for five wrappers (``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_cell``, ``reset_sync``), which have one
file per kit in ``rtl/ihp`` and ``rtl/sky130`` with the same module names and ports. The sky130 netlist is still
synthesized from the same RTL, parameters and constraint files. Outside the memory wrappers it must hold the same
flops and clock gates as the IHP netlist (``make synth-compare``). This note lists what was remapped and why.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - instances
     - sky130
     - IHP SG13G2
     - use
   * - cap_a0 to cap_a3, cap_b0 to cap_b3
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 x 416.54 um
     - RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um
     - capture windows A and B
   * - prof
     - sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.50 um
     - RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um
     - profile memory

The remap changes the following, each for the reason given:

- **Single port.** The sky130 macros have a read-write port and a read port. The IHP macros have one port and a
  separate BIST port that the macro selects with A_BIST_EN. One functional port per macro is enough, because a
  capture window is either written or read but never both (it is read only after it closes), and the profile
  read-modify-writes are at least four cycles apart.
- **Read register.** The sky130 macros give read data after the falling edge. The IHP macro's clock-to-output is
  6.4 ns (512 x 32) and 5.2 ns (256 x 32) at the slow corner, which leaves under 1.5 ns of the 8.447 ns cycle. Both
  wrappers therefore register the macro output with no logic in front, and the data of a read in cycle *t* is in the
  read register from cycle *t* + 2 on both kits, so that the shared RTL sees one timing.
- **Macro clock gating.** Each IHP wrapper gates its macro clock with its own clock gate, open for an access, in BIST
  and for one cycle after a read, and gates the read register with a second one, so that an idle macro takes no
  clock. A_BIST_CLK is the same gated clock as A_CLK, and A_DLY is tied to 1.
- **Input hold.** The IHP macro inputs need about 0.9 ns of hold at the slow corner (0.35 ns fast). The macro clock
  pins were planned to lead the registers around them by about 0.75 ns. The clock-tree step cuts each macro's
  clock from the tree and gives it a branch of its own for this. On the routed layout the lead is 0.29 to 0.79 ns
  at the slow corner, least at the macros farthest from the root, and hold at every macro pin is met with the
  0.1 ns margin that the repair keeps there.
- **Write mask.** The IHP macros take a bit mask, the sky130 macros a byte mask. The sky130 wrapper makes every write
  a read of the old word through port 1 and a write of the merged word through port 0 one cycle later, reads through
  port 1, and forwards a merged word to a following access at the same address. The BIST bit-mask test then runs the
  same on both kits.
- **BIST port.** On IHP the north BIST port drives the macro's own BIST pins, and the macro datasheet asks for
  A_MEN and A_BIST_MEN low in the cycle before and the cycle after A_BIST_EN changes, which the BIST port provides.
  The sky130 wrapper selects between the functional and BIST inputs with logic, under the same guard.

Clock and library cells
-----------------------

The IHP set-up (libraries, SRAM views, clock-gate and don't-use lists, layer limits) is written from the installed
kit at build time by ``flow/setup_ihp.py``, which may only remove cells or narrow the layers.

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 34

   * - function
     - sky130
     - IHP SG13G2
     - reason
   * - clock gate
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
     - latch-based gate with a test enable, driven by ``scan_en`` so that every gate is open in shift
   * - scan flop
     - sky130_fd_sc_hd__sdfrtp_1
     - sg13g2_sdfrbpq_1
     - single-output flop with asynchronous reset; swapped in after the floorplan
   * - lockup latch
     - sky130_fd_sc_hd__dlxtn_1
     - sg13g2_dllrq_1
     - placed where a chain changes clock branch
   * - port driver in the constraints
     - sky130_fd_sc_hd__buf_2
     - sg13g2_buf_2
     - the requirements' input drive
   * - synchronizers, reset synchronizers
     - plain reset flops
     - plain reset flops
     - neither kit has a synchronizer cell; the wrappers keep the chains findable for scan and the crossing checks

Cells barred on IHP, for the whole flow:

- sg13g2_lgcp_1, because clock gates must take ``scan_en`` on SCE and this gate has no test enable;
- the three-state buffers and inverters, because the design has no three-state nets;
- the plain latches, because the design has no latches besides the scan lockups;
- the flops with a QN output, because they have no single-output scan twin.

Synthesis also leaves the scan flops and lockup latches to the scan step and the hold delay cells to the layout's
repair. Signals route on Metal2 to Metal5 (Metal1 stays inside the cells), the power grid uses Metal5 and TopMetal1,
and TopMetal2 is left to the chip. The set-up stops if the layer window reaches above the specification's top signal
layer.

Constraints
-----------

The constraints were written for IHP from the requirements, arranged by clock and interface in
``constraints/func.sdc`` and ``constraints/shift.sdc`` with the shared part in ``constraints/common.sdc``. The sky130
synthesis reads the same files with its own port driver.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - constraint
     - value
     - reason
   * - ``clk`` period (func)
     - 8.447 ns
     - 118.38 MHz core clock, 11 times the symbol rate
   * - ``ring_clk`` period (func)
     - 50 ns
     - 20 MHz register ring, asynchronous to ``clk``
   * - both clocks (shift)
     - 40 ns
     - 25 MHz scan shift
   * - clock uncertainty
     - 0.25 ns setup, 0.05 ns hold
     - requirements
   * - timing derate
     - 0.95 early, 1.05 late, cells and nets
     - 5% on-chip variation
   * - input drive, output load
     - sg13g2_buf_2, 15 fF
     - requirements
   * - west sample input, rate word output
     - 3.4 ns each
     - resampler abuts the west edge
   * - east stream output
     - 4.2 ns
     - equalizer on the east edge
   * - ``slot_active`` input
     - 4.6 ns
     - requirements
   * - BIST inputs and output
     - 4.2 ns
     - the specification's budget for the north BIST port
   * - ring inputs and outputs
     - 20 ns on ``ring_clk``
     - north ring, daisy-chained
   * - shift mode ports
     - 16 ns each way
     - scan shift at 25 MHz
   * - ``rst_n``, ``ring_rst_n``
     - max delay 8 ns, no hold check
     - asynchronous inputs that reach only the reset synchronizers in func
   * - ring crossing both ways
     - max delay 8 ns, no hold check
     - toggles through synchronizers with held data, so only the delay is bounded
   * - ``test_mode``, ``scan_en``
     - 0 in func, 1 in shift
     - mode selection by case analysis

Synthesized area
----------------

The figures come from one synthesis of each kit at the frozen RTL (commit 5646ced) with the product's LANES = 16,
both from the same RTL, parameters and constraints. The runs are named by their synthesis folder. The sky130 run
uses the ss corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - sky130 (build/synth_sky130)
     - IHP SG13G2 (build/synth)
   * - standard cells
     - 37,015
     - 36,264
   * - of which buffers and inverters
     - 3,208
     - 5,891
   * - flops
     - 9,452
     - 8,410
   * - clock gates
     - 156
     - 156
   * - standard-cell area
     - 412,758 um2
     - 678,064 um2
   * - macro area
     - 2,467,020 um2
     - 687,248 um2
   * - total area
     - 2,879,778 um2
     - 1,365,312 um2

- The IHP macros take 28% of the sky130 macro area, and they are what shrinks the block.
- The standard-cell area grows by 1.64 times, partly because the IHP rows are 3.78 um high against 2.72 um, and
  partly because the IHP netlist holds nearly twice as many buffers and inverters.
- The nine sky130 memory wrappers hold 1,042 flops more than the IHP ones (149 or 147 against 33 each), for their
  access stage of merged word, address, data and mask. That is exactly the difference in flops.
- The sky130 macros have typical Liberty views only, so the sky130 timing is an estimate.

Port checks
-----------

Both port checks of the requirements pass on the two netlists above.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - check
     - result
     - figures
   * - same flops and clock gates outside the memory wrappers (``make synth-compare``)
     - pass
     - 8,113 flops and 138 clock gates in both netlists
   * - sky130 netlist in the top testbench at gate level (``make check-port``)
     - pass
     - 12 of 12 runs: workload, idle, acquire, doppler, limits, loss, core_reset, ring_regs, ring_reset, bist,
       bist_span, search
