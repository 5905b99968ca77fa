spc2: the spare-cell plan of release 2.0
=========================================

Release 2.0 is a new base layout, so its spare groups are planned again (specification, section Floorplan, Spare cells).
Release 1.2's plan gave each register one whole group in reach.
On the netlist of ``754de06`` (38,444 synthesized cells, 7,371 registers) it placed 72 groups, of which only 26 could be used alone: every other group was some register's only group within 150 um, so an ECO that took a cell from it would leave that register out of reach.
Its spare flip-flops also had 21 leaves of the clock tree to themselves.

All layouts below are that netlist, laid out to GDS by ``make LAYOUT_DIR=build/exp/NAME gds`` with the detailed route on 4 threads (``DETAIL_ROUTE_THREADS=4``).
spc2_base is the flow of ``754de06``, built in a clone of ``ad1c881``, whose layout stages are the same, and its routed DEF is byte for byte that of a first build at ``754de06``.
spc2 is the flow of ``0878914``.
The other runs are named in the sections below.

The plan
--------

The group loses the clock gate, the flip-flop's inverted output and size 2 of its gates, which takes it from 214.1 to 165.1 um² (the specification gives the reason for each change).
The stage's cover now counts the groups that each register has in reach and goes on until every register has two, then drops the groups that no register needs.
A chosen centre bars its neighbours within a block's width and the placement search, and the stage stops when the groups would exceed 3.0% of the standard-cell area.
On spc2 the stage ran in a second:

.. code-block:: text

   registers: 7371
   groups: 137 by the cover, 133 kept
   registers with fewer than 2 groups in reach: 0
   groups usable alone, as planned: 133 of 133
   budget: 24821 um2 for 802538 um2 of placed cells, 133 groups of 165.1 um2 take 21960 um2
   sites of placed cells under the groups: 3340
   spares: 133 groups, 1463 cells, 21960 um2

We tried the reach on spc2_base's repaired placement, with the stage and the check alone.
Each of these passed the check with every group usable alone:

.. list-table::
   :header-rows: 1

   * - Reach, dense units and the rest (um)
     - Grid (um)
     - Groups
     - Worst register (um)
   * - 120 and 135
     - 20
     - 133
     - 141.7
   * - 125 and 138
     - 20
     - 125
     - 141.1
   * - 130 and 140
     - 20
     - 114
     - 141.1
   * - 135 and 135
     - 20
     - 114
     - 137.6
   * - 120 and 135
     - 10
     - 130
     - 135.9

We kept release 1.2's reach of 120 and 135 um.
The block is now 22.08 um wide, so half of it and the 5 um search fit into the 15 um left to 150 um, and the denser groups stay where most fixes are expected.
The wider reaches save up to 19 groups (3,100 um²), but their margin rests on where the blocks happen to land.

Clock of the spare flip-flops
-----------------------------

The clock-tree stage now builds the tree without the spare flip-flops and then hangs them on register leaves within 150 um.
The spares left over share leaves of their own.
The first version let such a leaf grow from spare to spare, and in spc2_clock150 (the flow of ``12ed9b3``) two leaves spanned about 600 um.
Sign-off's clocks check (``--only slack,clocks,electrical``) failed it:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 152.72 ps (at most 150), spare_030_flop_0/CLK; 8 of 7504 pins over

A leaf now takes the spares within 150 um of the spare that has most of them (``0878914``), so it spans at most 300 um.
spc2_seed, a version that took the first spare of each leaf instead of the best one, made 21 leaves of spares.
On spc2 the stage's spare part took 30 ms:

.. code-block:: text

   spare clock pins: 133, 89 on register leaves up to 144.3 um away, 44 on 19 leaves of their own

The check reports on spc2 and on spc2_tree (the flow of ``bb8975d``, whose tree builder clustered the same spares with the registers):

.. code-block:: text

   spc2       clock tree of clk: 1578 buffers and inverters, 19 of them for spares alone; 1243 leaves, 19 of them for spares alone, and 133 spare sinks
   spc2_tree  clock tree of clk: 1607 buffers and inverters, 37 of them for spares alone; 1269 leaves, 33 of them for spares alone, and 133 spare sinks

