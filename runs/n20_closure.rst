n20: release 2.0's outline and closure
======================================

Release 2.0's outline is derived from the routed area of its frozen RTL and spare plan, as the specification's section RTL freeze lays down.
The runs below first tried the smaller outline with layout a1 (record :doc:`a1_function_area`) to find what it needs, then routed the frozen design at release 1.x's outline (dv1), derived the outline from it and laid the release out at that outline (n1).
Every run is from scratch, 1.5 to 2 minutes to GDS; slacks are the router's at the ECO stage unless marked as sign-off's.

The smaller outline
-------------------

a1's routed area gives 4,019 sites by 390 rows (``make outline``).
At that outline (runs o1 to o8, flow of ``754de06`` with the spare stage's stop on stranded registers turned into a warning) global routing overflowed at one place, the code memory's southwest corner, on vertical Metal2 edges at x 1,087 to 1,160 um and y 950 to 965 um.
Of the nets on the overflowing edges, 99 came from the code memory's read registers, which stand in front of its pins along its south edge, 40 from the bus bridge's access data and most others from tracking's code NCOs and code fetch: the read data turn round the corner to tracking's code fetch, which the placer put partly north of the memory's bottom edge.
The partial blockage over that corner was set at release 1.0's outline (record :doc:`f_closure`).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup at global route (ns)
   * - o1
     - a1's settings
     - 51
     - 0.998
   * - o2
     - corner blockage 120 um at 30%
     - 25
     - 0.894
   * - o3
     - corner blockage 100 um at 25%
     - 84
     - 0.693
   * - o4
     - o2 with Metal2 keeping 45% of its tracks
     - 25
     - 0.894
   * - o6
     - o2 with routability-driven placement
     - 46
     - 0.793
   * - o7
     - corner blockage 120 um at 20%
     - stopped in the spare stage, no room for a group
     - -
   * - o8
     - o2 with a placement density of 0.55
     - 0
     - 0.617

The Metal2 setting of o4 changed the router's Metal2 capacity by 0.2% and nothing else, so the corner's edges are bound by pin access rather than by the adjustment.
o8 spread the cells that had piled against the blockage's northwest side and routed clean: 0.714 ns of setup and 0.049 ns of hold, 845,374 um² of function.

The spare plan at the smaller outline
-------------------------------------

With the spare plan of release 2.0 (record :doc:`spc2_spare_plan`) and o8's settings, the spare stage stopped (q1): 38 registers in the side channels between the sum banks were beyond reach of any group centre.
The channels narrow with the core (138 um between banks at this outline), and the stage keeps centres 15 um outside a band of the macro halo and ``SPARE_CLEARANCE`` round every SRAM, 65 um in all, which left no centre on the 20 um grid in the channel.
The sum banks' pins face north, so the side channels carry none of their pin wires, and a clearance of 30 um (q2) gave 139 groups, every one usable alone, 22,950 um² (2.65%), no overflow, 0.898 ns of setup and 0.042 ns of hold, 843,810 um² of function.

Derivation run
--------------

dv1 routed the frozen RTL (``f9fe613``) with the spare plan at release 1.x's outline (commit ``9067347``, ``make LAYOUT_DIR=build/exp/dv1 gds``): 133 groups, no overflow, 0.832 ns of setup and 0.050 ns of hold, routed DEF sha256 ``3e8c6b13d518bbbf...``.
``make outline OUTLINE_LAYOUT=build/exp/dv1/tucana_desp.def``:

.. code-block:: text

   routed standard cells 862591 um2, macros 511037 um2, 1373628 um2 in all
   core less keep-out and halo at 52 %: 2641593 um2
   exact core 1934.87 x 1481.19 um, die aspect 1.3
   rounded down: 4030 sites by 391 rows, core 1934.40 x 1477.98 um, utilisation 52.13 %
   die 1954.56 x 1500.66 um, 2933130 um2, aspect 1.302

The flow takes that outline, the routed area of 862,591 um² and the die goal of 2,933,130 um² from commit ``f7be247``, with o8's corner blockage and density and q2's spare clearance.

Release layout
--------------

n1 was ``make gds`` at ``f7be247`` into ``build/layout``: 142 spare groups, no overflow, 0.895 ns of setup and 0.052 ns of hold (router), sign-off's setup +0.893 ns and hold +0.057 ns (run q20: slack, clocks, electrical and size), 841,343 um² of function.
Its views (run v20, record :doc:`t20i_integration_trial`) showed the pins on the right edges but in another order: the pin placer had chosen anew at the new outline, and only 29 of 246 pins kept their rank along their edge.

From ``f34a664`` each edge takes release 1.3's order and spacing, written from release 1.3's routed DEF into ``flow/pin_order.txt`` by ``scripts/pin_order.py``, as one block centred where the placer put that edge's pins, and the floorplan check fails on a copy of the list with two west pins swapped.
The first layout with the ordered pins (p1) stopped in the spare stage: two registers lay in the 40 um channel between the history and long-code memories, 184 um from the nearest allowed group centre.
Channels under 100 um between macros side by side now take no cells where the macros face each other, which blocks that channel alone.
The next try stopped in the clock-tree stage, where a leaf of spares found no net one level above the register leaves with room under the fanout limit; such a leaf now hangs below the nearest register leaf with room (8 of 23 spare leaves in n2).

n2 is ``make gds`` at ``f34a664`` (the same routed DEF as p1's last try, sha256 ``372703bee8648383...``):

.. list-table::
   :header-rows: 1

   * - Figure
     - n2
   * - Standard cells, spares included
     - 47,062 cells, 861,878 um²
   * - Spares
     - 134 groups, 22,125 um² (2.57%), 134 usable alone
   * - Function
     - 839,753 um² (sp1: 910,772 um², -7.8%)
   * - Utilisation of the core less keep-out and halo
     - 52.1% routed, 52.1% from dv1's routed area
   * - Global route
     - no overflow, setup 0.861 ns
   * - Setup, slow / hold, fast (router)
     - 0.903 / 0.042 ns
   * - Spare check
     - passed, worst register 134.8 um from a whole group
   * - Pins
     - 246, every edge in release 1.3's order

Area by cause
-------------

``make area-report`` on n2, to set against release 1.3's RTL laid out from scratch in record :doc:`b0_area_baseline`:

.. code-block:: text

   unit           cells  synthesized  scan swap    sizing     routed
   u_sample         938        19053       3847        15      22914
   u_acq           8841       170929      31556        83     202569
   u_trk           7459       141703      25271       100     167074
   u_le.u_rf       7362       123109      18608       893     142610
   u_le            7280       103023      11917       107     115047
   u_ctrl          3111        73073      15734       138      88946
   top              109         1045         58         2       1105
   netlist        35100       631936     106992      1337     740264
   synthesized cells taken out by the layout: 3344, 27107 um2

   added by                       reason               stage             cells       um2
   clock tree                     clock                11_clock_tree      1556     28236
   spare cells                    spares               10_1_spares        1474     22125
   design repair in placement     fanout               9_global_place     3155     21815
   reset and scan-enable trees    fanout               10_repair_place    2109     17957
   timing repair                  setup                11_clock_tree       896      7187
   design repair in placement     slew or capacitance  9_global_place      986      6944
   hold repair                    hold                 11_clock_tree       458      5812
   design repair                  fanout               12_global_route     662      4808
   port buffers                   ports                10_repair_place     225      3266
   design repair                  fanout               10_repair_place     224      1657
   tie cells                      constants            10_repair_place     136       987
   hold repair                    hold                 12_global_route      62       670
   design repair                  slew                 10_repair_place       7        58
   scan outputs                   ports                8_scan_stitch         8        58
   design repair                  capacitance          10_repair_place       4        36

   standard cells: 861878 um2, spares 22125 um2 (2.57 %)
   AREA REPORT: function area 839753 um2

Against b0 the register file's own cells are 38,823 um² smaller, the reset and scan-enable trees 16,629 um², the tie cells 4,964 um² and the setup repair after the tree 6,934 um², and the clock tree is 3,743 um² smaller with 672 fewer register sinks and 57 more spare ones.

The whole sign-off of this layout is recorded in record :doc:`release_2_0`.
