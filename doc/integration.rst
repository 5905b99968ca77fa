Integration notes
=================

Tucana-DESP is delivered as one flat hard macro, ``tucana_desp``, in IHP SG13G2.
These notes say what the chip must provide around it, what it assumes of the chip and what we tried on a stand-in chip top.
Ports and registers are specified in *Tucana-DESP interface*.
Figures marked f3 come from run f3, the routed layout at the frozen outline (flow at ``c8ce0ea``, RTL ``b14f887``).
Its views and the integration trial were made from the same database at commit ``8ef22b0``.
Figures marked release 1.1 come from its layout, d10 (RTL ``9fc4844``, flow ``8f7a69b``), and its sign-off run so11; its views and the trial on them were made from a build of ``8f7a69b`` whose routed DEF equals so11's, and so11 rebuilt the views and passed their check.
Release 1.1's first layout, c2e, is described in record w2_clock_latency.
Figures marked release 1.2 come from its layout, sp1 (RTL ``9fc4844``, flow ``988da6c``), whose views and trial were made from a build of that flow, and from its sign-off run so13, a fresh-clone build of release 1.2 that gave the same routed DEF.
Figures marked release 1.3 come from its layout, release 1.2's sp1 with the metal-only ECO of ``eco/release_1_3.txt`` (RTL ``f349797``), and from its sign-off run so14, a fresh-clone build of release 1.3.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off
     - Power on the workload
     - Spare cells
   * - 1.0
     - ``389f173``
     - signed off (``SIGNOFF PASS`` in so8 and rel2)
     - 26.56 mW
     - none
   * - 1.1
     - ``45c1dc6``
     - not signed off: the mutant score is open
     - 15.57 mW
     - none
   * - 1.2
     - ``67996f9``
     - not signed off: the mutant score is open
     - 16.62 mW
     - 76 groups
   * - 1.3
     - ``812671f``, with the sources of ``cb984f6``
     - not signed off: the mutant score is open
     - 16.62 mW
     - 76 groups, 20 cells of four groups in use

Chip integration should take release 1.3.
It is release 1.2 with interface version 2, whose two error flags tell the firmware which chain dropped a dump, and it changes nothing else that the chip sees: its LEF is release 1.2's byte for byte, and its timing models are within 2 ps of release 1.2's.
Its base layers are release 1.2's, so a chip that has taken release 1.2 can take release 1.3 as a change of the metal masks.
Releases 1.0 to 1.2 have the same function, ports, pins, outline, clocks and margins, and the same set of views, so the chip sees no difference among them but in the models' figures.
Release 1.0 is the only one signed off, but it takes 26.56 mW against the limit of 20.0 mW that release 1.1 was built for.
Releases 1.1 and 1.2 meet that limit and pass every check of the sign-off but the mutant score, which measures how well the bench catches planted faults in the RTL and says nothing of the layout.
Its one undecided mutant is shown not to change any output of the register file by the project's own proof (record sv1_survivor12_proof).
Release 1.2 adds spare cells for metal-only fixes, so that a fault found after the base masks are made does not need a new base.

What release 1.3 changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The register map. ``ERRORS[5]`` and ``ERRORS[6]`` flag a dropped tracking dump of chain 0 and chain 1, and ``ID[15:8]`` reads 2 (*Tucana-DESP interface*, sections Registers and Error flags). Firmware that must run on both versions reads ``ID`` first.
* The timing models, built again from the changed layout. No arc moved by more than 1.9 ps at the slow corner and 0.8 ps at the fast one, and the clock insertion figures below are release 1.2's to within 1 ps. The models' SDC takes the port budgets against another register of the same mean clock arrival (the constraints pick it), with the same budgets.

What it does not change:

* the LEF: pins, their shapes and layers, the outline, the keep-out and the obstructions, byte for byte;
* the ports, their function other than the two registers above, the clocks and their margins, the reset and bus behaviour;
* the scan chains, their lengths and order, and ``scan_en`` and ``test_mode``. The four flip-flops of the change are outside the chains (specification, section Floorplan, Spare cells);
* the supply pins and grid, and every base layer. Only routing layers up to Metal5 and their vias change, on the 50 nets that the change routed again.

