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

n1 is ``make gds`` at ``f7be247`` into ``build/layout``:

.. list-table::
   :header-rows: 1

   * - Figure
     - n1
   * - Standard cells, spares included
     - 864,788 um²
   * - Spares
     - 142 groups, 23,446 um² (2.71%), 142 usable alone
   * - Function
     - 841,343 um² (sp1: 910,772 um², -7.6%)
   * - Utilisation of the core less keep-out and halo
     - 52.2% routed, 52.1% from dv1's routed area
   * - Global route
     - no overflow, setup 0.873 ns
   * - Setup, slow / hold, fast (router)
     - 0.895 / 0.052 ns
   * - Setup / hold (sign-off, run q20: slack, clocks, electrical and size)
     - +0.893 / +0.057 ns
   * - Spare check
     - passed, worst register 137.0 um from a whole group

Area by cause
-------------

``make area-report`` on n1, to set against release 1.3's RTL laid out from scratch in record :doc:`b0_area_baseline`:

.. code-block:: text

   unit           cells  synthesized  scan swap    sizing     routed
   u_sample         938        19044       3847        22      22912
   u_acq           8797       170530      31556       142     202228
   u_trk           7429       141311      25271       198     166780
   u_le.u_rf       7345       122851      18608       934     142394
   u_le            7213       102374      11917       201     114492
   u_ctrl          3102        73006      15734       105      88846
   top              111         1056         58         0       1114
   netlist        34935       630172     106992      1602     738766
   synthesized cells taken out by the layout: 3509, 28871 um2

   added by                       reason               stage             cells       um2
   clock tree                     clock                11_clock_tree      1625     29743
   spare cells                    spares               10_1_spares        1562     23446
   design repair in placement     fanout               9_global_place     2874     20278
   reset and scan-enable trees    fanout               10_repair_place    2088     16625
   timing repair                  setup                11_clock_tree      1219      9899
   design repair in placement     slew or capacitance  9_global_place     1104      7775
   hold repair                    hold                 11_clock_tree       519      6485
   design repair                  fanout               12_global_route     627      4556
   port buffers                   ports                10_repair_place     228      3309
   design repair                  fanout               10_repair_place     224      1716
   hold repair                    hold                 12_global_route     122      1029
   tie cells                      constants            10_repair_place     136       987
   design repair                  capacitance          10_repair_place      11        83
   scan outputs                   ports                8_scan_stitch         8        58
   design repair                  slew                 10_repair_place       3        33

   standard cells: 864788 um2, spares 23446 um2 (2.71 %)
   AREA REPORT: function area 841343 um2

Against b0 the register file's own cells are 39,039 um² smaller, the reset and scan-enable trees 17,961 um², the tie cells 4,964 um² and the setup repair after the tree 4,222 um², and the clock tree is 2,236 um² smaller with 672 fewer register sinks and 65 more spare ones.

The whole sign-off of this layout is recorded in record :doc:`release_2_0`.
