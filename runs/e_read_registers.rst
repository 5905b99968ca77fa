e1 to e3: the SRAM read registers of r3
=======================================

We ran the three layout reports on the routed layout of r3 (flow at ``876bc09``, RTL at ``b14f887``) at ``1581b2c``, with the parasitics that sign-off extracts (``make signoff-parasitics``, one SPEF a corner).
The worst-paths report is timed by the router with the flow's own Liberty (kit release 0.1.4), while sign-off reads the platform's copies (0.1.3).
On the same SPEF the router's slacks therefore read lower than sign-off's: by 30 ps on the worst core_clk setup path, 20 ps on the worst hold path and up to 0.13 ns on the long paths of the shift mode.

Worst paths
-----------

``make worst-paths`` found every path it looks for.
The worst setup path of the whole design is the history memory's read into its register, and the worst hold path is the loop engine's log data into the same memory:

.. code-block:: text

   core_clk, the 5 worst setup paths (slack in ns, start point -> end point)
     0.759  u_ctrl.u_history.u_macro/A_DOUT[0] -> u_ctrl.u_history.read_data[0]$_DFFE_PP0P_/D
   axi_clk, the 5 worst setup paths (slack in ns, start point -> end point)
     4.339  u_ctrl.u_bridge.write_done$_DFFE_PP0P_/Q -> u_ctrl.u_axi.s_axi_bresp[1]$_DFFE_PP0P_/D
   integrator loop, worst setup path of 1953 register-file registers
     0.972  u_le.u_rf.gen_slice[0].read_select_q[46]$_DFF_PP0_/Q -> u_le.u_rf.gen_slice[2].gen_entry[5].data_q[0]$_DFF_PP0_/D
   core_clk, the 5 worst hold paths (slack in ns, start point -> end point)
     0.025  u_le.log_data[1]$_DFFE_PP0P_/Q -> u_ctrl.u_history.u_macro/A_DIN[1]
   shift mode: core_clk setup +27.040 ns, axi_clk setup +27.319 ns, hold as in func

The integrator loop runs from a registered one-hot read select through the read mux, the adder's propagate, prefix and sum gates, saturation and the write select, 29 cells after the register.
Synthesis spread the ALU over the register file's instance names, so the report finds the adder by its XOR gates rather than by an instance.

Each SRAM's read path at the slow corner, with the time from the pin into its register apart:

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock to output (ns)
     - Pin to register (ns)
     - Setup slack (ns)
   * - ``u_acq.u_snapshot``
     - 6.772
     - 0.243
     - +1.107
   * - ``u_acq.u_sums_0`` to ``_3``
     - 6.601 to 6.637
     - 0.205 to 0.243
     - +1.212 to +1.321
   * - ``u_ctrl.u_code``
     - 5.457
     - 1.380
     - +1.178
   * - ``u_ctrl.u_history``
     - 6.786
     - 0.524
     - +0.759
   * - ``u_ctrl.u_long_code``
     - 5.447
     - 0.418
     - +2.246

Read-register distance
----------------------

``make sram-outputs`` fails on r3.
It measures from each ``A_DOUT`` pin to its first register, and also the way there through the buffers and enable gates between, against the bound of 300 um that ``flow/settings.mk`` derives from the read margin and the pin's 64 fF limit.
Every bit reaches exactly one register (``read_data[i]``), through at most four cells.
The layout after repair and the routed one give nearly the same figures, since only legalisation moves the registers after global placement.
The table gives the routed layout.

.. list-table::
   :header-rows: 1

   * - Memory
     - Median (um)
     - Max (um)
     - Longest way (um)
     - Beyond 300 um
   * - ``u_acq.u_snapshot``
     - 27
     - 123
     - 129
     - 0 of 32
   * - ``u_acq.u_sums_0`` to ``_3``
     - 33 to 38
     - 48 to 136
     - 48 to 148
     - 0 of 16 each
   * - ``u_ctrl.u_code``
     - 247
     - 652
     - 684
     - 31 of 64
   * - ``u_ctrl.u_history``
     - 487
     - 870
     - 933
     - 47 of 64
   * - ``u_ctrl.u_long_code``
     - 131
     - 249
     - 253
     - 0 of 32

