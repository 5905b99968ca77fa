spc1: the spare-cell check against a metal-only ECO's edit list
================================================================

Until now the spare-cell check knew nothing of ECOs, so it failed every layout that the metal-only ECO stage makes. On the trial's DEF (eco_trial, record :doc:`e1_metal_eco`) it gave five failures on the two spares that the trial wires in.
The check now takes the edit list in ``SPARE_EDITS`` (commits ``92645eb`` and ``0ebb6c4``):

* A spare that a ``connect`` or ``disconnect`` line names is in use. Each pin that the list names must be on the list's net, or open. The failure names the pin, the net that the list gives and the net found.
* Every other pin of a spare in use, and every pin of the other spares, must be as the spare stage left it. A spare pin on a functional net that the list does not name fails with the old message and a note of what the list says of that spare.
* A tie net may also drive pins that the list puts on it, within the fanout limit of eight. A tie whose own output the list moves leaves its group's other pins on a dead net, and the check says so.
* A group with a cell in use no longer counts as whole. The report gives the reach before and after the edits (worst register, quantiles, histogram in steps of 25 um), names every register left beyond 150 um, and lists the whole groups that an edit may still use without such a register.
* ``rewire`` lines must show in the DEF as well, and ``net`` lines must name nets that the DEF holds.
* A missing list, or a line that the stage would not take (an unknown word, a wrong count of names, a cell edit, a base cell under ``connect``), fails the check before the layout is read.

Without a list the verdicts and messages are those of the old check, which now also prints the quantiles, the histogram and the free groups.

Runs
----

All runs used the flow of ``0ebb6c4`` on one thread.
eco_trial's DEF was read from its build folder, and release 1.2's routed DEF from the release build.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Edit list
     - Result
     - Time
   * - spc1_base
     - release 1.2, routed
     - none
     - ``SPARE CHECK PASS: 76 groups, 16272 um2 (1.76 %)``
     - 7 s
   * - spc1_base_bad
     - release 1.2, routed
     - none
     - ``SPARE CHECK BAD PASS``, 14 cases
     - 157 s
   * - spc1_trial
     - eco_trial
     - ``tests/eco/trial_edits.txt``
     - ``SPARE CHECK PASS: 76 groups, 16272 um2 (1.76 %), 2 spares used``
     - 7 s
   * - spc1_trial_bad
     - eco_trial
     - ``tests/eco/trial_edits.txt``
     - ``SPARE CHECK BAD PASS``, 14 cases, each copy checked against the trial's list
     - 138 s
   * - spc1_trial_none
     - eco_trial
     - none
     - ``SPARE CHECK FAIL: 5 failures``, the same five lines as the old check
     - 5 s
   * - spc1_reach
     - eco_reach (below)
     - ``tests/eco/spare_reach_edits.txt``
     - ``SPARE CHECK FAIL: 69 failures``, all of them registers out of reach
     - 7 s
   * - spc1_placed
     - sp1 after ``10_1_spares``, as CI checks it
     - none
     - ``SPARE CHECK PASS``
     - 3 s
   * - spc1_placed_bad
     - sp1 after ``10_1_spares``
     - none
     - ``SPARE CHECK BAD PASS``, 14 cases
     - 61 s

The bad target reads the layout twice a case, once to write the faulty copy and once to check it, which is most of its time.

The trial's list on eco_trial
-----------------------------

The trial uses the inverter and the NAND2 of group 49, which the report gives as ``used in spare_49: inv_0, nand2_0``.
Group 49 was one of the groups free to use, so no register lost its reach:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the edits
     - After the edits
   * - Whole groups
     - 76
     - 75
   * - Worst register (um)
     - 144.5, ``u_acq.u_sums_2.u_read_register.value[10]``
     - 144.5, the same
   * - Median, 90 %, 99 % (um)
     - 75.4, 110.8, 127.4
     - 76.0, 111.0, 127.5
   * - Registers between 125 and 150 um
     - 130
     - 134
   * - Registers beyond 150 um
     - 0
     - 0
   * - Whole groups free to use
     - 27
     - 25

