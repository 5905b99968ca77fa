t1: integration trial on the views of f3
========================================

Run t1 is ``make integration-trial`` on the hand-off views of run f3, at ``8ef22b0``.
f3 is the routed layout at the frozen outline (flow at ``c8ce0ea``, RTL ``b14f887``), and its views were written from the same database at the same commit.
The trial reads the abstract, the slow and fast timing models and the kit's standard cells, and nothing else of the macro.

It builds a chip top of 2,228.16 x 1,769.04 um with the macro at (120.00, 120.96) um:

* a placement and routing blockage from Metal1 to TopMetal1 for the synthesizer, from (1,606.08, 1,186.92) to (2,108.16, 1,648.08) um, against the macro's L-shaped outline;
* TopMetal2 straps 5 um wide running east to west, each supply every 100 um with VDD 25 um above the macro's bottom edge, and Metal1 rails and TopMetal1 straps for the chip's own cells;
* 611 cells (14,473 um²): a toggling flop at each of the macro's 121 inputs, a flop at each of its 123 outputs, their tie cells and inverters, and a buffer at each clock pin.

The cells are placed and routed on Metal2 to Metal5.
Each corner is then timed in a session of its own with ideal clocks, the macro's periods and uncertainties, the 5% derate, and ``test_mode`` and ``scan_en`` held low.

Results
-------

The trial passed at both corners.
Its routing figures:

.. code-block:: text

   die 2228.16 x 1769.04 um, macro at (120.00, 120.96) um
   macro signal pins connected: 246
   routing violations: 0
   pins reached only through the macro's obstructions: 0
   unrouted pin nets: 0
   wiring faults: 0
   TopMetal2 feed points onto the macro's TopMetal1 pins: VDD 545, VSS 536

Detailed routing took a few passes to clear its last Metal2 short and mended one antenna fault before it ended clean.
We compared the feed points one by one with those that ``scripts/power_sources.py`` writes from f3's DEF, and they are the same 545 and 536 points at which sign-off's IR-drop analysis of f3 fed the supplies.

Timing, worst of each interface, against the trial on r3's views (at ``3a87308``):

.. list-table:: Worst slack (ns) and late outside delay (ns)
   :header-rows: 1

   * - Corner
     - Interface
     - Setup, r3
     - Setup, f3
     - Hold, r3
     - Hold, f3
     - Late outside, f3
     - Budget
   * - slow
     - samples
     - 7.042
     - 7.010
     - 1.197
     - 0.931
     - 0.316
     - 3.3
   * - slow
     - command and ranging
     - 5.746
     - 5.731
     - 0.988
     - 0.992
     - 0.289
     - 4.2
   * - slow
     - bus
     - 13.546
     - 13.902
     - 0.414
     - 0.391
     - 0.369
     - 7.5
   * - slow
     - scan, chains 0 to 6
     - 5.994
     - 6.171
     - 0.841
     - 0.778
     - 0.305
     - 4.2
   * - slow
     - scan, chain 7
     - 15.023
     - 14.968
     - 0.669
     - 0.585
     - 0.295
     - 7.5
   * - fast
     - samples
     - 7.639
     - 7.616
     - 0.473
     - 0.363
     - 0.137
     - 3.3
   * - fast
     - command and ranging
     - 7.115
     - 7.089
     - 0.373
     - 0.378
     - 0.125
     - 4.2
   * - fast
     - bus
     - 15.094
     - 15.223
     - 0.140
     - 0.132
     - 0.158
     - 7.5
   * - fast
     - scan, chains 0 to 6
     - 7.240
     - 7.283
     - 0.329
     - 0.292
     - 0.132
     - 4.2
   * - fast
     - scan, chain 7
     - 15.702
     - 15.667
     - 0.244
     - 0.209
     - 0.128
     - 7.5

Every slack stayed positive and every late outside delay stayed under a tenth of its budget.
The largest change from r3 is the samples' hold at the slow corner, 0.27 ns less, whose cause we did not trace.
On the early side every input arrived at least 0.108 ns after the edge, and no output's flop needed its data held past 0.024 ns before the edge.
Eighteen pins were untimed: the two resets, which the models do not time, and the 16 input bits that the macro never reads (the two lowest address bits of each bus channel and the three lowest bits of each sample input).

Faulty cases
------------

``make integration-trial-bad`` was run on the same views, and the trial failed on both faults:

.. code-block:: text

   fault pins:
   pins reached only through the macro's obstructions: 76 (pin_cmd0_valid pin_cmd0_ready pin_cmd1_valid pin_cmd1_ready pin_rng1_valid pin_rng0_valid pin_cmd1_sym_5 pin_cmd1_sym_0 pin_cmd1_sym_3 pin_cmd1_sym_6)
   fault clocks:
   TRIAL FAIL: slow, 224 problems
   TRIAL: cmd0_ready misses timing at the slow corner (setup 6.413, hold -0.204 ns)
   TRIAL: cmd1_ready misses timing at the slow corner (setup 6.532, hold -0.263 ns)
   TRIAL: s_axi_araddr[10] misses timing at the slow corner (setup 16.555, hold -1.048 ns)
   TRIAL BAD PASS: the trial failed on each of pins and clocks

With the east pins moved 10 um inside the abstract, every one of the 76 east pins was reached only through the macro's obstructions, with 567 routing violations.
With the flops clocked straight from the macro's clock net, 101 inputs missed hold at the slow corner, worst ``scan_in[7]`` at -1.118 ns (r3: -1.24 ns).
All 123 outputs then needed the macro's output later than the edge, by up to 0.646 ns (``s_axi_rdata[20]``).
The trial stops at the first corner that fails, so the fast corner of this case was not timed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - f3
   * - Signal pins connected, routing violations
     - 246, 0
     - 246, 0
   * - Feed points, VDD and VSS
     - 574, 557
     - 545, 536
   * - Worst hold miss with the faulty clocks, slow (ns)
     - -1.24
     - -1.118
   * - Run time
     - about 2 s
     - 1.7 s

The trial ran on 4 threads and took 1.7 s from the abstract to both timing tables: 1 s to lay out the chip top and under a second to time each corner.
The two faulty cases took 17 s together.
A second run on a copy of the same views gave the same tables and routing figures.

Not tried
---------

* The clocks were ideal. No chip clock tree was balanced to the macro's insertion delay, and the 300 ps skew between the two clock pins was not applied.
* Shift mode and the typical model were not timed.
* The synthesizer's blockage closed the keep-out, so no chip wiring crossed it.
* The trial times through the models alone and never reads the macro's netlist or SPEF.
* No GDS of the chip top was made, so nothing was checked for DRC, LVS or antennas across the macro's edge.
* The chip's IR drop was not analysed. The macro's drop at these feed points is sign-off's figure for f3 (0.042% on VDD and 0.036% on VSS).
