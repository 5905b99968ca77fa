sp1: spare cells in the base
============================

Release 1.2 adds groups of spare cells to release 1.1's layout, as planned in the specification (section Floorplan, Spare cells).
Run sp1 is the first layout with them: the RTL of release 1.1 and the flow of ``988da6c``, whose new stage ``10_1_spares`` places the groups after the placement repair and before the clock tree.
A build of the main flow at the same commit gave sp1's routed DEF byte for byte, so sp1 is also the layout that the whole sign-off runs of release 1.2 rebuild.

Placement
---------

The stage found 8,039 registers and covered them with 76 groups of 12 cells in under two seconds:

.. code-block:: text

   registers: 8039
   groups: 76
   sites of placed cells under the groups: 3095
   max displacement           14.3 u
   spares: 76 groups, 912 cells, 16272 um2

A first try with the reach of 135 um for every register and each cell put on the free run of sites nearest its centre stopped in the register file, where the padding leaves no free run of 38 sites for the flip-flop within 40 um.
The stage therefore places each group as one block of two rows and lets legalisation move the cells under it.
A search of up to 40 um for the emptiest place moved some groups so far from their centres that eight registers ended beyond 150 um, so the block now stays within 5 um of its centre.
We then chose the reach from three trials of that version: 115 and 130 um gave 85 groups, 120 and 135 um gave 76 groups with the worst register at 144.5 um, and 125 and 138 um gave 74 groups with one register at 153.1 um, so the flow keeps 120 and 135 um.

``make spare-check`` on sp1's routed DEF:

.. code-block:: text

   spares: 76 groups, inv 76, nand2 76, nor2 76, xor2 76, mux2 76, ao21 76, buf 76, flop 76, clock_gate 76, tielo 152, tiehi 76, 16272 um2, 1.76 % of 927044 um2 of standard cells
   SPARE CHECK PASS: 76 groups, 16272 um2 (1.76 %), build/layout/tucana_desp.def

The worst register is ``u_acq.u_sums_2.u_read_register.value[10]``, 144.5 um from its nearest whole group, spare_39.
Five of the six registers beyond 140 um are read registers of sum bank 2 and of the snapshot memory, which stand in the macro channels, where no group may go.
The nearest spare to a macro, ``spare_36_clock_gate_0``, is 52.9 um from the history memory, 2.9 um outside the clearance.
``make spare-check-bad`` failed on each of its seven faulty copies with the fault's own message, and on a missing layout and a missing setting.

Clock of the spare flip-flops
-----------------------------

With the flip-flops' clock pins tied low, the constraint check on the placed DEF reported them, and sign-off's constrained check, which asks for a clean ``check_setup``, would fail in the same way:

.. code-block:: text

   Warning: There are 76 unclocked register/latch pins.
     spare_00_flop_0/CLK

The stage therefore joins their clock pins to ``clk`` ahead of the tree.
The tree builder then had 8,010 sinks on ``clk`` against 7,934 in d10 and built 1,862 buffers against 1,790.
19 spare flip-flops have a leaf buffer of their own and 8 more share one only with another spare, so about 23 of the 1,538 leaf buffers drive only spares.

Results
-------

Sign-off on sp1 (``--only equiv,rtl,structure,crossings,slack,clocks,electrical,constrained,sdc,power,placement,gatesim``, run sp1_check) passed all twelve checks, with no entry for a spare cell in any of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - d10, release 1.1 (so11)
     - sp1 (sp1_check)
   * - Routed standard cells
     - 47,791
     - 48,295, of them 912 spares
   * - Standard-cell area
     - 912,095 um²
     - 927,044 um², of them 16,272 um² spares
   * - Utilisation of the core less keep-out, with macros
     - 52.1%
     - 52.7%, and 52.1% without the spares
   * - Global routing overflow
     - 0
     - 0
   * - Setup, slow corner
     - +0.879 ns
     - +0.993 ns
   * - Hold, fast corner
     - +0.076 ns
     - +0.053 ns
   * - Power on the workload
     - 15.57 mW
     - 16.62 mW
   * - Clock tree and gates
     - 5.46 mW
     - 6.11 mW
   * - Spare cells
     - -
     - 0.393 mW

The spare cells' own power is 0.393 mW, almost all of it the clock pins of the 76 flip-flops; the tie cells and open gates draw leakage alone.
The clock tree's buffers take 5.895 mW against 5.247 mW in d10, 0.65 mW more, of which the leaves that drive only spares are the likely share.
The tree was rebuilt around a slightly changed placement, so the difference is not the spares' alone; we did not build a layout with the spares and their clocks tied off to separate the two.
Together the spares cost about 1.05 mW, and release 1.2 stays within the 20.0 mW limit.

Not done
--------

* The spare flip-flops were not clustered onto shared leaves, which would save part of the tree's 0.65 mW.
* Neither the extra DRC rules nor the whole sign-off ran on sp1 alone; they ran on its rebuild in release 1.2's runs.
