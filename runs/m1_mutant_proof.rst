m1: CPU time of the mutant 16 proof
===================================

Run m1 looked at what sets the CPU time of the proof that decides mutant 16, the inverted bit of the register file's MAC write data into entry 30.
The mutant score reaches the bar of 26 of 30 only when this proof ends within the sign-off's CPU limit of 25 s.
Every run was made at ``c79367a`` in a fresh clone with an empty build folder, on the 15-vCPU machine (one thread per core, 48 GiB), which other work shared for most of the afternoon.
We used at most 8 of its CPUs at a time and read ``uptime`` before and after each measurement.

How the proof is limited
------------------------

Each run writes the proof's command to ``mutants/proofs/spread16.log.cmd``:

.. code-block:: text

   prlimit --cpu=25 --core=0 yosys-abc -c 'read_blif spread16.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

Both the soft and the hard limit are 25 s, so the kernel kills the process when its user and system time reach 25 s, and the log then ends without a verdict.
The limit covers the whole process, while the figure in the log (``Property proved.  Time =``) covers only ``pdr``.
Reading the 18 MB netlist, ``strash`` and ``&lcorr`` take another 2.6 to 4.7 s before it (3.5 s on average, over 44 runs alone).
The log's figure also follows elapsed time rather than CPU time.
With a busy process on the proof's own CPU it read 31 to 35 s, while the process used 19 to 22 s of CPU.
A log figure of 19 s, as in so4, therefore stands for about 23 s against the limit.

When the proof succeeds, the check runs a second one, ``spread16_strict``, on a netlist that differs in a few lines.
It follows the same search and takes about as long.

The work is the same every time.
All 126 runs of the captured netlists below, and every sign-off run that proved the mutant, printed the same last frame (``5 : 0 86 178 4 2 240``) and the same invariant of 400 clauses.
The netlists captured in runs m_j8a, m_j2b, m_j8c and m_whole_j4 are identical (MD5 ``5ae1f58f`` for ``spread16.blif``, ``8732944f`` for the strict one).
What varies is how much of that work the machine does in a CPU second.

The proof alone
---------------

We captured ``spread16.blif`` during run m_j8a and ran the command of the ``.cmd`` file on a copy, with the limit raised to 300 s so that the whole need shows, timed by ``/usr/bin/time``.
Busy processes were of two kinds.
A spinning one loops in registers and touches no memory.
A streaming one copies two 128 MiB buffers back and forth, which loads the memory bandwidth and the shared 32 MiB L3 cache.
Copies of the proof stand for the other proofs that the mutant check runs beside it, each pinned to its own CPU.
The case with 14 spinning processes was held to CPUs 0 to 7, and so was the one with 8, to keep within 8 CPUs.
CPU is user plus system time.
Load is the one-minute average before and after each run, and includes the other work on the machine.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - CPU (s)
     - Mean (s)
     - Over 25 s
     - Log figure (s)
     - Wall (s)
     - Load
   * - alone, any CPU
     - 9
     - 18.3 to 21.8
     - 19.8
     - 0
     - 13.8 to 17.8
     - 18.3 to 21.9
     - 4.3 to 13.2
   * - alone, pinned to CPU 0
     - 37
     - 13.8 to 23.4
     - 18.5
     - 0
     - 11.2 to 19.2
     - 13.8 to 23.4
     - 1.0 to 13.3
   * - 4 spinning, any CPU
     - 3
     - 16.7 to 16.8
     - 16.8
     - 0
     - 13.4 to 13.6
     - 16.7 to 16.9
     - 11.4 to 13.1
   * - 7 spinning on CPUs 1 to 7, proof on CPU 0
     - 5
     - 17.0 to 22.7
     - 18.8
     - 0
     - 13.0 to 18.2
     - 17.0 to 23.7
     - 2.9 to 11.2
   * - 1 spinning on the proof's CPU 0
     - 3
     - 19.2 to 21.5
     - 20.3
     - 0
     - 30.9 to 35.4
     - 38.3 to 43.0
     - 8.3 to 12.3
   * - 8 spinning and the proof on CPUs 0 to 7
     - 3
     - 18.4 to 21.5
     - 19.5
     - 0
     - 16.5 to 18.6
     - 20.3 to 23.9
     - 11.7 to 12.4
   * - 14 spinning and the proof on CPUs 0 to 7
     - 3
     - 21.6 to 22.8
     - 22.2
     - 0
     - 32.6 to 35.3
     - 42.2 to 43.5
     - 11.8 to 20.9
   * - 1 streaming on CPU 1, proof on CPU 0
     - 4
     - 19.7 to 26.1
     - 22.9
     - 1
     - 16.5 to 21.6
     - 19.7 to 26.3
     - 9.4 to 11.4
   * - 2 streaming on CPUs 1 and 2
     - 2
     - 22.9 to 23.0
     - 23.0
     - 0
     - 18.4 to 19.0
     - 22.9 to 23.1
     - 10.5 to 11.3
   * - 4 streaming on CPUs 1 to 4
     - 6
     - 22.9 to 33.4
     - 29.6
     - 5
     - 17.9 to 27.4
     - 22.9 to 33.5
     - 1.9 to 19.9
   * - 7 streaming on CPUs 1 to 7
     - 3
     - 24.9 to 39.0
     - 34.0
     - 2
     - 20.9 to 32.0
     - 24.9 to 39.3
     - 11.1 to 14.7
   * - 2 copies at once
     - 4
     - 16.4 to 18.0
     - 17.0
     - 0
     - 12.3 to 14.5
     - 16.4 to 18.0
     - 5.2 to 6.4
   * - 4 copies at once
     - 12
     - 17.5 to 24.0
     - 20.1
     - 0
     - 13.8 to 19.8
     - 17.5 to 24.0
     - 2.2 to 8.2
   * - 8 copies at once
     - 24
     - 19.0 to 23.4
     - 22.0
     - 0
     - 15.4 to 19.1
     - 19.0 to 23.5
     - 1.0 to 11.1
   * - the strict proof alone
     - 3
     - 18.3 to 20.9
     - 19.5
     - 0
     - 14.7 to 17.4
     - 18.4 to 20.9
     - 8.5 to 9.7

