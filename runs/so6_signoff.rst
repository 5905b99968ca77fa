so6: whole sign-off by make signoff at the frozen outline
=========================================================

Run so6 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff/so6`` in a fresh clone of ``1bdd5fd`` with an empty build folder and an empty ``HOME``.
It rebuilt the design from synthesis to GDS with the ECO stage, wrote the hand-off views, ran the whole sign-off in both modes at the slow, typical and fast corners, and then the project's own checks.
It took 24 minutes: 2 for the build, 21 for the sign-off, the rest for views and checks.
The layout it built is run f3 (record :doc:`f_closure`): the ECO stage found nothing to fix, and its sign-off figures equal those of f3's ``--only`` run.

The sign-off ended ``SIGNOFF PASS``, the first of this design:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  crossings    4 of 4 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 130 s
   PASS  corners      12 of 12 items passed, 133 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  exceptions   3 of 3 items passed, 578 s
   PASS  clocks       16 of 16 items passed, 589 s
   PASS  constrained  19 of 19 items passed, 605 s
   PASS  sdc          21 of 21 items passed, 610 s
   PASS  bench        16 of 16 items passed, 669 s
   PASS  coverage     3 of 3 items passed, 765 s
   PASS  routing      6 of 6 items passed, 769 s
   PASS  power        4 of 4 items passed, 797 s
   PASS  rtl          7 of 7 items passed, 854 s
   PASS  gatesim      24 of 24 items passed, 883 s
   PASS  ir           2 of 2 items passed, 993 s
   PASS  macros       23 of 23 items passed, 1017 s
   PASS  drc          3 of 3 items passed, 1093 s
   PASS  lvs          14 of 14 items passed, 1099 s
   PASS  mutants      2 of 2 items passed, 1276 s
           note: nothing fails under the pending row tucana_desp:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_handover_cycles=13 bench_update_interval_cycles=1 bench_pass_cycles=2046 synth_cells=39140
            die_area_um2=3.0362e+06 core_area_um2=2.9607e+06 cell_area_um2=9.1533e+05 wire_length_um=3.5126e+06
            power_mw=26.559 period_ns=8.333 setup_slack_ns=0.85305 hold_slack_ns=0.063846 timed_endpoints=49380
            exceptions=6 excepted_endpoints=8 max_delays_ns=2
   SIGNOFF PASS tucana_desp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks that follow it all passed:

.. code-block:: text

   PASS scan_shift (2 s)
   PASS reset_x (0 s)
   PASS floorplan (11 s)
   PASS sram_outputs (4 s)
   PASS mac_writes (0 s)
   PASS views_check (3 s)
   PASS worst_paths (5 s)
   MAKE SIGNOFF: 10 passed, 0 failed

The mutant score was 26 of 30, against the bar of 26, with 20 of 20 in control logic.
The register file's MAC write data into entry 30 was proved equivalent again: its proof ended in 14.2 s of its 25 s CPU limit (``mutants/proofs``).
It had ended in so4 and in an earlier trial of ``make signoff`` on the same commit's layout, and was cut off in so3 and so5.
The score therefore still turns on that proof, and the four other survivors stay as signoff/pending described them.
Since nothing failed under the pending row for the mutant score, the row was removed after this run.

The trial of ``make signoff`` before so6 ran at ``8ef22b0`` in a clone outside the project's parent folder, where the lock check has nothing to compare; its sign-off passed every check but ``record``, which held the new layout's die, core and wire length against so5's recorded figures. so6 was run with ``--record`` for that reason.
