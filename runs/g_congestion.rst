g1 to g18 and r3: global routing without overflow
=================================================

Runs r1 and r2 started detailed routing with overflow inside the capacity that the layer adjustments reserve (392 and 664 tracks), against the rule of starting it only with none.
The congestion report of r2 put every overflowing edge in the register-file and ALU region and in the loop-engine datapath around it, on nets of ``u_le.u_rf`` and ``u_le`` (record :doc:`r2_review`).
The tries below were each judged at global route, on the RTL of ``b14f887`` and the flow of ``307d86a`` with only the named settings changed, each in a build folder of its own, from the same synthesized netlist; none went on to detailed routing.

How the overflow was counted.
Until r3 the routing gate summed usage minus capacity over the report's edges.
The router's capacity and usage on an edge can count other tracks than its overflow (one edge read capacity 16, usage 13, congestion 1), so that sum can cancel; r1's and r2's figures and those of g1 to g12 are that sum.
From g13 on the gate sums the router's own overflow of each edge, which equals the total in its ``GRT-9010`` message wherever both were read.

Region of the register file and ALU (``CLUSTER_PATTERN`` of r2), one global route and one incremental update after repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Region density
     - Other change
     - Overflow (tracks)
     - Setup at global route (ns)
   * - r2
     - 0.65
     - -
     - 664
     - +0.487
   * - g1
     - 0.55
     - -
     - 658
     - +0.657
   * - g2
     - 0.50
     - -
     - 148
     - +0.586
   * - g3
     - 0.45
     - -
     - 75
     - +0.831
   * - g4
     - 0.40
     - -
     - 117
     - +0.841
   * - g5
     - 0.45
     - routability-driven placement
     - 174
     - +0.697
   * - g6
     - 0.45
     - placement density 0.55
     - 69
     - +0.622
   * - g7
     - 0.45
     - placement density 0.55, 100 congestion rounds
     - 69
     - +0.622
   * - g8
     - 0.40
     - placement density 0.55, 100 congestion rounds
     - 69
     - +0.746

A sparser region cut the overflow by an order of magnitude, but it stalled at about 70 tracks, and more congestion rounds changed nothing (g7 equals g6).
In g3 the hot edges had moved to the region's east side (x 500 to 650 um, y 1,100 to 1,250 um), and about 60% of the nets named on them were nets of the loop engine's own level rather than of the register file, while the engine's MAC, discriminator and sequencer lay outside the region around it.
So the region was widened to the whole loop engine:

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Density
     - Route after repair
     - Overflow (tracks)
     - Setup at global route (ns)
   * - g9
     - ``u_le``
     - 0.45
     - incremental
     - 10
     - +0.799
   * - g10
     - ``u_le`` register file, ALU, MAC, discriminator; placement density 0.55
     - 0.45
     - incremental
     - 301
     - +0.773
   * - g11
     - ``u_le``
     - 0.40
     - incremental
     - 6
     - +0.705
   * - g12
     - ``u_le``
     - 0.42
     - incremental
     - 8
     - +0.773
   * - g13
     - ``u_le``; placement density 0.55
     - 0.42
     - incremental, one further route
     - 2
     - +0.732
   * - g14
     - ``u_le``
     - 0.40
     - incremental, one further route
     - 6
     - +0.669
   * - g15
     - ``u_le``
     - 0.44
     - incremental, one further route
     - 1
     - +0.508
   * - g16
     - ``u_le``
     - 0.42
     - incremental, one further route, 100 congestion rounds
     - 4
     - +0.774
   * - g17
     - ``u_le``
     - 0.42
     - incremental, one further route without timing weights
     - 1
     - +0.750 (hold -0.011)
   * - g18
     - ``u_le``; placement density 0.55
     - 0.42
     - incremental, one further route without timing weights
     - 5
     - +0.733

With the whole engine in the region, the first global route of g12 ended with no overflow at all; what remained came from the repair after it.
The incremental update reroutes only the nets that the repair touched, and left 8 tracks next to the new buffers.
A further route of the whole repaired netlist halved that (g16: 4), and g17's route without timing weights cost hold, so it was dropped.

Run r3 is the committed flow at ``876bc09``: the whole loop engine in one region at 0.42, and after the incremental update up to three further routes while each lowers the overflow.
Its global route went 8, 4, 2 and then 0 tracks:

.. code-block:: text

   global route after repair: overflow of 8 tracks
   global route, further round 1: overflow of 4 tracks
   global route, further round 2: overflow of 2 tracks
   global route, further round 3: overflow of 0 tracks
   global route: overflow of 0 tracks over the adjusted capacity, 0 full gcell edges, worst setup 0.735 ns, worst hold 0.091 ns

The router's report after a route with no overflow still held the two markers of the route before it (its warning ``GRT-1279``), which the first version of the r3 gate read as 2 tracks.
The gate now clears the router's congestion markers before each route, reads the report only where the route stored markers, and fails where the report's edges and the markers disagree.
The gate also stops at any overflow now, not only at edges over their physical tracks.
``make route-gate-bad`` runs the same stage without the further routes and must see the gate stop it:

.. code-block:: text

   global route: overflow of 8 tracks over the adjusted capacity, 0 full gcell edges, worst setup 0.773 ns, worst hold 0.100 ns
   ROUTE GATE BAD PASS: the gate stopped a route with overflow

r3 from synthesis to GDS on four threads (eight for detailed routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - Routed standard cells
     - 47,981
     - 47,758
   * - Utilisation, by the layout figures check
     - 50.6%
     - 50.4%
   * - Global-route overflow (tracks)
     - 664 (former count, in reserve)
     - 0
   * - Setup, slow corner, func, routed (ns)
     - +0.785
     - +0.797
   * - Hold, fast corner, func, routed (ns)
     - +0.078
     - +0.058
   * - Detailed-route violations, antenna faults
     - 0, 0
     - 0, 0

Checks on r3 (``make checks checks-bad check-constraints-bad views-check``) all passed, with the scan chains as in r2:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, lengths 1134 1133 1133 1134 1133 1133 1133 105, 8038 of 8038 scan flops, 1455 shift cycles
   RESET X PASS: 19 outputs known in 416 samples from 66.7 to 3533.6 ns, resets released at 200.0 ns
   LAYOUT FIGURES PASS: utilisation 50.4%, 47,758 standard cells (1.49 times 32,000), build/layout/tucana_desp.def
   SCAN SHIFT BAD PASS: the check failed on each of open skip invert swap
   RESET X BAD PASS: the check failed on each of short unknown
   LAYOUT FIGURES BAD PASS: the check failed on each of cell wire via grid
   CONSTRAINTS BAD PASS: the check failed without the clock pin skew
   VIEWS PASS: 10 files, 248 pins, keep-out closed on every routing layer

The whole sign-off run on r3 is :doc:`so4_signoff`.
