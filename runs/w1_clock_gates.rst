w1: clock gates on idle registers
=================================

Record :doc:`w0_power_baseline` found that 2,192 registers see every clock edge and take 11.3 mW, and that 929 of them, the register file's selects, hold zero in 99.9% of the workload.
We changed the RTL in three commits, largest cause first, and laid the design out again at the frozen outline.
Every register keeps its function: each gate opens in exactly the cycles in which the register could load a new value, and every gate's test input is ``test_mode``, so that scan shift clocks every flip-flop.

Changes
-------

* Register file (``ccafef8``). The read selects, write selects, entry gate enables and the conflict flag now load through one gate, ``u_select_gate``, which opens while any read or write port is enabled and in the cycle after. With every port idle the decode gives zero, and the registers already hold the zero that the cycle after the last access loaded, so a closed gate changes nothing. The registers had no enable before.
* SRAM wrappers (``43750d7``). The read data register of each of the eight wrappers loads through a gate on the registered read strobe, in place of an enable mux on a free clock.
* Enables turned into gates (``9fc4844``): the peak tracker on a search start or a result, the acquisition bus read data on its data state, each chain's sample and period counters on the chain's sample strobe, and the loop engine's handover registers, count registers and bus read data on their loads.

Each gate's enable is the condition that the register's RTL tested, or, for the register file, a condition that contains every cycle in which the selects change.
The equivalence check of the synthesized netlist against the RTL (``make equiv``) passed, and the locked bench passed unchanged with the same figures: update interval 1 cycle, handover 13 cycles, pass 2,046 cycles, and coverage at its bars (partial sign-off runs c1 and c2).

Layout
------

The changed netlist left a few gcell edges of the loop engine's region one to three tracks over their capacity at global routing, so the routing gate stopped the runs.
The hot edges lay among the register file's data muxes and the discriminator and MAC at the top of the engine's region.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the flow
     - Overflow (tracks)
     - Setup at global route (ns)
   * - c1
     - register file alone
     - 5
     - +0.649
   * - c2
     - all three changes
     - 6
     - +0.776
   * - c2b
     - engine region at 0.40
     - 13
     - +0.969
   * - c2c
     - two free sites beside each register-file cell
     - 1
     - +0.869
   * - c2d
     - 100 congestion iterations in place of 50
     - 6
     - +0.776
   * - c2e
     - two sites and the region at 0.40
     - 0
     - +0.607
   * - c2f
     - one site beside every loop-engine cell
     - 8
     - +1.043

Padding the register file's cells and the lower density of the engine's region are both room for the same wiring, and only together did they clear every edge.
c2e routed with no violation, and the ECO stage found nothing to fix (setup +0.781 ns, hold +0.090 ns at the flow's own extraction).
The flow now takes c2e's settings (``f2eb7b6``).

Power
-----

Sign-off's power check on c2e (``signoff run ... -D layout=build/exp/c2e --only power``) gave 16.14 mW against 26.56 mW for release 1.0.
The registers' power before and after comes from the two runs' instance tables, on the same workload; the gates are counted with their registers.

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
     - Before (mW)
     - After (mW)
   * - register file selects
     - 929
     - 4.78
     - 0.01
   * - SRAM read data
     - 264
     - 1.27
     - 0.16
   * - peak tracker
     - 125
     - 0.59
     - 0.01
   * - acquisition bus read data
     - 32
     - 0.16
     - 0.00
   * - sample and period counters
     - 88
     - 0.41
     - 0.02
   * - loop engine handover, count and bus read
     - 163
     - 0.80
     - 0.01

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0, run f3 (mW)
     - c2e (mW)
   * - Clock tree and clock gates
     - 8.55
     - 6.03
   * - Flip-flops
     - 16.56
     - 8.73
   * - Combinational logic
     - 1.26
     - 1.18
   * - SRAMs
     - 0.20
     - 0.20
   * - Total
     - 26.56
     - 16.14

The tree lost 2.5 mW because 1,600 registers left the free tree's leaves for branches behind gates that are mostly closed.
The tree's cells are shared, so that saving is not split among the changes.
Behind a gate now sit 7,439 of 8,039 registers; 600 still see every edge, the sequencer's execute stage (192) and the control unit's (187) the largest.

Not done
--------

* The sequencer's execute stage (0.98 mW) loads every cycle from the decode stage, and its idle value depends on the decode of a stopped program, so a gate there needs more than the enable that the RTL has. We left it, since the target was met with 3.9 mW to spare.
* The lanes, the replay and the sums are clocked while a search runs and work in most of those cycles (2.7, 0.76 and 0.62 mW).
* We did not try a clock tree built for the gated structure, with the gates moved next to their registers.
* ``make worst-paths`` reads the register-file loop on c2e at +0.651 ns, 0.225 ns below sign-off's +0.876 ns on the same path, where on f3 it read 10 to 30 ps below. The report removes no clock reconvergence pessimism (0.075 ns on that path), and we did not trace the rest, which lies in the launch path's arrival. The README quotes sign-off's figure.
* c2e's clock tree is one level deeper than f3's and its latency at the tree builder 1.92 to 2.03 ns against 1.69 to 1.78 ns. Runs c2 (1.67 to 1.79 ns) and c2b, c2c and c2f (1.77 to 1.95 ns) show that the padding and the larger region, not the gates, added it. Non-default rules on c2e's tree (``CTS_NDR`` root_only, half and full; runs n1 to n3) left the tree builder's latency where it was and global routing 2, 3 and 23 tracks over, so we kept none. We did not try another layout that clears routing and keeps f3's latency.
