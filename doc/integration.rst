Integration notes
=================

These notes say what the chip must provide around the ``tucana_desp`` macro and what the macro assumes of it.
Ports and registers are specified in *Tucana-DESP interface*.

Clocks
------

* ``clk`` is 120 MHz (8.333 ns).
* ``axi_clk`` is 60 MHz and must come from the same source as ``clk``, with its rising edges on every other rising edge of ``clk``. The macro times the two as one synchronous family and has no synchroniser between them, so the chip must keep the two pins aligned. The arrival difference at the pins adds directly to the skew between the domains' registers.
* In scan shift both pins run at 25 MHz.

Resets
------

* ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each reaches only its own two-stage synchroniser, so it can be driven from any source.
* Both clocks must run while either reset is asserted, and each reset must stay low for at least three cycles of its own clock.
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
* The northeast corner, 25% of the core width by 30% of its height plus a 10 um halo, is left free for the chip's frequency synthesizer. The macro has no cells, signal wires or supply straps there, and its LEF carries an obstruction on every routing layer over it.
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

The macro is delivered as GDS, LEF, the signed-off netlist, Liberty timing models at the slow and fast corners, SPEF and the SDC of both modes, all built by ``make`` from this repository.