``make sram-outputs-bad`` moves one snapshot read register 600 um into the core in a copy of the repaired layout, and the check names it (``u_acq.u_snapshot.u_macro has 1 of 32 read registers beyond 300 um``).
``make worst-paths-bad`` fails without SPEF, and on a copy of the database whose history memory drives nothing from ``A_DOUT`` (``no setup path from u_ctrl.u_history.u_macro through A_DOUT to a register``).
Neither leaves a report.

Why the history memory's registers are far
------------------------------------------

The history memory sits in the northwest corner with its pins along its south edge, at y 1,354.8 um and x 21 to 784 um.
Right under it lies the loop-engine region, x 10.1 to 870.7 um and y 480.1 to 1,341.9 um, up to the memory's halo.
Global placement keeps every cell that is not in the region's group out of it: of the 17,976 cells inside the region after global placement, all are members.
The read registers belong to ``u_ctrl.u_history``, not to the loop engine, so they cannot stand under their pins.
Their other loads are the bus bridge's read mux (``u_ctrl.u_bridge``, about x 895 to 945 um and y 1,125 to 1,315 um), east of the region, so the placer heaped all 64 of them, with their enable gates, at x 805 to 900 um and y 1,323 to 1,482 um, in the 40 um channel between the history and long-code memories and along the region's east edge.
Bit 0, at the west end of the pin row, then has 870 um to its register.

Repair after placement does not move them.
It only buffers each output whose loads lie beyond ``SRAM_OUTPUT_REACH`` (200 um) just outside the halo, which keeps the pin under its capacitance limit.
Of r3's 59 SRAM output buffers, 52 sit on the history memory, 5 on the code memory and 2 on the long-code memory.
The long wire stays in the read path, which is the design's worst setup path.

The code memory's registers are far for another reason.
Its pins face south along a 785 um edge, but its registers gather north of the macro's west part, between its readers, the tracking chains' code fetch to the north-west and the acquisition code window to the south.
The read data therefore run round the west end of the macro, up to 652 um for the bits at the east end, and A_DOUT[33] takes 1.380 ns from the pin into its register.
Its 64-word macro has 5.2 ns of clock to output, so that path still has +1.178 ns.

Trials
------

Each trial starts from r3's own databases with the flow of ``876bc09`` and one change, in a build folder of its own, and none is committed.
r3's figures at global route come from its record (:doc:`g_congestion`).

* e1: the history memory's wrapper joins the loop-engine group (``CLUSTER_PATTERN = ^(u_le[./]|u_ctrl[./]u_history[./](?!u_macro))``), from the macro stage on.
* e2: in repair after placement, once the region is dissolved, the read register of every ``A_DOUT`` pin of every SRAM, with the cells between, is moved just outside the macro halo in front of its pin.
* e3: as e2 for the history memory alone, with the step below in the section SRAM OUTPUTS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - e1
     - e2
     - e3
   * - History median / max / longest way (um), after repair
     - 487 / 870 / 1,033
     - 24 / 98 / 1,665
     - 25 / 50 / 98
     - 25 / 59 / 90
   * - Code memory median / max (um)
     - 247 / 652
     - 168 / 631
     - 26 / 39
     - 247 / 652
   * - SRAM output buffers
     - 59
     - 53
     - 0
     - 7
   * - Global-route overflow by round (tracks)
     - 8, 4, 2, 0
     - 19, 33
     - 7, 1, 2
     - 6, 0
   * - Setup / hold at global route (ns)
     - +0.735 / +0.091
     - +0.658 / +0.068
     - +0.863 / +0.045
     - +0.860 / +0.071

