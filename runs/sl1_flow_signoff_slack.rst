sl1: flow and sign-off setup slack on the same endpoints
=========================================================

The flow repairs setup with its own timing, and sign-off judges the layout with another.
The two differ in the standard-cell Liberty (the kit's release 0.1.4 in the flow, the platform's copy of release 0.1.3 in sign-off) and in the parasitics (the flow's own extraction against sign-off's slow corner).
We compared them on the same endpoints of release 2.1's routed layout (g7's byte for byte), as signed off in runs so19 at 120 MHz and so19_135 at the 135 MHz grade.

``make slack-compare SLACK_RUN=build/signoff/NAME`` (``9653d13``) takes sign-off's 20 worst setup endpoints of the functional mode at the slow corner from the run's ``sta.tsv``.
It then opens ``build/layout/tucana_desp.odb`` as the flow's ECO stage does, with the flow's libraries, both modes' constraints and ``14_eco.spef``, at the run's core period, and reports each endpoint's worst late path.
Every slack line of the run is read, and the report stops on a line it cannot read, on an endpoint that the layout lacks and on a missing file (``make slack-compare-bad``).
``SLACK_CELL_LIBS=platform`` swaps in the platform's standard-cell Liberty and ``SLACK_SPEF`` takes another extraction, here sign-off's ``parasitics/slow_1p08V_125C.spef`` of the same run.

The 20 worst endpoints
----------------------

At 135 MHz they are all read registers of the snapshot memory (``u_acq.u_snapshot.u_read_register``).
At 120 MHz the first two are the reset synchronisers' first stages under their 2 ns bound, and the other 18 are the same read registers.
The flow as it stands reads within 2 ps of sign-off on every one of them:

.. code-block:: text

   Setup slack on sign-off's 20 worst setup endpoints, func mode, slow corner, core_clk at 7.407 ns
   endpoint                                                sign-off      flow difference
   u_acq.u_snapshot.u_read_register.value[7]$_DFF_PP0_/D      0.444     0.445     +0.001
   u_acq.u_snapshot.u_read_register.value[16]$_DFF_PP0_/D     0.453     0.455     +0.001
   u_acq.u_snapshot.u_read_register.value[29]$_DFF_PP0_/D     0.457     0.456     -0.001
   summary: flow less sign-off, mean +0.001 ns, worst +0.002 ns at u_acq.u_snapshot.u_read_register.value[15]$_DFF_PP0_/D

The agreement comes from two offsets of opposite sign.
The kit's Liberty alone costs the flow 22 to 24 ps on these endpoints, and the flow's extraction alone gives back 21 to 23 ps.
With the platform's Liberty and sign-off's SPEF the report matches sign-off to within 2 ps, so the rest of the flow's session (constraints, SRAM views, delay calculation) adds no difference of its own.

Difference is the flow's slack less sign-off's, in ns.
Worst is the difference largest in size.

.. list-table::
   :header-rows: 1

   * - Flow's timing
     - 120 MHz, mean
     - 120 MHz, worst
     - 135 MHz, mean
     - 135 MHz, worst
   * - Kit's Liberty, flow's SPEF (the flow)
     - +0.001
     - -0.002
     - +0.001
     - +0.002
   * - Platform's Liberty, flow's SPEF
     - +0.021
     - +0.024
     - +0.023
     - +0.024
   * - Kit's Liberty, sign-off's SPEF
     - -0.022
     - -0.026
     - -0.024
     - -0.026
   * - Platform's Liberty, sign-off's SPEF
     - 0.000
     - -0.002
     - 0.000
     - -0.002

Further down the list
---------------------

The 20 worst are one kind of path, a macro output and a short wire, so we ran the 135 MHz report once more with ``SLACK_COUNT=300``.
Those endpoints have 0.444 to 0.764 ns of sign-off slack and take in the register file, the loop engine, tracking's correlators, acquisition's drift and the command ports.
At 120 MHz the four means came within 2 ps of these.

.. list-table::
   :header-rows: 1

   * - Flow's timing, 300 worst at 135 MHz
     - Mean
     - Range
     - More than 0.05 ns off
   * - Kit's Liberty, flow's SPEF (the flow)
     - -0.011
     - -0.195 to +0.422
     - 8
   * - Platform's Liberty, flow's SPEF
     - +0.090
     - -0.021 to +0.507
     - 142
   * - Kit's Liberty, sign-off's SPEF
     - -0.102
     - -0.251 to -0.011
     - 142
   * - Platform's Liberty, sign-off's SPEF
     - 0.000
     - -0.009 to +0.021
     - 0
   * - Platform's Liberty, flow's SPEF with ``*C_UNIT 1.12 PF``
     - -0.010
     - -0.095 to +0.050
     - 3

On longer logic paths the library is worth about 0.1 ns, and the two offsets no longer cancel endpoint by endpoint.
The flow reads up to 0.42 ns high on three loop-engine registers fed from ``u_le.u_rf.gen_slice[0].read_select_q[121]``, and up to 0.20 ns low on others:

.. code-block:: text

   u_le.log_data[20]$_DFFE_PP0P_/D                                 0.725     1.147     +0.422
   u_trk.u_chain_0.u_correlator.accumulator[143]$_DFF_PP0_/D       0.754     0.609     -0.144
   u_le.u_mac.product_q[35]$_DFF_PP0_/D                            0.759     0.597     -0.162
   u_acq.drift_whole[5]$_DFFE_PP0P_/D                              0.764     0.568     -0.195

The path into ``u_le.log_data[20]`` runs through ``sg13g2_nand3_1`` and ``sg13g2_o21ai_1`` stages that drive 70 to 95 fF with slews of 1.2 to 1.3 ns.
In a one-off ``report_checks`` of that path with the kit's Liberty, its data arrived 0.61 ns later on sign-off's SPEF than on the flow's.

Cause
-----

Both extractions use the same rules file, and the technology LEF's via resistances are those that sign-off sets.
Sign-off's slow SPEF states its capacitance in units of 1.12 pF (``*C_UNIT 1.12 PF``) against the flow's 1 pF, and its resistors add up to 9.78 MOhm over 302,235 segments against 2.35 MOhm over 223,669 in ``14_eco.spef``.
Scaling the flow's SPEF to the same unit takes the large errors away (last row above) but not the 22 ps on the snapshot reads, so the rest is the resistance, which we did not isolate.

The ECO stage's margin of 0.03 ns covers the 20 worst endpoints in every case.
It does not cover the loop engine's paths once the flow times with the platform's Liberty, which the derivative's settings are to take (``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``).
With the flow's own SPEF those paths then read up to 0.51 ns higher than sign-off.

Not checked
-----------

- The derivative (``make VARIANT=v slack-compare``) was not run, since no routed derivative layout had been signed off. The target takes its layout folder and settings, and stops at the missing SPEF of ``build/layout_v``.
- Only setup in the functional mode at the slow corner was compared. Hold at the fast corner and the shift mode were not.
- The ECO stage found nothing to fix on this layout, so ``14_eco.spef`` is the detailed route's extraction.
