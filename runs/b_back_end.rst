b1 to b3 and r1: from placement to GDS
======================================

The back end was built stage by stage on the placed database of run p1, each stage saving a database, and judged at global route before detailed routing was started.
Runs b1 to b3 were made while the scripts were written; r1 is the committed flow at ``3ec1c86``, rebuilt from the RTL by ``make gds`` in 3 minutes 5 seconds on four threads.

Repair after placement (b1).
The placer's repair had buffered the core reset (fanout about 8,000) and ``scan_en`` as chains 28 levels deep, and the router's crosstalk repair added 1,756 buffers that no limit asks for.
Setup was -0.22 ns (TNS -3.5 ns).
We now strip those chains and build both nets as trees of eight by location with a ``sg13g2_buf_16`` root, and the crosstalk repair is off.
The reset tree has four levels with slews of 0.05 to 0.21 ns, against 1.4 ns before.

Clock tree (b2).
With no skew bound the tree builder spent 989 ps of skew on timing, and hold on the bus-to-core paths failed by 0.93 ns, since the bus clock arrived at 0.63 ns against 1.1 to 2.1 ns for the core clock.
We bound the skew at 0.15 ns, build the trees with the SRAM clock pins held off, delay the bus clock at its root to match the core clock, and then give each SRAM its own buffer on the tree net that brings it about 0.4 ns ahead of the registers, for its read path.
Repair kept the reset and ``scan_en`` trees in place.

Global route (b3).
With the register-file region kept through routing, every buffer added after placement stayed outside its edge, and global routing left 14,000 tracks of overflow around the cluster.
Dissolving the region once placement is done brought it to about 450 tracks.
Lower placement densities, routability-driven placement, more congestion iterations and a smaller Metal2 adjustment each moved it between 273 and 458 tracks without reaching zero.

Final run (r1).

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Area (um²)
     - Utilisation
     - Time
   * - global placement
     - 43,049
     - 826,906
     - 44.5%
     - 8 s
   * - repair
     - 44,479
     - 857,696
     - 45.5%
     - 3 s
   * - clock tree
     - 45,673
     - 884,313
     - 46.4%
     - 67 s
   * - global route
     - 46,482
     - 889,778
     - 46.5%
     - 54 s
   * - detailed route
     - 46,482 and 114,084 fill
     -
     -
     - 27 s

Global routing ends with 392 tracks of overflow, all of it inside the capacity that the layer adjustments reserve on Metal2 and Metal3, and no gcell edge short of its physical tracks.
The routing gate therefore passes on that reserve, which departs from the rule of starting detailed routing only with no overflow; detailed routing then finished with 0 violations and 0 antenna faults.
The cause is the wiring demand of the register file and the loop-engine datapath south of it, at 67 to 82% local cell density while the east of the die is nearly empty.

Timing as the router extracts it after detailed routing:

.. code-block:: text

   func_slow  worst setup   0.523 ns, worst hold   0.281 ns
   func_fast  worst setup   1.517 ns, worst hold   0.100 ns
   shift_slow worst setup  27.218 ns, worst hold   0.281 ns
   shift_fast worst setup  28.447 ns, worst hold   0.100 ns

Clock insertion at the slow corner, extracted: core registers 1.700 to 1.898 ns (skew 0.198 ns), register file 1.756 to 1.921 ns (skew 0.165 ns), bus registers 2.012 to 2.036 ns.
The SRAM clocks run 0.30 to 0.51 ns ahead of the register mean; the long-code memory's 0.51 ns is marginally over the planned 0.5 ns.

Open after r1: the overflow reserve above, and the history memory's read registers, which sit about 530 um from its pins under the cluster and needed 18 output buffers.
