r10: layout of the group-gated RTL, own checks and a full sign-off rehearsal
=============================================================================

The RTL with clock gates per register group (commit f073a84, with the sync state machine fix of e4cf57a), the
flow constraints that leave the test pins free, and synthesis without gates behind the RTL's own gates went through
``make synth synth-sky130 pnr-final pnr-gds handoff`` in ``build/pnr`` (about four minutes on 4 threads, detailed
routing on 8). A clone of the same commit built into an empty folder gave the same DEF and the same LEF and Liberty
views byte for byte, so this layout is the one that run r11 rebuilds from a clean checkout.

An early set of own checks ran while a second ``make handoff`` rebuilt the layout from the floorplan on, because a
settings file had a newer date, and the idle-power check then read a netlist and a database of two layouts. Those
results (idle 5.6%, 42,075 placed cells) were discarded, and every own check was run again on the rebuilt layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - r6 (frozen RTL)
     - r10
   * - synthesized cells, flops, clock gates
     - 36,264, 8,410, 156
     - 36,329, 8,411, 173 (155 outside the memory wrappers, equal in sky130)
   * - placed cells (buffers and inverters)
     - 42,318 (11,646)
     - 42,412 (11,792)
   * - std-cell area, routed without fill (um2)
     - 884,827
     - 892,177
   * - setup / hold slack, worst of func and shift (ns)
     - +1.054 / +0.094
     - +1.040 / +0.101
   * - workload power, sign-off (mW)
     - 34.11
     - 28.98
   * - idle over full load, standard cells (``make check-idle-power``)
     - 26.3%
     - 5.6% (1.78 of 31.85 mW)
   * - flops clocked on every idle cycle
     - 1,261
     - 43
   * - static IR drop
     - 0.039%
     - 0.055%

Slack by mode and corner from the sign-off command (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +1.040
     - +2.414
     - +2.838
     - +0.337
     - +0.202
     - +0.101
   * - shift
     - +2.865
     - +4.974
     - +6.098
     - +0.337
     - +0.202
     - +0.101

What is left in idle, by unit (excerpt of ``build/checks/idle_power.txt``, mW)::

    # row                           idle      load  idle/load  flops  clocked  every
    # u_derotator                 0.2687    3.6999       7.3%    421       12     12
    # u_field_timer               0.2522    0.2507     100.6%     87       87      3
    # u_ring_if                   0.2182    0.2184      99.9%    121       33     10
    # g_cap[*].u_mem              0.1706    0.3487      48.9%    264        0      0
    # clock tree clk              0.1045    0.1045     100.0%
    # total                       1.7821   31.8507       5.6%   8411      267     43

The field timer and the NCO still count every sample, and the ring interface runs on the ring clock, as the
specification provides.

Judging the layout
------------------

The picture (``doc/layout.png``, from ``make pnr-gds``) shows the standard cells as one body between the two macro
rows, with free rows along the west and east edges and a few open pockets inside, as expected at 52% utilization.
The TopMetal1 straps run over the whole die. The congestion map (``r10_congestion.png``, written by ``make pnr-congestion`` from the global-route DEF as the
estimated routing demand) shows the macros as blocked, warmer spots in the west input band and along the pin edge of
the north row, and no hot area among the standard cells. Global routing left six gcell edges
above the adjusted capacity by up to seven tracks, each with free tracks in its raw capacity, at the mouth of the
profile memory's pins (x 1,764 to 1,778 um, y 1,001 to 1,022 um) and under window A; detailed routing finished with
0 violations. Five worst paths of the sign-off timing reports:

::

    func setup, slow
      +1.040  u_timing_loop.gap_msb[1] -> u_timing_loop.rate_word[19]
      +1.069  u_timing_loop.gap_msb[1] -> u_timing_loop.rate_word[21]
      +1.093  u_timing_loop.gap_msb[1] -> u_timing_loop.rate_word[15]
      +1.100  u_timing_loop.gap_msb[1] -> u_timing_loop.rate_word[23]
      +1.105  u_timing_loop.gap_msb[1] -> u_timing_loop.rate_word[22]
    func and shift hold, fast
      +0.101  u_corr_bank.g_lane[8].u_lane.g_slot[3].value_i[19] -> u_corr_bank.g_lane[8].u_lane.taps[3][0]
      +0.103  u_corr_bank.g_lane[8].u_lane.g_slot[3].value_q[14] -> u_corr_bank.g_lane[8].u_lane.taps[4][1]
      +0.104  u_corr_bank.g_lane[8].u_lane.g_slot[2].value_q[19] -> u_corr_bank.g_lane[8].u_lane.taps[3][4]
      +0.104  u_corr_bank.g_lane[0].u_lane.g_slot[3].value_q[12] -> u_corr_bank.g_lane[0].u_lane.g_slot[1].value_q[9]
      +0.105  u_corr_bank.g_lane[8].u_lane.g_slot[0].value_q[14] -> u_corr_bank.g_lane[8].u_lane.taps[1][1]
    shift setup, slow
      +2.865  u_ring_if.command_addr[5] -> u_reg_file.tim_ki[1]
      +2.879  u_ring_if.command_addr[5] -> u_reg_file.tim_ki[3]
      +3.032  u_ring_if.command_addr[5] -> u_reg_file.tim_ki[0]
      +3.162  u_ring_if.command_addr[5] -> u_reg_file.tim_kp[0]
      +3.173  u_ring_if.command_addr[1] -> u_ring_if.read_hold[0]

The setup paths are the timing loop's rate-word update through the gap shift, the same as in r6. Hold is tightest
inside the correlator lanes, where a slot register feeds the tap register of its own lane.

Sign-off rehearsal
------------------

The sign-off command ran whole on this layout (``-j 8``, about 80 minutes with the own checks beside it). Every
check passed except ``record``, whose figures were still those of r6 (power 28.98 against 34.11 mW, 13 exceptions
against 10, 1,376 excepted endpoints against 17,448); frozen, levels and faults had nothing to judge. All own checks
passed on the rebuilt layout: cell count, clock report, exceptions report, four-state reset, scan shift through all
eight chains, idle power and both port checks. Run r11 is the run of record.