Clocks
------

* ``clk`` is 120 MHz (8.333 ns).
* ``axi_clk`` is 60 MHz and must come from the same source as ``clk``, with its rising edges on every other rising edge of ``clk``. The macro times the two as one synchronous family and has no synchroniser between them, so the chip must keep the two pins aligned. The arrival difference at the pins adds directly to the skew between the domains' registers.
* The skew between the two pins must stay within 300 ps either way, at the slow and the fast corner, with on-chip variation. This is a chip-level limit: the chip's timing must report the latest and earliest arrival of each pin and check both differences against it. The macro's own timing carries the 300 ps as extra setup and hold uncertainty on every path between the two domains, so a crossing path that closes inside the macro still closes at any skew within the limit.
* In scan shift both pins run at 25 MHz.

The macro's clock trees start at its pins.
The timing models give their insertion delay as the clock tree path of ``clk`` and ``axi_clk``.
The figures below are the models of f3 (release 1.0), release 1.1, release 1.2 and release 1.3 as the view check times them, with an ``sg13g2_buf_4`` at the pin and without derate:

.. list-table::
   :header-rows: 1

   * - Clock
     - Layout
     - Slow corner
     - Fast corner
   * - ``clk``, SRAM clock pins to the latest register
     - f3
     - 1.146 to 1.780 ns
     - 0.521 to 0.775 ns
   * -
     - release 1.1
     - 1.102 to 1.741 ns
     - 0.502 to 0.776 ns
   * -
     - release 1.2
     - 1.089 to 1.773 ns
     - 0.463 to 0.757 ns
   * -
     - release 1.3
     - 1.090 to 1.773 ns
     - 0.463 to 0.757 ns
   * - ``axi_clk``
     - f3
     - 1.745 to 1.798 ns
     - 0.752 to 0.782 ns
   * -
     - release 1.1
     - 1.755 to 1.832 ns
     - 0.758 to 0.796 ns
   * -
     - release 1.2
     - 1.645 to 1.741 ns
     - 0.712 to 0.757 ns
   * -
     - release 1.3
     - 1.645 to 1.741 ns
     - 0.712 to 0.757 ns

Release 1.1's latest registers are within 0.04 ns of release 1.0's at both corners, and its earliest SRAM clock pin up to 0.044 ns earlier, so a chip tree balanced to release 1.0's models is off by at most that much on release 1.1; the chip's timing with release 1.1's models must still confirm it.
Release 1.2's ``clk`` tree is within 0.04 ns of release 1.1's at both corners.
Its ``axi_clk`` tree, built again around the placement with the spare cells, has six levels against five and reaches the registers up to 0.11 ns earlier at the slow corner and 0.05 ns earlier at the fast one.
A chip tree balanced to release 1.1's models is therefore off by up to 0.11 ns on the bus clock, and the chip's timing must use release 1.2's models.
Release 1.3 keeps release 1.2's trees, since its change touches no clock net, and its figures are release 1.2's to within 1 ps; the chip's timing should still use release 1.3's models.
Release 1.1's first layout, c2e, had clocked the registers up to 0.29 ns later; the clock tree's cells were changed to bring the delay back (record w2_clock_latency).
Its tree has nine levels at the tree builder's count, against ten for f3.

The SRAM clock pins are early on purpose, to give the reads time.
The chip's registers that exchange data with the macro must be clocked about as late as the macro's own registers.
With ideal clocks the timer takes the clock tree path off the models' arcs, so a chip register at the ideal edge stands level with the macro's registers.
A chip whose tree ignores the insertion delay misses hold at the macro's inputs by up to 1.12 ns at the slow corner in f3, as the trial below showed.

Resets
------

* ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each reaches only its own two-stage synchroniser, so it can be driven from any source.
* Both clocks must run while either reset is asserted. A reset takes effect when it is low at one rising edge of its own clock, so one cycle is enough; the interface note gives what a reset of one cycle does.
* The domains can be reset alone; *Tucana-DESP interface*, section "Resets", gives the effect.
* The timing models have no arc on either reset pin, since the 2 ns bound from each pin to its synchroniser lies inside the macro. The chip's timing does not see the resets at the macro.

