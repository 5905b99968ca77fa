v20, t20i, v21 and t21i: release 2.0's views and the integration trial on them
==============================================================================

Release 2.0 is laid out from scratch at a new outline, so its hand-off views are new, and the chip must see what changed against release 1.3's.
v20 and t20i are the views of the first layout, n1, and the integration trial on them.
They showed the pins on the right edges but in a new order, which the release's layout, n2, corrected (record :doc:`n20_closure`).
v21 and t21i are the same steps on n2, and the integration notes give their figures.

First layout n1: v20 and t20i
-----------------------------

v20 is ``make gds``, ``make views``, ``make views-check`` and ``make views-check-bad`` in a clone of ``f7be247`` with an empty build folder.
t20i is ``make integration-trial`` and ``make integration-trial-bad`` on v20's views.
Every step ran on 4 threads.

The layout and the views
~~~~~~~~~~~~~~~~~~~~~~~~

``make gds`` took 2 min 24 s, synthesis included.
The routed DEF is the release's own build byte for byte:

.. code-block:: text

   497b02846dee31e426df488ab6995f0ae21b7e8335836c8ee7842fb052fb88f7  v20
   497b02846dee31e426df488ab6995f0ae21b7e8335836c8ee7842fb052fb88f7  release build of f7be247

The views took 15 s (layout 5 s, each timing model 3 to 4 s), the check 3 s and its faulty cases 8 s:

.. code-block:: text

   PORT TIMING PASS: slow, worst difference 0.003 ns against 0.02 ns
   PORT TIMING PASS: fast, worst difference 0.002 ns against 0.02 ns
   VIEWS PASS: 10 files, 248 pins, L-shaped outline, keep-out and TopMetal2 open
   PORT TIMING FAIL: fast, 38 figures missing or over 0.02 ns ({smp0_i[7] setup} {smp0_i[7] hold} {smp0_q[3] setup} {smp0_q[3] hold} {smp1_valid setup})
   PORT TIMING BAD PASS: the comparison failed on a slow model as the fast one
   VIEWS BAD PASS: the check failed on each of corner topmetal2 rectangle files

Release 1.3's models agreed with flat timing to 10 ps at worst (so14's views), and v20's agree to 3 ps.
The root buffer of the ``clk`` tree now sits near the pin, so the pin carries 26 fF in the slow model against 78 fF, and the integration notes trace the difference to that load.

Against release 1.3's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compared v20's views with those that so14 wrote from release 1.3's layout, by reading the LEF's pins and the models' tables with short scripts outside the repository.
The models were read at 0.1 ns of slew and 10 fF of load.
Scan chain lengths come from the scan stitching logs of v20 and of release 1.2's base layout, which release 1.3 keeps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (so14)
     - Release 2.0 (v20)
   * - LEF ``SIZE`` (um)
     - 1,988.16 x 1,527.12
     - 1,954.56 x 1,500.66
   * - Keep-out from (um)
     - (1,486.08, 1,065.96)
     - (1,461.12, 1,047.06)
   * - Signal pins, south, east, west
     - 36, 76, 134
     - 36, 76, 134, on the same layers with the same shapes
   * - Pins at their release 1.3 place
     - -
     - 8 (``scan_in[0:7]``)
   * - Pins at their release 1.3 rank along the edge
     - -
     - 29 of 246
   * - TopMetal1 straps, VDD and VSS
     - 39, 40
     - 38, 39, the same pitch and places less the easternmost
   * - Timing arcs
     - 458 groups on 246 pins
     - the same groups on the same pins
   * - ``clk`` insertion, slow (flat timing in the view check)
     - 1.090 to 1.773 ns
     - 1.213 to 1.840 ns
   * - ``axi_clk`` insertion, slow
     - 1.645 to 1.741 ns
     - 1.859 to 1.934 ns
   * - Largest arc change, slow and fast
     - -
     - +0.762 and +0.308 ns (``scan_out[2]``, clock to output)
   * - Chains 0 to 6, chain 7
     - 1,133 or 1,134 each, 105
     - 1,038 each, 105

