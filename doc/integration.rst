Integration notes
=================

``bicske_sync`` is one flat hard block in IHP SG13G2 with nine SRAM macros. The resampler abuts its west edge and
the equalizer its east edge. The register ring and the chip's memory test controller reach it on the north edge,
and the clock, resets, time slot and scan ports enter on the south edge. What the ports do, cycle by cycle, is in the
interface specification.

Release 2.4 mends one defect of the RTL that changed what the block does at its ports. A sample presented while
``slot_active`` is low is never correlated or captured, also when ``slot_active`` rises one or two cycles later so
that run is high in the sample's S4 cycle. It counts as a sample with run low, so a span, search period or capture
start on it is dropped (interface specification, section Time slots). Release 2.3 correlated such a sample with the
value and overrun bit of the last sample sent east, and a capture that started on it left its window's first word
unwritten.

Release 2.4 is laid out again through the flow of release 2.3 on its outline, pins, macro placement, power grid,
scan architecture and constraints, with three changes to the layout steps. A port buffer's name no longer holds a bus
bit's brackets, the crosstalk stage holds long control nets driven by inverters as well as by buffers, and it repairs
in a second round on the extraction of its first round's result (section Make targets, ``make pnr-xtalk``).

The IHP set-up keeps every cell that the kit bars in its don't-use lists, but the design's clock gates are still
instances of ``sg13g2_slgcp_1``, which the kit bars (port note, section Clock and library cells).

For the chip, the LEF's pins, supply straps, outline and obstructions are those of releases 1.2 to 2.3, so a chip
floorplan made for any of them takes release 2.4 with its routes to the block unchanged. The function, the timing
models, the antenna areas of the pins, the SPEF, the routed netlist and the clock tree with its insertion delays are
new. The chip must time the block with the 2.4 models, read the antenna areas from the 2.4 LEF, balance its clock
tree again and program the block for the mended function. The scan chains are built by the same stitch from the new
netlist (section Scan).

Figures of release 2.4 come from run r55, its ``make signoff`` from a clean clone of commit 353cd45, unless a table
names another run. A figure of an earlier release is labelled with that release and its run. Section Status says
what is signed off.

Release history
---------------

Release 1.2 (tag ``v1.2``, commit 55df067) is ECO 1 on the routed layout of release 1.1 (tag ``v1.1``). A scripted
stage added 25 cells that hold every SRAM macro's A_MEN and A_BIST_MEN low while ``test_mode`` is 1, and the timing
models came in mode shift as well as func. Release 2.0 holds the same change in its RTL. Release 1.2 is rebuilt by
checking out its tag and running its own ``make signoff``, which rebuilds release 1.1 byte for byte, makes the ECO on
it and runs the sign-off command on both (runs r17 and r18). Its views are in ``handoff/`` of that tag.

Release 2.0 (tag ``v2.0``, commit 91d5c98, runs r22 and r24) is a new layout of the RTL with the power changes,
which lower the workload power by 21% with 18 more clock gates and hold multiplexers on the closed-sum registers
(specification, section Power recovery). Its pin script let the placer choose the pin tracks for the new netlist, and
181 of its 227 signal pins moved. Its LEF is superseded by those of releases 2.1 to 2.4 and must
not be used for the chip floorplan. Its timing models describe its own layout only.

Release 2.1 (tag ``v2.1``, commit 940aa16, runs r27 and r28) has the RTL, the function and the synthesized netlist
of release 2.0, with every signal pin placed from a fixed plan at release 1.2's positions (section Pins). It was
built again through the whole flow on release 2.0's outline, macro placement, power grid, scan architecture and
constraints. It is superseded by releases 2.2 to 2.4. Its LEF geometry equals theirs, but its timing models and
antenna areas describe its own layout only.

Release 2.2 (tag ``v2.2``, commit 8a0e7b9, runs r41 to r48) is a new layout of release 2.1's netlist, made against
crosstalk: every repair holds data transitions to 0.5 ns at the slow corner, the SRAM clock branches and the long
scan enable, reset and SRAM enable nets are routed at 0.84 um spacing, and a crosstalk stage repairs setup and hold
on the coupling-kept extraction (specification, section Signal integrity). Release 2.3 keeps that flow. Release 2.2's
RTL holds the eight defects that release 2.3 mends, and its views describe its own layout only. The equivalence of
releases 2.0 to 2.2 with release 1.2 (``make equiv-release12``) runs at commit 93cd231 and is not part of ``make
signoff`` from release 2.3 on, because the mends change the function.

Release 2.3 (tag ``v2.3``, commit 0a05fa2, runs r49 to r52) mends eight defects of release 2.2's RTL: the
field-sync reference is the A/53 PN511, a BIST access needs exactly one of its write and read enables, a ring write
that meets a core reset in its data bits is not performed and one that a ring reset follows is, a loop update comes at
its 512th sample also under overruns, a search period start always takes an entry, ``SPAN_SKIP`` counts every skipped
span, and the sky130 memory wrappers hold their read word through scan shift. Its RTL holds the defect that release
2.4 mends, and its views describe its own layout only.

Placement
---------

.. list-table:: Outline (frozen with release 1.1)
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
   * - routed utilization of release 2.4, cells and macros over the core
     - 56.3% (run r55; release 2.3, run r51: 56.3%)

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
fill scripts work inside the chip's seal ring, so the chip fills over the block together with its own area.

The block's timing is signed off without fill. The fill adds capacitance to data and clock wires alike, so we
estimate its effect on every layout release with ``make fill-timing``, which ``make signoff`` runs on its own layout
as a report beside the sign-off command. The release 2.4 figures below come from that report in run r55, and
release 2.3's from the same report in run r51 (``make signoff`` from a clean clone of commit 505e1be). Release 2.2's
(run r45) are in the integration notes of tag ``v2.3``, release 2.1's (run r29) in those of tag ``v2.2`` and release
2.0's in those of tag ``v2.1``. Setup and hold slack stay positive with either fill on both layouts. It is an
estimate, not a sign-off figure.

On release 2.4 the worst func setup slack at the slow corner is 0.719 ns without fill. By the per-layer bound it drops
to 0.677 ns with the kit's fill and to 0.509 ns with the densest fill, a loss of 0.042 ns and 0.211 ns against 0.035
ns and 0.158 ns on release 2.3. When each net takes its own extracted increase, the kit's fill leaves 0.710 ns and the
densest 0.692 ns. The worst shift setup slack drops from 3.194 ns to 3.090 ns with the kit's fill and to 2.876 ns with
the densest by the bound. The worst hold slack at the fast corner is 0.127 ns without fill and between 0.127 ns and
0.128 ns with fill, because the fill slows the data paths of the least hold slack more than their clocks.

Note that the layout tool's timing for this estimate reads the Liberty that the block's kit set-up names, the kit's
``libs.ref`` copy (revision 0.1.4). Sign-off reads the flow platform's copy (revision 0.1.3), whose cells are faster.
Without fill the estimate therefore gives 0.719 ns of func setup slack and 0.127 ns of hold slack on release 2.4,
against sign-off's 1.051 ns and 0.142 ns in run r55. The change with fill is the result, not the absolute slack.

The estimate is made on a sealed copy of the block's GDS with the kit's own fill script, in these steps:

- A copy of the block's GDS gets a seal ring 60 um outside the die (the kit's ``sealring.py``), and the kit's
  ``filler.py`` fills it with ``no_activ``. Activ and GatPoly fill loads no wire of the block, and it is by far the
  slowest step. The kit's TopMetal2 fill (29,526 shapes) is dropped from the copy, because that layer is the chip's.
- We measure each layer inside the die: density, the least space from fill to drawn metal, and the share of the
  block's own wire edges (macro insides left out) that have fill within 0.5, 1 and 2 um.
- The fill shapes are added to the routed database as one grounded net, and the block is extracted with the flow's
  rules with and without them. Grounded fill takes at least as much charge from a wire as floating fill does, so the
  increase is an upper bound for the real, floating fill. Without fill, this extraction is within 1% of the layout's
  own parasitics on every routed net (54,606 on release 2.4, 53,035 on release 2.3).
- The capacitance factor of a layer is the 95th percentile of the extracted ratio over the nets that run at least
  70% on that layer (20 um of wire or more). Every net of the layout's parasitics is scaled by the mean of its
  layers' factors, weighted by its wire length on each (from the DEF), on top of sign-off's corner scaling (1.12 at
  slow, 0.88 at fast). Setup is then timed at the slow corner and hold at the fast corner, in func and shift.
- A second timing scales each net by its own extracted ratio instead. It shows how far the per-layer bound overstates
  the fill on the paths that matter.

The report stops, and ``make signoff`` fails with it, when an input is missing, the seal ring, fill, extraction or a
timing session fails or logs an error, a routed net has no value in the layout's parasitics or in either extraction,
or a line of a timing report can't be parsed. Its twin cuts the parasitics in half and must see it stop on the nets
left without a value. In run r55 it took 11.3 minutes with four threads. In batch mode the kit's script spaces Metal1
to Metal5 fill 1.5 to 2.0 um apart. That leaves the block's Metal1 to Metal5 at 22 to 28%, below the global minimum of
35% (M1.j, Mn.j), so the chip may have to fill denser over the block. We therefore also run the same script with fill
shapes 0.42 um apart, the least its own dialog accepts ("densest" below). Even that leaves Metal1 at 34.2% and Metal2
at 34.1%.

Fill stays at least 0.42 um from the block's own drawn metal on Metal1 to Metal5 (the kit's MFil.c) and more than
3.2 um on TopMetal1 with both fills on both layouts. Metal1 and TopMetal1 carry no signal wires, so they get no
factor of their own, and their fill acts through the factors of Metal2 and Metal5.

