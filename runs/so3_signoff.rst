so3: whole sign-off run on r2
=============================

Run so3 was ``signoff run signoff/tucana_desp.toml -j 8 --record --out build/signoff/so3`` on the routed layout of run r2 (RTL ``b14f887``, flow and constraints as committed at ``1a39631`` plus the epoch run's stream fix to the bench), with the bench's twelve runs.
The kit's deck ran without its extra rules, as in so2.
It took 39 minutes and ended ``SIGNOFF OPEN``: every check passed but the mutant score, which ``signoff/pending`` lists.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  placement    3 of 3 items passed, 158 s
   PASS  crossings    4 of 4 items passed, 178 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  bench        16 of 16 items passed, 859 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  parasitics   3 of 3 items passed, 882 s
   PASS  electrical   19 of 19 items passed, 882 s
   PASS  slack        42 of 42 items passed, 1300 s
   PASS  corners      12 of 12 items passed, 1302 s
   PASS  coverage     3 of 3 items passed, 1433 s
   PASS  gatesim      24 of 24 items passed, 1547 s
   PASS  exceptions   3 of 3 items passed, 1554 s
   PASS  constrained  19 of 19 items passed, 1572 s
   PASS  clocks       16 of 16 items passed, 1573 s
   PASS  sdc          21 of 21 items passed, 1583 s
   PASS  routing      6 of 6 items passed, 1587 s
   PASS  power        4 of 4 items passed, 1663 s
   PASS  rtl          7 of 7 items passed, 1717 s
   PASS  macros       23 of 23 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 1947 s
   PASS  lvs          14 of 14 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 2207 s
   OPEN  mutants      1 of 2 items passed, 2338 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_handover_cycles=13 bench_update_interval_cycles=1 bench_pass_cycles=2046 synth_cells=39140
            die_area_um2=3.1366e+06 core_area_um2=3.06e+06 cell_area_um2=9.1616e+05 wire_length_um=3.6398e+06
            power_mw=26.504 period_ns=8.333 setup_slack_ns=0.58625 hold_slack_ns=0.059863 timed_endpoints=49380
            exceptions=6 excepted_endpoints=8 max_delays_ns=2
   SIGNOFF OPEN tucana_desp (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Against so2: setup slack +0.586 ns (so2 +0.559), hold +0.060 ns (so2 +0.046) with the 300 ps clock pin skew now in the constraints, power 26.5 mW (26.2), 49,380 timed endpoints (48,616).
The figures replace so2's in ``runs/signoff.csv``.

Notes that the run printed and that stand as written:

* bench: the twelve runs took 46 s in all, over the 40 s beyond which the command warns that gate-level simulation and mutants slow down; the doppler run (8 s) searches four rows of a stream of three periods and is the longest;
* rtl: 42 of 25,469 compare points, all in the MAC's product register, rest on 20,000 random cycles rather than a proof, as in so2;
* drc: the kit's extra rules were not run (``decks.extra_rules = false``), and density was not checked;
* lvs and drc: the SRAMs are the kit's black boxes.

Mutants: 25 of 30 caught over all modules (bar 26), with one further mutant proved equivalent; the five survivors are the same as in so2 and change nothing seen at the ports (``signoff/pending``).
The new bench runs (epoch, the drifting dwells, the neighbour-bin search, a handover at every program cycle, one-cycle resets) did not catch any of them.
