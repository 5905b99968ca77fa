a1: function area of release 2.0
================================

Release 2.0 must cut the function area (standard cells less spares) by at least 6% against sp1's 910,772 um², to 856,000 um² or less.
Each change below comes from a finding of the baseline, record :doc:`b0_area_baseline`, and was judged by its area after placement repair (stage ``10_repair_place``, no spares or clock tree yet), its function area after global routing, and the router's worst setup slack and overflow at global routing.
All runs are from scratch at the present outline, 1.5 minutes each.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against b0
     - Placed (um²)
     - Function after global route (um²)
     - Setup at global route (ns)
     - Overflow (tracks)
   * - b0
     - none (release 1.3's RTL, flow of ``9fd6e73``)
     - 867,974
     - 911,769
     - 0.877
     - 0
   * - x3a
     - ``sg13g2_buf_1`` leaves on the reset and scan-enable trees
     - 851,244
     - 889,446
     - 0.880
     - 0
   * - x3b
     - the repairs trade slack beyond the target for area
     - 866,156
     - 904,596
     - 0.492
     - 2
   * - s2
     - register file with two copies of its selects
     - 836,819
     - 874,929
     - 0.859
     - 1
   * - s1
     - register file with one copy of its selects
     - 822,863
     - 860,898
     - 1.066
     - 9
   * - s2c
     - s2 with the tree leaves and shared SRAM ties
     - 815,972
     - 857,948
     - 1.156
     - 0
   * - a1
     - s1 with the tree leaves and shared SRAM ties (commit ``754de06``)
     - 802,538
     - 839,432
     - 0.790
     - 0

Runs s1, s2 and s2c used the RTL of ``f349797`` with the slice count changed in a scratch clone; a1 is the same RTL and flow, committed.

Changes taken
-------------

* Register file selects (``f9fe613``). The four per-slice copies of the registered read selects and write enables become one, 672 flip-flops fewer. The layout buffers each select's 32 loads, as it already buffered almost every copy, and the register file's loop keeps 0.88 ns of setup slack in a1's routed layout (router's extraction; worst ``core_clk`` endpoint ``u_acq.drift_whole[9]`` at 0.79 ns). Function, ports and the locked bench are unchanged, and the survivor-12 proof follows the slice count. Two copies saved 36,840 um² (s2), and with the other changes still missed the target by 1,948 um² (s2c).
* Reset and scan-enable trees (``754de06``). Their leaves are ``sg13g2_buf_1``, which drive eight pins a few microns away well within the slew limit. In x3a the trees fell from 34,586 to 17,885 um², recovery slack on the core reset from 5.50 to 4.33 ns and the shift mode's setup slack from 27.2 to 26.1 ns, with hold and the functional slack as before.
* SRAM tie cells (``754de06``). Ties whose only load is one SRAM pin are merged along the macro's edge, eight pins to a cell within 40 um, and kept from later repairs: 820 cells and 5,951 um² became 136 cells and 987 um².

In a1 the tree leaves and ties also cleared s1's overflow, and setup repair after the clock tree added 1,727 um² of cells instead of 14,121 um², since the register file's loop is no longer near the repair's margin.

Changes judged and not taken
----------------------------

* Inverted outputs. No functional flip-flop has one (record b0), so there is nothing to gain.
* Slack for area (x3b). The placer and the repairs may give slack beyond the target for area; this saved 7,173 um² but lost 0.39 ns of setup and overflowed global routing by two tracks.
* Register merging in synthesis. Without keeping every register, synthesis drops or joins registers that are constant or equal from reset on: 9,151 um² less after synthesis and 67 flip-flops fewer. Sign-off's RTL check pairs registers by name, so this would need those modules listed as retimed; the target is met without it.
* Hold margin. Hold repair added 736 cells (7,784 um²) in b0 and 471 (5,614 um²) in a1; the 0.1 ns margin stays, since the fast corner's hold slack was 0.038 ns at b0's ECO stage.

Result
------

a1's function area is 839,432 um², 7.8% below sp1's 910,772 um² and 16,568 um² under the target, before the spare plan and outline of release 2.0.
``make area-report AREA_LAYOUT_DIR=build/exp/a1``:

.. code-block:: text

   added by                       reason               stage             cells       um2
   clock tree                     clock                11_clock_tree      1625     29870
   design repair in placement     fanout               9_global_place     3446     23671
   reset and scan-enable trees    fanout               10_repair_place    2066     16602
   spare cells                    spares               10_1_spares         864     15415
   design repair in placement     slew or capacitance  9_global_place     1364      9749
   hold repair                    hold                 11_clock_tree       386      4932
   design repair                  fanout               12_global_route     519      3810
   port buffers                   ports                10_repair_place     226      3280
   design repair                  fanout               10_repair_place     302      2226
   timing repair                  setup                11_clock_tree       176      1727
   tie cells                      constants            10_repair_place     136       987
   hold repair                    hold                 12_global_route      85       682
   design repair                  slew                 10_repair_place      10       163
   scan outputs                   ports                8_scan_stitch         8        58

   standard cells: 854847 um2, spares 15415 um2 (1.80 %)
   AREA REPORT: function area 839432 um2