Pins and outline
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South, in the gap between the fourth sum memory and the snapshot memory
     - samples, ``clk``, ``rst_n``
   * - East, below the keep-out
     - command and ranging
   * - West
     - the bus, ``axi_clk``, ``axi_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Signal pins are on Metal3 (east and west) and Metal4 (south), and the macro's signals use Metal1 to Metal5.
The supply pins are TopMetal1 straps.
TopMetal2 belongs to the chip over the whole macro.

The northeast corner, 25% of the core width by 30% of its height up to the die edge, is kept out for the chip's frequency synthesizer.
The macro has no cells, signal wires or supply straps in it, nor in the 10 um halo along its west and south sides.
The macro's outline is therefore L-shaped: the die less the keep-out, with the halo inside the macro.
In f3 the die is 1,988.16 x 1,527.12 um and the keep-out runs from (1,486.08, 1,065.96) um to the die's northeast corner.
The halo, snapped to the rows and sites, starts at (1,476.00, 1,054.62) um.

The abstract shows the outline as an OVERLAP obstruction that traces it, while ``SIZE`` stays the bounding box.
No layer has a shape inside the keep-out, and TopMetal2 has none at all.
The chip can thus place the synthesizer against the outline, route through the corner and strap TopMetal2 anywhere over the macro.
A chip placer that reads only ``SIZE`` sees the synthesizer overlap the macro, and must be told that the overlap is intended.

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
   * - ``scan_in[0:6]``, ``scan_out[0:6]`` in functional mode
     - ``clk``
     - 4.2 ns both ways
   * - ``scan_in[7]``, ``scan_out[7]`` in functional mode
     - ``axi_clk``
     - 7.5 ns both ways
   * - every port, shift mode
     - both, 40 ns
     - 10 ns both ways

Each input is assumed to be driven by an ``sg13g2_buf_4`` and each output to see 10 fF.
Every budget's early side is 0 ns: an input must not change before the mean register clock, and the chip must accept an output that changes right after it.

The timing models hold the macro's 5% derate in their setup and hold arcs but not in their clock-to-output arcs.
The chip must apply its own 5% cell derate to the models as to its cells, and then times the outputs as the macro's sign-off does.

Power
-----