The power comes from sign-off's power check (``signoff run ... --only power -j 3``, 6 to 7 minutes each) and ``make power-report`` on each run.
The cells that serve spares alone were summed from the instance table by the same walk of the tree as the check's.

.. list-table::
   :header-rows: 1

   * - Figure
     - spc2_base
     - spc2_tree
     - spc2_clock150
     - spc2
   * - Spare flip-flops
     - 72
     - 133
     - 133
     - 133
   * - Leaves of spares alone
     - 21
     - 33
     - 10
     - 19
   * - Tree cells for spares alone
     - 22, 0.170 mW
     - 37, 0.315 mW
     - 10, 0.135 mW
     - 19, 0.135 mW
   * - Clock tree buffers (power report)
     - 1,625, 5.904 mW
     - 1,655, 6.320 mW
     - 1,617, 6.141 mW
     - 1,626, 6.195 mW
   * - Spare cells
     - 0.372 mW
     - 0.687 mW
     - 0.679 mW
     - 0.682 mW
   * - Total on the workload
     - 16.625 mW
     - 17.351 mW
     - 17.162 mW
     - 17.224 mW
   * - Worst clock slew, typical corner
     - 66.8 ps
     - 65.7 ps
     - 152.7 ps
     - 99.8 ps

Against spc2_tree the spares on register leaves save 0.13 mW of the tree and in all, and the 19 leaves of spares cost 0.135 mW.
spc2_clock250 hung spares on leaves up to 248 um away and left five leaves of spares, for 17.140 mW, but its leaves grew from spare to spare as in spc2_clock150, and a leaf of its spares reached 194 ps in our own timing of the router's extraction.
A branch of 250 um adds about 43 fF to a leaf of registers, against 26 fF at 150 um, so we kept 150 um.
Against spc2_base the plan costs 0.60 mW: the 61 more flip-flops' clock pins take 0.31 mW, and the rest is the tree's.
The tree's power moves by about 0.1 mW between builds that differ only in a few leaves of spares (spc2_seed's buffers took 6.242 mW, spc2's 6.195 mW).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - spc2_base
     - spc2
   * - Routed standard cells
     - 46,538, of them 864 spares
     - 47,215, of them 1,463 spares
   * - Standard-cell area
     - 854,847 um², of them 15,415 um² spares (1.80%)
     - 862,591 um², of them 21,960 um² spares (2.55%)
   * - Groups usable alone
     - 26 of 72
     - 133 of 133
   * - Worst register
     - 146.7 um
     - 141.7 um
   * - Median register
     - 76.7 um
     - 64.1 um
   * - Global routing overflow after repair
     - 2 tracks, 0 after one further route
     - 0
   * - Setup at global routing
     - +0.790 ns
     - +0.772 ns
   * - Setup and hold, routed, the router's extraction
     - +0.791 ns, +0.068 ns
     - +0.832 ns, +0.050 ns
   * - Setup and hold, sign-off
     - +1.010 ns, +0.076 ns
     - +0.747 ns, +0.053 ns
   * - Clock skew, sign-off
     - 0.194 ns
     - 0.235 ns
   * - Router violations
     - 0
     - 0
   * - Sign-off ``--only slack,clocks,electrical``
     - 3 passed
     - 3 passed

Sign-off's setup slack varies between builds more than the plan moves it: spc2_tree gave +1.040 ns, spc2_clock150 +0.890 ns and spc2_seed +0.891 ns.
spc2's worst path is the bus bridge's read data, launched from a gated register whose gate shares a leaf of the tree with the discriminator's gate, a leaf that the tree builder made without any spare.
The other builds' worst paths end in the register file or the history memory's read register.

``make spare-check`` on spc2's routed DEF:

.. code-block:: text

   worst register: u_acq.g_lane\[12\].u_lane.dump\[16\]$_DFF_PP0_, 141.7 um from spare_121 (reach 150 um, 1 registers beyond 140 um, median 64.1 um)
   133 of 133 groups usable alone (100.0 %), all of them
   SPARE CHECK PASS: 133 groups, 21960 um2 (2.55 %), build/exp/spc2/tucana_desp.def

