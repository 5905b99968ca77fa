Tucana-DESP releases
====================

Tucana-DESP is released as a commit of this repository, from which ``make gds`` builds the layout in an empty build folder.
We judge each release by ``make signoff`` from a fresh clone and by the sign-off's ``--release`` run in the same clone, and the release's record holds both.
Release 1.0 is the only release signed off. Chip integration should take release 2.3, its derivative for a floorplan with the frequency synthesizer to the northwest of the block and its standard macro otherwise, and release 1.3 for a metal-only revision of a chip built on release 1.2's base (*Integration notes*, sections Releases and The portrait derivative).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - RTL
     - Layout
     - Sign-off runs
     - Verdict
     - Record
   * - 2.3
     - the commit named in the README
     - ``0d2da39``
     - both macros laid out again from scratch at 135 MHz in their outlines and pin positions: g9 (standard) and vd4 (derivative)
     - so20, so20_135, sd3, sd3_135
     - not signed off, the mutant score is open
     - release_2_3
   * - 2.2
     - declared at ``88bd88c``, sources of ``f7e82e9``
     - ``f9fe613``
     - the derivative ``tucana_desp_v``: vd2, laid out from scratch at 135 MHz in its own portrait outline; the standard macro stays 2.1's g7
     - sd1, sd1_135, sd2, sd2_135, rel9, rel9_135
     - not signed off, the mutant score is open
     - vf1_derivative_floorplan
   * - 2.1
     - declared at ``a73fdf4``, sources of ``06553f2``
     - ``f9fe613``
     - g7, rebuilt as g8 byte for byte, laid out from scratch at 135 MHz in release 2.0's outline and pin positions
     - so19, so19_135, rel8, rel8_135
     - not signed off, the mutant score is open
     - release_2_1
   * - 2.0
     - declared at the commit that records rel7, sources of ``3b16208``
     - ``f9fe613``
     - n2, laid out from scratch at a new outline
     - so17, rel7
     - not signed off, the mutant score is open
     - release_2_0
   * - 1.3
     - declared at ``812671f``, sources of ``cb984f6``
     - ``f349797``
     - sp1 with the metal-only ECO of ``eco/release_1_3.txt``
     - so14, rel6
     - not signed off, the mutant score is open
     - release_1_3
   * - 1.2
     - ``67996f9``
     - ``9fc4844``
     - sp1 (flow ``988da6c``)
     - so13, rel5
     - not signed off, the mutant score is open
     - release_1_2
   * - 1.1
     - ``45c1dc6``
     - ``9fc4844``
     - d10 (flow ``8f7a69b``)
     - so11, rel4
     - not signed off, the mutant score is open
     - release_1_1
   * - 1.0
     - ``389f173``
     - ``b14f887``
     - that of run f3
     - so8, rel2
     - signed off, ``SIGNOFF PASS`` in both
     - release_1_0

Release 2.3
-----------

Release 2.3 mends three faults at the ports, in both macros (record release_2_3):

* a dump of the old track in the ``ho_load`` cycle of a re-handover was taken as the discarded first dump, and the new track's partial first period then ran a whole loop program;
* a dump dropped because the chain's previous dump waited replaced the waiting dump's values, on which the waiting program then ran;
* ``STATUS[1]`` stayed set through a new search, and read done with no detection after an abort.

The RTL is ``0d2da39``. The interface, register map, ``ID``, ports and constraints are release 2.2's, and the documents now also state the behaviour where a reader had to guess, and the width that a reset from an untimed source must hold.
The testbench has one test for each fault, each seen failing on the RTL before the mend, and reaches the macro through its ports alone.
Both macros are laid out again from scratch in their release 2.1 and 2.2 outlines and pin positions: the standard macro as g9, with the loop engine's region at 0.38, and the derivative as vd4, with its snapshot memory 280 um up, since each of the first layouts of the new netlist left a few tracks over at global route.
``make signoff`` runs its two sign-offs side by side.

Release 2.3 was declared at the commit named in the README.
Its sources, constraints and flow are those of ``f7a4583``, and so is its bench, but for the fifo test's plan, which stands in ``tests/cases`` with the same words that ``f7a4583``'s bench read from ``tests/plans``.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - rx1 to rx8
     - the first layouts of the new netlist and trials of each macro at global route at 135 MHz
     - rx2 (standard, engine region at 0.38) and rx6 (derivative, snapshot 280 um up) routed with no overflow
   * - g9, vd4
     - ``make gds`` and ``make VARIANT=v gds`` with those settings
     - release layouts, routed DEF sha256 ``c26c4c86...`` and ``5d29db5c...``, no DRC violation in the router
   * - so20, so20_135
     - ``make signoff`` from a fresh clone of ``f7a4583``, with ``--record``
     - g9 byte for byte; ``SIGNOFF OPEN`` at both clocks, 27 checks passed and only the mutant score open, with lock and record not applicable in a clone outside the project's folder and in a recording run; every own check passed. ``MAKE SIGNOFF: 19 passed, 2 failed``, the failed steps being the two verdicts, which pass only on ``SIGNOFF PASS``; the trial ECO kept +0.520 and +0.915 ns with hold at +0.066 ns. 49 minutes, beside sd3 and ci25
   * - sd3, sd3_135
     - ``make VARIANT=v signoff`` from a fresh clone of ``f7a4583``, with ``--record``
     - vd4 byte for byte; ``SIGNOFF OPEN`` at both clocks, 27 checks passed and only the mutant score open; every own check passed. ``MAKE SIGNOFF: 19 passed, 2 failed``, the two verdicts; the trial ECO kept +0.210 and +0.676 ns with hold at +0.054 ns. 55 minutes, beside so20 and ci25
   * - rel10, rel10_135, rel11, rel11_135
     - ``signoff run --release`` at 120 and 135 MHz on each macro, in fresh clones of ``a407027`` beside the project's folder after ``make gds`` and ``make VARIANT=v gds``
     - ``SIGNOFF FAIL`` in all four on the mutant score alone, since a release allows nothing open: 29 checks passed in each, with lock 3 of 3 and the record 18 of 18, in 41 to 46 minutes side by side
   * - drc_extra9, drc_extra10
     - the kit's extra DRC rules on the GDS of g9 and of vd4
     - 862 rules, no marker on either
   * - ci25
     - ``.ci/run`` on a fresh clone of ``f7a4583`` with an empty HOME
     - 35 passed, 0 failed, beside so20 and sd3

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard, 120 / 135 MHz (so20)
     - Derivative, 120 / 135 MHz (sd3)
   * - Power on the workload
     - 17.40 / 19.57 mW (release 2.1: 17.46 / 19.64)
     - 17.23 / 19.38 mW (release 2.2: 16.80 / 18.90)
   * - ``core_clk`` setup, slow corner
     - +0.915 / +0.520 ns (+0.899 / +0.444)
     - +0.676 / +0.210 ns (+0.886 / +0.506)
   * - Hold, fast corner
     - +0.066 ns (+0.075)
     - +0.054 ns (+0.053)
   * - Function area
     - 850,026 um² (847,824)
     - 848,457 um² (844,560)
   * - Static IR drop, VDD
     - 0.097 / 0.110% (0.056 / 0.063)
     - 0.056 / 0.063% (0.037 / 0.041)
   * - Spare cells
     - 139 groups, 2.63%
     - 145 groups, 2.74%


