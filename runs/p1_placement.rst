p1: first placement at full size
================================

Run p1 took the 16-lane netlist at ``be1ea6c`` through floorplan, keep-out, macro and pin placement, scan swap, power grid, global placement and scan stitching, with ``make layout`` in 34 s on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,001.1 x 1,549.8 um
   * - Placed standard cells
     - 43,049
   * - Standard-cell area
     - 826,906 um²
   * - Utilisation of the core less keep-out and halo
     - 48.0% (53.3% with the 1.18 growth for tree and repair)
   * - Worst setup slack, ``core_clk``
     - +0.297 ns
   * - Worst setup slack, ``axi_clk``
     - +6.073 ns
   * - TNS, all groups
     - -0.16 ns
   * - Scan chains
     - 1,116, 1,115, 1,115, 1,116, 1,115, 1,115, 1,115 and 105 (chain 7, ``axi_clk``)

Placed timing meets the goal of -0.42 ns on ``core_clk`` with the scan flops, clock gates, derate and uncertainty in.
The only failing paths are reset recovery into the register file (-0.028 ns): the placer's timing repair buffered the core reset net, fanout about 8,000, with chains of ``sg13g2_buf_1`` whose slews reach 1.4 ns.
That net gets a proper buffer tree in the repair stage after placement.

The cell-density picture (``doc/placed.png``) shows the cells gathered at the placement density target of 0.60 in the west and centre, with free space in the east and between the sum banks.
The floorplan check passed, and failed as it should on its bad-input case.

Not checked in this run: hold (clocks are ideal before the tree), routing congestion and parasitics.
