r2: the second review's RTL through the flow
============================================

Run r2 is the committed flow rebuilt by ``make gds`` from the RTL of ``b14f887`` (frozen again after the cases of the second review, Design review, section Second review), with the clock pin skew in both SDC files (record :doc:`k1_clock_pin_skew`).
Nothing in the flow's scripts or settings changed from r1 except the constraints.
From synthesis to GDS it took about 3 minutes on four threads; the stage times are in ``build/layout/logs/times.txt``.

What the RTL added.
Acquisition keeps the peak's stamp, first phase and rates for the whole grid and computes each dwell's drift in a bit-serial unit; tracking adds the epoch verdict rule and the ranging valid outputs; the loop engine's handover count lost seven bits.
Synthesis gave 39,140 cells by the unit table and sign-off's count (8,038 registers), against 38,223 for the RTL of r1, and the layout added repair, clock and scan buffers as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (``5679824``)
     - r2 (``b14f887``)
   * - Synthesized cells
     - 38,223
     - 39,140
   * - Routed standard cells
     - 46,482
     - 47,981
   * - Standard-cell area (um²)
     - 889,778
     - 916,169
   * - Utilisation, by the layout figures check
     - 50.2%
     - 50.6%
   * - Global-route overflow inside the layer adjustments (tracks)
     - 392
     - 664
   * - Setup, slow corner, func (ns)
     - +0.523
     - +0.785
   * - Hold, fast corner, func (ns)
     - +0.100
     - +0.078
   * - Detailed-route violations, antenna faults
     - 0, 0
     - 0, 0

The r1 setup and hold figures were timed without the clock pin skew, which r2's constraints carry.
Global routing again ends with overflow only inside the capacity that the layer adjustments reserve on Metal2 and Metal3 (0 gcell edges short of their physical tracks); the routing gate passes on that reserve and detailed routing finishes clean, as in r1.
This still departs from the rule of starting detailed routing only with no overflow; run r3 removed the overflow (record :doc:`g_congestion`).

Congestion.
The congestion report (``build/layout/reports/congestion.rpt``) puts every overflowing edge in the register-file cluster and the loop-engine datapath south of it (x 0 to 500 um, y 825 to 1,300 um), on nets of ``u_le.u_rf`` and ``u_le``; the worst band is vertical, at the cluster's bottom edge (x 0 to 400 um, y 825 to 900 um).
Two changes aimed at that band were tried at global route on the r2 RTL and reverted:

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow (tracks)
     - Why it was dropped
   * - one site of placement padding on every register-file cell
     - 905
     - the padded cluster grew south into the loop-engine datapath and moved the hot band rather than thinning it
   * - the MAC and discriminator placed inside the cluster region
     - 2,491
     - the cluster's density rose and its edge demand with it

The overflow follows the register file's read and write multiplexers (7,984 cells, 819 registers and 1,413 buffers in ``u_le-u_rf`` at synthesis), whose wiring demand the placement settings tried so far do not spread enough.

Checks on r2 (``make checks checks-bad check-constraints-bad``):

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, lengths 1134 1133 1133 1134 1133 1133 1133 105, 8038 of 8038 scan flops, 1455 shift cycles
   RESET X PASS: 19 outputs known in 416 samples from 66.7 to 3533.6 ns, resets released at 200.0 ns
   LAYOUT FIGURES PASS: utilisation 50.6%, 47,981 standard cells (1.50 times 32,000), build/layout/tucana_desp.def
   SCAN SHIFT BAD PASS: the check failed on each of open skip invert swap
   RESET X BAD PASS: the check failed on each of short unknown
   LAYOUT FIGURES BAD PASS: the check failed on each of cell wire via grid
   CONSTRAINTS BAD PASS: the check failed without the clock pin skew

The whole sign-off run on r2 is :doc:`so3_signoff`.
