sv1: a stand-in proof for mutant survivor 12
============================================

Survivor 12 of the sign-off's mutant draw is the register file's write selects without their reset, in slice 0 only.
The sign-off's own analysis of it never ends within its CPU limit, so the mutant score stands on the pending list.
Run sv1 proves, with the open formal tools, that the mutant changes no output of ``tucana_regfile``.
``make survivor-proof`` runs the proof and ``make survivor-proof-bad`` shows it failing on a planted change.
Both were run at ``61082c5`` on the 15-core machine, which other work loaded to between 7 and 10 at the time.

What is proved
--------------

The miter (``scripts/survivor12_miter.sv``) holds the register file as written and a copy made from it by ``scripts/survivor12_mutant.py``.
The script renames the module, takes slice 0's write selects out of the slices' select block and fails if it does not find that block exactly once.
We prove two copies, since "without their reset" can be read two ways:

* lost: the selects' flip-flops have no reset and load at every edge of the select clock, also while ``rst_n`` is low. This is a lost reset in the RTL as Yosys reads it, as the sign-off makes its mutants.
* held: the selects keep their value while ``rst_n`` is low and load only while it is high.

The two copies share ``clk``, ``rst_n`` and every other input, and ``test_mode`` is held at 0 in both.
The property is that ``read_data`` (four ports of 32 bits) and ``write_conflict`` are equal in every step of every trace.
The start condition is ``rst_n`` low in the first step, and nothing else.
Every flip-flop and latch of the two copies starts at any value, each copy independently, and ``rst_n`` may fall and rise in any later step.
The specification (section "Clocks, resets and modes") has each reset released by a two-stage synchroniser on a clock edge and held for at least one cycle, so the start condition asks less of the reset than the chip gives.

The model is Yosys's multiclock one.
Between two steps any input may change, ``clk`` included, so the reset can change between clock edges or with one.
A flip-flop loads the value its input had in the step before an edge of its own clock, and an asynchronous reset acts in the step in which it is low.
The clock gates are ``scripts/clock_gate_model.v``, a latch that passes ``GATE | SCE`` while ``CLK`` is low, with ``GCLK = CLK & enable``.
So an entry's clock rises only where its enable was latched high before the edge, as in the kit's cell.

How the proof is split
----------------------

The outputs alone are not inductive, so the miter states what makes them so as assertions, which are proved too:

* every register other than slice 0's write selects is equal in the two copies (busy flag, read selects of all slices, write selects of slices 1 to 3, entry gate enables, entries);
* the clock gate latches are equal once ``clk`` has been low, since before that they still hold their start values;
* a slice 0 select that differs between the copies belongs to an entry whose gate enable is 0 and whose latch is either closed or held open by a high ``clk``, so the entry gets no clock edge before the enable and the select are next loaded together.

SymbiYosys runs k-induction at depth 2 with Yices, in three runs of ``scripts/survivor12.sby`` for each copy.
The first proves the control invariants above.
The second assumes them and proves the entries equal.
The third assumes both and proves the outputs.
A run assumes only what an earlier run proved, and the first assumes nothing but the start condition.
The entry and output bits are checked at one bit index, which the solver chooses once at any value, so a pass covers all 32 bits.

.. list-table::
   :header-rows: 1

   * - Copy
     - Control
     - Entries
     - Outputs
   * - lost
     - proved, 4 s
     - proved, 9 s
     - proved, 7 s
   * - held
     - proved, 4 s
     - proved, 7 s
     - proved, 8 s

At most three processes run at once.
``make survivor-proof`` took 17 to 22 s in five runs and ends:

.. code-block:: text

   SURVIVOR PROOF PASS: survivor 12 changes no output of tucana_regfile, proved by k-induction for both copies in 17 s

A time-out (120 s a run, 300 s in all), a missing status, a crash or an undecided induction ends the target with ``SURVIVOR PROOF FAIL``.

What did not serve
------------------

The plain output miter was our first try, and it did not end.
Property-directed reachability (``abc pdr``) had no verdict after 4.5 minutes, and bounded checking with Yices stalled at step 5.
With the invariants but all 1024 entry bits in one run, k-induction took 2 min 16 s at depth 3 and 2 min 26 s at depth 2.
One bit index brought that to 31 s, and the three runs to about 9 s a copy, where the entry run alone took 28 s with all bits.

The planted change
------------------

``make survivor-proof-bad`` runs the same proof on a copy whose entry gate enables (``gate_enable_q``) lose their reset as well, and a bounded run of the outputs alone to 12 steps.
It passes only if the proof ends in a counterexample, not a time-out, and the bounded run shows ``read_data`` or ``write_conflict`` apart with a trace.
The control run failed at step 0 (``gate_enables_equal``).
The runs that assume the control invariants passed, as they must on a copy that breaks them.
The bounded run failed at step 2, and the whole target took 14 to 19 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Counterexample of the bounded run
   * - 0
     - ``rst_n`` and ``clk`` are low. The copy's gate enable of entry 31 starts at 1 and is not cleared.
   * - 1
     - ``rst_n`` is released between edges. Read port 3 asks for entry 31, write ports 1 and 2 name entry 31, and bit 0 of write port 2 is high.
   * - 2
     - ``clk`` rises. Entry 31 of the copy loads through its stale slice 0 select for port 2, and bit 0 of ``read_data[3]`` is 1 against 0.

.. code-block:: text

   gates control: FAIL, failed gate_enables_equal, gen_control[9].entry_latch_equal
   gates reach: FAIL, failed gen_output[3].read_data_equal
   SURVIVOR PROOF BAD PASS: the proof failed with a counterexample in control, and an output differs at step 2 (build/proof/gates/survivor12_reach/engine_0/trace.vcd), in 14 s

The equivalence checker
-----------------------

We first gave the pair to the equivalence checker.
It refused the copy as RTL and as a word-level reference, because it takes only a netlist as the candidate.
Against the copy after synthesis, it found the pair equal from one clock tick of reset with ``test_mode`` at 0, in 12 s, and it found the planted copy different at ``read_data[34]``, a slice 0 bit.
A small scratch pair showed that it leaves ``rst_n`` free after the reset tick.
That result rests on synthesis of the copy and on the kit cell's model of the clock gate, so we keep it as a second opinion beside the proof: ``make survivor-equiv`` and ``make survivor-equiv-bad`` (run sv1_eq).
Its lines are kept with the tools (``tools/README.rst``, section Equivalence).

What the proof does not cover
-----------------------------

* ``test_mode``. A trial with ``test_mode`` as a free input of the miter, not committed, failed at step 2. With ``test_mode`` high while ``clk`` is low after the reset, every entry gate opens, entry 31 loads write data through a stale slice 0 select and ``read_data[3]`` differs. This is the case in which the pending row's reasoning also needs ``test_mode`` low.
* The proof is at module level with every input free, which is more than the loop engine drives. It holds even so, so the engine's own behaviour is not needed.
* Timing. The model has no delays, and a reset that changes in the step of a clock edge is ordered as the model orders it. Recovery and removal of the reset are left to the timing checks.
* The kit's clock gate cell is replaced by the project's model of it.
* The sign-off's score. The sign-off still counts survivor 12 as a survivor, so the score stays at 25 of 30 and the row stays on the pending list, now with this check standing in for the proof.
* ``make survivor-proof`` is not part of ``make signoff`` or ``make ci``.
