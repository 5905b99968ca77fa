Integration notes
=================

Tucana-DESP is delivered as one flat hard macro, ``tucana_desp``, in IHP SG13G2.
These notes say what the chip must provide around it, what it assumes of the chip and what we tried on a stand-in chip top.
Ports and registers are specified in *Tucana-DESP interface*.
Figures marked release 2.1 come from its layout g7, which the flow of release 2.1 built again as g8 byte for byte (record g22_grade_closure), and from the whole sign-off runs w120_g8 and w135_g8 on g8 and so19 and so19_135 of ``make signoff`` from a fresh clone, at 120 and at 135 MHz, which gave the same figures.
Figures marked release 2.0 come from its layout, n2 (``make gds`` at ``f34a664``, RTL ``f9fe613``, record n20_closure), from run v21, ``make views`` at ``bbfd34a`` on n2's routed layout, and from t21i, the integration trial on v21's views (record t20i_integration_trial).
The flow did not change between the two commits.
Release 2.0's first layout, n1, and its views v20 are described in the same record.
Figures marked release 2.3 come from its layouts g9 and vd4 (record release_2_3) and from ``make signoff`` of each macro from a fresh clone, runs so20 and so20_135 of the standard macro and sd3 and sd3_135 of the derivative, whose views also passed their check.
Figures marked release 2.2 are the portrait derivative's: its layout vd2 (record vf1_derivative_floorplan), its whole sign-off runs sd1 and sd1_135, its views vv1 (``make VARIANT=v views`` on vd2) and the integration trial on them, tv1 at 135 MHz and tv1_120 at 120 MHz.
Figures marked f3 come from run f3, the routed layout at release 1.x's frozen outline (flow at ``c8ce0ea``, RTL ``b14f887``).
Its views and the integration trial were made from the same database at commit ``8ef22b0``.
Figures marked release 1.1 come from its layout, d10 (RTL ``9fc4844``, flow ``8f7a69b``), and its sign-off run so11; its views and the trial on them were made from a build of ``8f7a69b`` whose routed DEF equals so11's, and so11 rebuilt the views and passed their check.
Release 1.1's first layout, c2e, is described in record w2_clock_latency.
Figures marked release 1.2 come from its layout, sp1 (RTL ``9fc4844``, flow ``988da6c``), whose views and trial were made from a build of that flow, and from its sign-off run so13, a fresh-clone build of release 1.2 that gave the same routed DEF.
Figures marked release 1.3 come from its layout, release 1.2's sp1 with the metal-only ECO of ``eco/release_1_3.txt`` (RTL ``f349797``), and from its sign-off run so14, a fresh-clone build of release 1.3, which also wrote the views we compare release 2.0's with.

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
   * - 2.0
     - declared at the commit that records rel7, sources of ``3b16208``
     - not signed off: the mutant score is open (so17, rel7)
     - 16.49 mW
     - 134 groups, each usable alone, none in use
   * - 2.2, derivative ``tucana_desp_v``
     - ``88bd88c``, sources of ``f7e82e9``
     - not signed off: the mutant score is open (sd1, sd1_135)
     - 16.80 mW at 120 MHz, 18.90 mW at 135 MHz
     - 137 groups, none in use
   * - 2.1
     - ``a73fdf4``, sources of ``06553f2``
     - not signed off: the mutant score is open (so19, so19_135, rel8, rel8_135)
     - 17.46 mW at 120 MHz, 19.64 mW at 135 MHz
     - 138 groups, none in use
   * - 2.3, standard macro
     - the commit named in the README, sources of ``f7a4583``
     - not signed off: the mutant score is open (so20, so20_135)
     - 17.40 mW at 120 MHz, 19.57 mW at 135 MHz
     - 139 groups, none in use
   * - 2.3, derivative ``tucana_desp_v``
     - the commit named in the README, sources of ``f7a4583``
     - not signed off: the mutant score is open (sd3, sd3_135)
     - 17.23 mW at 120 MHz, 19.38 mW at 135 MHz
     - 145 groups, none in use

Release 2.3 mends three faults of releases 2.0 to 2.2 in both macros (section What release 2.3 changes for the chip).
A chip whose floorplan has the frequency synthesizer to the northwest of the block and the ranging modulator to its west should take release 2.3's derivative (section The portrait derivative, tucana_desp_v), and any other chip release 2.3's standard macro.
Releases 2.1 and 2.2 remain for a chip that keeps their masks.
Release 2.1 is release 2.0 laid out again for a core clock of up to 135 MHz, with the same RTL, register map, ports, outline and pin positions.
A chip floorplanned for release 2.0 therefore takes release 2.1 without a change of floorplan, and with release 2.1 it can run the macro at 120 MHz or at 135 MHz.
Every base layer is new, so a chip whose masks already hold release 2.0 cannot take release 2.1 as a metal-only change.
Release 2.0 remains at the same level of sign-off at 120 MHz, every check passed but the mutant score (so17), and takes 0.97 mW less, so a chip that stays at 120 MHz may keep it.

