s1 and s2: lane count from the first synthesis
==============================================

The first full synthesis (s1) ran on the RTL at ``b7f1885`` with 24 lanes, at the slow corner with the functional constraints.
It gave 40,688 cells against the planned 32,000, with 8,526 flip-flops against the 5,800 that the plan assumed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - s1 (24 lanes)
     - s2 (16 lanes)
   * - ``u_sample``
     - 3,000
     - 957
     - 948
   * - ``u_acq``
     - 7,500
     - 11,215
     - 8,672
   * - ``u_trk``
     - 4,000
     - 7,802
     - 7,774
   * - ``u_le.u_rf``
     - 11,000
     - 8,614
     - 8,707
   * - ``u_le`` without ``u_rf``
     - 3,000
     - 8,107
     - 8,116
   * - ``u_ctrl``
     - 3,500
     - 3,808
     - 3,838
   * - total
     - 32,000
     - 40,688
     - 38,223

We looked for the cause unit by unit.
Each acquisition lane is about 260 cells, its two 18-bit accumulators and their dump copy being 108 flip-flops.
Tracking holds eight 24-bit accumulators and eight dump registers per chain, which alone are 768 of its 1,739 flip-flops.
The loop engine's MAC (2,414 cells), sequencer and the four copies of the one-hot selects make up most of the 8,107 cells beside the register file.
None of this is padding, and no function can be cut.

The lane count is the one free size.
At 16 lanes (s2, ``be1ea6c``) the bank is 8,672 cells and the total 38,223, which placed comes to 43,049 cells (run p1).
16 is the smallest accepted count, so it is the nearest to 32,000 placed cells, and we set ``NUM_LANES`` to 16.
A row then takes 128 passes instead of 86.

The s1 slack of -0.54 ns is the synthesizer's own timing without placement or repair; the worst paths ran from the discriminator's operand register into its result, through the MAC's single-cycle multiply and into the code NCO accumulator.
Placement (p1) met timing on all of them.