* The macro's supply pins are its TopMetal1 straps, VDD and VSS, running north to south every 50.4 um.
* The chip is assumed to strap TopMetal2 east to west over the macro, each supply every 100 um, VDD from 25 um above the macro's bottom edge and VSS 50 um above each VDD strap. The static IR-drop analysis feeds each supply at those crossings (``signoff/power_sources.toml``, written by ``scripts/power_sources.py``).
* The specification allows 3% of static IR drop per rail from the chip's supply to the cells, and the drops of the chip's grid and the macro's add. We take 0.5% per rail for the macro, at the feed points above, and leave 2.5% to the chip from its supply down to the TopMetal2 straps over the macro. The share is a chip-level limit, like the clock pin skew.
* The share is over ten times the drop that sign-off measured on the layout of release 1.2 (0.038% on VDD and 0.033% on VSS in run so13 at the workload's activity, 16.6 mW; release 1.1 dropped 0.036% and 0.037% at 15.6 mW, and release 1.0 0.042% and 0.036% at 26.6 mW). The margin covers straps that land differently from the assumed ones and activity beyond the workload; neither was analysed.

Electromigration
~~~~~~~~~~~~~~~~

The macro's supply grid is checked against the DC current limits of the *SG13G2 Process Specification*, Rev. 1.2, section 2.15 "Maximum Current Densities".
These limits hold for less than 0.01% failures in 11 years at 105 °C.
The currents are those of sign-off's static IR analysis, at the workload's activity, the typical corner and the feed points above.
The check takes each segment and via of VDD and VSS, and also the current of the cells between each two neighbouring via stacks of a Metal1 rail, because the analysis lets part of a rail's current bypass its segments.
A via array's current is shared evenly over its cuts.

.. list-table:: make em-check on run so11, release 1.1
   :header-rows: 1

   * - Layer
     - Limit
     - Worst
     - Ratio
   * - Metal1 rails, 0.44 um
     - 0.44 mA
     - 70 uA between two stacks (VSS)
     - 0.159
   * - TopMetal1 straps, 2.2 um
     - 33 mA
     - 83 uA (VDD)
     - 0.0025
   * - Metal5 straps, 2 um
     - 4 mA
     - 2.0 uA (VDD)
     - 0.0005
   * - Via1 to Via4, 5 cuts
     - 0.4 mA per cut
     - 22 uA (VSS)
     - 0.011
   * - TopVia1
     - 1.4 mA per cut
     - 12 uA (VDD)
     - 0.0084

The SRAMs' Metal4 supply pins carry at most 3.5 uA (0.0006 of the limit).
Release 1.0 (run em1 on f3, 26.6 mW) read 0.223 at worst, on a Metal1 rail span, and release 1.2 (run so13, 16.6 mW) 0.140, on a Metal1 rail span of VSS.
``make signoff`` runs the check on its own sign-off run, and ``make em-check EM_RUN=DIR`` runs it on any sign-off run that holds the IR analysis and the power of each instance.
The fast corner, temperatures above 105 °C (the slow corner is 125 °C), RMS and peak currents, and the signal nets were not checked.
The chip's TopMetal2 straps and their vias onto the macro are the chip's to check.

Test
----

* ``test_mode`` high routes the raw resets around the synchronisers and enables every clock gate; ``scan_en`` high selects shift.
* Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the ``axi_clk`` registers and chains 0 to 6 the core registers.
* Both must be held low in functional operation.

SRAM test
~~~~~~~~~

Scan does not reach the eight SRAMs.
Each is the kit's ``_bm_bist`` memory with its BIST inputs tied inactive inside the macro, so no memory test port reaches the macro's pins, and every memory test runs through the macro's functional ports.
The configuration bus reaches every word of every SRAM for reading, and two of the memories for writing:

.. list-table::
   :header-rows: 1

   * - Memory
     - Bus read
     - Bus write
     - Other writer
   * - 64x64 short codes
     - every word, at any time
     - every word, in 32-bit halves, at any time
     - none
   * - 256x32 long-code states
     - every word, at any time
     - every word, at any time
     - none
   * - 512x64 history
     - every record
     - no
     - loop-engine log records, in ring order
   * - 512x32 snapshot
     - every word, while acquisition is idle
     - no
     - capture
   * - 4 x 512x16 sums
     - every word of each bank, while acquisition is idle
     - no
     - the dumps' read-modify-writes

On the tester each memory is tested as follows:

* Short codes and long-code states: a March C- test over the bus, with 32-bit halves for the short codes. It covers stuck-at, transition, address-decoder and the usual coupling faults.
* Snapshot: the tester drives sample streams into a capture and reads every word back over the bus while acquisition is idle: solid patterns and their inverses, then a stream that carries each word's own address. Capture writes every word in address order, so this covers stuck-at faults and the address decoder, but not the transition and coupling faults that a march finds by reading each word before its next write.
* History and the four sum banks: no direct test. Their data come only from the loop engine's log records and the acquisition dumps. A functional test runs acquisition and tracking on stored sample streams (as the testbench's cases do) and compares every word read back over the bus with the reference model. It reaches each word, but the data patterns are those of the case, so coupling faults and bits that the case never toggles are left uncovered.

Retention, read disturb and any fault of the unused BIST logic are not covered for any memory.
The test programs are not written, and none of these tests was run; the coverage above is what the access allows.

Views and corners
-----------------

``make views`` writes the views from the routed layout into ``build/views/``, and ``make views-check`` reads them back and holds them against the layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tucana_desp.lef``
     - Abstract with the pins, obstructions and the L-shaped outline
   * - ``tucana_desp.v``
     - Final netlist, without fill cells
   * - ``tucana_desp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``tucana_desp_<corner>.spef``
     - Parasitics, one file per corner
   * - ``tucana_desp.func.sdc``, ``tucana_desp.shift.sdc``
     - Constraints of both modes

