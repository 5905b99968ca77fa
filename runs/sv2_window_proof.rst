sv2: a stand-in proof for mutant 105 of the control draw
========================================================

The code window (``tucana_code_window``, instance ``u_acq.u_window``) fetches the short code one 64-bit word at a time into its A and B words.
When the sequencer starts a new window (``init``) while a fetch is pending or in flight, the window marks that fetch stale and drops its reply.
Mutant 105 of the sign-off's control draw holds ``~stale`` at 1 in ``load_a`` (``rtl/tucana_code_window.sv``, line 123), so the A word would take a stale reply to a request for it.

In release 2.0's runs f20 and m20 the sign-off left the mutant undecided.
Its whole-design analysis (``spread105``, ``pdr`` under a CPU limit of 24 s) was cut off in frame 8 after 14.8 s of search, and the equivalence proof (``proof105``, limit 20 s) left an empty log.
The control score is therefore 19 of 20, against 20 of 20 at release 1.3 (mut13).
The earlier runs so9, m12 and m13 also left it undecided, and the trial m13_tm, with ``test_mode`` held at 0, set it aside.

Run sv2 shows with the open formal tools that the mutant changes no output of the window in the macro.
``make window-proof`` runs the proofs and ``make window-proof-bad`` shows them failing on planted changes.
Both were run ten times at ``4fb973c`` on the 15-core machine, which other work loaded to between 2 and 3.6 at the time.

The window alone
----------------

The miter (``scripts/window_miter.sv``) holds the window as written and a copy that ``scripts/window_mutant.py`` makes from it.
The script renames the module, replaces the ``load_a`` line and fails if it does not find that line exactly once.
Both copies have 16 lanes, as in the macro, and share every input.
``clk``, ``bank_clk`` and ``test_mode`` are free and independent, and the reset is low in the first step and free after it.
The window's own assertion is left out, as the sign-off leaves assertions out of its mutants.

With every input free the mutant is not equivalent.
A bounded run finds ``window`` apart at step 7 (task ``free``).
An init arrives while the window's first request is pending, so the reference marks the request stale.
Its reply is dropped by the reference and loaded into the A word by the copy, and the next lane shift feeds a chip from that word into ``window``.
That trace also has read data arriving with no request in flight.
With the code memory's arbiter in the miter (task ``arbiter``, the window as user 0 and the other users free) the same happens with the arbiter's own timing, and ``window`` differs at step 11, 12 or 13, as the search varies between runs.
So the arbiter's protocol alone does not hide the mutant, and what matters is when the sequencer starts a window.

The start rule
--------------

The window proof assumes one rule of the window's neighbours, stated at the window's ports:

* ``init`` is low while ``code_req`` is high, and from the grant of a request up to the cycle before its ``code_rvalid``.

A monitor in the miter follows the grant and the read data.
The rule says exactly that an init never makes a fetch stale, so it is the weakest rule under which ``stale`` stays low, and with ``stale`` low the two copies are the same logic.

The rule holds in the RTL, and the run below proves it there.
The acquisition bank raises ``window_init`` only when it leaves CAPTURE on ``cap_done`` or DRIFT after its 22 cycles, and DRIFT follows a capture.
The capture writer raises ``done`` only after writing snapshot word 511, so at least 2046 samples, one a cycle at most, after ``cap_start``.
In CAPTURE and DRIFT the window neither fills nor shifts, because the replay is idle and the fill has ended or was cleared by the tail edge of ``bank_clk`` after an abort.
The window is user 0 of the arbiter, which grants it in the next cycle and returns its read data two cycles later.
The window therefore has both words and nothing pending within ten cycles of entering CAPTURE, long before the capture can end.

What is proved
--------------

The window proof (task ``proof`` of ``scripts/window.sby``) shows that ``ready``, ``window``, ``code_req`` and ``code_address`` are equal in the two copies in every step, under the start rule.
The outputs alone are not inductive, so the same run also proves that ``stale`` is low in both copies, that every register of the window is equal, that the monitor equals ``outstanding``, and that the clock gate latches agree once ``clk`` has been low.
SymbiYosys runs k-induction at depth 8 with Yices.

The rule itself is proved in the acquisition bank (``scripts/window_protocol.sv`` and ``scripts/window_protocol.sby``).
The model holds ``tucana_acq_bank`` as written, its capture writer (``tucana_snapshot_writer``) and the code memory's arbiter, with the window as user 0 as in the control unit.
Everything else is free, which covers more than the macro gives:

* the bank's commands and configuration, ``test_mode`` and the reset after the first step;
* the writer's samples, sample counts and code phases;
* the other three users of the arbiter and its write flag;
* the read data of the code memory and of the memory macros, which are cut out (``scripts/window_macros.v``).