.. list-table:: Density inside the die and capacitance bound, release 2.4 (run r55) and release 2.3 (run r51)
   :header-rows: 1
   :widths: 12 10 10 12 14 14 12 16

   * - layer
     - release
     - drawn (%)
     - kit fill, total (%)
     - wire edges with kit fill within 1 um
     - kit fill, capacitance bound
     - densest, total (%)
     - densest, capacitance bound
   * - Metal1
     - 2.4
     - 27.5
     - 28.1
     - no signal wires
     - no signal wires
     - 34.2
     - no signal wires
   * - Metal1
     - 2.3
     - 27.5
     - 28.2
     - no signal wires
     - no signal wires
     - 34.2
     - no signal wires
   * - Metal2
     - 2.4
     - 13.9
     - 23.2
     - 1.70%
     - 1.040
     - 34.1
     - 1.166
   * - Metal2
     - 2.3
     - 13.7
     - 23.4
     - 1.82%
     - 1.046
     - 34.7
     - 1.160
   * - Metal3
     - 2.4
     - 17.3
     - 24.5
     - 0.61%
     - 1.046
     - 35.7
     - 1.186
   * - Metal3
     - 2.3
     - 17.4
     - 24.6
     - 0.66%
     - 1.046
     - 35.6
     - 1.189
   * - Metal4
     - 2.4
     - 17.0
     - 23.8
     - 1.37%
     - 1.124
     - 39.3
     - 1.328
   * - Metal4
     - 2.3
     - 17.2
     - 23.7
     - 1.43%
     - 1.113
     - 38.9
     - 1.326
   * - Metal5
     - 2.4
     - 11.0
     - 22.0
     - 2.18%
     - 1.143
     - 44.1
     - 1.268
   * - Metal5
     - 2.3
     - 11.0
     - 21.8
     - 2.16%
     - 1.147
     - 44.1
     - 1.262
   * - TopMetal1
     - 2.4
     - 8.6
     - 37.4
     - no signal wires
     - no signal wires
     - 37.4
     - no signal wires
   * - TopMetal1
     - 2.3
     - 8.6
     - 37.4
     - no signal wires
     - no signal wires
     - 37.4
     - no signal wires

With the kit's fill the extracted capacitance of the whole block grows by a factor of 1.0288 on release 2.4 (1.0292 on
release 2.3), and that of the median net by 1.0060 (1.0059). The densest fill gives 1.0794 (1.0804), with a median of
1.0367 (1.0366).

.. list-table:: Worst slack in ns, release 2.4 (run r55) and release 2.3 (run r51), kit Liberty
   :header-rows: 1
   :widths: 10 9 11 10 12 12 12 12 12

   * - release
     - mode
     - check
     - no fill
     - kit fill, layer bound
     - kit fill, per net
     - densest, layer bound
     - densest, per net
     - stays >= 0
   * - 2.4
     - func
     - setup, slow
     - 0.7191
     - 0.6771
     - 0.7100
     - 0.5086
     - 0.6923
     - yes
   * - 2.3
     - func
     - setup, slow
     - 0.7278
     - 0.6927
     - 0.7243
     - 0.5703
     - 0.7124
     - yes
   * - 2.4
     - func
     - hold, fast
     - 0.1266
     - 0.1276
     - 0.1271
     - 0.1282
     - 0.1271
     - yes
   * - 2.3
     - func
     - hold, fast
     - 0.1141
     - 0.1175
     - 0.1170
     - 0.1185
     - 0.1201
     - yes
   * - 2.4
     - shift
     - setup, slow
     - 3.1941
     - 3.0900
     - 3.1793
     - 2.8756
     - 3.1574
     - yes
   * - 2.3
     - shift
     - setup, slow
     - 3.2178
     - 3.0763
     - 3.1889
     - 2.7976
     - 3.1588
     - yes
   * - 2.4
     - shift
     - hold, fast
     - 0.1266
     - 0.1276
     - 0.1271
     - 0.1282
     - 0.1271
     - yes
   * - 2.3
     - shift
     - hold, fast
     - 0.1141
     - 0.1175
     - 0.1170
     - 0.1185
     - 0.1201
     - yes

On release 2.4 the timing loop's ``u_timing_loop.rate_word[16]`` is the worst func endpoint without fill, with the
kit's fill and with the densest fill per net. It loses 42 ps to the kit's fill and 160 ps to the densest by the bound
(9 ps and 27 ps per net). By the densest fill's bound the lanes' closed-sum register
``u_corr_bank.g_lane[7].u_lane.closed_i[19]`` binds instead, at 0.509 ns, although it is not among the five worst
paths without fill. The shift paths with the least slack now end at the register file's threshold and training span
registers (``u_reg_file.verify_thr[13]`` the worst), which lose up to 0.32 ns to the densest fill by the bound and
keep more than 2.8 ns. Hold at fast binds at the scan input of ``u_corr_bank.g_lane[9].u_lane.g_slot[3].value_q[18]``
without fill, at that of ``u_corr_bank.g_lane[14].u_lane.closed_q[19]`` with the kit's fill and with the densest per
net, and at that of ``u_corr_bank.g_lane[8].u_lane.taps[1][5]`` with the densest by the bound. It gains 1.0 ps with
the kit's fill and 1.6 ps with the densest by the bound (0.5 ps with either per net). On release 2.3 the timing loop's
``u_timing_loop.rate_word[13]`` bound in func with and without fill, the ring interface's read-hold registers bound in
shift, and hold gained 2.9 ps to 6.0 ps.

.. list-table:: Five worst setup paths at the slow corner in ns, per-layer bound, release 2.4 (run r55)
   :header-rows: 1
   :widths: 8 44 12 18 18

   * - mode
     - endpoint
     - no fill
     - kit fill (change)
     - densest (change)
   * - func
     - ``u_timing_loop.rate_word[16]``
     - 0.7191
     - 0.6771 (-0.0420)
     - 0.5592 (-0.1599)
   * - func
     - ``u_timing_loop.rate_word[22]``
     - 0.7222
     - 0.6792 (-0.0430)
     - 0.5581 (-0.1641)
   * - func
     - ``u_timing_loop.rate_word[23]``
     - 0.7257
     - 0.6847 (-0.0410)
     - 0.5686 (-0.1571)
   * - func
     - ``u_timing_loop.rate_word[18]``
     - 0.7342
     - 0.6913 (-0.0429)
     - 0.5707 (-0.1635)
   * - func
     - ``u_timing_loop.rate_word[17]``
     - 0.7353
     - 0.6930 (-0.0423)
     - 0.5745 (-0.1608)
   * - shift
     - ``u_reg_file.verify_thr[13]``
     - 3.1941
     - 3.0900 (-0.1041)
     - 2.8756 (-0.3185)
   * - shift
     - ``u_reg_file.loss_thr[26]``
     - 3.2269
     - 3.1463 (-0.0806)
     - 2.9339 (-0.2930)
   * - shift
     - ``u_reg_file.loss_thr[31]``
     - 3.2380
     - 3.1547 (-0.0833)
     - 2.9347 (-0.3033)
   * - shift
     - ``u_reg_file.train1_pos[24]``
     - 3.2541
     - 3.1685 (-0.0856)
     - 2.9558 (-0.2983)
   * - shift
     - ``u_reg_file.loss_thr[24]``
     - 3.2644
     - 3.1810 (-0.0834)
     - 2.9603 (-0.3041)

Hold with fill on the coupling-kept re-extraction
""""""""""""""""""""""""""""""""""""""""""""""""""

The least hold slack of release 2.4 is on the coupling-kept re-extraction at the fast corner with the couplings
dropped on early paths and doubled on late ones (section Signal integrity): +0.064 ns at
``g_cap[1].u_mem.macro/A_BIST_DIN[14]`` in run r55 (release 2.3: +0.028 ns at ``g_cap[3].u_mem.macro/A_BIST_BM[10]``
in run r51). ``make fill-hold-kept``, a report of ``make signoff``
after the crosstalk delay check, adds to each net of that re-extraction's fast copy the capacitance to ground that the
kit's fill gives it in the estimate above (the net's own extracted increase, scaled by 0.88 as at fast), and times
func and shift at fast with the same factors. The couplings are kept as extracted, although fill between two wires
would shield part of them. On the r55 build it added 13.8 pF to the 54,606 routed nets.

.. list-table:: Hold slack at fast on the coupling-kept re-extraction in ns, release 2.4 (run r55)
   :header-rows: 1
   :widths: 10 15 15 15 15 30

   * - mode
     - factor 1, no fill
     - factor 1, kit fill
     - factors 2 and 0, no fill
     - factors 2 and 0, kit fill
     - worst endpoint at factors 2 and 0, with and without fill
   * - func
     - 0.1424
     - 0.1428
     - 0.0639
     - 0.0736
     - ``g_cap[1].u_mem.macro/A_BIST_DIN[14]``
   * - shift
     - 0.1424
     - 0.1428
     - 0.1160
     - 0.1160
     - scan input of ``u_corr_bank.g_lane[11].u_lane.g_slot[4].value_i[13]``, launched by
       ``u_corr_bank.g_lane[11].u_lane.g_slot[3].value_i[13]``

Hold stays positive with fill, and the worst endpoint of each mode is the same with and without it. In func the BIST
data path gains 9.7 ps, and the clock skew that the coupling adds on it stays at 75 ps. Its own slack at factor 1
grows from 0.2823 ns to 0.2918 ns. In shift the lane's scan path keeps 0.1160 ns with and without fill, and its slack
at factor 1 stays at 0.1561 ns. We did not trace which nets of these paths cause the change. No hold endpoint goes
negative, so no open item is raised. The densest fill was not timed this way. On release 2.3 (run r51) the fill
moved the worst hold slack at factors 2 and 0 from +0.0284 ns to +0.0383 ns in func and from +0.0517 ns to
+0.0452 ns in shift.

