Building and testing Tucana-DESP
================================

The Makefile in the repository's root builds the macro from its RTL, lays it out, checks it and runs the sign-off.
Every output goes to ``build/``, which may be a link to a cache folder, and each stage is redone only when the content of its inputs changes.
The tools that each step runs are listed in *Tools*, section Steps.

The core period is the setting ``CORE_PERIOD``, 7.407 ns (135 MHz) in ``flow/settings.mk``, and the functional constraints give ``axi_clk`` twice it.
Synthesis, the layout stages, the views, the worst paths and the integration trial all work at it, and synthesis and every layout stage are redone when it changes.
The constraints fall back to the specified 8.333 ns when it is not set.
Sign-off takes the period from its own grade option instead (``-D grade=``, 120 MHz by default), so the one layout goes through sign-off at both frequencies.
Each grade's file (``signoff/grade_120.toml``, ``grade_130.toml`` and ``grade_135.toml``) sets the period and a suffix that the macro's configuration adds to the run's name: ``tucana_desp`` at 120 MHz, ``tucana_desp-130`` and ``tucana_desp-135``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command, whose steps are listed in section Continuous integration. The last line counts passed and failed steps
   * - ``make synth``
     - Synthesis at the slow corner and the core period ``CORE_PERIOD``, with cell counts by unit in ``build/synth/units.rpt``
   * - ``make layout``
     - Floorplan and placement in ``build/layout/``, with reports, the floorplan check and its bad cases, and the picture. The check holds the placed layout to the outline and die shape, utilisation, the keep-out's corner and size, the macro arrangement, the pins' edges and stretches (``PIN_EDGES``), order and positions, and scan, and skips the order or the positions with a line where the settings give none. The bad cases are ``make layout-check-bad``, or ``make layout-check-bad-placed`` for a macro without ``PIN_ORDER`` such as the derivative. One case of ``layout-check-bad`` copies a routed DEF (``ROUTED_BAD_LAYOUT``, by default the release's), so the release layout is routed first. ``make layout-check`` and ``make layout-check-routed`` run the check alone on the placed and the routed layout. ``LAYOUT_DIR=build/exp/NAME`` builds in another folder
   * - ``make layout-check-bad-placed``
     - The floorplan check seen failing on the placed layout alone, which CI has for a macro that it does not route: the outline turned through 90 degrees, the other die shape, the keep-out in the other corner, a copy with one pin mirrored onto the opposite edge and one with a pin just outside its stretch. The stretch case needs a stretch shorter than its edge, so on the standard macro, whose stretches are whole edges, the target fails. ``make layout-check-bad`` stops with a line on a macro without ``PIN_ORDER`` or ``PIN_POSITIONS``
   * - ``make floorplan``, ``place``, ``repair-place``, ``spares``, ``clock-tree``, ``global-route``, ``detail-route``, ``eco``
     - The layout up to the end of that stage (``6_pdn`` to ``14_eco``)
   * - ``make gds``
     - Release 2.3's layout g9 in ``build/layout/`` from this commit's sources, at ``CORE_PERIOD``: synthesis, stages 1_floorplan to 14_eco and the GDS, in a few minutes. ``make VARIANT=v gds`` builds the derivative's layout vd4 in ``build/layout_v/``
   * - ``make released-def-check released-def-check-bad``
     - The standard macro's routed DEF (``RELEASED_DEF``, by default ``build/layout/tucana_desp.def``) held to release 2.3's layout g9 by its sha256 (``c26c4c86...3db77``), then the check seen failing on a copy with one coordinate changed
   * - ``make clock-report clock-report-bad``
     - Latency and skew by clock and cluster, each tree's buffers, gates and flip-flop leaves, and the worst clock slew at a flip-flop, at the slow, fast and typical corners, in ``reports/clock_CORNER.rpt`` of the layout folder. It reads the final layout, or the stage that ``CLOCK_REPORT_DB`` names. The typical corner's report adds the tree's power, with the gated branches at their gates' workload duty (``flow/clock_gate_duty.txt``). ``make clock-report-bad`` shows it failing on a layout without a tree, on a typical Liberty without the tree buffer and on a duty table without a gate, and the duty table's target failing on a cut gate list
   * - ``make clock-gate-duty POWER_RUN=DIR``
     - ``flow/clock_gate_duty.txt`` written from the power report of a sign-off run (``make power-report``), each clock gate with its share of open cycles on the workload. It fails when it reads fewer or more gates than the report lists. The committed table is so19's
   * - ``make early``
     - Sign-off's early checks of the macro on the synthesized netlist, into ``build/signoff_early``. Another input (``EARLY_INPUT``), such as a placed DEF, is given its own ``EARLY_OUT``
   * - ``make power-sources power-sources-bad``
     - The IR-drop feed points of the macro written again from its routed DEF into ``signoff/power_sources.toml``, then the generator seen failing on copies of a DEF with its TopMetal1 straps drawn through the keep-out, with the die 100 um narrower than its grid and without the keep-out's TopMetal1 blockage. ``POWER_SOURCES_BAD_DEF`` can name a stage's DEF where no routed one stands
   * - ``make area-report area-report-bad``
     - A layout folder's standard-cell area by unit and what the layout adds by cause and stage, with the function area (``AREA_LAYOUT_DIR``, by default the release's), then the report seen failing without a stage
   * - ``make outline outline-bad``
     - The outline by the specification's rule from a routed DEF (``OUTLINE_LAYOUT``), then the derivation seen failing on a placed DEF
   * - ``make eco-trial-lists eco-trial-lists-check``
     - The metal-only ECO trial's edit list, frozen exceptions and fault lists written for the macro's routed layout into ``ECO_TRIAL_HOME`` (``tests/eco``, or ``tests/eco_v`` for the derivative), and the committed copies compared with fresh ones; ``-bad`` shows the comparison failing on a trial without its last edit
   * - ``make eco-frozen eco-frozen-bad``
     - Sign-off's frozen comparison of the trial ECO with the release layout, by the macro's ECO configuration, then the same seen failing on a copy with one cell moved
   * - ``make eco-timing eco-timing-bad``
     - Sign-off's timing of the trial ECO at the 135 and 120 MHz grades (section Metal-only ECOs), then the same seen failing at 135 MHz on the trial with a chain of spare inverter pairs added on its worst setup path; outside CI
   * - ``make signoff``
     - From a clean checkout: synthesis of this commit's RTL, the release layout with its GDS and views, the whole sign-off at 120 MHz (``build/signoff/make_signoff``) and at 135 MHz (``build/signoff/make_signoff_135``) side by side on ``SIGNOFF_JOBS`` cores each (7 by default), the project's own checks (scan shift, reset, floorplan and utilisation, spare cells, SRAM read registers, MAC write targets, the survivor-12 proof and its equivalence check, the code-window proof, views, worst paths with sign-off's cell library, supply current density on the 135 MHz run, power by group of each run) and the trial ECO on the release layout timed at both speed grades, ending with one line that counts them; outside CI. ``make VARIANT=v signoff`` does the same for the derivative, with its configuration, folders and trial lists
   * - ``make views``
     - LEF, timing models, netlist, parasitics and constraints for chip integration in ``build/views/``
   * - ``make views-check views-check-bad``
     - The views held against the layout, the abstract's L-shaped outline and open keep-out, and the slow and fast models against flat timing, then each check seen failing on faulty copies
   * - ``make integration-trial``
     - A stand-in chip top from the views alone, routed and timed against the port budgets; outside CI
   * - ``make signoff-parasitics``
     - Sign-off's extraction of the macro's routed layout, one SPEF a corner in ``build/signoff_par``
   * - ``make routed-reports``
     - On the routed layout as it stands: the worst paths of each clock, the integrator loop and each SRAM read (``make worst-paths``), the distance from each SRAM read pin to its register (``make sram-outputs``) and the pictures by unit (``make unit-pictures``). ``make worst-paths-bad`` and ``make sram-outputs-bad`` show the two checks failing
   * - ``make spare-check spare-check-bad``
     - The spare cells of ``SPARE_LAYOUT`` (by default the routed DEF in ``build/layout``) held to the SPARE_* settings: whole groups of fixed cells clear of the keep-out and the SRAM channels, a whole group within ``SPARE_CHECK_REACH`` of every register, inputs on their group's ties, flip-flop clocks on the core clock and open outputs. ``SPARE_EDITS`` names the edit list of a metal-only ECO that the layout carries (section Metal-only ECOs). ``make spare-check-bad`` shows it failing on copies of the layout with one fault each, three of them against an edit list, and on a missing or unreadable list
   * - ``make em-check em-check-bad``
     - Current density of each supply segment, via and rail span of a sign-off run (``EM_RUN``, by default ``make signoff``'s) against the kit's limits, then the check seen failing on faulty copies of the run's files
   * - ``make tracking-trace``
     - Tracking's cells by part above the sum banks and below the code memory, and the nets that tie those above the banks to the rest, in the placed layout or in ``TRACE_LAYOUT``, with global-route wire where ``TRACE_GUIDES`` names the route's guides. ``make tracking-trace-bad`` shows it failing on guides that lack nets
   * - ``make power-report POWER_RUN=DIR``
     - Power of a sign-off run by group, unit, clock gate and clock-tree level, and of the cells that the layout adds; ``make power-report-bad`` shows it failing on a cut instance table, on empty activity and on a run without its clock periods
   * - ``make slack-compare SLACK_RUN=DIR``
     - The setup slack of sign-off's 20 worst setup endpoints (``SLACK_COUNT``) in the functional mode at the slow corner, read from the run's ``sta.tsv`` (by default ``make signoff``'s 120 MHz run), against the same endpoints timed as the flow's ECO stage times the routed layout, at the run's core period. The table of both slacks and their difference, with a summary line, goes to ``slack_compare.txt`` in the run's folder. ``SLACK_CELL_LIBS=platform`` takes sign-off's standard-cell Liberty and ``SLACK_SPEF`` another extraction, so that the library and the parasitics can be told apart. ``make slack-compare-bad`` shows it failing, and leaving no report, on a run without setup lines, on a cut slack line, on an endpoint that the layout lacks and without the flow's SPEF
   * - ``make metal-eco ECO_BASE=DIR ECO_EDITS=FILE ECO_DIR=DIR``
     - A metal-only ECO from an edit list on the routed layout in ``ECO_BASE`` (by default the macro's layout folder), written with its GDS into ``ECO_DIR`` (by default ``build/eco/NAME`` after the list's name, section Metal-only ECOs). ``make metal-eco-views`` makes and checks the result's hand-off views, and ``make metal-eco-bad`` shows the stage and its check failing
   * - ``make drc-extra``
     - Sign-off's DRC with the kit's extra rules on the macro's GDS, about an hour; outside CI and ``make signoff``. It turns the rules on in a copy of the macro's configuration (``build/signoff/extra_rules.toml``) and runs it into ``build/signoff/drc_extra``, so the run keeps the macro's name. ``DRC_EXTRA_LAYOUT`` names another layout folder, such as an ECO's
   * - ``make checks``
     - Scan shift through every chain, no unknown output after reset, utilisation and keep-out, and the microcode's MAC write targets
   * - ``make survivor-proof survivor-proof-bad``
     - The own proof that the register file's write selects without their reset (survivor 12 of releases 1.1 to 1.3, survivor 9 of release 2.0's draw) change no output of the register file, then the same proof seen failing with a counterexample on a planted copy. ``make survivor-equiv`` and ``make survivor-equiv-bad`` give the equivalence check of the same pair, on the copy after synthesis
   * - ``make window-proof window-proof-bad``
     - The own proof that control mutant 105 changes no output of the macro, with the acquisition bank's rule that it rests on, then both seen failing on planted copies
   * - ``make bench-sim BENCH_TEST=normal``
     - One testbench run in the four-state simulator
   * - ``signoff run signoff/tucana_desp.toml``
     - The whole sign-off at 120 MHz, in ``build/signoff/tucana_desp``, or of the derivative with ``signoff/tucana_desp_v.toml`` in ``build/signoff/tucana_desp_v``
   * - ``signoff run signoff/tucana_desp.toml -D grade=135``
     - The whole sign-off at the 135 MHz grade, in ``build/signoff/tucana_desp-135`` (``tucana_desp_v-135`` for the derivative). ``-D grade=130`` is a trial point for timing only
   * - ``signoff run signoff/tucana_desp_eco.toml -D layout=ECO_DIR -D base=ECO_BASE -D edits=FILE``
     - Sign-off of a metal-only ECO, held to its base layout except for the cells that ``FILE`` names (by default the trial's), or of the derivative's with ``signoff/tucana_desp_v_eco.toml``

The derivative
--------------

``make VARIANT=v TARGET`` builds and checks the portrait derivative ``tucana_desp_v`` (*Tucana-DESP specification*, section Portrait derivative) in place of the standard macro.
Both are the same module and take the same netlist from ``build/synth``.
The derivative's settings in ``flow/settings_v.mk`` are read after ``flow/settings.mk``, whose values stay the standard macro's, and the Makefile derives the macro's name (``MACRO_NAME``), its sign-off configuration (``SIGNOFF_CONFIG``) and its layout folder (``RELEASE_LAYOUT_DIR``) from ``VARIANT``.
The targets above then use the derivative's folders and files:

.. list-table::
   :header-rows: 1

   * - Use
     - Standard macro
     - Derivative (``VARIANT=v``)
   * - Layout, with its reports and pictures
     - ``build/layout``
     - ``build/layout_v``
   * - Hand-off views
     - ``build/views``
     - ``build/views_v``
   * - Own checks
     - ``build/checks``
     - ``build/checks_v``
   * - Early sign-off and sign-off's extraction
     - ``build/signoff_early``, ``build/signoff_par``
     - ``build/signoff_early_v``, ``build/signoff_par_v``
   * - Sign-off configuration and its runs
     - ``signoff/tucana_desp.toml``: ``tucana_desp``, ``tucana_desp-135``
     - ``signoff/tucana_desp_v.toml``: ``tucana_desp_v``, ``tucana_desp_v-135``
   * - IR-drop feed points
     - ``signoff/power_sources.toml``
     - ``signoff/power_sources_v.toml``
   * - ``make signoff``: runs at 120 and 135 MHz, step logs
     - ``build/signoff/make_signoff`` and ``make_signoff_135``, ``build/make_signoff``
     - ``build/signoff/make_signoff_v`` and ``make_signoff_v_135``, ``build/make_signoff_v``
   * - ``make drc-extra``: configuration copy and run
     - ``build/signoff/extra_rules.toml``, ``drc_extra``
     - ``build/signoff/extra_rules_v.toml``, ``drc_extra_v``
   * - Metal-only ECOs: configuration, folders and trial lists
     - ``signoff/tucana_desp_eco.toml``, ``build/eco/NAME``, ``tests/eco``
     - ``signoff/tucana_desp_v_eco.toml``, ``build/eco_v/NAME``, ``tests/eco_v``
   * - Sign-off runs of an ECO
     - ``build/signoff/frozen_NAME``, ``timing_NAME_GRADE``
     - ``build/signoff/frozen_NAME_v``, ``timing_NAME_v_GRADE``

Both sign-off configurations include ``signoff/tucana_desp_common.toml``, which holds the design, modes, macros, crossings, inserted scan ports, allowances and power goal.
Each macro's own file keeps its locked limits, feed points, run name, layout folder, die goal and the ``[decks]`` line that ``make drc-extra`` turns on.
``make released-def-check`` judges the standard macro alone and fails with ``VARIANT=v``.
The integration trial writes ``build/trial`` for either macro.

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``, which writes each step's log into ``build/ci`` and runs every step even after another has failed.
The function step starts after the configuration steps, runs beside the others and is counted last.
The mutant score stands on the pending list (*Tucana-DESP releases*, section Release 2.0), so the function step passes with it open.
The derivative goes through global placement only.

.. list-table::
   :header-rows: 1

   * - Steps
     - Commands
   * - validate, validate_eco, validate_v, validate_v_eco, lock
     - ``signoff validate`` on ``signoff/tucana_desp.toml``, ``tucana_desp_eco.toml``, ``tucana_desp_v.toml`` and ``tucana_desp_v_eco.toml``, then ``signoff lock``
   * - function
     - ``signoff run signoff/tucana_desp.toml --only lock,design,bench,coverage,mutants`` into ``build/signoff/ci_function``
   * - gds, released_def, released_def_bad
     - ``make gds``, ``make released-def-check``, ``make released-def-check-bad``
   * - layout, area_report, area_report_bad, outline_bad
     - ``make layout``, ``make area-report``, ``make area-report-bad``, ``make outline-bad``
   * - equivalence
     - ``make equiv EQ_JOB=layout EQ_NETLIST=build/layout/tucana_desp.odb EQ_STAGES=- EQ_KIND=scan``
   * - spare_check, spare_check_bad
     - ``make spare-check`` and ``make spare-check-bad``, both with ``SPARE_LAYOUT=build/layout/tucana_desp.def``
   * - survivor_proof, survivor_proof_bad, window_proof, window_proof_bad
     - ``make survivor-proof``, ``make survivor-proof-bad``, ``make window-proof``, ``make window-proof-bad``
   * - checks, checks_bad, constraints_bad
     - ``make checks``, ``make checks-bad``, ``make check-constraints-bad``
   * - early
     - ``make early`` on ``build/layout/9_global_place.def`` into ``build/signoff/ci_early``
   * - place_v, floorplan_v, floorplan_v_bad, power_sources_v_bad
     - ``make VARIANT=v place``, ``make VARIANT=v layout-check``, ``make VARIANT=v layout-check-bad-placed``, ``make VARIANT=v power-sources-bad POWER_SOURCES_BAD_DEF=build/layout_v/6_pdn.def``
   * - trial_lists, trial_lists_bad
     - ``make eco-trial-lists-check``, ``make eco-trial-lists-check-bad``
   * - eco_trial, eco_trial_bad
     - ``make metal-eco`` and ``make metal-eco-bad``, both with ``ECO_BASE=build/layout ECO_EDITS=tests/eco/trial_edits.txt ECO_DIR=build/eco/trial``
   * - eco_spare_check
     - ``make spare-check SPARE_LAYOUT=build/eco/trial/tucana_desp.def SPARE_EDITS=tests/eco/trial_edits.txt``
   * - eco_frozen, eco_frozen_bad
     - ``make eco-frozen`` and ``make eco-frozen-bad`` with the trial's settings above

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
Each macro's ECO configuration (``signoff/tucana_desp_eco.toml`` or ``signoff/tucana_desp_v_eco.toml``) includes the macro's own and the ``[frozen]`` rules of ``signoff/eco_frozen.toml``, which hold the result to the base's DEF.
The cells that the edit list changes are excepted in a file beside the list (``-D edits``, such as ``tests/eco/trial_frozen.toml``), so each ECO writes its own.
An ECO's runs take the macro's names, so its 120 MHz run is ``tucana_desp``.
The stage's own report times the result at ``CORE_PERIOD`` alone, 7.407 ns for release 2.1, with the router's extraction.
Release 2.1 is sold at 135 MHz and specified at 120 MHz, so ``make eco-timing`` runs sign-off's timing group on the result once for each grade, with ``-D grade=135`` and ``-D grade=120`` and each in its own folder under ``build/signoff``.
It passes only when both runs end ``SIGNOFF PARTIAL`` with every timing check passed, each run carries the macro's name with its grade's suffix (``tucana_desp`` and ``tucana_desp-135`` for the standard macro) and each run's ``period_ns`` is its grade's.
The two runs go side by side on two cores each (``ECO_TIMING_JOBS``).
``make eco-timing-bad`` adds to the trial a chain of inverter pairs from the nearest whole spare groups, in front of a pin on the trial's worst setup path, sized from that path's slack to miss 135 MHz.
It passes when the 135 MHz run fails on setup into that path's endpoint, and the 120 MHz run is shown but not judged.
The stage's trial on sp1 is record e1_metal_eco, and on release 2.0 the generated trial of record rb20_release_build, which CI runs again on the release layout.

The spare-cell check reads the same list, as in ``make spare-check SPARE_LAYOUT=ECO_DIR/tucana_desp.def SPARE_EDITS=FILE``.
A spare that a ``connect`` or ``disconnect`` line names is in use, and each pin that the list names must be on the net that the list gives, or open.
Every other spare pin must be as the spare stage left it, so a spare on a functional net that the list does not name fails the check.
A group with a cell in use no longer counts as whole for the reach of 150 um, and the report lists every register that is then out of reach.
Most groups are the only whole group within reach of some register, so an ECO should take its cells from a group that the report shows as free to use (record spc1_spare_check_eco).