The abstract has the VDD and VSS straps as TopMetal1 pins and the signal pins on the edges named under "Pins and outline".
Shapes are kept as drawn within 5 um of the edge and the rest of each layer up to TopMetal1 is covered, the halo included.
The router's abstract also covers the keep-out and TopMetal2, so the flow cuts it back to the outline (``flow/abstract_outline.tcl``).

The timing models describe the functional mode.
Each is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output, and none includes a port driver, so the chip's drivers are counted once.
Shift mode is timed from the netlist, the SPEF and the shift SDC.
The platform's extraction rules hold one model, so the three SPEF files carry the same values.
The SDC files state the port budgets against a register clock pin inside the macro, so they serve with the netlist and not with the timing models.

The view check fails unless the abstract's OVERLAP shapes cover exactly the die less the keep-out, no shape of any layer lies inside the keep-out and none lies on TopMetal2.
It also compares each file's pins with the layout's and reads every file back.

The slow and fast models are also compared with flat timing of the netlist and its SPEF at the same corner, under the functional constraints with the port budgets counted from the clock pins.
For a few ports of each interface the check compares the setup and hold slack, and for each clock the earliest and latest register clock arrival.
The tolerance is 20 ps.
The models carry each pin's load as one capacitance (82 fF at ``clk`` in f3's slow model), while flat timing sees part of it behind the clock net's resistance.
Behind the assumed ``sg13g2_buf_4`` the models therefore put ``clk`` about 9 ps later than flat timing in f3, and every core port moves with it.
How closely the two agree without a driving cell was not measured on f3.
20 ps is about twice the effect and under a tenth of the core clock's 0.25 ns setup uncertainty.
The models err on the optimistic side only at input setup and output hold, by at most 9 ps in f3.

.. list-table:: Largest difference between model and flat timing, f3
   :header-rows: 1

   * - Interface
     - Slow
     - Fast
   * - samples (``smp0_i[7]``, ``smp0_q[3]``, ``smp1_valid``)
     - 10 ps
     - 9 ps
   * - command and ranging (``cmd0_ready``, ``cmd1_ready``, ``cmd0_valid``, ``cmd1_sym[5]``, ``rng0_phase[25]``, ``rng1_epoch``, ``rng1_valid``)
     - 12 ps
     - 10 ps
   * - bus (seven ``s_axi_*`` ports, both directions)
     - 1 ps
     - 1 ps
   * - clocks, earliest and latest arrival
     - 10 ps
     - 9 ps

``make views-check-bad`` shows the check failing on an abstract with an obstruction in the keep-out, one with a shape on TopMetal2, one whose OVERLAP is a plain rectangle, and on a fast model that lost a pin with a cut-off SPEF.
The comparison fails on a copy of the slow model passed off as the fast one, on every figure.

Integration trial
-----------------

``make integration-trial`` builds a stand-in chip top from the abstract, the slow and fast models and the kit's standard cells, and nothing else of the macro.
It runs outside CI.

* The die leaves 120 um around the macro. A placement and routing blockage from Metal1 to TopMetal1 stands for the synthesizer in the keep-out, against the L-shaped outline.
* TopMetal2 straps 5 um wide run east to west over the whole die at the pitch above, VDD 25 um above the macro's bottom edge. Metal1 rails and TopMetal1 straps feed the chip's cells.
* ``trial/chip_top.py`` writes the netlist from the abstract's pins and the model's clocks: a toggling flop drives each of the macro's 121 inputs, a flop loads each of its 123 outputs, and a buffer drives each clock pin.
* The chip's cells are placed, then routed on Metal2 to Metal5 by global and detailed routing.
* Each corner is timed in a session of its own with its models, ideal clocks, the macro's periods, uncertainties and derates, and ``test_mode`` and ``scan_en`` held low.