What was not done: the fill was not checked against the kit's density deck on any layout, and no timing was signed
off with fill in the layout. The extraction rules are the flow's pattern rules, which were not calibrated against wide
floating shapes, and the chip's own fill outside the block and over its edge was not modelled.

The kit's density rules were run once on the block alone (run r13, release 1.1 layout) and fail there, as expected
without fill: the global minimum densities of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (which the block leaves
empty), and the 800 um window minimums of Metal1 (one window) and Metal2 to Metal5 (15 windows each). The other rules
of the main deck found nothing. Releases 2.0 to 2.4 have no fill either. The chip must meet the density rules after
its fill.

Pins
----

The block's signal pins are fixed. Every pin has the side, layer, centre and size that it has in the LEF of release
1.2 (commit 55df067), and releases 1.0 and 1.1 have the same pins. The pin plan ``flow/pin_plan.tsv`` holds them. It
was written once by ``scripts/pin_plan.py`` from that LEF, taken from git history, and the pin script places every
pin from it with the layout tool's own pin command. The placer chooses no pin track, so a new netlist moves no pin.
The floorplan check in CI holds the placed pins to the plan, and ``make lef-pin-check`` in ``make signoff`` holds
the built LEF's signal pins, supply straps, obstructions and outline to release 1.2's LEF.

A pin can only move with a new plan and a note to the chip, because the chip floorplan and its routes to the block
are built on these positions. The LEF pin check then keeps failing until its reference is changed with the plan.

The north and south pins sit in the channels between the macros, because the macro rows block Metal1 to Metal4
everywhere else along those edges. The west and east pins lie in a band between the macro rows, where the stream
runs through the core. Bits of a bus stay together and in order. Positions below are pin centres along the edge,
from the block origin: y on the west and east sides, x on the north and south sides.

.. BEGIN GENERATED PIN TABLE

.. Written by scripts/pin_plan.py --table from flow/pin_plan.tsv; do not edit.

================= ===== ====== ==== ========== ========= ==========
Port or bus       Side  Layer  Pins First (um) Last (um) Pitch (um)
================= ===== ====== ==== ========== ========= ==========
w_smp_tdata[23:0] west  Metal3 24   487.20     506.52    0.84
w_smp_tvalid      west  Metal3 1    523.32     -         -
w_rate_valid      west  Metal3 1    670.32     -         -
w_rate_word[23:0] west  Metal3 24   688.80     708.12    0.84
e_out_tdata[31:0] east  Metal3 32   505.68     531.72    0.84
e_out_tuser[3:0]  east  Metal3 4    540.96     543.48    0.84
e_out_tvalid      east  Metal3 1    544.32     -         -
n_bist_dout[31:0] north Metal2 32   844.80     874.56    0.96
n_ring_din        north Metal4 1    844.80     -         -
n_ring_dout       north Metal4 1    845.76     -         -
n_ring_frame_in   north Metal4 1    846.72     -         -
n_ring_frame_out  north Metal4 1    847.68     -         -
ring_rst_n        north Metal4 1    848.64     -         -
ring_clk          north Metal4 1    849.60     -         -
n_bist_bm[31:0]   north Metal2 32   876.48     906.24    0.96
n_bist_din[31:0]  north Metal4 32   888.00     917.76    0.96
n_bist_addr[8:0]  north Metal2 9    907.20     914.88    0.96
n_bist_sel[3:0]   north Metal2 4    921.60     924.48    0.96
n_bist_wen        north Metal4 1    921.60     -         -
n_bist_ren        north Metal4 1    922.56     -         -
n_bist_men        north Metal4 1    923.52     -         -
n_bist_en         north Metal4 1    924.48     -         -
scan_in[7:0]      south Metal2 8    843.84     850.56    0.96
slot_active       south Metal4 1    843.84     -         -
clk               south Metal4 1    844.80     -         -
test_mode         south Metal4 1    845.76     -         -
rst_n             south Metal4 1    846.72     -         -
scan_out[7:0]     south Metal2 8    866.88     873.60    0.96
scan_en           south Metal4 1    873.60     -         -
================= ===== ====== ==== ========== ========= ==========

.. END GENERATED PIN TABLE

Supply
------

The block's supply pins are its TopMetal1 straps, 4 um wide and vertical. VSS straps start at x = 40.68 um and VDD
straps at x = 86.28 um, and each net repeats every 91.2 um. They run over the full height of the core, 48 shapes in
all. Inside the block the Metal1 rails are dropped to TopMetal1 by via stacks, and Metal5 straps over each
macro join its Metal4 supply stripes to TopMetal1.

The chip joins its own TopMetal2 grid to these straps with TopVia2. The intake check uses horizontal TopMetal2
straps 10 um wide at an 80 um pitch, which join all 48 shapes with 2 to 18 vias each.

The power below is that of the whole block, macros included, at the typical corner with the extracted parasitics of
the routed layout. The workload figure is the sign-off power of the ``workload`` bench run, from reset to its end.
The shift figure comes from a shift simulation at 40 ns on both clocks, with every chain loaded with random values
and a capture cycle after each load (``make shift-power``). The goal set with release 2.0, and kept since,
is a workload power of at most 26.0 mW (specification, section Power recovery).

.. list-table:: Power at the typical corner (release 2.4: run r55)
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - activity
     - release 2.4 (mW)
     - of which macros (mW)
     - release 2.4 at 1.2 V (mA)
     - release 2.3, run r51 (mW)
     - release 1.2, run r17 (mW)
   * - func workload, ``clk`` at 8.447 ns
     - 23.34
     - 0.10
     - 19.4
     - 23.62
     - 28.98
   * - scan shift, both clocks at 40 ns
     - 32.01
     - 1.14
     - 26.7
     - 31.94
     - 30.50

The workload power is the sign-off command's ``power_mw`` with its macro share, 2.66 mW under the goal and 19% under
release 1.2. Release 2.4 has a new netlist from the mended RTL (38,303 synthesized cells against 38,243), and its
workload power is 1.2% lower than that of release 2.3. The power breakdown (section Status) puts 0.14 mW less into the
clock network above the clock gates than release 2.3 did, 0.08 mW less into buffers on data nets and 0.04 mW less into
flops. The shift power comes from ``make shift-power``, which takes the shift simulation's activity through the same
command's power engine. It stays near that of release 1.2 (5% above), because every clock gate, the 18 new ones
included, is open in shift. The macros take 1.14 mW of it. Their clocks keep running in shift while A_MEN and
A_BIST_MEN are held low, and releases 2.0 to 2.4 leave them so, because holding them closed while ``test_mode`` is 1
would need a gate whose test pin does not follow ``scan_en`` (specification, section Power recovery). The currents are
the power divided by 1.2 V.

IR drop
~~~~~~~

The block's static IR drop is measured from the TopVia2 points where the intake check's chip grid (horizontal
TopMetal2 straps, 10 um wide at an 80 um pitch) lands on its TopMetal1 straps, taken as ideal sources: 393 points on
VDD and 432 on VSS, listed in ``signoff/bicske_sync.feeds.toml`` (generated by ``make ir-sources``, and compared
with the chip grid by every intake check). The drop along the TopMetal1 straps between those points is therefore
the block's. A chip grid at that pitch or finer keeps it, and a coarser one must be analysed again. The chip's drop
from its supply down to the TopVia2 points adds to the block's, and the two together must stay within 3% per rail
(36 mV at 1.2 V).

The sign-off command takes the drop with the workload activity. Scan shift draws a different current, so
``make ir-shift-check`` takes the drop again with the activity of the shift simulation and the same feed points,
against the same 3% limit. It also takes the drop with the workload activity, as a second analysis of what sign-off
judges.

.. list-table:: Static IR drop at the feed points of the chip grid (release 2.4: run r55)
   :header-rows: 1
   :widths: 10 17 17 17 19 20

   * - rail
     - workload, sign-off command
     - workload, ``make ir-shift-check``
     - scan shift, ``make ir-shift-check``
     - left for the chip, down to those points
     - release 2.3 (run r51): scan shift, left for the chip
   * - VDD
     - 0.037% (0.438 mV)
     - 0.049% (0.586 mV)
     - 0.027% (0.321 mV)
     - 2.951% (35.41 mV)
     - 0.026%, 2.953%
   * - VSS
     - 0.032% (0.383 mV)
     - 0.046% (0.548 mV)
     - 0.028% (0.337 mV)
     - 2.954% (35.45 mV)
     - 0.029%, 2.953%

The figures are of run r55, fed at the same 825 points as releases 2.0 to 2.3. The sign-off command takes the drop
with its own power engine at the 23.34 mW of section Supply. ``make ir-shift-check`` takes it with the layout tool's
own power engine, which gives 18.29 mW for the workload and 25.91 mW for the shift activity, against the 23.34 mW
and the 32.01 mW (``make shift-power``) of the sign-off command's engine. The column left for the chip is 3% less the
largest drop of each rail.

Until release 2.2's run r45 the check solved the grid with the layer resistances that the routed database holds,
which are the timing set-up's values at each layer's minimum width, not the kit's: Metal1 1.367 ohm per square
against the technology LEF's 0.135, and each via a tenth of its LEF resistance. It therefore found 0.305% (3.662 mV)
on VDD and 0.213% (2.555 mV) on VSS for the workload, several times the sign-off command's drop, and the figures of
release 2.2 in run r41 (shift 0.109% and 0.128%, and 2.695% and 2.787% left for the chip) rest on that error. The
check now sets every layer to the LEF's sheet or cut resistance, lists both sets in its report and fails when a layer
of the grid has none. Run r47 replaced the figures of run r41 on the same layout.