With the tool's own limit the proof ended in each of three runs alone (18.3 to 21.8 s of CPU).
Where we ran a loaded case directly after a run alone, 4 streaming processes raised the CPU time from 18.6 to 22.9 s, from 18.2 to 28.4 s and from 21.7 to 28.7 s.
Spinning processes on the other CPUs did not raise it.

The proof alone moved a lot by itself.
Twenty runs in a row on CPU 0, with the machine at a load of 3 to 8, took 15.8 to 23.4 s, and four runs just before them took 13.8 to 16.5 s.
The machine's own load explains little of this (correlation 0.21 over the 46 runs alone).
Steal time, which the host takes from the whole machine, explains more (correlation 0.54).
Runs with a steal of at least one tick a second averaged 20.4 s, against 17.8 s for the others, although steal never exceeded 3% of the machine.
We read this as the host's other load on the same cores and memory, which shows inside the machine only as slower CPU seconds.

Sign-off runs
-------------

Mutant-only runs were ``signoff run signoff/tucana_desp.toml --only mutants -j N --out build/signoff/RUN``, and m_whole_j4 was ``make signoff SIGNOFF_OUT=build/signoff/m_whole_j4 SIGNOFF_JOBS=4``.
From m_j8b on, a sampler read the proof's CPU time from ``/proc`` every 0.2 s and counted the running threads of the run and of other work while the proof ran.
For m_j4a and m_j8a only the log figures are known.

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Load before, after
     - Other work beside the proof (threads)
     - Mutant 16, CPU (log) (s)
     - Strict, CPU (log) (s)
     - Mutant check
   * - m_j4a
     - 4
     - 0.02, 8.20
     - not sampled
     - (12.75)
     - (14.69)
     - 26 of 30, 518 s
   * - m_j8a
     - 8
     - 6.86, 6.32
     - not sampled
     - (15.06)
     - (14.33)
     - 26 of 30, 406 s
   * - m_j8b
     - 8
     - 8.26, 3.76
     - 1.8
     - 20.6 (16.56)
     - 23.5 (18.92)
     - 26 of 30, 397 s
   * - m_j4b
     - 4
     - 2.48, 4.93
     - 0.0
     - 20.4 (16.54)
     - 19.1 (15.00)
     - 26 of 30, 562 s
   * - m_j2a
     - 2
     - 8.83, 13.94
     - 8.6
     - cut off at 25, twice
     - not run
     - 25 of 30, FAIL, 843 s
   * - m_j2b
     - 2
     - 12.65, 10.93
     - 6.9
     - 22.6 (18.40)
     - 23.7 (19.39)
     - 26 of 30, 920 s
   * - m_j8c
     - 8
     - 9.92, 9.67
     - 7.2
     - 20.8 (18.62)
     - 22.7 (20.64)
     - 26 of 30, 474 s
   * - m_whole_j4
     - 4
     - 5.12, 1.91
     - 0.1
     - 22.5 (18.85)
     - 23.4 (18.99)
     - 26 of 30, whole run ``SIGNOFF PASS`` in 35.4 min

