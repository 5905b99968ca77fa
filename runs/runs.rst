Runs
====

One row per run that reached a stage. Slack is the worst setup slack on ``core_clk`` at the slow corner (1.08 V, 125 C) with the 5% derate and 0.25 ns of uncertainty; TNS counts every path group; hold is at the fast corner. Area is standard-cell area. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - s1
     - ``b7f1885``
     - synthesis, 24 lanes
     - 40,688
     - -0.54
     - -32.9
     - -
     - -
     - -
     - 726,323
     - :doc:`s1_s2_lanes`
   * - s2
     - ``be1ea6c``
     - synthesis, 16 lanes
     - 38,223
     - -
     - -
     - -
     - -
     - -
     - 677,753
     - :doc:`s1_s2_lanes`
   * - p1
     - ``be1ea6c``
     - global placement, 16 lanes
     - 43,049
     - +0.297
     - -0.16
     - -
     - -
     - -
     - 826,906
     - :doc:`p1_placement`
   * - b1
     - scripts before ``3ec1c86``
     - repair after placement, first try
     - 
     - -0.22
     - -3.5
     - -
     - -
     - -
     - -
     - :doc:`b_back_end`
   * - b2
     - scripts before ``3ec1c86``
     - clock tree, unbounded skew
     - 
     - -
     - -
     - -0.93
     - -
     - -
     - -
     - :doc:`b_back_end`
   * - b3
     - scripts before ``3ec1c86``
     - global route with the cluster region kept
     - 
     - -
     - -
     - -
     - 14,000
     - -
     - -
     - :doc:`b_back_end`
   * - r1
     - ``3ec1c86``
     - detailed route, GDS
     - 46,482
     - +0.523
     - 0.00
     - +0.100
     - 392 (in reserve)
     - 0
     - 889,778
     - :doc:`b_back_end`
   * - so1
     - ``fcb0912``
     - whole sign-off on r1
     - 46,482
     - +0.559
     - 0.00
     - +0.046
     - -
     - 0
     - 889,778
     - :doc:`so1_signoff`
   * - so2
     - ``8dc983e``
     - whole sign-off on r1, recorded
     - 46,482
     - +0.559
     - 0.00
     - +0.046
     - -
     - 0
     - 889,778
     - :doc:`so2_signoff`
   * - k1
     - ``fcb0912``
     - r1's routed layout timed with 300 ps of clock pin skew
     - 46,482
     - +0.559
     - 0.00
     - -0.23
     - -
     - -
     - 889,778
     - :doc:`k1_clock_pin_skew`
   * - r2
     - ``1a39631`` (RTL ``b14f887``)
     - detailed route, GDS, with the second review's RTL and the pin skew
     - 47,981
     - +0.785
     - 0.00
     - +0.078
     - 664 (in reserve)
     - 0
     - 916,169
     - :doc:`r2_review`
   * - so3
     - ``1a39631`` (RTL ``b14f887``)
     - whole sign-off on r2, recorded
     - 47,981
     - +0.586
     - 0.00
     - +0.060
     - -
     - 0
     - 916,161
     - :doc:`so3_signoff`
   * - g1 to g18
     - ``307d86a`` with settings changed
     - global route, placement regions and further routes
     - -
     - +0.51 to +0.84
     - -
     - -
     - 1 to 658
     - -
     - -
     - :doc:`g_congestion`
   * - r3
     - ``876bc09`` (RTL ``b14f887``)
     - detailed route, GDS, the whole loop engine in one region
     - 47,758
     - +0.797
     - 0.00
     - +0.058
     - 0
     - 0
     - 910,744
     - :doc:`g_congestion`
   * - so4
     - ``876bc09`` (RTL ``b14f887``)
     - whole sign-off on r3, recorded
     - 47,758
     - +0.789
     - 0.00
     - +0.045
     - -
     - 0
     - 910,744
     - :doc:`so4_signoff`
   * - so5
     - ``b17087a`` (RTL ``b14f887``)
     - whole sign-off on r3, recorded, mutant row off the pending list
     - 47,758
     - +0.789
     - 0.00
     - +0.045
     - -
     - 0
     - 910,744
     - :doc:`so5_signoff`
   * - e1
     - ``876bc09`` with the history memory's wrapper in the loop-engine region
     - global route, stopped by the routing gate
     - -
     - +0.658
     - -
     - +0.068
     - 33
     - -
     - -
     - :doc:`e_read_registers`
   * - e2
     - ``876bc09`` with every SRAM's read registers moved to their pins in repair
     - global route, stopped by the routing gate
     - -
     - +0.863
     - -
     - +0.045
     - 2
     - -
     - -
     - :doc:`e_read_registers`
   * - e3
     - ``876bc09`` with the history memory's read registers moved to their pins in repair
     - detailed route
     - 47,973
     - +0.875
     - 0.00
     - +0.008
     - 0
     - 0
     - 913,276
     - :doc:`e_read_registers`
   * - f1
     - ``c69ba71`` without the corner blockage, padding and Metal2 change
     - global route, stopped by the routing gate
     - -
     - +0.365
     - -
     - +0.076
     - 22
     - -
     - -
     - :doc:`f_closure`
   * - f2
     - ``c69ba71``
     - ECO stage and GDS; layout checks of sign-off passed
     - 48,089
     - +0.717
     - 0.00
     - +0.093
     - 0
     - 0
     - 912,972
     - :doc:`f_closure`
   * - f3
     - ``c8ce0ea``
     - ECO stage and GDS; layout checks of sign-off passed
     - 48,033
     - +0.853
     - 0.00
     - +0.064
     - 0
     - 0
     - 915,330
     - :doc:`f_closure`
   * - t1
     - ``8ef22b0`` on f3's views
     - integration trial: chip top routed and timed at the slow and fast corners
     - 611 (chip top)
     - +5.731
     - 0.00
     - +0.132
     - -
     - 0
     - 14,473 (chip top)
     - :doc:`t_integration_trial`
   * - so6
     - ``1bdd5fd`` (RTL ``b14f887``)
     - ``make signoff`` from a fresh clone: layout f3 rebuilt, whole sign-off PASS, own checks 10 of 10, recorded
     - 48,033
     - +0.853
     - 0.00
     - +0.064
     - 0
     - 0
     - 915,332
     - :doc:`so6_signoff`
   * - t1
     - ``31d6910`` to ``09e5ce1`` (RTL ``b14f887``)
     - design, bench, coverage and mutant checks only, bench time and mutant survivors
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`t1_bench`
   * - so7
     - ``ac50bc4``
     - ``make signoff`` from a fresh clone: whole sign-off PASS, own checks 10 of 10
     - 48,033
     - +0.853
     - 0.00
     - +0.064
     - 0
     - 0
     - 915,332
     - :doc:`release_1_0`
   * - rel1
     - ``ac50bc4``
     - ``--release``: SIGNOFF PASS
     - 48,033
     - +0.853
     - 0.00
     - +0.064
     - 0
     - 0
     - 915,332
     - :doc:`release_1_0`
   * - so8
     - ``389f173`` (release 1.0)
     - ``make signoff`` from a fresh clone: whole sign-off PASS, own checks 10 of 10, recorded
     - 48,033
     - +0.853
     - 0.00
     - +0.064
     - 0
     - 0
     - 915,332
     - :doc:`release_1_0`
   * - rel2
     - ``389f173`` (release 1.0)
     - ``--release``: SIGNOFF PASS
     - 48,033
     - +0.853
     - 0.00
     - +0.064
     - 0
     - 0
     - 915,332
     - :doc:`release_1_0`
   * - m1
     - ``c79367a`` (release 1.0)
     - mutant checks only at 2, 4 and 8 jobs, and ``make signoff`` at 4 jobs (SIGNOFF PASS in 35.4 min), CPU time of the mutant 16 proof
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m1_mutant_proof`
