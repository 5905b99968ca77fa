rb20, t20 and ci20: release 2.0's layout from scratch, its ECO trial and CI
============================================================================

Release 2.0 is a new base: ``make gds`` lays this commit's RTL out from scratch into ``build/layout``, with synthesis, the stages ``1_floorplan`` to ``14_eco`` and the GDS merge, and takes nothing from history.
Release 1.3's base machinery is gone: the ``BASE_*`` settings, ``flow/release.mk`` with its byte check and base copies, ``eco/base.sha256`` and the edit list ``eco/release_1_3.txt``, which stays in history at ``cb984f6``.
The metal-only ECO stage keeps working on the new base, with a trial edit list that a generator writes for the layout at hand.

Every run below was pinned to four cores (``taskset -c 0-3``) on a machine that other builds loaded at the same time.

The layout
----------

rb20 is the ``gds`` step of ci20, ``make gds`` in a fresh clone of ``70e72ea`` with an empty build folder.
It took 163 s.
In our own build of the same layout the clock tree took 33 s, global routing 20 s and detailed routing 23 s.
The routed DEF has SHA-256 ``24305841...``, the same as the DEF of the build that the trial lists were written from, so the flow gave the same layout twice from scratch.

.. code-block:: text

   global route: overflow of 0 tracks over the adjusted capacity, 0 full gcell edges, worst setup 0.790 ns, worst hold 0.052 ns
   [INFO DRT-0199]   Number of violations = 0.
   eco: nothing to fix, the routed database is kept as it is
   GDS PASS: build/layout/tucana_desp.new.gds

The routed netlist was proved equal to the RTL by ``make equiv EQ_JOB=layout EQ_NETLIST=build/layout/tucana_desp.odb EQ_STAGES=- EQ_KIND=scan`` in 11 s (``EQUIVALENT``, 8 macros compared at their pins).
We also ran sign-off's ``slack`` check alone on rb20 (run slack_rb20, 130 s): 42 of 42 items passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (sp1 with the ECO, so14)
     - Release 2.0 (rb20)
   * - Routed standard cells
     - 48,295, of them 912 spares
     - 46,538, of them 864 spares
   * - Standard-cell area
     - 927,044 um²
     - 854,847 um², of them 15,415 um² spares (1.80%)
   * - Utilisation of the core less keep-out, with macros
     - 52.7%
     - 50.0%
   * - Spare groups
     - 76, 20 cells of four in use
     - 72, none in use; 26 free to use alone
   * - Worst register to a whole group
     - 144.5 um
     - 146.7 um
   * - Global routing overflow, router violations
     - 0, 0
     - 0, 0
   * - Setup, slow corner (sign-off)
     - +0.978 ns
     - +1.010 ns (slack_rb20)
   * - Hold, fast corner (sign-off)
     - +0.054 ns
     - +0.076 ns (slack_rb20)

The release 2.0 figures other than slack come from ci20's floorplan, layout figures and spare checks.

The ECO trial
-------------

The trial list names spare groups, cells and nets of one layout, and the outline and the spare plan are still to change, so ``scripts/eco_trial.py`` writes it.
``make eco-trial-lists`` has the router report the worst setup and hold slack over both modes and both corners at every input pin of the bus read mux (``u_ctrl.u_bridge.*``), on the base's database and SPEF.
The generator keeps the pins that a register drives directly with at least 2 ns of setup and 0.2 ns of hold slack, finds the whole spare groups that no register has as its only one within 150 um, and takes the pin nearest such a group, with an inverter and the NAND2 with its inputs joined as the pair.
It writes four files into ``tests/eco``, each headed as generated:

* ``trial_edits.txt``, the trial;
* ``trial_frozen.toml``, the trial's exceptions for sign-off's frozen comparison, which ``signoff/tucana_desp_eco.toml`` includes through its variable ``edits``;
* ``spare_reach_edits.txt``, a pair from a group that some register has as its only one in reach, for the spare check's bad case;
* ``bad_edits.txt``, the faults that the ECO stage must refuse, on names that the layout holds.

On rb20 it chose spare group 36, 59.6 um from ``u_ctrl.u_bridge._1676_``, whose input A2 is driven by ``u_ctrl.u_registers.u_acq_code_start.value[22]``:

.. code-block:: text

   trial slack: 3280 pins of 926 cells
   whole groups: 72, of them 26 free to use alone
   trial: spare_36 between u_ctrl.u_registers.u_acq_code_start.value\[22\]$_DFF_PP0_ and u_ctrl.u_bridge._1676_/A2, 59.6 um, slack 4.968 ns setup, 0.672 ns hold

t20 is ``make metal-eco ECO_BASE=build/layout ECO_EDITS=tests/eco/trial_edits.txt ECO_DIR=build/eco/trial``, 31 s in ci20.
The stage rerouted four nets, and the comparison with the base found no cell added, removed, resized or moved:

.. code-block:: text

   nets routed again: 4 (_0729_, eco_trial, eco_trial_n, spare_36_tiehi_0_net)
   router violations: 0, antenna violations: 0
   ECO CHECK PASS: no cell added, removed, resized or moved, and a clean route

