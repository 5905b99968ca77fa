Release 2.3
===========

Release 2.3 mends three faults seen at the ports of ``tucana_desp``, in both macros.
The RTL is ``0d2da39``, and the interface, register map, ``ID``, ports, pins, outlines, keep-outs, clocks and constraints are release 2.2's.
The mends add registers and gates, so both macros are laid out again from scratch: the standard macro as layout g9 and the derivative as layout vd4.

Faults and mends
----------------

Old-track dump in the ``ho_load`` cycle.
The sequencer ignored dumps of the handed-over chain while the handover program was decoded or executed, up to the execute cycle of its NCO-load word, cycle 8 from ``ho_valid``.
The loop engine registers the load, so ``ho_load`` is high in cycle 9, and the old phase's correlator can still pulse ``dump_valid`` in that cycle.
Such a dump was taken as the first dump after the load and discarded in its place, and the partial first period of the new track then ran a whole loop program: a symbol, two history records, a rate update and a verdict, one period early.
The sequencer now keeps a register of the ``ho_load`` cycle and ignores the handed-over chain's dumps through it.

Dropped dump over a waiting dump.
The sequencer kept only a flag for a waiting dump, and the program read ``EI`` to ``LPQ`` from the correlator's dump registers when it ran.
The correlator loaded those registers at every period end, so a dump dropped because the chain's previous dump waited, or arriving while the chain's program read its operands, replaced the waiting dump's values.
The sequencer now gives the correlator of each chain the next state of its waiting flag, and the correlator's dump registers load at a period end only when no dump of the chain waits or runs in the next cycle.
A dropped dump still pulses ``dump_valid`` and sets its flags.
This adds one gate to each chain's dump clock gate and no register.

``STATUS[1]`` at a search start.
The register bank cleared search done in the cycle of the start's write, but the acquisition clears its done level one cycle later, since the start is registered, and in that cycle the old level set the bit again.
Search done now follows the rising edge of the acquisition's done level, and ``STATUS[2]`` reads detection only while search done is set, so a start clears both and an abort leaves both clear.

Tests
-----

The testbench gained one test for each fault, in existing runs, and uses the macro's ports and registers alone, so that it runs on the gate netlists too.
Each failed on the RTL before the mend and passes after it:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Check that failed before the mend
   * - Old-track dump in the ``ho_load`` cycle
     - overlap: chain 0 handed over again with ``LCT`` at 0 and the old period-end sample placed so that its dump pulses with ``ho_load``; the placement is found by trial handovers from the period index in ``TRK_STATUS``
     - "history pointer after the partial first period": 0x03d where 0x03b is expected
   * - Dropped dump over a waiting dump
     - fifo: an ``LE_ISSUE`` of 4,096 repeats holds the programs while both chains take a sample a cycle; chain 0 drops its second dump behind the waiting one, and chain 1's next period end falls in the first words of its own program. Records, symbols and rates are compared with the model's values for the waiting dumps (``tests/plans``)
     - "chain 0 waiting dump dk": ``fffff278`` where ``fffff23a`` is expected, and with chain 1 checked first ``00000a3a`` where ``fffff170`` is expected
   * - ``STATUS[1]`` at a search start
     - axi: ``STATUS[2:0]`` at a search end, after the next start, during its passes, at its end, after a further start and after an abort
     - "first STATUS after the start of a search": 3 where 1 is expected, and 2 after the abort where 0 is expected

The overlap and fifo runs take 5.7% and 5.3% more simulated cycles, and the axi run the same.
The fifo test's plan comes from the model through ``tests/plans/generate.py``, which runs the fifo scenario of ``tests/cases/generate.py`` with its writers silenced, since ``tests/cases`` is locked.

Layout
------

Both macros' first layouts of the new netlist stopped at the routing gate with a few tracks over the adjusted capacity, the standard macro's on the loop engine's edges under the history memory and the derivative's in the corner where the last sum bank's pins, facing north, meet the snapshot's, facing south.
The trials ran to global route at 135 MHz, each from scratch:

.. list-table::
   :header-rows: 1

   * - Trial
     - Macro and change
     - Overflow after repair and further rounds (tracks)
     - Setup (ns)
   * - rx1
     - standard, release 2.2's settings
     - 22, 11, 13 (stops on the rise)
     - +0.395
   * - rx2
     - standard, engine region at 0.38
     - 0
     - +0.462
   * - rx7
     - standard, further rounds kept going past a rise (a script change, not kept)
     - 22, 11, 13, 10
     - +0.396
   * - rx3
     - derivative, release 2.2's settings
     - 5, 10 (stops on the rise)
     - +0.500
   * - rx8
     - derivative, further rounds kept going past a rise (not kept)
     - 5, 10, 8, 7, 7, 9, 10
     - +0.503
   * - rx4
     - derivative, engine region at 0.38
     - 40, 54
     - +0.347
   * - rx5
     - derivative, snapshot 260 um up
     - 4, 8
     - +0.440
   * - rx6
     - derivative, snapshot 280 um up
     - 0
     - +0.468

