Building and testing Tucana-DESP
================================

The Makefile in the repository's root builds the macro from its RTL, lays it out, checks it and runs the sign-off.
Every output goes to ``build/``, which may be a link to a cache folder, and each stage is redone only when the content of its inputs changes.
The tools that each step runs are listed in *Tools*, section Steps.

The core period is the setting ``CORE_PERIOD``, 7.407 ns (135 MHz) in ``flow/settings.mk``, and the functional constraints give ``axi_clk`` twice it.
Synthesis, the layout stages, the views, the worst paths and the integration trial all work at it, and synthesis and every layout stage are redone when it changes.
The constraints fall back to the specified 8.333 ns when it is not set.
Sign-off takes the period from its own grade option instead (``-D grade=``, 120 MHz by default), so the one layout goes through sign-off at both frequencies.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command: sign-off's lock, design, bench, coverage and mutant checks on this commit's RTL, beside the rest; the release's layout from scratch to GDS with its area report, floorplan check and picture, the outline derivation's bad case, equivalence of the routed netlist with the RTL, the spare check, the survivor-12 and code-window proofs, sign-off's early checks on the placed DEF and the project's own checks, each with its bad cases; then the metal-only ECO trial on the release layout, with its generated lists checked, the spare check of its list and sign-off's frozen comparison, each also seen failing. The last line counts passed and failed steps. The mutant score stands on the pending list (*Tucana-DESP releases*, section Release 2.0), so the function step passes with it open.
   * - ``make synth``
     - Synthesis at the slow corner and the core period ``CORE_PERIOD``, with cell counts by unit in ``build/synth/units.rpt``
   * - ``make layout``
     - Floorplan and placement in ``build/layout/``, with reports, the floorplan check (outline, utilisation, keep-out, macros, pin edges, order and positions, scan) and its bad cases, and the picture. One bad case copies a routed DEF (``ROUTED_BAD_LAYOUT``, by default the release's), so the release layout is routed first. ``LAYOUT_DIR=build/exp/NAME`` builds in another folder
   * - ``make gds``
     - Release 2.1's layout in ``build/layout/`` from this commit's sources, at ``CORE_PERIOD``: synthesis, stages 1_floorplan to 14_eco and the GDS, in about two minutes
   * - ``make area-report area-report-bad``
     - A layout folder's standard-cell area by unit and what the layout adds by cause and stage, with the function area (``AREA_LAYOUT_DIR``, by default the release's), then the report seen failing without a stage
   * - ``make outline outline-bad``
     - The outline by the specification's rule from a routed DEF (``OUTLINE_LAYOUT``), then the derivation seen failing on a placed DEF
   * - ``make eco-trial-lists eco-trial-lists-check``
     - The metal-only ECO trial's edit list, frozen exceptions and fault lists written for the release layout into ``tests/eco``, and the committed copies compared with fresh ones; ``-bad`` shows the comparison failing
   * - ``make eco-frozen eco-frozen-bad``
     - Sign-off's frozen comparison of the trial ECO with the release layout, then the same seen failing on a copy with one cell moved
   * - ``make eco-timing eco-timing-bad``
     - Sign-off's timing of the trial ECO at the 135 and 120 MHz grades (section Metal-only ECOs), then the same seen failing at 135 MHz on the trial with a chain of spare inverter pairs added on its worst setup path; outside CI
   * - ``make signoff``
     - From a clean checkout: synthesis of this commit's RTL, the release layout with its GDS and views, the whole sign-off at 120 MHz (``build/signoff/make_signoff``) and at 135 MHz (``build/signoff/make_signoff_135``), the project's own checks (scan shift, reset, floorplan and utilisation, spare cells, SRAM read registers, MAC write targets, the survivor-12 proof and its equivalence check, the code-window proof, views, worst paths with sign-off's cell library, supply current density on the 135 MHz run, power by group of each run) and the trial ECO on the release layout timed at both speed grades, ending with one line that counts them; outside CI
   * - ``make views``
     - LEF, timing models, netlist, parasitics and constraints for chip integration in ``build/views/``
   * - ``make views-check views-check-bad``
     - The views held against the layout, the abstract's L-shaped outline and open keep-out, and the slow and fast models against flat timing, then each check seen failing on faulty copies
   * - ``make integration-trial``
     - A stand-in chip top from the views alone, routed and timed against the port budgets; outside CI
   * - ``make signoff-parasitics``
     - Sign-off's extraction of the routed layout in ``build/layout``, one SPEF a corner in ``build/signoff_par``
   * - ``make routed-reports``
     - On the routed layout as it stands: the worst paths of each clock, the integrator loop and each SRAM read (``make worst-paths``), the distance from each SRAM read pin to its register (``make sram-outputs``) and the pictures by unit (``make unit-pictures``). ``make worst-paths-bad`` and ``make sram-outputs-bad`` show the two checks failing
   * - ``make spare-check spare-check-bad``
     - The spare cells of ``SPARE_LAYOUT`` (by default the routed DEF in ``build/layout``) held to the SPARE_* settings: whole groups of fixed cells clear of the keep-out and the SRAM channels, a whole group within ``SPARE_CHECK_REACH`` of every register, inputs on their group's ties, flip-flop clocks on the core clock and open outputs. ``SPARE_EDITS`` names the edit list of a metal-only ECO that the layout carries (section Metal-only ECOs). ``make spare-check-bad`` shows it failing on copies of the layout with one fault each, three of them against an edit list, and on a missing or unreadable list
   * - ``make em-check em-check-bad``
     - Current density of each supply segment, via and rail span of a sign-off run (``EM_RUN``, by default ``make signoff``'s) against the kit's limits, then the check seen failing on faulty copies of the run's files
   * - ``make tracking-trace``
     - Tracking's cells by part above the sum banks and below the code memory, and the nets that tie those above the banks to the rest, in the placed layout or in ``TRACE_LAYOUT``, with global-route wire where ``TRACE_GUIDES`` names the route's guides. ``make tracking-trace-bad`` shows it failing on guides that lack nets
   * - ``make power-report POWER_RUN=DIR``
     - Power of a sign-off run by group, unit, clock gate and clock-tree level, and of the cells that the layout adds; ``make power-report-bad`` shows it failing on a cut instance table and on empty activity
   * - ``make metal-eco ECO_BASE=DIR ECO_EDITS=FILE ECO_DIR=DIR``
     - A metal-only ECO from an edit list on the routed layout in ``ECO_BASE`` (by default ``build/layout``), written with its GDS into ``ECO_DIR`` (section Metal-only ECOs). ``make metal-eco-views`` makes and checks the result's hand-off views, and ``make metal-eco-bad`` shows the stage and its check failing
   * - ``make drc-extra``
     - Sign-off's DRC with the kit's extra rules on the GDS in ``build/layout``, about an hour; outside CI and ``make signoff``
   * - ``make checks``
     - Scan shift through every chain, no unknown output after reset, utilisation and keep-out, and the microcode's MAC write targets
   * - ``make survivor-proof survivor-proof-bad``
     - The own proof that the register file's write selects without their reset (survivor 12 of releases 1.1 to 1.3, survivor 9 of release 2.0's draw) change no output of the register file, then the same proof seen failing with a counterexample on a planted copy. ``make survivor-equiv`` and ``make survivor-equiv-bad`` give the equivalence check of the same pair, on the copy after synthesis
   * - ``make window-proof window-proof-bad``
     - The own proof that control mutant 105 changes no output of the macro, with the acquisition bank's rule that it rests on, then both seen failing on planted copies
   * - ``make bench-sim BENCH_TEST=normal``
     - One testbench run in the four-state simulator
   * - ``signoff run signoff/tucana_desp.toml``
     - The whole sign-off at 120 MHz, in ``build/signoff/tucana_desp``
   * - ``signoff run signoff/tucana_desp.toml -D grade=135``
     - The whole sign-off at the 135 MHz grade, in ``build/signoff/tucana_desp-135``. ``-D grade=130`` is a trial point for timing only
   * - ``signoff run signoff/tucana_desp_eco.toml -D layout=ECO_DIR -D base=ECO_BASE``
     - Sign-off of a metal-only ECO, held to its base layout

Metal-only ECOs
---------------

The layout places groups of spare cells (stage ``10_1_spares``), whose inputs are tied and whose outputs are open.
A fix that these cells can carry is made on the routed database of a release, and no cell is added, removed or moved, so only the metal masks change.
``make metal-eco`` reads an edit list, reconnects the pins that it names, destroys the wires of every net whose pins changed and routes those nets again, incrementally, while all other wires stay.
It writes the database, DEF, netlist, SPEF and GDS into ``ECO_DIR``, with ``reports/metal_eco.rpt`` (the edits, the nets routed again, timing before and after) and ``reports/eco_check.rpt``.

An edit list holds one edit a line, and ``#`` starts a comment:

.. list-table::
   :header-rows: 1

   * - Line
     - Edit
   * - ``net NAME``
     - Creates a net
   * - ``connect SPARE PIN NET``
     - Takes a spare cell's pin off its tie net, or from open, onto the net
   * - ``disconnect SPARE PIN``
     - Leaves a spare cell's pin open
   * - ``rewire CELL PIN NET``
     - Moves a pin of any other cell onto the net, the only edit that changes a base cell

The stage stops before it changes anything on an unknown line, a name that matches nothing, a base cell under ``connect`` or ``disconnect``, or an edit that would add, move, remove or resize a cell, and lists every such line.
It also stops where a net that it touched is left with a load but no driver, or with two drivers.
``eco_check.rpt`` compares the result's DEF with the base's, and the stage fails on any cell added, removed, resized or moved (fill included), on a changed die, port or supply net, and on any violation that the router leaves.
The sign-off configuration ``signoff/tucana_desp_eco.toml`` holds the result to the base's DEF in its ``[frozen]`` section, and its ``except`` list names the cells that the edit list changes, so each ECO writes its own.
The stage's own report times the result at ``CORE_PERIOD`` alone, 7.407 ns for release 2.1, with the router's extraction.
Release 2.1 is sold at 135 MHz and specified at 120 MHz, so ``make eco-timing`` runs sign-off's timing group on the result once for each grade, with ``-D grade=135`` and ``-D grade=120`` and each in its own folder under ``build/signoff``.
It passes only when both runs end ``SIGNOFF PARTIAL`` with every timing check passed, the 135 MHz run is named ``tucana_desp-135`` and each run's ``period_ns`` is its grade's.
The two runs go side by side on two cores each (``ECO_TIMING_JOBS``).
``make eco-timing-bad`` adds to the trial a chain of inverter pairs from the nearest whole spare groups, in front of a pin on the trial's worst setup path, sized from that path's slack to miss 135 MHz.
It passes when the 135 MHz run fails on setup into that path's endpoint, and the 120 MHz run is shown but not judged.
The stage's trial on sp1 is record e1_metal_eco, and on release 2.0 the generated trial of record rb20_release_build, which CI runs again on the release layout.

The spare-cell check reads the same list, as in ``make spare-check SPARE_LAYOUT=ECO_DIR/tucana_desp.def SPARE_EDITS=FILE``.
A spare that a ``connect`` or ``disconnect`` line names is in use, and each pin that the list names must be on the net that the list gives, or open.
Every other spare pin must be as the spare stage left it, so a spare on a functional net that the list does not name fails the check.
A group with a cell in use no longer counts as whole for the reach of 150 um, and the report lists every register that is then out of reach.
Most groups are the only whole group within reach of some register, so an ECO should take its cells from a group that the report shows as free to use (record spc1_spare_check_eco).
