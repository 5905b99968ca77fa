ck1: planned clock-tree leaves
==============================

Release 2.1's layout g7 has 1,371 leaf buffers on ``clk`` by the tree builder's count, where other layouts of the same flow had 1,259 to 1,292.
At 120 MHz its tree takes 6.61 mW of sign-off's 17.46 mW on the workload (so19's power report), against 5.97 mW in those layouts, and at 135 MHz the block has 0.36 mW left to the 20.0 mW goal.
The tree builder clustered the leaves by itself.
This record plans the leaves from the kit's Liberty and g7's register placement, adds the plan as settings that a layout may take, and tries it on g7's placement.
The release's layout does not change.

Runs
----

Every trial is the clock-tree stage on a copy of g7's ``10_1_spares.odb`` (so19's layout folder), run by ``make clock-tree LAYOUT_DIR=build/exp/NAME`` at 135 MHz (``CORE_PERIOD = 7.407``) with the plan's two settings on the command line, and reported by ``make clock-report`` on its ``11_clock_tree.odb``.
ck0 has no plan and gave g7's ``11_clock_tree.def`` byte for byte (sha256 ``77e99a68...``).
The trials ran before the settings were committed, with the same options given to the tree builder. ck1 and d190a120 ran again at ``6f5039d`` and gave the same stage DEF.
ck1 and d190a120 were also routed to the ECO stage, with the detailed route on 4 threads.

The clock report
----------------

``scripts/clock_report.tcl`` walks each clock's tree from its port through buffers, inverters and clock gates.
A leaf is a buffer or inverter that clocks a flip-flop, so the count leaves out the buffers that drive clock gates alone, which the tree builder counts as leaves too.
g7 has 1,359 such leaves on ``core_clk``, 21 of them for spares alone, and 19 on ``axi_clk``.
The report also gives each tree's buffers and gates, the flip-flops per leaf, the worst slew at a flip-flop's clock pin, and the latency of the registers with the spare flip-flops and the SRAMs apart.

At the typical corner (``TYPICAL_LIB_FILES``) it adds the tree's power, buffers and gates, from the timer's power report.
The activity is set as follows:

* Every pin above the clock gates toggles twice in each period of its clock, as in sign-off's workload.
* Below a gate, the pins toggle in the share of cycles that the gate is open on the workload, which ``flow/clock_gate_duty.txt`` lists for each of the 110 gates. ``make clock-gate-duty`` writes it from a sign-off run's power report, here so19 (120 MHz). It follows the RTL and the workload, not the layout.
* A second column gives the gated part with every gate open.
* Other nets keep the timer's default activity. Of the tree's cells only the gates' enable pins see it.

The report fails when a tree cell has no Liberty cell or a gate has no duty in the table.
``make clock-report-bad`` shows it failing on a layout without a tree, on a typical Liberty without ``sg13g2_buf_8`` and on a duty table without one gate, and the table's target failing on a power report whose gate list was cut.

On g7's routed layout at 120 MHz the report agrees with sign-off's power report of so19 to within 2%:

.. list-table::
   :header-rows: 1

   * - g7, 120 MHz, typical corner (mW)
     - so19 power report
     - Clock report
   * - Free-running part, with the gates
     - 3.900
     - 3.979
   * - Gated part
     - 2.708
     - 2.748
   * - Tree
     - 6.612
     - 6.727
   * - Worst clock slew at a flip-flop (ps)
     - 80.2
     - 80.5

The report extracts with the router's rules and the kit's typical Liberty, while sign-off uses its own extraction and the platform's copy of that Liberty.
With every gate open, g7's gated part would take 17.36 mW at 120 MHz, so the gate duties weigh more than anything else in the figure.

What bounds g7's leaves
-----------------------

The tree builder aims at 92.5 ps at the register clock pins and at eight pins a leaf.
It meets the aim at the slow corner.
The kit's Liberty gives these figures:

* ``default_max_fanout`` is 8, so a leaf drives eight pins at most.
* A flip-flop's clock pin (``sg13g2_sdfrbpq_1``) is 2.75 fF at the slow corner and 2.94 fF at the typical one.
* ``sg13g2_buf_4`` rises more slowly than it falls. With a 97 ps input slew its output rises in 32 ps at 1 fF and 165 ps at 94 fF at the slow corner (1.44 ps/fF), and in 23 and 107 ps at the typical corner (0.92 ps/fF). Sign-off's limit of 150 ps at the typical corner is reached at about 136 fF.
* The flip-flop's clock-pin energy changes by under 4% between 19 and 329 ps of clock slew, so a slower leaf costs the registers almost no power.

