r13: release 1.3 as a metal-only ECO on layout sp1
===================================================

Release 1.3 adds two error flags, ``ERRORS[5]`` and ``ERRORS[6]``, set by a dropped tracking dump of chain 0 and chain 1 together with ``ERRORS[3]``, and reads interface version 2 in ``ID[15:8]`` (*Tucana-DESP interface*, sections Registers and Error flags).
The RTL change is commit ``f349797``: a two-bit register ``dump_dropped_chain`` in the sequencer beside ``dump_dropped``, and seven bits of ``errors`` in the register bank.
The layout change is the edit list ``eco/release_1_3.txt`` on release 1.2's routed layout sp1, in the metal layers alone.

Run r13 is ``make metal-eco ECO_BASE=build/eco/sp1_base ECO_EDITS=eco/release_1_3.txt ECO_DIR=build/eco/r13`` at ``a06ff03``, on a copy of sp1's database, DEF and ``14_eco.spef`` (DEF SHA-256 ``df4b6a85...``).
The stage took 10 s, its comparison with the base 7 s and the GDS 15 s.

What the netlist offered
------------------------

We read the gates around each point of the change in sp1's netlist and evaluated the decode nets over the register bank's index and state bits, so each net below is known by its function and not by its name:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Fanout before
   * - ``u_le.u_seq._0439_``
     - chain 0's dump drop, inverted
     - 1
   * - ``u_le.u_seq._0438_``, ``_0423_``
     - chain 1's qualified dump, inverted, and the engine able to take it
     - 1, 2
   * - ``u_ctrl.u_registers._0184_``
     - write strobe of ``ERRORS``
     - 5
   * - ``net2114``, ``net2122``
     - copies of the bus write-data bits 5 and 6
     - 6, 6
   * - ``u_ctrl._0556_``, ``net8328``
     - the register bank in its execute state
     - 2, 6
   * - ``u_ctrl._0595_``, ``u_ctrl.u_bridge._0290_``
     - register index 3 (``ERRORS``) and 0 (``ID``)
     - 3, 5
   * - ``net5537``, ``u_ctrl.u_bridge._0379_``, ``net5538``, ``net5539``
     - the read data of bits 5, 6, 8 and 9 ahead of the bridge's read-data registers
     - 1 each

Chain 1's drop term had no net of its own, since synthesis had merged it into the OR that feeds ``dump_dropped``, so a NOR2 rebuilds it.
The old read data is zero at ``ERRORS`` in bits 5 and 6, so an AND-OR adds each flag there.
At ``ID`` it is one in bit 8 and zero in bit 9, so an XOR2 with the ID select inverts both.
Every leaf of the core reset tree drives eight pins, the Liberty fanout limit, so each group's buffer takes one register's place on a leaf and drives that register and the group's flip-flop.
The execute-state net ``u_ctrl._0555_`` was the first choice for the selects, but it drives seven pins already; ``_0556_`` and ``net8328`` have the same function and room.

Choice of groups
----------------

Four flip-flops need four groups, each group having one.
We ran the stage with nine sets of groups and compared the worst slack over every edited endpoint in each scene, with the count of registers that would lose their last whole group within 150 um (an estimate from cell positions; the spare check gave 0 for the set taken):

.. list-table::
   :header-rows: 1

   * - Try
     - Groups (drop 0, drop 1, flag 5, flag 6)
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
     - Registers out of reach
   * - A
     - 32, 27, 40, 39
     - 1.668
     - 0.275
     - 27.382
     - 0.275
     - 105
   * - B
     - 24, 16, 40, 39
     - 1.825
     - 0.323
     - 27.408
     - 0.323
     - 83
   * - C
     - 27, 24, 32, 37
     - 1.808
     - 0.242
     - 27.380
     - 0.242
     - 87
   * - D
     - 32, 27, 49, 48
     - 1.657
     - 0.292
     - 27.382
     - 0.292
     - 43
   * - **E**
     - **32, 24, 49, 48**
     - **1.585**
     - **0.293**
     - **27.383**
     - **0.293**
     - **0**
   * - E2
     - 32, 24, 48, 49
     - 1.597
     - 0.235
     - 27.381
     - 0.235
     - 0
   * - F
     - 24, 32, 49, 48
     - 1.815
     - 0.249
     - 27.385
     - 0.249
     - 0
   * - G
     - 37, 24, 49, 48
     - 1.584
     - 0.272
     - 27.411
     - 0.272
     - 0
   * - H
     - 24, 37, 49, 48
     - 1.788
     - 0.229
     - 27.412
     - 0.229
     - 0

The drop register's group also carries its chain's read path (bits 5 and 8 with group 32 in E, bits 6 and 9 with group 24).
A search over all sets of two groups near the loop engine and the read route and two near the register bank found only {24, 32, 48, 49} and {24, 37, 48, 49} with no register out of reach; the nine tries cover both sets in every order that was tried.
Setup has over 1.5 ns in every try, so the choice fell on hold at the fast corner, the tightest figure, among the tries that lose no reach: E.
Every try routed with no violation and moved no neighbour's wire.