Release 2.0 is a new base with release 1.3's function and interface version 2, laid out from scratch at a smaller outline.
Its function area, the standard cells less the spares, is 839,753 um² against release 1.3's 910,772 um², 7.8% less where the release set out to save 6% (n2's area report, record n20_closure), and its die is 3.4% smaller.
Its spare cells are planned again so that each of its 134 groups can be used alone, whereas 49 of release 1.2's 76 groups were some register's only group in reach.
The four registers that release 1.3 wired into spare cells now come from the RTL and sit in the scan chains.

Every base layer of release 2.0 is new, so a chip already built on release 1.2's base cannot take it as a metal-only change.
A metal-only revision of such a chip stays on release 1.3.
Release 1.3 is release 1.2 with interface version 2, whose two error flags tell the firmware which chain dropped a dump, and it changes nothing else that the chip sees: its LEF is release 1.2's byte for byte, and its timing models are within 2 ps of release 1.2's.
Its base layers are release 1.2's, so a chip that has taken release 1.2 can take release 1.3 as a change of the metal masks.

Releases 1.0 to 1.2 have the same function, ports, pins, outline, clocks and margins, and the same set of views, so the chip sees no difference among them but in the models' figures.
Release 1.0 is the only one signed off, but it takes 26.56 mW against the limit of 20.0 mW that release 1.1 was built for.
Releases 1.1 to 1.3 meet that limit and pass every check of the sign-off but the mutant score, which measures how well the bench catches planted faults in the RTL and says nothing of the layout.
Its one undecided mutant is shown not to change any output of the register file by the project's own proof (record sv1_survivor12_proof).
Release 1.2 added spare cells for metal-only fixes, so that a fault found after the base masks are made does not need a new base.
Release 2.0 passes every check of the sign-off but the mutant score too (so17), and takes 16.49 mW.