At the slow corner 92.5 ps is reached at 43 fF, of which eight clock pins take 22 fF.
g7's 126 leaves of eight flip-flops bear this out: 40.2 fF and 85.5 ps at the slow corner (57 ps at the typical one) at the median.
At the placement estimate a leaf's wire takes 0.21 fF per um of its flip-flops' half-perimeter (median of the 670 leaves with six or more flip-flops, quartiles 0.19 and 0.23).
The 21 fF left for the wire therefore allow a half-perimeter of about 100 um.

Only flip-flops behind the same gate, or on the same free-running tree, can share a leaf.
The 7,509 flip-flops of both clocks, spares included, fall into 112 such groups, which need 952 leaves when each leaf is filled to eight.
In g7's placement a flip-flop and the 7 nearest of its group span a half-perimeter of 86 um for the median flip-flop, 113 um at three quarters and 172 um at nine in ten.
Only 66% of the flip-flops have seven others of their group within 100 um, so the aim, not the fanout, keeps the leaves at 5.45 flip-flops on average.

The plan
--------

We keep the cluster size at eight, the Liberty's limit, and give the tree builder a higher slew aim and a cluster span to fill up to.

* Aim at 120 ps at the slow corner (``CTS_LEAF_SLEW = 0.12``). A leaf may then carry 62 fF, and the same leaf rises in about 80 ps at the typical corner, which leaves 70 ps of sign-off's limit for the spare flip-flops that the clock-tree stage hangs on free-running leaves afterwards (a branch of up to 150 um, about 26 fF, each) and for the routes.
* Eight clock pins take 22 fF of the 62 fF, and 40 fF of wire allow a half-perimeter of about 190 um. 93% of g7's flip-flops have seven others of their group within 190 um.
* Fill the clusters up to a span of 180 um (``CTS_CLUSTER_DIAMETER = 180``). At 190 um (run d190a120) eight leaves of spares found no net above the register leaves with room and hung below register leaves, and after routing one register leaf reached 143.4 ps at the typical corner. At 180 um none did (ck1).

Both settings are empty for the standard macro, whose routed DEF from ``make gds`` stays ``9c01cd27...af5b3``.
The derivative ``tucana_desp_v`` takes the plan in ``flow/settings_v.mk``.

Trials
------

All figures are at the clock-tree stage with the placement estimate.
Power is the tree's at the typical corner on the workload's gate duties, and slew the worst at a flip-flop at the typical corner.
Setup is the stage's worst in ``func`` at the slow corner and hold its worst at the fast corner.
The diameter is in um and the aim in ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Diameter
     - Aim
     - Leaves of ``core_clk``
     - Per leaf
     - Power (mW)
     - Slew (ps)
     - Setup (ns)
     - Hold (ns)
   * - ck0
     - -
     - (92.5)
     - 1,359
     - 5.45
     - 7.909
     - 94.1
     - +0.434
     - +0.094
   * - d40
     - 40
     - (92.5)
     - 2,950
     - 2.51
     - 10.526
     - 111.8
     - +0.405
     - +0.100
   * - d60
     - 60
     - (92.5)
     - 2,125
     - 3.48
     - 8.855
     - 90.9
     - +0.452
     - +0.100
   * - d80
     - 80
     - (92.5)
     - 1,657
     - 4.47
     - 7.906
     - 91.1
     - +0.472
     - +0.099
   * - d100
     - 100
     - (92.5)
     - 1,424
     - 5.20
     - 7.490
     - 108.6
     - +0.366
     - +0.100
   * - d120
     - 120
     - (92.5)
     - 1,331
     - 5.56
     - 7.599
     - 133.2
     - +0.195
     - +0.100
   * - d200
     - 200
     - (92.5)
     - 1,304
     - 5.68
     - 7.626
     - 133.0
     - +0.433
     - +0.095
   * - a120
     - -
     - 120
     - 1,196
     - 6.19
     - 7.164
     - 211.2
     - +0.411
     - +0.100
   * - d120a120
     - 120
     - 120
     - 1,270
     - 5.83
     - 7.671
     - 107.6
     - +0.307
     - +0.097
   * - d150a120
     - 150
     - 120
     - 1,207
     - 6.13
     - 7.427
     - 105.5
     - +0.402
     - +0.100
   * - ck1
     - 180
     - 120
     - 1,185
     - 6.25
     - 7.299
     - 116.6
     - +0.433
     - +0.100
   * - d190a120
     - 190
     - 120
     - 1,182
     - 6.26
     - 7.212
     - 194.2
     - +0.480
     - +0.098
   * - d170a150
     - 170
     - 150
     - 1,169
     - 6.33
     - 7.568
     - 210.0
     - +0.305
     - +0.100

