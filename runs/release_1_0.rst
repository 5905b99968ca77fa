so7, rel1, so8 and rel2: release runs
=====================================

Each pair ran in a fresh clone of its commit with an empty build folder and an empty ``HOME``, one after the other on an otherwise quiet machine:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff/soN
   signoff run signoff/tucana_desp.toml --release -j 8 --out build/signoff/relN

so7 and rel1 ran at ``ac50bc4``, the state of run so6 with the mutant row off the pending list and the README's figures.
so8 and rel2 ran at ``389f173``, which adds the bench's shorter runs of record :doc:`t1_bench`, and is release 1.0.
Both commits build the same layout as run f3 (record :doc:`f_closure`), and every figure that the sign-off records came out equal to so6's, so ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Time
     - Verdict
   * - so7
     - ``ac50bc4``
     - ``make signoff``
     - 24.5 min
     - SIGNOFF PASS, 29 passed; MAKE SIGNOFF: 10 passed, 0 failed
   * - rel1
     - ``ac50bc4``
     - ``--release``
     - 22.6 min
     - SIGNOFF PASS, 30 passed (record 18 of 18 against so7)
   * - so8
     - ``389f173``
     - ``make signoff``
     - 25.7 min
     - SIGNOFF PASS, 29 passed; MAKE SIGNOFF: 10 passed, 0 failed
   * - rel2
     - ``389f173``
     - ``--release``
     - 20.5 min
     - SIGNOFF PASS, 30 passed (record 18 of 18 against so8)

In every one of these runs the register file's MAC write data into entry 30 was proved equivalent within the proof's 25 s CPU limit (15.8 s in rel1, 17.0 s in so8 and 14.2 s in rel2), so the mutant score was 26 of 30, the bar, with 20 of 20 in control logic.
Coverage was 98.9% of lines and 98.0% of branches in each, and the bench check took 683 s of so8's run with the other checks beside it.

rel2's check list:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  crossings    4 of 4 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 162 s
   PASS  corners      12 of 12 items passed, 166 s
   PASS  slack        42 of 42 items passed, 166 s
   PASS  bench        16 of 16 items passed, 444 s
   PASS  exceptions   3 of 3 items passed, 638 s
   PASS  constrained  19 of 19 items passed, 638 s
   PASS  clocks       16 of 16 items passed, 639 s
   PASS  sdc          21 of 21 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 768 s
   PASS  routing      6 of 6 items passed, 772 s
   PASS  macros       23 of 23 items passed, 846 s
   PASS  rtl          7 of 7 items passed, 848 s
   PASS  power        4 of 4 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  lvs          14 of 14 items passed, 1056 s
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  mutants      2 of 2 items passed, 1223 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tucana_desp: 30 passed; not applicable: frozen, rebuilt, levels, faults
