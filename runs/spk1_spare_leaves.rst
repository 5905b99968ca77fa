spk1: spare flip-flops on register leaves
=========================================

The clock-tree stage keeps the 136 spare flip-flops off the tree while the tree builder runs, then hangs each on a register leaf of ``clk`` that has room under the fanout limit of eight and lies within ``SPARE_CLOCK_REACH`` (150 um).
The spares left over share leaves of their own.
Release 2.0's layout had 23 such leaves, and we counted them again at the 135 MHz setting of release 2.1 (``CORE_PERIOD = 7.407``).

All layouts are the netlist of ``make synth`` at ``4e980a9``, laid out by ``make LAYOUT_DIR=build/exp/NAME gds`` with the detailed route on 4 threads (``DETAIL_ROUTE_THREADS=4``).
spk0 is the flow of ``4e980a9``, built in a work tree of that commit.
spk1 is the flow of ``0ceac5b``.
spk1z (``SPARE_MOVE_LATENCY=0``) and spk1b005 (``SPARE_MOVE_LATENCY=0.05``) are that flow, run to ``11_clock_tree`` only.

The count at 135 MHz
--------------------

We counted in two ways on spk0's ``11_clock_tree``: the stage's own summary line, and the spare check's walk of the tree (``make spare-check SPARE_LAYOUT=build/exp/spk0/11_clock_tree.def``).
Both give 26 leaves of spares alone, against 23 in release 2.0:

.. code-block:: text

   spare clock pins: 136, 77 on register leaves up to 147.0 um away, 59 on 26 leaves of their own, 7 of them below a register leaf
   clock tree of clk: 1540 buffers and inverters, 26 of them for spares alone; 1239 leaves, 26 of them for spares alone, and 136 spare sinks

Cause
-----

A spare may only join a leaf that comes from ``clk`` through buffers alone.
A leaf behind a clock gate would clock the spare only while that gate is open, and the spare check rejects such a clock.
We dumped spk0's tree with the placement estimate and found that few leaves qualify:

* 1,205 leaves clock registers of ``clk``, but 1,112 of them sit behind the 107 clock gates. The other 93 clock 591 of the 7,266 registers.
* 48 of the 59 spares left over have no free-running register leaf within 150 um. The nearest lies 150.4 to 498.9 um away.
* The other 11 have 1 to 14 such leaves in reach, and every one of them is full.
* The nets that feed the clock gates are free-running, but the gates' clock pins are reached 0.66 to 1.46 ns into the cycle against 1.79 to 2.11 ns at the registers (slow corner). A spare there would be clocked several hundred ps early, so we did not offer those nets.

A maximum flow over the leaves' room, on the same dump, bounds what the rule allows: 79 spares on register leaves when only spares are reassigned, against the stage's 77, and about 83 when registers may move within 150 um to leaves clocked within 0.03 ns of them.
The 48 spares out of reach stay on leaves of their own whatever the stage does within the reach rule.

Fix
---

The stage keeps the nearest-first pass and then tries each spare left over that has register leaves in reach.
A breadth-first search runs from those leaves to the nearest leaf with room.
Each step of the chain moves a spare to another leaf within its own reach, or a register to another leaf within 150 um whose registers are clocked within ``SPARE_MOVE_LATENCY`` (0.03 ns) of it.
Chains of spares alone are tried first.
After a chain with registers the placement estimate is redone, and the chain is undone when any register on the leaves it touched moved by more than 0.03 ns, or when a spare on a leaf that lost a register is no longer within 150 um of a pin of that leaf.
A register is moved at most once.

The stage now writes one line for each leaf of spares alone to its log and to ``reports/spare_leaves.rpt``, with each spare's reason:

.. code-block:: text

   clknet_spares_11 fed from clknet_6_3__f_clk: spare_030_flop_0 no register leaf within 150 um (nearest 220.3 um); spare_042_flop_0 every register leaf within 150 um is full (2), and the moves that free a place shift a register by 0.034 ns or more

In spk1 five spares got a place this way: two by moving a spare, and three by moving six registers of the loop engine's sequencer (``u_le.u_seq``), at 0.027 to 0.030 ns.
103 chains were undone at 0.032 to 0.084 ns, which took the stage from 30 to 69 s.

Results
-------

Timing and power come from ``signoff run signoff/tucana_desp.toml -D grade=135 -D layout=build/exp/NAME --only timing,power -j 4`` (both SIGNOFF PARTIAL, every check run passed), and the power split from ``make power-report`` on each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - spk0
     - spk1
   * - Spares on register leaves
     - 77 of 136
     - 82 of 136
   * - Leaves of spares alone (stage and spare check)
     - 26
     - 24
   * - of them below a register leaf
     - 7
     - 5
   * - Registers moved, largest shift
     - none
     - 6, 0.030 ns
   * - Setup, sign-off (ns)
     - +0.378
     - +0.364
   * - Hold, sign-off (ns)
     - +0.078
     - +0.067
   * - Worst clock slew, typical corner (ps)
     - 132.2
     - 122.8
   * - Clock tree buffers (mW)
     - 6.470
     - 6.491
   * - Buffers of the leaves of spares alone (mW)
     - 0.229
     - 0.209
   * - Total on the workload (mW)
     - 18.885
     - 18.900
   * - Spare check
     - pass
     - pass

The trials at the stage show what the latency bound buys:

.. list-table::
   :header-rows: 1

   * - Run
     - Bound (ns)
     - On register leaves
     - Leaves of spares alone
     - Registers moved
   * - spk0
     - (no moves)
     - 77
     - 26
     - 0
   * - spk1z
     - 0
     - 79
     - 25
     - 0
   * - spk1
     - 0.03
     - 82
     - 24
     - 6
   * - spk1b005
     - 0.05
     - 84
     - 23
     - 8