The first run of rx2 stopped at placement repair on a select net of the register file that removing its buffers had destroyed, since the removal kept the buffer's output net.
The repair now finds each select net again from its register after the removal, which changes nothing where no net is destroyed.
The standard macro takes the engine region at 0.38 and the derivative keeps 0.40 with the snapshot 280 um up (``flow/settings.mk``, ``flow/settings_v.mk``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - bench
     - the twelve runs of the testbench in the simulator (``make bench-sim``) on the mended RTL, and the reworked tests on the RTL before the mend
     - every run ends ``BENCH PASS`` on the mended RTL; on the RTL before the mend the overlap, fifo and axi runs fail at the checks in the table above
   * - g9, vd4
     - ``make gds`` and ``make VARIANT=v gds`` at ``f1674b7``
     - no overflow, no DRC violation after detailed routing; flow setup at 7.407 ns +0.466 and +0.432 ns, hold +0.031 and +0.035 ns; function area 850,026 and 848,457 um²
   * - es1, es2
     - ``signoff run --only logic,layout,timing`` at 135 MHz on g9 and vd4, before the tests were final
     - ``SIGNOFF PARTIAL``, 20 checks passed in each; setup +0.520 and +0.210 ns, power 19.57 and 19.38 mW
   * - so20, so20_135
     - ``make signoff`` from a fresh clone of ``f7a4583`` (``SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``), the two sign-offs side by side
     - g9's routed DEF byte for byte; ``SIGNOFF OPEN`` at both clocks, 27 checks passed, only the mutant score open (lock and record not applicable, the clone standing outside the project's folder and the runs recording); every own check passed. ``MAKE SIGNOFF: 19 passed, 2 failed``, the failed steps being the two verdicts, which pass only on ``SIGNOFF PASS``; the trial ECO kept +0.520 and +0.915 ns with hold at +0.066 ns. 49 minutes, beside sd3 and ci25
   * - sd3, sd3_135
     - ``make VARIANT=v signoff`` the same way
     - vd4's routed DEF byte for byte; ``SIGNOFF OPEN`` at both clocks, 27 checks passed, only the mutant score open; every own check passed. ``MAKE SIGNOFF: 19 passed, 2 failed``, the two verdicts; the trial ECO kept +0.210 and +0.676 ns with hold at +0.054 ns. 55 minutes, beside so20 and ci25
   * - rel10, rel10_135, rel11, rel11_135
     - ``signoff run --release`` at 120 and 135 MHz on each macro, in fresh clones of ``a407027`` beside the project's folder after ``make gds`` and ``make VARIANT=v gds``
     - ``SIGNOFF FAIL`` in all four on the mutant score alone, since a release allows nothing open: 29 checks passed in each, with lock 3 of 3 and the record 18 of 18, in 41 to 46 minutes side by side
   * - wp120_so20, wp120_sd3, wp135_sd3
     - ``make worst-paths`` with sign-off's Liberty on so20's extraction at 8.333 ns, and on sd3's at 8.333 ns and sd3_135's at 7.407 ns
     - ``axi_clk`` +4.181, +4.795 and +3.869 ns; so20's own step at 7.407 ns gave +3.255 ns
   * - sl on so20, so20_135, sd3, sd3_135
     - ``make slack-compare`` on so20's runs and ``make VARIANT=v slack-compare SLACK_CELL_LIBS=platform`` on sd3's, in their clones
     - on g9 the flow reads 0.028 and 0.031 ns less than sign-off on average over the 20 worst endpoints, at most 0.033 ns; on vd4 it reads +0.149 and +0.144 ns more on average, and +0.505 ns more at ``u_ctrl.u_bridge.read_data[24]``, sign-off's worst endpoint at 135 MHz (flow +0.715, sign-off +0.210 ns). The register file's endpoints read about 0.2 ns more in the flow, as in release 2.2. On sign-off's path a221oi_1 and nand4_1 gates of the bus read mux drive 60 and 67 fF with output slews of 1.24 and 1.29 ns, and the register takes 0.49 ns of setup at its slow input. The flow's figures for those nets were not read, so its extraction and its Liberty were not told apart as the cause
   * - drc_extra9, drc_extra10
     - the kit's extra DRC rules on the GDS of g9 and vd4 (``make drc-extra``), built at ``f1674b7``, whose routed DEFs equal so20's and sd3's
     - 862 rules, no marker, 26 and 23 minutes
   * - ci25
     - ``.ci/run`` on a fresh clone of ``f7a4583`` with an empty HOME
     - 35 passed, 0 failed in 22.6 minutes, beside so20 and sd3
   * - tv2, tv2_120, tv3, tv3_120
     - ``make integration-trial`` on so20's and sd3's views in their clones, with the core clock at 7.407 ns and, with ``CORE_PERIOD=8.333`` and the views held as built, at 8.333 ns
     - routed clean and every port within its budget at both corners in all four; least setup margin +5.181 ns (standard) and +5.241 ns (derivative) on the command interface at the slow corner and 135 MHz, least hold margin +0.139 and +0.141 ns on the bus at the fast corner
   * - ci26
     - ``.ci/run`` on a fresh clone of ``4432b09`` with an empty HOME
     - 35 passed, 0 failed in 13.2 minutes on a quiet machine
   * - rb22s, rb22v
     - ``make gds views`` and ``make VARIANT=v gds views`` in a worktree of ``88bd88c``
     - g7's and vd2's routed DEFs byte for byte; against their LEFs, g9's and vd4's keep the size, pins and OVERLAP outline and differ in the obstructions near the edges and in the pins' antenna figures

