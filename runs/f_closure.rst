f1, f2 and c1 to c10: layout at the frozen outline
==================================================

Run f1 took the frozen RTL (``b14f887``) through the flow of run r3 at the outline derived at RTL freeze: a die of 1,988.16 x 1,527.12 um against r3's 2,014.1 x 1,557.4 um.
Its global route ended 22 tracks over the adjusted capacity and the routing gate stopped it:

.. code-block:: text

   global route after repair: overflow of 14 tracks
   global route, further round 1: overflow of 22 tracks
   global route: overflow of 22 tracks over the adjusted capacity, 0 full gcell edges, worst setup 0.365 ns, worst hold 0.076 ns
   [INFO GRT-9011] Tightest area (244.8, 576.0) (273.6, 604.8) um: 102% of what detailed routing can fill

The congestion report put the overflowing edges in two places.
About half lay on the code memory's west edge and under its southwest corner, x 1,137 to 1,195 um and y 957 to 1,051 um, on nets of ``u_ctrl.u_code``, its arbiters and tracking.
The code memory runs 784 um along the east edge with its pins on its south edge, and most of the logic that those pins serve lies west of it, so their wires all turn round that corner.
The other half lay in the register file inside the loop-engine region (x 300 to 550 um, y 650 to 880 um), on ``u_le.u_rf`` nets, at edges whose capacity is 11 to 12 tracks where the supply via stacks under the TopMetal1 straps cross the columns.

Each try below changed only the named settings from f1, in a build folder of its own, and was judged at global route; none went on to detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from f1
     - Overflow after repair, kept (tracks)
     - Setup at global route (ns)
   * - f1
     - -
     - 14, 22
     - +0.365
   * - d50
     - placement density 0.50
     - 34, 38
     - +0.704
   * - d50r
     - d50 and routability-driven placement
     - 30, 37
     - +0.576
   * - c1
     - partial blockage at 40% over 80 um round the code memory's southwest corner
     - 9, 9
     - +0.769
   * - c2
     - c1 and loop-engine region at 0.38
     - 20, 24
     - +0.638
   * - c3
     - c1 and loop-engine region at 0.46
     - 8, 15
     - +0.647
   * - c4
     - c1 and Metal2 keeping 40% of its tracks
     - 2, 6
     - +0.823
   * - c5
     - c4 and Metal3 keeping 55%
     - 3, 3
     - +0.828
   * - c6
     - c1 and Metal2 keeping 45%
     - 2, 7
     - +0.821
   * - c7
     - c4 and the loop-engine region exclusive
     - 6, 7
     - +0.679
   * - c8
     - c1 and the loop-engine region exclusive
     - 13, 13
     - +0.732
   * - c9
     - c1 and one free site on either side of each register-file cell
     - 2, 5
     - +0.714
   * - c10 (f2)
     - c4 and c9
     - 0, 0
     - +0.765

What they showed:

* Spreading the whole placement (d50) lengthened the wires and moved more of them through the code memory's corner. The partial blockage over the corner (c1) cleared it but for one edge.
* The loop-engine region held 0.43 of its area in cells both in r3 and in c4, cells of other units 2,000 of them, so other logic was not crowding it; an exclusive region (c7, c8) did not help. Spreading the region (c2) lengthened the register file's mux wires and raised the overflow there; packing it tighter (c3) did as well.
* What was left sat at one or two tracks on register-file edges. Padding the register-file cells (c9) and letting Metal2 keep 40% of its tracks (c4) each took it to a few tracks, and together to none. The Metal2 cut serves pin access and the speed of detailed routing, which took 12 s in r3 and ended clean.

Run f2 is c10 carried through detailed routing, the new ECO stage and GDS (flow of ``c69ba71``).
Detailed routing ended with no violations.
The ECO stage found fast-corner hold at +0.022 ns, under its 0.03 ns margin, and added 137 hold buffers; the whole stage took 10 s:

.. code-block:: text

   before  func_fast  worst setup   1.666 ns, worst hold   0.022 ns
   margins: setup 0.030 ns, hold 0.030 ns
   eco: 137 cells added, 11 resized or moved, 0 removed, 277 nets routed again
   after   func_fast  worst setup   1.666 ns, worst hold   0.083 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - f2
   * - Die (um)
     - 2,014.1 x 1,557.4
     - 1,988.16 x 1,527.12
   * - Utilisation of the core less keep-out and halo
     - 50.4%
     - 52.2%
   * - Global-route overflow (tracks)
     - 0
     - 0
   * - Setup at global route (ns)
     - -
     - +0.765
   * - Routed setup, slow, router's extraction (ns)
     - +0.797
     - +0.686
   * - Routed hold, fast, router's extraction (ns)
     - +0.058
     - +0.083 after the ECO
   * - Standard cells routed
     - 47,758
     - 48,089
