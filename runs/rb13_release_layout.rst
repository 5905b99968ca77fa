rb13: release 1.3's layout on release 1.2's base
================================================

Release 1.3's layout is release 1.2's routed layout with a metal-only ECO (*Tucana-DESP releases*, section Release 1.3's layout).
We ran ``make gds`` at ``1b38a38`` in an empty build folder.
The edit list was the function-neutral trial list ``tests/eco/trial_edits.txt``, an inverter pair of spare group 49 (record :doc:`e1_metal_eco`), since the release's own list is not yet committed.

The base
--------

``make gds`` unpacked commit ``67996f9`` from the clone's history into ``build/base/1.2`` and ran release 1.2's own ``make gds`` there, with synthesis of release 1.2's RTL, the fifteen layout stages and the GDS merge:

.. code-block:: text

   base: release 1.2 from commit 67996f98dc1febecbca48ee06527ec54923c6571 in build/base/1.2
   base: 119 s
   BASE CHECK PASS: build/base/1.2/build/layout/tucana_desp.def is release 1.2's routed DEF, sha256 df4b6a85510dee3527b032f39663175b526fc4e90ce3efba373db815669706da

The sum in ``eco/base.sha256`` is that of layout sp1's ``14_eco.def`` and ``tucana_desp.def``, which we read again from sp1's build folder before committing it.
The base's ``14_eco.spef`` and routed netlist also equal sp1's byte for byte.
Its GDS has sp1's size and records, and differs only in the dates of the library and its 399 structures.

``make base-check-bad`` changed the last digit of the first placed cell's x in a copy of the DEF (``FILLER_0_1323`` from 645120 to 645121), one byte, and the check failed on it:

.. code-block:: text

   BASE CHECK FAIL: build/base/bad/tucana_desp.def has sha256 bf875ad6127d834d799f557e9996ad57cb0b7a7d6b2e1a4fa008c2188018e367, not release 1.2's df4b6a85510dee3527b032f39663175b526fc4e90ce3efba373db815669706da (eco/base.sha256)
   BASE CHECK BAD PASS: the check failed on the base DEF with one byte changed

In a shallow clone (``git clone --depth 1``) ``make gds`` stopped before anything was built:

.. code-block:: text

   BASE FAIL: commit 67996f98dc1febecbca48ee06527ec54923c6571 (release 1.2), whose sources the base is built from, is not in this clone, which is shallow.
   Fetch the history with 'git fetch --unshallow', or that commit alone with 'git fetch origin 67996f98dc1febecbca48ee06527ec54923c6571'.

After ``git fetch origin 67996f9...`` from the clone's origin the sources unpacked.

The ECO
-------

The stage rerouted the trial's four nets with no cell added, removed, resized or moved, as in e1:

.. code-block:: text

   nets routed again: 4 (eco_stamp17, eco_stamp17_n, spare_49_tiehi_0_net, u_ctrl._0284_)
   router violations: 0, antenna violations: 0
   ECO CHECK PASS: no cell added, removed, resized or moved, and a clean route

Its DEF (SHA-256 ``9faf3bc1...``) came out the same in two runs from an empty build folder, and ``make metal-eco`` into ``build/eco/trial`` on the same base gave the same DEF.
``make eco-frozen`` passed sign-off's frozen comparison with the base in 1 min 23 s: 14 of 14 items, ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, and ``nets_rerouted`` 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Base: release 1.2's ``make gds``
     - 119 s, of which the layout stages 92 s (clock tree 45 s, global route 15 s, detailed route 14 s)
   * - Byte check
     - under 1 s
   * - ECO stage
     - 10 s
   * - Comparison with the base
     - 6 s
   * - GDS merge
     - 13 s
   * - ``make gds`` in all, with the copies of the base's stages
     - 2 min 33 s

A second ``make gds`` took 7.6 s and rebuilt nothing: release 1.2's make found nothing to do, the byte check passed and the copies were equal.
It rebuilt nothing either after ``flow/gds.py``, ``eco/base.sha256`` and the edit list were touched, since every step goes by the sums of its inputs.

Downstream targets
------------------

On the resulting ``build/layout`` we ran ``make synth``, ``views``, ``views-check``, ``scan-shift`` on the ECO's database, ``layout``, ``layout-check``, ``layout-check-routed``, ``sram-outputs``, ``clock-report``, ``clock-report-bad``, ``tracking-trace-bad``, ``unit-pictures``, ``routed-picture`` and ``gds-check-bad``, and each passed.
A first ``sram-outputs`` had stopped on a missing ``10_repair_place.def``, since that check reads the file as it stands, so ``make gds`` now brings the base's stages from global placement to global routing along.

CI
--

CI on a clean clone of ``310c2f9``, run by ``.ci/run`` with an empty ``HOME``, took 9 min 49 s and passed 14 of 15 steps.
Its layout step built release 1.2's base in ``build/base/1.2`` as far as global placement in 37 s, the spare cells followed in 4 s, and the base's placed netlist was proved equal to release 1.2's RTL in 11 s.
The function step failed, because every bench run stops at its first register read:

.. code-block:: text

   fail run/test=normal: BENCH FAIL ID (0000): expected 54440100, got 54440200 (cycle 31)
   failed: function
   14 passed, 1 failed

This commit's RTL reads version 2 in ``ID[15:8]``, and the bench still expects version 1.
The sign-off's function checks in CI now run with 4 jobs.

What failed or was not run
--------------------------

* CI's function step, on the bench's expected ``ID``, as above.

* ``make route-gate-bad`` fails, because global routing of the base's clock tree stage leaves no overflow even without the reroute rounds. Release 1.2's own Makefile fails the same way on its own layout, so the bad case no longer fits the layout with spare cells. It is in neither CI nor ``make signoff``.
* The spare check of ``make signoff`` fails on the ECO layout with five failures on group 49's rewired pins, since the check does not read ``SPARE_EDITS`` yet.
* We did not run ``make signoff`` or the whole sign-off on this layout.