The portrait derivative, tucana_desp_v
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 adds a second macro for a chip whose frequency synthesizer lies to the northwest of the block's slot and whose ranging modulator lies to its west.
The derivative ``tucana_desp_v`` is the same module, ``tucana_desp``, with the same RTL (``f9fe613``), function, register map and ``ID``, ports, clocks, modes, resets, scan and clock gating, in a portrait outline.
It is signed off at 120 MHz and at the 135 MHz grade like the standard macro, and its views are built with ``make VARIANT=v views`` into ``build/views_v/`` (views vv1 of release 2.2's layout vd2, and in sd3 of release 2.3's vd4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard macro (release 2.1)
     - Derivative (release 2.2)
   * - Die
     - 1,954.56 x 1,500.66 um, landscape
     - 1,505.28 x 1,954.26 um, portrait
   * - Keep-out, from the die's corner
     - northeast, 493.44 x 453.60 um
     - northwest, 493.44 x 453.60 um
   * - Keep-out with its halo
     - from (1,451.04, 1,035.72) um to the die's northeast corner
     - from the die's northwest corner to (504.00, 1,489.32) um
   * - South edge, Metal4
     - samples, ``clk``, ``rst_n``
     - samples, ``clk``, ``rst_n``
   * - West edge, Metal3
     - the bus, ``axi_clk``, ``axi_rst_n``, ``test_mode`` and scan
     - command and ranging, below the keep-out
   * - East edge, Metal3
     - command and ranging, below the keep-out
     - the bus, ``axi_clk``, ``axi_rst_n``, ``test_mode`` and scan
   * - Supply pins
     - TopMetal1 straps every 50.4 um
     - TopMetal1 straps every 50.4 um

The keep-out is release 2.1's in microns, so the same synthesizer fits either macro.
The derivative's halo is 22 sites (10.56 um) wide against 21, so that its edge falls on the router's grid, and three rows high as before.
No cell, signal wire or supply strap of the macro lies in the keep-out or its halo, and the abstract's OVERLAP outline is the die less the keep-out.
Every signal pin stands at the position in ``flow/pin_positions_v.txt``, which the floorplan check holds every layout of the derivative to.

The grid is the standard macro's: Metal1 rails, Metal5 straps every 45.36 um and over the SRAMs every 15.12 um, and TopMetal1 straps every 50.4 um as the supply pins, cut back at the keep-out's halo.
The chip's TopMetal2 straps are assumed east to west every 100 um, VDD from 25 um above the die's bottom edge, as for the standard macro. On the derivative they land on its TopMetal1 pins at 535 VDD and 511 VSS feed points (``signoff/power_sources_v.toml``), which the integration trial also found.

What changes against the standard macro:

* the outline, the keep-out's corner, the edges of the bus and of command and ranging, and every pin position;
* the GDS, netlist, parasitics, scan chains and spare plan, from a layout of its own;
* the timing models, whose clock insertion delays are longer, since the clock pins sit at the south edge of a die 450 um higher (section Clocks);
* the port paths, measured again on its own views (section Port timing).

What stays the same: the module's name and ports, the register map, the port budgets in ns, the clocks and their 300 ps pin skew, scan shift at 25 MHz, the resets, and the set of views and their file names.

Both macros are the module ``tucana_desp``, so a chip must load the views of one macro only.
The derivative's views come from ``build/views_v/`` and the standard macro's from ``build/views/``.
The LEF tells them apart: ``SIZE 1505.28 BY 1954.26`` is the derivative and ``SIZE 1954.56 BY 1500.66`` the standard macro, and the OVERLAP outline leaves the northwest or the northeast corner free.
The timing models give the cell's area as 2,556,171 um² for the derivative and 2,564,109 um² for the standard macro.
A chip's integration should check the LEF's ``SIZE`` against the macro that its floorplan expects.

A chip whose floorplan has the synthesizer to the northwest of the block and the ranging modulator to its west takes the derivative; any other takes the standard macro, both of release 2.3.

What release 2.3 changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 mends three faults that the macro showed at its ports, in both macros, so that it behaves as *Tucana-DESP interface* and the specification say:

* a dump of the old track in the ``ho_load`` cycle of a handover to a chain that already tracks is ignored, so the new track's partial first period gives no symbol, history record, rate update or verdict;
* a dump dropped because the chain's previous dump waits leaves the waiting dump's values, so the waiting dump's program runs on its own period;
* ``STATUS[1]`` no longer reads set during a search that follows another, nor after an abort (*Tucana-DESP interface*, section Commands and shared resources).

Firmware written to the interface note needs no change.
``ID`` still reads interface version 2, so firmware cannot tell release 2.3 from releases 2.0 to 2.2 by it.
Firmware that must also run on those releases should take a search that it did not abort as ended only when ``STATUS[0]`` is clear and ``STATUS[1]`` set, which holds on every release.

Both macros are laid out again, as layouts g9 and vd4, so every mask is new and a chip on the masks of release 2.1 or 2.2 cannot take release 2.3 as a metal-only change.
Their outlines, keep-outs, pins, layers, supply pins and clocks are those of releases 2.1 and 2.2.
In the LEF only the obstructions near the edges and the pins' antenna figures change, and the timing models, netlist, parasitics, scan chains and spare plan come from the new layouts, so the chip's scan patterns must be made again.
The integration trial passed on the views of both macros with the core clock at 7.407 ns (tv2 for the standard macro, tv3 for the derivative) and at 8.333 ns (tv2_120, tv3_120): the chip top routed clean and every port met its budget at both corners, with at least +5.18 ns of setup and +0.139 ns of hold.

What release 2.1 changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 lets the chip run ``clk`` at up to 135 MHz (7.407 ns), with ``axi_clk`` at half its rate, 67.5 MHz (14.814 ns), from the same source as in section Clocks.
Its one layout went through the whole sign-off at both frequencies:

.. list-table:: Release 2.1 at both frequencies
   :header-rows: 1

   * - Figure
     - 120 MHz (w120_g8)
     - 135 MHz (w135_g8)
   * - Setup, slow corner
     - +0.899 ns, the raw resets' 2 ns bound
     - +0.444 ns, the snapshot memory's read
   * - Hold, fast corner
     - +0.075 ns
     - +0.075 ns
   * - Scan shift setup, 25 MHz
     - +26.03 ns
     - +26.03 ns
   * - Power on the workload, typical corner
     - 17.46 mW
     - 19.64 mW
   * - Static IR drop
     - 0.056%
     - 0.063%

Against release 2.0 it changes:

* The GDS and every base layer, from a new layout made at the grade's period.
* The netlist and the timing models, written from the new layout at the grade's period (section Views and corners). The clock trees are built anew, so their insertion delays change with them (section Clocks, with the models of so19's views).
* The scan chains. The same eight chains run between the same pins, stitched again by location on the new placement, so the chip's scan patterns must be generated again from release 2.1's netlist.
* The spare plan. 138 groups, 2.62% of the standard-cell area (w120_g8), placed anew by the rules of the specification's section Floorplan, Spare cells.

What release 2.1 does not change:

* the outline, the keep-out and the signal pins of the abstract, each at release 2.0's position on the same layer and with the same shape, which the floorplan check holds for every layout;
* the register map and ``ID`` of interface version 2, and the function seen at the ports;
* the ports, their names, directions and widths;
* the port budgets, which are in ns and stay the same at either frequency, the assumed drivers and loads, the uncertainties, the 300 ps pin skew and the 5% derate;
* scan shift at 25 MHz, the resets, and the set of views and their file names.

