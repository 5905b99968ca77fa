so4: whole sign-off run on r3
=============================

Run so4 was ``signoff run signoff/tucana_desp.toml -j 8 --record --out build/signoff/so4`` at ``876bc09``, on the routed layout of run r3 (RTL ``b14f887``, the whole loop engine in one placement region, global routing without overflow; record :doc:`g_congestion`).
It took 31 minutes and ended ``SIGNOFF FAIL`` on one item only: the mutant check caught 26 of 30, which meets the bar, so the pending row for the mutant score had nothing left under it, and a pending row under which nothing fails must be removed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  crossings    4 of 4 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 213 s
   PASS  slack        42 of 42 items passed, 218 s
   PASS  corners      12 of 12 items passed, 222 s
   PASS  exceptions   3 of 3 items passed, 633 s
   PASS  constrained  19 of 19 items passed, 633 s
   PASS  clocks       16 of 16 items passed, 633 s
   PASS  sdc          21 of 21 items passed, 634 s
   PASS  bench        16 of 16 items passed, 734 s
   PASS  coverage     3 of 3 items passed, 1170 s
   PASS  routing      6 of 6 items passed, 1180 s
   PASS  gatesim      24 of 24 items passed, 1203 s
   PASS  macros       23 of 23 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1292 s
   PASS  power        4 of 4 items passed, 1322 s
   PASS  lvs          14 of 14 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  ir           2 of 2 items passed, 1742 s
   FAIL  mutants      2 of 3 items passed, 1841 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
           fail pending/all: nothing fails under the pending row tucana_desp:mutants:all: remove the row
   figures: bench_handover_cycles=13 bench_update_interval_cycles=1 bench_pass_cycles=2046 synth_cells=39140
            die_area_um2=3.1366e+06 core_area_um2=3.06e+06 cell_area_um2=9.1074e+05 wire_length_um=3.342e+06
            power_mw=26.122 period_ns=8.333 setup_slack_ns=0.78881 hold_slack_ns=0.044524 timed_endpoints=49380
            exceptions=6 excepted_endpoints=8 max_delays_ns=2
   SIGNOFF FAIL tucana_desp (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Against so3 (r2): setup +0.789 ns (+0.586), hold +0.045 ns (+0.060), wire length 3.34 m (3.64), power 26.1 mW (26.5).

Mutants: the draw is the same as in so3, since the RTL is the same.
The survivor of so3 in the register file (an inverted bit of the MAC's write data into entry 30, which the microcode never writes from the MAC) was proved equivalent this time, and the mutant drawn in its place was caught: 26 of 30 over all modules (bar 26), with two proved equivalent, and 20 of 20 in control logic.
The proof of that mutant took 19 s of its 25 s CPU limit here (``mutants/proofs/spread16.log``), and its log in so3 ends without a verdict, so the verdict depends on the machine's load.
The configuration now doubles the tool time-outs (``patience = 2``), and the pending row is removed; run so5 repeats the whole sign-off with both.

The four survivors change nothing seen at the ports:

* a chain 1 handover also marking chain 0, whose strobe count its own mark resets before every load;
* the bus write-data register without its reset, which is always loaded before use;
* a repeated long-code state fetch, which changes only memory traffic;
* the discriminator's saturation, which 24-bit dumps cannot reach.