Release 2.2
-----------

Release 2.2 adds the portrait derivative ``tucana_desp_v`` beside the standard macro, which stays release 2.1's layout g7.
The derivative is the same RTL (``f9fe613``), function, register map, ports, clocks, modes and scan in a portrait outline of 1,505.28 x 1,954.26 um, with release 2.1's keep-out in the northwest corner, command and ranging on the west edge and the bus on the east.
Its one layout, vd2, goes through the whole sign-off at 135 MHz and at the specified 120 MHz with release 2.1's constraints.
Its build inputs are the sources, constraints and flow of the commit named in the README, at which ``make gds`` still gives g7's routed DEF byte for byte.

Against release 2.1 the standard macro's sources and layout do not change. The flow and the checks change as follows (records vf1_derivative_floorplan, ck1_clock_leaves and sl1_flow_signoff_slack):

* ``make VARIANT=v`` builds the derivative with the settings of ``flow/settings_v.mk`` over the standard macro's, into folders of its own. The floorplan scripts take the keep-out's corner and its size in microns, a portrait macro arrangement and the pin edges as settings, and every check that read the standard macro's geometry takes them too.
* Each macro's sign-off configuration names its runs, and the grade files only add a suffix. The derivative has its own locked limits, record rows, die goal, feed points and ECO configuration.
* The derivative's flow times the cells with sign-off's Liberty, and its global routing keeps half of Metal2's tracks.
* The clock report gives each tree's leaf count and power, and the tree stage takes a leaves' plan as settings, which neither released layout uses.
* CI compares the standard macro's routed DEF with g7's, and takes the derivative through global placement with its floorplan check and faults.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - vt1 to vt26
     - trials of the derivative's floorplan at its first outline, judged at global route at 135 MHz
     - vt26, the code memory 76.64 um off the west edge and 560 um up, met every go/no-go margin; its routed area gave the derived outline
   * - vd1 to vd3
     - the derivative at the derived outline: pins on their edges, then fixed at vd1's positions (vd2), then with the leaves' plan (vd3)
     - vd2 is the release layout, routed DEF sha256 ``cfc77055...``; vd3's tree took 0.28 mW more
   * - sd1, sd1_135
     - the whole sign-off of vd2 at 120 and at 135 MHz, recorded
     - ``SIGNOFF FAIL`` in both on the mutant score alone, before the derivative's pending row was written, 28 checks passed
   * - sd2, sd2_135
     - ``make VARIANT=v signoff`` from a fresh clone of ``f7e82e9``: the layout from scratch (vd2's DEF byte for byte), the whole sign-off at both clocks, the own checks and the trial ECO timed at both
     - ``SIGNOFF OPEN`` in both, 29 checks passed and only the mutant score open; every own check passed and the trial ECO kept +0.506 and +0.886 ns. ``MAKE SIGNOFF: 19 passed, 2 failed``, the failed steps being the two verdicts
   * - rel9, rel9_135
     - ``signoff run --release`` at both clocks in a second fresh clone of ``f7e82e9``
     - ``SIGNOFF FAIL`` in both on the mutant score alone, since a release allows nothing open: 29 checks passed, the record 18 of 18
   * - drc_extra8
     - the kit's extra DRC rules on vd2's GDS
     - 862 rules, no marker
   * - vv1, tv1, tv1_120
     - ``make VARIANT=v views`` and ``views-check`` on vd2, and the integration trial on vv1 at 7.407 and 8.333 ns
     - the views passed their check and its four faults, and the trial routed clean with every port within its budget at both clocks
   * - ev1
     - ``make VARIANT=v metal-eco`` with the derivative's trial list on vd2, and ``eco-frozen``
     - the ECO check and the frozen comparison passed; its timing at both clocks passed in sd2

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 120 MHz (sd1)
     - 135 MHz (sd1_135)
     - Standard macro, release 2.1 (so19, so19_135)
   * - Setup, slow corner
     - 0 ns
     - +0.886 ns, the raw resets' 2 ns bound
     - +0.506 ns, the handover chain from the loop engine to tracking's carrier NCO
     - +0.899 ns, +0.444 ns
   * - Hold, fast corner
     - 0 ns
     - +0.053 ns
     - +0.053 ns
     - +0.075 ns
   * - Scan shift setup, 25 MHz
     - 0 ns
     - +27.41 ns
     - +27.41 ns
     - +26.03 ns
   * - Power on the workload, typical corner
     - at most 20.0 mW
     - 16.80 mW
     - 18.90 mW
     - 17.46 mW, 19.64 mW
   * - Static IR drop
     - 0.5%, the macro's share
     - 0.037%
     - 0.041%
     - 0.056%, 0.063%
   * - Function area
     - at most 856,000 um²
     - 844,560 um²
     - same layout
     - 847,824 um²
   * - Standard cells, area
     - -
     - 47,547, 867,180 um²
     - same layout
     - 47,541, 870,609 um²
   * - Die
     - at most 3,041,700 um²
     - 1,505.28 x 1,954.26 um, 2,941,708 um²
     - same layout
     - 1,954.56 x 1,500.66 um, 2,933,130 um²
   * - Utilisation of the core less keep-out
     - within 1 point of the outline's figure
     - 52.1% of 52.11%
     - same layout
     - 52.4% of 52.1%
   * - Spare cells
     - at most 3.0%
     - 137 groups, 2.61%
     - same layout
     - 138 groups, 2.62%
   * - Clock tree at 135 MHz, clock report
     - -
     - 1,248 leaf buffers
     - 6.81 mW
     - 1,371 leaf buffers, 7.57 mW
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

At 135 MHz the worst core paths are the handover chain into tracking at +0.506 ns, the loop engine's multiplier at +0.538 ns and the history memory's read at +0.554 ns; the integrator loop has +0.600 ns and core to bus +3.982 ns (wp135_sd1, the worst-paths report on sd1_135's extraction).
The derivative takes 0.74 mW less than the standard macro at 135 MHz, of which its clock tree gives about 0.76 mW in the clock report (6.81 against 7.57 mW).

To build the derivative again, check out the commit named in the README in a fresh clone and run, with an empty build folder:

.. code-block:: sh

   make VARIANT=v gds                                        # synthesis and the derivative's layout at CORE_PERIOD = 7.407
   signoff run signoff/tucana_desp_v.toml                    # whole sign-off at 120 MHz
   signoff run signoff/tucana_desp_v.toml -D grade=135       # the same at 135 MHz
   make VARIANT=v signoff                                    # all of the above with the views and own checks

Closed in release 2.2:

* the derivative, open only on the mutant score at both clocks, with 1.10 mW of power and 11,440 um² of function area to spare at 135 MHz;
* the standard macro's layout kept byte for byte, and checked on every landing;
* the clock tree's leaves reported for each layout and a plan tried on both placements;
* the flow's library stated and compared with sign-off's on the same endpoints.

Open at release 2.2:

* the mutant score of both macros, on their pending rows;
* the flow's extraction is lighter than sign-off's, so with sign-off's Liberty the derivative's flow reads up to 0.19 ns more slack on logic paths at 135 MHz (sd1_135);
* the leaves' plan helps one placement and not the other, so neither layout takes it;
* the standard macro's ``make signoff`` was not run again at this release's commit.

Release 2.1
-----------

Release 2.1 is a speed grade of release 2.0.
It has the same RTL (``f9fe613``), function, register map, ports, outline and pin positions, and is laid out from scratch for a core clock of 135 MHz (7.407 ns), with the bus clock at exactly twice that period (14.814 ns, 67.5 MHz).
Its one layout goes through the whole sign-off at 135 MHz and at the specified 120 MHz, and scan shift stays at 25 MHz.
Its build inputs are the sources, constraints and flow of the commit named in the README.

Against release 2.0 only the constraints, the flow and the checks change (records g21_grade_baseline, g22_grade_closure and spk1_spare_leaves):

* The functional constraints take the core period from ``CORE_PERIOD`` (8.333 ns when unset) and give ``axi_clk`` twice it. The flow sets 7.407 ns, so synthesis and the layout run at the grade. Sign-off times 120 MHz by default and the grade with ``-D grade=135``. Uncertainties, derates and port budgets stay in ns.
* The pins stage places every signal pin at release 2.0's position, from ``flow/pin_positions.txt``, and the floorplan check fails on any pin whose position, layer or size differs. It holds the routed utilisation within 1 point of the outline's 52.1%, where it allowed 3 points of 52% before.
* The placement repair rebuilds the register file's select nets as trees of ``sg13g2_buf_2`` leaves, in place of its own chains of up to seven buffers.
* The clock tree stage aims the SRAM clocks 0.55 ns ahead of the registers' mean (0.4 ns before) and tries farther tree nets while none comes within 0.05 ns of the aim.
* The clock tree stage may move a register to a neighbouring leaf within 0.03 ns to free a place for a spare flip-flop, and lists every leaf of spares alone with its reasons in ``reports/spare_leaves.rpt``.
* ``make signoff`` runs the whole sign-off at 120 MHz and at 135 MHz, with the power report of each run, and the integration trial times the chip top at ``CORE_PERIOD``.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - g21
     - release 2.0's layout n2 timed at 135 and 130 MHz with sign-off's extraction, by unit, class and SRAM
     - +0.112 ns at 135 MHz and +0.397 ns at 130 MHz, limited by two select bits of the register file and the SRAM reads
   * - g22
     - layouts g1 to g7 from scratch at 135 MHz, one change at a time, timed by sign-off at 135 MHz
     - g7 is the release layout: +0.444 ns setup, +0.075 ns hold, 847,824 um² of function area
   * - spk1
     - spare flip-flops moved onto register leaves at 135 MHz (layouts spk0 and spk1)
     - 82 of 136 spares on register leaves against 77, 24 leaves of spares alone against 26, and no saving in clock power
   * - w120_g8, w135_g8
     - the whole sign-off of layout g8, the flow after spk1, whose routed DEF is g7's byte for byte, at 120 and at 135 MHz
     - ``SIGNOFF FAIL`` in both, with 28 checks passed. Only the record check failed, since the record holds release 2.0's figures, and the mutant score is open on its pending row
   * - so19, so19_135
     - ``make signoff`` from a fresh clone of ``06553f2``, recorded: the layout from scratch, the whole sign-off at 120 and 135 MHz, the own checks and the trial ECO timed at both
     - ``SIGNOFF OPEN`` in both, 28 checks passed and only the mutant score open; every own check passed. ``MAKE SIGNOFF: 19 passed, 2 failed``, the failed steps being the two sign-off verdicts, which pass only on ``SIGNOFF PASS``
   * - rel8, rel8_135
     - ``signoff run --release`` at both clocks in a second fresh clone of ``06553f2``
     - ``SIGNOFF FAIL`` in both on the mutant score alone, since a release allows nothing open: 29 checks passed, the record 18 of 18
   * - drc_extra7
     - the kit's extra DRC rules on so19's GDS
     - 862 rules, no marker

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 120 MHz (so19)
     - 135 MHz (so19_135)
     - Release 2.0 (so17)
   * - Setup, slow corner
     - 0 ns
     - +0.899 ns, the raw resets' 2 ns bound
     - +0.444 ns, the snapshot memory's read
     - +0.903 ns
   * - Hold, fast corner
     - 0 ns
     - +0.075 ns
     - +0.075 ns
     - +0.076 ns
   * - Scan shift setup, 25 MHz
     - 0 ns
     - +26.03 ns
     - +26.03 ns
     - +26.01 ns
   * - Power on the workload, typical corner
     - at most 20.0 mW
     - 17.46 mW
     - 19.64 mW
     - 16.49 mW
   * - Static IR drop
     - 0.5%, the macro's share
     - 0.056%
     - 0.063%
     - 0.049%
   * - Function area
     - at most 856,000 um²
     - 847,824 um²
     - same layout
     - 839,753 um²
   * - Standard cells, area
     - -
     - 47,541, 870,609 um²
     - same layout
     - 47,062, 861,878 um²
   * - Utilisation of the core less keep-out
     - within 1 point of the outline's 52.1% (floorplan check)
     - 52.4%
     - same layout
     - 52.1%
   * - Spare cells
     - at most 3.0%
     - 138 groups, 2.62%
     - same layout
     - 134 groups, 2.57%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The die is release 2.0's, 1,954.56 x 1,500.66 um.
At 135 MHz the worst path of each class is the SRAM reads at +0.442 ns (snapshot) to +0.507 ns, the integrator loop at +0.572 ns, the ``cmd0_ready`` input at +0.666 ns, the discriminator at +0.849 ns, the outputs at +0.984 ns, core to bus at +3.503 ns and bus to core at +2.822 ns (w135_g8; so19's worst-paths report gives the same for the loop, the discriminator and core to bus).
At 120 MHz the worst path is the raw resets' bound, which does not scale with the period.

To build release 2.1 again, check out the commit named in the README in a fresh clone and run, with an empty build folder:

.. code-block:: sh

   make gds                                            # synthesis and layout at CORE_PERIOD = 7.407
   signoff run signoff/tucana_desp.toml                # whole sign-off at 120 MHz
   signoff run signoff/tucana_desp.toml -D grade=135   # the same at 135 MHz, in build/signoff/tucana_desp-135
   make signoff                                        # all of the above with the views and own checks

Layout g8 gave g7's routed DEF byte for byte (sha256 ``9c01cd271281e44a...``), so the flow gives the release layout again from scratch.

Closed in release 2.1:

* the grade closed at 135 MHz on sign-off's timing, with no endpoint within 0.2 ns of failing (record g22_grade_closure);
* the function area below its bound of 856,000 um², though 8,071 um² above release 2.0's, with select trees of ``sg13g2_buf_2`` rather than ``sg13g2_buf_4``, which took 5,500 um² more;
* the pins at release 2.0's exact positions, held by the floorplan check, so that a chip floorplanned for release 2.0 takes release 2.1 without a change;
* ``make signoff`` extended to the whole sign-off at both frequencies, with the power report of each run, and run from a fresh clone with ``--release`` beside it (so19, rel8; record release_2_1);
* the views of release 2.1, their check and the integration trial on them at the grade (v22, t22i).

Open at release 2.1:

* the mutant score, as in release 2.0, on the same pending row;
* the clock tree takes 6.61 mW at 120 MHz (w120_g8) against 5.97 mW in layout g1, with 1,371 leaf buffers against 1,259 to 1,292 in the other layouts, because the tree builder's clustering varies with the placement;
* 21 leaves drive spare flip-flops alone, each because no free-running register leaf lies within 150 um, which only a change to the spare plan or to the reach rule can help;
* the metal-only ECO stage has been tried only with inverter pairs.

Release 2.0
-----------

Release 2.0 is a new base with release 1.3's function and interface version 2, laid out from scratch for the chip's next full-mask revision.
Its RTL (``f9fe613``) keeps one copy of the register file's selects instead of four, for area alone (specification, section RTL freeze).
Its function area, all standard cells less the spares, is 839,753 um², 7.8% below release 1.3's 910,772 um² against a target of 6%, from three changes judged on the area baseline b0: the register file's selects, ``sg13g2_buf_1`` leaves on the reset and scan-enable trees, and tie cells shared along each SRAM's edge (records b0_area_baseline and a1_function_area).
Its outline is derived again at 52% from the routed area of run dv1, which routed the frozen RTL and spare plan at release 1.x's outline: a die of 1,954.56 x 1,500.66 um, 3.4% smaller, with the same keep-out share, pin edges, pin order and layers (record n20_closure).
The four registers of release 1.3's change come from the RTL and sit in the scan chains, and the spare plan is new: 134 groups of a smaller make-up, 2.57% of the standard-cell area, every one usable alone (record spc2_spare_plan).
``make gds`` builds it from its own sources in about two minutes, and the metal-only ECO stage, the spare check and sign-off's frozen comparison run their trial on it in CI (record rb20_release_build).

Its whole sign-off and release runs are so17 and rel7, with the kit's extra DRC rules in drc_extra5 (record release_2_0); the figures are in the README.
It is not signed off for the same mutant score as releases 1.1 to 1.3, on the same 'tool:' row, whose text now names release 2.0's runs and its survivor 9.
In release 2.0's draw the sign-off also leaves control mutant 105 undecided, which it proved equivalent in release 1.3's runs; ``make window-proof`` shows that it changes no output of the macro (record sv2_window_proof), and the control score of 19 of 20 stays over its bar of 14.

Release 1.3
-----------

Release 1.3 adds interface version 2 to release 1.2.
Its RTL (``f349797``) sets ``ERRORS[5]`` and ``ERRORS[6]`` on a dropped tracking dump of chain 0 and chain 1, in the cycle and by the condition that set ``ERRORS[3]``, and ``ID[15:8]`` reads 2 (*Tucana-DESP interface*, sections Registers and Error flags).
Its layout is release 1.2's, sp1, built from release 1.2's commit and held to its routed DEF byte for byte, with the change wired in the metal layers alone by 20 spare cells of four groups (edit list ``eco/release_1_3.txt``, record e2_release_1_3).
Ports, pins, outline, clocks, margins, base layers and the set of views are release 1.2's, the LEF byte for byte, and the timing models are within 2 ps of release 1.2's (*Integration notes*, section Releases).

Release 1.3 was declared at ``812671f``.
Its sources, constraints, flow and edit list are those of ``cb984f6``, where so14 and rel6 ran, and the commits after it up to ``9fd6e73`` change only documents, run records and the wording of the pending row.

For a metal-only revision of a chip built on release 1.2's base, integration should take release 1.3.
It is release 1.2 with the flags that tell firmware which chain dropped a dump, it changes only the metal masks of release 1.2, and it passes every check of the sign-off but the mutant score, as release 1.2 does.
Release 1.2 remains the choice for a chip that must keep release 1.2's register map.

Release 1.3 is not signed off.
``make signoff`` from a fresh clone of ``cb984f6`` (so14) ended ``SIGNOFF OPEN`` with 28 checks passed and only the mutant score open, then ``MAKE SIGNOFF: 18 passed, 1 failed``, the failed step being the sign-off itself.
Every own check passed, among them sign-off's frozen comparison of the ECO with release 1.2's routed DEF (13 of 13) and the spare check with the edit list.
``--release`` (rel6) ended ``SIGNOFF FAIL`` on the mutant score alone, with 29 checks passed and the record check 18 of 18, since a release allows nothing open (record release_1_3).
CI passed all 18 steps on a fresh clone of ``cb984f6`` (ci13) and again on ``de14f6f`` (ci14), and the kit's extra DRC rules found no marker on the release's GDS (drc_extra4).

The mutant score is 25 of 30 against a bar of 26 in every run of releases 1.1 to 1.3, with the same five survivors, and ``signoff/pending`` lists it as a 'tool:' row.
Its survivor 12 is the register file's write selects without their reset, and the sign-off's analysis of that mutant does not end within its fixed CPU limit of 25 s.
Run by hand without the limit, it had not ended after 30 minutes (record m1_mutant_proof).
The own check ``make survivor-proof`` stands in for that proof, in ``make signoff`` and in CI.
From a power-on reset, with every other input of the register file free and ``test_mode`` held at 0, it proves by k-induction in about 20 s that the mutant changes no output of the register file.
It fails with a counterexample on a planted copy whose entry gate enables lose their reset too (record sv1_survivor12_proof).
With ``test_mode`` high an entry can load through a stale select, which happens only in scan operation.
The four other survivors are release 1.0's, which change nothing at the ports (record t1_bench).

Figures
~~~~~~~

Figures come from run so14, ``make signoff`` from a fresh clone of ``cb984f6`` into an empty build folder, which built release 1.2's layout sp1 from its commit, applied release 1.3's ECO and recorded its figures in ``runs/signoff.csv``.
The release run rel6 gave the same figures (record release_1_3).
Per-clock figures for ``axi_clk`` come from so14's ``make worst-paths`` with sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Target
     - Limit
     - Measured
     - Source
   * - Power at the workload, typical corner (1.20 V, 25 C)
     - at most 20.0 mW (since release 1.1)
     - 16.62 mW, of which the spare cells 0.39 mW, as in release 1.2; release 1.1 took 15.57 mW and release 1.0 26.56 mW
     - so14; so11; f3
   * - Core clock ``core_clk``, setup at 1.08 V, 125 C
     - 120 MHz (8.333 ns)
     - +0.978 ns slack (release 1.2: +0.993 ns)
     - so14
   * - Bus clock ``axi_clk``, setup
     - 60 MHz
     - +4.337 ns slack
     - so14 worst paths
   * - Scan shift, setup
     - 25 MHz
     - +27.11 ns slack
     - so14
   * - Hold at 1.32 V, -40 C
     - 0 ns with 50 ps uncertainty, and 350 ps between the two clocks for their pin skew
     - +0.054 ns
     - so14
   * - Dependent integrator updates
     - 1 per cycle
     - 1.000 cycle in the bench; the loop's register-to-register path is within the core clock's worst, above
     - so14
   * - Handover
     - 16 cycles
     - 13 cycles
     - so14 (bench)
   * - Acquisition pass
     - 2,060 cycles
     - 2,046 cycles
     - so14 (bench)
   * - Port budgets, derate, uncertainty
     - as specified
     - sdc check passed
     - so14
   * - Static IR drop per rail
     - 3% (0.5% the macro's share)
     - 0.038% (0.46 mV)
     - so14
   * - Supply current density
     - the kit's DC limits (own check)
     - 0.140 of the limit at worst, a Metal1 rail span
     - so14, ``make em-check``
   * - DRC, LVS, antennas, routing
     - clean
     - drc 3 of 3, 14 of 14 LVS items, 0 routing violations; the kit's extra rules clean on release 1.3's GDS (drc_extra4)
     - so14
   * - Global routing before detailed routing
     - no overflow
     - 0 tracks
     - sp1, the base
   * - Outline
     - 1.3:1, 52% of the core less keep-out; die at most 3,041,700 um²
     - 1,988.16 x 1,527.12 um (1.302:1, 3,036,159 um²), 52.7% routed, 52.1% without the spare cells
     - so14, own check
   * - Keep-out, 25% x 30% plus 10 um halo
     - no cells, wires or grid
     - clean
     - own check
   * - Spare cells
     - a whole group within 150 um of every register (specification, section Floorplan)
     - 76 groups of 12 cells, 20 cells of four groups in use, the worst register still 144.5 um from a whole group
     - own check
   * - SRAM read registers at the pins
     - within 300 um (own bound)
     - 136 um at most
     - own check
   * - Signal layers
     - Metal1 to Metal5
     - Metal2 to Metal5 used
     - so14
   * - Standard cells
     - about 32,000 estimated; corrected plan 48,000 routed (specification, section Size)
     - 48,295 routed, of them 912 spare cells, and 38,170 synthesized from release 1.3's RTL, at 16 lanes
     - so14
   * - Coverage of the bench's runs
     - 90% of lines and of branches
     - 98.9% of lines, 98.0% of branches
     - so14
   * - Mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 25 of 30 (open, see above); 20 of 20
     - so14

Power by group, in mW at the typical corner on the workload run:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (f3, as so8)
     - Release 1.1 (so11)
     - Release 1.2 (so13)
     - Release 1.3 (so14)
   * - Clock tree and clock gates
     - 8.55
     - 5.46
     - 6.11
     - 6.11
   * - Flip-flops
     - 16.56
     - 8.74
     - 9.13
     - 9.13
   * - Combinational logic
     - 1.26
     - 1.17
     - 1.18
     - 1.18
   * - SRAMs
     - 0.20
     - 0.20
     - 0.20
     - 0.20
   * - Leakage (in the groups above)
     - 0.013
     - 0.013
     - 0.013
     - 0.013
   * - Total
     - 26.56
     - 15.57
     - 16.62
     - 16.62

.. image:: routed.png
   :width: 500
   :alt: Routed layout of the macro, with the eight SRAMs along the edges, the empty keep-out in the northeast corner and the spare groups framed

The picture is the routed GDS of release 1.3's layout, release 1.2's layout sp1 with the metal-only ECO of ``eco/release_1_3.txt`` (run so14 at ``cb984f6``), drawn by ``flow/picture_routed.py`` (``make routed-picture``).
The magenta frames mark the 76 groups of spare cells, and the four filled in green are those that the ECO uses.
``doc/placed_units.png`` and ``doc/routed_units.png`` show sp1's standard cells coloured by unit after global placement and after routing, with the clock tree and the spare cells apart (``make unit-pictures``).
``doc/placed.png`` shows the cell density after global placement of release 1.1's first layout c2e, whose floorplan later releases keep.

Closed and open
~~~~~~~~~~~~~~~

Closed in release 1.3:

* the change specified first in the interface document (sections Registers, Configuration bus and Error flags), with the outcome of a set meeting a clear for every bit and the effect of each reset on the new bits, then made in the RTL and the model;
* the bench: each chain's drop setting its own bit and ``ERRORS[3]`` and never the other's, writes of one and of zero, a set meeting a clear in one cycle found from the ports and checked for a new and an old bit, the new bits across a core reset and a bus reset in mid-traffic with an access in the first cycle after each, and ``ID`` in every run; ten faulty copies of the RTL each failed it (record e2_release_1_3);
* the lost reset of the correlator's dump data, listed since release 1.1: the sign-off's draw now holds it and proves that it changes no output, since the register is always loaded before it is read (same record);
* ``make gds`` builds release 1.2's layout from its commit, holds it to sp1's routed DEF and applies the edit list (section Release 1.3's layout, record rb13_release_layout);
* the edit list as a design file, on spare groups chosen by the edited paths' slack in both modes at both corners among the sets that leave every register a whole group in reach, with the slack of every edited path before and after (record e2_release_1_3); the four new flip-flops stay out of the scan chains, and the specification (section Floorplan, Spare cells) says why;
* sign-off of the ECO: ``frozen`` against sp1's DEF with ``base_layers`` and the netlist kept but for the 28 cells named, and ``equiv`` and ``rtl`` against release 1.3's RTL, which matched the spare flip-flops with their registers unaided;
* the spare check learns the cells that an edit list uses and reports the reach that whole groups still give (record spc1_spare_check_eco);
* every figure of release 1.2 held (section Figures), the worst setup slack 15 ps less; the kit's extra DRC rules clean on release 1.3's GDS (drc_extra4);
* hand-off views of the ECO layout, the integration trial on them and integration notes that say what changed for the chip;
* CI builds and checks the ECO as well (section Release 1.3's layout).

Open at release 1.3:

* the mutant score, as above, so release 1.3 is not signed off;
* the worst setup path, bus address to read-data register 23, lost 15 ps, 11 ps of it in the buffer that drives the long read-data wire, beside which the change's new read-data wires run; the cause was not isolated (record e2_release_1_3);
* the four flip-flops of the change are outside the scan chains, so the stuck-at faults of its 20 cells are left to functional test;
* most spare groups are some register's only whole group in reach: after release 1.3, 19 of the 72 whole groups can be used without leaving a register out of reach (record spc1_spare_check_eco);
* the test of a set meeting a clear rests on the same core cycle for a read and a write accepted at one bus edge, which the interface now states;
* the spare flip-flops were not gathered onto shared clock leaves, which would save part of their 0.65 mW in the tree (record sp1_spare_cells);
* standard cells are 48,295 routed, 912 of them spares, against the customer's estimate of 32,000; the specification's section Size corrects the plan by unit and gives the causes.

Release 1.3's layout
~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the RTL (interface version 2, with two more error flags) and keeps release 1.2's base layers.
Its layout is release 1.2's routed layout, with the change carried by spare cells in the metal layers.
``make gds`` builds it in three steps, and each is redone only when the content of its inputs changes:

#. The base. ``git archive`` takes release 1.2's sources, commit ``67996f9`` (``BASE_COMMIT`` in the Makefile), from the clone's history into ``build/base/1.2``, where release 1.2's own ``make gds`` builds them into ``build/base/1.2/build``. The base's make gets none of this make's variables.
#. The byte check. The base's routed DEF must have the SHA-256 held in ``eco/base.sha256``, which is that of layout sp1's ``tucana_desp.def``, or the build stops. ``make base-check-bad`` shows the check failing on the DEF with one byte changed.
#. The ECO. The metal-only ECO stage applies the edit list ``RELEASE_EDITS`` (``eco/release_1_3.txt``) to the base and writes the database, DEF, netlist, SPEF, GDS and reports into ``build/layout``.

A clone that lacks commit ``67996f9``, such as a shallow one, stops at the first step with a message that names the commit and the ``git fetch`` that brings it.
Nothing else stands in for the base, and nothing is fetched from the network.

The ECO moves no cell, so a target about the placement before routing reads the base's stage, and a target about the routed layout reads the ECO's files:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Files in ``build/layout``
     - Made by
     - Read by
   * - ``tucana_desp.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - the ECO stage
     - sign-off, the views, the worst paths, the routed floorplan check, the clock report, the spare check, the scan shift check of ``make signoff``, the routed pictures and the power feed points
   * - ``14_eco.odb``, ``.def``, ``.v``, ``.spef``
     - copies of the ECO's files, made on demand
     - a later ECO that takes ``build/layout`` as its base
   * - ``9_global_place`` to ``12_global_route`` (``.odb``, ``.def`` and the route's guide)
     - copies of the base's stages, which ``make gds`` brings along
     - the placement report, the floorplan check and its bad case, the placed and unit pictures, the tracking trace, the placed side of the SRAM read check, ``clock-report-bad`` and ``route-gate-bad``
   * - ``reports/metal_eco.rpt``, ``eco_check.rpt``, ``eco_drc.rpt``, ``eco_antenna.rpt``
     - the ECO stage
     - the comparison with the base (``eco_drc.rpt``), and the review of the change

The earlier stages of the base are copied only when a target asks for them.
The from-scratch flow runs only in another folder (``make gds LAYOUT_DIR=build/exp/NAME``), so this commit's RTL is never laid out into ``build/layout``.

CI builds the base through its spare cells and compares that placement with release 1.2's RTL, then builds the whole release layout, checks the spares that the edit list uses and runs sign-off's frozen comparison.
The checks that need the routed ECO layout in full, its whole sign-off with the equivalence of the ECO netlist with this commit's RTL among them, run in ``make signoff`` alone:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Check
     - ``make signoff``
     - CI
   * - Base's routed DEF against ``eco/base.sha256``
     - yes
     - yes
   * - ``make base-check-bad``
     - yes
     - no
   * - The ECO stage's checks of the edit list and nets, and its comparison with the base (``eco_check.rpt``)
     - yes
     - yes
   * - Sign-off's frozen comparison (``make eco-frozen``)
     - yes
     - yes
   * - Spare check of the routed ECO layout with the edit list (``SPARE_EDITS``)
     - yes
     - yes
   * - The whole sign-off of ``build/layout``, with ``equiv`` and ``rtl`` against this commit's RTL and gate-level simulation of the ECO netlist
     - yes
     - no
   * - Views of the ECO layout and their check
     - yes
     - no
   * - Base's placed netlist against release 1.2's RTL (``make base-equiv``)
     - no
     - yes
   * - Spare check of the base's placed spares, with its bad cases
     - no
     - yes
   * - The ECO's sign-off configuration read (``signoff validate``)
     - no
     - yes

``make metal-eco-bad``, the stage's own bad case, runs by hand on an ECO folder of its own.
Run rb13, ``make gds`` in an empty build folder, built the base in 119 s, passed the byte check and made the ECO with its GDS in 29 s (record rb13_release_layout).

Release 1.2
-----------

Release 1.2 is commit ``67996f9``: release 1.1's RTL (``9fc4844``) with 76 groups of spare cells designed into its base layers, the flow of ``988da6c``, whose layout is sp1, and a scripted metal-only ECO stage that uses them.
It is not signed off for the same mutant score.
``make signoff`` from a fresh clone (so13) ended ``SIGNOFF OPEN`` with 28 checks passed and only the mutant score open, and ``--release`` (rel5) ended ``SIGNOFF FAIL`` on the mutant score alone (record release_1_2).
Release 1.2's ``make gds`` at ``67996f9`` also builds the base of release 1.3's layout (section Release 1.3's layout), and in run rb13 it gave sp1's routed DEF byte for byte in 2.0 minutes.

Release 1.2 takes 1.05 mW more than release 1.1 (power by group in section Figures), and the spare cells bring most of it.
Their own 0.39 mW is almost all in the clock pins of the 76 spare flip-flops, which sit on the core clock's tree so that the timing checks see no unclocked register.
The clock tree's buffers take 0.65 mW more, and about 23 of their leaves drive spare flip-flops alone.
The tree was built again around a placement that the spares changed, so that 0.65 mW is not theirs alone (record sp1_spare_cells).

Closed in release 1.2:

* spare cells planned in the specification (section Floorplan, Spare cells) and placed by the layout stage ``10_1_spares``: 76 groups of an inverter, NAND2, NOR2, XOR2, mux, AND-OR, buffer, scan flip-flop with reset, clock gate and three ties, 912 cells and 16,272 um², with no entry for them in any sign-off check (record sp1_spare_cells);
* the spare-cell check (``make spare-check``, in ``make signoff`` and CI), which holds every register to a whole group within 150 um and every spare to its group's ties, seen failing on seven faulty copies;
* a scripted metal-only ECO stage (``make metal-eco``, *Building and testing Tucana-DESP*, section Metal-only ECOs) with its sign-off configuration, whose trial passed frozen, equiv, routing and slack, and then also structure, antenna, electrical, placement, DRC and LVS on its GDS (eco_trial2), and whose copy with a moved cell failed frozen (record e1_metal_eco);
* the own proof that stands in for the sign-off's undecided proof of mutant survivor 12 (section Release 1.3);
* the kit's extra DRC rules on release 1.2's GDS: 862 rules, no marker, in run drc_extra3 (record release_1_2);
* which release chip integration takes, in release 1.2's README and the integration notes.

Release 1.1
-----------

Release 1.1 is commit ``45c1dc6``, not signed off for the same mutant score (runs so11 and rel4, record release_1_1).

Closed in release 1.1:

* power: clock gates on the register file's selects, the SRAM wrappers' read registers and the enables of six other register groups, largest cause first (records w0_power_baseline and w1_clock_gates);
* tracking's placement traced, and planned against the loop-engine cluster (record p2_tracking_placement);
* supply current density checked against the kit's DC limits (*SG13G2 Process Specification*, section 2.15) by ``make em-check`` in ``make signoff`` (record em1_grid_current, integration notes);
* the clock insertion delay brought back to release 1.0's (record w2_clock_latency);
* what moves the CPU time of release 1.0's survivor-16 proof (record m1_mutant_proof).

Release 1.0
-----------

Release 1.0 is commit ``389f173``, signed off in runs so8 (``make signoff`` from a fresh clone: ``SIGNOFF PASS``, ``MAKE SIGNOFF: 10 passed, 0 failed``) and rel2 (``--release``: ``SIGNOFF PASS``), record release_1_0.
Its verdict rests on the runs in which the equivalence proof of its survivor 16 ended within the sign-off's CPU limit of 25 s (record m1_mutant_proof).

Closed before release 1.1:

* the trial netlist at full size, the first full pass, coverage in CI and the six cases of the second review (*Design review*);
* the outline derived from the routed area of the frozen RTL and taken by the flow in microns, with a floorplan check that holds the placed and routed layouts to it;
* global routing without overflow at the frozen outline, and a scripted ECO stage on the routed database (record f_closure);
* SRAM read registers at their pins (``make sram-outputs``), worst paths of each clock, the integrator loop and each SRAM read, and pictures by unit;
* ``make signoff``, which rebuilds everything from a clean checkout and ends with one line that counts the passed and failed steps;
* the bench's idle time (record t1_bench);
* hand-off views with an abstract that leaves the keep-out corner and TopMetal2 to the chip, and an integration trial from the views alone (*Integration notes*, record t_integration_trial).

Building an earlier release
---------------------------

Each earlier release is built again from its commit in a worktree of a full clone, with an empty build folder of its own:

.. code-block:: sh

   git worktree add --detach ../tucana-1.3 cb984f6   # 67996f9 for 1.2, 45c1dc6 for 1.1, 389f173 for 1.0
   make -C ../tucana-1.3 gds                         # make signoff for the whole sign-off as well
   sha256sum ../tucana-1.3/build/layout/tucana_desp.def

Release 2.0 is built the same way from ``3b16208``, as so17 did in a fresh clone.
Releases 2.1 and 2.2 are built from ``88bd88c``: ``make gds`` gives release 2.1's g7 and ``make VARIANT=v gds`` release 2.2's vd2, byte for byte, as runs rb22s and rb22v did in a worktree of that commit at release 2.3.
Release 1.3's ``make gds`` builds release 1.2's layout from the clone's history first, so it needs a full clone, not a shallow one.
Runs rb10w to rb13w built all four this way at release 2.0 and gave each release's recorded routed DEF byte for byte, in 1.9 to 2.4 minutes each (record rb20_release_build).
Earlier, run rb11 built ``45c1dc6`` to GDS in 2.2 minutes and gave so11's routed DEF byte for byte, run rb10 built ``389f173`` in 1.9 minutes and gave the routed DEF of release 1.0's sign-off build, and after release 1.3's changes runs rb10x and rb11x gave the same routed DEFs (record release_1_3).
