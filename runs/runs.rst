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