What release 2.0 changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline and the abstract. The die is 1,954.56 x 1,500.66 um (2,933,130 um²) against 1,988.16 x 1,527.12 um, with a core of 4,030 sites by 391 rows derived from the routed area of run dv1. The keep-out keeps its share of the core and now runs from (1,461.12, 1,047.06) um to the die's northeast corner, 493.44 x 453.60 um against 502.08 x 461.16 um. The LEF's ``SIZE`` and OVERLAP outline follow (section Pins and outline).
* The places of the signal pins. Each of the 246 pins stays on its edge, on the same layer and with the same shape, and each edge keeps release 1.3's order and spacing as one block. The south block moved 34.08 um west, the east block 53.34 um south and the west block 13.44 um north (table below). The chip's wiring to the macro's edges keeps its order and moves with each block. The release corrected the order of its first layout (views v20), in which the pin placer had ordered each edge anew and only 29 of 246 pins kept their rank along the edge.
* The supply pins. The TopMetal1 straps keep their pitch of 50.4 um and their places from the west edge, and the narrower die drops the easternmost strap of each supply, which leaves 38 VDD and 39 VSS straps.
* The timing models, written from the new layout. The ``clk`` tree reaches the latest registers later and the ``axi_clk`` tree within 0.02 ns of release 1.3's (section Clocks), and every port's arcs move (table below). ``test_mode`` and ``scan_en`` drive their fanout trees without a port buffer, so the slow model gives them 42 fF and 24 fF against 5 fF and 9 fF.
* The scan chains. The same eight chains run between the same pins, with other flip-flops in another order, so the chip's scan patterns of releases 1.2 and 1.3 do not apply and must be generated again from the netlist of release 2.0's views.
* The spare plan. 134 groups of 165.1 um², 22,125 um² or 2.57% of the standard-cell area, each usable alone, and every register within 134.8 um of a whole group (n2's spare check). The specification gives the plan in section Floorplan, Spare cells.

.. list-table:: Signal pin centres along each edge, x on the south edge and y on the others (um)
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.3
     - Release 2.0 (v21)
     - Shift of every pin
   * - South
     - 36
     - 1,421.28 to 1,545.12
     - 1,387.20 to 1,511.04
     - 34.08 west
   * - East
     - 76
     - 583.38 to 789.18
     - 530.04 to 735.84
     - 53.34 south
   * - West
     - 134
     - 212.94 to 420.42
     - 226.38 to 433.86
     - 13.44 north

Every pin of an edge moved by the same distance, so the order along each edge and the gap between any two neighbours are release 1.3's.
No pin kept its place.
``clk`` is now at x = 1,407.36 um, ``rst_n`` at 1,496.64 um and ``axi_clk`` at y = 339.78 um.

.. list-table:: Scan chain lengths in flip-flops, from the layout's scan stitching
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.3 (sp1)
     - Release 2.0 (n2)
   * - 0 to 6
     - ``clk``
     - 1,133 or 1,134 each, 7,934 in all
     - 1,038 each, 7,266 in all
   * - 7
     - ``axi_clk``
     - 105
     - 105

The core chains lost the 672 flip-flops of the register file's extra select copies and gained the four registers of release 1.3's change.

Release 2.0's models have the same pins, and each pin has the same arcs as in release 1.3's models.
The table gives the largest change of each group of arcs against release 1.3's, read from the models' tables at 0.1 ns of slew and 10 fF of load:

.. list-table:: Largest change of the model arcs from release 1.3 to release 2.0 (v21) (ns)
   :header-rows: 1

   * - Ports
     - Arcs
     - Slow corner
     - Fast corner
   * - ``clk``
     - clock tree path
     - +0.182 (latest)
     - +0.092 (latest)
   * - ``axi_clk``
     - clock tree path
     - -0.016 (latest)
     - -0.006 (latest)
   * - ``smp*``
     - setup and hold
     - +0.336 (``smp1_i[7]``, setup)
     - +0.130 (``smp1_i[7]``, setup)
   * - ``cmd*``, ``rng*`` outputs
     - clock to output
     - -0.778 (``rng1_phase[3]``)
     - -0.307 (``rng1_phase[3]``)
   * - ``cmd0_ready``, ``cmd1_ready``
     - setup and hold
     - +0.282 (``cmd0_ready``, hold)
     - +0.139 (``cmd0_ready``, hold)
   * - ``s_axi_*`` outputs
     - clock to output
     - -0.180 (``s_axi_rdata[22]``)
     - -0.075 (``s_axi_rdata[22]``)
   * - ``s_axi_*`` inputs
     - setup and hold
     - -0.337 (``s_axi_rready``, setup)
     - -0.143 (``s_axi_rready``, setup)
   * - ``scan_out[0:6]``
     - clock to output
     - -0.386 (``scan_out[6]``)
     - -0.195 (``scan_out[6]``)
   * - ``scan_in[0:6]``
     - setup and hold
     - +0.308 (``scan_in[2]``, setup)
     - +0.126 (``scan_in[2]``, setup)
   * - ``scan_in[7]``, ``scan_out[7]``
     - all
     - -0.270 (``scan_out[7]``, clock to output)
     - -0.105 (``scan_out[7]``, clock to output)
   * - ``rst_n``, ``axi_rst_n``
     - setup
     - +0.373 (``rst_n``)
     - +0.148 (``rst_n``)

The later ``clk`` tree is in every clock-to-output and constraint arc of the core ports, and ideal clocks at the chip take it off again.
The rest comes from the new places of the port logic, and a scan output follows the last flip-flop of its chain, which is another one in release 2.0.
At the slow corner the sample inputs reach their registers about 0.3 ns later against those registers' clock, so their setup arcs grew and their hold arcs shrank by about as much.
In the integration trial on both releases' views, the worst slack of each interface moved by at most 0.47 ns, a gain in the samples' hold at the slow corner. The largest loss was 0.42 ns in the samples' setup at the slow corner, and every interface kept at least 5.97 ns of setup and 0.140 ns of hold (section Integration trial).
The chip's timing must use release 2.0's models.

What release 2.0 does not change:

* the register map and ``ID`` of interface version 2 (``ID[15:8]`` reads 2, with ``ERRORS[5]`` and ``ERRORS[6]``), and the function seen at the ports;
* the ports, their names, directions and widths;
* the edge, layer and shape of each pin and the order and spacing of the pins along each edge, the keep-out's share of the core, TopMetal2 left to the chip, and the supply pins on TopMetal1;
* the clocks, the 300 ps pin skew and the other margins, the resets, the port budgets, the assumed drivers and loads, and the 5% derate;
* the set of views and their file names.

What release 1.3 changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.2:

* The register map. ``ERRORS[5]`` and ``ERRORS[6]`` flag a dropped tracking dump of chain 0 and chain 1, and ``ID[15:8]`` reads 2 (*Tucana-DESP interface*, sections Registers and Error flags). Firmware that must run on both versions reads ``ID`` first.
* The timing models, built again from the changed layout. No arc moved by more than 1.9 ps at the slow corner and 0.8 ps at the fast one, and the clock insertion figures below are release 1.2's to within 1 ps. The models' SDC takes the port budgets against another register of the same mean clock arrival (the constraints pick it), with the same budgets.

What it does not change:

* the LEF: pins, their shapes and layers, the outline, the keep-out and the obstructions, byte for byte;
* the ports, their function other than the two registers above, the clocks and their margins, the reset and bus behaviour;
* the scan chains, their lengths and order, and ``scan_en`` and ``test_mode``. The four flip-flops of the change are outside the chains;
* the supply pins and grid, and every base layer. Only routing layers up to Metal5 and their vias change, on the 50 nets that the change routed again.

Clocks
------

* ``clk`` is 120 MHz (8.333 ns), or up to 135 MHz (7.407 ns) with releases 2.1 to 2.3.
* ``axi_clk`` runs at exactly half the rate of ``clk`` (60 MHz at 120 MHz, 67.5 MHz at 135 MHz) and must come from the same source as ``clk``, with its rising edges on every other rising edge of ``clk``. The macro times the two as one synchronous family and has no synchroniser between them, so the chip must keep the two pins aligned. The arrival difference at the pins adds directly to the skew between the domains' registers.
* The skew between the two pins must stay within 300 ps either way, at the slow and the fast corner, with on-chip variation. This is a chip-level limit: the chip's timing must report the latest and earliest arrival of each pin and check both differences against it. The macro's own timing carries the 300 ps as extra setup and hold uncertainty on every path between the two domains, so a crossing path that closes inside the macro still closes at any skew within the limit.
* In scan shift both pins run at 25 MHz.

The macro's clock trees start at its pins.
The timing models give their insertion delay as the clock tree path of ``clk`` and ``axi_clk``.
The figures below are the models of each layout as the view check times them, with an ``sg13g2_buf_4`` at the pin and without derate:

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
   * -
     - release 2.0 (v21)
     - 1.078 to 1.869 ns
     - 0.479 to 0.818 ns
   * -
     - release 2.1 (so19)
     - 1.025 to 1.804 ns
     - 0.456 to 0.820 ns
   * -
     - release 2.2 derivative (vv1)
     - 1.312 to 2.042 ns
     - 0.583 to 0.892 ns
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
   * -
     - release 2.0 (v21)
     - 1.633 to 1.725 ns
     - 0.706 to 0.750 ns
   * -
     - release 2.1 (so19)
     - 1.636 to 1.730 ns
     - 0.708 to 0.753 ns
   * -
     - release 2.2 derivative (vv1)
     - 1.953 to 2.033 ns
     - 0.845 to 0.881 ns

Release 2.0's trees are built anew on the new placement.
The tree of ``clk`` has ten levels against nine in release 1.2's layout.
At the slow corner it reaches the SRAM clock pins 0.01 ns earlier and the latest register 0.10 ns later than release 1.3's, and at the fast corner 0.02 ns and 0.06 ns later.
The tree of ``axi_clk`` has five levels against six, and it reaches its registers 0.01 to 0.02 ns earlier at the slow corner and up to 0.01 ns earlier at the fast one.
A chip tree balanced to release 1.3's models is therefore off by up to 0.10 ns on release 2.0.
Release 2.1's trees are built anew on its own placement, with the SRAM clocks aimed 0.55 ns ahead of the registers instead of 0.4 ns.
At the slow corner its ``clk`` tree reaches the SRAM clock pins 0.05 ns earlier than release 2.0's and the latest register 0.07 ns earlier, and at the fast corner 0.02 ns earlier and 0.002 ns later; its ``axi_clk`` tree is within 0.005 ns of release 2.0's.
In so19's view check each model was within 4 ps of flat timing.
The derivative's trees start from pins on its south edge (``clk``) and its east edge (``axi_clk``) and reach across a die 450 um higher, so at the slow corner they reach the SRAM clock pins 0.29 ns and the latest register 0.24 ns later than release 2.1's, and ``axi_clk``'s registers 0.30 ns later. A chip that takes the derivative must balance its tree to vv1's models, whose figures were within 2 ps of flat timing in vv1's check.
In release 2.0 the root buffer of ``clk``'s tree sat 3 um east and 145 um north of the pin, where release 1.2's sat 148 um west and 414 um north, so the slow model gives the pin 31.5 fF instead of 78 fF.

Release 1.1's latest registers are within 0.04 ns of release 1.0's at both corners, and its earliest SRAM clock pin up to 0.044 ns earlier.
Release 1.2's ``clk`` tree is within 0.04 ns of release 1.1's at both corners.
Its ``axi_clk`` tree, built again around the placement with the spare cells, has six levels against five and reaches the registers up to 0.11 ns earlier at the slow corner and 0.05 ns earlier at the fast one.
Release 1.3 keeps release 1.2's trees, since its change touches no clock net, and its figures are release 1.2's to within 1 ps.
Release 1.1's first layout, c2e, had clocked the registers up to 0.29 ns later; the clock tree's cells were changed to bring the delay back (record w2_clock_latency).
Its tree has nine levels at the tree builder's count, against ten for f3.

The SRAM clock pins are early on purpose, to give the reads time.
The chip's registers that exchange data with the macro must be clocked about as late as the macro's own registers.
With ideal clocks the timer takes the clock tree path off the models' arcs, so a chip register at the ideal edge stands level with the macro's registers.
A chip whose tree ignores the insertion delay misses hold at the macro's inputs by up to 1.05 ns at the slow corner in release 2.0 (t21i) and by up to 1.12 ns in f3, as the trial below showed.

Resets
------

* ``rst_n`` and ``axi_rst_n`` are active low. Each reaches only its own two-stage synchroniser, which samples it as data on its own clock.
* Both clocks must run while either reset is asserted. *Tucana-DESP interface*, section "Resets", gives how long a reset must be held low, which depends on whether its source is timed to the clock, and how long a domain's outputs stay undefined when its clock starts with the reset low.
* The domains can be reset alone; *Tucana-DESP interface*, section "Resets", gives the effect.
* The 2 ns bound from each pin to its synchroniser lies inside the macro. The timing models carry one setup arc from each reset pin to its own clock and no hold arc, and the integration trial leaves both resets untimed.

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
In release 2.0 the die is 1,954.56 x 1,500.66 um and the keep-out runs from (1,461.12, 1,047.06) um to the die's northeast corner.
The halo, snapped to the rows and sites, starts at (1,451.04, 1,035.72) um.
Releases 1.0 to 1.3 had a die of 1,988.16 x 1,527.12 um, with the keep-out from (1,486.08, 1,065.96) um and the halo from (1,476.00, 1,054.62) um.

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
* The chip is assumed to strap TopMetal2 east to west over the macro, each supply every 100 um, VDD from 25 um above the macro's bottom edge and VSS 50 um above each VDD strap. The static IR-drop analysis feeds each supply at those crossings (``signoff/power_sources.toml``, written by ``scripts/power_sources.py``). On release 2.0's layout they are 530 VDD and 527 VSS points, against 545 and 536 on releases 1.0 to 1.3.
* The specification allows 3% of static IR drop per rail from the chip's supply to the cells, and the drops of the chip's grid and the macro's add. We take 0.5% per rail for the macro, at the feed points above, and leave 2.5% to the chip from its supply down to the TopMetal2 straps over the macro. The share is a chip-level limit, like the clock pin skew.
* The share is over ten times the drop that sign-off measured on the layout of release 1.2 (0.038% on VDD and 0.033% on VSS in run so13 at the workload's activity, 16.6 mW; release 1.1 dropped 0.036% and 0.037% at 15.6 mW, and release 1.0 0.042% and 0.036% at 26.6 mW). The margin covers straps that land differently from the assumed ones and activity beyond the workload; neither was analysed. Release 2.0 dropped 0.049% (so17), and release 2.1 0.056% at 120 MHz and 0.063% at 135 MHz (so19, so19_135).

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
Release 2.0's grid read 0.139 of the limit at worst (so17), and release 2.1's 0.152 at 135 MHz, on a Metal1 rail span of VSS (so19_135).
``make signoff`` runs the check on its sign-off run at 135 MHz, whose workload draws the most current, and ``make em-check EM_RUN=DIR`` runs it on any sign-off run that holds the IR analysis and the power of each instance.
The fast corner, temperatures above 105 °C (the slow corner is 125 °C), RMS and peak currents, and the signal nets were not checked.
The chip's TopMetal2 straps and their vias onto the macro are the chip's to check.

Test
----

* ``test_mode`` high routes the raw resets around the synchronisers and enables every clock gate; ``scan_en`` high selects shift.
* Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the 105 ``axi_clk`` registers and chains 0 to 6 the core registers, 1,038 in each chain in release 2.0 (n2).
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

The views are written at the core period that the flow sets (``CORE_PERIOD``), 7.407 ns from release 2.1, and the timing models are written under those functional constraints.
Release 2.1's functional SDC therefore declares ``core_clk`` on ``clk`` at 7.407 ns and ``axi_clk`` at 14.814 ns, high from 0 to 7.407 ns, so that every rising edge of ``axi_clk`` falls on a rising edge of ``clk``.
The uncertainties, derates and port budgets in it are in ns and are the same as at 120 MHz.
The shift SDC declares both clocks at 40 ns, as before.
A chip that runs release 2.1 at 120 MHz sets the two clocks to 8.333 and 16.666 ns (the bus clock falling at 8.333 ns) in place of the SDC's, and nothing else in the file depends on the period.
Releases 1.0 to 2.0 wrote their views at 8.333 and 16.666 ns.

The view check fails unless the abstract's OVERLAP shapes cover exactly the die less the keep-out, no shape of any layer lies inside the keep-out and none lies on TopMetal2.
It also compares each file's pins with the layout's and reads every file back.
On v21 it passed with 10 files and 248 pins.

The slow and fast models are also compared with flat timing of the netlist and its SPEF at the same corner, under the functional constraints with the port budgets counted from the clock pins.
For a few ports of each interface the check compares the setup and hold slack, and for each clock the earliest and latest register clock arrival.
The tolerance is 20 ps.
The models carry each pin's load as one capacitance (82 fF at ``clk`` in f3's slow model), while flat timing sees part of it behind the clock net's resistance.
Behind the assumed ``sg13g2_buf_4`` the models therefore put ``clk`` about 9 ps later than flat timing in f3, and every core port moves with it.
How closely the two agree without a driving cell was not measured on f3.
20 ps is about twice the effect and under a tenth of the core clock's 0.25 ns setup uncertainty.
The models err on the optimistic side only at input setup and output hold, by at most 9 ps in f3 and 3 ps in release 2.0.
Release 2.0's ``clk`` pin carries 31.5 fF in the slow model, and its models agree with flat timing more closely than f3's and release 1.3's:

.. list-table:: Largest difference between model and flat timing
   :header-rows: 1

   * - Interface
     - f3, slow
     - f3, fast
     - Release 1.3, slow
     - Release 1.3, fast
     - Release 2.0 (v21), slow
     - Release 2.0 (v21), fast
   * - samples (``smp0_i[7]``, ``smp0_q[3]``, ``smp1_valid``)
     - 10 ps
     - 9 ps
     - 8 ps
     - 8 ps
     - 3 ps
     - 2 ps
   * - command and ranging (``cmd0_ready``, ``cmd1_ready``, ``cmd0_valid``, ``cmd1_sym[5]``, ``rng0_phase[25]``, ``rng1_epoch``, ``rng1_valid``)
     - 12 ps
     - 10 ps
     - 10 ps
     - 8 ps
     - 4 ps
     - 2 ps
   * - bus (seven ``s_axi_*`` ports, both directions)
     - 1 ps
     - 1 ps
     - 1 ps
     - 1 ps
     - 1 ps
     - 1 ps
   * - clocks, earliest and latest arrival
     - 10 ps
     - 9 ps
     - 8 ps
     - 7 ps
     - 3 ps
     - 2 ps

``make views-check-bad`` shows the check failing on an abstract with an obstruction in the keep-out, one with a shape on TopMetal2, one whose OVERLAP is a plain rectangle, and on a fast model that lost a pin with a cut-off SPEF.
The comparison fails on a copy of the slow model passed off as the fast one, on every figure.
On v21 the comparison found 38 figures missing or over the tolerance on that copy, and each of the four faulty views failed with its own message, as on v20, the views of release 2.0's first layout.

Integration trial
-----------------

``make integration-trial`` builds a stand-in chip top from the abstract, the slow and fast models and the kit's standard cells, and nothing else of the macro.
It runs outside CI.

* The die leaves 120 um around the macro. A placement and routing blockage from Metal1 to TopMetal1 stands for the synthesizer in the keep-out, against the L-shaped outline.
* TopMetal2 straps 5 um wide run east to west over the whole die at the pitch above, VDD 25 um above the macro's bottom edge. Metal1 rails and TopMetal1 straps feed the chip's cells.
* ``trial/chip_top.py`` writes the netlist from the abstract's pins and the model's clocks: a toggling flop drives each of the macro's 121 inputs, a flop loads each of its 123 outputs, and a buffer drives each clock pin.
* The chip's cells are placed, then routed on Metal2 to Metal5 by global and detailed routing.
* Each corner is timed in a session of its own with its models, ideal clocks, the macro's uncertainties and derates, and ``test_mode`` and ``scan_en`` held low. The core clock runs at ``CORE_PERIOD``, 7.407 ns from release 2.1, and the bus clock at exactly twice it. The trials of releases 1.0 to 2.0 below ran at 8.333 ns.

The trial fails on a router error, on any routing violation, on a pin that is reached only through the macro's obstructions or not at all, on a negative slack and on an outside delay beyond its budget.
``make integration-trial-bad`` shows it failing on a copy of the abstract with the east pins moved 10 um inside and on flops clocked straight from the macro's clock net.
On release 2.0's views (t21i) the first had 76 pins reached only through the obstructions, and in the second 101 inputs missed hold, by up to 1.05 ns at the slow corner (f3: 76 pins, and 101 inputs by up to 1.12 ns).

On release 2.0's views (t21i) the trial passed in about 1 s, on a chip top of 2,194.56 x 1,742.58 um with 611 cells.
Every one of the 246 signal pins was connected, with 0 routing violations, 0 pins reached through obstructions and 0 wiring faults.
The TopMetal2 straps landed on the macro's TopMetal1 pins at 530 VDD and 527 VSS points, the points that ``scripts/power_sources.py`` finds in n2's DEF.

.. list-table:: Trial timing, worst of each interface (ns), release 2.0 (t21i) against release 1.3 (so14's views)
   :header-rows: 1

   * - Corner
     - Interface
     - Pins
     - Setup slack, 1.3
     - Setup slack, 2.0
     - Hold slack, 1.3
     - Hold slack, 2.0
     - Late outside, 2.0
     - Budget
   * - slow
     - samples
     - 22
     - 7.314
     - 6.898
     - 0.998
     - 1.469
     - 0.328
     - 3.3
   * - slow
     - command and ranging
     - 76
     - 6.101
     - 5.972
     - 0.964
     - 0.858
     - 0.292
     - 4.2
   * - slow
     - bus
     - 110
     - 13.464
     - 13.582
     - 0.423
     - 0.414
     - 0.349
     - 7.5
   * - slow
     - scan, chains 0 to 6
     - 14
     - 6.275
     - 6.470
     - 0.861
     - 1.042
     - 0.294
     - 4.2
   * - slow
     - scan, chain 7
     - 2
     - 14.827
     - 15.080
     - 0.757
     - 0.641
     - 0.293
     - 7.5
   * - fast
     - samples
     - 22
     - 7.766
     - 7.586
     - 0.388
     - 0.581
     - 0.141
     - 3.3
   * - fast
     - command and ranging
     - 76
     - 7.261
     - 7.208
     - 0.376
     - 0.330
     - 0.126
     - 4.2
   * - fast
     - bus
     - 110
     - 15.058
     - 15.105
     - 0.143
     - 0.140
     - 0.150
     - 7.5
   * - fast
     - scan, chains 0 to 6
     - 14
     - 7.336
     - 7.430
     - 0.312
     - 0.393
     - 0.127
     - 4.2
   * - fast
     - scan, chain 7
     - 2
     - 15.629
     - 15.716
     - 0.286
     - 0.229
     - 0.127
     - 7.5

Late outside is the arrival at an input pin, or the time the chip takes after an output pin up to its flop's setup, counted from the ideal edge.
On the early side every input arrived at least 0.108 ns after the edge, and no output's flop needed its data held past 0.025 ns before the edge.
The ideal edge stands at the macro's latest register, which lies somewhat after the mean that the budgets count from, and no port came near its budget.
Untimed were the two resets, which have no budget, the 16 input bits that the macro never reads, and ``test_mode`` and ``scan_en``.

The trial passed on every earlier release's views as well, with all 246 pins connected and no routing violation or wiring fault.
On f3's views, and on those of releases 1.1 to 1.3, the straps landed at 545 VDD and 536 VSS points.

.. list-table:: Earlier trials, worst slack (ns)
   :header-rows: 1

   * - Views
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - f3 (run t1)
     - 5.731 (command and ranging)
     - 0.391 (bus)
     - 0.132 (bus)
   * - release 1.1
     - 5.843 (command and ranging)
     - 0.419 (bus)
     - 0.141 (bus)
   * - release 1.2
     - 6.101 (command and ranging)
     - 0.423 (bus)
     - 0.143 (bus)
   * - release 1.3 (so14's views)
     - 6.101 (command and ranging)
     - 0.423 (bus)
     - 0.143 (bus)
   * - release 2.0 (t21i)
     - 5.972 (command and ranging)
     - 0.414 (bus)
     - 0.140 (bus)

Not tried
---------

* a clock tree at the chip balanced to the macro's insertion delay, and the 300 ps pin skew between ``clk`` and ``axi_clk``;
* shift mode at the chip, and the typical model;
* scan patterns for release 2.0's chains;
* release 2.1's views, their check and the trial on them, which have not run yet;
* chip wiring across the keep-out, which the synthesizer's blockage closed in the trial;
* the GDS, which the trial did not need: no DRC, LVS or antenna check of a chip top with the macro's layout in it;
* the chip's IR drop. The macro's own drop at the trial's feed points is sign-off's figure under "Power", not a result of the trial.