The trial fails on a router error, on any routing violation, on a pin that is reached only through the macro's obstructions or not at all, on a negative slack and on an outside delay beyond its budget.
``make integration-trial-bad`` shows it failing on a copy of the abstract with the east pins moved 10 um inside and on flops clocked straight from the macro's clock net.
On f3's views the first had 76 pins reached only through the obstructions, and in the second 101 inputs missed hold, by up to 1.12 ns at the slow corner.

On release 1.1's views the trial passed as well, with all 246 pins connected, no routing violation or wiring fault, and the same feed points.
Its worst slacks were 5.843 ns of setup (command and ranging) and 0.419 ns of hold (bus) at the slow corner, and 0.141 ns of hold (bus) at the fast corner.
On release 1.2's views it passed again in 14 s, with all 246 pins connected, no routing violation or wiring fault, and the same feed points (545 VDD, 536 VSS).
Its worst slacks were 6.101 ns of setup (command and ranging) and 0.423 ns of hold (bus) at the slow corner, and 0.143 ns of hold (bus) at the fast corner.
On release 1.3's views, made from the ECO layout by so14, it passed with the same figures: 246 pins connected, no routing violation or wiring fault, the same feed points, and the same worst slacks to the picosecond (6.101 ns of setup and 0.423 ns of hold at the slow corner, 0.143 ns of hold at the fast corner).

On f3's views the trial passed in under 2 s.
Every one of the 246 signal pins was connected, with 0 routing violations, 0 pins reached through obstructions and 0 wiring faults.
The TopMetal2 straps landed on the macro's TopMetal1 pins at 545 VDD and 536 VSS points.
These are the points that ``scripts/power_sources.py`` finds in f3's DEF, where sign-off's IR-drop analysis of f3 fed the supplies.

.. list-table:: Trial timing on f3's views, worst of each interface (ns)
   :header-rows: 1

   * - Corner
     - Interface
     - Pins
     - Setup slack
     - Hold slack
     - Late outside
     - Budget
   * - slow
     - samples
     - 22
     - 7.010
     - 0.931
     - 0.316
     - 3.3
   * - slow
     - command and ranging
     - 76
     - 5.731
     - 0.992
     - 0.289
     - 4.2
   * - slow
     - bus
     - 110
     - 13.902
     - 0.391
     - 0.369
     - 7.5
   * - slow
     - scan, chains 0 to 6
     - 14
     - 6.171
     - 0.778
     - 0.305
     - 4.2
   * - slow
     - scan, chain 7
     - 2
     - 14.968
     - 0.585
     - 0.295
     - 7.5
   * - fast
     - samples
     - 22
     - 7.616
     - 0.363
     - 0.137
     - 3.3
   * - fast
     - command and ranging
     - 76
     - 7.089
     - 0.378
     - 0.125
     - 4.2
   * - fast
     - bus
     - 110
     - 15.223
     - 0.132
     - 0.158
     - 7.5
   * - fast
     - scan, chains 0 to 6
     - 14
     - 7.283
     - 0.292
     - 0.132
     - 4.2
   * - fast
     - scan, chain 7
     - 2
     - 15.667
     - 0.209
     - 0.128
     - 7.5

Late outside is the arrival at an input pin, or the time the chip takes after an output pin up to its flop's setup, counted from the ideal edge.
On the early side every input arrived at least 0.108 ns after the edge, and no output's flop needed its data held past 0.024 ns before the edge.
The ideal edge stands at the macro's latest register, which lies somewhat after the mean that the budgets count from; no port came near its budget.
Untimed were the two resets, which the models do not time, the 16 input bits that the macro never reads, and ``test_mode`` and ``scan_en``.

Not tried
---------

* a clock tree at the chip balanced to the macro's insertion delay, and the 300 ps pin skew between ``clk`` and ``axi_clk``;
* shift mode at the chip, and the typical model;
* chip wiring across the keep-out, which the synthesizer's blockage closed in the trial;
* the GDS, which the trial did not need: no DRC, LVS or antenna check of a chip top with the macro's layout in it;
* the chip's IR drop. The macro's own drop at the trial's feed points is sign-off's figure under "Power", not a result of the trial.
