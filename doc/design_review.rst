Design review
=============

The plan was reviewed against the requirements before design work began.
The review worked concrete cases through it and reports only faults that a case shows.
The plan was corrected for every finding, and no requirement was eased.
Each finding below is covered by the testbench run or flow run named in its last column.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - At 24 lanes the last pass covers phases 2,040 to 2,063. Phases 2,048 and up wrap to sum addresses 0 to 3, so entries 0 to 15 collect a second magnitude each dwell and a noise-only row can cross the threshold. At 16 and 32 lanes phases 2,046 and 2,047 reach the peak tracker.
     - Only lanes with a phase below 2,046 write a sum or reach the peak tracker.
     - Bench run ``test=lanes``: peaks at phases 0, 2, 17 and 2,045 and a noise-only row that must not hand over, every sum compared with the model.
   * - 2
     - high
     - A row of 86 passes plus a capture moves the next snapshot 674 samples off in code phase, so dwells add peaks at different phases and the noncoherent gain is lost.
     - Every snapshot of a row starts a whole number of code periods after the row's first one, and the handover uses the first stamp.
     - Bench run ``test=dwells``: one dwell puts the peak at a wrong phase and four aligned dwells find the true one, sums compared with the model.
   * - 3
     - high
     - The handover preempts a static schedule. A discriminator result and a handover load meet on W2, a stalled program reads a register after a pending write has landed, and per-context registers leave the chain's integrators at old values so the loop never locks.
     - Registers are allocated per chain, handover results are operand registers, the background context stalls, in-flight operations finish and the handover writes only after three cycles. The first dump after the jump is discarded. An assertion checks that no register is read with a write pending.
     - Bench runs ``test=overlap`` (two handovers back to back, then handovers on chain 1 placed 39 down to 9 cycles after a chain 0 period end) and ``test=doppler`` (handover in the last of 64 rows at the largest increment, which must lock). The pending-write assertion is active in every run.
   * - 4
     - medium
     - Samples arrive every 20 cycles and the NCO loads 10 to 12 cycles after the count read, so about half of all handovers load a phase one sample stale.
     - Tracking adds the sample strobes that arrive between the count read and the load.
     - Bench run ``test=sweep``: the handover swept over the 20-cycle sample period, loaded phase compared with the model.
   * - 5
     - high
     - The 64x64 code memory placed under the keep-out with its pins facing north puts 193 pins, clock and address among them, against the halo.
     - The code memory faces south, with its pinless edge under the halo. The acquisition lanes and tracking's code fetch, which take its read data, lie below and west of it.
     - Floorplan check in CI (macro orientation, no macro pin facing the keep-out) and global routing without overflow at the memory.
   * - 6
     - high
     - The register file and execution units are about 14,000 cells, 0.24 mm² at the planned density, against a 450 um cluster of 0.20 mm². The scan flops alone take 0.37 mm², so the die was undercounted.
     - The cluster is sized from its area and the die from the first synthesis.
     - First synthesis area by unit and the placed cluster density, in the run records.
   * - 7
     - high
     - With select fan-out in the loop (three buffer levels at a fanout limit of 8) and a slow saturation and write select, the integrator loop needs 7.5 to 8.3 ns of the 8.333 ns period.
     - Register numbers are decoded a cycle ahead into registered one-hot selects replicated per bit slice, saturation is one mux level, the adder is parallel-prefix and the cluster is bit-sliced.
     - Placed timing of the integrator path at the slow corner with scan and derate, and the bench figure ``update_interval_cycles``.
   * - 8
     - high
     - An asynchronous reset of the bus domain clears flops that a core register is capturing. A core reset while a history read is outstanding leaves the bus waiting for its response.
     - Each raw reset reaches only its synchroniser, which asserts and releases on a clock edge, with both clocks running. An accepted transfer is answered with SLVERR when the core domain enters reset.
     - Bench run ``test=resets``: each reset alone in mid-traffic, a read outstanding at a core reset, and an access in the first cycle after each reset ends.
   * - 9
     - medium
     - The middle of the south edge lies inside the fourth sum bank for die widths from 1,661 to 2,134 um, so ``clk`` and ``rst_n`` placed there land on a macro.
     - ``clk`` and ``rst_n`` go in the sample-pin gap, where the clock tree is rooted.
     - Floorplan check in CI of pin sides and positions against the macros.

