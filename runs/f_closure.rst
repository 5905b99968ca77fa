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

f3: read registers at their pins
--------------------------------

The read-register check (``make sram-outputs``, bound 300 um) failed on f2 as on r3: the history memory's registers sat up to 870 um and the code memory's up to 652 um from their pins (record :doc:`e_read_registers`).
Run f3 moves them in repair after placement: every read register of the history and code memories, with the gates and buffers before it, goes in front of its pin, and so does any other memory's register beyond ``SRAM_OUTPUT_REACH`` (200 um).
Variants judged at global route and through GDS, each in a build folder of its own on the flow of f2:

.. list-table::
   :header-rows: 1

   * - Try
     - Registers moved
     - Overflow (tracks)
     - Read-register check
   * - h
     - history
     - 0
     - fails: code memory up to 648 um, snapshot 3 registers up to 357 um
   * - hc
     - history and code
     - 0
     - fails: snapshot 3 registers up to 357 um
   * - hcs
     - history, code and snapshot
     - 4, at the code memory's west end
     - -
   * - all
     - every memory
     - 4, at the code memory's west end
     - -
   * - r1, r2
     - every memory, only beyond 200 um; r1 with the corner blockage at 120 um
     - 5 and 6, at the code memory's west end and in tracking
     - fails: code memory reached through buffers up to 625 um
   * - hf (f3)
     - history and code, and the others beyond 200 um
     - 0
     - passes: every memory within 189 um, the way through the cells within 192 um

The overflow in hcs, all, r1 and r2 sat on the gcell column along the code memory's west edge, which the macro partly covers, and moved between its corners from try to try; it is the place to watch in later changes.
f3 rebuilt in ``build/layout`` gave the same DEF as hf.

.. list-table::
   :header-rows: 1

   * - Figure
     - f2
     - f3
   * - Global-route overflow (tracks)
     - 0
     - 0
   * - Setup at global route (ns)
     - +0.765
     - +0.848
   * - Routed setup, slow, router's extraction (ns)
     - +0.686
     - +0.835
   * - Routed hold, fast, router's extraction (ns)
     - +0.022, +0.083 after the ECO
     - +0.062, nothing for the ECO
   * - History read registers, median / max (um)
     - 487 / 870 (r3)
     - 22 / 46
   * - Code memory read registers, median / max (um)
     - 247 / 652 (r3)
     - 23 / 69
   * - Standard cells routed
     - 48,089
     - 48,033

The placed picture by unit (``doc/placed_units.png``) shows tracking in two places, one block above the sum banks in the southwest and one between the long-code and code memories, and the control logic between them.
The plan put tracking below the code memory beside the command and ranging pins.
The placer put about 3,000 of tracking's 7,400 cells, from both chains (1,320 of chain 0 and 1,707 of chain 1 below y = 400 um), in a band above the sum banks, near the sample path that feeds the correlators.
Timing meets with it, so it was left as placed; we did not trace which nets pull them there.