In m_j2a the other work was the DRC and the mutant proofs of another sign-off run.
The proof was cut off after 25 s of CPU in 25 s of wall time, so it was never short of a CPU.
The check then ran a second proof under the same name and limit, whose log shows a different search (``2 : 0 161 46`` after 2.06 s), and that was cut off too.
In m_j8b, m_j2b, m_j8c and m_whole_j4 the proof or its strict twin came within 1.3 to 2.3 s of the limit.
m_whole_j4 passed with ``MAKE SIGNOFF: 10 passed, 0 failed`` and its record check at 18 of 18 against ``runs/signoff.csv``, and its mutant check ended last, at 1952 s, with almost nothing else running on the machine.
Our own measurements overlapped only the last minutes of m_j2b, after both of its proofs of mutant 16 had ended.

Cause
-----

The proof needs 14 to 23 s of CPU when it runs alone on this machine, against a limit of 25 s.
Its CPU seconds stretch when other work loads the memory system.
Streaming processes on other CPUs of the machine added up to 20 s and took 8 of 15 runs past the limit, while processes that only compute added nothing.
Sharing CPUs with spinning processes doubled the wall time and the log's figure but added only 1 to 4 s of CPU.
Other proofs like it, as the mutant check runs them side by side, added a few seconds at most, no more than the drift between runs alone.
The largest and least controllable part comes from outside the machine, where the same run alone varied by more than half within minutes.
So the proof fails whenever memory-heavy work of the run, of the machine or of its host eats the 2 to 11 s left under the limit.

Job count
---------

No job count makes the proof end every time.
It was cut off at ``-j 2`` (m_j2a) and needed 22.5 s at ``-j 4`` in a whole run that had the machine nearly to itself (m_whole_j4).
Across the mutant-only runs the job count did not order the proof's CPU time (20.4 s at ``-j 4``, 20.6 and 20.8 s at ``-j 8``, 22.6 s and a cut-off at ``-j 2``).
The other work on the machine and on the host mattered more.
A lower count costs time, since the whole run took 35.4 min at ``-j 4`` against 25.7 min for so8 at ``-j 8``.
We therefore leave ``SIGNOFF_JOBS`` at 8 in ``scripts/signoff.sh``.
A run of ``make signoff`` stands the best chance with no other sign-off, layout or DRC run on the machine, but even then the proof's margin is only a few seconds.

Not tried
---------

* Cores shared on the host. The machine shows one thread per core, so a busy sibling thread could not be made or seen, and only steal time hints at it.
* A whole run at ``-j 8`` in run m1, and a second whole run at ``-j 4``, so each job count has one whole run or none.
* Processes that load only the L3 cache, apart from memory bandwidth, and instruction counts, since the machine's performance counters are not available.
* Whether the score also turns on ``spread16_strict``. It ran only after ``spread16`` had been proved, and it never reached the limit in these runs.
* Huge pages for the proof's memory (``GLIBC_TUNABLES=glibc.malloc.hugetlb=1``) were tried in four paired runs, with no clear gain (12.8 to 17.9 s against 13.8 to 16.5 s), and were not followed further.

The measuring scripts (capture of the netlists, busy processes, sampler) were scratch files and are not kept in the repository.

Retry with sign-off 1.6d (run m13)
----------------------------------

The machine's notes asked for every 'tool:' row to be tried again.
Run m13 (``signoff run signoff/tucana_desp.toml --only mutants -j 8`` on ``9f482d9``, 376 s) drew the same 30 mutants and caught the same 25.
The analysis of survivor 12 again ended undecided: the whole-design analysis (``spread12``) was cut off at its limit of 25 s CPU, and the equivalence proof (``proof12``, limit 20 s) left an empty log.
So the row for the mutant score stays in ``signoff/pending``.

Sign-off sets a survivor aside when it shows only while a clock gate's test pin rises, provided that ``[[inserted]]`` holds that input at 0.
Every clock gate's test pin is ``test_mode``, which the interface holds low in functional operation.
So a trial configuration, which was not committed, added ``hold = { test_mode = 0 }`` under ``[[inserted]]`` (run m13_tm, 439 s).
Survivor 12 stayed undecided there too.
The analysis set aside survivor 20 (the bus write-data register's reset) as showing only in scan mode, and the redraw in its place, mutant 13 (the reset of tracking's dump data register), survived.
The score stayed at 25 of 30, and we kept the committed configuration, which leaves ``test_mode`` free in sign-off's equivalence checks.
That redraw also shows a weakness of the locked bench: no run catches the loss of the dump data register's reset in tracking's correlator.