Second review
-------------

A second reading of the plan against the requirements found six more cases.
Each has a bench run or timing check in the last column. Where a case needed a fix, that run was seen to fail on the design without the fix (or, for the bench runs, with the fixed behaviour taken out again); where the design already handled the case, it was seen to fail with the handling taken out.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 10
     - high
     - The two clock pins were timed as simultaneous with 50 ps of hold uncertainty, but on the chip ``axi_clk`` and ``clk`` come through separate dividers and routes and can arrive 100 ps or more apart. A crossing path with zero hold slack then captures a value one edge early, and the macro's timing model hides that path from the chip. The routed layout timed with 300 ps of pin skew failed hold by 0.23 ns at the fast corner on the bus read data.
     - A pin skew budget of 300 ps either way is added to the setup and hold uncertainty of every path between the two clocks, in both modes, and hold is repaired with it. The integration notes make the budget a chip-level limit.
     - Constraint check (fails on a functional SDC without the skew) and the sign-off timing of both modes at the fast and slow corners.
   * - 11
     - high
     - The search stopped at the first row whose peak crossed the threshold. With a strong signal and bins approaching the true one from below, a row 1.5/T away still correlates at about -13.5 dB, crosses the threshold and is handed over, so the carrier loop starts 4.4 kHz off.
     - Every configured row is searched and the best cell of the whole grid, with its row's stamp and first phase and its bin's rates, is handed over after the last row. The handover counts elapsed samples in units of 128, so the time from an early row to the handover stays in range.
     - Bench run ``test=doppler``. With the search ended at the first row over the threshold, the run fails with "search 1 ended after bin 1 of 4".
   * - 12
     - high
     - A handover of a chain whose own loop program is stalled could let that program resume after the jump, adding an old correction to the new integrator or loading rates computed before it.
     - Already handled: the specification abandons the stalled program of the handed-over chain, so only operations already issued finish, and only the other chain's program resumes.
     - Bench run ``test=overlap``: a handover of chain 0 at every cycle of chain 0's own loop program. With the abandon taken out of the sequencer, the run fails at the handover on program cycle 0 with a wrong code rate.
   * - 13
     - high
     - Snapshots of a row start whole periods apart, but the code also moves by its Doppler: at 25 ppm it moves about a third of a half-chip per dwell at the nominal rate, and more at faster sample rates, so the peak spreads over several cells.
     - Each later dwell is replayed against the code shifted by the bin's drift since the row's first snapshot, rounded to a sample, so every dwell adds into the same cell and the first stamp stays valid.
     - Bench run ``test=dwells``. With the drift left out of the later dwells' code phase, the run fails: the drifting signal is not detected.
   * - 14
     - high
     - Nothing resolved which of the 256 long-code periods was received, and a slip requested on one period was applied after the next as well, so the search never settled. The ranging port had no valid signal, so the modulator would use a wrong epoch.
     - Tracking runs the long-code epoch search with a stated dwell, acceptance and retry rule, ignores the stale verdict after each slip, and drives ``rngC_valid``; ``rngC_epoch`` pulses only with lock.
     - Bench run ``test=epoch``. With the stale verdict counted, the run fails: the search settles on a wrong candidate.
   * - 15
     - medium
     - A one-cycle reset of one domain could leave the other domain unaware of it, so an access hangs or returns the data of an older one.
     - Already handled: the core's bus handshake restarts only at a bus edge at least two core cycles after a core reset, and after a bus reset no ready rises while the core finishes an access it had taken. A reset of one cycle must come from a source timed to its clock; the interface note (section Resets) gives two cycles for any other source.
     - Bench run ``test=resets``: one-cycle resets of each domain with an access waiting. With the read-busy gate taken off the bus read handshake, the run fails: a read after a one-edge bus reset returns the older read's data.