Edited paths
------------

Slack in ns from ``reports/metal_eco.rpt``, on the stage's own extraction, before (sp1) and after (r13); the report has setup and hold in all four scenes:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - ``read_data[5]/D``
     - 2.217 → 2.116
     - 0.508 → 0.329
     - 33.884 → 33.783
     - 0.508 → 0.329
   * - ``read_data[6]/D``
     - 2.005 → 1.921
     - 0.448 → 0.354
     - 33.672 → 33.588
     - 0.448 → 0.354
   * - ``read_data[8]/D``
     - 2.264 → 1.585
     - 0.566 → 0.641
     - 33.931 → 33.252
     - 0.566 → 0.641
   * - ``read_data[9]/D``
     - 2.457 → 2.010
     - 0.506 → 0.610
     - 34.124 → 33.677
     - 0.506 → 0.610
   * - ``u_le.ho_delta_q[11]/RESET_B``
     - 5.905 → 5.741
     - 0.633 → 0.695
     - 27.661 → 27.498
     - 0.570 → 0.631
   * - ``u_le.u_rf...data_q[7]/RESET_B``
     - 5.915 → 5.753
     - 0.670 → 0.732
     - 27.650 → 27.488
     - 0.598 → 0.659
   * - ``u_issue_first_stamp.value[17]/RESET_B``
     - 5.993 → 5.831
     - 0.598 → 0.660
     - 27.750 → 27.587
     - 0.535 → 0.597
   * - ``progress_pass[5]/RESET_B``
     - 6.063 → 5.898
     - 0.630 → 0.692
     - 27.778 → 27.612
     - 0.548 → 0.610
   * - ``spare_32_flop_0/D`` (drop 0)
     - 5.117
     - 0.305
     - 36.784
     - 0.305
   * - ``spare_24_flop_0/D`` (drop 1)
     - 5.053
     - 0.364
     - 36.720
     - 0.364
   * - ``spare_49_flop_0/D`` (``ERRORS[5]``)
     - 2.804
     - 0.293
     - 34.471
     - 0.293
   * - ``spare_48_flop_0/D`` (``ERRORS[6]``)
     - 2.783
     - 0.342
     - 34.450
     - 0.342
   * - spare flip-flops' ``RESET_B``
     - 5.626 to 5.913
     - 0.687 to 0.760
     - 27.383 to 27.628
     - 0.605 to 0.696

The design's worst slack did not move: setup 1.126 ns and hold 0.061 ns in the stage's timing before and after (hold 0.170 ns and 0.171 ns at the slow corner).

What the stage changed
----------------------

From ``reports/eco_check.rpt``:

.. code-block:: text

   cells: 159356 in the base, 159356 after the change, 111053 of them fill
   cells added 0, removed 0, resized 0, moved 0
   nets created 20: eco_drop0, eco_drop0_q, eco_drop1, eco_drop1_q, eco_error5, ...
   nets reconnected 30: _1645__tree_0_106_net, _1645__tree_0_217_net, ...
   nets rerouted 30: ...
   router violations: 0
   ECO CHECK PASS: no cell added, removed, resized or moved, and a clean route

The 30 nets routed again are those whose pins changed, and no other.
The touched nets' wire went from 4.1 mm to 9.7 mm, most of it on Metal5 (2.1 to 5.1 mm), since the flags and read selects cross 300 to 550 um to the read route.
The routed picture ``doc/routed.png``, made by ``make routed-picture`` from the release's layout, frames every spare group and fills the four in use.

Checks of the change
--------------------

