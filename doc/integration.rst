Integration notes
=================

These notes say what the chip must provide around the ``tucana_desp`` macro and what the macro assumes of it.
Ports and registers are specified in *Tucana-DESP interface*.

Clocks
------

* ``clk`` is 120 MHz (8.333 ns).
* ``axi_clk`` is 60 MHz and must come from the same source as ``clk``, with its rising edges on every other rising edge of ``clk``. The macro times the two as one synchronous family and has no synchroniser between them, so the chip must keep the two pins aligned. The arrival difference at the pins adds directly to the skew between the domains' registers.
* The skew between the two pins must stay within 300 ps either way, at the slow and the fast corner, with on-chip variation. This is a chip-level limit: the chip's timing must report the latest and earliest arrival of each pin and check both differences against it. The macro's own timing carries the 300 ps as extra setup and hold uncertainty on every path between the two domains, so a crossing path that closes inside the macro still closes at any skew within the limit.
* In scan shift both pins run at 25 MHz.

Resets
------

* ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each reaches only its own two-stage synchroniser, so it can be driven from any source.
* Both clocks must run while either reset is asserted. A reset takes effect when it is low at one rising edge of its own clock, so one cycle is enough; the interface note gives what a reset of one cycle does.
* The domains can be reset alone; *Tucana-DESP interface*, section "Resets", gives the effect.

Test
----

* ``test_mode`` high routes the raw resets around the synchronisers and enables every clock gate; ``scan_en`` high selects shift.
* Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the ``axi_clk`` registers and chains 0 to 6 the core registers.
* Both must be held low in functional operation.

Placement and pins
------------------

* Samples, ``clk`` and ``rst_n`` are on the south edge, in the gap between the fourth sum memory and the snapshot memory.
* Command and ranging ports are on the east edge, below the keep-out.
* The bus, ``axi_clk``, ``axi_rst_n`` and the test ports are on the west edge.
* The northeast corner, 25% of the core width by 30% of its height up to the die edge, is left free for the chip's frequency synthesizer. The macro has no cells, signal wires or supply straps there or in the 10 um halo along its west and south sides. The abstract leaves the corner out of the macro's outline.
* Signals use Metal1 to Metal5. TopMetal2 belongs to the chip.

Port timing
-----------

Budgets are for the outside of the macro, counted from the mean clock arrival at the macro's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget
   * - ``smp*``
     - ``clk``
     - input 3.3 ns (the down-converter beside the macro)
   * - ``cmd*``, ``rng*``
     - ``clk``
     - 4.2 ns both ways (the modulator across the die)
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.5 ns both ways
   * - every port, shift mode
     - both, 40 ns
     - 10 ns both ways

Each input is assumed to be driven by an ``sg13g2_buf_4`` and each output to see 10 fF.

Power
-----

* The macro's supply pins are its TopMetal1 straps, VDD and VSS, running north to south every 50.4 um.
* The chip is assumed to strap TopMetal2 east to west over the macro, each supply every 100 um, VDD from 25 um above the macro's bottom edge and VSS 50 um above each VDD strap. The static IR-drop analysis feeds each supply at those crossings (``signoff/power_sources.toml``, written by ``scripts/power_sources.py``).
* The macro's share of the 3% static IR-drop limit per rail is the whole limit at these feed points. The chip's own drop down to the TopMetal2 straps adds to it and must be budgeted at the chip level.

Views
-----

The views are built from the routed layout by ``make views`` (after ``make gds``) and checked against the layout by ``make views-check``.
They are written to ``build/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tucana_desp.lef``
     - Abstract with the pins and obstructions
   * - ``tucana_desp.v``
     - Final netlist, without fill cells
   * - ``tucana_desp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``tucana_desp_<corner>.spef``
     - Parasitics, one file per corner
   * - ``tucana_desp.func.sdc``, ``tucana_desp.shift.sdc``
     - Constraints of both modes

The abstract has the VDD and VSS straps as TopMetal1 pins and the signal pins on the edges named under "Placement and pins".
Shapes are kept as drawn within 5 um of the edge and the rest of each layer up to TopMetal1 is covered, the halo included.
The macro's outline is L-shaped: an OVERLAP obstruction traces the die less the keep-out corner, while ``SIZE`` stays the bounding box.
No layer has a shape inside the keep-out, and TopMetal2 has none at all, so the chip may place the synthesizer against the outline, route through the corner and strap TopMetal2 anywhere over the macro.

The timing models describe the functional mode.
Each is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output, and none includes a port driver, so the chip's drivers are counted once.
Shift mode is timed from the netlist, the SPEF and the shift SDC.
The platform's extraction rules hold one model, so the three SPEF files carry the same values.
The SDC files state the port budgets against a register clock pin inside the macro, so they serve with the netlist and not with the timing models.
