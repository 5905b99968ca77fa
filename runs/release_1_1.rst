so9 to so11, rel3, rel4, drc_extra and drc_extra2: release 1.1
===============================================================

Release 1.1 is release 1.0 with the clock gates of record :doc:`w1_clock_gates` (RTL at ``9fc4844``) and the layout settings of run d10 (flow at ``8f7a69b``, record :doc:`w2_clock_latency`).
Its layout is d10, whose routed DEF so11 rebuilt byte for byte; rel4 judged so11's build.
Its first layout, c2e (flow at ``f2eb7b6``), clocked the registers up to 0.29 ns later than release 1.0; runs so9, so10, rel3 and drc_extra judged c2e, and every build of them rebuilt c2e byte for byte.

Runs
----

so9 is the whole sign-off of the layout in ``build/layout`` at ``f2eb7b6``, before the mutant row stood in ``signoff/pending``.
so10 and rel3 ran one after the other in a fresh clone of ``3f4915a`` with an empty build folder and an empty ``HOME``:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff/so10
   signoff run signoff/tucana_desp.toml --release -j 8 --out build/signoff/rel3

drc_extra is ``make drc-extra`` on c2e's GDS, sign-off's DRC with the kit's extra rules turned on.
so11 and rel4 ran the same two commands, with ``so11`` and ``rel4`` as the output folders, one after the other in a fresh clone of ``8f7a69b`` with an empty build folder and the usual ``HOME``, and drc_extra2 is ``make drc-extra`` on d10's GDS as built in the working tree, which differs from so11's GDS only in the time stamps of its library and cell headers.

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
   * - so11
     - ``8f7a69b``
     - ``make signoff``
     - 23.5 min
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30); then ``MAKE SIGNOFF: 11 passed, 1 failed``, the one being the sign-off step
   * - rel4
     - ``8f7a69b``
     - ``--release``
     - 18.5 min
     - SIGNOFF FAIL, 29 passed; failed: mutants (25 of 30, the same five survivors), since a release allows nothing open
   * - drc_extra2
     - ``8f7a69b``
     - DRC with the kit's extra rules
     - 36 min
     - PASS: 862 KLayout rules with no marker

so10 built the design to GDS in 106 s and every own check passed: scan shift through all eight chains (8,039 scan flip-flops, 1,455 shift cycles), no unknown output after reset, floorplan and utilisation (52.0%), SRAM read registers (137 um at most), MAC write targets, views (slow and fast models within 12 ps of flat timing), worst paths, supply current density (0.158 of the limit at worst) and the power report.
Its figures equal so9's, and it recorded them in ``runs/signoff.csv``, against which rel3's record check passed 18 of 18.
so11 built the design to GDS in 104 s and every own check passed: scan shift through all eight chains (8,039 scan flip-flops, 1,455 shift cycles), no unknown output after reset, floorplan and utilisation (52.1%), SRAM read registers (136 um at most), MAC write targets, views (slow and fast models within 5 ps of flat timing), worst paths, supply current density (0.159 of the limit at worst) and the power report.
It recorded its figures in ``runs/signoff.csv``, against which rel4's record check passed 18 of 18.
so10 and rel3 ran with an earlier wording of the pending row, which took survivor 12 for one that a bench change could catch; the row's item was the same, and the reasoning in section The mutant score replaced that wording at ``9f293f8``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (so8)
     - c2e (so10)
     - Release 1.1, d10 (so11)
   * - Power at the workload, typical corner
     - 26.56 mW
     - 16.14 mW
     - 15.57 mW
   * - of it the clock tree and gates
     - 8.55 mW
     - 6.03 mW
     - 5.46 mW
   * - Setup slack, ``core_clk``, slow corner
     - +0.853 ns
     - +0.876 ns
     - +0.879 ns
   * - Hold slack, fast corner
     - +0.064 ns
     - +0.094 ns
     - +0.076 ns
   * - IR drop
     - 0.042%
     - 0.040%
     - 0.037%
   * - Latest register clock, slow corner (timing model)
     - 1.780 ns
     - 2.056 ns
     - 1.741 ns
   * - Synthesized cells
     - 39,140
     - 38,243
     - 38,243
   * - Routed standard cells
     - 48,033
     - 47,379
     - 47,791
   * - Cell area
     - 915,332 um²
     - 907,574 um²
     - 912,095 um²
   * - Signal wire
     - 3.513 m
     - 3.600 m
     - 3.596 m
   * - Coverage, lines and branches
     - 98.9%, 98.0%
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The mutant score
----------------

Survivors 15, 20, 22 and 24 are release 1.0's four that change nothing at the ports (record :doc:`t1_bench`).
Survivor 12 is new: the register file's write selects without their reset.
In release 1.0 the selects reloaded in every cycle, so a lost reset vanished at the next edge and the sign-off proved the mutant equivalent.
Now they load only through their clock gate, and the sign-off's analysis of the mutant did not end within its CPU limit of 25 s in so9, m12 (``--only mutants -j 4``), so10, rel3, m13 (``--only mutants -j 8``), so11 or rel4.
We captured the two proof files of m12 and ran the same engine by hand without a limit: the equivalence proof had not ended after 20 minutes and the analysis of the whole design after 30.
By our reasoning the mutant changes no output, since until the select gate first opens after a reset every write port carries zero (``signoff/pending`` gives the argument), but no own check stands in for that proof.
The mutant survived in every run, so the score does not depend on the machine's load, and the row stays on the pending list with a 'tool:' reason.
Release 1.0's survivor 16, whose proof ended in some runs only, is no longer drawn: the draw follows the expressions' text, which the clock gates changed.

Release 1.0
-----------

A worktree of ``389f173`` built with ``make gds`` in an empty build folder gave run f3's routed DEF byte for byte, and its synthesis gave 39,140 cells, as in so8.

Not run
-------

* The integration trial is not part of ``make signoff``; it ran by hand on c2e's views and on d10's (a build of ``8f7a69b`` in the working tree, whose DEF equals so11's) and passed both times (integration notes).
* The kit's extra DRC rules are not in ``make signoff``; they ran by hand on c2e's and on d10's GDS.