The pins keep their edges, but the pin placer ordered each edge's group anew with the new floorplan, so the order along every edge differs from release 1.3's.
The south pins moved 28 to 60 um west and the east pins 8 to 133 um south.
The integration notes gave the change of each group of arcs for v20 and now give v21's.

The trial
~~~~~~~~~

The trial took 1.8 s from the abstract to both timing tables.
The chip top is 2,194.56 x 1,742.58 um with 611 cells (14,473 um²), and the synthesizer's blockage runs from (1,581.12, 1,168.02) to (2,074.56, 1,621.62) um.
Detailed routing took a few passes to clear its last violation and mended one antenna fault.

.. code-block:: text

   macro signal pins connected: 246
   routing violations: 0
   pins reached only through the macro's obstructions: 0
   unrouted pin nets: 0
   wiring faults: 0
   TopMetal2 feed points onto the macro's TopMetal1 pins: VDD 530, VSS 527
   TRIAL PASS: routed clean and every port within its budget at both corners

.. list-table:: Worst slack (ns), against the trial on release 1.3's views
   :header-rows: 1

   * - Corner
     - Setup, 1.3
     - Setup, 2.0
     - Hold, 1.3
     - Hold, 2.0
   * - slow
     - 6.101 (command and ranging)
     - 5.982 (command and ranging)
     - 0.423 (bus)
     - 0.392 (bus)
   * - fast
     - 7.261 (command and ranging)
     - 7.217 (command and ranging)
     - 0.143 (bus)
     - 0.129 (bus)

The largest change of any interface's worst slack was the samples' setup at the slow corner, 7.314 to 6.986 ns.
The latest outside delay was 0.359 ns (bus, budget 7.5 ns), and the same 18 pins were untimed as before.
The 530 and 527 feed points are those that ``scripts/power_sources.py`` writes from v20's DEF.

``make integration-trial-bad`` took 6 s and failed on both faults:

.. code-block:: text

   fault pins:
   pins reached only through the macro's obstructions: 76 (pin_cmd1_ready pin_cmd1_valid pin_cmd0_valid pin_cmd0_ready pin_cmd1_sym_4 pin_cmd1_sym_2 pin_cmd1_sym_6 pin_cmd1_sym_1 pin_cmd1_sym_3 pin_cmd0_sym_6)
   fault clocks:
   TRIAL FAIL: slow, 224 problems
   TRIAL BAD PASS: the trial failed on each of pins and clocks

With the east pins moved inside, the router left 643 violations.
With the flops clocked from the macro's clock net, 101 inputs missed hold at the slow corner (the log repeats four of its lines at the end, and they were first counted twice, as 105), worst ``scan_in[7]`` and ``s_axi_awaddr[7]`` at -1.253 ns, and all 123 outputs needed the macro's output late.

Found on the way
~~~~~~~~~~~~~~~~

* The sign-off configuration's feed points (``signoff/power_sources.toml``) are still those of releases 1.0 to 1.3, 545 VDD and 536 VSS. Written again from v20's DEF they are 530 and 527: 25 points go, among them 11 at x = 1,975.68 um beyond the new die edge, and one VSS point is new at (808.76, 1,375.00) um. ``make power-sources`` must write them again before release 2.0's sign-off, which was done for n2 in ``1c38051``.
* Both releases' models carry a setup arc from each reset pin to its own clock, where the integration notes had said the models have no arc on the resets. The notes now say what the models hold.

Not checked
~~~~~~~~~~~

* The whole sign-off of release 2.0, and so its power, IR drop and current density.
* The typical model in the trial, shift mode at the chip, and a chip clock tree with the 300 ps pin skew.
* A second build of the views, to see that they repeat.

