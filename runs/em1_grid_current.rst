em1: current density of the supply grid
=======================================

Run em1 is ``make em-check EM_RUN=build/signoff/f3_layout`` at ``0fd469c``, on layout f3 (flow at ``c8ce0ea``, RTL ``b14f887``).
Sign-off's IR analysis in its ``--only`` run f3_layout left the current of every segment and via of VDD and VSS, at the workload's activity and the typical corner (26.6 mW at 1.2 V).
The check reads those currents, f3's database and the power of each instance from the same run, and compares each current with the kit's limit for its layer.
It passed. The worst is a Metal1 rail span at 22% of its limit, and every via is below 1.4% of its limit.

Limits
------

The limits are those of the *SG13G2 Process Specification*, Rev. 1.2, section 2.15 "Maximum Current Densities".
They are DC average currents for less than 0.01% failures in 11 years at 105 °C (the specification's Attachment A, condition A.v).
The kit's technology LEF states the same figures as ``DCCURRENTDENSITY AVERAGE``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um, and 0.36 mA up to 0.36 um wide
   * - Metal2 to Metal5
     - 2 mA/um, and 0.6 mA up to 0.3 um wide
   * - TopMetal1
     - 15 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut

Method
------

A segment between two nodes on one layer takes its width from the net's shapes in the database, which are the supply wires, the metal of its vias, and the pins of the cells, the SRAMs and the block.
Where one shape holds the whole segment, its extent across the segment counts. Where none does, the narrower of the two ends counts.
The solver lumps each via array into one resistor, so its current is shared evenly over the array's cuts.
It also merges nodes that lie closer than its node pitch, and 24 TopVia1 rows had both ends moved off their via. Each of these was matched to the via that lies within that pitch of both ends.
Every row of both files found its shapes or its via.

While reading the rail currents we found that the solver joins the pieces of each cell's supply pin through the pin's own node, without resistance.
Part of a rail's current therefore passes through those nodes and not through the rail's segments, which the current file leaves out.
At the worst via stack (x = 312.48 um on the VDD rail at y = 892.08 um), Via1 takes 27.4 uA while the two rail segments beside it carry 18.6 and 0.06 uA.
The check therefore also sums the workload's current of the cells between each two neighbouring via stacks of a rail.
With the stacks at about one voltage (the whole grid drops 0.5 mV), no point of the rail carries more than that sum.

Results
-------

.. code-block:: text

   layer         rows  over   ratio  net         mA width or cuts  limit mA  at (um)
   Metal1      561574     0  0.0956  VDD    0.04206      0.440 um     0.440  (386.110, 892.080) - (389.130, 892.080)
   Metal4        5680     0  0.0006  VDD    0.00352      2.810 um     5.620  (1782.635, 107.010) - (1782.635, 111.510)
   Metal5        8518     0  0.0005  VDD    0.00207      2.000 um     4.000  (1771.240, 111.510) - (1774.080, 111.510)
   TopMetal1    13482     0  0.0023  VSS    0.07431      2.200 um    33.000  (85.680, 865.620) - (85.680, 873.180)
   Via1         11344     0  0.0137  VDD    0.02736        5 cuts     2.000  (312.495, 892.080) - (312.480, 892.080)
   Via2         11344     0  0.0137  VDD    0.02736        5 cuts     2.000  (312.480, 892.080) - (312.480, 892.080)
   Via3         11344     0  0.0137  VDD    0.02736        5 cuts     2.000  (312.480, 892.080) - (312.480, 892.080)
   Via4         17156     0  0.0137  VDD    0.02736        5 cuts     2.000  (312.480, 892.080) - (312.480, 892.080)
   TopVia1      14623     0  0.0098  VDD    0.02736        2 cuts     2.800  (312.480, 892.080) - (312.480, 892.080)

   Cells' current between neighbouring via stacks of a Metal1 rail, at 1.200 V
   net   spans  over   ratio        mA     width  limit mA  at (um)
   VDD    5887     0  0.2228   0.09802  0.440 um     0.440  y = 892.080, x from 312.480 to 362.880
   VSS    5856     0  0.1850   0.08140  0.440 um     0.440  y = 888.300, x from 337.680 to 388.080

   EM PASS

.. list-table:: Worst ratio to the limit, both nets
   :header-rows: 1

   * - Layer
     - Worst segment or via
     - Bound
   * - Metal1
     - 0.096
     - 0.223, the cells between two stacks of a rail
   * - Metal4
     - 0.0006
     - 
   * - Metal5
     - 0.0005
     - 
   * - TopMetal1
     - 0.0023
     - 
   * - Via1 to Via4
     - 0.014
     - 0.068, the whole current in one cut
   * - TopVia1
     - 0.010
     - 0.020, the whole current in one cut

The VDD rail at y = 892.08 um carries the most, and its worst via stack, with 27 uA, is the same one at every level.
Metal4 is the SRAMs' own supply pins. Metal2 and Metal3 have no segments, because the grid uses them only inside its via stacks.

``make em-check-bad`` at ``8c4d9b0``, which differs only in writing its reports under ``build/`` by the relative name, then failed the check on four copies of the run's files, as it should:

.. code-block:: text

   fault over:
   OVER: Metal1 of VDD at (10.315, 219.240) - (10.575, 219.240): 10.0000 mA over 1.885 um, limit 1.885 mA, ratio 5.305
   fault load:
   OVER: Metal1 rail of VDD at y = 15.120, x from 362.880 to 665.280: 0.8333 mA over 0.440 um, limit 0.440 mA, ratio 1.894
   fault unparsed:
   FAIL: build/checks/em/bad/unparsed/VDD.current.csv:3: unparsed line 'Metal1,10.3150,226.8000,Metal1'
   fault missing:
   FAIL: VSS: no current file build/checks/em/bad/missing/VSS.current.csv
   EM BAD PASS: the check failed on each of over load unparsed missing

The check took 32 s on one thread, and the four faulty copies took 2 minutes in all.

Not checked
-----------

* The currents are the typical corner's at the workload's activity. The fast corner's higher supply and other activity were not analysed.
* The limits hold for 105 °C. The slow timing corner is 125 °C, for which the specification gives no figure, and the limits were not derated for it.
* Only DC average current is checked. The specification gives no RMS or peak limits, and the signal nets are not checked.
* Current is taken to share evenly over the cuts of a via array, and the SRAMs' grids inside their pins are not in the currents.
* ``make signoff`` now runs the check as its step ``em_check``, but no whole sign-off run has been made with it yet.
