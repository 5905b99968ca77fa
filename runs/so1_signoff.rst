so1: first whole sign-off run
=============================

Run so1 was ``signoff run signoff/tucana_desp.toml -j 8`` on the routed layout of run r1, built by ``make gds`` at ``fcb0912`` with the RTL of ``5679824``, in both modes and at the slow, typical and fast corners.
It took 68 minutes, 51 of them in the kit's DRC deck with its extra rules.
An earlier attempt on the layout of ``3ec1c86`` was stopped after its netlist checks could not read the final netlist: the reset and scan-enable tree buffers had the same names as their nets (``_1650__tree_0_0``), and parasitics were missing on 2,223 such nets.
Commit ``fcb0912`` gave the nets names of their own.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   FAIL  structure    5 of 6 items passed, 50 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 118 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  crossings    4 of 4 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   19 of 19 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  corners      12 of 12 items passed, 252 s
   PASS  slack        42 of 42 items passed, 256 s
   PASS  exceptions   3 of 3 items passed, 558 s
   PASS  clocks       16 of 16 items passed, 558 s
   PASS  constrained  19 of 19 items passed, 558 s
   PASS  sdc          21 of 21 items passed, 560 s
   ERROR coverage     1 of 2 items passed, 756 s
   FAIL  bench        14 of 15 items passed, 892 s
   ERROR mutants      0 of 1 items passed, 979 s
   FAIL  gatesim      21 of 22 items passed, 1160 s
   PASS  power        4 of 4 items passed, 1160 s
   PASS  macros       23 of 23 items passed, 1274 s
   PASS  routing      6 of 6 items passed, 1282 s
   PASS  rtl          7 of 7 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1487 s
   PASS  lvs          14 of 14 items passed, 1709 s
   PASS  drc          3 of 3 items passed, 4111 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.559 / +1.305 / +1.537 ns
   * - Hold slack, func, slow / typical / fast
     - +0.258 / +0.118 / +0.046 ns
   * - Setup slack, shift, slow
     - +27.04 ns
   * - Clock skew, latency, clock-pin slew at typical
     - 0.225 ns, 1.933 ns, 69.6 ps
   * - Port skew
     - 0.145 ns
   * - Power at the workload, typical corner
     - 26.2 mW (clock 8.4 mW)
   * - Static IR drop
     - 0.05% (0.6 mV) from 574 VDD and 536 VSS feed points
   * - DRC markers, router violations
     - 0, 0
   * - Placed cells, utilisation (sign-off's measure over the whole core)
     - 46,482, 46.3%

Failures and what followed:

* ``structure``: 16 inputs are unread by design (the two low address bits and bits 2 to 0 of each sample, which requantisation never uses). They are now listed under ``[[allow]]`` with that reason.
* ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the bench was being extended during the run, and its ``test=axi`` run failed with an unfinished check. Every other run passed, on the RTL and on the synthesized and final netlists from three random starts and from all ones. The finished bench passed all eleven runs in CI, with coverage passing; the mutant score stands at 25 of 30, listed in ``signoff/pending``.
* ``record``: ``runs/signoff.csv`` did not exist yet; a later run writes it with ``--record``.

Not run here: the project's own checks, which ran separately on the same layout: the scan shift passed through all eight chains (1,116, 1,115, 1,115, 1,116, 1,115, 1,115, 1,115 and 105 flip-flops), no output was unknown after reset, and the keep-out and its halo held no cell, wire, via or strap, with utilisation of the core less the keep-out at 50.2%.
