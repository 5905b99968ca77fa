so9, so10, rel3 and drc_extra: release 1.1
==========================================

Release 1.1 is release 1.0 with the clock gates of record :doc:`w1_clock_gates` (RTL at ``9fc4844``) and the layout settings of run c2e (flow at ``f2eb7b6``).
Its layout is c2e, which every build below rebuilt byte for byte.

Runs
----

so9 is the whole sign-off of the layout in ``build/layout`` at ``f2eb7b6``, before the mutant row stood in ``signoff/pending``.
so10 and rel3 ran one after the other in a fresh clone of ``3f4915a`` with an empty build folder and an empty ``HOME``:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff/so10
   signoff run signoff/tucana_desp.toml --release -j 8 --out build/signoff/rel3

drc_extra is ``make drc-extra`` on c2e's GDS, sign-off's DRC with the kit's extra rules turned on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Time
     - Verdict
   * - so9
     - ``f2eb7b6``
     - whole sign-off, ``-j 8``
     - 20 min
     - SIGNOFF FAIL, 28 passed; failed: mutants (25 of 30) and record (power, synthesized cells and wire length moved from release 1.0's recorded figures)
   * - so10
     - ``3f4915a``
     - ``make signoff``
     - 26.1 min
     - SIGNOFF OPEN, 28 passed, open: mutants; then ``MAKE SIGNOFF: 11 passed, 1 failed``, the one being the sign-off step, which passes only on SIGNOFF PASS
   * - rel3
     - ``3f4915a``
     - ``--release``
     - 22.5 min
     - SIGNOFF FAIL, 29 passed; failed: mutants (25 of 30, the same five survivors), since a release allows nothing open
   * - drc_extra
     - ``f2eb7b6``
     - DRC with the kit's extra rules
     - 39 min
     - PASS: 862 KLayout rules with no marker, against 590 rules without the extra ones in so9

so10 built the design to GDS in 106 s and every own check passed: scan shift through all eight chains (8,039 scan flip-flops, 1,455 shift cycles), no unknown output after reset, floorplan and utilisation (52.0%), SRAM read registers (137 um at most), MAC write targets, views (slow and fast models within 12 ps of flat timing), worst paths, supply current density (0.158 of the limit at worst) and the power report.
Its figures equal so9's, and it recorded them in ``runs/signoff.csv``, against which rel3's record check passed 18 of 18.
so10 and rel3 ran with an earlier wording of the pending row, which took survivor 12 for one that a bench change could catch; the row's item was the same, and the reasoning in section The mutant score replaced that wording at ``9f293f8``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (so8)
     - Release 1.1 (so10)
   * - Power at the workload, typical corner
     - 26.56 mW
     - 16.14 mW
   * - Setup slack, ``core_clk``, slow corner
     - +0.853 ns
     - +0.876 ns
   * - Hold slack, fast corner
     - +0.064 ns
     - +0.094 ns
   * - IR drop
     - 0.042%
     - 0.040%
   * - Synthesized cells
     - 39,140
     - 38,243
   * - Routed standard cells
     - 48,033
     - 47,379
   * - Cell area
     - 915,332 um²
     - 907,574 um²
   * - Signal wire
     - 3.513 m
     - 3.600 m
   * - Coverage, lines and branches
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 25 of 30, 19 of 20

The mutant score
----------------

Survivors 15, 20, 22 and 24 are release 1.0's four that change nothing at the ports (record :doc:`t1_bench`).
Survivor 12 is new: the register file's write selects without their reset.
In release 1.0 the selects reloaded in every cycle, so a lost reset vanished at the next edge and the sign-off proved the mutant equivalent.
Now they load only through their clock gate, and the sign-off's analysis of the mutant did not end within its CPU limit of 25 s in so9, m12 (``--only mutants -j 4``) or so10.
We captured the two proof files of m12 and ran the same engine by hand without a limit: the equivalence proof had not ended after 20 minutes and the analysis of the whole design after 30.
By our reasoning the mutant changes no output, since until the select gate first opens after a reset every write port carries zero (``signoff/pending`` gives the argument), but no own check stands in for that proof.
The mutant survived in every run, so the score does not depend on the machine's load, and the row stays on the pending list with a 'tool:' reason.
Release 1.0's survivor 16, whose proof ended in some runs only, is no longer drawn: the draw follows the expressions' text, which the clock gates changed.

Release 1.0
-----------

A worktree of ``389f173`` built with ``make gds`` in an empty build folder gave run f3's routed DEF byte for byte, and its synthesis gave 39,140 cells, as in so8.

Not run
-------

* The integration trial is not part of ``make signoff``; it ran by hand on c2e's views and passed (integration notes).
* The kit's extra DRC rules ran once, on c2e's GDS, and are not in ``make signoff``.
