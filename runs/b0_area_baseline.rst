b0: area baseline of release 2.0
================================

Release 2.0 is a new base, laid out from scratch, with the standard-cell area of the function cut by at least 6% against release 1.3.
Release 1.3's layout is sp1 with a metal-only ECO, so we laid release 1.3's RTL (``f349797``) out from scratch at the present outline with the flow of ``9fd6e73`` (``make LAYOUT_DIR=build/exp/b0 gds``, 1.5 minutes) and read where the area goes.
``make area-report AREA_LAYOUT_DIR=build/exp/b0`` (``scripts/area_report.py``) gives the tables below from every stage's DEF and the synthesized netlist of the same RTL.
The function area is all standard-cell area less the spares, as in record :doc:`sp1_spare_cells`.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Standard cells (um²)
     - Spares (um²)
     - Function (um²)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - sp1 (base of releases 1.2 and 1.3)
     - 48,295
     - 927,044
     - 16,272
     - 910,772
     - 0.993
     - 0.054
   * - b0 (release 1.3's RTL from scratch)
     - 48,730
     - 928,254
     - 16,486
     - 911,769
     - 0.894
     - 0.038

The slacks are the router's at the ECO stage for b0 and the sign-off's for sp1.

By unit
-------

Cells of the synthesized netlist in the routed layout, with the area they had after synthesis, the growth of the scan swap (each flip-flop's scan twin) and the sizing of the repairs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Synthesized (um²)
     - Scan swap (um²)
     - Sizing (um²)
     - Routed (um²)
   * - ``u_sample``
     - 909
     - 18,859
     - 3,847
     - 22
     - 22,727
   * - ``u_acq``
     - 8,817
     - 171,014
     - 31,556
     - 45
     - 202,616
   * - ``u_trk``
     - 7,392
     - 140,826
     - 25,271
     - 216
     - 166,313
   * - ``u_le.u_rf``
     - 7,696
     - 152,408
     - 28,363
     - 662
     - 181,433
   * - rest of ``u_le``
     - 7,253
     - 102,441
     - 11,917
     - 69
     - 114,427
   * - ``u_ctrl``
     - 3,099
     - 72,924
     - 15,734
     - 125
     - 88,784
   * - top
     - 111
     - 1,054
     - 58
     - 13
     - 1,125
   * - Netlist
     - 35,277
     - 659,527
     - 116,746
     - 1,152
     - 777,425

The layout took out 2,893 synthesized cells (25,151 um²), nearly all buffers, and buffered those nets anew.

By cause
--------

Cells that the layout adds, by the stage that added them and the reason.
The router names a repair's buffer after the limit it mends; buffers that timing-driven placement adds count as fanout repair where the tree they belong to serves more than eight loads, else as slew or capacitance repair.

.. list-table::
   :header-rows: 1

   * - Added by
     - Reason
     - Stage
     - Cells
     - um²
   * - reset and scan-enable trees
     - fanout
     - 10_repair_place
     - 2,244
     - 34,586
   * - clock tree
     - clock
     - 11_clock_tree
     - 1,743
     - 31,979
   * - design repair in placement
     - fanout
     - 9_global_place
     - 2,593
     - 18,226
   * - spare cells
     - spares
     - 10_1_spares
     - 924
     - 16,486
   * - timing repair
     - setup
     - 11_clock_tree
     - 1,611
     - 14,121
   * - design repair in placement
     - slew or capacitance
     - 9_global_place
     - 1,413
     - 10,072
   * - hold repair
     - hold
     - 11_clock_tree, 12_global_route
     - 736
     - 7,784
   * - tie cells on SRAM pins
     - constants
     - 10_repair_place
     - 820
     - 5,951
   * - design repair
     - fanout
     - 10_repair_place, 12_global_route
     - 1,115
     - 8,108
   * - port buffers and scan outputs
     - ports
     - 8_scan_stitch, 10_repair_place
     - 236
     - 3,367
   * - design repair
     - slew, capacitance
     - 10_repair_place
     - 18
     - 149

Findings
--------

* Flip-flops are 8,043 of the netlist's cells and 511,000 um², over half of the function area. Every one is ``sg13g2_sdfrbpq_1`` or ``_2`` already: synthesis maps to ``sg13g2_dfrbpq_1``, which has no inverted output, and the scan swap keeps that. Only the 77 spare flip-flops are ``sg13g2_sdfrbp_1``.
* The register file's four copies of its registered selects (section Loop engine of the specification) are 896 flip-flops. Each copy was meant to drive one 8-bit slice without a buffer, but the layout still put 1,129 buffers behind the 896 copies, and the register file's loop was not among the worst paths of the routed layout (worst ``core_clk`` endpoint ``u_trk.u_chain_1.u_code_nco.accumulator[30]`` at 1.12 ns, router's extraction).
* The reset and scan-enable trees are 16,188 pins in groups of eight, so about 2,000 leaves. Their ``sg13g2_buf_4`` leaves drive eight pins a few microns away.
* The repair gave each of 820 constant SRAM pins (bit masks, BIST inputs, ``A_DLY``) a tie cell of its own.
* Setup repair after the clock tree sized 3,398 cells up and 1,885 down, most on paths that met, and rebuilt 718 cones of logic (14,121 um² of new cells). Hold repair added 736 cells.

The changes that follow from these are judged in record :doc:`a1_function_area`.
