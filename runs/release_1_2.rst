sp1_whole, so12, so13, rel5 and drc_extra3: release 1.2
=======================================================

Release 1.2 is release 1.1's RTL (``9fc4844``) with 76 groups of spare cells in its base layers (flow at ``988da6c``, record :doc:`sp1_spare_cells`) and the metal-only ECO stage of record :doc:`e1_metal_eco`.
Its layout is sp1, whose routed DEF every build of the runs below gave byte for byte.

Runs
----

sp1_whole is the whole sign-off of the layout in ``build/layout`` at ``988da6c``, before the figures of release 1.2 were recorded.
so12 and so13 are ``make signoff`` from fresh clones into empty build folders, and rel5 ran in so13's clone after it:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff/so13
   signoff run signoff/tucana_desp.toml --release -j 8 --out build/signoff/rel5

drc_extra3 is ``make drc-extra`` on sp1's GDS as built in the working tree.
That GDS was written again from an equal DEF while the run went on, and every build of sp1's GDS differs from another only in the time stamps of its library and cell headers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Time
     - Verdict
   * - sp1_whole
     - ``988da6c``
     - whole sign-off, ``-j 8``
     - 21 min
     - SIGNOFF FAIL, 28 passed; open: mutants (25 of 30); failed: record (power 16.618 mW against release 1.1's recorded 15.569)
   * - so12
     - ``43991c0``
     - ``make signoff``
     - 23.3 min
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30); then ``MAKE SIGNOFF: 13 passed, 2 failed``, the sign-off step and the scan shift check
   * - so13
     - ``e25cce3``
     - ``make signoff``
     - 23.6 min
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30); then ``MAKE SIGNOFF: 14 passed, 1 failed``, the one being the sign-off step
   * - rel5
     - ``e25cce3``
     - ``--release``
     - 18.3 min
     - SIGNOFF FAIL, 29 passed; failed: mutants (25 of 30, the same five survivors), since a release allows nothing open; record 18 of 18
   * - drc_extra3
     - ``988da6c``
     - DRC with the kit's extra rules
     - 38 min
     - PASS: 862 KLayout rules with no marker

so12's scan shift check counted the 76 spare scan flip-flops, which belong to no chain, among the flip-flops that the chains must hold:

.. code-block:: text

   chains hold 8039 flops, the netlist has 8115 scan flops
   SCAN SHIFT FAIL: lengths 1134 1133 1134 1133 1134 1133 1133 105, 8039 of 8115 scan flops in working chains, 1455 shift cycles

The check now counts the spares apart (``e25cce3``), and still fails on each of its four faults.
Every other step of so12 passed, among them the spare-cell check, the survivor-12 proof and its equivalence check.
so12 recorded its figures, and so13 recorded them again from its own clone.

so13 built the design to GDS in 112 s and every own check passed: scan shift through all eight chains (8,039 scan flip-flops, with the 76 spares counted apart, 1,455 shift cycles), no unknown output after reset, floorplan and utilisation (52.7%, and 52.1% without the spares), the spare cells (76 groups, the worst register 144.5 um from its group), SRAM read registers (136 um at most), MAC write targets, the survivor-12 proof (17 s) and its equivalence check (12 s), views (slow and fast models within 10 ps of flat timing), worst paths (``axi_clk`` setup +4.337 ns), supply current density (0.140 of the limit at worst) and the power report.
Its figures equal so12's and sp1_whole's, and it recorded them in ``runs/signoff.csv``, against which rel5's record check passed 18 of 18.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (so8)
     - Release 1.1, d10 (so11)
     - Release 1.2, sp1 (so13)
   * - Power at the workload, typical corner
     - 26.56 mW
     - 15.57 mW
     - 16.62 mW
   * - of it the clock tree and gates
     - 8.55 mW
     - 5.46 mW
     - 6.11 mW
   * - of it the spare cells
     - -
     - -
     - 0.39 mW
   * - Setup slack, slow corner
     - +0.853 ns
     - +0.879 ns
     - +0.993 ns
   * - Hold slack, fast corner
     - +0.064 ns
     - +0.076 ns
     - +0.053 ns
   * - IR drop
     - 0.042%
     - 0.037%
     - 0.038%
   * - Supply current density, worst share of the limit
     - 0.223
     - 0.159
     - 0.140
   * - Latest register clock, slow corner (timing model)
     - 1.780 ns
     - 1.741 ns
     - 1.773 ns
   * - Routed standard cells
     - 48,033
     - 47,791
     - 48,295
   * - Cell area
     - 915,332 um²
     - 912,095 um²
     - 927,044 um²
   * - Utilisation, core less keep-out, with macros
     - -
     - 52.1%
     - 52.7% (52.1% without the spares)
   * - Signal wire
     - 3.513 m
     - 3.596 m
     - 3.624 m
   * - DRC, LVS, antennas, routing violations
     - clean
     - clean
     - clean
   * - Coverage, lines and branches
     - 98.9%, 98.0%
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The setup slack's worst path in release 1.2 is the bus bridge's read data from its access address (``u_ctrl.u_bridge.access_address[1]`` to ``read_data[23]``), and the hold slack's the sample writer's data into the snapshot memory, as in release 1.1.
Hold lost 23 ps against release 1.1 and keeps 53 ps.

CI on a clean clone of ``4a7f07b``, run by ``.ci/run`` with an empty ``HOME``, passed 15 of 15 steps in 655 s, among them the spare cells placed and checked with their bad cases and the survivor-12 proof with its bad case.

Releases 1.0 and 1.1
--------------------

Runs rb10 and rb11 built the earlier releases again, each in a fresh clone with an empty build folder, by ``make gds``.
rb10 (``389f173``) took 1.9 minutes and gave the routed DEF of release 1.0's sign-off build byte for byte, and rb11 (``45c1dc6``) took 2.2 minutes and gave so11's routed DEF byte for byte.
rb11's views, made by ``make views views-check`` in the same clone, gave the clock figures of release 1.1 in the integration notes' table.

What was not run
----------------

* The whole sign-off at ``-j 4`` or on a quiet machine, which moved release 1.0's mutant score; release 1.2's survivor 12 stayed undecided in every run, whatever the load.
* An integration trial with a chip clock tree, shift mode at the chip, or the chip's IR drop. The trial itself is not part of ``make signoff``; it ran by hand on release 1.2's views, built in the working tree from sp1, and passed (integration notes).
* The kit's extra DRC rules are not in ``make signoff``; they ran by hand as drc_extra3.
