vf1: the portrait derivative's floorplan
=======================================

The derivative ``tucana_desp_v`` puts the same netlist in a portrait outline with the keep-out in the northwest corner (specification, section Floorplan, Portrait derivative).
We planned the macros from the data flow and judged each arrangement at global route at 135 MHz, against the go/no-go margins of that section, before routing any of them in detail.
Trials vt1 to vt26 used the first outline, 1,500.96 x 1,950.48 um, and pins placed by the pin placer on their edges.
Each ran ``make VARIANT=v global-route`` into a folder of its own, with the changed settings on the command line, from the commits between ``16255fe`` and ``103c7e3``.

Trials
------

Function area is the standard-cell area less the spare groups, after the spares stage and at global route.
Overflow is over the adjusted capacity after the further rounds, and setup and hold are the flow's own at the end of global route.
"Kit" trials time the cells with the kit's Liberty, as the standard macro's flow does, and the others with sign-off's (the platform's).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Code memory (um)
     - Overflow
     - Setup / hold (ns)
     - Function area (um²)
     - Leaves
   * - vt1
     - first plan, kit
     - 10.08, 710.64, R0
     - 31
     - +0.002 / +0.065
     - 806,679 / 854,096
     - 1,270
   * - vt2
     - code memory facing north, kit
     - 10.08, 710.64, MX
     - 396
     - -1.299 / -0.302
     - 807,664 / 856,582
     - 1,321
   * - vt3
     - code memory lower, kit
     - 10.08, 570.78
     - 20
     - +0.315 / +0.082
     - 807,058 / 847,927
     - 1,229
   * - vt4
     - 60 um off the west edge, kit
     - 70.08, 710.64
     - 6
     - -2.828 / -0.055
     - 806,080 / 851,500
     - 1,266
   * - vt5
     - centred, kit
     - 358.08, 710.64
     - 67
     - +0.195 / +0.052
     - 809,182 / 854,706
     - 1,392
   * - vt6
     - lower and off the edge, kit
     - 70.08, 570.78
     - 3
     - +0.438 / +0.086
     - 805,775 / 844,444
     - 1,251
   * - vt7
     - lower still, kit
     - 10.08, 487.62
     - 22
     - -2.264 / +0.061
     - 807,296 / 852,828
     - 1,265
   * - vt8
     - vt6 with a 22-site halo, kit
     - 70.08, 570.78
     - 6
     - +0.553 / +0.074
     - 806,537 / 854,599
     - 1,261
   * - vt10
     - vt8, partial blockage over 160 um, kit
     - 70.08, 570.78
     - 5
     - +0.496 / +0.058
     - 807,116 / 851,387
     - 1,243
   * - vt13
     - vt10, Metal4 and Metal5 at 95%, kit
     - 70.08, 570.78
     - 2
     - +0.500 / +0.058
     - 807,116 / 851,411
     - 1,243
   * - vt14
     - vt13 with sign-off's Liberty
     - 70.08, 570.78
     - 5
     - +0.500 / +0.076
     - 805,470 / 839,969
     - 1,254
   * - vt16
     - vt14, Metal2 at 45%
     - 70.08, 570.78
     - 5
     - +0.505 / +0.057
     - 805,470 / 839,937
     - 1,254
   * - vt20
     - east edge past the TopMetal1 strap
     - 86.72, 570.78
     - 2 after three rounds, 5 after six
     - +0.568 / +0.079
     - 805,240 / 842,455
     - 1,227
   * - vt21
     - vt20 with the kit's Liberty
     - 86.72, 570.78
     - 2
     - +0.505 / +0.059
     - 806,592 / 852,605
     - 1,265
   * - vt22
     - code memory flush with the east edge
     - 706.40, 570.78
     - 80
     - +0.507 / +0.070
     - 806,655 / 850,449
     - 1,381
   * - vt23
     - code memory higher
     - 86.72, 631.26
     - 69
     - -0.383 / +0.071
     - 806,432 / 845,741
     - 1,284
   * - vt26
     - vt20, placement density 0.52
     - 86.72, 570.78
     - 0
     - +0.430 / +0.081
     - 806,328 / 845,193
     - 1,364

Trials vt9, vt11, vt12, vt15, vt17 to vt19, vt24 and vt25 tried one more step each of the same settings (the code memory 120 um off the edge, the blockage at 20%, sign-off's Liberty on vt8, the east edge on a gcell line with and without Metal2 at 45%, routability-driven placement, the blockage at 25%, the memory 20 um lower) and ended 3 to 21 tracks over.

Findings
--------

* The code memory is a wall 784 um long between the lanes and tracking. Flush with the west edge, wires passed it through the 10 um die margin; facing north, the lanes' wires turned round it and global routing stayed 396 tracks over (vt2). At 560 um and clear of the west edge the wires pass on both sides.
* The keep-out halo of 21 sites ended 0.48 um short of a gcell line, and that nearly closed gcell column kept no horizontal track for one of tracking's nets (vt6). A 22-site halo ends on the line and cleared it (vt8).
* The last tracks over stood at the code memory's northeast corner in every trial from vt8 on. A TopMetal1 strap's via stacks to the rails stood 12 um east of it and took a third of the vertical tracks there (vt16). With the memory's east edge past the strap, the overflow fell to 2 (vt20), and a placement density of 0.52 cleared it (vt26).
* On the same floorplan, sign-off's Liberty took 10,150 um² less function area to global route than the kit's (vt20 and vt21). Routed to the ECO stage, vt26 had +0.512 ns of setup in the flow and +0.492 ns in sign-off's own timing at 135 MHz (run t135_vt26, ``--only timing``), so the flow did not run ahead of sign-off on its worst path.
* The leaf count varied from 1,212 to 1,392 between trials of the same plan, from the tree builder alone.

Derivation and layouts
----------------------

``make VARIANT=v outline`` on vt26's routed DEF (867,318 um² of standard cells) gave a die of 1,505.28 x 1,954.26 um, 3,094 sites by 511 rows at 52.11%.
At that outline:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflow
     - Setup / hold (ns)
     - Function area (um²)
     - Leaves
   * - vd1
     - derived outline, pins on their edges
     - 0
     - +0.430 / +0.100
     - 806,748 / 844,471
     - 1,270
   * - vd2
     - vd1's pin positions fixed, Metal2 at 50%
     - 0
     - +0.516 / +0.100
     - 807,125 / 844,560
     - 1,248
   * - vd3
     - vd2 with the leaves' plan of record ck1_clock_leaves
     - 0
     - +0.487 / +0.062
     - 807,125 / 845,411
     - 1,219

With Metal2 at 45%, vd2 kept 2 tracks over at the code memory's northeast corner, and at 50% none (a copy of vd2's tree stage, vd2b).
vd3's tree took 7.09 mW at 135 MHz in the clock report against vd2's 6.81 mW, so the derivative keeps the tree builder's own leaves, and vd2 is its layout (routed DEF sha256 ``cfc77055...``).
vd2 met every go/no-go margin: 807,125 um² after placement repair, 844,560 um² at global route, 1,248 leaves, +0.516 ns and no overflow.
