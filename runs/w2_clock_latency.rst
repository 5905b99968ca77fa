w2: clock insertion delay of release 1.1
========================================

The first layout of release 1.1, run c2e (record :doc:`w1_clock_gates`), clocked the registers up to 0.29 ns later than release 1.0's layout f3 at the slow corner.
A chip tree balanced to release 1.0's timing models would have had to be balanced again.
This record traces where the delay came from and brings it back to release 1.0's with a change to the clock tree's cells (``8f7a69b``, run d10).

Where the delay came from
-------------------------

We read the clock arrivals on the tree stage's database (``11_clock_tree.odb``) of f3 and c2e.
The reading used the slow corner, the functional constraints, propagated clocks and placement parasitics.
The scripts that read them were scratch files and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - f3 (release 1.0)
     - c2e
   * - Mean clock arrival at the 7,941 core registers
     - 1.834 ns
     - 2.086 ns
   * - Latest register
     - 1.984 ns
     - 2.248 ns
   * - Clock pin of the acquisition's two 576-register gates
     - 0.939 ns
     - 1.182 ns
   * - Clock pin of tracking's two chain gates
     - 0.583 and 0.586 ns
     - 0.858 and 0.860 ns
   * - Chain gate's clock pin to its latest register
     - 1.27 ns
     - 1.26 ns
   * - Tree levels, at the tree builder's count
     - 10
     - 11

The part of the tree below the clock gates kept its delay, and the tree above them became one stage later.
On c2e's path to its latest register, three of the six stages above the gate were ``sg13g2_buf_4`` cells of 0.19 to 0.27 ns each.
One of them drove a single buffer 30 um away.
The tree builder balances every branch to the slowest one, so stages this slow on the deepest branches delay the whole tree.
The deepest branches lie in the spread-out register file and the larger engine region that cleared routing in w1 (runs c2 and c2c to c2f).

Runs
----

Each run starts from the committed flow of ``3e01d16`` (c2e's settings) and changes only what the table says.
Latency and levels are the tree builder's figures for ``clk``; overflow is at global routing after repair and the further rounds.
f3 had 1.69 to 1.78 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree latency (ns)
     - Levels
     - Overflow (tracks)
   * - d1
     - ``-clone_clock_gates``
     - 1.92 to 2.03, the tree of c2e: no gate was copied
     - 11
     - 0
   * - d2
     - ``-no_insertion_delay``
     - 0.88 to 2.63: the time behind the gates is not balanced
     - 13
     - 4
   * - d3
     - ``-max_skew`` 0.234 ns, the tree builder's own suggestion, in place of 0.15 ns
     - 1.92 to 2.03, the tree of c2e
     - 11
     - not routed
   * - d4
     - ``sg13g2_buf_8`` and ``sg13g2_buf_16`` at every level
     - 1.61 to 1.71
     - 10
     - 6
   * - d5
     - a slew aim of 70 ps at the registers in place of 92.5 ps
     - 1.77 to 1.85
     - 10
     - 10
   * - d6
     - ``sg13g2_buf_4`` only at the leaves, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` above them
     - 1.67 to 1.81
     - 9
     - 1
   * - d7
     - d6 with the engine region at 0.39
     - 1.75 to 1.90
     - 10
     - 1
   * - d8
     - d6 with routability-driven global placement
     - 1.69 to 1.80
     - 11
     - 17
   * - d9
     - d6 with 100 congestion iterations in place of 50
     - 1.67 to 1.81
     - 9
     - 1
   * - d10
     - d6 with the Metal4 and Metal5 capacity cuts at 10% in place of 15%
     - 1.67 to 1.81
     - 9
     - 0

d4 and d5 gave every level stronger cells, and the larger leaf buffers crowded the engine region, whose gcell edges had no track to spare in c2e.
d6 keeps ``sg13g2_buf_4`` at the leaves, where most of the tree's cells stand, so its cells take little more room than c2e's.
It left one vertical gcell edge of the engine region a track over (at x = 727 um, y = 727 um).
A lower region density (d7) spread the engine again and lost part of the latency, and routability-driven placement (d8) overflowed more.
The 15% cut on Metal4 and Metal5 came from sign-off's notes on closing (section ihp-sg13g2, at size), where it sped up detailed routing; the pins and rails that the cuts on Metal2 and Metal3 leave room for are not on those layers. At 10% the edge cleared (d10).
Detailed routing of d10 took 17 s against 15 s for c2e and ended with no violation.
The flow takes d10's settings (``CTS_BUFFERS``, ``CTS_SINK_BUFFER`` and ``LAYER_ADJUSTMENTS`` in ``flow/settings.mk``).
A build of the committed flow in ``build/layout`` gave d10's routed DEF byte for byte.

Result
------

Sign-off's partial run d10_check (``--only power,slack,clocks,electrical,routing,ir`` on d10) passed all six groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - c2e (so10)
     - d10 (d10_check)
   * - Power on the workload
     - 16.14 mW
     - 15.57 mW
   * - of it the clock tree and gates
     - 6.03 mW
     - 5.46 mW
   * - Clock tree buffers (``make power-report``)
     - 1,495, 5.81 mW
     - 1,840, 5.25 mW
   * - Setup slack, slow corner
     - +0.876 ns
     - +0.879 ns
   * - Hold slack, fast corner
     - +0.094 ns
     - +0.076 ns
   * - IR drop
     - 0.040%
     - 0.037%

The tree has 345 more buffers and takes 0.57 mW less, since no stage is slowed by a weak cell on a long wire and the leaves' slews are sharper.
The timing models of d10 (``make views-timing`` on d10) give these clock insertion delays, from the SRAM clock pins to the latest register, with an ``sg13g2_buf_4`` at the pin and without derate:

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - f3 (release 1.0)
     - c2e
     - d10
   * - ``clk``, slow
     - 1.146 to 1.780 ns
     - 1.412 to 2.056 ns
     - 1.102 to 1.741 ns
   * - ``clk``, fast
     - 0.521 to 0.775 ns
     - 0.608 to 0.876 ns
     - 0.502 to 0.776 ns
   * - ``axi_clk``, slow
     - 1.745 to 1.798 ns
     - 1.929 to 1.997 ns
     - 1.755 to 1.832 ns
   * - ``axi_clk``, fast
     - 0.752 to 0.782 ns
     - 0.829 to 0.869 ns
     - 0.758 to 0.796 ns

d10's latest registers are within 0.04 ns of f3's at both corners, and its earliest SRAM clock pin is up to 0.044 ns earlier.

Left as it is
-------------

* The tree builder's skew on ``clk`` is 142 ps against 110 ps for c2e, within the bound of 150 ps that ``-max_skew`` sets.
* d10 passes the routing gate with little to spare: after the repair one edge was still a track over, and the further round cleared it.
* We did not try to match f3's latency more closely than these 0.04 ns.
* On d10, ``make worst-paths`` reads its worst register-to-register path (the bus bridge's read data) at +0.811 ns and the register-file loop at +0.982 ns, while sign-off's worst setup path is an input path (``rst_n`` into its synchroniser) at +0.879 ns (so11). The report therefore reads the bridge path at least 0.068 ns below sign-off; on c2e the gap on the register-file loop was 0.225 ns (record :doc:`w1_clock_gates`). The report removes no clock reconvergence pessimism, and we did not trace the rest.
