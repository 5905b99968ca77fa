so2: whole sign-off run with the finished bench
===============================================

Run so2 was ``signoff run signoff/tucana_desp.toml -j 8 --record`` at ``8dc983e`` on the same routed layout as so1 (RTL ``5679824``), with the bench extended for the mutant survivors and the unread inputs listed.
The kit's deck ran without its extra rules, which had passed on this GDS in so1.
It took 34 minutes and ended ``SIGNOFF OPEN``: every check passed but the mutant score, which ``signoff/pending`` lists.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  crossings    4 of 4 items passed, 160 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   19 of 19 items passed, 206 s
   PASS  slack        42 of 42 items passed, 211 s
   PASS  corners      12 of 12 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  exceptions   3 of 3 items passed, 502 s
   PASS  constrained  19 of 19 items passed, 503 s
   PASS  clocks       16 of 16 items passed, 503 s
   PASS  sdc          21 of 21 items passed, 504 s
   PASS  bench        15 of 15 items passed, 850 s
   PASS  gatesim      22 of 22 items passed, 1186 s
   PASS  power        4 of 4 items passed, 1326 s
   PASS  coverage     3 of 3 items passed, 1336 s
   PASS  routing      6 of 6 items passed, 1344 s
   PASS  rtl          7 of 7 items passed, 1462 s
   PASS  macros       23 of 23 items passed, 1644 s
   PASS  ir           2 of 2 items passed, 1706 s
   PASS  lvs          14 of 14 items passed, 1831 s
   PASS  drc          3 of 3 items passed, 1899 s
   OPEN  mutants      1 of 2 items passed, 2015 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The figures equal so1's (setup +0.559 ns, hold +0.046 ns, 26.2 mW) and are now in ``runs/signoff.csv``.
The bench passed all eleven runs on the RTL, and on the synthesized and final netlists from three random starts and from all ones.

Mutants: 25 of 30 caught over all modules (bar 26) and 19 of 20 in control logic (bar 14).
Tests were added for every survivor of the previous draw that shows at the ports: the chain 1 symbol FIFO, bus responses held under back-pressure, the acquisition progress register and the peak's tie rule across bins.
The five that survive change nothing seen at the ports:

* a chain 1 handover also marking chain 0, whose strobe count its own mark resets before every load;
* the MAC's write port into register 30, which the microcode never writes from the MAC;
* the bus write-data register without its reset, which is always loaded before use;
* a repeated long-code state fetch, which changes only memory traffic;
* the discriminator's saturation, which 24-bit dumps cannot reach.