Slack at the rewired pin in the stage's own timing, in ns:

.. list-table::
   :header-rows: 1

   * - ``u_ctrl.u_bridge._1676_/A2``
     - func_slow setup
     - func_slow hold
     - func_fast setup
     - func_fast hold
   * - base
     - 4.842
     - 1.738
     - 6.770
     - 0.655
   * - trial
     - 4.587
     - 1.811
     - 6.664
     - 0.689

The design's worst slack in every scene was unchanged.
The spare check with the list passed (``make spare-check SPARE_LAYOUT=build/eco/trial/tucana_desp.def SPARE_EDITS=tests/eco/trial_edits.txt``): 2 spares of spare_36 in use, 71 whole groups left, every register still within 150 um of one, the worst at 146.7 um.
``make eco-frozen`` passed sign-off's frozen comparison with the base, 13 of 13 items, with the three cells of ``trial_frozen.toml`` excepted and 4 nets rerouted.

Each check was seen failing once:

.. code-block:: text

   ECO TRIAL LISTS FAIL: written again for build/layout, these differ: build/eco/trial_lists/stale/trial_edits.txt; run make eco-trial-lists
   ECO CHECK FAIL: 1 cells moved; 15 router violations
   METAL ECO BAD PASS: the stage stopped on the bad edit list, and the check failed on the moved cell
   frozen placement: 1 changes: u_rst_core.stage1$_DFF_P_ (was 1529.28 215.46 R0, is 1530.24 215.46 R0)
   ECO FROZEN BAD PASS: the comparison failed on u_rst_core.stage1$_DFF_P_ moved
   SPARE CHECK BAD PASS: the check failed on each of bare group input output cross clock channel wrong unlisted reach, a missing layout, a missing setting, a missing edit list and one it cannot parse

The moved cell of both bad cases is the first register of the core reset's synchroniser, which every layout holds under that name.

CI
--

ci20 is ``.ci/run`` in a fresh clone of ``70e72ea`` with an empty ``HOME``, as CI runs it: 22 passed, 0 failed in 1,690 s (28.2 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Step
     - Time (s)
   * - validate, validate_eco, lock
     - 1, 1, 1
     - checks, checks_bad
     - 12, 78
   * - function
     - 965
     - constraints_bad
     - 2
   * - gds
     - 163
     - early
     - 52
   * - layout
     - 15
     - trial_lists, trial_lists_bad
     - 8, 1
   * - equivalence
     - 12
     - eco_trial, eco_trial_bad
     - 31, 16
   * - spare_check, spare_check_bad
     - 6, 114
     - eco_spare_check
     - 7
   * - survivor_proof, survivor_proof_bad
     - 16, 12
     - eco_frozen, eco_frozen_bad
     - 91, 85

Against ci14 (19.8 minutes) the function step took 191 s more on the four pinned cores, and the checks now read the routed layout where they read release 1.2's placement.

Earlier releases
----------------

Each earlier release was built again from its commit in a git worktree of a full clone under ``/var/cache``, with ``make gds`` in the worktree's own empty ``build``:

.. list-table::
   :header-rows: 1

   * - Run
     - Release, commit
     - Time
     - Routed DEF
   * - rb10w
     - 1.0, ``389f173``
     - 1 min 53 s
     - ``971e6aaa...``, as rb10
   * - rb11w
     - 1.1, ``45c1dc6``
     - 2 min 12 s
     - ``3ee0edef...``, as rb11
   * - rb12w
     - 1.2, ``67996f9``
     - 1 min 53 s
     - ``df4b6a85...``, sp1's
   * - rb13w
     - 1.3, ``cb984f6``
     - 2 min 23 s
     - ``f511a5ed...``, r13's

rb13w built release 1.2 from the clone's history as its base (109 s), passed its byte check and applied ``eco/release_1_3.txt``.
The routed DEFs' SHA-256 in full:

.. code-block:: text

   971e6aaa81e6f9e00e03b7386cf1fc9a7a5485fda685db189cd537ff4e3308dd  1.0  389f173
   3ee0edeff7f02b9520a6a58e86f2b2e0e5ff4a444a8bb60654e92c107780b9b9  1.1  45c1dc6
   df4b6a85510dee3527b032f39663175b526fc4e90ce3efba373db815669706da  1.2  67996f9
   f511a5ed11d28085e3f8d3afe3f456d67d8632956bca1634e9d15026bd82c7bc  1.3  cb984f6

What was not run
----------------

* ``make signoff`` and the whole sign-off on release 2.0; of sign-off only ``slack`` (slack_rb20) and ``frozen`` ran.
* CI without the four-core pin. At 28.2 minutes pinned it is over the 20 to 25 minutes that CI should stay well under, and the function step alone takes 16 minutes of it.
* The trial on a layout with another outline or spare plan. The generator reads groups, kinds, reach and slack from the layout and the settings, and ``make eco-trial-lists-check`` fails until the lists are written again.
* Where every group is free to use alone, the reach list takes all the groups within reach of one register, and the spare check's bad case then expects the failure on the lowest-numbered of them, which is not sure to come first.
