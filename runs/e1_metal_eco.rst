eco_trial and eco_trial_moved: the metal-only ECO stage on layout sp1
=====================================================================

Layout sp1 is the layout with spare cells (``10_1_spares``, commit ``988da6c``), and release 1.2's (record :doc:`sp1_spare_cells`): 48,295 standard cells, 912 of them spares in 76 groups, eight SRAMs and 111,053 fill cells.
We copied its final database, DEF and ``14_eco.spef`` to ``build/eco/s1_base`` and ran the new stage on that copy, so the trial left sp1 as it was.
The edit is neutral in function and is not a design change: an inverter pair from spare group 49, inserted between bit 17 of the issue-first stamp register and the bus read mux that reads it.

Edit list and choice of net
---------------------------

The net ``u_ctrl._0284_`` is driven by ``u_ctrl.u_registers.u_issue_first_stamp.value[17]`` and loads a hold buffer and input B1 of ``u_ctrl.u_bridge._1634_``, a mux gate of the bus read data.
It is a data net of the core clock, neither clock, scan nor reset.
In sp1's routed timing the mux input had 5.62 ns of setup slack and 0.55 ns of hold slack (worst over both modes and corners), and spare group 49 stands 10.5 um from the driving register.
The second inverter is the group's NAND2 with both inputs joined.
The list is committed as ``tests/eco/trial_edits.txt``:

.. code-block:: text

   net eco_stamp17_n
   net eco_stamp17
   connect spare_49_inv_0 A u_ctrl._0284_
   connect spare_49_inv_0 Y eco_stamp17_n
   connect spare_49_nand2_0 A eco_stamp17_n
   connect spare_49_nand2_0 B eco_stamp17_n
   connect spare_49_nand2_0 Y eco_stamp17
   rewire u_ctrl.u_bridge._1634_ B1 eco_stamp17

The run was ``make metal-eco ECO_BASE=build/eco/s1_base ECO_EDITS=tests/eco/trial_edits.txt ECO_DIR=build/eco/trial``.
Its DEF came out the same byte for byte in the four runs of the stage made while it was written, the last with the flow of ``04bcbb6``.

What the stage changed
----------------------

From ``reports/metal_eco.rpt``:

.. code-block:: text

   pin reconnected: spare_49_inv_0/A: spare_49_tiehi_0_net -> u_ctrl._0284_
   pin reconnected: spare_49_inv_0/Y: open -> eco_stamp17_n
   pin reconnected: spare_49_nand2_0/A: spare_49_tiehi_0_net -> eco_stamp17_n
   pin reconnected: spare_49_nand2_0/B: spare_49_tiehi_0_net -> eco_stamp17_n
   pin reconnected: spare_49_nand2_0/Y: open -> eco_stamp17
   pin reconnected: u_ctrl.u_bridge._1634_/B1: u_ctrl._0284_ -> eco_stamp17
   nets routed again: 4 (eco_stamp17, eco_stamp17_n, spare_49_tiehi_0_net, u_ctrl._0284_)
   router violations: 0, antenna violations: 0

The comparison with the base DEF (``reports/eco_check.rpt``) found no other net with changed wiring, so the router shifted no neighbour:

.. code-block:: text

   cells: 159356 in the base, 159356 after the change, 111053 of them fill
   cells added 0, removed 0, resized 0, moved 0
   die and units: unchanged
   ports: unchanged
   supply nets: unchanged
   nets created 2: eco_stamp17, eco_stamp17_n
   nets reconnected 2: spare_49_tiehi_0_net, u_ctrl._0284_
   nets rerouted 2: spare_49_tiehi_0_net, u_ctrl._0284_
   ECO CHECK PASS: no cell added, removed, resized or moved, and a clean route

The four nets together, before and after (the created nets had no wire before):

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire before (um)
     - Wire after (um)
     - Vias up before
     - Vias up after
   * - Metal1
     - 0
     - 0
     - 9
     - 11
   * - Metal2
     - 12.14
     - 14.69
     - 8
     - 10
   * - Metal3
     - 27.84
     - 49.26
     - 0
     - 0

Metal1 to Metal3 and Via1 and Via2 changed; Metal4, Metal5 and the layers above kept every shape.
The timing that the stage reads from the router's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - sp1
     - eco_trial
   * - Setup slack at ``u_ctrl.u_bridge._1634_/B1`` (ns)
     - 5.624
     - 5.430
   * - Hold slack there (ns)
     - 0.553
     - 0.589
   * - Worst setup, functional mode, slow corner (ns)
     - 1.126
     - 1.126
   * - Worst hold, functional mode, fast corner (ns)
     - 0.061
     - 0.061

