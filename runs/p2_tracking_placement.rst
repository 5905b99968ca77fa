p2: where tracking is placed
============================

Layout f3 places about 3,300 of tracking's 7,400 cells in a band above the western sum banks, while the floorplan of release 1.0 planned tracking below the code memory, beside the command and ranging pins.
Run p2 traces the nets that pull those cells there and compares the placement with regions that hold tracking where it was planned.

Run p2 took the synthesized netlist of the frozen RTL through the layout flow of release 1.0 (layout scripts as in ``c8ce0ea``) to global route, in a build folder of its own.
Its placer's HPWL (2,968,690 um), first global route (4,623,568 um), overflow (none) and worst setup slack at global route (+0.848 ns) equal f3's, and its correlators lie where f3's do.
``make tracking-trace`` (``scripts/trace_tracking.py``) printed the traces below from p2's first placement, its global placement and its global route, and from f3's routed DEF.
It counts tracking's cells in a 300 um band above the sum banks and in the area below the code memory, joins nets through the buffers, inverters and delay cells that the layout added, and leaves clock nets out.
Wire is the half-perimeter of each net, or its global route read from the route's guides.
The guides' total over all nets came within 0.01% of the router's own by-layer summary on p2.

Cause
-----

The cells above the banks are tracking's two correlators, and no other part of tracking:

.. list-table::
   :header-rows: 1

   * - Cells of
     - Above the sum banks, p2 placed
     - All, p2 placed
     - Above the sum banks, f3 routed
   * - ``u_trk.u_chain_0.u_correlator``
     - 1,686
     - 1,789
     - 1,670
   * - ``u_trk.u_chain_1.u_correlator``
     - 1,657
     - 1,803
     - 1,634
   * - the rest of tracking
     - 0
     - 3,913
     - 0

Each correlator takes 23 input wires from its chain (samples, carrier index, chips and their strobes) and drives 193, its eight 24-bit dump values and the dump strobe.
The loop engine reads each dump bit at one gate of its operand select, and the loop-engine region keeps those gates in the northwest, where they gather on the region's south edge at y = 450 um.
The correlators sit directly below that edge, chain 0 mostly between y = 320 and 425 um and chain 1 below it.
The trace of p2's placed layout lists the nets that leave the band, 53 more coming in from the rest of tracking:

.. code-block:: text

   Nets out of the band by far load, a net in each row of its loads, half-perimeter
   cells                    far end                                    nets    wire um  um/net  far end at (um)
   u_chain_1.u_correlator   scan chain                                  394     49,071     125  (573, 282)
   u_chain_1.u_correlator   u_le own logic                              192     37,131     193  (575, 453)
   u_chain_0.u_correlator   scan chain                                  409     28,425      69  (587, 384)
   u_chain_0.u_correlator   u_le own logic                              192     16,256      85  (577, 453)
   u_chain_1.u_correlator   u_le.u_seq                                   24      4,338     181  (619, 465)
   u_chain_0.u_correlator   u_le.u_seq                                   24      1,791      75  (618, 465)
   u_chain_1.u_correlator   u_trk.u_chain_1.u_correlator (elsewhere)     15        604      40  (730, 208)

   nets leaving the band: 871, 111,998 um

The rows of ``u_le.u_seq`` are 24 of the same dump wires per chain, which the sequencer reads as well.
The scan chains are stitched by location after the first placement, so they follow the placement rather than cause it.
The first placement, by wire length alone with neither timing nor scan chains, already put 3,518 of tracking's 7,798 cells above the banks.
Of the 430 nets that left the band there, 384 were the dump wires (40,978 um), 41 came in from tracking's cells outside the band and from the sample path (25,292 um), and 5 ran between other parts of tracking.
Wire length alone therefore pulls the correlators against the loop engine, whose operand select reads their dumps.

The rest of tracking (NCOs, code fetch, long-code generators and handover load, 3,859 cells in f3) sits between the loop-engine region and the code memory, under the long-code memory.
The acquisition lanes (4,018 cells in f3) fill the area below the code memory that the plan gave tracking, above the sample gap and the snapshot memory.

Holding tracking below the code memory
--------------------------------------

Each try added one inclusive region in the macro stage, made like the loop-engine cluster for the cells whose names match a pattern: flush with the east edge of the core, as wide as the code memory, its top edge at the code memory's halo and its height taken from the cells' area after the scan swap at a density.
The region was dissolved after placement together with the cluster's.
The code that made it was not kept.

.. list-table::
   :header-rows: 1

   * - Try
     - Cells held
     - Density
     - Region (um)
   * - trk42
     - ``^u_trk[./]``, 7,798 cells, 169,746 um²
     - 0.42
     - 784.5 x 517.9 from (1,193.6, 457.4)
   * - cor42
     - ``^u_trk[./]u_chain_[0-9]+[./]u_correlator[./]``, 3,722 cells, 82,412 um²
     - 0.42
     - 784.5 x 253.3 from (1,193.6, 722.0)
   * - trk30
     - ``^u_trk[./]``
     - 0.30
     - 784.5 x 722.0 from (1,193.6, 253.3)

