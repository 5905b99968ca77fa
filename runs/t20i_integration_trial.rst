v20 and t20i: release 2.0's views and the integration trial on them
====================================================================

Release 2.0 is laid out from scratch at a new outline, so its hand-off views are new, and the chip must see what changed against release 1.3's.
v20 is ``make gds``, ``make views``, ``make views-check`` and ``make views-check-bad`` in a clone of ``f7be247`` with an empty build folder.
t20i is ``make integration-trial`` and ``make integration-trial-bad`` on v20's views.
Every step ran on 4 threads.

The layout and the views
------------------------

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
---------------------------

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
The integration notes give the change of each group of arcs.

The trial
---------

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
With the flops clocked from the macro's clock net, 105 inputs missed hold at the slow corner, worst ``scan_in[7]`` and ``s_axi_awaddr[7]`` at -1.253 ns, and all 123 outputs needed the macro's output late.

Found on the way
----------------

* The sign-off configuration's feed points (``signoff/power_sources.toml``) are still those of releases 1.0 to 1.3, 545 VDD and 536 VSS. Written again from v20's DEF they are 530 and 527: 25 points go, among them 11 at x = 1,975.68 um beyond the new die edge, and one VSS point is new at (808.76, 1,375.00) um. ``make power-sources`` must write them again before release 2.0's sign-off.
* Both releases' models carry a setup arc from each reset pin to its own clock, where the integration notes had said the models have no arc on the resets. The notes now say what the models hold.

Not checked
-----------

* The whole sign-off of release 2.0, and so its power, IR drop and current density.
* The typical model in the trial, shift mode at the chip, and a chip clock tree with the 300 ps pin skew.
* A second build of the views, to see that they repeat.