We kept 0.03 ns, a fifth of the tree builder's skew bound.

Neither worst path involves a moved register.
Setup is limited in both by the history memory's read data into its read register, and the worst hold in spk1 is from ``u_ctrl.u_long_code_arbiter.mem_address[4]`` into the long-code memory's address, on a leaf that the change did not touch.
Timed on sign-off's fast extraction, the paths from and to the six moved registers keep at least 0.108 ns of hold (0.136 ns in spk0), and their setup slack is at least 2.42 ns at the slow corner.

Two fewer leaves save 0.020 mW in their buffers, but the tree as a whole draws 0.021 mW more.
The five spares now load register leaves through branches of their own, and the register leaves' nets grew from 17.2 to 17.4 pF in sign-off's typical extraction.
That costs about as much as the two leaf buffers saved.
The change puts spares on register leaves wherever the reach rule and the latency bound allow, but it does not lower the clock power.

Leaves that stay
----------------

Every leaf below is in spk1's ``reports/spare_leaves.rpt``.
The figure after a group number is the distance to the nearest free-running register leaf, in um.
Otherwise the note says how many full leaves lie within 150 um and why no chain freed a place.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Fed from
     - Spare groups
   * - ``clknet_spares_0``
     - ``clknet_5_2__f_clk``
     - 126 (302.8), 125 (258.8), 129 (305.2), 123 (290.8), 127 (227.1)
   * - ``clknet_spares_1``
     - ``clknet_6_5__f_clk``
     - 005 (412.4), 009 (405.9), 003 (466.9), 006 (498.9)
   * - ``clknet_spares_2``
     - ``clknet_6_0__f_clk``
     - 020 (360.5), 022 (278.4), 021 (250.5), 013 (475.0)
   * - ``clknet_spares_3``
     - ``clknet_6_1__f_clk``
     - 024 (313.3), 025 (285.0), 026 (296.9), 031 (226.0)
   * - ``clknet_spares_4``
     - ``clknet_6_7__f_clk``
     - 096 (257.3), 093 (161.5), 098 (371.8), 097 (381.1)
   * - ``clknet_spares_5``
     - ``clknet_6_4__f_clk``
     - 008 (225.4), 002 (1 full leaf, no move), 012 (367.3)
   * - ``clknet_spares_6``
     - ``clknet_6_2__f_clk``
     - 017 (150.4), 019 (191.2), 023 (226.2)
   * - ``clknet_spares_7``
     - ``clknet_6_7__f_clk``
     - 050 (158.6), 046 (164.9), 060 (174.4)
   * - ``clknet_spares_8``
     - ``clknet_6_11__f_clk``
     - 102 (167.5), 099 (247.9), 107 (156.4)
   * - ``clknet_spares_9``
     - ``clknet_5_1__f_clk``
     - 117 (181.6), 111 (191.2), 120 (180.1)
   * - ``clknet_spares_10``
     - ``clknet_6_7__f_clk``
     - 028 (262.2), 032 (166.7)
   * - ``clknet_spares_11``
     - ``clknet_6_3__f_clk``
     - 030 (220.3), 042 (2 full leaves, moves shift 0.034 ns)
   * - ``clknet_spares_12``
     - ``clknet_5_2__f_clk``
     - 122 (171.2), 124 (153.7)
   * - ``clknet_spares_13``
     - ``clknet_5_2__f_clk``
     - 134 (183.4), 135 (214.5)
   * - ``clknet_spares_14``
     - ``clknet_6_6__f_clk``
     - 000 (159.8)
   * - ``clknet_spares_15``
     - ``clknet_6_7__f_clk``
     - 035 (200.6)
   * - ``clknet_spares_16``
     - ``clknet_6_8__f_clk``
     - 080 (185.6)
   * - ``clknet_spares_17``
     - ``clknet_6_10__f_clk``
     - 083 (158.8)
   * - ``clknet_spares_18``
     - ``clknet_6_9__f_clk``
     - 108 (4 full leaves, no move)
   * - ``clknet_spares_19``
     - below ``clknet_leaf_114_clk``
     - 118 (194.0)
   * - ``clknet_spares_20``
     - below ``clknet_leaf_31_clk``
     - 121 (1 full leaf, no move)
   * - ``clknet_spares_21``
     - below ``clknet_leaf_31_clk``
     - 130 (2 full leaves, no move)
   * - ``clknet_spares_22``
     - below ``clknet_leaf_29_clk``
     - 131 (306.7)
   * - ``clknet_spares_23``
     - below ``clknet_leaf_29_clk``
     - 132 (1 full leaf, no move)

Open points
-----------

* A leaf of spares alone has its buffer at the middle of its spares and is fed from the nearest net one level above the register leaves with room. That net is often far away. The input wires of the 24 leaves in spk1 run 172 to 805 um from the buffer to the nearest pin of that net (8.2 mm in all, 8.0 mm in spk0), and each such net clocks several register leaves. In spk0 the 832 um branch of ``clknet_spares_18`` on ``clknet_6_10__f_clk`` made the leaves below that net later, ``clknet_leaf_105_clk`` by 72 ps. In spk1 that branch went elsewhere, and the hold repair then put a 0.62 ns delay cell on ``cmd1_ready`` into ``u_ctrl.u_symbol_1.level[1]``, which took the stage's setup from +0.333 to +0.248 ns. The leaves of spares alone thus shift register latencies by more than the bound we set on the moves.
* 48 spares are beyond 150 um of any free-running register leaf, because most registers are behind clock gates. Only a change to the spare plan or to the reach rule can put them on register leaves.

Not checked: sign-off beyond timing and power, DRC, LVS, equivalence and the ECO flow.
The detailed route ran on 4 threads, not the flow's 8.
