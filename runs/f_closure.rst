f1, f2 and c1 to c10: layout at the frozen outline
==================================================

Run f1 took the frozen RTL (``b14f887``) through the flow of run r3 at the outline derived at RTL freeze: a die of 1,988.16 x 1,527.12 um against r3's 2,014.1 x 1,557.4 um.
Its global route ended 22 tracks over the adjusted capacity and the routing gate stopped it:

.. code-block:: text

   global route after repair: overflow of 14 tracks
   global route, further round 1: overflow of 22 tracks
   global route: overflow of 22 tracks over the adjusted capacity, 0 full gcell edges, worst setup 0.365 ns, worst hold 0.076 ns
   [INFO GRT-9011] Tightest area (244.8, 576.0) (273.6, 604.8) um: 102% of what detailed routing can fill

The congestion report put the overflowing edges in two places.
About half lay on the code memory's west edge and under its southwest corner, x 1,137 to 1,195 um and y 957 to 1,051 um, on nets of ``u_ctrl.u_code``, its arbiters and tracking.
The code memory runs 784 um along the east edge with its pins on its south edge, and most of the logic that those pins serve lies west of it, so their wires all turn round that corner.
The other half lay in the register file inside the loop-engine region (x 300 to 550 um, y 650 to 880 um), on ``u_le.u_rf`` nets, at edges whose capacity is 11 to 12 tracks where the supply via stacks under the TopMetal1 straps cross the columns.

Each try below changed only the named settings from f1, in a build folder of its own, and was judged at global route; none went on to detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from f1
     - Overflow after repair, kept (tracks)
     - Setup at global route (ns)
   * - f1
     - -
     - 14, 22
     - +0.365
   * - d50
     - placement density 0.50
     - 34, 38
     - +0.704
   * - d50r
     - d50 and routability-driven placement
     - 30, 37
     - +0.576
   * - c1
     - partial blockage at 40% over 80 um round the code memory's southwest corner
     - 9, 9
     - +0.769
   * - c2
     - c1 and loop-engine region at 0.38
     - 20, 24
     - +0.638
   * - c3
     - c1 and loop-engine region at 0.46
     - 8, 15
     - +0.647
   * - c4
     - c1 and Metal2 keeping 40% of its tracks
     - 2, 6
     - +0.823
   * - c5
     - c4 and Metal3 keeping 55%
     - 3, 3
     - +0.828
   * - c6
     - c1 and Metal2 keeping 45%
     - 2, 7
     - +0.821
   * - c7
     - c4 and the loop-engine region exclusive
     - 6, 7
     - +0.679
   * - c8
     - c1 and the loop-engine region exclusive
     - 13, 13
     - +0.732
   * - c9
     - c1 and one free site on either side of each register-file cell
     - 2, 5
     - +0.714
   * - c10 (f2)
     - c4 and c9
     - 0, 0
     - +0.765

What they showed:

* Spreading the whole placement (d50) lengthened the wires and moved more of them through the code memory's corner. The partial blockage over the corner (c1) cleared it but for one edge.
* The loop-engine region held 0.43 of its area in cells both in r3 and in c4, cells of other units 2,000 of them, so other logic was not crowding it; an exclusive region (c7, c8) did not help. Spreading the region (c2) lengthened the register file's mux wires and raised the overflow there; packing it tighter (c3) did as well.
* What was left sat at one or two tracks on register-file edges. Padding the register-file cells (c9) and letting Metal2 keep 40% of its tracks (c4) each took it to a few tracks, and together to none. The Metal2 cut serves pin access and the speed of detailed routing, which took 12 s in r3 and ended clean.

Run f2 is c10 carried through detailed routing, the new ECO stage and GDS (flow of ``c69ba71``).
Detailed routing ended with no violations.
The ECO stage found fast-corner hold at +0.022 ns, under its 0.03 ns margin, and added 137 hold buffers; the whole stage took 10 s:

.. code-block:: text

   before  func_fast  worst setup   1.666 ns, worst hold   0.022 ns
   margins: setup 0.030 ns, hold 0.030 ns
   eco: 137 cells added, 11 resized or moved, 0 removed, 277 nets routed again
   after   func_fast  worst setup   1.666 ns, worst hold   0.083 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - f2
   * - Die (um)
     - 2,014.1 x 1,557.4
     - 1,988.16 x 1,527.12
   * - Utilisation of the core less keep-out and halo
     - 50.4%
     - 52.2%
   * - Global-route overflow (tracks)
     - 0
     - 0
   * - Setup at global route (ns)
     - -
     - +0.765
   * - Routed setup, slow, router's extraction (ns)
     - +0.797
     - +0.686
   * - Routed hold, fast, router's extraction (ns)
     - +0.058
     - +0.083 after the ECO
   * - Standard cells routed
     - 47,758
     - 48,089

