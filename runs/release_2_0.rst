Release 2.0
===========

Release 2.0 is a new base of ``tucana_desp``, laid out from scratch for the chip's next full-mask revision.
Its RTL (``f9fe613``) has release 1.3's function and interface version 2, with one copy of the register file's selects instead of four.
Its flow cuts the function area by 7.8% (records b0_area_baseline and a1_function_area), derives the outline again at 52% from the derivation run dv1, keeps release 1.3's pin order, and places a new spare plan (records spc2_spare_plan and n20_closure).
Its layout is n2.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - so16
     - ``make signoff`` from a fresh clone of ``759ba5c``, recorded
     - ``SIGNOFF FAIL``: 27 checks passed, the mutant score open, and the die goal failed, because it had been rounded down to 2,933,130 um² below the die's 2,933,130.0096 um². ``MAKE SIGNOFF: 16 passed, 1 failed``, the failed step being the sign-off itself
   * - so17
     - ``make signoff`` from a fresh clone of ``3b16208``, recorded, 27.8 minutes
     - ``SIGNOFF OPEN``: 28 checks passed, only the mutant score open (the goals 6 of 6). ``MAKE SIGNOFF: 16 passed, 1 failed``, the failed step being the sign-off itself; every own check passed, among them scan shift, the floorplan check with the pin order, the spare check, the survivor-12 and code-window proofs, views and EM
   * - rel7
     - ``signoff run --release`` in so16's clone, brought to ``3b16208``, 28.6 minutes
     - ``SIGNOFF FAIL`` on the mutant score alone, since a release allows nothing open: 29 checks passed, the record 18 of 18
   * - drc_extra5
     - the kit's extra DRC rules on n2's GDS (``make drc-extra``), whose content equals so16's and so17's
     - 862 rules, no marker, 40.2 minutes
   * - ci21
     - ``.ci/run`` on a fresh clone of ``69e4dae`` with an empty HOME
     - 27 passed, 0 failed in 15.7 minutes: the release layout from scratch, its area report, equivalence, spare check, proofs, own checks, early sign-off and the metal-only ECO trial with its frozen comparison, each with its bad cases, and the function checks beside them
   * - f20, m20
     - sign-off lock, design, bench, coverage and mutants on the RTL of ``f9fe613``
     - bench 16 of 16, coverage 98.9% and 98.0%, mutants 25 of 30 and 19 of 20 in control
   * - sv2
     - ``make window-proof``
     - mutant 105 of the control draw changes no output of the macro
   * - v21, t21i
     - views of n2 and the integration trial on them
     - views check passed, trial routed clean with every port in its budget (record t20i_integration_trial)

Figures
-------

From so17, which rebuilt n2 from a fresh clone to the same routed DEF (sha256 ``372703bee8648383...``) and gave so16's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.3 (so14)
   * - Power on the workload
     - 16.49 mW (clock 5.69, flip-flops 9.41, logic 1.19, SRAMs 0.20)
     - 16.62 mW
   * - Setup, slow corner
     - +0.903 ns
     - +0.978 ns
   * - Hold, fast corner
     - +0.076 ns
     - +0.054 ns
   * - Scan shift setup
     - +26.01 ns
     - +27.11 ns
   * - ``axi_clk`` setup (worst paths, sign-off's extraction)
     - +4.710 ns
     - +4.337 ns
   * - IR drop
     - 0.049% (0.59 mV)
     - 0.038%
   * - Current density, worst of the limit
     - 0.139
     - 0.140
   * - Routed standard cells
     - 47,062, 861,878 um²
     - 48,295, 927,044 um²
   * - Function area
     - 839,753 um²
     - 910,772 um²
   * - Die
     - 1,954.56 x 1,500.66 um
     - 1,988.16 x 1,527.12 um
   * - Spares
     - 134 groups, 22,125 um² (2.57%), every one usable alone
     - 76 groups, 16,272 um² (1.76%), 27 usable alone
   * - Synthesized cells
     - 38,444
     - 38,170

The spares take 0.69 mW on the workload, almost all in the spare flip-flops' clock pins, and the 23 clock-tree leaves that drive spares alone take 0.17 mW of the tree's 5.47 mW (so16's power run, instance table).
The worst setup path is now the integrator loop, from a read select through two inverters of its fan-out, the read mux, the adder and saturation into an entry (+0.808 ns in ``make worst-paths`` on so16's extraction).

Findings on release 1.3
-----------------------

#. The four registers of release 1.3's change come from the RTL in 2.0 and sit in the scan chains, 7 x 1,038 core registers and 105 on ``axi_clk`` (specification, section Clocks, resets and modes). The scan-shift check of so16 flushed every chain.
#. The spare plan is repaired: 134 groups, 2.57% of the standard-cell area, all usable alone, worst register 134.8 um from a whole group, within the budget of 3.0% (specification, section Spare cells; record spc2_spare_plan).
#. Spare flip-flops on shared leaves: 81 of the 134 spare flip-flops hang on register leaves, and the other 53 share 23 leaves of their own, each within 150 um, 8 of them one buffer below a register leaf where the level above was full. Those 23 leaves take 0.17 mW. sp1 had about 23 such leaves for 76 spares, so the leaves per spare are about half, but a spare-only leaf remains wherever no register leaf within reach has room.
#. The README is 7,500 characters, with the release history and build notes in ``doc/releases.rst`` and ``doc/build.rst``.

Open
----

* The mutant score, 25 of 30 against 26, on the pending list as a 'tool:' row; the own proof ``make survivor-proof`` stands in for survivor 9.
* Control mutant 105, proved equivalent by the sign-off in release 1.3's runs, is left undecided in release 2.0's; ``make window-proof`` (record sv2_window_proof) shows it changes no output of the macro. The control score is 19 of 20 against 1.3's 20 of 20, over the bar of 14.
* 23 spare-only clock leaves, and the skew of the 8 that hang one buffer deeper.
* 47,062 routed cells against the customer's estimate of 32,000.