In e1 the registers stand at their pins, but the buffers that timing-driven placement put on ``A_DOUT`` are not group members and stayed out in the channel, so the read data run 790 um out and back (the longest way, 1,665 um).
e2 brought every memory under 100 um, but the code memory's register outputs now run round its west end to the tracking chains, and the global route kept 2 tracks of overflow there, which the routing gate stopped.
e3 routed clean (0 violations, 47,973 cells), and we timed it on sign-off's extraction of its DEF:

.. list-table::
   :header-rows: 1

   * - Figure, sign-off's SPEF
     - r3
     - e3
   * - History read path, setup (ns)
     - +0.759
     - +1.036
   * - History pin to register (ns)
     - 0.524
     - 0.243
   * - Worst core_clk setup, router / sign-off's timing reports (ns)
     - +0.759 / +0.789
     - +0.946 / +1.057
   * - Worst core_clk hold, router / sign-off's timing reports (ns)
     - +0.025 / +0.045
     - -0.005 / +0.017

Sign-off's reports gain 0.27 ns of setup at the design's worst path, but hold into the history memory's write data (``u_le.log_data[11]`` to ``A_DIN[11]``) loses 28 ps, and the router's timing with the kit's Liberty reads it 5 ps short.
That path was already the worst hold path of r3.
We have not traced why it lost slack, but the moved cells now fill the strip in front of the pins that its wires reach.

Proposed fix
------------

In ``flow/repair_place.tcl``, section SRAM OUTPUTS, after ``set reach`` and before ``set sram_buffers 0``, where the region is already dissolved and ``outside_pin`` and ``halo`` are defined, add the step of e3:

.. code-block:: tcl

   # SRAM READ REGISTERS
   # The history memory's pins face the loop-engine region, which kept its read
   # registers out during global placement. Each register, with the gates and
   # buffers between it and its pin, is moved in front of the pin now that the
   # region is gone.
   proc read_cells {iterm depth} {
     set cells {}
     foreach load [[$iterm getNet] getITerms] {
       set inst [$load getInst]
       if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
         continue
       }
       lappend cells $inst
       if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || $depth >= 4} {
         continue
       }
       foreach output [$inst getITerms] {
         if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
           lappend cells {*}[read_cells $output [expr {$depth + 1}]]
         }
       }
     }
     return $cells
   }

   set moved 0
   foreach inst [$block getInsts] {
     if {![[$inst getMaster] isBlock] || ![regexp $::env(SRAM_READ_MACROS) [$inst getName]]} {
       continue
     }
     foreach iterm [$inst getITerms] {
       if {![string match $::env(SRAM_OUTPUT_PIN)* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
         continue
       }
       lassign [outside_pin $iterm $halo] x y
       foreach cell [read_cells $iterm 0] {
         $cell setLocation $x $y
         incr moved
       }
     }
   }
   puts "SRAM read cells moved: $moved"
   detailed_placement

In ``flow/settings.mk``, section REPAIR AFTER PLACEMENT, add ``SRAM_READ_MACROS = ^u_ctrl[./]u_history[./]``, and in ``flow/layout.mk`` add ``SRAM_READ_MACROS`` and ``SRAM_OUTPUT_PIN`` to ``REPAIR_SETTINGS``, so that the stage reruns when they change.
The same run must then close the hold on the history memory's write data: we would raise the hold margin of the repair at global route on the SRAM input pins, or hold the read cells one row further from the pins, and judge it on sign-off's extraction.
The code memory needs its own look, since moving its registers to its pins crowds its west end (e2).
Its read path keeps 1.18 ns of setup slack meanwhile, and the check keeps failing on it.

Not run: a whole sign-off on e3, the scan shift and equivalence checks on e3's netlist (its scan chains are r3's, since the cells move after stitching), and any trial of the code memory beyond e2.
The read-register check is kept out of ``make checks``, which CI runs on a layout that stops at global placement.
