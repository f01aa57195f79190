r20: flow trial for power
=========================

The first 2.0 layout (run r19) met the power goal with the RTL changes alone, at 22.81 mW. We tried the two flow
settings that the breakdown points at, on the same netlist, in a separate working tree of commit 202366f, before
deciding whether the flow changes at all:

- the clock tree builder without ``sg13g2_buf_16`` in its buffer list (the root buffer, the trunk to the unit gates
  and the SRAM branches kept theirs), because r19's power table gives 1.75 mW to the 253 ``sg13g2_buf_16`` of the tree;
- ``repair_timing -recover_power 100`` at global route, ahead of the usual repair, keeping 0.3 ns of setup, to size
  down logic on paths with slack (combinational logic and data buffers draw 4.6 mW).

The sign-off command was run with ``--only power,slack,electrical,clocks`` (and the groups they need) on the
trial layout.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (flow as in release 1.2)
     - r20 (trial)
   * - workload power, mW
     - 22.811
     - 22.465
   * - clock buffers, mW
     - 5.095
     - 4.820
   * - ``sg13g2_buf_16`` / ``buf_8`` / ``buf_4`` / ``buf_2`` in the tree
     - 253 / 505 / 731 / 127
     - 208 / 832 / 357 / 215
   * - worst setup slack of the flow at the final stage (slow), ns
     - +0.826
     - +0.427
   * - sign-off slack, electrical and clock checks
     - pass
     - pass

The builder still put 170 ``sg13g2_buf_16`` into the tree, because each gated clock net gets a root buffer of its
own, and it replaced the large buffers by more ``sg13g2_buf_8``, so the tree saved only 0.28 mW. The power
recovery took about half the setup margin for the rest. Together they saved 0.35 mW (1.5%), which the goal does not
need, against 0.4 ns of setup margin that later ECOs would miss. Neither setting was taken, and the flow's power
settings stay as in release 1.2.

Not kept: the trial's working tree and its sign-off folder were removed after these figures were read from the
sign-off console, its power table and the flow's reports.