Final layout n2: v21 and t21i
-----------------------------

v21 is ``make views`` and ``make views-check`` at ``bbfd34a`` on layout n2, which ``make gds`` built at ``f34a664`` (routed DEF sha256 ``372703bee8648383...``).
The flow did not change between the two commits.
t21i is ``make integration-trial`` and ``make integration-trial-bad`` on v21's views.

The views
~~~~~~~~~

The views took 15 s (layout 5 s, each timing model 3 to 4 s), and the check took about 4 s on 4 threads:

.. code-block:: text

   PORT TIMING PASS: slow, worst difference 0.004 ns against 0.02 ns
   PORT TIMING PASS: fast, worst difference 0.002 ns against 0.02 ns
   VIEWS PASS: 10 files, 248 pins, L-shaped outline, keep-out and TopMetal2 open

The worst difference is the setup of ``cmd1_sym[5]`` and ``rng1_valid`` at the slow corner.
``make views-check-bad`` on v21 (at ``bbfd34a``) failed the slow model passed off as the fast one on 38 figures and each of the four faulty views, ``VIEWS BAD PASS``.

Against release 1.3's views and v20
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compared v21's views with so14's by the same scripts and at the same point of the models' tables as v20's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (so14)
     - v20 (n1)
     - v21 (n2)
   * - LEF ``SIZE`` (um)
     - 1,988.16 x 1,527.12
     - 1,954.56 x 1,500.66
     - 1,954.56 x 1,500.66
   * - Keep-out from (um)
     - (1,486.08, 1,065.96)
     - (1,461.12, 1,047.06)
     - (1,461.12, 1,047.06)
   * - Signal pins, south, east, west
     - 36, 76, 134
     - 36, 76, 134
     - 36, 76, 134
   * - Pins at their release 1.3 rank along the edge
     - -
     - 29 of 246
     - 246 of 246
   * - Shift of the pins along the south, east and west edges (um)
     - -
     - 27.84 to 59.52 west, 7.56 to 132.72 south, 117.60 south to 80.64 north
     - 34.08 west, 53.34 south, 13.44 north, the same for every pin of the edge
   * - Pins at their release 1.3 place
     - -
     - 8 (``scan_in[0:7]``)
     - 0
   * - TopMetal1 straps, VDD and VSS
     - 39, 40
     - 38, 39
     - 38, 39
   * - Timing arcs
     - 458 groups on 246 pins
     - the same groups on the same pins
     - the same groups on the same pins
   * - ``clk`` pin, slow model
     - 78 fF
     - 26 fF
     - 31.5 fF
   * - ``test_mode`` and ``scan_en`` pins, slow model
     - 5.3 and 8.5 fF
     - 9.6 and 6.9 fF
     - 42.2 and 24.3 fF
   * - ``clk`` insertion, slow (flat timing in the view check)
     - 1.090 to 1.773 ns
     - 1.213 to 1.840 ns
     - 1.078 to 1.869 ns
   * - ``axi_clk`` insertion, slow
     - 1.645 to 1.741 ns
     - 1.859 to 1.934 ns
     - 1.633 to 1.725 ns
   * - Largest arc change, slow and fast
     - -
     - +0.762 and +0.308 ns (``scan_out[2]``, clock to output)
     - -0.778 and -0.307 ns (``rng1_phase[3]``, clock to output)
   * - Chains 0 to 6, chain 7
     - 1,133 or 1,134 each, 105
     - 1,038 each, 105
     - 1,038 each, 105
   * - Spare groups
     - 76
     - 142
     - 134