We traced the rest of the difference on the release 2.2 build of run r44 (run r45), comparing the two analyses point
by point:

- Feed points: the same 393 VDD and 432 VSS points on the TopMetal1 straps in both, each an ideal source. Every
  point of the check lies in exactly one of the sign-off command's source boxes.
- Grid: both take every Metal1 rail, via stack, Metal5 and TopMetal1 strap and the macros' Metal4 pins with their
  Via4, and report every shape of both nets connected. With the LEF's resistances they use the same values. The
  layout tool builds 76,706 resistors on VDD against 323,461, because it keeps only the rail pieces between via
  stacks and gives each via array two nodes, where OpenROAD puts a node at every cell pin.
- Current: the same corner, the same workload length of 44,260 cycles, macros included, and the same power of each
  instance on both rails. The totals differ by engine (18.13 against 23.15 mW), almost entirely in the internal
  power of the scan flops' clock pins (tools notes, section Power and drop). The clock buffers at the worst nodes draw
  the same power in both (61.0 and 60.3 uW).
- Worst node: after the fix both analyses find the workload's worst VDD drop at ``clkbuf_0__00405_``, an
  ``sg13g2_buf_16`` that drives the correlator's gated clock from a Metal1 rail piece 56 um and 33 um from the
  nearest via stacks, and the worst VSS drop at ``clkbuf_gates13189``, a clock buffer of the SRAM branches. The
  check's drop there is 1.22 to 1.24 times the sign-off command's, because the layout tool
  injects a cell's current at the centre of its pin, where OpenROAD spreads it over the pin. With the same
  resistances, currents and sources, OpenROAD's engine reproduced the sign-off command's drop within 2.4%.

The shift drop stays below the workload drop although shift draws 1.42 times the power in run r55. The worst node is
set by the largest single current on a long rail piece, and in shift the clocks run at 40 ns, so the clock root
buffers draw a fraction of their workload power (0.21 times on release 2.2, ``clkbuf_0__00405_`` 61.0 against
12.9 uW). The extra shift power is spread over 8,419 flops and the nine macros. On release 2.2 the mean drop over all
cell pins did follow the power (0.074 against 0.054 mV on VDD). Untraced (release 2.2, run r45): the 2.4% between the
activity of the check's workload simulation and the sign-off command's, the layout tool's 4.8% lower switching power
on the same activity, and how each engine turns a via array into resistance, which neither writes out. The check's
drop is kept for the chip's budget because it is the larger. Scaled by the ratio of the two power engines as a bound
(1.28 for the workload, 1.24 for shift in run r55), every drop stays below 0.1%.

With the whole TopMetal1 straps as sources (release 1.1, runs r10 and r11) the figures were 0.036% and 0.055%, so
nearly all of the block's drop lay below TopMetal1.

Electromigration
~~~~~~~~~~~~~~~~

The block's supply grid and signal nets are held to the kit's DC current-density limits, the technology LEF's
``DCCURRENTDENSITY`` figures, which the kit's process specification sets for 11 years at 105 C. The limits, the
corner and activity of the currents and the method are derived in the specification, section Electromigration.
``make em-grid-check`` takes the sign-off command's workload currents of every grid resistor and the layout tool's
shift currents, both scaled to the fast corner, which draws the most current. ``make em-signal-check`` takes each
routed signal net's average current in one direction, C V D / 2, at the corner of most current, with clock networks
at their clock's rate. Both run in ``make signoff``.

.. list-table:: Current against limit (release 2.4, run r55)
   :header-rows: 1
   :widths: 34 26 14 26

   * - item
     - worst current
     - ratio
     - limit
   * - Metal1 rails and cell supply pins
     - 0.047 mA (the VDD pin of the clock buffer ``clkbuf_leaf_0__00545_``), 0.047 mA (rail)
     - 0.181, 0.107
     - 1 mA/um
   * - via stacks, Metal1 to TopMetal1
     - 0.046 mA (workload), 0.019 mA at a stack's Metal5 pad (shift)
     - 0.011, 0.015
     - 0.4 mA a cut (10 cuts), TopVia1 1.4 mA a cut (4 cuts), Metal5 pad 1.24 mA
   * - Metal5 straps, SRAM supply pins and their vias
     - 0.007 mA (shift)
     - 0.002
     - 2 mA/um, 0.4 and 1.4 mA a cut
   * - TopMetal1 straps
     - 0.106 mA (workload)
     - 0.002
     - 15 mA/um (4 um, 60 mA)
   * - feed point, the chip's TopVia2
     - 0.183 mA (workload, VSS), 0.188 mA (shift, VSS)
     - 0.019 of one cut
     - 10 mA a cut
   * - signal nets (54,606)
     - 37.1 uA (``clknet_gates12986``, the clock trunk to three SRAM clock gates)
     - 0.093
     - 0.4 mA (0.20 um wire, one cut)

Every item passes with a ratio of 0.181 or less (release 2.3, run r51: 0.119, at the VDD pin of a clock buffer). The
chip's TopVia2 arrays on the 825 feed points need one cut each for the block's current, and the intake check's grid
places 2 to 18. The currents per feed point of both activities are written by the check
(``build/checks/em_grid/run/feeds_*.tsv``), and they add up to each rail's current (21.43 mA with the workload and
29.99 mA in shift at the fast corner, against 21.72 mA and 29.93 mA on release 2.3). On release 2.2, run r47 took the
shift currents from the corrected static drop check (section IR drop), which moved only the shift figures (the worst
TopMetal1 strap from 0.108 to 0.098 mA, the worst feed point from 0.186 to 0.178 mA) and left the workload figures
and the worst ratio as they were in run r41.

Not checked, because the kit gives no figure: operation at 125 C (the limits hold at 105 C, and no derating is
given), RMS and peak current on signal lines, and the cells' own metal and contacts below their pins.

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
because the nine SRAM branches lead the tree on purpose, by 0.448 to 0.721 ns at the slow corner (run r55; release
2.3, run r51: 0.448 to 0.754 ns).

.. list-table:: Insertion delay and skew of release 2.4 (run r55, ns)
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
     - 1.015, 1.716, 1.823
     - 0.317
     - 1.836
     - 0.192
   * - ``clk``
     - typical
     - 0.652, 1.116, 1.188
     - 0.208
     - 1.195
     - 0.142
   * - ``clk``
     - fast
     - 0.447, 0.761, 0.807
     - 0.136
     - 0.817
     - 0.108
   * - ``ring_clk``
     - slow
     - 0.822, 0.826, 0.832
     - 0.010
     - 0.871
     - 0.008
   * - ``ring_clk``
     - typical
     - 0.536, 0.537, 0.538
     - 0.003
     - 0.569
     - 0.003
   * - ``ring_clk``
     - fast
     - 0.367, 0.368, 0.370
     - 0.004
     - 0.391
     - 0.004

The sign-off command reports a clock latency of 1.836 ns and a clock skew of 0.894 ns at the slow corner in run
r55 (release 2.3, run r51: 1.844 ns and 0.882 ns). In mode func it holds the port registers within 0.5 ns of their mean
arrival on ``clk`` and 1.5 ns on ``ring_clk``. In mode shift ``scan_en`` reaches every flop, so every ``clk``
register counts as a port register there. Their skew at the slow corner is 0.775 ns in run r55 (release 2.3:
0.782 ns), within the 1.2 ns that the command allows in shift.

Every port budget below counts from the mean clock arrival at the block's port registers. The chip's clock tree must
therefore deliver ``clk`` to the block's pin earlier than to the neighbours' registers by that mean (table above,
slow corner), and ``ring_clk`` likewise. The Liberty models carry both as minimum and maximum clock tree path arcs,
so a tree builder that reads them can balance the block's pins. Whatever the chip leaves unbalanced comes out of the
budgets. A late block clock costs output budget and input hold margin, and an early one costs input budget.
Release 2.4 has a new clock tree, 0.008 ns earlier at the ``clk`` port registers than release 2.3's (1.844 ns) and
0.096 ns earlier on ``ring_clk`` (0.967 ns) at the slow corner, so a chip tree balanced for an earlier release must
be balanced again with the 2.4 models.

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

Signal integrity
----------------

