g22: closing the 135 MHz grade
==============================

Release 2.1 lays the design out for a core clock of 7.407 ns (135 MHz) and a bus clock of exactly twice that, in release 2.0's outline and pin positions.
Record g21_grade_baseline showed that release 2.0's layout n2 already meets 135 MHz at sign-off, by +0.112 ns, on the register file's read select fan-out.
We then laid the design out from scratch at the grade, one change at a time, and judged each layout by sign-off's own timing at 135 MHz (``signoff run ... -D grade=135 --only timing``, runs t135_NAME) and by the worst-paths report on that extraction with sign-off's cell library.

Layouts
-------

Every layout was routed with no overflow and no router violation.
Setup is sign-off's worst at 135 MHz, slow corner, and hold its worst at the fast corner.
Loop and discriminator are the worst paths of those classes in the worst-paths report.
Function area is the area report's (standard cells less the spare groups, the clock tree and the port buffers, as in record a1_function_area).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup (ns)
     - Worst path
     - Hold (ns)
     - Loop (ns)
     - Discriminator (ns)
     - Function area (um²)
   * - n2
     - release 2.0, laid out at 120 MHz
     - +0.112
     - read select to an entry
     - +0.076
     - +0.112
     - -
     - 839,753
   * - g2
     - the flow at 135 MHz, 2.0's netlist
     - +0.342
     - -
     - +0.059
     - -
     - -
     - not measured
   * - g1
     - synthesis at 135 MHz as well
     - +0.378
     - history read
     - +0.078
     - +0.543
     - +1.065
     - 844,233
   * - g3
     - g1 with select trees of sg13g2_buf_4
     - +0.327
     - sum bank 3 read
     - +0.074
     - +0.572
     - +0.892
     - 849,148
   * - g4
     - g3 with the SRAM clocks aimed 0.55 ns ahead
     - +0.500
     - sum bank 0 read
     - +0.065
     - +0.697
     - +1.035
     - 853,646
   * - g5
     - g4 with select trees of sg13g2_buf_2
     - +0.429
     - sum bank 0 read
     - +0.080
     - +0.564
     - +0.777
     - 848,158
   * - g6
     - g1 with the SRAM clocks aimed 0.55 ns ahead, no select trees
     - +0.536
     - read select to the handover rate
     - +0.075
     - +0.540
     - +1.032
     - 845,091
   * - g7
     - g5 with the SRAM clock tolerance and the pins placed from 2.0's list
     - +0.444
     - snapshot read
     - +0.075
     - +0.572
     - +0.849
     - 847,824

g2's area report could not be made, because its synthesized netlist was replaced before the report ran.
g6 was built from ``4774d6f`` in a separate work tree, so its pins came from the pin placer and not from 2.0's list.
Layout g8, the same flow after the spare-leaf moves of record spk1_spare_leaves, gave g7's routed DEF byte for byte (sha256 ``9c01cd271281e44a...``), since no register move met its latency bound.

Synthesis at the grade
----------------------

Synthesis at 7.407 ns gave 38,703 cells against 38,452 at 8.333 ns, and 3,200 um² more area.
Its estimate missed the clock by 0.02 ns on the snapshot read, which the SRAM clock advance covers in the layout.
Laid out with the same flow, it gave 0.036 ns more setup and 0.019 ns more hold than 2.0's netlist (g1 against g2), so the release synthesizes at the grade.

Register file selects
---------------------

Each registered select drives one mux gate in each of the 32 bits.
The placement repair strings these nets into chains, and which chain a net gets changes from layout to layout.
In g1 the worst loop path had seven buffers behind its select (two of them sg13g2_buf_1, 0.93 ns from the flip-flop's output to the mux).
In g6 it had two inverters of sg13g2_inv_1 (0.40 ns), the shape that release 2.0's record showed.

.. code-block:: text

   g1  2.292  read_select_q[6]/Q (sg13g2_sdfrbpq_2)
       2.469  rebuffer8361/X (sg13g2_buf_8)  ...  3.221  fanout13918/X (sg13g2_buf_4)
       3.374  u_le.u_rf._09854_/Y (sg13g2_a22oi_1)
   g7  2.249  read_select_q[32]/Q (sg13g2_sdfrbpq_2)
       2.597  u_le_u_rf_gen_slice__0___read_select_q__32___tree_0_3/X (sg13g2_buf_2)
       3.294  u_le.u_rf._09296_/Y (sg13g2_a21oi_1)

The placement repair now strips the 224 select nets and rebuilds each as a tree by location, as it does for the reset and scan-enable nets.
Leaves of sg13g2_buf_4 gave the loop its best slack (+0.697 ns in g4) but 5,500 um² more function area than leaves of sg13g2_buf_2, which leaves too little of the 856,000 um² bound for later changes.
With sg13g2_buf_2 leaves the loop's select reaches its mux gate through one buffer in every layout, and the loop has +0.572 ns in g7, against +0.540 and +0.543 ns without trees.
Timing repair spends less on the loop once the chains are gone (10,800 against 15,600 um² in g3 and g1), which pays back part of the trees' area.

SRAM clocks
-----------

The history, snapshot and sum-bank reads take 6.6 to 6.8 ns from clock to output at the slow corner, so their slack follows how far each macro's clock comes ahead of its read register.
In g3 the sum bank 3 clock came 0.32 ns later than aimed, because none of the 24 nearest tree nets fed it closer, and its read fell to +0.323 ns.
Record g21_grade_baseline gave every write side at least 1.49 ns of setup at 135 MHz and every read at least 1.6 ns of hold, so the aim went from 0.40 to 0.55 ns ahead of the registers' mean, and the clock tree stage now tries farther tree nets in turns of 24 while none comes within 0.05 ns of the aim.
In g7 every macro's clock came within 0.035 ns of the aim.

.. code-block:: text

   macro                        clock   reg clk  advance  read slack  write setup
   u_acq.u_snapshot.u_macro     1.287   1.778    0.491    0.442       2.343 (A_MEN)
   u_acq.u_sums_0.u_macro       1.211   1.763    0.551    0.507       1.990 (A_MEN)
   u_acq.u_sums_3.u_macro       1.276   1.744    0.469    0.497       2.615 (A_MEN)
   u_ctrl.u_history.u_macro     1.228   1.794    0.565    0.507       3.376 (A_REN)

The advance at the report is counted from the read register's own clock, so it differs from the aim, which counts from the mean of all registers.
The fast-corner hold into the macros' write pins stays the design's worst hold (+0.075 ns, history memory ``A_DIN``), as in release 2.0.

Result
------

g7 is release 2.1's layout: +0.444 ns of setup at 135 MHz on the snapshot read, +0.899 ns at 120 MHz on the raw reset's 2 ns bound (run t120_g7), and +0.075 ns of hold at both.
No endpoint is within 0.2 ns of failing at 135 MHz (worst-paths report on t135_g7's extraction).
Its function area is 847,824 um², below the 856,000 um² bound, and its routed cells fill 52.4% of the core less the keep-out, within a point of the outline's 52.1%.

Not checked
-----------

- The layouts before g7 were not run through the rest of sign-off (DRC, LVS, power, function); only their timing was.
- The loop and discriminator figures come from the worst-paths report, which matches sign-off's setup to a picosecond on register paths with sign-off's cell library (record g21_grade_baseline); its port figures differ by up to 0.08 ns.
- The flow itself times with the kit's newer cell library, about 2.4% slower on the data path, so its own slack figures read lower than sign-off's.