All three were judged at placement and global route against p2, which is the placement that the data flow gives.
Percentages are against p2.

.. list-table::
   :header-rows: 1

   * - Figure
     - p2
     - trk42
     - cor42
     - trk30
   * - Placer's HPWL at the end of global placement (um)
     - 2,968,690
     - 3,357,424
     - 3,255,012
     - 3,334,714
   * - HPWL of all nets but clocks, legalised (um)
     - 3,052,487
     - 3,514,124 (+15.1%)
     - 3,360,455 (+10.1%)
     - 3,484,768 (+14.2%)
   * - HPWL of tracking's nets (um)
     - 468,014
     - 750,602 (+60.4%)
     - 681,558 (+45.6%)
     - 732,409 (+56.5%)
   * - First global route, all nets, the router's total (um)
     - 4,623,568
     - 5,090,338
     - 5,069,088
     - 5,168,291
   * - Last global route, all nets but clocks (um)
     - 3,226,516
     - 3,645,147 (+13.0%)
     - 3,630,252 (+12.5%)
     - 3,739,625 (+15.9%)
   * - Last global route, tracking's nets (um)
     - 553,045
     - 867,676 (+56.9%)
     - 848,411 (+53.4%)
     - 891,823 (+61.3%)
   * - Last global route, tracking's nets to the loop engine, about 550 (um)
     - 74,786
     - 310,529
     - 293,227
     - 303,854
   * - Overflow after repair, after the last route (tracks)
     - 0, 0
     - 72, 151
     - 352, 385
     - 96, 73
   * - Worst setup slack at global route (ns)
     - +0.848
     - +0.829
     - +0.795
     - +0.021
   * - Worst hold slack at global route (ns)
     - +0.100
     - +0.048
     - +0.081
     - +0.031

The routing gate stopped all three tries:

.. code-block:: text

   trk42  global route: overflow of 151 tracks over the adjusted capacity, 1 full gcell edges, worst setup 0.829 ns, worst hold 0.048 ns
   cor42  global route: overflow of 385 tracks over the adjusted capacity, 0 full gcell edges, worst setup 0.795 ns, worst hold 0.081 ns
   trk30  global route: overflow of 73 tracks over the adjusted capacity, 0 full gcell edges, worst setup 0.021 ns, worst hold 0.031 ns

What they showed:

* Held below the code memory, tracking's nets to the loop engine run about 550 um each instead of about 140 um, four times the wire. In trk42 the status that the bus reads, which runs to the bus bridge, grew from 176,361 to 282,859 um, and the code memory's read data, which tracking shares with acquisition's window, from 96,233 to 149,124 um. Only the ranging outputs got shorter, from 37,607 to 9,927 um.
* The lanes moved into the band above the western sum banks, and the command symbol FIFOs were pushed from beside the command pins to under the long-code memory. In trk30 that left the ``cmd1_sym`` output 0.021 ns of setup slack.
* The overflow gathered below the code memory's southwest corner, in the gcell column at its west edge and west of it (x 1,100 to 1,250 um, y 800 to 1,000 um), the place that record f_closure marks to watch.
* Holding only the correlators (cor42) cost the least placed wire of the three but overflowed most.

Chosen
------

The data-flow placement gives 11 to 14% less global-route wire than any region tried, 35 to 38% less on tracking's own nets, no overflow and the best setup slack.
The specification's floorplan now plans the correlators against the loop-engine cluster and the rest of tracking between the cluster and the code memory, with no region for tracking.
The flow is unchanged for it.
The trace finds tracking, the banks and the memories by name patterns in ``flow/settings.mk``, so it runs unchanged on a netlist with other cells.

Release 1.1
-----------

The layout of release 1.1 (c2e, record w1_clock_gates) sizes the loop-engine region at 40% instead of 42%, so the region reaches down to y = 431 um and the lanes take the band above the sum banks.
``make tracking-trace`` on its placement finds 9 of tracking's 7,539 cells above the sum banks and 1,985 below the code memory.
The correlators now lie against the cluster's east edge instead, centred at (1,097, 1,071) and (1,123, 1,158) um, and tracking's nets total 502,203 um of half-perimeter against 3,230,605 um for all nets but clocks.
The specification describes this placement, and the pictures in ``doc/`` show it.

Not tried
---------

* Detailed routing and sign-off of any try, since none passed the routing gate.
* A region that pins the correlators where the data flow puts them. The placer put them there unaided in every run without a region, from the first placement on.
* Moving the loop-engine cluster or the code memory, and a larger outline.
* Timing with sign-off's extraction. The slacks above are the router's at global route.