The sign-off command times the block with every extracted coupling capacitance grounded at its nominal value. Two
own checks in ``make signoff`` add crosstalk: ``make si-delay-check`` times both modes again with every coupling
doubled on late paths and dropped on early paths, and ``make si-glitch-check`` bounds the glitch on the clock, reset,
scan-control and memory-control nets against the receiving cells' noise margins. Each judges the sign-off run's own
parasitics and a re-extraction of the same layout by the layout tool that keeps the couplings which the kit's rules
ground (every spacing wider than a layer's minimum). The method, the causes and the layout's fixes are in the
specification, section Signal integrity. Release 2.1 passed on the sign-off parasitics only. Releases 2.2 to 2.4
pass on both.

.. list-table:: Crosstalk on release 2.4 (run r55), with release 2.3 (run r51) in brackets
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - sign-off parasitics
     - coupling-kept re-extraction
     - sign-off without crosstalk
   * - setup at slow, func / shift, couplings x2 late and x0 early
     - +0.816 / +2.915 ns (+0.854 / +2.707)
     - +0.261 / +2.487 ns (+0.241 / +2.237)
     - +1.051 / +3.391 ns
   * - hold at slow, typical and fast, func
     - +0.401, +0.236, +0.139 ns (+0.338, +0.206, +0.122)
     - +0.132, +0.091, +0.064 ns (+0.059, +0.044, +0.028)
     - +0.421, +0.243, +0.142 ns
   * - hold at slow, typical and fast, shift
     - +0.401, +0.236, +0.139 ns (+0.367, +0.217, +0.122)
     - +0.309, +0.190, +0.116 ns (+0.259, +0.094, +0.052)
     - +0.421, +0.243, +0.142 ns
   * - glitch on 5,115 nets (clocks, resets, ``scan_en``, ``test_mode``, SRAM enables), slow and fast
     - none over its margin; 16 simulated, worst peak 0.53 of the margin (12, 0.69)
     - none over its margin; 222 simulated, worst peak 0.78 (204, 0.85)
     - not analysed
   * - coupled share at slow
     - 0.160 of wire and pin capacitance, clock network 0.022 (0.173, 0.018)
     - 53.6% of the wire capacitance (54.5%)
     -

The worst setup path under the factors on the re-extraction ends at ``u_reestimator.p1_q[25]`` from
``u_reestimator.count[0]``, where the coupled clock net ``clknet_gates12986`` on both clock paths skews launch and
capture by 230 ps. The worst hold path ends at the BIST data input ``A_BIST_DIN[14]`` of ``g_cap[1]`` with 64 ps
in hand at fast, so the chip should keep the block's clock arrivals at the macros as the models give them.

``make si-probe`` also extracts the layout with the couplings between layers listed (80.4% of the wire capacitance
coupled), which the kit's rules do not give, and repeats the analysis there as a report. At factors 2 and 0 the
block then misses func setup by 0.508 ns (124 endpoints) and func hold by up to 0.206 ns (24 to 45 endpoints a
corner), against 0.383 ns and 0.326 ns on release 2.3 (run r51). The glitch simulation puts no victim over its margin,
the worst at 0.96 of it on a ``scan_en`` net at fast, but its 1,200 s budget ran out with 72 of the 1,404 victims
over the bound not simulated, so the glitch is not shown to pass there (release 2.3, run r51: four victims over
their margin, the worst at 1.17, and 470 of 1,506 not simulated). These figures are not signed off. The chip should
time the block with its own crosstalk analysis, with timing windows and its own extraction, before tape-out.

What the checks leave out: the timing windows of the aggressors, which would make the factors less pessimistic; the
chip's wires routed over the block (TopMetal2 and above), which couple to the block's top-layer nets; and the
aggressors outside the ports, whose coupling onto the wires to the block's pins belongs to the chip.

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

Full scan uses ``sg13g2_sdfrbpq_1`` flops, which layout repair may size up to ``sg13g2_sdfrbpq_2``, and every clock
gate takes ``scan_en`` on its test enable, the 18 gates added in release 2.0 included. In shift, ``test_mode`` and
``scan_en`` are 1, the reset synchronizers are bypassed and every clock gate is open. Mode shift holds ``test_mode``
at 1 and leaves ``scan_en`` free, so it times both shift and capture at 40 ns.
No chain crosses a clock domain, so the block holds no lockup latch. The scan shift check shifts each clock's chains
on their own clock, and shifting both clocks together was not simulated.

The macros take no access while ``test_mode`` is 1. A_MEN and A_BIST_MEN are held low in shift and capture, and
A_BIST_EN may change at any edge, since both enables are low around it. The chip must raise ``test_mode`` at least
one ``clk`` cycle before the first shift edge and lower it only while ``rst_n`` is low, and must run memory test with
``test_mode`` at 0 (interface specification, section Scan test). The macro outputs hold the last word read before
``test_mode`` rose, so pattern generation treats the macros as black boxes. This has held since release 1.2. Release
1.1 let the macros take whatever accesses the shifted registers presented.

.. list-table:: Scan chains of release 2.4 (run r55)
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - clock
     - ports
     - flops each
   * - 0 to 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,191 (chains 0, 1, 3 and 5), 1,192 (chains 2, 4 and 6)
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 79

The chains are stitched by location after the first global placement, so only the routed netlist holds them, and
the chip takes them from the 2.4 views. Release 2.4 has a new netlist with one flop fewer than release 2.3 (8,419
against 8,420), so its chains differ from those of release 2.3 (run r51: 1,191 flops in chains 0, 2 and 4, 1,192 in
chains 1, 3, 5 and 6) in order and length. The scan chains file lists, for each chain, a line
``chain N clock C in PORT out PORT length L`` and then its flops from ``scan_in`` to ``scan_out`` by instance name.
The scan shift check (``make check-scan``) shifts a pattern through every chain of the routed netlist and captures,
and fails on any macro enable high, any macro output change or an unguarded A_BIST_EN change in scan test. It also
runs a read in flight, ``n_bist_en`` in shift and capture, and ``rst_n`` pulses in shift and capture. Its result on
release 2.4 is in section Status.

The chip must allow for the shift power of section Supply in scan test at the 40 ns shift clock, and for more at a
faster one, since nearly all of it is switching in the flops and the open clock gates. Its static drop in shift is in
section IR drop. The chip's grid and supplies must carry the higher of the workload and shift currents.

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
- Read data come back in the same frame, which needs ``clk`` running. With the core in reset, or while the crossing
  still holds after either reset, frames for the block are answered not ready (status 10).
- Requests cross into the core with a toggle handshake. The request toggle passes three flops into the core and the
  acknowledge two on the way back. The ring's clear request takes five flops into the core, so that it arrives
  after any request sent before the ring reset. A write whose last data bit is in is therefore performed whatever
  the ring reset does after it. The outcome of every access that meets a reset is tabled in the interface
  specification (section The register crossing).

Hand-off
--------

``make handoff`` builds the views of release 2.4 from the routed layout in ``build/pnr``, and ``make shift-views``
adds the timing models in mode shift. The LEF and the six Liberty models are also committed in ``handoff/``, copied
there by ``make handoff-update``, and the sign-off command checks that a fresh build equals them (it did in run
r55). The views of releases 1.2 to 2.3 are in ``handoff/`` of tags ``v1.2``, ``v2.0``, ``v2.1``, ``v2.2`` and
``v2.3``.

The 2.4 LEF has release 1.2's outline, obstructions, supply straps and signal pins: every pin's name, direction,
use, layer and rectangle are equal (``make lef-pin-check`` against the LEF of commit 55df067, run r55). A chip
floorplan made for release 1.2 or any of releases 2.1 to 2.3 therefore takes release 2.4 with its routes to the block
unchanged. Only the antenna areas of the pins differ, because they follow the block's own routing: 212 of the 229
pins against release 1.2's LEF and 217 against release 2.3's (the LEF built in run r55 compared pin by pin with the
committed LEFs of commits 55df067 and 505e1be). The chip's antenna check must read them from the 2.4 LEF. The timing
models, the routed netlist, the SPEF and the scan chains file are new and replace those of every earlier release
(section Scan).

.. list-table:: LEF of releases 1.2 to 2.4 (tags ``v1.2``, ``v2.0``, ``v2.1``, ``v2.2`` and ``v2.3``, run r55)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - item
     - release 1.2
     - release 2.0, superseded
     - releases 2.1 to 2.3, superseded
     - release 2.4
   * - outline, obstructions, supply straps
     - 2,188.32 x 1,372.14 um, Metal1 to TopMetal1 obstructed, 24 VDD and 24 VSS straps on TopMetal1
     - as release 1.2
     - as release 1.2
     - as release 1.2
   * - signal pins: names, directions, sides
     - 227
     - as release 1.2
     - as release 1.2
     - as release 1.2
   * - signal pins: layer and rectangle
     - as releases 1.0 and 1.1
     - 181 of 227 moved along their edge (median 14.4 um, up to 56.3 um), 11 of them to the other layer of their edge
     - as release 1.2 (fixed by the pin plan)
     - as release 1.2 (fixed by the pin plan)
   * - antenna areas, pins changed against release 1.2
     - of the release 1.1 routing
     - 194
     - 192 (release 2.1), 222 (release 2.2), 223 (release 2.3)
     - 212 (217 against release 2.3)
   * - chip floorplan and routes made for release 1.2
     - fit
     - must be redone at the moved pins
     - fit unchanged
     - fit unchanged

Release 2.0's LEF is superseded and must not be used. Its moves were: on the west ``w_rate_word`` 16.80 um north,
``w_rate_valid`` 56.28 um north and ``w_smp_tvalid`` 15.96 um south; on the east all 37 pins 9.24 to 55.44 um
north; on the north 115 of 119 pins reordered within channel C1, with ``n_bist_addr``, ``n_ring_din`` and
``n_ring_frame_in`` on the other layer; on the south ``clk``, ``rst_n`` and ``slot_active`` swapped tracks.

.. list-table:: Hand-off views of release 2.4
   :header-rows: 1
   :widths: 14 34 52

   * - view
     - file
     - contents
   * - GDS
     - ``build/pnr/final.gds``
     - the block with the kit's cell and SRAM layouts merged in, top cell ``bicske_sync``, filler cells in the rows,
       no Activ or metal fill
   * - LEF
     - ``handoff/bicske_sync.lef`` (committed, generated)
     - outline, 227 signal pins with their antenna areas (gate area on inputs, diffusion area on outputs, partial
       metal and cut areas), VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1
   * - Liberty, func
     - ``handoff/bicske_sync_{slow,typical,fast}.lib`` (committed, generated)
     - timing model per corner in mode func, with the clock tree path arcs
   * - Liberty, shift
     - ``handoff/bicske_sync_shift_{slow,typical,fast}.lib`` (committed, generated)
     - timing model per corner in mode shift: scan ports, ``scan_en`` and the resets through the bypass, against both
       clocks at 40 ns
   * - netlist
     - ``build/pnr/views/bicske_sync.v``
     - routed Verilog with the scan chains stitched
   * - SPEF
     - ``build/pnr/views/bicske_sync_{slow,typical,fast}.spef``
     - parasitics of the routed block per corner
   * - SDC
     - ``build/pnr/views/bicske_sync_{func,shift}.sdc``
     - the block's constraints per mode, as the timer writes them
   * - scan chains
     - ``build/pnr/views/scan_chains.txt``
     - chain, ports, clock and length, then the chain order by instance name

The build writes the LEF and the Liberty models into ``build/pnr/views/`` too, and those are the files that the
sign-off command compares with ``handoff/``.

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

Its result on release 2.4 is in section Status. Four broken inputs must fail the check:

- a pin moved along its edge in a copy of the LEF (``make intake-check-broken-pin``),
- a slow func model written with the port driver counted in (``make intake-check-broken-liberty``),
- a slow shift model written the same way (``make intake-check-broken-shift-liberty``),
- a feed file with one point left out (``make intake-check-broken-feeds``).

Each failed as it should on release 1.1 or release 1.2 (runs r13 and r16). The moved pin failed three comparisons of
pin shapes and labels, the slow models with the driver failed at every port figure (444 in func, 447 in shift), and
the missing point was named.

Status
------

Release 2.4 is judged by ``make signoff`` from a clean checkout (section Make targets), which runs the sign-off command
on the 2.4 layout beside every own check. Run r55 (from a clean clone of commit 353cd45, 78 minutes, exit 0) gave
SIGNOFF PASS with 30 checks passed and four not applicable (frozen, levels, faults and record). All 36 own checks
passed and all seven reports were written, each named in the run's log (the table and the twins below). Its
``power_mw`` of 23.338 mW passes the goal of 26.0 mW, and the worst setup and hold slacks are +1.051 ns and +0.142 ns
(release 2.3, run r51: 23.617 mW, +1.061 ns and +0.123 ns). The built LEF and the six Liberty models equal those
committed in ``handoff/`` (the sign-off command's rebuilt check).

The sign-off command with the release bars (``--release``) on the r55 build gave SIGNOFF PASS with 31 checks passed,
the record check included, and frozen, levels and faults not applicable.

Release 2.3 was judged the same way by run r51 (from a clean clone of commit 505e1be, SIGNOFF PASS with 30 checks
passed, all 36 own checks passing and all seven reports written), and its release run on the r51 build gave SIGNOFF
PASS with 31 checks passed, the record check included. Run r52, ``make signoff`` from a clean clone of commit
b3dda29, rebuilt its netlists, layout and views byte for byte and gave SIGNOFF PASS with every own check passing.

Release 2.2 was judged the same way by run r41 (from a clean clone of commit fac7cb7, SIGNOFF PASS with 29 checks
passed), whose probe report failed on a fault of the glitch simulator, and by run r42 (from a clean clone of commit
8a0e7b9, tag ``v2.2``), which rebuilt the layout, netlists and views byte for byte with the fault fixed, gave SIGNOFF
PASS with 30 checks passed and wrote all five reports. Its release run r43 gave SIGNOFF PASS with 31 checks passed,
the record check included. Runs r47 and r48 rebuilt the same layout byte for byte with the fill reports and the
corrected static drop check, passed all 38 own checks of that tree and wrote all seven reports.

Release 2.1 was judged the same way by run r27 (from a clean clone of commit d88816c, SIGNOFF PASS with 30 checks
passed) and its release run r28 (on the r27 build from commit 940aa16, tag ``v2.1``, 31 checks passed). Runs r31 and
r34 rebuilt its layout and views byte for byte with the current-density and the signal-integrity checks added, and
both gave SIGNOFF PASS with every own check passing.

.. list-table:: Own checks and reports on release 2.4 (run r55)
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - LEF pins against release 1.2 (``make lef-pin-check``)
     - PASS: outline, obstructions, 227 signal pins (name, direction, use, layer, rectangle) and both supply nets'
       straps equal release 1.2's LEF
   * - placed size (``make check-cells``)
     - PASS: 46,751 placed cells against the planned 46,567 (1% allowed), utilization 52.9% after placement
       (53 +- 2%). Release 2.3 placed 46,865 cells at 52.8%.
   * - clock report (``make check-clocks``)
     - PASS at slow, typical and fast, with the least SRAM clock lead 0.448 ns at slow (``g_cap[0]``), within 0 to
       0.800 ns (release 2.3: 0.448 ns)
   * - idle power (``make check-idle-power``)
     - PASS: 7.2% (1.87 of 26.09 mW of standard cells) against the 15% limit (release 2.3: 7.7%, 2.04 of 26.39 mW)
   * - scan shift (``make check-scan``)
     - PASS: 8 of 8 chains, 8,419 flops, every pattern out after its chain length. No macro enable high, no access
       and no output change at any of the nine macros in 5,310 shift and 4 capture cycles, and 4 of 4 cases (read
       in flight, ``n_bist_en`` in shift and capture, ``rst_n`` in shift and in capture)
   * - shift power (``make shift-power``)
     - PASS, a report with no limit: 32.01 mW, 137% of the workload power (section Supply)
   * - static drop in shift (``make ir-shift-check``)
     - PASS: 0.027% on VDD and 0.028% on VSS against the 3% limit, with the kit's grid resistances (section IR drop).
       Release 2.3 (run r51): 0.026% and 0.029%.
   * - supply grid current density (``make em-grid-check``)
     - PASS: worst 0.181 of the limit (the Metal1 VDD pin of a clock buffer), every resistor of both rails with the
       workload and shift activities matched and within its limit, feed points at most 0.188 mA (section
       Electromigration; release 2.3, run r51: 0.119 and 0.193 mA)
   * - signal current density (``make em-signal-check``)
     - PASS: 54,606 nets, worst 0.093 of the 0.4 mA limit (``clknet_gates12986``, the clock trunk to three SRAM
       clock gates). Release 2.3 (run r51): 53,035 nets, worst 0.088.
   * - crosstalk delay (``make si-delay-check``)
     - PASS on the sign-off parasitics, setup +0.816 ns (func, slow) and hold +0.139 ns (fast), factor 1 within
       0.9 ps of sign-off; PASS on the coupling-kept re-extraction, setup +0.261 ns and hold +0.064 ns, every net
       annotated and within the capacitance bound (section Signal integrity)
   * - glitch (``make si-glitch-check``)
     - PASS on both: 5,115 nets at slow and fast, 16 and 222 over the charge-sharing bound simulated, worst peaks
       0.53 and 0.78 of the margin
   * - glitch simulator (``make glitch-sim-test``)
     - PASS: the self-test against the charge-sharing bound
   * - reset check (``make check-xreset``)
     - PASS: no control output unknown after reset in 1,916 core cycles (and 321 ring cycles)
   * - port check (``make check-port``)
     - PASS: 12 of 12 sky130 gate-level runs, and 8,122 flops and 172 clock gates outside the memory wrappers in
       both netlists
   * - intake check (``make intake-check``)
     - PASS in func and shift at slow, typical and fast. The worst difference between model and block is 2.68 ps
       (slow, late output slack of ``n_bist_dout[4]``, in func and in shift), against 5 ps (release 2.3: 3.73 ps),
       and the 825 vias of the chip grid (393 on VDD, 432 on VSS) are the sign-off feed points
   * - ``make lanes-check``, ``make cases-check``
     - both PASS (LANES of 16 and 25 elaborate, 26 stops)
   * - power breakdown (``make power-breakdown``, report)
     - written, sum exact: clock network 5.647 mW (1.052 above the gates, 0.544 in them, 4.051 below), flops
       12.384 mW, combinational logic 2.523 mW, buffers on data nets 2.681 mW, macros 0.103 mW, 23.338 mW in all.
       Release 2.3 (run r51): clock network 5.779 mW, flops 12.421 mW, combinational logic 2.557 mW, buffers on data
       nets 2.758 mW, 23.617 mW in all.
   * - timing exceptions (``make exceptions-report``, report)
     - written: 18 exceptions on 14 lines (8 in func, 5 in shift, 5 in the layout flow's file), covering 42,545
       endpoints summed over the modes (release 2.3: 42,550)
   * - fill timing (``make fill-timing``, report)
     - written: setup and hold slack stay positive with the kit's and the densest fill, worst func setup at slow
       0.677 ns and 0.509 ns by the layer bound against 0.719 ns without fill (section Fill and density)
   * - hold with fill on the coupling-kept re-extraction (``make fill-hold-kept``, report)
     - written: hold at fast with the kit's fill +0.0736 ns in func and +0.1160 ns in shift at factors 2 and 0,
       against +0.0639 ns and +0.1160 ns without fill
   * - coupling threshold (``make si-threshold``, report)
     - written: the re-extraction at threshold 0 holds the same ground and coupled capacitance on all 54,606 nets
       as the sign-off parasitics
   * - causes (``make si-causes``, report)
     - written: no endpoint fails at factors 2 and 0 on the coupling-kept re-extraction, so no net is named
   * - probe (``make si-probe``, report)
     - written: func setup -0.508 ns and func hold down to -0.206 ns at factors 2 and 0, no glitch over its margin
       with 72 victims not simulated when the budget ran out (section Signal integrity)

Every own check has a twin on a broken copy of its input, which must fail (section Make targets). The twins were seen
to fail on release 1.1 or release 1.2 (runs r13 and r16) and again on the release 2.0 build of run r22 (from commit
9b1eada): the equivalence with release 1.2, the static drop in shift, the cases, the cell count, the clock report, the
reset check, the scan shift check, the exceptions report, the intake check, the shift power, the idle power, the port
check, the power breakdown and the fill estimate. Those outside ``make signoff`` were not run again on releases 2.1
to 2.4. ``make signoff`` runs 19 twins beside the checks, and in run r55 each failed as it must:

- the static drop in shift failed at one feed point per rail (5.17% on VDD, 5.40% on VSS),
- the LEF pin check failed on ``clk`` moved one track, as on the r25 and r27 builds,
- the supply grid check failed on rails and vias with the workload currents read 1,000 times too large, and the
  signal check on ``clknet_0_clk`` at 100 times its capacitance,
- the noise margin sweep failed on an input that drives no node, and the glitch simulator's self-test against half
  the bound,
- the eleven twins of the crosstalk delay, glitch, probe and causes targets failed for their own reasons (section
  Make targets),
- the fill estimate stopped on 18,728 routed nets left without parasitics, and the hold copy with fill on a net
  that the layout does not have.

Release 1.2 was signed off on the clean rebuild r17 (``make signoff`` from a clean checkout of commit cd19c22),
which rebuilt release 1.1 byte for byte, made ECO 1 on it and gave SIGNOFF PASS on both configurations, with every
own check passing on the ECO layout. Its release run passed on that build (run r18). Release 2.0 (tag ``v2.0``) was
signed off on the clean rebuild r22 and its release run r24, release 2.1 (tag ``v2.1``) on run r27 and its release
run r28, release 2.2 (tag ``v2.2``) on run r42 and its release run r43, and release 2.3 (tag ``v2.3``) on run r51
and its release run. They stay buildable from their tags. Release 2.4 supersedes them.

The placed count of release 2.4 (table above) stands against the requirements' estimate of about 32,000 cells,
with the correlator at its smallest allowed size (specification, section Size).

Make targets
------------

Every target builds into ``build/``, which may be a link to a folder elsewhere. A clean checkout builds into a plain
folder. The layout goes into ``build/pnr``, the views into ``build/pnr/views`` and the own checks into
``build/checks``. Each layout stage reruns when the content of its scripts, settings, constraints or the pin plan
changes, not their dates. Thread counts are pinned (4 for synthesis, the layout stages, the views and the own checks,
8 for detailed routing, the routed ECO, the crosstalk stage and the sign-off command), so that a rebuild repeats. CI
runs ``make tools-check``, ``make inputs-check``, ``make inputs-check-broken``, ``make lanes-check``, ``make
cases-check``, ``make test``, ``make bench-sky130`` and ``make ci-flow``.

.. list-table:: Bench and cases
   :header-rows: 1
   :widths: 36 64

   * - target
     - builds or checks
   * - ``make test``
     - the bench on the RTL through the sign-off command, with the defect runs of the second extra bench, coverage
       and mutants (the test command)
   * - ``make bench``
     - lock, design and bench through the sign-off command, without coverage and mutants
   * - ``make bench-sky130``
     - the BIST runs ``bist`` and ``bist_test_mode`` on the RTL with the sky130 wrappers
   * - ``make cases``
     - the bench cases in ``tests/cases``, written by the reference model
   * - ``make cases-check``
     - the committed cases against what the model writes into a clean copy, and the model's bit-accurate loop check
   * - ``make lanes-check``
     - LANES of 16 and 25 elaborate and 26 is stopped by the guard
   * - ``make tools-check``
     - the synthesis, layout, simulation and equivalence tools named in ``tools/`` are installed

.. list-table:: Synthesis and equivalence
   :header-rows: 1
   :widths: 36 64

   * - target
     - builds or checks
   * - ``make kit-setup``
     - the IHP and sky130 set-up written from the installed kits into ``build/synth/kit`` and
       ``build/synth_sky130/kit``
   * - ``make synth``, ``make synth-sky130``
     - the IHP and sky130 netlists in ``build/synth`` and ``build/synth_sky130``, each with its ``summary.txt``
   * - ``make synth-timing``, ``make synth-report``
     - timing of the IHP netlist before layout, and the summaries of both syntheses and of that timing
   * - ``make synth-compare``
     - the same flops and clock gates outside the memory wrappers in both netlists
   * - ``make equiv``
     - the IHP netlist proved equal to the RTL
   * - ``make release12-rtl``
     - release 1.2's RTL (commit 0dc92a3) taken from git into ``build/release12/rtl``
   * - ``make equiv-release12``, ``make equiv-release12-broken``
     - the IHP netlist proved equal to release 1.2's RTL with ``test_mode`` and ``scan_en`` held at 0, where only a
       closed proof passes, and its twin, which ties a clock gate's enable low and passes only when the proof fails.
       Both run at commit 93cd231 and are not part of ``make signoff``, because release 2.3 changes the function.

.. list-table:: Layout
   :header-rows: 1
   :widths: 36 64

   * - target
     - builds or checks
   * - ``make pnr-floorplan``
     - floorplan, pins from the pin plan, scan flops swapped in, power grid
   * - ``make pnr-global``, ``make pnr-place``
     - global placement with the scan chains stitched by location, then detailed placement (``5_place.def``)
   * - ``make pnr-check``, ``make pnr-picture``
     - the placed design held to the floorplan, pin plan and scan targets, and a picture of the placement
   * - ``make pnr-check-broken``
     - the floorplan check on a copy of the placed DEF with ``clk`` moved one track, which must fail
   * - ``make pnr-ports``
     - worst setup and hold slack of each port group at placement, slow corner, ideal clocks
   * - ``make log-check``
     - no constraint in the placement logs that matches nothing
   * - ``make early``, ``make equiv-placed``
     - the sign-off command's early check on the placed DEF, and the placed, scan-stitched netlist proved equal to
       the RTL in functional mode
   * - ``make ci-flow``
     - synthesis, placement, ``log-check``, ``pnr-check``, ``pnr-check-broken``, ``pnr-picture``, ``early`` and
       ``equiv-placed``
   * - ``make pnr-cts``, ``make pnr-grt``, ``make pnr-route``
     - clock tree, global routing and detailed routing
   * - ``make pnr-congestion``
     - a picture of the routing demand after global routing
   * - ``make pnr-eco``
     - repair on the routed database where timing or the electrical limits fail (``ECO_PARASITICS``,
       ``ECO_NETS_FILE`` and ``ECO_ALWAYS`` widen it)
   * - ``make pnr-xtalk``
     - the crosstalk stage on the ECO database in two rounds. The first extracts the layout with every coupling kept
       (``8_eco_coupled.spef``), gives the long scan enable, reset and SRAM enable nets the strongest buffer or
       inverter (``sg13g2_buf_16``, ``sg13g2_inv_16``) and 0.84 um spacing, repairs setup and hold at factors 2 and 0
       with 0.08 ns of hold in hand and routes the touched nets again (``8_xtalk.odb``). The second does the same on
       the extraction of that result (``8_xtalk_coupled.spef``, ``8_xtalk2.odb``). Each writes a summary in
       ``reports/``
   * - ``make pnr-final``, ``make pnr-gds``
     - filler cells on the crosstalk stage's database, the final DEF and netlist, then the GDS with the kit's layouts
       merged in and the layout picture

.. list-table:: Hand-off
   :header-rows: 1
   :widths: 36 64

   * - target
     - builds or checks
   * - ``make handoff`` (``make pnr-views``)
     - the GDS and the views of ``build/pnr`` in mode func: LEF, Liberty and SPEF per corner, netlist, SDC per mode
       and scan chains
   * - ``make shift-views``
     - the Liberty models in mode shift, one per corner, of the layout that ``SHIFT_VIEWS_LAYOUT`` names
       (``build/pnr`` by default)
   * - ``make handoff-update``
     - copies the LEF and the func and shift models of ``build/pnr`` into ``handoff/``
   * - ``make intake-check``
     - the views taken in as the chip will (section Intake), in modes func and shift
   * - ``make lef-pin-check``
     - the built LEF's outline, obstructions, signal pins and supply straps against release 1.2's LEF from git
       history (section Pins)
   * - ``make pnr-port-slacks``
     - worst setup (slow) and hold (fast) slack of each port group of the routed block in both modes, one corner a
       session, with the views' SPEF (a report)
   * - ``make ir-sources``
     - the TopVia2 points of the intake check's chip grid, written into ``signoff/bicske_sync.feeds.toml`` as the
       sign-off command's power sources

.. list-table:: Own checks and reports
   :header-rows: 1
   :widths: 36 64

   * - target
     - builds or checks
   * - ``make checks``
     - ``check-cells``, ``check-clocks``, ``exceptions-report``, ``check-xreset``, ``check-scan``,
       ``check-idle-power`` and ``check-port`` on the layout that ``CHECKS_PNR_DIR`` names (``build/pnr`` by
       default)
   * - ``make check-cells``
     - the placed cell count and utilization against the planned size, 1% allowed
   * - ``make check-clocks``
     - insertion delay, skew and the SRAM clock lead on the routed database at the slow, typical and fast corners
   * - ``make check-xreset``
     - a four-state simulation of the RTL in which no control output is unknown after reset
   * - ``make check-scan``
     - shift and capture through every chain of the routed netlist, failing on any macro access in scan test
   * - ``make check-idle-power``
     - idle standard-cell power at most 15% of full load, on the routed layout with its parasitics
   * - ``make idle-power-estimate``
     - the same figure on the synthesized netlist, as an estimate before layout (not an own check)
   * - ``make check-port``
     - the sky130 netlist in the top testbench at gate level, and the flop and clock gate comparison of both kits
   * - ``make shift-power``
     - the power of the routed layout in scan shift, macros included, beside the workload power of the sign-off
       record (a report with no limit)
   * - ``make ir-shift-check``
     - the static drop of each rail with the shift activity and the sign-off feed points, against the 3% limit,
       with the workload's drop beside it
   * - ``make em-grid-check``
     - the current of every resistor of the supply grid against the kit's current density, with the workload and
       shift activities at the corner of most current, and the current of each feed point (section
       Electromigration)
   * - ``make em-signal-check``
     - the average current of every routed signal net against the smallest wire or via of the net
   * - ``make si-kept``
     - the routed layout extracted again by the layout tool with every coupling kept (threshold 0), a copy scaled
       for each corner as sign-off scales its own, and the clock nets of each mode. The two checks below make it
       where it is missing or out of date.
   * - ``make si-delay-check``
     - both modes at every corner timed again on the sign-off parasitics, at factor 1 against the sign-off slacks
       (2 ps) and with couplings x2 late and x0 early against zero slack, with the coupling table by net class
       (section Signal integrity). The same timing at the factors is then judged on the coupling-kept
       re-extraction, which fails on any negative slack, on a net left unannotated, on a net whose wire
       capacitance is more than 30% (2 fF under 6.7 fF) from the sign-off parasitics', and on a missing input.
   * - ``make si-glitch-check``
     - the charge-sharing bound of every clock, synchronized reset, ``scan_en``, ``test_mode`` and SRAM enable net
       against its receivers' noise margins at slow and fast, with a simulation of each net over it, on the
       sign-off parasitics and on the coupling-kept re-extraction. Each set gets 600 s and 3,000 MB for its
       simulations, and a limit reached fails the check, as does an unannotated victim or a missing input.
   * - ``make si-causes``
     - a report of every endpoint that fails at the factors on the coupling-kept re-extraction, with the nets that
       take its loss, their drivers, wire lengths by layer, coupled capacitance and aggressors
   * - ``make noise-margin``, ``make glitch-sim-test``
     - the DC noise margin of every input pin of the routed netlist's cells (a table), and the glitch simulator's
       self-test against the charge-sharing bound
   * - ``make si-threshold``, ``make si-probe``
     - reports: the sign-off layout extracted again at a coupling threshold of 0 against the sign-off parasitics,
       and both signal-integrity analyses on the layout tool's re-extraction that also keeps the couplings between
       layers, with the clock network's share of each failing endpoint
   * - ``make inputs-check``
     - prints ``PDK_ROOT``, ``FLOW_HOME``, ``HOME`` and the count of kit and platform files that the build reads;
       every goal that reads them stops before its first step when one is unset or missing
   * - ``make exceptions-report``
     - every timing exception of each mode with the endpoints it covers and its reason (a report)
   * - ``make power-breakdown``
     - the sign-off command's per-instance workload power grouped by kind of cell and by unit (a report that fails
       when its sum misses power_mw by more than 0.1%, or a cell is missing from the netlist or falls in no group)
   * - ``make NAME-broken``
     - an own check on a broken copy of its input, which must fail, for NAME ``cases-check``, ``check-cells``,
       ``check-clocks``, ``check-xreset``, ``check-scan``, ``check-idle-power``, ``check-port``,
       ``exceptions-report`` and ``shift-power``, and likewise ``make check-scan-broken-reset`` and
       ``make intake-check-broken-pin``, ``-liberty``, ``-shift-liberty`` and ``-feeds``
   * - ``make power-breakdown-broken``, ``make ir-shift-check-broken``,
       ``make lef-pin-check-broken``, ``make em-grid-check-broken``, ``make em-signal-check-broken``,
       ``make si-delay-check-broken``, ``make si-glitch-check-broken``, ``make noise-margin-broken``,
       ``make glitch-sim-test-broken``, ``make si-probe-broken``, ``make inputs-check-broken``
     - the same for the power breakdown (the 200 rows of most power removed), the static drop in shift (one feed point
       per rail), the LEF pin check (``clk`` moved one track), the grid current density (the workload currents read
       1,000 times too large), the signal current density (``clknet_0_clk`` at 100 times its capacitance), the crosstalk
       delay (400 fF of coupling on the clock leaf of the worst fast hold endpoint), the glitch (the couplings of the
       net to ``g_cap[0]``'s A_MEN pin 1,000 times as large), the noise margin (a pin that drives no node), the glitch
       simulator (half the bound), the probe (no rules file) and the build inputs (``make -n signoff`` without
       ``FLOW_HOME``), but these pass only when the check fails in the expected way, so that ``make signoff`` and CI can
       run them beside the checks
   * - ``make si-delay-kept-slack-broken``, ``make si-delay-kept-annotation-broken``,
       ``make si-delay-kept-capacitance-broken``, ``make si-delay-kept-input-broken``
     - the crosstalk delay check on broken copies of the coupling-kept re-extraction, at func and fast: 400 fF of
       coupling on the clock leaf of the worst hold endpoint (must fail on hold), the net at that endpoint left out
       (must fail as unannotated), every capacitance of the most coupled net doubled (must fail on the capacitance
       bound), and the slow corner's copy missing (must stop before any timing session)
   * - ``make si-glitch-check-kept-broken``, ``make si-glitch-check-unannotated-broken``,
       ``make si-glitch-check-missing-broken``
     - the glitch check on broken copies of the coupling-kept fast parasitics: the couplings of the net to
       ``g_cap[0]``'s A_MEN pin 1,000 times as large (must fail over its margin), that net left out (must fail as
       unannotated), and no fast copy at all (must stop on the missing file)
   * - ``make si-causes-broken``
     - the causes report without the coupling-kept re-extraction, which must stop before any session
   * - ``make fill-timing``, ``make fill-timing-broken``
     - the estimate of what the chip's metal fill does to the block's timing (section Fill and density), a report
       of about 10 minutes with four threads that ``make signoff`` runs beside the sign-off command; the twin cuts
       the SPEF in half and passes only when the estimate stops on the nets left without parasitics
   * - ``make fill-hold-kept``, ``make fill-hold-kept-broken``
     - hold at fast on the coupling-kept re-extraction with the kit fill's increase added to each net (section Fill
       and density), a report of ``make signoff`` after the crosstalk delay check; the twin adds a net that the layout
       does not have to the increase file and passes only when the copy stops on it

.. list-table:: Sign-off
   :header-rows: 1
   :widths: 36 64

   * - target
     - builds or checks
   * - ``make signoff``
     - from a clean checkout: both syntheses, the layout to GDS, the views in modes func and shift, then the
       sign-off command (recorded, into ``build/signoff/bicske_sync``) beside the own checks, each reported by name
       with its log in ``build/checks/logs``
   * - ``make signoff-command``, ``make signoff-checks``
     - the sign-off command alone, or the own checks and reports that do not wait for it, on the present build
   * - ``make signoff-after-run``
     - the own checks and reports that read the sign-off run's record, report or files, on the present build

``make signoff`` runs 36 own checks:

- ``lanes-check``, ``cases-check``, ``check-cells``, ``check-clocks``, ``check-xreset``, ``check-scan``,
  ``check-idle-power``, ``check-port``, ``shift-power`` and ``intake-check``,
- ``ir-shift-check``, ``lef-pin-check``, ``em-grid-check``, ``em-signal-check``, ``glitch-sim-test``,
  ``si-delay-check`` and ``si-glitch-check``, each with its broken twin,
- ``noise-margin-broken``, ``si-probe-broken`` and ``si-causes-broken``,
- the four ``si-delay-kept-*-broken`` twins and ``si-glitch-check-kept-broken``,
  ``si-glitch-check-unannotated-broken`` and ``si-glitch-check-missing-broken``,
- ``fill-timing-broken`` and ``fill-hold-kept-broken``.

It writes the reports ``exceptions-report``, ``fill-timing``, ``power-breakdown``, ``si-threshold``, ``si-causes``,
``fill-hold-kept`` and ``si-probe``. The fill estimate needs only the layout, so it runs after the checks that do not
wait for the sign-off command, while that command is still running. The shift power, the power breakdown, both
current-density checks, the signal-integrity checks, twins and reports and the hold with fill on the coupling-kept
re-extraction read the sign-off run's record, report or files, so they start when that run has ended (``make
signoff-after-run``).
Any check that fails, or any report that can't be written, fails the target. The crosstalk stage (``make
pnr-xtalk``) is part of the layout that ``make signoff`` builds.

