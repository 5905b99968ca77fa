k1: hold with the clock pin skew
================================

The routed layout of r1 (RTL ``5679824``, layout ``fcb0912``) was timed with the extracted parasitics and the functional constraints, once as built and once with 300 ps added to the setup and hold uncertainty of every path between ``core_clk`` and ``axi_clk``.
This is the pin skew that the integration notes now allow the chip.
The script was a one-off timing session on the saved database (read the slow or fast libraries, the routed database, the functional SDC and the SPEF, then ``report_checks -from`` one clock ``-to`` the other); it is not part of the flow.

Hold between the domains failed at both corners, worst on the bus read data captured from the core:

.. code-block:: text

   fast corner, core_clk to axi_clk, min_delay/hold
   u_ctrl.u_axi.s_axi_rdata[8]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    1.13    0.90   -0.23 (VIOLATED)
   u_ctrl.u_axi.s_axi_rdata[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    1.12    0.90   -0.22 (VIOLATED)
   fast corner, axi_clk to core_clk, min_delay/hold
   u_ctrl.u_bridge.access_data[10]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    1.08    1.06   -0.02 (VIOLATED)
   slow corner, core_clk to axi_clk, min_delay/hold
   u_ctrl.u_axi.s_axi_rdata[8]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    2.10    2.05   -0.05 (VIOLATED)

Setup between the domains kept more than 6 ns of slack in both directions.

Fix.
Both SDC files now carry the skew as inter-clock uncertainty (0.35 ns hold, and 0.8 ns setup in ``func``), so placement repair, the clock tree and routing repair hold with it.
The constraint check fails when a crossing path lacks it (``make check-constraints-bad``).

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Hold, fast (ns)
     - Setup, slow (ns)
   * - r1 as built, timed with the skew
     - ``5679824``
     - -0.23
     - +0.559
   * - r1 flow rebuilt with the skew in the SDC
     - ``5679824``
     - +0.041
     - +0.771
   * - r2 (below), rebuilt with the review's RTL
     - see :doc:`r2_review`
     - +0.078
     - +0.785

The global routing overflow inside the layer adjustments grew from 392 to 717 tracks with the hold buffers of the rebuilt r1; detailed routing stayed clean.