* ``signoff run signoff/tucana_desp_eco.toml -D layout=build/eco/r13 -D base=build/eco/sp1_base --only frozen`` (fr13): ``PASS frozen 13 of 13 items``, the netlist differing from sp1's at the 28 cells under ``except`` and nowhere else. A first run with the eight rewired registers named without their ``$_DFF_PP0_`` suffix failed, as names that match no change.
* Sign-off of r13 with the 1.3 RTL resynthesized as ``files.synth`` (t13, ``--only`` every check but the function checks, frozen, rebuilt, faults and record): 20 checks passed. ``equiv`` compared the ECO netlist with the resynthesized RTL in 32 s and ``rtl`` with the RTL itself, and each matched the spare flip-flops with the registers ``dump_dropped_chain[1:0]`` and ``errors[6:5]`` unaided. ``power`` and ``ir`` stopped because the workload run, then still on release 1.2's bench, read ``ID`` as ``0x54440200`` where it expected ``0x54440100``: the ECO netlist gives the new version. ``goals`` followed from power.
* In t13 the design's worst setup slack was 0.978 ns against release 1.2's 0.993 ns (so13), on the same path, bus address bit 1 to read-data register 23. Of the 15 ps, 11 ps are in the buffer ``rebuffer5572``, which drives the long wire from the read mux to that register. The change put no load on that net; the rerouted read-data nets of bits 5, 6, 8 and 9 take the same route to the bridge, so coupling to them is the likely cause, which we did not isolate. Hold stayed at 0.054 ns.
* Function checks of r13 with the bench of interface version 2 (f13, in a clone at the bench's commit ``c731866`` with the layout built by ``make gds``): bench, coverage, power (16.62 mW), IR drop and gate-level simulation of every run on the resynthesized netlist and on the ECO netlist from random starts passed, 24 of 24.
* ``make spare-check SPARE_EDITS=eco/release_1_3.txt`` on r13's DEF: passed, 20 spares in use in four groups, no register beyond 150 um of a whole group, worst 144.5 um as before the change, 19 whole groups left free to use.
* The scan shift and floorplan checks count the four flip-flops apart, as spare flip-flops that carry an ECO's logic, and the chains keep their 8,039 members.

The bench of interface version 2
--------------------------------

The bench (``tb/tucana_desp_tb.sv``) and its case data were changed for the new function, from the interface document and the model, and every earlier check stayed; only the expected ``ID`` moved from version 1 to 2.
The model (``model/tucana_model.py``) now holds ``ID`` and ``ERRORS`` at register level: the version field, the seven bits and their events, the update in which an event wins over a clear in the same core cycle, and the two resets.
``tests/cases/generate.py`` writes ``errors_plan.hex`` from it, with the expected ``ERRORS`` after each step, and ``errors_search_*`` and ``errors_sums_*`` for handovers of both chains at the largest code rate.

* Every run compares ``ID`` in full with the model's value for its lane count.
* The axi run drops a dump of each chain in turn, with the engine halted, and checks that each sets its own bit and ``ERRORS[3]`` and never the other chain's bit (``0x28``, then ``0x48``), that dumps of both chains in one cycle set ``0x68``, and that writes of ``0x00``, ``0x40``, ``0x20``, ``0x08`` and ``0x7F`` clear the ones and keep the zeros.
* The axi run then moves chain 0's period-end sample by single cycles around a read or a write of ``ERRORS`` at a fixed bus slot. The reads find the offset at which the event falls in the access's own core cycle, and at that offset and two cycles either side reads and writes must match the model: a write in the cycle of the event leaves the flag set, and one a cycle later clears it. Each trial also checks from the ports that the handshake edge, the sample's appearance in ``rng0_phase`` and a ``CYCLE`` read in the slot stay the same. This is done for ``ERRORS[5]`` with ``ERRORS[3]``, and, with a full symbol FIFO, for ``ERRORS[1]``.
* The resets run takes ``ERRORS[5]`` and ``ERRORS[6]`` across a bus reset with a write accepted before it and chain 0's dropped dump inside it (kept, ``0x68``), and across a core reset with a read accepted at it and chain 0's period end due inside it (cleared, and the dump sets nothing), each with samples on both chains and a read of ``ERRORS`` in the first bus cycle after the reset.

The test of a set meeting a clear relies on a register read and a register write accepted at the same bus edge reaching the core in the same core cycle, which the interface document now states (section Configuration bus).
Ten faulty copies of the RTL, made in a scratch folder, each failed the axi or the resets run in the four-state simulator: a clear that wins (for every bit, for the old bits, or for ``ERRORS[1]`` alone), ``ID`` at version 1, the chain bits swapped, missing or a cycle late, the bits kept over a core reset, a write of zero that clears, and a bus reset that clears.

Sign-off's bench run (``build/signoff/bench13`` at ``4dc0321``, on a loaded machine) took 26.0 s for the twelve runs, 2,179,852 cycles against 2,101,304 before (+3.7%); the axi run grew from 24,938 to 87,772 cycles and the resets run from 21,478 to 37,192.
Coverage stayed at 98.9% of lines (1,808 of 1,828) and 98.0% of branches (725 of 740), with the same uncovered list.

Mutants (mut13, at ``c731866``): 25 of 30 caught against a bar of 26, and 20 of 20 in control logic, with the same five survivors as release 1.2 (12, 15, 20, 22 and 24; ``signoff/pending``).
``make survivor-proof`` passed on this RTL in 19 s.
The draw holds, as its mutant 13, the loss of the reset of the correlator's dump-data register, which release 1.1's trial draw m13_tm had found uncaught; the sign-off proved that it changes no output.
A copy with that reset removed by hand also passed all twelve runs in four states, where the register starts unknown.
No port can show it: the register loads through its own clock gate on the edge that ends a period, the edge on which ``dump_valid`` rises, and holds until the next period end; the loop engine reads it only in the first six words of that chain's loop program, which starts two cycles after an accepted dump from a waiting flag that a core reset clears.
After any reset it is therefore loaded before it is read.