A span alone fills the leaves only as far as the default aim allows, 5.6 to 5.7 flip-flops from 120 um on.
At d150 and d300 (not in the table) the tree came out 0.37 and 0.16 ns later at the latest register, which shows how far one setting can move the tree builder's result.
Without a span (a120) two spare flip-flops were clocked 0.42 ns after the latest register, and the leaves that took spares rose in 211 ps.
At 150 ps (d170a150) the spares' branches took a leaf to 210 ps.
Every over-limit slew in the table is on a free-running leaf that took spare flip-flops after the tree was built.

With and without the plan
-------------------------

On g7's placement at 135 MHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - ck0 (g7's tree)
     - ck1 (plan)
   * - Leaf buffers of ``clk``, tree builder's count
     - 1,371
     - 1,196
   * - Leaves of ``core_clk`` and ``axi_clk``, clock report
     - 1,359 and 19
     - 1,185 and 20
   * - Tree power, free, gated and whole (mW)
     - 4.664, 3.245, 7.909
     - 4.114, 3.186, 7.299
   * - Gated part with every gate open (mW)
     - 20.260
     - 19.494
   * - Latest register, slow and typical corner (ns)
     - 2.107, 1.452
     - 1.958, 1.343
   * - Mean register latency, slow (ns)
     - 1.833
     - 1.734
   * - Skew over the registers of ``core_clk``, slow (ns)
     - 0.345
     - 0.324
   * - Skew over the registers of ``axi_clk``, slow (ns)
     - 0.066
     - 0.165
   * - Worst clock slew at a flip-flop, slow and typical (ps)
     - 142.7, 94.1
     - 175.0, 116.6
   * - Setup and hold in ``func`` (ns)
     - +0.434, +0.094
     - +0.433, +0.100
   * - Setup and hold in ``shift`` (ns)
     - +25.636, +0.094
     - +25.647, +0.100
   * - Tree wire of ``clk``, tree builder's count (um)
     - 225,991
     - 221,228
   * - Spares on register leaves, leaves of spares alone
     - 94, 21
     - 89, 24

Routed to the ECO stage, ck1 ended with no router violation and no ECO fix.
Against release 2.1's routed layout (g7, reported by the same script on the layout that ``make gds`` builds again byte for byte):

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - g7
     - ck1 routed
   * - Tree power at 135 MHz (mW)
     - 7.568
     - 6.933
   * - Tree power at 120 MHz (mW)
     - 6.727
     - 6.163
   * - Latest register, slow corner (ns)
     - 1.890
     - 1.755
   * - Skew over the registers of ``core_clk``, slow (ns)
     - 0.282
     - 0.283
   * - Worst clock slew at a flip-flop, typical (ps)
     - 80.5
     - 95.1
   * - Setup and hold at the ECO stage, router's extraction (ns)
     - +0.445, +0.039
     - +0.490, +0.050

The plan saves 0.56 mW at 120 MHz and 0.64 mW at 135 MHz in the report's figures, about 8% of the tree.
Most of it is in the free-running part (0.58 of the 0.64 mW at 135 MHz), where fewer leaves need fewer branches above them.
Of the 174 leaves of ``core_clk`` that the plan saves, 138 are behind gates, which are closed in most cycles of the workload, and 36 are free-running.

Open points
-----------

* The clock-tree stage still hangs a leaf of spares below a register leaf where no net above the register leaves has room. Fuller leaves leave fewer such nets, and d190a120 shows what that can do to the slew. The stage does not look at a leaf's load when it adds a spare.
* The plan lowers the insertion delay by about 0.13 ns at the slow corner, so the derivative's hand-off views differ from release 2.1's. The SRAM clocks follow the registers' mean and need no setting.
* ``axi_clk``'s tree gets the same slew aim, and its skew grew from 0.066 to 0.165 ns at the slow corner, within the tree builder's bound of 0.15 ns plus its routing reserve.

Not checked
-----------

* The plan on the derivative's own placement, which does not exist yet, and on any placement but g7's.
* Sign-off on ck1. Its power figures are the clock report's, which read g7 2% above sign-off.
* DRC, LVS, equivalence and the spare check on ck1's routed layout.
