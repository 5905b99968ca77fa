g21: release 2.0's layout at 135 and 130 MHz
============================================

Release 2.1 is to be a 135 MHz speed grade of the same design in release 2.0's outline, with the core clock at 7.407 ns and the bus clock at exactly twice that, 14.814 ns.
Before any new layout we timed release 2.0's routed layout n2 (routed DEF sha256 ``372703bee8648383...``) at that grade and at the 130 MHz trial point (7.692 ns), to find which paths hold the margin.
Nothing was laid out, rerouted or signed off anew for this record.

What was run
------------

Sign-off had already timed n2 at the three grades (runs g135_n2, g130_n2 and g120_n2, with ``-D grade=135``, 130 and 120, slack and related checks only, verdict PARTIAL).
We read their reports and took their own extraction, the ``parasitics/*.spef`` of g135_n2 and g130_n2, which are the same files byte for byte.

The worst-paths report was extended at ``3b6f526`` and run on n2's database from release 2.0's build folder, read only, four times:

.. code-block:: text

   make worst-paths WORST_PATHS_DB=.../layout/tucana_desp.odb WORST_PATHS_SPEF_DIR=.../signoff/g135_n2/parasitics \
     CORE_PERIOD=7.407 WORST_PATHS_CELL_LIBS=platform LAYOUT_DIR=build/exp/g21_135_platform
   (the same with g130_n2 and CORE_PERIOD=7.692, and each again with WORST_PATHS_CELL_LIBS=kit)

``make worst-paths-bad`` was run on the same database and SPEF and failed as it should in all three cases (no SPEF, the history memory's read data cut, the combine path sent to the bus interface's registers).
Each report took about 4 s for its four sessions.

The report's new sections
-------------------------

In the functional mode at the slow corner the report now also gives the discriminator's combine path (``u_le.u_disc.b_q`` to ``combined_q``, registers found by name), the worst input and output path of each port group, the worst register path of the bus clock and of each crossing, and two tables of setup slack, by unit and by class.
Each timed endpoint counts once, with its worst path, so the rows of each table add up to the 22,736 endpoints.
The class is that of the endpoint's worst path, taken in this order: the raw resets' 2 ns bound, recovery, input port, output port, SRAM read, SRAM write, scan chain (into ``SCD``), then by launch and capture clock.
An endpoint is near when its slack lies from 0 to ``SLACK_NEAR`` (0.2 ns).
In both functional sessions each SRAM also gets its clock arrival, that of its read register, the advance between them and the worst slack into its address, enable and data pins.

Liberty
-------

Sign-off times the standard cells with the platform's copy of their Liberty (kit release 0.1.3), while the flow, and so the report by default, reads the kit's own (0.1.4).
On n2's worst path the kit's data path is 6.709 ns against 6.549 ns, 2.4% slower, and the clock paths differ by 20 ps each way.
With ``WORST_PATHS_CELL_LIBS=platform`` the report matches sign-off to within a picosecond on setup and hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Report, platform's Liberty
     - Report, kit's Liberty
   * - Setup at 135 MHz, slow (ns)
     - +0.112
     - +0.112
     - -0.118
   * - Setup at 130 MHz, slow (ns)
     - +0.397
     - +0.397
     - +0.167
   * - Hold, fast (ns)
     - +0.076
     - +0.076
     - +0.047

The tables below use the platform's Liberty unless marked.
Port paths and recovery do not match as closely.
The output budget is taken against a reference register that sign-off's SDC helper picks in each session, and the report's session picks another, so ``rng0_valid`` reads +1.122 ns where sign-off gives +1.2016 ns at 135 MHz.
Recovery reads +3.271 ns against sign-off's +3.2595 ns.

Sign-off's verdicts
-------------------

From the slack check of each run's ``report.json``:

.. code-block:: text

   g135_n2  setup/func/slow_1p08V_125C : 0.11239 ns (at least 0), u_le.u_rf.gen_slice[0].read_select_q[15]$_DFF_PP0_/Q to u_le.u_rf.gen_slice[0].gen_entry[0].data_q[24]$_DFF_PP0_/D
   g135_n2  output_setup/func/slow_1p08V_125C : 1.2016 ns (at least 0), u_trk.u_chain_0.lc_lock$_DFF_PP0_/Q to rng0_valid
   g135_n2  hold/func/fast_1p32V_m40C : 0.075571 ns (at least 0), u_ctrl.u_bridge.read_data[7]$_DFF_PP0_/Q to u_ctrl.u_axi.s_axi_rdata[7]$_DFF_PP0_/D
   g130_n2  setup/func/slow_1p08V_125C : 0.39739 ns (at least 0), u_le.u_rf.gen_slice[0].read_select_q[15]$_DFF_PP0_/Q to u_le.u_rf.gen_slice[0].gen_entry[0].data_q[24]$_DFF_PP0_/D
   g130_n2  output_setup/func/slow_1p08V_125C : 1.4866 ns (at least 0), u_trk.u_chain_0.lc_lock$_DFF_PP0_/Q to rng0_valid
   g120_n2  setup/func/slow_1p08V_125C : 0.90254 ns (at least 0), rst_n to u_rst_core.stage1$_DFF_P_/D
   g120_n2  output_setup/func/slow_1p08V_125C : 2.1276 ns (at least 0), u_trk.u_chain_0.lc_lock$_DFF_PP0_/Q to rng0_valid

Hold is +0.076 ns at the fast corner in all three, on the same bridge path, since it does not depend on the period.
At 120 MHz the worst setup path is the raw reset's 2 ns bound, which does not scale either, and every register path has more than 0.9 ns.

Slack by unit
-------------

No endpoint fails at either grade on sign-off's Liberty, so the total negative slack is zero throughout.
The unit ``u_le`` is the loop engine less its register file, and ``top`` holds the ports and the reset synchronisers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Failing, TNS (ns), 135
     - Near, 135
     - Worst, 135 (ns)
     - Failing, TNS (ns), 130
     - Near, 130
     - Worst, 130 (ns)
   * - ``u_sample``
     - 798
     - 0, 0
     - 0
     - +0.974
     - 0, 0
     - 0
     - +1.259
   * - ``u_acq``
     - 6,687
     - 0, 0
     - 0
     - +0.256
     - 0, 0
     - 0
     - +0.541
   * - ``u_trk``
     - 5,248
     - 0, 0
     - 0
     - +0.224
     - 0, 0
     - 0
     - +0.509
   * - ``u_le.u_rf``
     - 3,869
     - 0, 0
     - 33
     - +0.112
     - 0, 0
     - 0
     - +0.397
   * - ``u_le``
     - 2,464
     - 0, 0
     - 0
     - +0.221
     - 0, 0
     - 0
     - +0.506
   * - ``u_ctrl``
     - 3,538
     - 0, 0
     - 0
     - +0.216
     - 0, 0
     - 0
     - +0.501
   * - ``top``
     - 132
     - 0, 0
     - 0
     - +0.902
     - 0, 0
     - 0
     - +0.902

Slack by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing, TNS (ns), 135
     - Near, 135
     - Worst, 135 (ns)
     - Failing, TNS (ns), 130
     - Near, 130
     - Worst, 130 (ns)
   * - core clock
     - 7,004
     - 0, 0
     - 33
     - +0.112
     - 0, 0
     - 0
     - +0.397
   * - SRAM read
     - 256
     - 0, 0
     - 0
     - +0.256
     - 0, 0
     - 0
     - +0.541
   * - SRAM write
     - 412
     - 0, 0
     - 0
     - +1.492
     - 0, 0
     - 0
     - +1.777
   * - scan chain
     - 7,363
     - 0, 0
     - 0
     - +4.687
     - 0, 0
     - 0
     - +4.972
   * - input port
     - 110
     - 0, 0
     - 0
     - +0.682
     - 0, 0
     - 0
     - +0.967
   * - output port
     - 123
     - 0, 0
     - 0
     - +1.122
     - 0, 0
     - 0
     - +1.407
   * - bus clock
     - 2
     - 0, 0
     - 0
     - +13.511
     - 0, 0
     - 0
     - +14.081
   * - core to bus
     - 43
     - 0, 0
     - 0
     - +3.871
     - 0, 0
     - 0
     - +4.156
   * - bus to core
     - 52
     - 0, 0
     - 0
     - +3.286
     - 0, 0
     - 0
     - +3.571
   * - recovery
     - 7,367
     - 0, 0
     - 0
     - +3.271
     - 0, 0
     - 0
     - +3.556
   * - raw reset bound
     - 4
     - 0, 0
     - 0
     - +0.902
     - 0, 0
     - 0
     - +0.902

The worst path of each class at 135 MHz, and the other paths that the report now names:

.. list-table::
   :header-rows: 1

   * - Class or path
     - Start point
     - End point
     - Slack, 135 (ns)
   * - core clock, integrator loop
     - ``u_le.u_rf.gen_slice[0].read_select_q[15]``
     - ``u_le.u_rf.gen_slice[0].gen_entry[0].data_q[24]``
     - +0.112
   * - discriminator combine (core clock)
     - ``u_le.u_disc.b_q[31]``
     - ``u_le.u_disc.combined_q[31]``
     - +0.221
   * - SRAM read
     - ``u_acq.u_sums_0.u_macro/A_DOUT[5]``
     - ``u_acq.u_sums_0.u_read_register.value[5]``
     - +0.256
   * - SRAM write
     - ``u_acq.u_sums.accumulate``
     - ``u_acq.u_sums_0.u_macro/A_MEN``
     - +1.492
   * - scan chain
     - ``u_le.u_rf.gen_slice[0].read_select_q[81]``
     - ``u_le.u_seq.alu_special_a[15]/SCD``
     - +4.687
   * - input port, commands
     - ``cmd0_ready``
     - ``u_ctrl.u_symbol_0.level[3]``
     - +0.682
   * - input port, samples
     - ``smp1_i[7]``
     - ``u_sample.pin_i[15]``
     - +2.521
   * - input port, bus
     - ``s_axi_wstrb[3]``
     - ``u_ctrl.u_axi.s_axi_bresp[1]``
     - +4.493
   * - input port, scan
     - ``scan_in[7]``
     - ``u_ctrl.u_axi.write_ready/SCD``
     - +5.899
   * - output port, commands and ranging
     - ``u_trk.u_chain_0.lc_lock``
     - ``rng0_valid``
     - +1.122
   * - output port, scan
     - ``u_ctrl.u_axi.s_axi_rdata[14]``
     - ``scan_out[7]``
     - +5.984
   * - output port, bus
     - ``u_ctrl.u_axi.write_ready``
     - ``s_axi_wready``
     - +6.026
   * - bus clock, any register path
     - ``u_ctrl.u_axi.write_ready``
     - ``u_ctrl.u_axi.s_axi_bresp[1]``
     - +11.981
   * - core to bus
     - ``u_ctrl.u_bridge.core_up``
     - ``u_ctrl.u_axi.s_axi_bresp[1]``
     - +3.871
   * - bus to core
     - ``u_ctrl.u_axi.write_req``
     - ``u_ctrl.u_bridge.access_address[0]``
     - +3.286
   * - recovery
     - ``u_rst_core.stage2``
     - ``u_ctrl.u_history.u_read_register.value[6]/RESET_B``
     - +3.271
   * - raw reset bound
     - ``rst_n``
     - ``u_rst_core.stage1``
     - +0.902

Only two endpoints of the bus clock have a worst path that stays on it, ``bus_phase`` back into itself.
The other bus registers are fed from the ports or across from the core clock, which is why the bus clock's worst register path (+11.981 ns) is not the worst of its class.
At 130 MHz each path gains the change of its period, 0.285 ns on the core clock and across the crossings and 0.570 ns on the bus clock, and none of the paths above changes its start or end point.

The SRAM budget
---------------

Each memory's clock pin is reached earlier than its read register's, which gives the read more of the cycle.
The same advance takes setup time from the paths into the memory's address, enable and data pins, and at hold it works the other way round, adding to the write side and taking from the read.
Advance is the read register's clock arrival less the macro's, late arrivals at the slow corner and early ones at the fast corner.
Write setup is the worst of the three pin groups, with the pin that sets it.
Write and read hold are at the fast corner and the same at both grades.

.. list-table::
   :header-rows: 1

   * - Memory
     - Advance, slow / fast (ns)
     - Read, 135 / 130 (ns)
     - Write setup, 135 / 130 (ns)
     - Write hold (ns)
     - Read hold (ns)
   * - ``u_acq.u_snapshot``
     - 0.469 / 0.179
     - +0.305 / +0.590
     - +2.793 / +3.078, ``A_REN``
     - +0.147, ``A_DIN[20]``
     - +2.035
   * - ``u_acq.u_sums_0``
     - 0.338 / 0.130
     - +0.256 / +0.541
     - +1.492 / +1.777, ``A_MEN``
     - +0.220, ``A_ADDR[5]``
     - +2.025
   * - ``u_acq.u_sums_1``
     - 0.540 / 0.182
     - +0.687 / +0.972
     - +2.392 / +2.677, ``A_REN``
     - +0.126, ``A_ADDR[5]``
     - +1.980
   * - ``u_acq.u_sums_2``
     - 0.437 / 0.171
     - +0.536 / +0.821
     - +3.502 / +3.787, ``A_MEN``
     - +0.101, ``A_DIN[8]``
     - +2.004
   * - ``u_acq.u_sums_3``
     - 0.478 / 0.181
     - +0.465 / +0.750
     - +2.980 / +3.265, ``A_ADDR[8]``
     - +0.095, ``A_DIN[9]``
     - +1.993
   * - ``u_ctrl.u_code``
     - 0.387 / 0.139
     - +1.651 / +1.936
     - +2.891 / +3.176, ``A_BM[63]``
     - +0.122, ``A_ADDR[5]``
     - +1.616
   * - ``u_ctrl.u_history``
     - 0.461 / 0.167
     - +0.405 / +0.690
     - +3.017 / +3.302, ``A_ADDR[7]``
     - +0.101, ``A_DIN[60]``
     - +2.039
   * - ``u_ctrl.u_long_code``
     - 0.431 / 0.166
     - +1.735 / +2.020
     - +3.343 / +3.628, ``A_DIN[0]``
     - +0.076, ``A_ADDR[4]``
     - +1.609

The worst read of each memory, at the slow corner:

.. code-block:: text

   macro                        pin          clk-out  to reg   slack  register
   u_acq.u_snapshot.u_macro     A_DOUT[5]      6.744   0.173   0.305  u_acq.u_snapshot.u_read_register.value[5]$_DFF_PP0_/D
   u_acq.u_sums_0.u_macro       A_DOUT[5]      6.612   0.186   0.256  u_acq.u_sums_0.u_read_register.value[5]$_DFF_PP0_/D
   u_acq.u_sums_1.u_macro       A_DOUT[13]     6.603   0.000   0.687  u_acq.u_sums_1.u_read_register.value[13]$_DFF_PP0_/D
   u_acq.u_sums_2.u_macro       A_DOUT[8]      6.654   0.005   0.536  u_acq.u_sums_2.u_read_register.value[8]$_DFF_PP0_/D
   u_acq.u_sums_3.u_macro       A_DOUT[8]      6.644   0.141   0.465  u_acq.u_sums_3.u_read_register.value[8]$_DFF_PP0_/D
   u_ctrl.u_code.u_macro        A_DOUT[35]     5.454   0.000   1.651  u_ctrl.u_code.u_read_register.value[35]$_DFF_PP0_/D
   u_ctrl.u_history.u_macro     A_DOUT[27]     6.784   0.001   0.405  u_ctrl.u_history.u_read_register.value[27]$_DFF_PP0_/D
   u_ctrl.u_long_code.u_macro   A_DOUT[3]      5.458   0.001   1.735  u_ctrl.u_long_code.u_read_register.value[3]$_DFF_PP0_/D

The 512-word memories take 6.6 to 6.8 ns from clock to output at the slow corner, so their reads live on the advance.
``u_sums_0`` has the least read slack and also the least advance, 0.338 ns against 0.4 ns set in ``SRAM_CLOCK_ADVANCE``, and its read register sits 0.186 ns of wire from the pin.
Its write side has 1.49 ns of setup and its read 2.0 ns of hold, so a larger advance on that memory alone is affordable, and the snapshot's read (0.173 ns of wire) is in the same position.
The design's worst hold, +0.076 ns into the long-code memory's ``A_ADDR[4]``, is also on a write side, where more advance would help.

What limits the speed
---------------------

At 135 MHz on sign-off's Liberty the layout passes with +0.112 ns.
The 33 near endpoints all lie in ``u_le.u_rf``.
They are 32 register-file entries reached from only two read-select registers of slice 0 (``read_select_q[15]`` for 22 of them and ``read_select_q[9]`` for 10), and one read select fed from ``u_acq.ho_valid``.
Their paths start with two ``sg13g2_buf_1`` in series after the select register (0.55 ns), so the integrator loop's margin rests on the fan-out of two select bits rather than on the adder.

Below 0.3 ns follow the bridge's read mux in ``u_ctrl`` (+0.216 ns), the discriminator's combine path (+0.221 ns, 38 cells after the operand register), tracking's code NCO accumulator fed from ``u_trk.u_load.pending`` (+0.224 ns) and the reads of ``u_sums_0`` and the snapshot memory (+0.256 and +0.305 ns).
The classes that need work for margin at 135 MHz are therefore the core clock's register paths in those four units and the SRAM reads.
The command input ``cmd0_ready`` (+0.682 ns) is next after them.
Its budget is a fixed 4.2 ns, so it loses the whole change of period, 0.926 ns from 120 to 135 MHz.
The bus clock, both crossings, the scan chains, recovery and the SRAM write sides keep more than 1.4 ns, and hold does not move with the grade.

On the kit's Liberty, which the flow closes against, the same layout reads as failing at 135 MHz:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing, TNS (ns), 135
     - Near, 135
     - Worst, 135 (ns)
     - Worst, 130 (ns)
   * - ``u_sample``
     - 0, 0
     - 0
     - +0.788
     - +1.073
   * - ``u_acq``
     - 1, -0.030
     - 9
     - -0.030
     - +0.255
   * - ``u_trk``
     - 2, -0.168
     - 47
     - -0.089
     - +0.196
   * - ``u_le.u_rf``
     - 76, -2.108
     - 840
     - -0.118
     - +0.167
   * - ``u_le``
     - 3, -0.019
     - 3
     - -0.015
     - +0.270
   * - ``u_ctrl``
     - 0, 0
     - 1
     - +0.086
     - +0.371
   * - ``top``
     - 0, 0
     - 0
     - +0.899
     - +0.899

Every failing endpoint is in the core-clock class, 82 in all with a TNS of -2.324 ns.
75 of them come from ``read_select_q[9]`` of slice 0.
At 130 MHz nothing fails on either Liberty, and the kit's leaves 6 endpoints near (5 in ``u_le.u_rf``, 1 in ``u_trk``).
A 2.1 layout closed by the flow as it stands therefore carries about 0.23 ns of pessimism on these paths against sign-off, and its router will repair paths that sign-off already passes.

Not checked
-----------

* The 120 MHz grade was not timed with the report. Its figures above are sign-off's alone.
* Hold was timed at the fast corner only. Sign-off's worst hold at the typical corner is +0.166 ns, on ``u_le.log_data[60]`` into the history memory's ``A_DIN[60]``.
* A class's worst slack covers only the endpoints whose worst path is of that class, so a path hidden behind a worse one at the same endpoint is not shown. The SRAM reads and write sides are timed per memory and are not affected.
* Port paths differ from sign-off's by up to 0.08 ns, as above, and were not traced further.
* The new sections cover the functional mode only. The shift mode keeps the five worst paths of each clock, worst +27.43 ns at 135 MHz.