Releases 1.2, 2.0 and 2.1 have no targets in this tree. Each is rebuilt by checking out its tag (``v1.2``, ``v2.0``,
``v2.1``) and running its own ``make signoff`` there.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - folder
     - contents
   * - ``doc/``
     - the specification, the interface specification, the design review, these integration notes, the port note
       and the layout picture
   * - ``rtl/``
     - SystemVerilog of release 2.4, one module per file, with the kit wrappers in ``rtl/ihp`` and
       ``rtl/sky130``
   * - ``model/``
     - the bit-accurate reference model, which writes the bench cases
   * - ``tests/cases/``
     - the bench cases that the model writes
   * - ``tb/``
     - the self-checking top-level testbench, the bound strobe checks and the bench notes
   * - ``constraints/``
     - SDC for the modes ``func`` and ``shift``, and the layout flow's own file with the test pins free
   * - ``flow/``, ``scripts/``
     - kit set-up, floorplan, the pin plan and its writer, power grid, scan, placement, clock tree, routing, repair
       on the routed database, hand-off views and the project's own checks
   * - ``handoff/``
     - the generated LEF and the func and shift Liberty models of release 2.4
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence tools
   * - ``signoff/``
     - the sign-off configuration of releases 2.1 to 2.4 with its feed points, the locked limits of the block and of
       ECO 1, and the pending list
   * - ``runs/``
     - the run table, the sign-off record and a record of each run that decided something