Review of the release 2.0 plan
------------------------------

One reading of the release 2.0 plan (new base, 6% less function area, outline derived again at 52%, spare plan repaired) against the requirements and the project's records found five faults.
The plan was corrected for each before work began; the numbers are the review's own.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 10
     - high
     - Three quarters of the spare groups usable alone needs most registers to have a second whole group within reach: about 105 to 120 groups of sp1's make-up, 2.6% to 3.0% of the standard-cell area, against a budget of 2.5%. The spare check reports its share of all standard cells, spares included.
     - A budget of 3.0% of all standard-cell area, spares included, as the spare check reports it; the groups' make-up may change.
     - The spare check on layout n2: 134 groups of a smaller make-up, 22,125 um² (2.57%), 134 of 134 usable alone, worst register 134.8 um; it fails over the budget and under three quarters (``make spare-check-bad``, cases budget and alone). Records spc2_spare_plan and n20_closure, and the spare check of the whole sign-off so17.
   * - 11
     - high
     - The outline was to be derived at RTL freeze, before any routed area of 2.0 existed. Placed area understates routed area (release 1.0: 826,906 against 910,744 um²), so an outline from placement would route near 55%.
     - Freeze the RTL and spare plan, route at the present outline as the derivation run, derive the outline from its routed area, then lay out at the new outline.
     - Derivation run dv1 (routed at release 1.x's outline, 862,591 um²) and layout n2 at the derived outline, whose routed cells fill 52.1%; floorplan check in so17. Record n20_closure.
   * - 12
     - high
     - The rule cited was the pre-freeze estimate (synthesized area times 1.18), and the listed rule left out the eight macros (511,037 um²), which would give a core narrower than the south edge's macros.
     - Cite the specification's section RTL freeze: routed standard cells with spares plus the macros, at 52% of the core less the keep-out and halo.
     - ``make outline`` on dv1 applies that rule with the macros (4,030 sites by 391 rows at 52.13%); it gives release 1.0's outline again from run r3's area, and fails on a placed layout (``make outline-bad``). Record n20_closure.
   * - 13
     - medium
     - Merging the register file's select copies for area would stop the survivor-12 proof's rewrite, which looks for the select block by its text, and CI would fail.
     - The proof passes while the selects are unchanged; a select change needs its reason from the area baseline, and the proof follows the new structure or goes with its row if the draw no longer holds the mutant.
     - The selects went from four copies to one by the slice count alone (``f9fe613``, reason in record b0_area_baseline), so the select block's text and the rewrite stand, and the miter follows the slice count. ``make survivor-proof`` and its bad case pass on 2.0's RTL in CI and in so17; the draw still holds the mutant, as survivor 9 (runs f20 and m20).
   * - 14
     - low
     - The locked die bound (3,041,700 um²) stays loose for a smaller outline.
     - The new die is a goal in the project's configuration, and the floorplan check holds the 52%; the locked bound stays as a ceiling.
     - The goal of 2,933,130 um² in the sign-off configuration, judged by the goals check of so17, and the floorplan check of n2 (52.1% from dv1's area and 52.1% routed).

Review of the release 2.1 plan
------------------------------

One reading of the release 2.1 plan (a 135 MHz speed grade in release 2.0's outline and pin positions, signed off at 135 MHz and 120 MHz on one layout) against the requirements, the project's records, the constraints and the kit's Liberty found five faults.
The plan was corrected for each before work began.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 15
     - high
     - A bus period of 14.815 ns is 1 ps longer than twice the core period of 7.407 ns (14.814 ns). The timer pairs the core edge at 14.814 ns with the bus edge 1 ps later, so every core-to-bus path gets 1 ps of setup and fails by several ns. The constraints avoid this at 120 MHz with 16.666 ns.
     - The bus clock's period is exactly twice the core period, derived from the same setting.
     - The functional constraints take the core period from ``CORE_PERIOD`` and give the bus clock twice it (``4e980a9``). Sign-off's timing of layout g7 at the grade reads 14.814 ns for the bus clock, and its core-to-bus paths keep +3.503 ns (run t135_g7, record g22_grade_closure); the whole sign-off of the grade, w135_g8, passes its timing checks.
   * - 16
     - medium
     - The sign-off runs the workload with the main clock at the SDC's period within 1%. The bench takes its period from the design description, 8.333 ns, which is 12.5% slow against 7.407 ns, so the grade's power and IR items fail, or would report 120 MHz activity.
     - The grade's run puts the workload at 7.407 ns (the bench takes ``+period_ns``) and the bus clock at twice that.
     - The grade's configuration runs the workload with ``+period_ns=7.407``; the power check of w135_g8 reads the core clock at 7.408 ns and the bus clock at 14.816 ns against 7.407 and 14.814 ns, and passes with 19.64 mW.
   * - 17
     - medium
     - The order allowed per-slice copies of the register file's selects for the integrator loop. One copy costs about 18,400 um² (record a1), more than the 16,247 um² left below the 856,000 um² target, before any 135 MHz repair.
     - The first fixes are the select net's buffering, cloning the drivers of the worst selects only, and the cluster's placement; whole copies do not fit the area target.
     - No select was copied or cloned. The select nets are rebuilt as buffer trees in placement, which gives the loop +0.572 ns at 135 MHz for a function area of 847,824 um² (layout g7, record g22_grade_closure).
   * - 18
     - medium
     - The ECO configuration includes the 120 MHz configuration, so a metal-only ECO on the 2.1 base would be timed at 8.333 ns and could break the grade that it is sold at. A grade configuration under another level name would also miss the lock and the pending rows of ``tucana_desp``.
     - Every ECO on the 2.1 base is judged at 135 MHz and 120 MHz. The grade is signed off under the level ``tucana_desp``, with the same lock and pending list.
     - The grade is a variant of the one configuration (``-D grade=135``, run name ``tucana_desp-135``), so the lock and the pending rows of ``tucana_desp`` apply to it; so19_135, the grade's sign-off in ``make signoff`` from a fresh clone, is open only on the mutant row. ``make eco-timing`` times a metal-only ECO by sign-off at both grades: on release 2.1's layout the trial ECO keeps +0.444 ns at 135 MHz and +0.899 ns at 120 MHz, and ``make eco-timing-bad`` puts three spare inverter pairs in front of the sum bank 0 read, which then fails at 135 MHz by 0.503 ns and still passes at 120 MHz with +0.423 ns.
   * - 19
     - low
     - The SRAM read budget assumed equal clock arrival at the macro and its output register, but the clock tree already brings each SRAM clock 0.4 ns ahead; the history read's +0.842 ns at 120 MHz (record f3) includes it. More advance comes out of the write side, where the 512x64 macro's A_MEN and A_WEN setup is 0.31 to 0.85 ns.
     - The order states the present advance, budgets each macro's read and write sides together, and restates why 140 MHz is out of reach on that basis.
     - Record g21_grade_baseline gives each macro's advance, read slack, write-side setup and hold at 135 and 130 MHz; record g22_grade_closure raises the aim to 0.55 ns and keeps every write side at 1.99 ns or more of setup in g7.

Review of the release 2.2 plan
------------------------------

One reading of the release 2.2 plan (the portrait derivative ``tucana_desp_v`` with the keep-out in the northwest corner, command and ranging on the west edge and the bus on the east, signed off at 120 MHz and 135 MHz, with the standard macro's layout kept byte for byte) against the requirements, the project's records, its flow scripts, the sign-off configuration and the kit's SRAM views found five faults.
The plan was corrected for each before work began.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 20
     - high
     - ``signoff/grade_135.toml`` named its run ``tucana_desp-135``, and an included file's name cannot be overridden. The derivative's grade run would take the standard macro's name, be judged against g7's record rows and overwrite them with ``--record``. The standard macro's feed points reach x = 1,925 um, off a die about 1,505 um wide.
     - Run names move into each macro's configuration. The derivative has its own record rows, die goal and feed points, and its bars are locked under its own name.
     - The grade files set only a suffix, and ``signoff/tucana_desp_v.toml`` names its runs ``tucana_desp_v`` and ``tucana_desp_v-135`` with its own die goal, feed points (``signoff/power_sources_v.toml``, written from its routed DEF, 535 VDD and 511 VSS points on its die and none in the keep-out) and locked limits. Runs sd1 and sd1_135 recorded the derivative's own rows in ``runs/signoff.csv``, and sd2 and sd2_135, from a fresh clone, were judged against them by the record check. ``make power-sources-bad`` fails on feed points off the die or in the keep-out, and runs in CI on the derivative's grid.
   * - 21
     - high
     - The order gave the keep-out as 25% x 30% of the die, 488.64 x 450.20 um, where release 2.1's is 493.44 x 453.60 um from the die's corner. The scripts took the keep-out as a share of the core, which on a portrait core gives about 370 x 578 um.
     - The keep-out is 493.44 x 453.60 um from the die's northwest corner, plus the halo, and the scripts take it in microns for the derivative.
     - ``flow/keepout_box.tcl`` derives the keep-out from ``KEEPOUT_CORNER`` and ``KEEPOUT_WIDTH_UM`` and ``KEEPOUT_HEIGHT_UM`` (483.36 x 442.26 um from the core's corner), and the floorplan check, the outline derivation, the abstract and the view check take it from there. In layout vd2 the keep-out runs from (0, 1,500.66) um to the die's northwest corner, 493.44 x 453.60 um, with the halo to (504.00, 1,489.32) um. ``make layout-check-bad-placed`` fails on the keep-out checked in the other corner, and runs in CI.
   * - 22
     - medium
     - The fixes for the clock tree's leaves and the flow's library, and the derivative's outline and keep-out corner, would change shared defaults, so g7's routed DEF would move and be found broken only at the release.
     - Every derivative setting and every such fix stands in the derivative's own settings, and CI compares the standard macro's routed DEF with g7's on every landing, seen failing once.
     - The derivative's settings stand in ``flow/settings_v.mk``, and the new settings of the shared scripts are empty or equal to the old values for the standard macro. ``make released-def-check`` passes on the standard macro's DEF in CI (runs ci23 and ci24 on fresh clones), and ``make released-def-check-bad`` fails on a copy with one coordinate changed.
   * - 23
     - medium
     - CI took 25.5 minutes against its aim of 20, and already builds the standard macro to GDS. A second flow and its bad cases would push it further.
     - CI takes the derivative only through global placement, records its time and stays under 30 minutes.
     - CI places the derivative, checks its floorplan, pins and keep-out and their six placed faults, and the feed points' faults on its grid, beside the standard macro's flow. Run ci24, on a fresh clone with an empty HOME, passed 35 steps in 29.6 minutes while two sign-off runs shared the machine; its function checks, on six cores beside the layout steps, took all but 10 s of it. ci22 of release 2.1 took 25.5 minutes on a machine of its own.
   * - 24
     - medium
     - Release 2.1 has about 1% of headroom in area and in power at 135 MHz, and the clock tree alone moved 0.64 mW between layouts. Port paths may cross the die with the bus and the command pins on opposite edges. The order judged arrangements by picture, congestion and paths only.
     - Each arrangement is also judged by function area after placement repair and by leaf count and tree power after the clock tree, with go/no-go margins set in the plan. If three attempts miss 20.0 mW or 856,000 um² at 135 MHz, the derivative releases at 120 MHz.
     - The margins stand in the specification, section Floorplan, Portrait derivative, and record vf1_derivative_floorplan judges trials vt1 to vt26 and layouts vd1 to vd3 by them. vd2 takes 807,125 um² after placement repair, 1,248 leaves and 6.81 mW in its tree at 135 MHz (clock report), and the leaves' plan, which raised the tree's power to 7.09 mW (vd3), was left out. At sign-off vd2 takes 18.90 mW at 135 MHz (sd1_135) against 20.0 mW, and its area report gives 844,560 um² of function area against 856,000 um², both inside the first attempt.
