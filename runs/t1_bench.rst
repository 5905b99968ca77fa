t1: bench time and mutant survivors
===================================

Run t1 is a set of partial sign-off runs on the RTL of ``b14f887``, before and after the bench changes of ``d465122``, ``89c0350`` and ``09e5ce1``:

* ``signoff run signoff/tucana_desp.toml --only design,bench -j 4``, six times at ``31d6910``, twice at ``89c0350`` and three times at ``09e5ce1``, alternating where we could;
* ``--only design,bench,mutants -j 4`` at ``31d6910`` and at ``89c0350``, and ``--only design,bench,coverage,mutants -j 4`` at ``09e5ce1``;
* ``make bench-sim`` for each of the twelve runs after the changes, in the four-state simulator.

The machine was shared with other jobs, so the wall time of one bench run moved by up to a third between repeats.
We therefore compare simulated cycles, which do not move, and instruction counts under callgrind (one count per run), beside the wall times.

Bench time
----------

Two things kept the simulated clock idle.
Captures whose search waits for them, and the doppler run's tracking of chain 1 alone, took a sample every second or fourth cycle where every cycle will do, since the streams are indexed by sample count.
Several searches also replayed windows of two to five passes where one pass holds the peak and its neighbours: the sweep (whose search the resets and axi runs share), the doppler run's 64 rows, the overlap and fifo runs' chain 1 and chain 0 searches, and the dwells run's single and four-dwell searches.
We now feed those captures a sample every cycle and narrowed those windows to one pass at 16 lanes, regenerating the search and sum files with ``generate.py``.
Every search still finds the same peak, bin and stamp; the doppler run checks 16 sums of its last row where it checked 32.

We left three long parts alone, because the runs need them: the workload's full-row search, whose activity gives the power figure, the lanes run's noise-only full row, and the epoch run's prelude, which takes 157 code periods to step the period index to candidate 235.
Runs where both chains track together keep their sample rates, so that their loop programs still overlap.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Instructions before (10^9)
     - Instructions after (10^9)
     - Wall before (s)
     - Wall after (s)
   * - normal
     - 133,873
     - 103,111
     - 6.05
     - 4.88
     - 1.30
     - 0.96
   * - lanes
     - 376,754
     - 339,893
     - 15.25
     - 13.86
     - 3.07
     - 2.88
   * - dwells
     - 174,960
     - 100,807
     - 7.48
     - 4.66
     - 1.57
     - 0.92
   * - doppler
     - 515,636
     - 324,332
     - 24.93
     - 17.63
     - 5.19
     - 3.34
   * - overlap
     - 277,492
     - 244,704
     - 15.92
     - 14.42
     - 3.35
     - 2.86
   * - sweep
     - 193,632
     - 110,702
     - 8.95
     - 5.73
     - 2.36
     - 0.99
   * - fifo
     - 93,914
     - 77,496
     - 5.48
     - 4.85
     - 0.94
     - 0.85
   * - saturation
     - 172,885
     - 160,608
     - 7.50
     - 7.03
     - 1.81
     - 1.68
   * - resets
     - 29,714
     - 21,481
     - 1.37
     - 1.06
     - 0.22
     - 0.23
   * - epoch
     - 198,510
     - 198,510
     - 8.19
     - 8.19
     - 1.93
     - 1.52
   * - axi
     - 33,175
     - 24,942
     - 1.57
     - 1.25
     - 0.28
     - 0.24
   * - workload
     - 394,978
     - 394,978
     - 16.44
     - 16.44
     - 4.21
     - 2.74
   * - all twelve
     - 2,595,523
     - 2,101,564
     - 119.1
     - 100.0
     - 26.2
     - 19.2

Simulated cycles fell by 19% and instructions by 16%.
The wall times are the sign-off's own, from one pair of bench runs made back to back; epoch and workload did not change, and their spread shows the load.
The sign-off printed these totals for the bench (``rtl_simulation_s``):

.. code-block:: text

   before (31d6910)  24.97  25.77  23.86  27.37  26.23  33.29 s
   then   (89c0350)  20.18  29.24 s
   after  (09e5ce1)  19.18  19.94  28.93 s   (28.93 while another sign-off ran on the machine)

Run so3 measured 46 s in a whole sign-off run, which loads the machine far more; no whole run has measured the bench since.
Line and branch coverage stayed at 98.9% and 98.0%, with the same uncovered lines, and all twelve runs pass in the four-state simulator.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules
     - Control logic
     - Mutant check ended
   * - ``31d6910``
     - 26 of 30 (2 proved equivalent)
     - 20 of 20 (3 proved equivalent)
     - 623 s into the run
   * - ``89c0350``
     - 26 of 30 (2 proved equivalent)
     - 20 of 20 (3 proved equivalent)
     - 564 s into the run
   * - ``09e5ce1``
     - 26 of 30 (2 proved equivalent)
     - 20 of 20 (3 proved equivalent)
     - 767 s into the run, beside the coverage check

Every mutant had the same verdict in all three runs; only the run that catches a mutant first moved, from fifo to the now shorter normal run.
The proof of survivor 16 (the register file's MAC write data into entry 30) ended within its 25 s CPU limit each time, in 17.9 s, 11.6 s and 18.1 s, so the score was 26; where it is cut off the score is 25, as in so3 and so5.

We looked again at the four other survivors, counting every output port in every cycle.
A scratch copy of the bench hashed all outputs at each falling clock edge and ran against the sign-off's mutated netlist with each survivor on and with none; the copy is not kept in the repository.
It ran the twelve bench runs and four runs aimed at the survivors: back-to-back bus reads, and back-to-back bus writes, of the long-code memory while chain 0 tracks at the largest code rate with a slip at every verdict, and a chain 1 handover with chain 0 enabled but idle (and once with chain 0 disabled) followed by a chain 0 handover with a sample in every cycle across its count read (``HO_STROBES`` 7).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Seen at the ports
     - Why no test within the interface can show it
   * - 14
     - a chain 1 handover also marks chain 0
     - nothing, in every run
     - The mark only restarts chain 0's strobe count and keeps its clock running, and chain 0's own mark restarts the count eight cycles before each of its loads.
   * - 20
     - the bus write-data register has no reset
     - nothing, in every run
     - Every accepted write loads the register, and the core uses its value only for that write.
   * - 22
     - the long-code state fetch of chain 0 repeats once
     - in the back-to-back writes only: 10 of 3,835 writes answered 12 core cycles after acceptance, against 4 of 3,836 without the mutant, the rest after 10
     - The second fetch reads the same state, so it can only delay a long-code access by a bus cycle, and the interface leaves the response latency free; the design's own latency already varies by that cycle with the chains' fetches, so there is no fixed figure to specify. A state written between the two reads is taken up at the second, which the rule for writes during tracking (from the chain's next fetch) allows.
   * - 24
     - the discriminator's positive saturation is lost
     - nothing, in every run
     - The microcode gives the discriminator only 24-bit dump values to add and 32-bit handover values to pass, so its sum never exceeds 2^31 - 1.

No test was added, and the interface note is unchanged.
The mutant row had left ``signoff/pending`` after run so6, in which nothing failed under it; these reasons now stand in the release status (*Tucana-DESP releases*, section Release 1.3).

Not run
-------

Gate-level simulation was not run, since this work had no synthesized or routed netlist, and neither was a whole sign-off run or CI.