On every edge v21's pins stand in release 1.3's order, on the same layers with the same shapes, and the gaps between neighbours are release 1.3's: 0.96 to 63.36 um on the south edge, 0.84 to 43.68 um on the east edge and 0.84 to 64.68 um on the west edge.
The ``clk`` tree has ten levels as in n1, and the ``axi_clk`` tree five against n1's six.
Against release 1.3 the ``clk`` tree reaches the latest register 0.10 ns later at the slow corner, and the ``axi_clk`` tree reaches its registers 0.01 to 0.02 ns earlier.
The root buffer of the ``clk`` tree sits 145 um north of the pin, against 51 um in n1, which gives the pin its 31.5 fF.
The samples' setup arcs grew by 0.29 to 0.34 ns at the slow corner and their hold arcs shrank by 0.27 to 0.31 ns.

The trial
~~~~~~~~~

The trial took about 1 s from the chip netlist to both timing tables.
The chip top and the synthesizer's blockage are those of t20i, 2,194.56 x 1,742.58 um with 611 cells (14,473 um²).
Detailed routing cleared its last violation in the fifth pass and found no antenna violation.

.. code-block:: text

   macro signal pins connected: 246
   routing violations: 0
   pins reached only through the macro's obstructions: 0
   unrouted pin nets: 0
   wiring faults: 0
   TopMetal2 feed points onto the macro's TopMetal1 pins: VDD 530, VSS 527
   TRIAL PASS: routed clean and every port within its budget at both corners

.. list-table:: Worst slack (ns), against the trials on release 1.3's views and on v20
   :header-rows: 1

   * - Corner
     - Setup, 1.3
     - Setup, t20i
     - Setup, t21i
     - Hold, 1.3
     - Hold, t20i
     - Hold, t21i
   * - slow
     - 6.101 (command and ranging)
     - 5.982 (command and ranging)
     - 5.972 (command and ranging)
     - 0.423 (bus)
     - 0.392 (bus)
     - 0.414 (bus)
   * - fast
     - 7.261 (command and ranging)
     - 7.217 (command and ranging)
     - 7.208 (command and ranging)
     - 0.143 (bus)
     - 0.129 (bus)
     - 0.140 (bus)

Against release 1.3 the largest changes of an interface's worst slack were the samples' at the slow corner, setup 7.314 to 6.898 ns and hold 0.998 to 1.469 ns, which follows their arcs.
The latest outside delay was 0.349 ns (bus, budget 7.5 ns), and the same 18 pins were untimed as before.
The 530 and 527 feed points are those of the sign-off configuration, which ``scripts/power_sources.py`` wrote from n2's DEF.

``make integration-trial-bad`` took about 5 s and failed on both faults:

.. code-block:: text

   fault pins:
   pins reached only through the macro's obstructions: 76 (pin_cmd0_ready pin_cmd0_valid pin_cmd0_sym_5 pin_cmd0_sym_1 pin_cmd0_sym_0 pin_cmd0_sym_3 pin_cmd0_sym_2 pin_cmd0_sym_7 pin_cmd0_sym_6 pin_rng0_valid)
   fault clocks:
   TRIAL FAIL: slow, 224 problems
   TRIAL BAD PASS: the trial failed on each of pins and clocks

With the east pins moved inside, the router left 610 violations.
With the flops clocked from the macro's clock net, 101 inputs missed hold at the slow corner, worst ``scan_in[7]`` at -1.052 ns, and all 123 outputs needed the macro's output late.

Found on the way
~~~~~~~~~~~~~~~~

* In n2 ``test_mode`` drives the first two buffers of its tree, 83 and 193 um east of the pin, and ``scan_en`` the ``sg13g2_buf_16`` at the root of its tree, with no port buffer in between, where n1 had an ``sg13g2_buf_4`` beside each pin. The slow model gives the two pins 42.2 fF and 24.3 fF, and the integration notes say so. Both are held low in functional operation. The load of ``scan_en`` in shift mode at the chip was not timed.

Not checked
~~~~~~~~~~~

* A second build of the views to see that they repeat.
* The whole sign-off of release 2.0, and so its power, IR drop and current density.
* The typical model in the trial, shift mode at the chip, and a chip clock tree with the 300 ps pin skew.
