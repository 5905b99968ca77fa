w0: power baseline of release 1.0
=================================

Release 1.0 takes 26.56 mW at the typical corner (1.20 V, 25 C) on the workload run.
We read where it goes from the sign-off's power run of the 1.0 layout, run f3 (``build/signoff/f3_layout``, the layout checks of record :doc:`f_closure`), whose layout is the one that so8 rebuilt from a fresh clone with the same power figure.
``make power-report POWER_RUN=<run>`` writes the tables below from that run's ``power/instances.tsv`` (each instance's power), ``activity/activity.tcl`` (each pin's toggle rate and high time in the workload) and ``layout/final.v``; cells that the layout adds are those that are not in the synthesized netlist of the same RTL (synthesis of ``389f173``).
The workload runs 395,000 cycles of ``clk``: it searches and hands over each chain, then tracks both at a sample every 16 cycles while a full-row search runs, so that an acquisition search is busy in 97% of the cycles.
``make power-report-bad`` shows the report failing on an instance table with a cut line and on an empty activity file.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Clock tree and clock gates
     - 8.55
   * - Flip-flops
     - 16.56
   * - Combinational logic
     - 1.26
   * - SRAMs
     - 0.20
   * - Total (leakage 0.013)
     - 26.56

Of 8,038 flip-flops, 5,846 sit behind one of 94 clock gates, and 2,192 see every edge of their clock.
A flip-flop that sees every edge takes 5.1 uW at 120 MHz, whether its value changes or not, and one behind a closed gate takes nothing.
So the flip-flop figure is almost all clock-pin power of the free-running registers, and of the gated ones whose gates are open most of the time.

By unit
-------

Flops is the number of flip-flops, gated those behind a clock gate, clocked the mean share of cycles in which they see a clock edge, and changes the mean share in which their output toggles.
The layout's own cells (clock tree, repair and port buffers) are one row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock (mW)
     - Flops (mW)
     - Logic (mW)
     - Flops
     - Gated
     - Clocked
     - Changes
   * - cells the layout adds
     - 8.36
     - 0
     - 0.27
     - 0
     - 0
     - 0
     - 0
   * - ``u_le.u_rf``
     - 0.06
     - 4.78
     - 0.00
     - 1,953
     - 1,024
     - 0.476
     - 0.0000
   * - ``u_acq`` lanes
     - 0
     - 2.71
     - 0.70
     - 1,152
     - 1,152
     - 0.391
     - 0.059
   * - ``u_ctrl``
     - 0.05
     - 1.90
     - 0.02
     - 1,082
     - 735
     - 0.353
     - 0.0069
   * - ``u_le.u_seq``
     - 0
     - 0.98
     - 0.00
     - 192
     - 0
     - 1.000
     - 0.0000
   * - ``u_le`` (rest)
     - 0
     - 0.84
     - 0.00
     - 406
     - 235
     - 0.421
     - 0.0000
   * - ``u_acq`` (control)
     - 0
     - 0.78
     - 0.04
     - 334
     - 174
     - 0.479
     - 0.0000
   * - ``u_acq.u_replay``
     - 0
     - 0.74
     - 0.11
     - 137
     - 137
     - 0.971
     - 0.142
   * - ``u_sample``
     - 0.00
     - 0.72
     - 0.01
     - 265
     - 137
     - 0.580
     - 0.0055
   * - ``u_acq.u_sums``
     - 0
     - 0.62
     - 0.00
     - 130
     - 130
     - 0.971
     - 0.0014
   * - ``u_acq.u_peak``
     - 0
     - 0.59
     - 0
     - 125
     - 0
     - 1.000
     - 0.0000
   * - ``u_trk`` chains 0 and 1
     - 0.05
     - 0.93
     - 0.06
     - 1,704
     - 1,704
     - 0.11
     - 0.002
   * - acquisition SRAM wrappers (five)
     - 0
     - 0.53
     - 0.02
     - 101
     - 0
     - 1.000
     - 0.03

Clock gates by unit
-------------------

Duty is the share of the workload's cycles in which the gate passes the clock, weighted by the registers behind it.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Duty
   * - ``u_acq`` bank (search busy)
     - 318
     - 0.971
   * - ``u_acq`` lanes (sample valid in a pass)
     - 576
     - 0.782
   * - ``u_acq`` dump, drift, setup, window (5)
     - 878
     - 0.001
   * - ``u_ctrl`` (26)
     - 735
     - 0.047, of which the pass timer's 33 at 0.971
   * - ``u_le``: register-file entries (32), MAC, discriminator, outputs
     - 1,466
     - 0.0001
   * - ``u_sample`` snapshot writer
     - 137
     - 0.188
   * - ``u_trk`` chain gates (2), correlators, NCOs, code (22)
     - 1,704
     - 0.11
   * - ``u_trk.u_load``
     - 32
     - 0.0000

Free-running registers
----------------------

The largest groups of the 2,192 registers without a gate, by power.
Those whose RTL already had an enable were synthesized as an enable mux in front of a flip-flop that sees every edge.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - mW
     - Changes
     - RTL
   * - register-file read selects, four slices
     - 512
     - 2.64
     - 0.0000
     - loaded every cycle
   * - register-file write selects, four slices
     - 384
     - 1.98
     - 0.0000
     - loaded every cycle
   * - SRAM read data, eight wrappers
     - 256
     - 1.23
     - 0.03
     - enable
   * - sample and period counters
     - 88
     - 0.41
     - 0.003
     - enable
   * - loop engine handover, count and bus read
     - 163
     - 0.80
     - 0.0000
     - enable
   * - peak tracker
     - 125
     - 0.59
     - 0.0000
     - enable
   * - register-file gate enables
     - 32
     - 0.17
     - 0.0000
     - loaded every cycle
   * - sequencer execute stage
     - 192
     - 0.98
     - 0.0000
     - loaded every cycle
   * - acquisition bus read data
     - 32
     - 0.16
     - 0.0001
     - enable

The register file's selects are the largest single cause: 929 registers that hold zero while the engine is idle, which is 99.9% of the workload, take 4.8 mW.

Clock tree by level
-------------------

Level 1 is driven by the clock port or by a gate.

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells
     - mW
   * - ``clk`` levels 1 to 8, free
     - 218
     - 2.65
   * - ``clk`` level 9 (leaves), free
     - 305
     - 3.24
   * - ``clk`` behind gates, levels 1 to 5
     - 953
     - 2.53
   * - ``axi_clk``, free and gated
     - 35
     - 0.12

The free tree's leaves drive the 2,192 free registers and the 94 gates' clock pins, and take 38% of the tree's power.
Gated branches cost power in proportion to their duty: the lanes' (0.97 mW), the bank's (0.65 mW) and the two chain gates' (0.78 mW) are most of the gated share.

Cells the layout adds
---------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - clock tree buffers
     - 1,417
     - 8.36
   * - timing repair buffers and inverters
     - 4,628
     - 0.17
   * - fanout trees of synthesized nets
     - 1,144
     - 0.06
   * - hold buffers
     - 491
     - 0.01
   * - logic restructured by timing repair
     - 657
     - 0.01
   * - port buffers
     - 225
     - 0.00
   * - reset, scan enable and test mode trees
     - 2,263
     - 0.00
   * - tie cells of SRAM pins
     - 820
     - 0
   * - scan chain output buffers
     - 8
     - 0

Only the clock tree matters for power.
The 4,628 repair buffers and the 2,263 tree buffers of the reset, scan enable and test mode nets toggle rarely or never in the workload, and take 0.2 mW together, so removing them would gain area and not power.
The picture of routed units shows 9,560 cells in no unit because it counts by instance name, where this table counts by absence from the synthesized netlist.

What it points to
-----------------

* Clock the register file's selects only while a port is enabled.
* Turn the enables of the SRAM read registers, the counters, the peak tracker and the engine's handover and count registers into clock gates.
* Each of these also takes leaves off the free clock tree.
* The lanes, the replay and the sums are clocked while a search runs, and do work in most of those cycles; they are left as they are.