f3: read registers at their pins
--------------------------------

The read-register check (``make sram-outputs``, bound 300 um) failed on f2 as on r3: the history memory's registers sat up to 870 um and the code memory's up to 652 um from their pins (record :doc:`e_read_registers`).
Run f3 moves them in repair after placement: every read register of the history and code memories, with the gates and buffers before it, goes in front of its pin, and so does any other memory's register beyond ``SRAM_OUTPUT_REACH`` (200 um).
Variants judged at global route and through GDS, each in a build folder of its own on the flow of f2:

.. list-table::
   :header-rows: 1

   * - Try
     - Registers moved
     - Overflow (tracks)
     - Read-register check
   * - h
     - history
     - 0
     - fails: code memory up to 648 um, snapshot 3 registers up to 357 um
   * - hc
     - history and code
     - 0
     - fails: snapshot 3 registers up to 357 um
   * - hcs
     - history, code and snapshot
     - 4, at the code memory's west end
     - -
   * - all
     - every memory
     - 4, at the code memory's west end
     - -
   * - r1, r2
     - every memory, only beyond 200 um; r1 with the corner blockage at 120 um
     - 5 and 6, at the code memory's west end and in tracking
     - fails: code memory reached through buffers up to 625 um
   * - hf (f3)
     - history and code, and the others beyond 200 um
     - 0
     - passes: every memory within 189 um, the way through the cells within 192 um

The overflow in hcs, all, r1 and r2 sat on the gcell column along the code memory's west edge, which the macro partly covers, and moved between its corners from try to try; it is the place to watch in later changes.
f3 rebuilt in ``build/layout`` gave the same DEF as hf.

.. list-table::
   :header-rows: 1

   * - Figure
     - f2
     - f3
   * - Global-route overflow (tracks)
     - 0
     - 0
   * - Setup at global route (ns)
     - +0.765
     - +0.848
   * - Routed setup, slow, router's extraction (ns)
     - +0.686
     - +0.835
   * - Routed hold, fast, router's extraction (ns)
     - +0.022, +0.083 after the ECO
     - +0.062, nothing for the ECO
   * - History read registers, median / max (um)
     - 487 / 870 (r3)
     - 22 / 46
   * - Code memory read registers, median / max (um)
     - 247 / 652 (r3)
     - 23 / 69
   * - Standard cells routed
     - 48,089
     - 48,033

The placed picture by unit (``doc/placed_units.png``) shows tracking in two places, one block above the sum banks in the southwest and one between the long-code and code memories, and the control logic between them.
The plan put tracking below the code memory beside the command and ranging pins.
The placer put about 3,000 of tracking's 7,400 cells, from both chains (1,320 of chain 0 and 1,707 of chain 1 below y = 400 um), in a band above the sum banks, near the sample path that feeds the correlators.
Timing meets with it, so it was left as placed; we did not trace which nets pull them there.

Worst paths of f3
-----------------

``make worst-paths PARASITICS_DIR=build/signoff/f3_layout/parasitics`` times f3's routed database with sign-off's extraction of it, one session of the router for each mode and corner.
It reads the kit's Liberty, where sign-off reads the platform's copies, and came out 20 to 30 ps below sign-off on r3's worst paths; sign-off's own worst setup slack of f3 is +0.853 ns at the slow corner and its worst hold slack +0.064 ns at the fast corner (``--only`` run f3_layout).
The report, less the integrator loop's cell-by-cell path:

