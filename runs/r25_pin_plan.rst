r25: release 2.1 layout with the pins of release 1.2
=====================================================

Release 2.0 put 181 of its 227 signal pins on other tracks than release 1.2, because the pin script let the placer
choose tracks inside each side's span for the netlist at hand. Run r25 is the first layout with the pin plan
(commits 80838a0 to 46ec411): every pin is placed from ``flow/pin_plan.tsv`` at release 1.2's layer, centre and size,
and the placer chooses no pin track. The RTL, synthesis, outline, macro placement, grid, scan architecture,
constraints and thread counts are those of release 2.0. The working build reused the two syntheses of release 2.0
(content stamps unchanged) and rebuilt the layout from the floorplan.

The pin script was seen to fail on a plan without ``clk`` ("no plan entry for clk") and on a plan with an entry for
a port that does not exist ("planned pins without a port: spare_pin"). The floorplan check's and the LEF pin
check's broken twins, each with ``clk`` moved one Metal4 track (0.48 um) east in a copy, failed as they must.

Placement
---------

We read the port paths and the channels at placement before routing. The port groups' worst slacks at the slow
corner with ideal clocks (``make pnr-ports``) stayed within 0.17 ns of release 2.0's, all positive:

============ ================= ================= ==================
group        2.0 setup / hold  2.1 setup / hold  direction
============ ================= ================= ==================
west sample  +2.728 / +0.579   +2.684 / +0.589   in
west rate    +3.995 / +0.417   +4.018 / +0.446   out
east stream  +3.014 / +0.602   +3.033 / +0.637   out
slot_active  +1.627 / +0.634   +1.794 / +0.548   in
ring         +26.100 / +0.806  +24.054 / +0.778  in
memory test  +1.880 / +0.448   +1.872 / +0.449   in
============ ================= ================= ==================

The channel report at placement gives channel C1 (north, 90.24 um) 48 nets on 65 Metal2 tracks (74%) and 72 nets on
159 Metal4 tracks (45%), against 77% and 43% in release 2.0, and channel C2 (south, 40.32 um) 28% and 15%. The
placement's routing estimate marks 9 gcells one track over capacity, all north-west under the window A memories
(release 2.0: 6), and none in either channel. After global routing 7 gcell edges exceed the adjusted capacity, all
with free tracks. Setup at placement was +1.002 ns (release 2.0: +0.874).

Sign-off
--------

``make signoff`` on the working build gave SIGNOFF PASS (30 passed; frozen, levels, faults and record not
applicable) and every own check PASS, including ``lef-pin-check`` (227 signal and 2 supply pins, outline and
obstructions equal to release 1.2's LEF) and its broken twin.

During this run the layout was rebuilt once from the floorplan, because the pin plan script had rewritten the plan
file with the same content and the layout stages then went by file dates. The rebuilt database and views were byte
for byte those of the first build (the same checksums for ``9_final.odb``, the LEF and the six Liberty models), so
the figures stand, but the run is not the release's evidence. The layout stages now go by content stamps
(commit 46ec411), and run r26 rebuilds everything from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r22)
     - release 2.1 build (r25)
   * - signal pins moved against release 1.2
     - 181 of 227
     - 0 of 227
   * - setup slack, slow, func and shift (ns)
     - +1.034 and +2.849
     - +1.060 and +2.149
   * - hold slack, worst corner (ns)
     - +0.107
     - +0.107
   * - workload power (goal at most 26.0 mW)
     - 22.82 mW
     - 22.77 mW
   * - static drop, workload, worst rail (sign-off)
     - 0.045%
     - 0.040%
   * - static drop with the shift activity, own check
     - 0.199% VDD, 0.103% VSS
     - 0.216% VDD, 0.118% VSS
   * - idle standard-cell power, share of full load
     - 6.7%
     - 7.1%
   * - scan shift power (40 ns, typical)
     - 30.52 mW
     - 30.72 mW
   * - synthesized / placed / routed cells
     - 38,169 / 44,310 / 47,239
     - 38,169 / 44,223 / 46,821
   * - buffers and inverters, placed / routed
     - 12,656 / 15,586
     - 12,569 / 15,167
   * - of which clock tree / hold repair (routed)
     - 1,616 / 777
     - 1,528 / 459
   * - least SRAM clock lead, slow (ns)
     - 0.538
     - 0.425

The worst shift path is now the ring interface's register read, from ``u_ring_if.command_addr[5]`` to
``u_ring_if.read_hold[0]`` (+2.149 ns at 40 ns); in release 2.0 the same path from ``command_addr[2]`` had +2.849 ns.

Port slacks of the routed blocks (``make pnr-port-slacks``, the layout tool's timing with each build's view SPEF,
one corner a session; release 2.0 from its working build r21, which equals r22):

=========== ===================== ===================== ===================== =====================
group       func setup, slow      func hold, fast       shift setup, slow     shift hold, fast
            2.0 / 2.1             2.0 / 2.1             2.0 / 2.1             2.0 / 2.1
=========== ===================== ===================== ===================== =====================
west sample in +2.506 / +2.502    in +0.237 / +0.246    in +21.459 / +21.455  in +0.237 / +0.246
west rate   out +3.500 / +3.589   out +0.139 / +0.105   out +22.453 / +22.542 out +0.139 / +0.105
east stream out +2.366 / +2.403   out +0.156 / +0.107   out +22.119 / +22.156 out +0.156 / +0.107
slot_active in +1.536 / +1.662    in +0.254 / +0.189    in +21.689 / +21.815  in +0.254 / +0.189
ring        in +26.226 / +24.103  in +0.290 / +0.302    in +20.226 / +18.103  in +0.290 / +0.302
memory test in +1.512 / +1.504    out +0.129 / +0.106   in +21.265 / +21.257  out +0.129 / +0.106
scan        out +2.343 / +2.058   +0.140 / +0.142 (1)   out +22.096 / +21.811 +0.140 / +0.142 (1)
=========== ===================== ===================== ===================== =====================

Each cell gives the worse of the group's input and output paths, marked in or out. (1) The worst scan hold path is
an input in release 2.0 and an output in 2.1. The layout tool reads the kit's
Liberty and its own extraction, so these slacks differ from the sign-off command's by up to 0.2 ns; the sign-off
command's port budgets passed in both runs.

Not done in this run: the fill estimate (``make fill-timing``) was not run on this layout.