The same check with release 1.2's make-up fails spc2_base on the new rule alone: ``FAIL: 26 of 72 groups usable alone, 36.1 %, under the 75 % that the plan asks for``.

Global routing at the register file
-----------------------------------

Global routing of this commit's layout is at its margin in the register file.
spc2_base itself ended its first route after repair with 2 tracks over and cleared them in one further route.
Five other builds stopped at the routing gate with 1 to 3 tracks over the adjusted capacity, all on gcell edges around x = 350 to 390 um, y = 660 to 765 um, among the register file's cells, and none of them on a spare's net:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against spc2_base or spc2_clock150
     - Overflow at the gate
   * - spc2_base_grid19
     - release 1.2's plan with a grid of 19 um
     - 1 track
   * - spc2_base_search4
     - release 1.2's plan with a search of 4 um
     - 1 track
   * - spc2_clock100
     - spares hung on leaves within 100 um
     - 3 tracks
   * - spc2_dense135
     - spc2_clock100 with a reach of 135 um for every register (114 groups)
     - 3 tracks
   * - spc2_reach125
     - spc2_clock100 with reaches of 125 and 138 um (125 groups)
     - 1 track

The further routes stop as soon as one does not lower the overflow.
Since a grid or search one step away from release 1.2's plan overflows as well, the spares play a small part in this, and spc2, spc2_tree, spc2_clock150, spc2_clock250 and spc2_seed all routed clean.
The margin itself is a matter of the register file's padding or of the further routes, not of the spare plan.

The check
---------

``make spare-check-bad`` on the placed DEF of spc2's plan (``10_1_spares.def``, as CI checks a layout; the clock-tree stage does not change it) failed all 16 cases with their own messages in 90 s, among them the new ones:

.. code-block:: text

   fault alone: 30 groups deleted with their tie nets, spare_088 first, each usable alone when it went, and the rest numbered again, which leaves 77 of 103 groups usable alone
   FAIL: 77 of 103 groups usable alone, 74.8 %, under the 75 % that the plan asks for
   case budget:
   FAIL: the spares take 2.66 % of the standard-cell area, over the limit of 0.5 %

The alone case renumbers the groups that are left, so that it fails on that rule alone.
The group case now deletes every group in reach of one loop register (three on spc2), since one group no longer leaves a register out of reach.
The check writes the trial and reach edit lists for the layout, which the fixed lists of release 1.2's group numbers could not serve.

On release 1.2's placed layout (``build/layout/10_1_spares.def``) the target also failed all 16 cases, in 91 s, under release 1.2's plan.
``make spare-check`` passed that layout and release 1.3's routed layout with its edit list, and reported ``27 of 76 groups usable alone`` on both, before the edits on the second.
The release's layout is held to release 1.2's make-up and asks no share of groups usable alone, since its groups were made to that plan.

What failed on the way
----------------------

* The first two-group cover chose centres 20 um apart whose blocks overlapped, and the stage stopped with ``no room for spare_038 within 5 um of its centre``. A chosen centre now bars its neighbours.
* spc2_clock100, the first layout with the spares on register leaves, overflowed global routing (above).
* spc2_clock150's leaves of spares failed the clock slew limit (above).
* spc2_seed failed sign-off's electrical check on one pin, ``u_acq.u_sums_1.u_macro/A_ADDR[6]`` at 0.5993 ns of slew against 0.5952 ns, driven from 200 um away by an ``sg13g2_o21ai_1`` that the timing repair had made. The router's own extraction kept it under the limit, and no other build has shown it.
* A call of a make target on spc2_base's folder after the settings had changed rebuilt its stages with them, so spc2_base was built again in a separate clone.

Not checked
-----------

* Whole sign-off, the extra DRC rules and equivalence on spc2. Sign-off ran only its power check and ``--only slack,clocks,electrical``.
* How much the slack and the tree's power move between builds of one plan, beyond the builds above.
* A metal-only ECO on a layout of this plan. No edit list of release 2.0 exists yet.
* The outline that is to shrink by about 3%. The stage and the check find the core, macros, blockages, rows and registers by query.