.. code-block:: text

   func mode, slow corner, setup, parasitics from slow_1p08V_125C.spef

   core_clk, the 5 worst setup paths (slack in ns, start point -> end point)
     0.842  u_ctrl.u_history.u_macro/A_DOUT[63] -> u_ctrl.u_history.read_data[63]$_DFFE_PP0P_/D
     0.855  u_ctrl.u_history.u_macro/A_DOUT[61] -> u_ctrl.u_history.read_data[61]$_DFFE_PP0P_/D
     0.859  u_le.u_disc.b_q[3]$_DFF_PP0_/Q -> u_le.u_disc.combined_q[32]$_DFF_PP0_/D
     0.884  u_ctrl.u_history.u_macro/A_DOUT[56] -> u_ctrl.u_history.read_data[56]$_DFFE_PP0P_/D
     0.894  u_le.u_disc.b_q[3]$_DFF_PP0_/Q -> u_le.u_disc.combined_q[31]$_DFF_PP0_/D

   axi_clk, the 5 worst setup paths (slack in ns, start point -> end point)
     4.249  u_ctrl.u_bridge.core_up$_DFFE_PP0P_/Q -> u_ctrl.u_axi.write_ready$_DFFE_PP0P_/D
     4.406  u_ctrl.u_bridge.core_up$_DFFE_PP0P_/Q -> u_ctrl.u_axi.read_ready$_DFFE_PP0P_/D
     4.658  u_ctrl.u_bridge.core_up$_DFFE_PP0P_/Q -> u_ctrl.u_axi.u_rdata_gate.u_cell/GATE
     4.678  u_ctrl.u_bridge.core_up$_DFFE_PP0P_/Q -> u_ctrl.u_axi.s_axi_rresp[1]$_DFFE_PP0P_/D
     4.679  u_ctrl.u_bridge.read_data[1]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[1]$_DFF_PP0_/D

   integrator loop, worst setup path of 1953 register-file registers
     1.009  u_le.u_rf.gen_slice[0].read_select_q[43]$_DFF_PP0_/Q -> u_le.u_rf.gen_slice[3].gen_entry[19].data_q[2]$_DFF_PP0_/D
   SRAM reads, worst setup path of each macro (ns)
   macro                        pin          clk-out  to reg   slack  register
   u_acq.u_snapshot.u_macro     A_DOUT[26]     6.770   0.257   1.092  u_acq.u_snapshot.read_data[26]$_DFFE_PP0P_/D
   u_acq.u_sums_0.u_macro       A_DOUT[2]      6.603   0.217   1.068  u_acq.u_sums_0.read_data[2]$_DFFE_PP0P_/D
   u_acq.u_sums_1.u_macro       A_DOUT[2]      6.657   0.251   0.999  u_acq.u_sums_1.read_data[2]$_DFFE_PP0P_/D
   u_acq.u_sums_2.u_macro       A_DOUT[1]      6.637   0.221   1.247  u_acq.u_sums_2.read_data[1]$_DFFE_PP0P_/D
   u_acq.u_sums_3.u_macro       A_DOUT[9]      6.636   0.227   1.227  u_acq.u_sums_3.read_data[9]$_DFFE_PP0P_/D
   u_ctrl.u_code.u_macro        A_DOUT[31]     5.446   0.433   2.199  u_ctrl.u_code.read_data[31]$_DFFE_PP0P_/D
   u_ctrl.u_history.u_macro     A_DOUT[63]     6.766   0.210   0.842  u_ctrl.u_history.read_data[63]$_DFFE_PP0P_/D
   u_ctrl.u_long_code.u_macro   A_DOUT[25]     5.459   0.233   2.336  u_ctrl.u_long_code.read_data[25]$_DFFE_PP0P_/D

   func mode, fast corner, hold, parasitics from fast_1p32V_m40C.spef

   core_clk, the 5 worst hold paths (slack in ns, start point -> end point)
     0.045  scan_in[1] -> u_le.u_rf.gen_slice[0].read_select_q[70]$_DFF_PP0_/SCD
     0.052  u_acq.u_sums.bank_write_data[6]$_DFF_PP0_/Q -> u_acq.u_sums_3.u_macro/A_DIN[6]
     0.056  u_ctrl.u_code_arbiter.mem_address[0]$_DFF_PP0_/Q -> u_ctrl.u_code.u_macro/A_ADDR[0]
     0.058  u_acq.u_sums.bank_write_data[15]$_DFF_PP0_/Q -> u_acq.u_sums_2.u_macro/A_DIN[15]
     0.062  u_acq.u_sums.bank_write_data[11]$_DFF_PP0_/Q -> u_acq.u_sums_3.u_macro/A_DIN[11]

   axi_clk, the 5 worst hold paths (slack in ns, start point -> end point)
     0.081  u_ctrl.u_bridge.read_data[29]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[29]$_DFF_PP0_/D
     0.091  u_ctrl.u_bridge.read_data[0]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[0]$_DFF_PP0_/D
     0.097  u_ctrl.u_bridge.read_data[20]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[20]$_DFF_PP0_/D
     0.104  u_ctrl.u_axi.s_axi_bresp[0]$_DFFE_PP0P_/Q -> s_axi_bresp[0]
     0.105  u_ctrl.u_bridge.read_data[31]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[31]$_DFF_PP0_/D

   SRAM reads, worst hold path of each macro (ns)
   macro                        pin          clk-out  to reg   slack  register
   u_acq.u_snapshot.u_macro     A_DOUT[11]     2.200   0.056   2.121  u_acq.u_snapshot.read_data[11]$_DFFE_PP0P_/D
   u_acq.u_sums_0.u_macro       A_DOUT[7]      2.156   0.063   2.082  u_acq.u_sums_0.read_data[7]$_DFFE_PP0P_/D
   u_acq.u_sums_1.u_macro       A_DOUT[10]     2.156   0.064   2.074  u_acq.u_sums_1.read_data[10]$_DFFE_PP0P_/D
   u_acq.u_sums_2.u_macro       A_DOUT[15]     2.156   0.062   2.076  u_acq.u_sums_2.read_data[15]$_DFFE_PP0P_/D
   u_acq.u_sums_3.u_macro       A_DOUT[3]      2.156   0.063   2.091  u_acq.u_sums_3.read_data[3]$_DFFE_PP0P_/D
   u_ctrl.u_code.u_macro        A_DOUT[1]      1.766   0.066   1.653  u_ctrl.u_code.read_data[1]$_DFFE_PP0P_/D
   u_ctrl.u_history.u_macro     A_DOUT[58]     2.211   0.046   2.143  u_ctrl.u_history.read_data[58]$_DFFE_PP0P_/D
   u_ctrl.u_long_code.u_macro   A_DOUT[12]     1.763   0.065   1.676  u_ctrl.u_long_code.read_data[12]$_DFFE_PP0P_/D

   shift mode, slow corner, setup, parasitics from slow_1p08V_125C.spef

   core_clk, the 5 worst setup paths (slack in ns, start point -> end point)
    27.060  cmd0_ready -> u_ctrl.u_symbol_0.level[3]$_DFF_PP0_/D
    27.165  cmd1_ready -> u_ctrl.u_symbol_1.level[3]$_DFF_PP0_/D
    27.227  cmd0_ready -> u_ctrl.u_symbol_0.level[2]$_DFF_PP0_/D
    27.302  cmd1_ready -> u_ctrl.u_symbol_1.level[2]$_DFF_PP0_/D
    27.427  cmd0_ready -> u_ctrl.u_symbol_0.read_pointer[2]$_DFFE_PP0P_/D

   axi_clk, the 5 worst setup paths (slack in ns, start point -> end point)
    27.685  s_axi_awvalid -> u_ctrl.u_axi.write_ready$_DFFE_PP0P_/D
    27.734  s_axi_wstrb[1] -> u_ctrl.u_axi.s_axi_bresp[1]$_DFFE_PP0P_/D
    27.845  s_axi_arvalid -> u_ctrl.u_axi.read_ready$_DFFE_PP0P_/D
    27.868  s_axi_wstrb[1] -> u_ctrl.u_axi.s_axi_bvalid$_DFFE_PP0P_/D
    27.953  s_axi_wstrb[1] -> u_ctrl.u_axi.s_axi_bresp[0]$_DFFE_PP0P_/D

   shift mode, fast corner, hold, parasitics from fast_1p32V_m40C.spef

   core_clk, the 5 worst hold paths (slack in ns, start point -> end point)
     0.045  scan_in[1] -> u_le.u_rf.gen_slice[0].read_select_q[70]$_DFF_PP0_/SCD
     0.052  u_acq.u_sums.bank_write_data[6]$_DFF_PP0_/Q -> u_acq.u_sums_3.u_macro/A_DIN[6]
     0.056  u_ctrl.u_code_arbiter.mem_address[0]$_DFF_PP0_/Q -> u_ctrl.u_code.u_macro/A_ADDR[0]
     0.058  u_acq.u_sums.bank_write_data[15]$_DFF_PP0_/Q -> u_acq.u_sums_2.u_macro/A_DIN[15]
     0.062  u_acq.u_sums.bank_write_data[11]$_DFF_PP0_/Q -> u_acq.u_sums_3.u_macro/A_DIN[11]

   axi_clk, the 5 worst hold paths (slack in ns, start point -> end point)
     0.081  u_ctrl.u_bridge.read_data[29]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[29]$_DFF_PP0_/D
     0.091  u_ctrl.u_bridge.read_data[0]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[0]$_DFF_PP0_/D
     0.097  u_ctrl.u_bridge.read_data[20]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[20]$_DFF_PP0_/D
     0.104  u_ctrl.u_axi.s_axi_bresp[0]$_DFFE_PP0P_/Q -> s_axi_bresp[0]
     0.105  u_ctrl.u_bridge.read_data[31]$_DFF_PP0_/Q -> u_ctrl.u_axi.s_axi_rdata[31]$_DFF_PP0_/D