``make metal-eco-views`` made the hand-off views from the ECO folder and checked them: ``VIEWS PASS`` and ``PORT TIMING PASS`` at both corners (worst difference 0.010 ns against 0.02 ns).
``make metal-eco-bad`` stopped the stage on ``tests/eco/bad_edits.txt``, with each of the list's six faults named, and failed the check on a copy of the result with the hold buffer ``hold13622`` moved by two sites (``ECO CHECK FAIL: 1 cells moved; 16 router violations``).

Run times, at four threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Stage: edits, incremental global and detailed route, extraction and outputs
     - 9 to 12 s, of which 1.5 s detailed route
   * - DEF comparison
     - 5 to 9 s
   * - GDS merge
     - 13 to 19 s
   * - ``make metal-eco`` in all
     - 28 to 33 s
   * - ``make metal-eco-views`` (views and their checks)
     - 20 s
   * - ``make metal-eco-bad``
     - 14 to 17 s

Sign-off
--------

eco_trial was ``signoff run signoff/tucana_desp_eco.toml -D layout=build/eco/trial -D base=build/eco/s1_base --only frozen,equiv,routing,slack -j 4 --out build/signoff/eco_trial``, with the configuration of ``b08d9f7``, in 4 min 33 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 118 s
   PASS  frozen       14 of 14 items passed, 136 s
           note: netlist: frozen.except allows 3 changes
   PASS  slack        42 of 42 items passed, 261 s
   PASS  routing      6 of 6 items passed, 271 s
   figures: wire_length_um=3.6242e+06 period_ns=8.333 setup_slack_ns=0.99281 hold_slack_ns=0.053429
   SIGNOFF PARTIAL tucana_desp_eco (not signed off): 4 passed; not run: ...

Its frozen figures were ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 4.
equiv proved all 8,039 registers and 115 outputs equal to the synthesized netlist, which we synthesized again for this build folder and which matched sp1's input byte for byte.

eco_trial_moved took the copy from ``make metal-eco-bad``, in which ``hold13622`` stands two sites to the right, with ``--only frozen --out build/signoff/eco_trial_moved`` (1 min 44 s):

.. code-block:: text

   FAIL  frozen       12 of 14 items passed, 102 s
           fail placement: 1 changes: hold13622 (was 1138.56 567.0 MX, is 1139.52 567.0 MX)
           fail base_layers: 2 changes: hold13622 (sg13g2_buf_1 gone from 1138.56 567.0 MX), hold13622 (sg13g2_buf_1 new at 1139.52 567.0 MX)
   SIGNOFF FAIL tucana_desp_eco (not signed off): 0 passed; failed: frozen; not run: ...

Its figures were ``cells_moved`` 1 and ``nets_rerouted`` 4.

What failed on the way
----------------------

* The first stage run stopped at the first reconnection with ODB-0370, since the spare cells and their tie nets are dont_touch. The stage now lifts that mark on the objects that the list edits and sets it again after the edits.
* The first eco_trial kept neither the netlist nor any other item that sees a spare's connections, so ``except = ["spare_49_*"]`` matched no change and frozen failed (``frozen.except names that match no change``). The configuration now also keeps ``netlist``, which lists the two spares and the rewired mux as its only changes, and ``except`` names exactly these three.

eco_trial2
----------

A second sign-off run on the same trial folder took in the layout checks as well, from another checkout at ``cbae9e8``, which named eco_trial's build folder by its full path (``TRIAL_BUILD`` below):

.. code-block:: text

   signoff run signoff/tucana_desp_eco.toml -D layout=TRIAL_BUILD/eco/trial -D base=TRIAL_BUILD/eco/s1_base \
     --only frozen,structure,antenna,electrical,routing,drc,lvs,equiv,slack,placement -j 8 --out build/signoff/eco_trial2

It passed all ten checks in 16.5 minutes (``SIGNOFF PARTIAL tucana_desp_eco (not signed off): 10 passed``), with the same frozen figures (0 cells added, removed, resized or moved, 4 nets rerouted), 0 routing violations, 0 antenna faults, DRC 3 of 3 and LVS 14 of 14 on the ECO's GDS, setup +0.993 ns and hold +0.053 ns.

Not tried
---------

* A change of function, and spares other than an inverter and a NAND2 (the flip-flop, the clock gate and the mux), so the clock tree and scan were never touched.
* An antenna violation on a rerouted net. None arose, so the metal-only cure was not exercised.
* Long reroutes between groups, and the router's failure on untouched nets that ECOs elsewhere have met (a pin without access).
* Sign-off's function, power, IR, clock and constraint checks on the ECO; eco_trial2 ran the logic, layout and timing checks named above.
* The release's own build as the base: the trial ran on a scratch copy of sp1, whose DEF equals release 1.2's, and release 1.1 has no spare cells.
