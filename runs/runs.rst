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
   * - em1
     - ``0fd469c`` on f3 (sign-off run f3_layout)
     - EM check of the supply grid: worst rail span at 0.223 of its limit, every via below 0.014, EM PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`em1_grid_current`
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
   * - p2
     - ``c79367a``, traced at ``53ba093``
     - global route, f3 rebuilt; tracking's placement traced
     - -
     - +0.848
     - -
     - +0.100
     - 0
     - -
     - -
     - :doc:`p2_tracking_placement`
   * - trk42
     - ``c79367a`` with a region holding tracking below the code memory at 0.42
     - global route, stopped by the routing gate
     - -
     - +0.829
     - -
     - +0.048
     - 151
     - -
     - -
     - :doc:`p2_tracking_placement`
   * - cor42
     - ``c79367a`` with a region holding tracking's correlators below the code memory at 0.42
     - global route, stopped by the routing gate
     - -
     - +0.795
     - -
     - +0.081
     - 385
     - -
     - -
     - :doc:`p2_tracking_placement`
   * - trk30
     - ``c79367a`` with a region holding tracking below the code memory at 0.30
     - global route, stopped by the routing gate
     - -
     - +0.021
     - -
     - +0.031
     - 73
     - -
     - -
     - :doc:`p2_tracking_placement`
   * - c1
     - ``ccafef8``, register file gated
     - global route, stopped by the routing gate
     - -
     - +0.649
     - -
     - +0.067
     - 5
     - -
     - -
     - :doc:`w1_clock_gates`
   * - c2
     - ``9fc4844``, all three RTL changes
     - global route, stopped by the routing gate
     - -
     - +0.776
     - -
     - +0.085
     - 6
     - -
     - -
     - :doc:`w1_clock_gates`
   * - c2b
     - c2 with the engine region at 0.40
     - global route, stopped by the routing gate
     - -
     - +0.969
     - -
     - +0.061
     - 13
     - -
     - -
     - :doc:`w1_clock_gates`
   * - c2c
     - c2 with two sites beside register-file cells
     - global route, stopped by the routing gate
     - -
     - +0.869
     - -
     - +0.071
     - 1
     - -
     - -
     - :doc:`w1_clock_gates`
   * - c2d
     - c2 with 100 congestion iterations
     - global route, stopped by the routing gate
     - -
     - +0.776
     - -
     - +0.085
     - 6
     - -
     - -
     - :doc:`w1_clock_gates`
   * - c2e
     - c2 with two sites and the region at 0.40 (``f2eb7b6``); power 16.14 mW
     - GDS
     - 47,379
     - +0.781
     - 0.00
     - +0.090
     - 0
     - 0
     - 907,574
     - :doc:`w1_clock_gates`
   * - c2f
     - c2 with one site beside every loop-engine cell
     - global route, stopped by the routing gate
     - -
     - +1.043
     - -
     - +0.081
     - 8
     - -
     - -
     - :doc:`w1_clock_gates`
   * - so9
     - ``f2eb7b6``, layout c2e
     - whole sign-off: SIGNOFF FAIL on the mutant score (25 of 30, pending) and the record; power 16.14 mW
     - 47,379
     - +0.876
     - 0.00
     - +0.094
     - 0
     - 0
     - 907,574
     - :doc:`w1_clock_gates`
   * - m12
     - ``f2eb7b6``
     - sign-off, mutants only, ``-j 4``: 25 of 30, survivor 12's proof files kept for a run by hand
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_1_1`
   * - drc_extra
     - ``f2eb7b6``, layout c2e
     - DRC with the kit's extra rules: 862 rules, no marker
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_1_1`
   * - so10
     - ``3f4915a``, fresh clone
     - make signoff: SIGNOFF OPEN (mutants), MAKE SIGNOFF 11 passed, 1 failed; recorded; power 16.14 mW
     - 47,379
     - +0.876
     - 0.00
     - +0.094
     - 0
     - 0
     - 907,574
     - :doc:`release_1_1`
   * - rel3
     - ``3f4915a``, fresh clone
     - ``--release``: SIGNOFF FAIL on mutants (25 of 30)
     - 47,379
     - +0.876
     - 0.00
     - +0.094
     - 0
     - 0
     - 907,574
     - :doc:`release_1_1`
   * - n1
     - ``3e01d16``, c2e with ``CTS_NDR = root_only``
     - global route, stopped by the routing gate; tree latency unchanged
     - -
     - +0.694
     - -
     - +0.072
     - 2
     - -
     - -
     - :doc:`w1_clock_gates`
   * - n2
     - ``3e01d16``, c2e with ``CTS_NDR = half``
     - global route, stopped by the routing gate; tree latency unchanged
     - -
     - +0.818
     - -
     - +0.089
     - 3
     - -
     - -
     - :doc:`w1_clock_gates`
   * - n3
     - ``3e01d16``, c2e with ``CTS_NDR = full``
     - global route, stopped by the routing gate; tree latency unchanged
     - -
     - +0.871
     - -
     - +0.085
     - 23
     - -
     - -
     - :doc:`w1_clock_gates`
   * - d1
     - ``3e01d16``, c2e with ``-clone_clock_gates``
     - global route; no gate copied, c2e's tree
     - -
     - +0.607
     - -
     - +0.100
     - 0
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d2
     - ``3e01d16``, c2e with ``-no_insertion_delay``
     - global route, stopped by the routing gate; tree 0.88 to 2.63 ns
     - -
     - +0.486
     - -
     - +0.068
     - 4
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d3
     - ``3e01d16``, c2e with ``-max_skew`` 0.234 ns
     - clock tree; c2e's tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d4
     - ``3e01d16``, c2e with ``sg13g2_buf_8`` and ``sg13g2_buf_16`` at every tree level
     - global route, stopped by the routing gate; tree 1.61 to 1.71 ns
     - -
     - +1.005
     - -
     - +0.079
     - 6
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d5
     - ``3e01d16``, c2e with a tree slew aim of 70 ps
     - global route, stopped by the routing gate; tree 1.77 to 1.85 ns
     - -
     - +0.890
     - -
     - +0.089
     - 10
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d6
     - ``3e01d16``, c2e with ``sg13g2_buf_4`` only at the tree's leaves
     - global route, stopped by the routing gate; tree 1.67 to 1.81 ns
     - -
     - +0.797
     - -
     - +0.081
     - 1
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d7
     - d6 with the engine region at 0.39
     - global route, stopped by the routing gate; tree 1.75 to 1.90 ns
     - -
     - +1.048
     - -
     - +0.077
     - 1
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d8
     - d6 with routability-driven global placement
     - global route, stopped by the routing gate; tree 1.69 to 1.80 ns
     - -
     - +0.633
     - -
     - +0.052
     - 17
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d9
     - d6 with 100 congestion iterations
     - global route, stopped by the routing gate
     - -
     - +0.797
     - -
     - +0.081
     - 1
     - -
     - -
     - :doc:`w2_clock_latency`
   * - d10
     - d6 with Metal4 and Metal5 cut by 10% (``8f7a69b``); sign-off partial run d10_check: power 15.57 mW, six groups passed
     - GDS; tree 1.67 to 1.81 ns
     - -
     - +0.880
     - -
     - +0.050
     - 0
     - 0
     - -
     - :doc:`w2_clock_latency`
   * - m13
     - ``9f482d9``
     - sign-off 1.6d, mutants only, ``-j 8``: 25 of 30, survivor 12 undecided again
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m1_mutant_proof`
   * - m13_tm
     - ``9f482d9``, a trial configuration with ``test_mode`` held at 0 under ``[[inserted]]``, not committed
     - sign-off 1.6d, mutants only, ``-j 8``: 25 of 30; survivor 20 set aside, its redraw 13 survived, survivor 12 undecided
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m1_mutant_proof`
   * - so11
     - ``8f7a69b``, fresh clone
     - make signoff: SIGNOFF OPEN (mutants), MAKE SIGNOFF 11 passed, 1 failed; recorded; power 15.57 mW
     - 47,791
     - +0.879
     - 0.00
     - +0.076
     - 0
     - 0
     - 912,095
     - :doc:`release_1_1`
   * - rel4
     - ``8f7a69b``, fresh clone
     - sign-off ``--release``: SIGNOFF FAIL on mutants alone, 29 passed, record 18 of 18
     - 47,791
     - +0.879
     - 0.00
     - +0.076
     - 0
     - 0
     - 912,095
     - :doc:`release_1_1`
   * - drc_extra2
     - ``8f7a69b``, layout d10
     - DRC with the kit's extra rules: 862 rules, no marker
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_1_1`
   * - eco_trial
     - ``04bcbb6`` on a copy of layout sp1 (``988da6c``); sign-off ``--only frozen,equiv,routing,slack``
     - metal-only ECO, an inverter pair of spares on one data net: SIGNOFF PARTIAL, 4 passed; 0 cells added, removed or moved, 4 nets rerouted
     - 48,295
     - +0.993
     - 0.00
     - +0.053
     - -
     - 0
     - -
     - :doc:`e1_metal_eco`
   * - eco_trial_moved
     - eco_trial with one hold buffer moved two sites; sign-off ``--only frozen``
     - SIGNOFF FAIL on frozen (placement, base_layers), 1 cell moved
     - 48,295
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`e1_metal_eco`
   * - sv1
     - ``61082c5``
     - own proof of mutant survivor 12 (``make survivor-proof``): no output changes, proved by k-induction for both copies in 17 to 22 s; on the planted copy a counterexample, an output apart at step 2
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`sv1_survivor12_proof`
   * - sv1_eq
     - ``61082c5``
     - equivalence check of the synthesized survivor 12 copy (``make survivor-equiv``): equal from one tick of reset, 12 s; the planted copy different
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`sv1_survivor12_proof`
   * - sp1
     - ``988da6c``
     - GDS with 76 groups of spare cells; global routing without overflow; ``make spare-check`` passed, worst register 144.5 um
     - 48,295
     - +0.993
     - 0.00
     - +0.053
     - 0
     - 0
     - 927,044
     - :doc:`sp1_spare_cells`
   * - sp1_check
     - ``988da6c``, layout sp1
     - sign-off ``--only equiv,rtl,structure,crossings,slack,clocks,electrical,constrained,sdc,power,placement,gatesim``: SIGNOFF PARTIAL, 12 passed; power 16.62 mW, of it the spares 0.39 mW
     - 48,295
     - +0.993
     - 0.00
     - +0.053
     - -
     - -
     - 927,044
     - :doc:`sp1_spare_cells`
   * - sp1_whole
     - ``988da6c``, layout sp1
     - whole sign-off: SIGNOFF FAIL, 28 passed; open: mutants (25 of 30); failed: record (power against release 1.1's)
     - 48,295
     - +0.993
     - 0.00
     - +0.053
     - 0
     - 0
     - 927,044
     - :doc:`release_1_2`
   * - drc_extra3
     - ``988da6c``, layout sp1
     - DRC with the kit's extra rules: 862 rules, no marker
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_1_2`
   * - rb10
     - ``389f173``, fresh clone
     - release 1.0 built again to GDS: its sign-off build's routed DEF byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_1_2`
   * - rb11
     - ``45c1dc6``, fresh clone
     - release 1.1 built again to GDS: so11's routed DEF byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_1_2`
   * - so12
     - ``43991c0``, fresh clone
     - make signoff: SIGNOFF OPEN (mutants), MAKE SIGNOFF 13 passed, 2 failed (the sign-off step, and the scan shift check on the spare flip-flops)
     - 48,295
     - +0.993
     - 0.00
     - +0.053
     - 0
     - 0
     - 927,044
     - :doc:`release_1_2`
   * - so13
     - ``e25cce3``, fresh clone
     - make signoff: SIGNOFF OPEN (mutants), MAKE SIGNOFF 14 passed, 1 failed; recorded; power 16.62 mW
     - 48,295
     - +0.993
     - 0.00
     - +0.053
     - 0
     - 0
     - 927,044
     - :doc:`release_1_2`
   * - rel5
     - ``e25cce3``, fresh clone
     - sign-off ``--release``: SIGNOFF FAIL on mutants alone, 29 passed, record 18 of 18
     - 48,295
     - +0.993
     - 0.00
     - +0.053
     - 0
     - 0
     - 927,044
     - :doc:`release_1_2`
   * - eco_trial2
     - ``cbae9e8``, the trial folder of eco_trial
     - sign-off of the metal-only ECO ``--only frozen,structure,antenna,electrical,routing,drc,lvs,equiv,slack,placement``: SIGNOFF PARTIAL, 10 passed; 0 cells changed, 4 nets rerouted
     - 48,295
     - +0.993
     - 0.00
     - +0.053
     - -
     - 0
     - 927,044
     - :doc:`e1_metal_eco`
   * - spc1_base
     - ``0ebb6c4``, release 1.2's routed layout
     - ``make spare-check`` without an edit list: passed, worst register 144.5 um, 27 of 76 groups free to use; ``make spare-check-bad``: 14 cases failed as expected
     - 48,295
     - -
     - -
     - -
     - -
     - -
     - 927,044
     - :doc:`spc1_spare_check_eco`
   * - spc1_trial
     - ``0ebb6c4``, the DEF of eco_trial
     - ``make spare-check SPARE_EDITS=tests/eco/trial_edits.txt``: passed, 2 spares of group 49 in use, worst register 144.5 um after the edits; ``make spare-check-bad`` against the same list: 14 cases failed as expected
     - 48,295
     - -
     - -
     - -
     - -
     - -
     - 927,044
     - :doc:`spc1_spare_check_eco`
   * - spc1_reach
     - ``0ebb6c4``, release 1.2's routed layout with ``tests/eco/spare_reach_edits.txt`` (eco_reach)
     - metal-only ECO: 0 cells changed, 3 nets rerouted, no router violation; ``make spare-check`` with the list: failed, 69 registers beyond 150 um once group 30 is in use
     - 48,295
     - -
     - -
     - -
     - -
     - 0
     - 927,044
     - :doc:`spc1_spare_check_eco`
   * - spc2_base
     - ``754de06``
     - GDS with release 1.2's spare plan: 72 groups, 26 of them usable alone, 21 leaves of spares alone; sign-off ``--only slack,clocks,electrical`` passed; power 16.625 mW
     - 46,538
     - +1.010
     - 0.00
     - +0.076
     - 0
     - 0
     - 854,847
     - :doc:`spc2_spare_plan`
   * - spc2_base_grid19, spc2_base_search4
     - ``754de06`` with a spare grid of 19 um, or a search of 4 um
     - stopped at global route
     - -
     - 0.87, 0.86 (global route)
     - -
     - -
     - 1, 1
     - -
     - -
     - :doc:`spc2_spare_plan`
   * - spc2_tree
     - ``bb8975d``
     - GDS with 133 groups, the tree builder clustering the spares: 33 leaves of spares alone; sign-off ``--only slack,clocks,electrical`` passed; power 17.351 mW
     - 47,170
     - +1.040
     - 0.00
     - +0.057
     - 0
     - 0
     - 864,086
     - :doc:`spc2_spare_plan`
   * - spc2_clock100, spc2_dense135, spc2_reach125
     - ``12ed9b3`` with spares within 100 um of a leaf, and reaches of 135 um, or 125 and 138 um
     - stopped at global route
     - -
     - 0.87, 0.86, 0.87 (global route)
     - -
     - -
     - 3, 3, 1
     - -
     - -
     - :doc:`spc2_spare_plan`
   * - spc2_clock150
     - ``12ed9b3``
     - GDS, 10 leaves of spares alone; sign-off ``--only slack,clocks,electrical``: clocks failed, 152.7 ps of clock slew on a leaf of spares; power 17.162 mW
     - 47,204
     - +0.890
     - 0.00
     - +0.041
     - 0
     - 0
     - 862,497
     - :doc:`spc2_spare_plan`
   * - spc2_clock250
     - ``12ed9b3`` with spares within 250 um of a leaf
     - GDS, 5 leaves of spares alone; power 17.140 mW; sign-off not run
     - 47,183
     - +0.824 (router)
     - 0.00
     - +0.047 (router)
     - 0
     - 0
     - 862,163
     - :doc:`spc2_spare_plan`
   * - spc2_seed
     - ``0878914`` before its final form, each leaf of spares around its first spare
     - GDS, 21 leaves of spares alone; sign-off ``--only slack,clocks,electrical``: electrical failed on one SRAM address pin; power 17.258 mW
     - 46,883
     - +0.891
     - 0.00
     - +0.064
     - 0
     - 0
     - 860,867
     - :doc:`spc2_spare_plan`
   * - spc2
     - ``0878914``
     - GDS with 133 groups, 133 of them usable alone, 19 leaves of spares alone; ``make spare-check`` passed, worst register 141.7 um; sign-off ``--only slack,clocks,electrical`` passed; power 17.224 mW
     - 47,215
     - +0.747
     - 0.00
     - +0.053
     - 0
     - 0
     - 862,591
     - :doc:`spc2_spare_plan`
   * - spc2_check
     - ``3b401c5``, the placed DEF of spc2's plan and release 1.2's
     - ``make spare-check-bad``: 16 cases failed as expected on each, among them a copy with 77 of 103 groups usable alone
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`spc2_spare_plan`
   * - eco_a to eco_h
     - ``6dbe2b2``, a copy of sp1
     - metal-only ECO of release 1.3 with nine sets of spare groups, compared by edited-path slack and reach; every one routed clean
     - 48,295
     - -
     - -
     - -
     - -
     - 0
     - 927,044
     - :doc:`e2_release_1_3`
   * - r13
     - ``a06ff03``, a copy of sp1
     - metal-only ECO of ``eco/release_1_3.txt``: 20 spares and 8 rewired registers, 50 nets routed again, no router violation, edited endpoints setup at least 1.585 ns and hold at least 0.293 ns in the stage's timing
     - 48,295
     - -
     - -
     - -
     - -
     - 0
     - 927,044
     - :doc:`e2_release_1_3`
   * - fr13
     - ``a06ff03``, r13 against sp1
     - sign-off ``--only frozen`` of the ECO configuration: PASS, 13 of 13, 28 cells under except
     - 48,295
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`e2_release_1_3`
   * - t13
     - ``a06ff03``, r13 with the 1.3 RTL resynthesized
     - sign-off of every check but function, frozen and record: 20 passed, power and IR stopped on the old bench's ID
     - 48,295
     - +0.978
     - 0.00
     - +0.054
     - 0
     - 0
     - 927,044
     - :doc:`e2_release_1_3`
   * - f13
     - ``93a4361`` (bench ``c731866``), release layout of ``make gds``
     - sign-off lock, design, bench, coverage, gatesim, power and IR: all passed, gate-level simulation 24 of 24 on the ECO netlist, power 16.62 mW
     - 48,295
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`e2_release_1_3`
   * - drc_extra4
     - ``a06ff03``, r13's GDS
     - DRC with the kit's extra rules: 862 rules, no marker, 41.6 minutes
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`e2_release_1_3`
   * - mut13
     - ``c731866``, bench of interface version 2
     - sign-off mutants: 25 of 30 (bar 26) and 20 of 20 in control logic, the same five survivors as release 1.2; the draw's mutant 13, the lost reset of the correlator's dump data, proved to change no output
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`e2_release_1_3`
   * - rb13
     - ``1b38a38``, empty build folder
     - release 1.3's layout: release 1.2's base from ``67996f9``, sp1's routed DEF byte for byte, then the metal-only ECO of the trial list with its GDS; frozen comparison 14 of 14
     - 48,295
     - -
     - -
     - -
     - -
     - 0
     - 927,044
     - :doc:`rb13_release_layout`
   * - so14
     - ``cb984f6``, fresh clone
     - make signoff of release 1.3: SIGNOFF OPEN (mutants), MAKE SIGNOFF 18 passed, 1 failed; frozen 13 of 13; recorded; power 16.62 mW
     - 48,295
     - +0.978
     - 0.00
     - +0.054
     - 0
     - 0
     - 927,044
     - :doc:`release_1_3`
   * - rel6
     - ``cb984f6``, fresh clone
     - sign-off ``--release``: SIGNOFF FAIL on mutants alone, 29 passed, record 18 of 18
     - 48,295
     - +0.978
     - 0.00
     - +0.054
     - 0
     - 0
     - 927,044
     - :doc:`release_1_3`
   * - ci13
     - ``cb984f6``, fresh clone, empty HOME
     - ``.ci/run``: 18 passed, 0 failed in 21.2 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_1_3`
   * - ci14
     - ``de14f6f``, fresh clone, empty HOME
     - ``.ci/run``: 18 passed, 0 failed in 19.8 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_1_3`
   * - rb10x
     - ``389f173``, fresh clone
     - release 1.0 built again to GDS: the same routed DEF as rb10
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_1_3`
   * - rb11x
     - ``45c1dc6``, fresh clone
     - release 1.1 built again to GDS: the same routed DEF as rb11
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_1_3`
   * - b0
     - ``9fd6e73``
     - release 1.3's RTL from scratch at the present outline, to GDS
     - 48,730
     - 1.12
     - -
     - 0.038
     - 0
     - 0
     - 928,254
     - :doc:`b0_area_baseline`
   * - x3a
     - ``9fd6e73``
     - b0 with sg13g2_buf_1 leaves on the reset and scan-enable trees, to GDS
     - 48,091
     - 1.03
     - -
     - 0.050
     - 0
     - 0
     - 906,146
     - :doc:`a1_function_area`
   * - x3b
     - ``9fd6e73``
     - b0 with slack traded for area, stopped at global route
     - 47,912
     - 0.49 (global route)
     - -
     - -
     - 2
     - -
     - 920,226
     - :doc:`a1_function_area`
   * - s2
     - ``754de06`` (RTL with two select copies)
     - two copies of the register file's selects, stopped at global route
     - 47,316
     - 0.86 (global route)
     - -
     - -
     - 1
     - -
     - 890,558
     - :doc:`a1_function_area`
   * - s1
     - ``754de06`` (RTL with one select copy)
     - one copy of the register file's selects, stopped at global route
     - 46,947
     - 1.07 (global route)
     - -
     - -
     - 9
     - -
     - 876,099
     - :doc:`a1_function_area`
   * - s2c
     - ``754de06`` (RTL with two select copies)
     - s2 with the tree leaves and shared SRAM ties, to GDS
     - 47,109
     - 1.20
     - -
     - 0.056
     - 0
     - 0
     - 874,006
     - :doc:`a1_function_area`
   * - a1
     - ``754de06``
     - one select copy, tree leaves and shared SRAM ties, to GDS
     - 46,538
     - 0.79
     - -
     - 0.068
     - 0
     - 0
     - 854,847
     - :doc:`a1_function_area`
   * - rb20
     - ``70e72ea``, fresh clone
     - release 2.0 laid out from scratch by ``make gds`` to GDS; routed netlist equal to the RTL; sign-off slack 42 of 42 (slack_rb20)
     - 46,538
     - +1.010
     - 0.00
     - +0.076
     - 0
     - 0
     - 854,847
     - :doc:`rb20_release_build`
   * - t20
     - ``70e72ea``, on rb20
     - metal-only ECO trial of the generated ``tests/eco/trial_edits.txt``: an inverter pair of spare_36, 4 nets routed again, no router violation; spare check with the list and frozen comparison (13 of 13) passed
     - 46,538
     - -
     - -
     - -
     - -
     - 0
     - 854,847
     - :doc:`rb20_release_build`
   * - ci20
     - ``70e72ea``, fresh clone
     - ``.ci/run`` with an empty ``HOME``, four cores: 22 passed, 0 failed in 28.2 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`rb20_release_build`
   * - rb10w to rb13w
     - ``389f173``, ``45c1dc6``, ``67996f9``, ``cb984f6``, git worktrees
     - releases 1.0 to 1.3 built again to GDS: each routed DEF as recorded
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`rb20_release_build`
   * - sv2
     - ``4fb973c``
     - own proof of mutant 105 of the control draw (``make window-proof``): no output of the code window changes while the bank starts a window with no fetch in flight, and the bank keeps to that, both proved by k-induction in 7.1 to 15.5 s; on the planted copies counterexamples, an output apart at step 7 and the rule broken at step 6
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`sv2_window_proof`
   * - o1 to o8
     - ``754de06`` at a1's outline, settings changed
     - global route; only o8 (corner blockage 120 um at 30%, density 0.55) without overflow, routed to GDS
     - 46,926 (o8)
     - +0.714 (o8)
     - -
     - +0.049 (o8)
     - 0 to 84
     - 0 (o8)
     - 860,575 (o8)
     - :doc:`n20_closure`
   * - q1
     - ``9067347`` at a1's outline with o8's settings
     - spare stage: 38 registers beyond reach of any centre
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`n20_closure`
   * - q2
     - q1 with a spare clearance of 30 um
     - GDS; 139 groups, all usable alone
     - 47,031
     - +0.898
     - -
     - +0.042
     - 0
     - 0
     - 866,761
     - :doc:`n20_closure`
   * - dv1
     - ``9067347``, release 1.x's outline
     - derivation run to GDS: 862,591 um² routed, giving 4,030 sites by 391 rows
     - 47,215
     - +0.832
     - -
     - +0.050
     - 0
     - 0
     - 862,591
     - :doc:`n20_closure`
   * - n1
     - ``f7be247``
     - release 2.0's layout, ``make gds`` at the derived outline
     - 47,285
     - +0.895
     - -
     - +0.052
     - 0
     - 0
     - 864,788
     - :doc:`n20_closure`
   * - q20
     - ``f7be247``, layout n1
     - sign-off ``--only slack,clocks,electrical,goals,size``: 4 passed, goals failed for want of the die figure in a partial run
     - -
     - +0.893
     - -
     - +0.057
     - -
     - -
     - -
     - :doc:`n20_closure`
   * - v20
     - ``f7be247``, empty build folder
     - release 2.0 to GDS by ``make gds``, its routed DEF the release build's byte for byte, and its views: view check passed, models within 3 ps of flat timing, each faulty view and the slow model as the fast one failed
     - 47,285
     - -
     - -
     - -
     - 0
     - 0
     - 864,788
     - :doc:`t20i_integration_trial`
   * - t20i
     - ``f7be247`` on v20's views
     - integration trial: chip top routed clean and timed at the slow and fast corners; both faulty cases failed
     - 611 (chip top)
     - +5.982
     - 0.00
     - +0.129
     - -
     - 0
     - 14,473 (chip top)
     - :doc:`t20i_integration_trial`
   * - v21
     - ``bbfd34a`` on layout n2 (``f34a664``)
     - release 2.0's views by ``make views``: view check passed, models within 4 ps of flat timing, every edge's pins in release 1.3's order and spacing; the faulty views were not run
     - 47,062
     - -
     - -
     - -
     - -
     - -
     - 861,878
     - :doc:`t20i_integration_trial`
   * - t21i
     - ``bbfd34a`` on v21's views
     - integration trial: chip top routed clean and timed at the slow and fast corners; both faulty cases failed
     - 611 (chip top)
     - +5.972
     - 0.00
     - +0.140
     - -
     - 0
     - 14,473 (chip top)
     - :doc:`t20i_integration_trial`
   * - f20
     - ``f9fe613``
     - sign-off lock, design, bench, coverage and mutants on release 2.0's RTL: bench 16 of 16, coverage 98.9% and 98.0%, mutants 25 of 30 and 19 of 20 in control, survivor 9 the write selects' lost reset
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_2_0`
   * - m20
     - ``f9fe613``
     - sign-off mutants only, ``-j 6``: the same 25 of 30 and 19 of 20; control mutant 105 undecided
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_2_0`
   * - p1
     - ``f34a664`` before its last change
     - pins in release 1.3's order; first stopped in the spare stage (two registers in a narrow channel), then in the clock tree (no room above a spare leaf); the last try to GDS equals n2
     - 47,062
     - +0.903
     - -
     - +0.042
     - 0
     - 0
     - 861,878
     - :doc:`n20_closure`
   * - n2
     - ``f34a664``
     - release 2.0's layout, ``make gds``: pins in release 1.3's order, 134 spare groups
     - 47,062
     - +0.903
     - -
     - +0.042
     - 0
     - 0
     - 861,878
     - :doc:`n20_closure`
   * - so16
     - ``759ba5c``, fresh clone
     - make signoff: SIGNOFF FAIL, 27 passed, mutants open, the die goal rounded below the die; MAKE SIGNOFF 16 passed, 1 failed; recorded; power 16.49 mW
     - 47,062
     - +0.903
     - 0.00
     - +0.076
     - 0
     - 0
     - 861,878
     - :doc:`release_2_0`
   * - drc_extra5
     - ``759ba5c``, n2's GDS
     - DRC with the kit's extra rules: 862 rules, no marker, 40.2 minutes
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_2_0`
   * - so17
     - ``3b16208``, fresh clone
     - make signoff of release 2.0: SIGNOFF OPEN (mutants), MAKE SIGNOFF 16 passed, 1 failed; recorded; power 16.49 mW
     - 47,062
     - +0.903
     - 0.00
     - +0.076
     - 0
     - 0
     - 861,878
     - :doc:`release_2_0`
   * - rel7
     - ``3b16208``, so16's clone
     - sign-off ``--release``: SIGNOFF FAIL on mutants alone, 29 passed, record 18 of 18
     - 47,062
     - +0.903
     - 0.00
     - +0.076
     - 0
     - 0
     - 861,878
     - :doc:`release_2_0`
   * - ci21
     - ``69e4dae``, fresh clone, empty HOME
     - ``.ci/run``: 27 passed, 0 failed in 15.7 minutes, the function checks beside the layout steps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_2_0`
   * - g135_n2, g130_n2, g120_n2
     - ``4e980a9`` on layout n2
     - sign-off timing of release 2.0's layout at 135, 130 and 120 MHz: every check passed; no endpoint fails at 135 MHz
     - 47,062
     - +0.112 / +0.397 / +0.903
     - 0.00
     - +0.076
     - -
     - -
     - 861,878
     - :doc:`g21_grade_baseline`
   * - g2
     - ``4e980a9``, 2.0's netlist
     - layout from scratch at 135 MHz, sign-off timing t135_g2
     - -
     - +0.342
     - 0.00
     - +0.059
     - 0
     - 0
     - -
     - :doc:`g22_grade_closure`
   * - g1
     - ``4e980a9``, synthesis at 135 MHz
     - layout from scratch, sign-off timing t135_g1 and power p135_g1 / p120_g1 (18.89 / 16.79 mW)
     - -
     - +0.378
     - 0.00
     - +0.078
     - 0
     - 0
     - 866,688
     - :doc:`g22_grade_closure`
   * - g3
     - ``974953d``
     - g1 with select trees of sg13g2_buf_4, sign-off timing t135_g3
     - -
     - +0.327
     - 0.00
     - +0.074
     - 0
     - 0
     - 871,603
     - :doc:`g22_grade_closure`
   * - g4
     - ``974953d``, SRAM clock aim 0.55 ns
     - sign-off timing t135_g4
     - -
     - +0.500
     - 0.00
     - +0.065
     - 0
     - 0
     - -
     - :doc:`g22_grade_closure`
   * - g5
     - ``974953d``, aim 0.55 ns, sg13g2_buf_2 select trees
     - sign-off timing t135_g5
     - -
     - +0.429
     - 0.00
     - +0.080
     - 0
     - 0
     - -
     - :doc:`g22_grade_closure`
   * - g6
     - ``4774d6f``, aim 0.55 ns, no select trees
     - sign-off timing t135_g6
     - -
     - +0.536
     - 0.00
     - +0.075
     - 0
     - 0
     - -
     - :doc:`g22_grade_closure`
   * - g7, g8
     - ``8fd1328`` and ``15267de``
     - release 2.1's layout; g8 after the spare-leaf moves gave g7's DEF byte for byte; sign-off timing t135_g7 and t120_g7 (+0.899 ns at 120 MHz)
     - 47,541
     - +0.444
     - 0.00
     - +0.075
     - 0
     - 0
     - 870,609
     - :doc:`g22_grade_closure`
   * - spk0, spk1
     - ``4e980a9`` and ``0ceac5b``
     - spare flops on register clock leaves at 135 MHz: 77 and 82 of 136 on register leaves, 26 and 24 leaves of spares alone; timing and power only
     - -
     - +0.378 / +0.364
     - 0.00
     - +0.078 / +0.067
     - 0
     - 0
     - -
     - :doc:`spk1_spare_leaves`
   * - w120_g8
     - ``15267de`` on layout g8
     - whole sign-off at 120 MHz: 28 passed, failed on record (figures not yet recorded), mutants open; power 17.46 mW, IR 0.056%
     - 47,541
     - +0.899
     - 0.00
     - +0.075
     - 0
     - 0
     - 870,609
     - :doc:`release_2_1`
   * - w135_g8
     - ``15267de`` on layout g8
     - whole sign-off at 135 MHz: 28 passed, failed on record (no recorded figures for the grade yet), mutants open; power 19.64 mW, IR 0.063%
     - 47,541
     - +0.444
     - 0.00
     - +0.075
     - 0
     - 0
     - 870,609
     - :doc:`release_2_1`
   * - v22, t22i
     - ``15267de`` on layout g8
     - hand-off views at the grade (views check passed, models within 4 ps of flat timing) and the integration trial timed at 7.407 and 14.814 ns: chip top routed clean, every port within budget at both corners; both faulty cases failed
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_2_1`
   * - drc_extra6
     - ``15267de``, a rebuild of g8's GDS
     - DRC with the kit's extra rules: 862 rules, no marker, 42.4 minutes; the folder was lost when the machine stopped
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_2_1`
   * - so18, so18_135
     - ``cb65328``, fresh clone
     - make signoff: layout g7's DEF byte for byte, SIGNOFF OPEN at 120 MHz (mutants), both grades' figures recorded; the machine stopped in the own checks and the build folder was lost
     - 47,541
     - +0.899 / +0.444
     - 0.00
     - +0.075
     - 0
     - 0
     - 870,609
     - :doc:`release_2_1`
   * - so19, so19_135
     - ``06553f2``, fresh clone
     - make signoff of release 2.1 at 120 and 135 MHz: SIGNOFF OPEN in both (mutants), MAKE SIGNOFF 19 passed, 2 failed (the two verdicts); recorded; power 17.46 and 19.64 mW
     - 47,541
     - +0.899 / +0.444
     - 0.00
     - +0.075
     - 0
     - 0
     - 870,609
     - :doc:`release_2_1`
   * - rel8, rel8_135
     - ``06553f2``, fresh clone
     - sign-off ``--release`` at 120 and 135 MHz: SIGNOFF FAIL in both on mutants alone, 29 passed, record 18 of 18
     - 47,541
     - +0.899 / +0.444
     - 0.00
     - +0.075
     - 0
     - 0
     - 870,609
     - :doc:`release_2_1`
   * - drc_extra7
     - ``06553f2``, so19's GDS
     - DRC with the kit's extra rules: 862 rules, no marker, 68 minutes
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_2_1`
   * - ci22
     - ``06553f2``, fresh clone, empty HOME
     - ``.ci/run``: 27 passed, 0 failed in 25.5 minutes, beside drc_extra7
     - 47,541
     - -
     - -
     - -
     - 0
     - -
     - 870,609
     - :doc:`release_2_1`
   * - sl1 on so19, so19_135
     - ``9653d13`` on release 2.1's routed layout
     - ``make slack-compare`` on sign-off's 20 worst setup endpoints at 120 and 135 MHz: the flow within 2 ps of sign-off, mean +0.001 ns at both grades; the kit's Liberty alone costs 22 to 24 ps and the flow's extraction alone gives back 21 to 23 ps; the platform's Liberty on sign-off's SPEF within 2 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`sl1_flow_signoff_slack`
   * - sl1, 300 worst on so19_135
     - ``9653d13`` on release 2.1's routed layout
     - ``make slack-compare SLACK_COUNT=300`` at 135 MHz, endpoints with 0.444 to 0.764 ns of sign-off slack: the flow -0.011 ns on average, -0.195 to +0.422 ns, 8 endpoints more than 0.05 ns off; the platform's Liberty on the flow's SPEF +0.090 ns on average, up to +0.507 ns on the loop engine, 142 off; the platform's Liberty on sign-off's SPEF -0.009 to +0.021 ns, and on the flow's SPEF scaled to ``*C_UNIT 1.12 PF`` -0.095 to +0.050 ns; the four means at 120 MHz within 2 ps of those at 135 MHz
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`sl1_flow_signoff_slack`
   * - ck0
     - -
     - clock-tree stage on g7's placement at 135 MHz, no plan, g7's ``11_clock_tree.def`` byte for byte: 1,359 leaves of ``core_clk``, 5.45 flip-flops a leaf; tree 7.909 mW and worst flip-flop slew 94.1 ps at the typical corner
     - -
     - +0.434 (clock tree)
     - -
     - +0.094 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d40
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 40 um at the default aim: 2,950 leaves of ``core_clk``, 2.51 flip-flops a leaf; tree 10.526 mW and worst flip-flop slew 111.8 ps at the typical corner
     - -
     - +0.405 (clock tree)
     - -
     - +0.100 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d60
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 60 um at the default aim: 2,125 leaves of ``core_clk``, 3.48 flip-flops a leaf; tree 8.855 mW and worst flip-flop slew 90.9 ps at the typical corner
     - -
     - +0.452 (clock tree)
     - -
     - +0.100 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d80
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 80 um at the default aim: 1,657 leaves of ``core_clk``, 4.47 flip-flops a leaf; tree 7.906 mW and worst flip-flop slew 91.1 ps at the typical corner
     - -
     - +0.472 (clock tree)
     - -
     - +0.099 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d100
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 100 um at the default aim: 1,424 leaves of ``core_clk``, 5.20 flip-flops a leaf; tree 7.490 mW and worst flip-flop slew 108.6 ps at the typical corner
     - -
     - +0.366 (clock tree)
     - -
     - +0.100 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d120
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 120 um at the default aim: 1,331 leaves of ``core_clk``, 5.56 flip-flops a leaf; tree 7.599 mW and worst flip-flop slew 133.2 ps at the typical corner
     - -
     - +0.195 (clock tree)
     - -
     - +0.100 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d200
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 200 um at the default aim: 1,304 leaves of ``core_clk``, 5.68 flip-flops a leaf; tree 7.626 mW and worst flip-flop slew 133.0 ps at the typical corner
     - -
     - +0.433 (clock tree)
     - -
     - +0.095 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - a120
     - -
     - clock-tree stage on g7's placement at 135 MHz, aim 120 ps without a span: 1,196 leaves of ``core_clk``, 6.19 flip-flops a leaf; tree 7.164 mW and worst flip-flop slew 211.2 ps at the typical corner
     - -
     - +0.411 (clock tree)
     - -
     - +0.100 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d120a120
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 120 um, aim 120 ps: 1,270 leaves of ``core_clk``, 5.83 flip-flops a leaf; tree 7.671 mW and worst flip-flop slew 107.6 ps at the typical corner
     - -
     - +0.307 (clock tree)
     - -
     - +0.097 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d150a120
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 150 um, aim 120 ps: 1,207 leaves of ``core_clk``, 6.13 flip-flops a leaf; tree 7.427 mW and worst flip-flop slew 105.5 ps at the typical corner
     - -
     - +0.402 (clock tree)
     - -
     - +0.100 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - ck1
     - ``6f5039d``, run again there with the same stage DEF
     - clock-tree stage on g7's placement at 135 MHz with the plan, span 180 um and aim 120 ps: 1,185 leaves of ``core_clk`` (1,196 leaf buffers of ``clk`` against g7's 1,371), 6.25 flip-flops a leaf; tree 7.299 mW and worst flip-flop slew 116.6 ps at the typical corner
     - -
     - +0.433 (clock tree)
     - -
     - +0.100 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d190a120
     - ``6f5039d``, run again there with the same stage DEF
     - clock-tree stage on g7's placement at 135 MHz, span 190 um, aim 120 ps: 1,182 leaves of ``core_clk``, 6.26 flip-flops a leaf, eight leaves of spares hung below register leaves; tree 7.212 mW and worst flip-flop slew 194.2 ps at the typical corner
     - -
     - +0.480 (clock tree)
     - -
     - +0.098 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d170a150
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 170 um, aim 150 ps: 1,169 leaves of ``core_clk``, 6.33 flip-flops a leaf; tree 7.568 mW and worst flip-flop slew 210.0 ps at the typical corner
     - -
     - +0.305 (clock tree)
     - -
     - +0.100 (clock tree)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d150, d300
     - -
     - clock-tree stage on g7's placement at 135 MHz, span 150 and 300 um at the default aim: the tree 0.37 and 0.16 ns later at the latest register
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - ck1 routed
     - -
     - ck1 routed to the ECO stage: no router violation, no ECO fix; tree 6.933 mW at 135 MHz and 6.163 mW at 120 MHz against g7's 7.568 and 6.727 (clock report), latest register 1.755 ns at the slow corner, worst flip-flop slew 95.1 ps at the typical corner
     - -
     - +0.490 (router)
     - -
     - +0.050 (router)
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
   * - d190a120 routed
     - -
     - d190a120 routed to the ECO stage: one register leaf at 143.4 ps of clock slew at the typical corner
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ck1_clock_leaves`
