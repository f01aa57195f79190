r3: re-estimator area and timing
================================

At 16 lanes the re-estimator was the largest unit after the correlator (8,101 cells and 1,072 flops when
synthesized alone, against the plan's 3,000 and 300) and held the worst paths of the block in synthesis's
estimate::

    Endpoint u_reestimator.half_or[26]  slack -1.333
    Endpoint u_reestimator.p_q[27]      slack -1.111
    Endpoint u_reestimator.u_cordic.x[22] slack -1.043

The read pass needs one word per cycle, but the post-processing (magnitudes, normalization, the complex
multiply and two CORDIC runs) had its own adders and pipeline copies, although the update point leaves several
hundred cycles after the longest read pass. The post-processing now shares one 33-bit adder and one shifter,
one operation per cycle, and the accumulators carry between two halves through a register.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - re-estimator cells (alone)
     - 8,101
     - 3,655
   * - re-estimator flops
     - 1,072
     - 498
   * - worst slack of the re-estimator in the block (synthesis estimate)
     - -1.394 ns
     - -0.535 ns
   * - block cells (synthesized)
     - 42,293
     - 36,256
   * - longest re-estimate (15 chunks)
     - 2,021 cycles
     - 2,104 cycles

The results are bit-identical to the model in the unit bench (5,000 windows) and in every bench run.