``clk`` changes in every step.
A step with the clock held moves no flip-flop but through the reset, which is free anyway, so no reachable state is lost.
Beside the rule the run proves these invariants, where a quiet window holds both words, has no request pending or in flight, does not fill and sees the replay idle:

* the monitor equals ``outstanding``, which is high while the arbiter's read for user 0 is under way;
* ``stale`` is low, and ``busy`` is high in every state but IDLE;
* the replay is idle outside PASS and when it starts;
* the window fills only in WINDOW, or in IDLE before the tail edge, and IDLE after the tail edge leaves nothing running;
* the window is quiet in DRIFT, and in CAPTURE from the writer's twelfth sample on.

The induction depth is 24 steps (12 cycles). 20 steps also pass and 16 do not.

The two proofs together cover the macro.
Take the macro with the mutated window and the macro as written, under the same inputs.
As long as the bank has kept the rule, the two windows give the same outputs, so the two banks see the same inputs and run alike.
The bank of the mutated macro then keeps the rule in the next step, as the bank as written does, and by induction over the steps the two macros never differ.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
   * - start rule in the bank (k-induction, depth 24)
     - proved
     - 3
   * - window and copy under the rule (k-induction, depth 8)
     - proved
     - 2
   * - window and copy, inputs free (bounded, 16 steps)
     - ``window`` apart at step 7
     - 4
   * - window, copy and arbiter (``abc pdr``)
     - ``window`` apart at step 11 to 13
     - 7

The times are those of the last run, and the ``abc pdr`` run took 2 to 7 s.
At most three processes run at once.
``make window-proof`` took 7.1 to 15.5 s in ten runs, the longer ones under the higher load, and ends:

.. code-block:: text

   protocol protocol: PASS
   window proof: PASS
   window free: FAIL, failed window_outputs_equal at step 7
   window arbiter: FAIL, failed window_outputs_equal at step 11
   Without the protocol, with free grant and read data, the outputs differ at step 7 (build/proof/window_stale/window_free/engine_0/trace.vcd)
   Without the protocol, with the arbiter's grant and read data, the outputs differ at step 11 (build/proof/window_stale/window_arbiter/engine_0/trace.vcd)
   WINDOW PROOF PASS: mutant 105 changes no output of tucana_code_window while the bank starts a window only with no fetch in flight, and the bank keeps to that, both proved by k-induction in 12 s

A time-out (120 s a run, 300 s in all), a missing status, a crash or an undecided induction ends the target with ``WINDOW PROOF FAIL``.
The bounded runs must end with a verdict too, and their counterexamples are only reported.

The planted changes
-------------------

``make window-proof-bad`` runs the proofs on two planted copies and passes only if both fail with a trace.

* A window whose ``load_a`` also ignores ``target_b``, so the A word takes every reply meant for the B word. The window proof fails in its base case at step 5 (``state_equal_all``). A bounded run under the start rule shows ``window`` apart at step 7. A reply to a B request at steps 4 and 5 lands in both words of the copy, and the lane shift at step 6 feeds it a different chip (``window`` 0x6000 against 0xe000).
* A bank whose sequencer leaves CAPTURE without waiting for ``cap_done``. The rule fails at step 6. The search starts at step 1, the window requests its first word at step 4 and ``window_init`` rises at step 6 while that request is still pending.

The target took 5.6 to 7.3 s in ten runs and ends:

.. code-block:: text

   window proof: FAIL, failed state_equal_all at step 5
   window reach: FAIL, failed window_outputs_equal at step 7
   protocol protocol: FAIL, failed window_init_idle at step 6
   WINDOW PROOF BAD PASS: an output of the target copy differs at step 7 (build/proof/window_target/window_reach/engine_0/trace.vcd), and the early bank starts a window with a fetch in flight at step 6 (build/proof/window_target/protocol_protocol/engine_0/trace.vcd), in 7 s

What the proof does not cover
-----------------------------

* The sign-off's score. The sign-off still counts mutant 105 as a survivor, so the control score stays at 19 of 20 against a bar of 14. No bench test can catch the mutant, since the macro never starts a window during a fetch.
* Scan shifting, which exists only in the netlist. A state loaded by a scan shift is not one a reset reaches.
* Timing. The model has no delays, and the kit's clock gate cell is replaced by the project's model of it (``scripts/clock_gate_model.v``).
* The memory macros, the sample path before the writer and the control unit are not modelled. Their outputs are free, so the rule holds for any behaviour of theirs.
* ``make window-proof`` is not part of ``make signoff`` or ``make ci``.