Figures
-------

From so20 and sd3 at 120 MHz and 135 MHz, against release 2.1's so19 and release 2.2's sd1:

.. list-table::
   :header-rows: 1

   * - Figure
     - g7 (2.1)
     - g9 (2.3)
     - vd2 (2.2)
     - vd4 (2.3)
   * - Power on the workload, 120 / 135 MHz
     - 17.46 / 19.64 mW
     - 17.40 / 19.57 mW
     - 16.80 / 18.90 mW
     - 17.23 / 19.38 mW
   * - ``core_clk`` setup, 120 / 135 MHz
     - +0.899 / +0.444 ns
     - +0.915 / +0.520 ns
     - +0.886 / +0.506 ns
     - +0.676 / +0.210 ns
   * - Hold, fast corner
     - +0.075 ns
     - +0.066 ns
     - +0.053 ns
     - +0.054 ns
   * - Static IR drop, VDD, 120 / 135 MHz
     - 0.056 / 0.063%
     - 0.097 / 0.110%
     - 0.037 / 0.041%
     - 0.056 / 0.063%
   * - Function area
     - 847,824 um²
     - 850,026 um²
     - 844,560 um²
     - 848,457 um²
   * - Synthesized cells
     - 38,703
     - 38,822
     - 38,703
     - 38,822
   * - Wire length
     - 3.49 m
     - 3.58 m
     - 3.64 m
     - 3.80 m
   * - Spare groups
     - 138
     - 139
     - 137
     - 145

The derivative's worst setup path at 135 MHz is now the bus read mux, from ``u_ctrl.u_bridge.access_address[0]`` to ``read_data[24]``, at +0.210 ns; in vd2 it was the handover chain to tracking's carrier NCO at +0.506 ns.
Its wire length grew by 4.4% and its power by 0.48 mW at 135 MHz, and the snapshot's lift of 40 um and the new placement were not told apart.
The standard macro's worst VDD drop sits at a clock balance buffer of ``axi_clk`` near the west edge, at (19.2, 340.7) um, still a fifth of the macro's share of 0.5%.

Sign-off excerpts
-----------------

so20_135::

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: ... synth_cells=38822 cell_area_um2=8.7298e+05 power_mw=19.572 period_ns=7.407 setup_slack_ns=0.5203 hold_slack_ns=0.066071
   SIGNOFF OPEN tucana_desp-135 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

sd3_135::

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: ... synth_cells=38822 cell_area_um2=8.724e+05 power_mw=19.38 period_ns=7.407 setup_slack_ns=0.21013 hold_slack_ns=0.053869
   SIGNOFF OPEN tucana_desp_v-135 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutants' draw is the same in all four runs: survivors 8 (the register file's write selects without their reset), 15, 20, 22 and 24 of all, and 105 of control, and mutant 13, the correlator's dump registers without their reset, proved equivalent.

Not checked
-----------

* The new tests' failures on the RTL before the mend were seen in the simulator through ``make bench-sim``, not in the sign-off's own simulator.
* The tests place their samples from timing calibrated at the ports; the re-handover test assumes that the last old-phase sample's dump would come one cycle after ``ho_load``, which the documents state only as the rule that such a period end gives no dump.