The 117 registers whose nearest whole group was 49 are now 41.5 to 129.4 um from one, at most 55.2 um further than before.

A group in use in the loop engine
---------------------------------

For the bad case of the reach, ``tests/eco/spare_reach_edits.txt`` puts the buffer of group 30 in front of one load of the sequencer's background program counter, bit 2 (``u_le._01289_`` to ``u_le.u_seq._0478_/A``), which leaves the function as it was.
``make metal-eco`` made it on release 1.2's routed layout as eco_reach (``ECO_DIR=build/eco/reach``) in 11 s, with 3 nets routed again, no router or antenna violation and ``ECO CHECK PASS``.
The setup slack at the rewired pin went from 6.823 to 6.671 ns and the hold slack from 0.345 to 0.396 ns, and the worst slacks of the design did not move.

On eco_reach the check found 69 registers beyond 150 um, all in the loop engine (the sequencer, the discriminator, the MAC, the register file's read selects and registers of the loop engine's top level):

.. code-block:: text

   whole groups after the edits: 75 of 76, in use spare_30
   registers whose nearest whole group is in use: 197, now 83.1 to 189.4 um from one, up to 138.7 um further
   worst register after the edits: u_le.u_disc.combine_dst_q\[3\]$_DFFE_PP0P_, 189.4 um from spare_21 (reach 150 um, 100 registers beyond 140 um, median 76.3 um)
   registers by reach after the edits: 0-25 um 194, 25-50 um 1445, 50-75 um 2247, 75-100 um 2426, 100-125 um 1463, 125-150 um 195, over 150 um 69
   FAIL: register u_le.u_disc.combine_dst_q\[3\]$_DFFE_PP0P_ has no whole group within 150 um after the edits (spare_30 at 57.9 um is in use), the nearest whole group is spare_21 at 189.4 um

``make spare-check-bad`` makes its own copy of the same list by connecting the pins in the database, without wires, so that it also runs on the placed layout in CI.
On release 1.2 that copy gave the same 69 failure lines as the stage's DEF.

Groups free to use
------------------

The stage placed the groups by a greedy cover, and a register seldom has a second whole group within 150 um.
In release 1.2, 49 of the 76 groups are the only whole group in reach of some register, so an ECO that takes a cell from any of them fails the check.
The groups that leave most registers out of reach are 45 (91 registers, tracking's chains), 30 (69, the loop engine), 55 (63), 12 (59, the register file) and 66 (53).
The 27 groups free to use are 00, 03, 08, 09, 22 to 25, 27, 31 to 34, 37, 41, 44, 47 to 49, 51, 53, 58, 60, 61, 64, 65 and 72, and each ECO changes that list (after the trial, 49 is in use and 51 has become the only group in reach of 60 registers).
An ECO should take its cells from a free group where it can, and the report of the check before the ECO says which.

What failed on the way
----------------------

* The first reach list named the buffer's output ``Y``, and the stage stopped on it (``spare_30_buf_0 (sg13g2_buf_4) has no pin Y``). The buffer's output is ``X``.
* The first bad target gave the missing-list case the name of its own report, which the run then wrote, so the check read the report as an edit list.
* A first version reported a pin of group 49 that the list moves off its tie as a load "outside group 49". A pin that the list names is now judged only against the list.

Not checked
-----------

* Timing, routing and the function of an ECO. These stay with the ECO stage and its sign-off configuration.
* A list of pins that the check allows but the stage refuses for another reason (a net left with two drivers, a supply net). The check reads the DEF as it is.
* A base cell's pin that a ``rewire`` line puts on a spare's tie net is taken as a constant on purpose. No ECO has done this yet.
* Several ECOs on one layout, whose lists would be joined into one file. Only the bad target has joined two lists (the layout's and the reach list).
* The ECO stage does not run the check itself, so ``make metal-eco`` still passes a list that leaves registers out of reach.
