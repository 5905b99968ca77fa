so14, rel6, drc_extra4 and ci13: release 1.3
============================================

Release 1.3 is the RTL of interface version 2 (``f349797``) on release 1.2's layout sp1, with the metal-only ECO of ``eco/release_1_3.txt`` (record :doc:`e2_release_1_3`).
``make gds`` builds release 1.2's layout from its commit ``67996f9``, holds it to sp1's routed DEF (SHA-256 ``df4b6a85...``) and applies the edit list (record :doc:`rb13_release_layout`).
Every build of the runs below gave the ECO's routed DEF ``f511a5ed...``, the DEF of run r13, and GDS files that differ from r13's only in the time stamps of their library and cell headers.

Runs
----

so14 is ``make signoff`` from a fresh clone of ``cb984f6`` into an empty build folder, and rel6 ran in so14's clone after it, with six jobs while the last of so14 finished:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_OUT=build/signoff/so14
   signoff run signoff/tucana_desp.toml --release -j 6 --out build/signoff/rel6

drc_extra4 is ``make drc-extra DRC_EXTRA_LAYOUT=build/eco/r13`` on r13's GDS, whose content apart from its time stamps equals so14's.
ci13 is ``.ci/run`` in a fresh clone of ``cb984f6`` with an empty ``HOME``, as CI runs it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Time
     - Verdict
   * - so14
     - ``cb984f6``
     - ``make signoff``
     - 25.6 min
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30); then ``MAKE SIGNOFF: 18 passed, 1 failed``, the one being the sign-off step
   * - rel6
     - ``cb984f6``
     - ``--release``
     - 24.2 min
     - SIGNOFF FAIL, 29 passed; failed: mutants (25 of 30, the same five survivors), since a release allows nothing open; record 18 of 18
   * - drc_extra4
     - ``a06ff03``
     - DRC with the kit's extra rules
     - 41.6 min
     - PASS: 862 KLayout rules with no marker
   * - ci13
     - ``cb984f6``
     - ``.ci/run``
     - 21.2 min
     - 18 passed, 0 failed

so14 built the base in 101 s and passed its byte check, saw the check fail on a DEF with one byte changed, and made the ECO, its GDS and the views.
Sign-off then passed every check but the mutant score.
``equiv`` compared the ECO netlist with this commit's RTL after synthesis and ``rtl`` with the RTL itself, and gate-level simulation ran every bench run on both netlists from random starts, 24 of 24.
Every own step passed: sign-off's frozen comparison with the base (13 of 13, the netlist differing at the 28 cells named and nowhere else), scan shift through all eight chains (8,039 flip-flops, the four of the ECO counted apart), no unknown output after reset, floorplan and utilisation (52.7%), the spare cells with the edit list (20 in use, every register within 150 um of a whole group), SRAM read registers, MAC write targets, the survivor-12 proof (19 s) and its equivalence check (14 s), views, worst paths (``axi_clk`` setup +4.337 ns), supply current density (0.140 of the limit) and the power report.
so14 recorded its figures in ``runs/signoff.csv``.

ci13 passed all 18 steps on a machine that two sign-off runs loaded at the same time; the function step took 824 s of it.
ci14 ran ``.ci/run`` again the same way on ``de14f6f``, which changes only documents and the pending row's wording after ``cb984f6``: 18 passed, 0 failed in 19.8 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, sp1 (so13)
     - Release 1.3 (so14)
   * - Power at the workload, typical corner
     - 16.62 mW
     - 16.62 mW
   * - ``core_clk`` setup, slow corner
     - +0.993 ns
     - +0.978 ns
   * - Scan shift setup
     - +27.11 ns
     - +27.11 ns
   * - Hold, fast corner
     - +0.053 ns
     - +0.054 ns
   * - ``axi_clk`` setup (worst paths)
     - +4.337 ns
     - +4.337 ns
   * - Static IR drop, VDD and VSS
     - 0.038%, 0.033%
     - 0.038%, 0.033%
   * - Supply current density, worst share of the limit
     - 0.140
     - 0.140
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - Outline, keep-out, pins, layers
     - as specified
     - unchanged, LEF byte for byte
   * - Routed standard cells
     - 48,295
     - 48,295, of them 20 spares in use
   * - Synthesized cells
     - 38,243
     - 38,170 (the resynthesized RTL of release 1.3; the layout keeps release 1.2's)
   * - Coverage, lines and branches
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - Mutants, all and control logic
     - 25 of 30, 19 of 20
     - 25 of 30, 20 of 20

The setup slack's path is the same in both, bus address bit 1 to read-data register 23 (record :doc:`e2_release_1_3`).

Earlier releases
----------------

rb10x and rb11x built releases 1.0 (``389f173``) and 1.1 (``45c1dc6``) again by ``make gds``, each in a fresh clone with an empty build folder, after release 1.3's changes to the repository.
Each took 2.4 minutes on the loaded machine and gave the same routed DEF byte for byte as rb10 and rb11 of release 1.2's record, which had matched the releases' own sign-off builds (SHA-256 ``971e6aaa...`` for release 1.0 and ``3ee0edef...`` for release 1.1).
Release 1.2 was built from its commit in every run above, as the base.

What was not run
----------------

* The whole sign-off on a quiet machine, or with the mutants left to run alone.
* A chip clock tree, shift mode at the chip or the chip's IR drop in the integration trial, as for the earlier releases.
* ATPG of the four flip-flops of the ECO and the gates around them, which are outside the scan chains.
