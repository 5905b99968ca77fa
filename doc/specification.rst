Tucana-DESP specification
=========================

Tucana-DESP is the command and ranging despreader of a spacecraft transponder.
It takes I/Q samples from two receive chains, searches the 1,023-chip short code over code phase and Doppler, hands the best cell to a tracking channel and closes the code, carrier and symbol loops in a small loop engine.
It delivers soft command symbols and the long-code phase to the ranging modulator.
It is one flat hard macro in IHP SG13G2 at 120 MHz, or at 135 MHz in the speed grade of release 2.1, with about 32,000 standard cells and eight SRAMs.
The ports and registers are specified in *Tucana-DESP interface*; this note gives the function, the arithmetic, the units, the clocking and the floorplan.

Arithmetic conventions
----------------------

All values are two's complement unless called unsigned.
NCO phases wrap.
Integrators saturate at the limits of their width, written ``sat32`` and ``sat8``.
A gain multiplication is rounded to nearest with ties away from zero:

``rnd(x, s) = x`` for ``s = 0``, else ``sign(x) * floor((|x| + 2^(s-1)) / 2^s)``.

Formats used across units:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Code phase
     - Q11.21 half-chips, unsigned, in [0, P) with P = 2,046 * 2^21
   * - Code rate
     - Q1.31 half-chips per sample, unsigned; nominal 2^31
   * - Code-rate offset (delta)
     - Q1.31, signed; code rate = 2^31 + delta
   * - Carrier rate
     - Q0.32 cycles per sample, signed
   * - Acquisition carrier increment
     - Q0.16 cycles per sample, signed; carrier rate = increment * 2^16

Sample path (``u_sample``)
--------------------------

Each chain registers its pins in every cycle.
A valid sample is requantised to 4 bits: ``q(x) = min(7, (x + 8) >>> 4)`` for an 8-bit ``x``, giving [-8, 7].
The requantised I and Q go to tracking one cycle after the input register, with a valid strobe.
In the cycle in which that strobe is high, ``sample_count`` shows the index of that sample and ``period_phase`` its index modulo 2,046; both step at the end of that cycle.

The snapshot writer captures 2,046 consecutive samples of one chain into the 512x32 snapshot memory, packed as the interface note gives, and writes zero into bytes 2 and 3 of word 511.
A capture request with ``cap_align`` low starts at the next sample of the chain.
With ``cap_align`` high it starts at the next sample whose period phase equals ``cap_phase``.
``cap_stamp`` and ``cap_first_phase`` give the count and period phase of the first captured sample, and ``cap_done`` pulses after the last word is written.

Acquisition (``u_acq``)
-----------------------

A search covers ``bins`` Doppler rows in order.
Row ``b`` uses the carrier increment ``inc_b = DOPP_START + b * DOPP_STEP`` (16 bits, wrapping) and the code-rate offset ``delta_b = CODE_START + b * CODE_STEP`` (32 bits, wrapping), both computed during the row.

A row has ``dwells`` dwells.
Each dwell captures a snapshot of the selected chain and then replays it once per pass.
The first snapshot of a row starts at the next sample; every later snapshot of the row starts on the same period phase as the first, so a whole number of code periods later.
The row's stamp is the count of its first snapshot's first sample.

Between snapshots the code also moves by its Doppler.
Dwell ``d`` starts ``n_d`` samples after the row's stamp (``n_0 = 0``), and over that time the code of bin ``b`` advances ``n_d * delta_b / 2^31`` half-chips beyond the whole periods.
Dwell ``d`` is therefore replayed against the code shifted by its drift

``r_d = floor(n_d * delta_b / 2^31 + 1/2) mod 2046``,

so every dwell adds the same code phase into the same sum, and a phase always refers to the row's first snapshot.
The remainder is taken in 0 to 2,045, so a bin of negative code Doppler drifts down from 2,045 (2,044, 2,043, ... for a drift of -2, -3, ...).
Within one snapshot the code moves by ``2046 * delta_b / 2^31`` half-chips, 0.05 at 25 ppm, which the replica ignores.
``n_d`` is taken modulo 2^21, which a row never reaches: at 16 lanes and even at one sample per cycle, three dwells after the first take less than 2^20 samples.
The drift is computed bit-serially after the capture ends, in at most 32 cycles, before the dwell's first pass.

With ``NUM_LANES`` = L lanes, a row has ``ceil(2046 / L)`` passes (86 at 24 lanes).
Pass ``k`` tests the phases ``p = k * L + l`` for lane ``l``.
Only lanes with ``p < 2046`` are live: they alone write a sum or reach the peak tracker, so the last pass has ``2046 - (passes - 1) * L`` live lanes (6 at 24 lanes).
``ACQ_WINDOW`` limits a row to passes ``first`` to ``first + count - 1``, clipped at the last pass.
A window that starts beyond the last pass leaves every row empty: no snapshot is captured and the search ends without detection.

Correlation of a pass, for snapshot sample ``n`` = 0 to 2,045 with 4-bit ``(I_n, Q_n)``:

* Carrier phase ``theta_n = (n * inc_b) mod 2^16``, index ``i = theta_n[15:13]``, table ``(C, S)`` for i = 0 to 7: (4, 0), (3, 3), (0, 4), (-3, 3), (-4, 0), (-3, -3), (0, -4), (3, -3).
* Wiped sample ``I'_n = I_n * C + Q_n * S`` and ``Q'_n = Q_n * C - I_n * S``.
* Replica ``c_p(n) = code[((n + p + r_d) mod 2046) >> 1]``, with a code bit of 1 read as -1 and 0 as +1.
* Lane sums ``CI_p = sum I'_n * c_p(n)`` and ``CQ_p = sum Q'_n * c_p(n)``, 18 bits.
* Magnitude ``M_p = (|CI_p| + |CQ_p|) >> 2``, at most 49,104.

A phase ``p`` therefore means that the row's first snapshot starts at code half-chip ``p``.

Noncoherent sums sit in four 512x16 banks, phase ``p`` in bank ``p mod 4`` at address ``p div 4``.
The first dwell of a row writes ``S_p = M_p``; each later dwell writes ``S_p = min(65535, S_p + M_p)``.
The last dwell's writes are the final results of the row.

The peak tracker is cleared when a search starts and follows every final result of every row.
A result ``(S, p, b)`` replaces the peak when the peak is empty, when ``S`` is greater, or when ``S`` is equal and ``p`` is lower.
On equal sums the lower phase, then the earlier bin, therefore wins.
With the peak the tracker keeps its row's stamp and first period phase and its bin's ``inc_b`` and ``delta_b``.

Every configured row is searched, whatever the peak of an earlier row, so the search hands over the best cell of the whole grid and never a neighbouring bin that happened to be searched first.
The peak is known in the cycle after the last final write of the last row.
If then the peak is valid and its sum exceeds ``ACQ_THRESHOLD``, the search ends with a detection, and with a handover if ``ACQ_CFG[16]`` is set; otherwise it ends without detection.

Pass timing.
At the end of a pass the lane sums move to a double-buffered dump register and the next pass starts at once.
A dwell's first pass ends 2,082 to 2,090 cycles after its last captured sample at 16 lanes, and 2,098 to 2,106 cycles at 32 lanes, since the code window fills first, over a time that grows with ``NUM_LANES``.
The drift of up to 32 cycles adds about 22 cycles to that when the dwell has one.
Each later pass takes 2,046 cycles.
The dump of a pass is read, added and written back during the next pass: six read-modify-writes per bank at 24 lanes.

Handover transfer.
The handover carries the peak phase ``p``, the stamp and first period phase of the peak's row, ``inc_b`` and ``delta_b`` of the peak's bin, and the chain.
``final_result`` pulses with the last final write of each row; the handover follows in the cycle after the peak is known at the end of the last row.

Tracking (``u_trk``)
--------------------

Each chain has a carrier NCO (phase ``theta``, 32 bits; rate ``omega``), a code NCO (phase ``phi``, Q11.31 half-chips in 42 bits; rate ``rho``), a long-code period index ``k`` (8 bits), a long-code generator and eight accumulators of 24 bits.
A chain tracks from a handover load until its enable is cleared.

For each valid sample ``(I, Q)`` of a tracking chain:

1. Carrier wipe with ``i = theta[31:28]`` and the table ``(C, S)`` = (15, 0), (14, 6), (11, 11), (6, 14), (0, 15), (-6, 14), (-11, 11), (-14, 6), (-15, 0), (-14, -6), (-11, -11), (-6, -14), (0, -15), (6, -14), (11, -11), (14, -6): ``I' = I * C + Q * S``, ``Q' = Q * C - I * S``.
2. Prompt half-chip ``h = phi[41:31]``; chips ``cP = code[h >> 1]``, ``cE = code[((h + 1) mod 2046) >> 1]``, ``cL = code[((h + 2045) mod 2046) >> 1]``.
3. Long-code chip ``lc`` = bit 0 of the generator state after ``h >> 1`` steps from the period's start state, read as +1 for 0 and -1 for 1.
4. Accumulate ``EI, EQ += I', Q' * cE``; ``PI, PQ`` with ``cP``; ``LI, LQ`` with ``cL``; ``LPI, LPQ`` with ``lc``.
5. ``theta += omega``; ``phi += rho`` with its 31 fraction bits; if ``phi`` reaches 2,046 * 2^31 it wraps and the period ends.

At a period end the accumulators move to the dump registers and clear, ``dump_valid`` pulses, and ``k`` steps by one, or by two if a slip was requested during the period.
The generator then loads state ``k`` from the long-code memory.
The generator steps as ``s = (s >> 1) ^ (s[0] ? 32'h8020_0003 : 0)`` once per chip, so state ``k + 1`` of the memory is state ``k`` stepped 1,023 times.
Long-code accumulation is zero from a load until the next period start, since the generator state is unknown there.
``rng_epoch`` pulses when ``k`` steps to 0.

A handover load sets ``phi`` to the loaded Q11.21 phase (ten zero bits appended) plus ``m * rho``, ``theta`` to ``m * omega``, the rates to the loaded ones, and clears the accumulators.
Here ``m`` is the number of valid samples of the chain from the cycle of the loop engine's count read (``ho_mark``) up to the cycle before the load takes effect, so the loaded phase is never a sample stale.
``ho_loaded`` pulses in the first cycle the chain runs at the corrected phase.
Until ``ho_load`` the chain runs on the old phase: a sample before it steps the old NCOs, the period index and ``rngC_phase``. A period end among those samples whose dump pulses in the ``ho_load`` cycle or before gives a dump that the engine ignores, and one whose dump would pulse later steps ``k`` but pulses no dump.
A wrap of ``phi`` within the load and its catch-up ends no period: ``k`` keeps its value and no dump pulses, so the first dump after the load comes at the next wrap.
The load takes two cycles when ``m`` is at most two, which covers the nominal sample rate.
At higher rates the extra rate steps are added two per cycle before the chain runs, and ``ho_loaded`` pulses once it has caught up.
``HO_STROBES`` saturates at 7.
Samples that arrive at the new phase before its code words have been fetched step the NCOs but add zero to the accumulators; they fall in the first dump after the load, which the loop engine discards.
A loop update (``nco_valid``) replaces only the two rates.
A slip request (``slip_valid``) is remembered until the next period end; one that arrives in the cycle of a period end counts at the following one.
The accumulators wrap rather than saturate, since a period uses at most 2,046 * 176, far below the 24-bit range.
``dump_valid`` pulses one cycle after ``rngC_phase`` shows the sample that ends the period (*Tucana-DESP interface*, section "Ranging", gives when ``rngC_phase`` and ``rngC_epoch`` show a sample).

Long-code epoch search.
Acquisition finds the code phase within one short-code period, but not which of the 256 periods of the long code is being received.
Each tracking chain resolves the epoch by testing one candidate, its period index ``k``, per code period, with the verdicts of its loop program:

* A verdict is the loop update of one dump. ``lp >= LCT`` accepts the period's candidate and ``lp < LCT`` requests a slip.
* A slip takes effect at the next period end, where ``k`` steps by two, so the candidate moves on by one period.
* The verdict on a period at whose end a slip took effect is stale, because its candidate has already been replaced. It is ignored: it neither slips nor changes the lock. Each candidate is therefore held for two periods and judged on its first, whose verdict arrives during the second, and all 256 are tried within 512 periods (175 ms at the nominal rate). The rule relies on a verdict arriving within one period of its dump, which the loop program's 16 cycles keep by far.
* The chain has long-code lock from a verdict that accepts until a verdict that requests a slip, a handover load or its disable. A handover load leaves ``k`` as it was and clears the lock; a slip still pending at the load takes effect at the next period end. The first dump after the load is discarded, so the first verdict after it is on a whole period.
* ``rngC_valid`` is high while the chain has lock. ``rngC_epoch`` pulses only then, and ``rngC_phase`` counts from the accepted epoch only then.

Without the stale rule a slip requested on one period would also be applied after the next, so an accepted candidate would be passed over at once and the search would never settle.

Tracking fetches 64-bit code words and long-code states ahead of use through the memory arbiter, and tolerates waits of at least 64 cycles.

Loop engine (``u_le``)
----------------------

The engine holds a 32 x 32 register file with four read ports (R0 to R3) and three write ports (W0 for the ALU, W1 for the MAC, W2 for the discriminator unit and bus writes), the ALU, the MAC, the discriminator unit and the microcode sequencer.

Operands are register-file entries or special sources: zero, 2^31, the handover registers (phase ``p * 2^21``, stamp ``>> 7``, first period phase ``* 2^21``, ``delta``, carrier rate ``inc * 2^16``), the count ``>> 7`` and period phase ``* 2^21`` latched at the count read, and the dump registers of both chains (sign extended).
The two counts are given in units of 128 samples, zero extended, so that the time since the stamp fits the MAC's 16-bit operand.

ALU, one cycle, result on W0:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Result
   * - 0
     - NOP
     - no write
   * - 1
     - ADD
     - ``a + b`` (wrapping)
   * - 2
     - ADDS
     - ``sat32(a + b)``
   * - 3
     - SUB
     - ``a - b`` (wrapping)
   * - 4
     - SUBS
     - ``sat32(a - b)``
   * - 5
     - MOV
     - ``a``
   * - 6
     - ADDP
     - ``a + b`` unsigned, minus P if at least P
   * - 7
     - ADDPS
     - ``a`` unsigned plus ``b`` signed, plus P if negative, minus P if at least P
   * - 8
     - SUBP
     - ``a - b`` unsigned, plus P if negative
   * - 9
     - SLT
     - 1 if ``a < b`` signed, else 0
   * - 10
     - SAT8
     - ``a`` clamped to [-128, 127]

Other opcodes write nothing.
``ADDP``, ``ADDPS`` and ``SUBP`` form the sum without wrapping, correct it by P at most once and write its low 32 bits, which settles operands outside [0, P) as ``LE_ISSUE`` accepts them.
MAC, three cycles, result on W1: ``MULS`` gives ``sat32(rnd(a[15:0] * b, s))`` with ``a[15:0]`` signed, ``MULU`` the same with ``a[15:0]`` unsigned; the shift ``s`` is a field of the microinstruction.
Discriminator, three cycles, result on W2: ``ABSSUM`` gives ``sat32(|a| + |b|)``, ``COSTAS`` gives ``b`` if ``a >= 0`` else ``sat32(-b)``.

Write timing.
An ALU operation reads its operands and writes its result in the same cycle, so a dependent ALU operation can issue in the next cycle.
The issue stage decodes register numbers a cycle ahead into registered one-hot read selects and write enables, so no decode sits in the loop.
From release 2.0 each select has one flip-flop, whose 32 loads the layout's buffers share (section RTL freeze).
From release 2.1 the placement repair rebuilds each select net as a buffer tree by location, with ``sg13g2_buf_2`` leaves under ``sg13g2_buf_8``, in place of the repair's own chains of up to seven buffers.
Every select then reaches its mux gates through one leaf buffer (record g22_grade_closure).
Saturation is one mux level on the write data.
Each register-file entry has its own clock gate, enabled by its write enables.

Register allocation.
Chain c owns entries ``16c`` to ``16c + 15``:

.. list-table::
   :header-rows: 1

   * - Entry
     - Name
     - Use
   * - +0
     - ``KF1``
     - carrier integral gain [15:0]
   * - +1
     - ``KF2``
     - carrier proportional gain
   * - +2
     - ``KC1``
     - code integral gain
   * - +3
     - ``KC2``
     - code proportional gain
   * - +4
     - ``KA``
     - carrier aiding gain
   * - +5
     - ``KS``
     - symbol scale
   * - +6
     - ``LCT``
     - long-code lock threshold
   * - +7
     - ``FINT``
     - carrier frequency integrator
   * - +8
     - ``CINT``
     - code-rate integrator
   * - +9
     - ``SYM``
     - symbol integrator
   * - +10
     - ``OMEGA``
     - last carrier rate
   * - +11
     - ``DELTA``
     - last code-rate offset
   * - +12 to +15
     - scratch
     - temporaries of the chain's programs

Loop program, run once for each dump of a tracking chain, with the dump values ``EI`` to ``LPQ``:

1. ``dc = COSTAS(PI, PQ)``; ``dk = sat32(ABSSUM(EI, EQ) - ABSSUM(LI, LQ))``; ``lp = ABSSUM(LPI, LPQ)``.
2. ``FINT = sat32(FINT + rnd(KF1 * dc, 8))``; ``OMEGA = sat32(FINT + rnd(KF2 * dc, 4))``, with the new ``FINT``.
3. ``CINT = sat32(CINT + rnd(KC1 * dk, 12))``; ``DELTA = sat32(sat32(CINT + rnd(KC2 * dk, 8)) + rnd(KA * FINT, 16))``, with the new values.
4. ``SYM = sat32(SYM + PI)``. At the end of a symbol (every ``SYM_CFG`` dumps of the chain): push ``sat8(rnd(KS * SYM, 16))`` into the chain's FIFO and clear ``SYM``.
5. Request a long-code slip if ``lp < LCT``; tracking applies the verdict as section "Tracking" gives under the long-code epoch search.
6. Update the NCO rates: code rate ``2^31 + DELTA``, carrier rate ``OMEGA``.
7. Log two records to the history ring: ``{dk, dc}`` then ``{OMEGA, DELTA}`` (the first named value in bits [63:32]).

Handover program for chain c, on a handover from acquisition:

1. Count read: latch ``NOW`` (sample count) and ``NOWP`` (period phase ``* 2^21``) of chain c, and signal tracking (``ho_mark``).
2. ``e = SUBP(NOWP, first phase * 2^21)``; ``t = (NOW >> 7) - (stamp >> 7)``, the samples since the stamp in units of 128.
3. ``phase = ADDP(p * 2^21, e)``; ``corr = MULU(t, delta)`` with shift 3, using ``t[15:0]``.
4. ``phase = ADDPS(phase, corr)``.
5. Set ``FINT = OMEGA = inc * 2^16``, ``CINT = DELTA = delta``, ``SYM = 0``, and load the NCOs with ``phase``, code rate ``2^31 + delta`` and carrier rate ``inc * 2^16``.

The corrected phase is the code phase at the sample whose index was latched, since one sample advances the code by ``2^31 + delta`` in Q1.31.
The coarse count changes the correction by less than 128 samples of code Doppler, under 0.004 half-chip for ``|delta|`` below 2^16 (30 ppm).
``t`` stays below 2^16 while the count read comes less than 2^23 - 128 samples after the stamp, about 1.4 s at the nominal rate.
A search of 64 rows of four dwells stays well inside that at the nominal rate of a sample every 20 cycles: a dwell waits at most 2,045 samples for its period phase, captures 2,046 and replays 128 passes of at most 2,060 cycles (13,184 samples), so 256 dwells take less than 4.5 million samples.
Because the search runs to its last row, the phase is carried from the peak's row to the count read with the bin's code Doppler ``delta_b``, and any difference between the true code Doppler and ``delta_b`` builds up over that time; it is at most half of ``ACQ_CODE_STEP`` per sample.
Over ``N`` samples from the peak's stamp to the count read, the handed-over phase is therefore off by at most ``N * ACQ_CODE_STEP / 2^32`` half-chips.
To keep that within one half-chip, a search should use ``ACQ_CODE_STEP`` of at most ``2^32 / N``: about 950 for the full 64-row, four-dwell search above (4.5 million samples), and proportionally more for shorter searches.

Sequencer.
The sequencer issues up to three operations a cycle, one to each unit, from a static microcode with no interlocks and no bypass.
It has two contexts: background (the loop programs of both chains, chain 0 first when both wait) and handover.
A handover request takes every issue slot from the next cycle and the background context stalls.
Operations already in flight finish into their own registers, and the handover program writes its chain's registers only after three cycles.
If the stalled background program belongs to the handed-over chain it is abandoned: its operations already issued finish, and none of its later words issues, so no rate update, slip, symbol or log record of that run follows the handover.
Otherwise it resumes where it stopped.
The first dump of a chain after its handover load is discarded and its loop program restarts at the next one; the chain's symbol count restarts too.
The microcode never reads a register while a write to it is pending, and an assertion in the register file checks that rule in every simulation.
Writes to one entry from two ports in one cycle keep the lower port's data and set the sticky conflict bit; the microcode never schedules one.

Microcode.
Scratch entries 12 to 15 of a chain are S0 to S3.
A MAC or discriminator result issued in cycle t is readable from cycle t + 3, and an ALU result from t + 1.
The loop program starts two cycles after ``dump_valid``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ALU (W0)
     - MAC (W1)
     - Discriminator (W2)
     - Output
   * - 0
     - SYM = ADDS(SYM, PI)
     -
     - S0 = COSTAS(PI, PQ)
     -
   * - 1
     -
     - S3 = MULS(KS, SYM, 16)
     - S1 = ABSSUM(EI, EQ)
     -
   * - 2
     - SYM = MOV 0 at a symbol end
     -
     - S2 = ABSSUM(LI, LQ)
     -
   * - 3
     -
     - DELTA = MULS(KF1, S0, 8)
     -
     -
   * - 4
     - S3 = SAT8(S3)
     - OMEGA = MULS(KF2, S0, 4)
     -
     -
   * - 5
     - S1 = SUBS(S1, S2) (dk)
     -
     - S2 = ABSSUM(LPI, LPQ) (lp)
     - symbol S3 at a symbol end
   * - 6
     - FINT = ADDS(FINT, DELTA)
     - S3 = MULS(KC1, S1, 12)
     -
     -
   * - 7
     - OMEGA = ADDS(FINT, OMEGA)
     - DELTA = MULS(KC2, S1, 8)
     -
     -
   * - 8
     - S2 = SLT(S2, LCT)
     -
     -
     - log {dk, dc}
   * - 9
     - CINT = ADDS(CINT, S3)
     - S0 = MULS(KA, FINT, 16)
     -
     -
   * - 10
     - DELTA = ADDS(CINT, DELTA)
     -
     -
     - slip if S2
   * - 12
     - DELTA = ADDS(DELTA, S0)
     -
     -
     -
   * - 13
     - S1 = ADD(DELTA, 2^31)
     -
     -
     - log {OMEGA, DELTA}
   * - 14
     -
     -
     -
     - rate update (S1, OMEGA)

The handover program, counted from ``ho_valid`` in cycle 0, writes the chain's registers through the discriminator's pass operation, so its writes obey the three-cycle rule:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ALU (W0)
     - MAC (W1)
     - Discriminator (W2)
     - Output
   * - 1
     -
     -
     - FINT = inc * 2^16
     - count read, ``ho_mark``
   * - 2
     -
     -
     - OMEGA = inc * 2^16
     -
   * - 3
     - S0 = SUB(NOW >> 7, stamp >> 7) (t)
     -
     - CINT = delta
     -
   * - 4
     - S2 = SUBP(NOWP, first phase * 2^21) (e)
     - S1 = MULU(S0, delta, 3)
     - DELTA = delta
     -
   * - 5
     - S3 = ADDP(p * 2^21, S2)
     -
     - SYM = 0
     -
   * - 6
     - S0 = ADD(2^31, delta)
     -
     -
     -
   * - 7
     - S3 = ADDPS(S3, S1)
     -
     -
     -
   * - 8
     -
     -
     -
     - NCO load (S3, S0, inc * 2^16)

``ho_load`` is high in cycle 9.
A symbol ends when ``SYM_CFG`` dumps of the chain have run their program. Dropped, ignored and discarded dumps do not count, and a handover restarts the count.
A dump of the handed-over chain from ``ho_valid`` through the ``ho_load`` cycle is ignored, and the first dump after the load is discarded.
A dump that waits, or whose program runs, holds the chain's dump registers: a period end of that chain loads them only when no such dump remains, so a dropped dump leaves the waiting dump's values as they were.
Clearing ``run`` also drops dumps whose program has not started.

Budget.
The handover takes 13 cycles at the nominal rate, and whenever at most two strobes are added at the load (``HO_STROBES`` up to 2).
With samples at least two cycles apart it takes at most 15 cycles, so the bound of 16 holds down to a sample every two cycles.
At one sample a cycle it takes 20 cycles.
The requirement's rate, two samples per chip at about 3 Mchip/s, meets the bound.

Control (``u_ctrl``)
--------------------

The control unit holds the AXI4-Lite slave in the ``axi_clk`` domain, the register bank, the cycle counter and stamps, the arbiters and wrappers of the short-code, long-code and history memories, and the symbol FIFOs.

The two clocks are one synchronous family, so signals cross between them as timed paths, without synchronisers.
The bus side toggles a flag on every ``axi_clk`` edge, and the core side compares two registered copies of it to know which core edge is also a bus edge.
A request from the bus side is held until the core acknowledges it, and a result for the bus side is held for a whole bus cycle.

SRAM access
-----------

Every memory is single ported.
Each read returns its data from a register at the macro's output pins, two cycles after the request.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Users in priority order
   * - 512x32 snapshot
     - ``u_acq.u_snapshot``
     - capture writes, replay reads, bus reads while idle
   * - 4 x 512x16 sums
     - ``u_acq.u_sums_0`` to ``_3``
     - dump read-modify-writes, bus reads while idle
   * - 64x64 short codes
     - ``u_ctrl.u_code``
     - acquisition code window, tracking chain 0, chain 1, bus
   * - 256x32 long-code states
     - ``u_ctrl.u_long_code``
     - tracking chain 0, chain 1, bus
   * - 512x64 history
     - ``u_ctrl.u_history``
     - loop-engine log writes, bus reads

Clocks, resets and modes
------------------------

``core_clk`` (port ``clk``) is 8.333 ns.
``axi_clk`` (port ``axi_clk``) is 16.667 ns; its rising edges coincide with every other rising edge of ``clk``.
Release 2.1 also runs both clocks faster, at the 135 MHz grade below.
The chip may deliver the two pins up to 300 ps apart, either way (see *Integration notes*, section "Clocks").
Paths between the two clocks therefore carry 300 ps more setup and hold uncertainty than paths within a clock, so a crossing that closes here also closes with that skew on the chip.
Each raw reset reaches only its own two-stage synchroniser (``u_rst_core``, ``u_rst_axi``), which asserts and releases the domain's reset on a clock edge.
The domain's registers take that reset on their asynchronous reset pins, where it is timed as recovery and removal.
A raw reset that the first stage takes low at one rising edge resets its domain for one cycle, and the block handles such a short reset like a long one (*Tucana-DESP interface*, section "Resets", gives the width that a source must hold):

* The core side of the bus crossing restarts its handshake only at a bus edge found after the reset, at least two core cycles after the core reset ends, so the bus side always sees the core in reset at one of its edges and answers an accepted access with SLVERR.
* After a bus reset the core finishes any access it had already taken and holds its result for one bus cycle, and the bus side raises no ready signal while the core is busy with it, so a new access never receives the result of an older one.

Modes are ``func`` and ``shift``.
In ``shift`` both clock pins run at 25 MHz, ``test_mode`` is high and ``scan_en`` is high.
``test_mode`` routes the raw resets around the synchronisers and enables every clock gate through its test input.
Eight scan chains are stitched by location after the first global placement; chain 7 holds the ``axi_clk`` domain, chains 0 to 6 share the core registers, and no chain ends on a synchroniser's first stage.
In release 2.0 chains 0 to 6 hold 1,038 flip-flops each and chain 7 holds 105, 7,371 in all (layout n2).
Releases 1.0 to 1.3 had 1,134 in each core chain, since the register file kept four copies of its selects, and release 1.3's four flip-flops of its change (the two dump-drop registers and ``ERRORS[5]`` and ``ERRORS[6]``), wired into spare cells, stayed out of every chain.
In release 2.0 those registers come from the RTL and sit in the chains like every other, so the chip's scan patterns must be made again for 2.0.

Speed grades
~~~~~~~~~~~~

The specified core clock is 120 MHz.
Release 2.1 adds a grade of 135 MHz, with ``core_clk`` at 7.407 ns and ``axi_clk`` at exactly twice that, 14.814 ns (67.5 MHz).
It has release 2.0's RTL, function, register map, outline and pin positions.
Its one layout is made at 135 MHz and goes through the whole sign-off at 135 MHz and at 120 MHz.
A chip can therefore run it at either frequency.
Scan shift stays at 25 MHz.

The core period is a setting of the functional constraints.
``CORE_PERIOD`` sets ``core_clk`` (8.333 ns when it is not set), and ``axi_clk`` follows at twice it.
The flow sets 7.407 ns, so that synthesis, the layout and the hand-off views are made at the grade.
Sign-off times 120 MHz by default and the grade with ``-D grade=135``, which also runs the power workload at 7.407 ns and adds a goal of at most 7.407 ns on the core period.
``-D grade=130`` is a trial point for timing only.

Everything else in the constraints is given in ns and does not scale with the period:

* the setup uncertainty of 0.25 ns on ``core_clk`` and 0.5 ns on ``axi_clk``, the hold uncertainty of 0.05 ns and the 300 ps more between the clocks;
* the 5% derate;
* the port budgets of 3.3, 4.2 and 7.5 ns, and the raw resets' 2 ns bound.

A path from or to a port therefore loses the whole change of period, 0.926 ns on the core clock and 1.852 ns on the bus clock, and the chip keeps the same time outside the macro at either grade.
At 135 MHz a dwell of 128 passes of at most 2,060 cycles takes 1.95 ms, against 2.20 ms at 120 MHz.

The grade is set by the SRAM reads (section Margins).
At 140 MHz (7.143 ns) the 512-word reads would need about 0.35 ns more advance than release 2.0's 0.4 ns, and that advance comes off the write side and the address paths, which lose 1.19 ns of period themselves.
135 MHz is the grade that the SRAMs allow with a small change of advance and without a two-cycle read.
No run record times a layout at 140 MHz, so this is an estimate.

Unit interfaces
---------------

The top level, ``rtl/tucana_desp.sv``, names every signal between the units.
All are in the ``core_clk`` domain unless noted, and a pulse is high for one cycle.

Memory requests (short code, long code).
A requester holds ``req`` and its address until ``grant``, which the arbiter raises in the cycle it drives the memory.
The grant is registered, so it comes one cycle after the request at the earliest, and a requester that asks again at once is granted at most every other cycle.
The data follow two cycles later, in the cycle of ``rvalid``, on the shared read-data bus.
Acquisition, the first in priority, must be granted within 90 cycles of its request; tracking tolerates waits of 64 cycles.

Bus access to the acquisition memories.
``u_ctrl`` holds ``acq_mem_req`` with ``acq_mem_sums`` and the address (snapshot word, or phase for the sums) until ``acq_mem_ack`` or ``acq_mem_error`` pulses.
Acquisition answers with the error at once while it is busy, and otherwise reads the memory and answers with the data.
The request falls in the cycle after the answer.

Register-file access from the bus.
``u_ctrl`` holds ``le_rf_req`` with the write flag, address and data until ``le_rf_ack``, which carries the read data; it asks only while the engine is inactive.

Issue.
``le_issue_valid`` pulses with the ``LE_ISSUE`` word, only while the engine is inactive and no issue is in progress.
``issue_busy`` is high until the last repeat has written back; ``issue_first`` and ``issue_last`` pulse in the cycles of the first and last repeat.

Handover.
``ho_valid`` pulses with the handover fields.
The engine pulses ``ho_mark`` at the count read, with ``ho_load_chain`` already showing the chain, and ``ho_load`` with the chain, phase and rates at the NCO load.
``ho_dropped`` pulses when a handover arrives while the engine is not running.

Dumps and loop outputs.
``dump_valid[c]`` pulses at a period end of chain c, and ``dump_data[c]`` holds EI, EQ, PI, PQ, LI, LQ, LPI and LPQ (index 0 to 7) until the next one.
``nco_valid``, ``slip_valid``, ``sym_valid`` and ``log_valid`` pulse with their chain and data.
The engine requests a slip before the rate update of the same program, and tracking holds long-code lock from an update that had no slip request before it.

Status pulses to the stamps.
``pass_end`` and ``final_result`` from acquisition, ``ho_loaded`` from tracking and ``issue_first`` and ``issue_last`` from the engine are stamped with the cycle counter in ``u_ctrl``.

Power
-----

The macro must take at most 20.0 mW at the typical corner (1.20 V, 25 C) and 120 MHz on the bench's workload run, as the sign-off measures it on the routed layout with extracted parasitics.
The 135 MHz grade is held to the same 20.0 mW on the workload run at its own period, with the bus clock at twice it.
The workload searches and hands over each chain, then tracks both at a sample every 16 cycles while a full-row search runs on the bus's command, 395,000 cycles in all.

Almost all of the power is in the clock, so every register that can hold its value for more than a cycle is loaded through a clock gate (``tucana_clock_gate``, a latch-based gate with a test input), and its gate opens only in cycles in which the register may take a new value:

* each unit's idle gate (acquisition bank and lanes, tracking chains, snapshot writer), and each register-file entry on its write;
* the register file's read and write selects, which open while any port is enabled and in the cycle after, so that they clear;
* every SRAM wrapper's read data register, on the registered read strobe;
* registers whose RTL loads on a condition: NCO rates and phases, correlator dumps, code fetch, the peak tracker, the sample and period counters of each chain, the handover and count registers of the loop engine, the bus registers and the register bank's fields.

Every gate's test input is ``test_mode``, so that scan shift and capture clock every flip-flop.
About 600 registers stay on the free clock: the sequencer's execute stage, the state machines, handshakes and timers of the control unit and of acquisition, and the synchronisers.

Size
----

``NUM_LANES`` sets the size of the acquisition bank.
The first synthesis, at 24 lanes, gave 40,688 cells against the planned 32,000, so the bank was set to 16 lanes, the smallest accepted count and the nearest to the plan.
At 16 lanes a row has 128 passes, the last with 14 live lanes, and a row takes about 264,000 cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized, 24 lanes (s1)
     - Synthesized, 16 lanes, frozen RTL
     - Placed (f3)
     - Routed (f3)
     - Synthesized, release 2.0
     - Routed, release 2.0 (n2)
   * - Sample path (``u_sample``)
     - 3,000
     - 957
     - 959
     - 916
     - 913
     - 964
     - 938
   * - Acquisition (``u_acq``)
     - 7,500
     - 11,215
     - 9,626
     - 9,109
     - 9,393
     - 9,390
     - 8,841
   * - Tracking (``u_trk``)
     - 4,000
     - 7,802
     - 7,798
     - 7,505
     - 7,406
     - 7,792
     - 7,459
   * - Register file (``u_le.u_rf``)
     - 11,000
     - 8,614
     - 8,773
     - 8,358
     - 8,033
     - 8,696
     - 7,362
   * - Execution units and sequencer (rest of ``u_le``)
     - 3,000
     - 8,107
     - 7,984
     - 7,518
     - 7,447
     - 8,012
     - 7,280
   * - Control (``u_ctrl``)
     - 3,500
     - 3,808
     - 3,838
     - 3,458
     - 3,864
     - 3,460
     - 3,111
   * - Top level, and cells that the layout adds
     - -
     - 185
     - 162
     - 7,455
     - 10,977
     - 130
     - 12,071
   * - Total
     - 32,000
     - 40,688
     - 39,140
     - 44,319
     - 48,033
     - 38,444
     - 47,062

The planned size is corrected to the frozen RTL at 16 lanes: 39,140 cells after synthesis, 44,300 placed and 48,000 routed, against the customer's estimate of 32,000.
The units' own counts fall a little from synthesis to routing, because the layout takes out synthesis buffers and adds its own, which carry no unit's name.
The overrun has two causes:

* registers: 8,038 flip-flops after synthesis against the 5,800 that the estimate assumed. Tracking keeps eight accumulators and eight dump registers of 24 bits per chain, and the loop engine's sequencer, MAC and one-hot select copies add about 5,000 cells over the estimate of the execution units;
* the layout: clock trees (1,417 cells in f3), hold and repair buffers, port and SRAM read buffers, ties and antenna diodes add about 11,000 cells to routing.

Release 1.1 put 664 registers that had an enable mux behind clock gates, which drops the muxes: it synthesizes to 38,243 cells and routes to 47,791 (layout d10, the layout of release 1.1, whose clock tree has 1,840 cells).
Release 1.2 adds 912 spare cells in the layout (section Floorplan, Spare cells) to the same netlist and routes to 48,295 (layout sp1, whose clock tree has 1,915 cells).
Release 1.3's RTL synthesizes to 38,170 cells, but its layout is sp1 with 20 of the spare cells put to use in the metal layers, so it still routes to 48,295 cells.
Release 2.0 is laid out from scratch with 6% less standard-cell area of function as its target: one copy of the register file's selects instead of four, smaller leaves on the reset and scan-enable trees and shared SRAM tie cells (record a1_function_area).
Its RTL synthesizes to 38,444 cells, more than release 1.3's because synthesis buffers the selects' wider fan-out, and routes to 47,062 (layout n2), 1,474 of them spare cells in 134 groups.
Its function area, all standard cells less the spares, is 839,753 um², 7.8% below sp1's 910,772 um² (record n20_closure); the area by cause of release 1.3's RTL and of release 2.0 is in records b0_area_baseline and a1_function_area, and ``make area-report`` gives it for any layout.

Nothing was padded to reach a size, and no function was cut to meet one.
The synthesized counts of the frozen RTL come from ``build/synth/units.rpt``, the placed and routed ones from ``make layout-figures`` on run f3's placed and routed DEF.
Run records in ``runs/`` give the figures and the runs behind them.

Floorplan
---------

The macro is a rectangle 1.3 times as wide as it is high.
Until RTL freeze its core was sized from the synthesized netlist at 52% utilisation of the core less the keep-out and its halo:

* standard-cell area after synthesis, plus the exact growth of the scan swap (the area of each flip-flop's scan twin);
* times 1.18 for the clock trees, hold buffers and repair;
* plus the eight macros, 511,037 um²;
* divided by 0.52, plus the keep-out and halo.

Since the freeze the outline is derived from the routed area in section RTL freeze: in release 2.0 a die of 1,954.56 x 1,500.66 um and a core of 1,934.40 x 1,477.98 um, in releases 1.0 to 1.3 a die of 1,988.16 x 1,527.12 um and a core of 1,968.00 x 1,504.44 um.
The northeast corner, 25% of the core width by 30% of its height (483.6 x 443.4 um in release 2.0), is kept out for the chip's frequency synthesizer, with a 10 um halo.
It holds a placement blockage and a routing obstruction on every layer, and no grid.

Macro placement follows the data flow:

* South edge, pins facing north: the four sum banks from the southwest corner, a 150 um gap for the sample pins, ``clk``, ``rst_n`` and the sample path, then the snapshot memory in the southeast corner.
* North edge, pins facing south: the history memory in the northwest corner, then the long-code memory, ending short of the keep-out halo. The loop-engine cluster sits under the history memory.
* East side: the code memory flush with the east edge, its pinless top edge just under the halo and its pins facing south.
* Channels of at least 40 um between macros; every macro is flush with the core edge.
* A channel narrower than 100 um between macros side by side, such as the 40 um between the history and long-code memories, takes no cells where the macros face each other: a register there would lie beyond reach of every spare group (release 2.0, record n20_closure).

The standard cells are placed by the data flow as well, with no region but the loop engine's:

* Tracking sits against the east edge of the loop-engine cluster, under the long-code memory and west of the code memory. Its two correlators lie nearest the cluster, since each drives its eight 24-bit dump values into the engine's operand select and the 384 dump wires of the two chains pull them there. The NCOs, code fetch and long-code generators lie between them and the code memory, whose read data they take, and the ranging outputs run from there to the east edge.
* The acquisition lanes fill the band above the sum banks and the snapshot memory, and reach up to the code memory.
* The register bank and the bus bridge sit in the centre, between tracking and the lanes, and the command symbol FIFOs below the code memory beside the command pins.

In release 1.0 (run f3), whose cluster was smaller, the correlators sat against its south edge instead, above the western sum banks.
Tracking was first planned below the code memory.
A region holding it there lengthened the global-route wiring by 13% and tracking's own by 57%, and left global routing over capacity (record p2_tracking_placement), so the plan follows the placement.

The whole loop engine is placed in a region of its own under the history memory, sized at 40% density from its synthesized area after the scan swap: 16,479 cells and 308,651 um² give a region of 879 x 881 um (release 1.1).
The region is dissolved after placement, so that buffers added later may sit in it.
During global placement each register-file cell keeps two free sites on either side, and a partial blockage at 30% density covers 120 um around the code memory's southwest corner, where the wires from its south-facing pins turn west.
Both were added at the frozen outline, where global routing first ran over at those two places (record f_closure), with one site and a region at 42% until the clock-gated register file of release 1.1 needed more room (record w1_clock_gates).
The blockage was 80 um at 40% until release 2.0, whose smaller outline also needs a placement density of 0.55 instead of 0.60 to route that corner (record n20_closure).
Until run r2 the region held only the register file and ALU at 65%, and global routing overflowed around it; the runs that led to the present region are recorded with run r3.

Pins: samples, ``clk`` and ``rst_n`` on the south edge in the sample gap; command and ranging on the east edge below the keep-out; the bus, its clock and reset, and the test ports on the west edge.
Release 2.0 kept release 1.3's order and spacing of the pins on every edge (``flow/pin_order.txt``, written by ``scripts/pin_order.py`` from release 1.3's routed DEF), as one block centred where the pin placer put that edge's pins.
From release 2.1 every signal pin stays exactly where release 2.0's layout n2 has it, on the same edge and layer and with the same shape, so that a chip floorplanned for release 2.0 takes release 2.1 without a change.
The pins stage places each pin from ``flow/pin_positions.txt``, written by ``scripts/pin_positions.py`` from n2's routed DEF, and the floorplan check holds every layout to that list and to release 1.3's order.
Signals use Metal1 to Metal5.

Power grid: Metal1 rails, Metal5 horizontal straps every 45.36 um and TopMetal1 vertical straps every 50.4 um, which are the macro's supply pins.
Metal5 straps every 15.12 um over each SRAM cross its Metal4 supply pins.

Portrait derivative
~~~~~~~~~~~~~~~~~~~

The derivative ``tucana_desp_v`` is the same module and netlist in a portrait outline, 1.3 times as high as it is wide, for a chip whose frequency synthesizer lies to the northwest of the block's slot and whose ranging modulator lies to its west.
Its settings stand in ``flow/settings_v.mk`` over the standard macro's, and ``make VARIANT=v`` builds it into folders of its own.
Its outline is derived by the rule of section RTL freeze from the routed area of trial vt26 at a first outline of 1,500.96 x 1,950.48 um: 867,318 um² of standard cells, spares included, and the eight macros at 52% of the core less the keep-out and its halo give 3,094 sites by 511 rows, a core of 1,485.12 x 1,931.58 um and a die of 1,505.28 x 1,954.26 um (2,941,708 um², 1.298:1), at 52.11%.

* Keep-out: the northwest corner, 493.44 x 453.60 um from the die's corner (483.36 x 442.26 um from the core's). This is release 2.1's keep-out in microns, since the synthesizer is the same. The halo is 22 sites (10.56 um) wide and three rows high. With 21 sites its east edge fell 0.48 um short of a 7.2 um gcell boundary, and the gcell column that it nearly filled kept no horizontal track for tracking's wires (trial vt6).
* Pins: samples, ``clk`` and ``rst_n`` on the south edge east of the sum banks, where the sample path lies. Command and ranging on the west edge below the keep-out, by tracking and the command FIFOs. The bus, ``axi_clk`` and ``axi_rst_n`` on the east edge, by the bus bridge. ``test_mode`` and the scan ports go with the bus on the east edge, as on the standard macro, since the tester drives them in the bus clock's domain and the chains are stitched by location wherever their ends fall. No pin stands where an SRAM is flush with the edge. The pin placer chose the positions in layout vd1 at the derived outline, within the stretches that ``PIN_EDGES`` gives, and the derivative keeps them (``flow/pin_positions_v.txt``, written by ``scripts/pin_positions.py``).
* Layers and grid as on the standard macro: signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, TopMetal2 free. Neither rows nor grid enter the keep-out and its halo.

The south edge cannot hold the four sum banks, the snapshot memory, their channels and the sample gap (about 1,674 um), and east of the keep-out the north edge has about 990 um, room for one of the 784.48 um memories.
The macros follow the data flow from the samples in the south to the loop engine in the northeast:

* South edge, pins facing north: the four sum banks from the southwest corner at 40 um channels, which take no cells. The 400 um east of them is the sample gap.
* Over the sample gap: the snapshot memory flush with the east edge and 280 um above the core's bottom edge, its pins facing south to the sample path beneath it. Its southwest corner meets the northeast corner of the last sum bank, whose pins face north, and at 240 um that corner kept 7 to 10 tracks over in global routing with release 2.3's netlist (trial rx3).
* Across the west half: the code memory 76.64 um from the west edge and 560 um above the bottom edge, between the lanes' band below and tracking above, its pins facing south to the lanes. A partial blockage at 30% covers 160 um around its southeast corner.
* North edge: the history memory in the northeast corner, pins facing south. The loop-engine region lies under it against the east edge.
* West edge under the keep-out: the long-code memory, its pinless top edge under the halo and its pins facing south to tracking.

No macro is rotated.
Every SRAM pin is a Metal2 shape on one long edge, and Metal2 runs vertically, so a memory turned by 90 degrees would be reached along its pin edge against the preferred direction.
The memories are only mirrored about the horizontal axis (MX), to face their pins north.

The code memory is a wall 784 um long across a core 1,485 um wide, and every wire between the lanes and tracking passes round its ends.
Flush with the west edge at 700 um (trial vt1) it sent wires through the 10 um margin beside it, and facing north (vt2) the lanes' wires turned round it and global routing stayed 396 tracks over.
At 560 um and clear of the west edge the wires pass on both sides, and its east edge stands 4.3 um east of a TopMetal1 strap, whose via stacks to the rails took a third of the vertical tracks beside its northeast corner while they stood just outside it (vt16).
The wires that still pass its east end need Metal2 at half its tracks in global routing, where the standard macro keeps 40%, and a placement density of 0.52 in place of 0.55.

The derivative's flow times the cells with sign-off's Liberty (the platform's copy), where the standard macro's flow keeps the kit's (section Margins).
On one floorplan the kit's Liberty took 10,150 um² more function area to global route (trials vt20 and vt21), and the derivative has about 1% of area and power to spare.

Each arrangement was judged at global route at 135 MHz against these margins before any detailed routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Go
     - Release 2.1 (layout g7)
   * - Function area after placement repair, spares excluded
     - at most 810,000 um²
     - 807,553 um²
   * - Function area at global route
     - at most 850,000 um² (856,000 less what routing and the ECO may add)
     - 847,824 um²
   * - Leaf buffers of the core clock's tree
     - at most 1,300
     - 1,371
   * - Setup at the slow corner, 7.407 ns
     - at least +0.1 ns, port paths included
     - +0.416 ns
   * - Global-route overflow after the further rounds
     - none
     - none

The trials and their figures are in record vf1_derivative_floorplan.

Spare cells
~~~~~~~~~~~

The base layers carry groups of spare cells, so that a logic fix found after the base masks are made can be wired in the metal layers alone.
From release 2.0 a group holds one cell of each kind that the fixes of this design have needed, and the three tie cells that hold its inputs:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Use in a fix
   * - Inverter
     - ``sg13g2_inv_1``
     - 1
     - a polarity, the flip-flop's complement, or an inverter pair for delay
   * - NAND2
     - ``sg13g2_nand2_1``
     - 1
     - an AND of two conditions, a clear term
   * - NOR2
     - ``sg13g2_nor2_1``
     - 1
     - an OR of conditions
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - a controlled polarity, a compare bit
   * - Mux
     - ``sg13g2_mux2_1``
     - 1
     - a hold or bypass of a value, the enable of a new register
   * - AND-OR
     - ``sg13g2_a21o_1``
     - 1
     - a set or enable term (A1 and A2, or B1)
   * - Buffer
     - ``sg13g2_buf_4``
     - 1
     - a long or heavily loaded net, the reset of a new register
   * - Flip-flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - a delayed flag or a pipeline stage
   * - Tie-low, tie-high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - the group's own inputs, and constants for a fix

A group is 165.1 um² in a block of two rows, 46 sites wide (22.08 x 7.56 um).
Release 1.2's group was 214.1 um². We changed it where a cell had no use in a fix of this design:

* The flip-flop is ``sg13g2_sdfrbpq_1``, the cell of every functional flip-flop, without the inverted output of ``sg13g2_sdfrbp_1``. A fix that needs the complement takes the group's inverter. This saves 5.4 um².
* The clock gate (``sg13g2_slgcp_1``, 30.8 um²) is gone. A new register with an enable is the group's flip-flop with its mux as the hold, which needs no clock wiring, whereas a spare gate's clock pin would first have to reach a leaf of the tree in metal. One gated flip-flop saves too little power to pay for the cell, and release 1.3 did not use it.
* The gates are of size 1, as 95% of the functional cells of these kinds are in the routed netlist. A fix drives a few pins in or near its group. The buffer stays at size 4, for a net that a fix lengthens or loads further, such as a reset leaf that already drives its eight pins.
* The third tie stays. A group has 18 inputs (four of the flip-flop, three each of the mux and AND-OR, two each of NAND2, NOR2 and XOR2, one each of the inverter and buffer), and a tie cell drives at most eight.

Three rules hold every layout, and the spare-cell check (``make spare-check``) measures each of them on the placed or routed DEF:

* Reach: every register of the design has a whole group within 150 um, centre to centre, where the distance to a group is that to its farthest kind.
* Use alone: at least 75% of the groups can each be used alone, so that with the group in use every register still has another whole group within 150 um.
* Budget: the spare cells take at most 3.0% of the standard-cell area, their own included. At release 2.0's 840,000 um² of function cells that is about 26,000 um².

The reach rule also holds after every metal-only ECO, where a group with any cell in use no longer counts as whole.
The check reports the groups usable alone by name, so that an ECO can take its cells from them.

Placement
^^^^^^^^^

The groups are placed by the layout stage ``10_1_spares``, after the placement repair and before the clock tree:

* The stage finds each register's place by query, and gives registers of the control unit, the loop engine and tracking a reach of 120 um and the others 135 um, so that groups stand denser where most later fixes are expected. The 15 um left to 150 um is the group's own extent, half its width and the search below.
* A greedy cover on a 20 um grid of candidate centres then takes, group by group, the centre that reaches the most registers that still have fewer than two groups in reach. It stops when no candidate reaches such a register. Each register then has a second group in reach, so every group can be used alone where the cover is complete. The groups that no register needs are dropped afterwards, the latest first.
* A chosen centre bars the candidates within its block's width and the search, so that no two blocks compete for the same sites.
* No centre lies within 15 um of the keep-out and its halo, or of the band of 40 um (the macro halo and a 30 um channel) around each SRAM, where the pins' wires and read registers are. So no spare lies there either. The band was 50 um until release 2.0, whose narrower side channels between the sum banks it left without a centre (record n20_closure).
* The stage stops if the groups would take more than the budget of the placed cells. The cells that the clock tree and the repairs add later only lower the share.
* The stage queries the free and taken sites around each centre and puts the block where it covers the fewest placed cells within 5 um of the centre. Its cells get a fixed placement status, and legalisation moves the cells that the block covers.

Inputs are tied within the group, at most eight pins a tie cell (the Liberty fanout limit).
The flip-flop's scan enable and most data pins go to the two tie-low cells, and the flip-flop's reset and the remaining data pin to the tie-high cell.
Outputs are left open.
A fix takes a spare's pins off the tie nets and wires them to its own nets.

In layout spc2 the cover took 133 groups of 1,463 cells, 21,960 um² and 2.55% of the routed standard-cell area, and all 133 can be used alone (record spc2_spare_plan).
The worst register is 141.7 um from its nearest whole group.
With release 1.2's plan the same netlist took 72 groups (1.80%), of which 26 could be used alone.
Release 2.1's layout takes 138 groups, 2.62% of the standard-cell area (run w120_g8).

Clock of the spare flip-flops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The spare flip-flops' clock pins are on the core clock's tree, not tied off.
A register with a tied clock is an unclocked register for the timing checks, which then fail, and a fix that uses the flip-flop needs no new clock wiring.
Each flip-flop costs its clock pin's power, about 5 uW on the workload, so the 133 of layout spc2 draw 0.68 mW.

The tree builder does not see them.
The clock-tree stage takes their clock pins off ``clk`` before it builds the tree, as it does the SRAM clock pins, so that it builds no leaf for spares alone.
After the tree is built and the SRAM clocks are hung on it, the pairs of a spare clock pin and a leaf that clocks registers of ``clk`` are taken nearest first (Manhattan distance to the leaf's nearest pin), while the leaf has room under the fanout limit of eight and lies within 150 um.
The spares left over share leaves of their own, up to eight each.
The spare with the most others within 150 um starts the next leaf and takes the nearest of them, so that a leaf spans at most 300 um and its clock slew stays well under the limit.
The leaf's ``sg13g2_buf_4`` stands at the middle of its spares and is fed from the nearest net one level above the register leaves.
A spare thus has the latency of the register leaves, and a fix that uses it sees the skew of the tree.
Where every net of that level is full, the leaf hangs on the nearest register leaf with room instead, one buffer deeper, and its spares are clocked that buffer's delay later than the registers.

In layout spc2, 89 of the 133 spare flip-flops share register leaves, at most 144 um from them, and 44 share 19 leaves of their own.
These 19 leaf buffers are the only cells of the tree that serve spares alone.
The layout's worst clock slew, 99.8 ps at the typical corner, is at a spare on a register leaf.
When the tree builder clustered the same spares with the registers (run spc2_tree), 37 cells served spares alone, 33 of them leaves, and the tree's buffers took 0.13 mW more on the workload.

A spare may only join a leaf that comes from ``clk`` through buffers alone, since behind a clock gate it would be clocked only while the gate is open.
Few register leaves qualify, because most registers are gated.
In layout spk0 at 135 MHz only 93 of 1,205 register leaves were free-running (record spk1_spare_leaves).
From release 2.1 the stage therefore also frees places on full leaves.
A spare left over that has register leaves within 150 um may take a place freed by a chain of moves, each of a spare to another leaf within its own reach, or of a register to a leaf within 150 um whose registers are clocked within ``SPARE_MOVE_LATENCY`` (0.03 ns) of it.
After a chain that moves registers the stage estimates the clock again, and undoes the chain if any register on its leaves moved by more than 0.03 ns.
Every leaf of spares alone is listed, with each spare's reason, in the stage's log and in ``reports/spare_leaves.rpt``.

In release 2.1's layout 94 of the 138 spare flip-flops share register leaves, and 21 leaves drive spares alone.
Each spare on those 21 leaves has no free-running register leaf within 150 um, so only a change to the spare plan or to the reach rule can put it on a register leaf.
No register move met the latency bound there, and the layout came out the same with and without the moves (layouts g7 and g8, record g22_grade_closure).

Scan
^^^^

The spare flip-flops are scan flip-flops like every register of the design, with scan enable and scan data tied low, and they are in no chain.
A fix that uses one can stitch it into its nearest chain in metal (scan data from the chain's previous flip-flop, its output to the next one's scan data), so the fix keeps full scan.
This costs 14.5 um² a group against the plain flip-flop.

Release 1.3
^^^^^^^^^^^

Release 1.3 was the first change made with spares, in release 1.2's layout and its 76 groups of the earlier make-up: the error flags ``ERRORS[5]`` and ``ERRORS[6]`` and interface version 2 (*Tucana-DESP interface*, section Error flags), wired by the edit list ``eco/release_1_3.txt``.
It used 20 cells of groups 24, 32, 48 and 49 (flip-flop, buffer, inverter, NAND2, NOR2, mux, AND-OR and XOR2), each flip-flop with its group's buffer as its reset driver in place of one register on a full leaf of the reset tree (record e2_release_1_3).
Only 27 of release 1.2's 76 groups could be used alone, since its cover gave each register one group.
The four flip-flops stay out of the scan chains, so that the chip's scan patterns of release 1.2 still hold, and their faults and those of the 16 gates around them are left to functional test.

Margins
-------

* Integrator loop: clock-to-output 0.5 ns, read mux on registered one-hot selects 1.4 ns, 32-bit parallel-prefix add 2.0 ns, saturation 0.4 ns, write-data select 0.8 ns and scan-flop setup 0.3 ns make 5.4 ns, or 5.9 ns with the 5% derate and 0.25 ns of uncertainty, leaving 2.4 ns of the 8.333 ns period for wires across the cluster. At 7.407 ns 1.5 ns is left for wires, and the select trees of release 2.1 bring each select to its mux gates through one buffer. The loop has +0.572 ns at 135 MHz in release 2.1's layout g7 (record g22_grade_closure).
* SRAM reads: 6.5 ns clock-to-output for the 512-word memories (5.2 ns for 64 and 256 words) plus derate, uncertainty and setup leave about 1 ns for the wire into the output register at the macro pins.
* SRAM reads at 135 MHz: the same sum leaves about 0.1 ns, and at the slow corner the 512-word memories take 6.6 to 6.8 ns from clock to output (record g21_grade_baseline). The clock tree stage therefore brings each SRAM's clock ``SRAM_CLOCK_ADVANCE`` (0.55 ns, 0.4 ns up to release 2.0) ahead of the mean clock of the registers, which gives the read about 0.6 ns for its wire and takes as much from the setup of the paths into the memory's address, enable and data pins. Where no tree net brings a clock within ``SRAM_CLOCK_TOLERANCE`` (0.05 ns) of the aim, the stage tries farther nets, 24 at a time. In layout g7 every SRAM clock came within 0.035 ns of the aim, the reads have +0.44 to +1.93 ns and every write side at least +1.99 ns of setup at 135 MHz (record g22_grade_closure).
* Ports: sample inputs have 8.333 - 3.3 - 0.25 = 4.8 ns to their first register, command and ranging outputs 3.9 ns from theirs, and the bus 16.666 - 7.5 - 0.5 = 8.7 ns.
* Ports at 135 MHz, with the same budgets: samples have 7.407 - 3.3 - 0.25 = 3.9 ns, command and ranging 3.0 ns each way and the bus 14.814 - 7.5 - 0.5 = 6.8 ns. In release 2.1's layout the worst input is ``cmd0_ready`` at +0.666 ns and the worst output has +0.984 ns (run w135_g8).
* Bus clock: ``axi_clk`` is constrained at 16.666 ns, exactly twice the core period, so that the timer pairs each bus edge with the core edge it coincides with; at 16.667 ns it pairs a core edge with a bus edge 1 ps later. At 135 MHz it is 14.814 ns, twice 7.407 ns.

RTL freeze
----------

The RTL is frozen at commit ``b14f887`` for release 1.0, at ``9fc4844`` for releases 1.1 and 1.2, at ``f349797`` for release 1.3 and at ``f9fe613`` for release 2.0.
Later RTL changes need a reason from a report, a review or a failing test.

Release 1.1 changed only the clocking of registers, for power, each change with its reason from the power report of release 1.0 (record w0_power_baseline): the register file's selects behind one gate (``ccafef8``), the SRAM wrappers' read registers behind gates (``43750d7``), and gates on the enables of the peak tracker, the acquisition bus read data, the sample counters and the loop engine's handover and count registers (``9fc4844``).
Function, ports and registers are unchanged, and the bench, which is locked at release 1.0, passes on the new RTL unchanged.

Release 1.3 (RTL ``f349797``) changes the function for the first time since release 1.0, so that firmware learns which chain dropped a dump: ``ERRORS[5]`` and ``ERRORS[6]`` and interface version 2 (*Tucana-DESP interface*, section Error flags).
Its layout keeps release 1.2's base layers, and the change is wired in the metal layers with spare cells (section Floorplan, Spare cells).
The bench was changed with it, keeping every earlier check.

Release 2.0 (RTL ``f9fe613``) is a new base with release 1.3's function and 6% less standard-cell area, and changes the RTL for area alone.
Its area baseline, release 1.3's RTL laid out from scratch (record b0_area_baseline), showed the register file's four per-slice copies of its registered selects to be 672 flip-flops more than one copy, 5% of the standard-cell area, while the layout still put a buffer behind almost every copy and the register file's loop was not among the worst paths.
The register file now keeps one copy (record a1_function_area).
Function, ports and registers seen at the ports are unchanged, and the bench, locked at release 1.3, passes on the new RTL unchanged (run f20).

It was first frozen at commit ``5679824``, which the first complete pass (run r1) took from synthesis to a routed GDS and a whole sign-off run in both modes and at the slow, typical and fast corners.
The cases of the second review (Design review, section Second review) then changed four units, each with a bench run that failed before the change:

* acquisition searches every row and hands over the best cell of the grid (case 11), and replays later dwells against the drifted code (case 13);
* the loop engine counts the handover time in units of 128 samples, so that the time from an early row's stamp stays within the multiplier's operand;
* tracking runs the long-code epoch search to a settled verdict and drives the ranging valid outputs (case 14).

Runs r2 and r3 took the RTL of ``b14f887`` through the same flow and whole sign-off runs (so3 to so5).

The final outline is derived from the routed cell area of the frozen RTL in run r3:

* routed standard cells 910,744 um² and macros 511,037 um², 1,421,781 um² in all;
* at 52% utilisation the core less the keep-out and halo must be 2,734,194 um²;
* with the keep-out at 25% by 30% of the core plus its 10 um halo, the die 1.3 times as wide as it is high and core margins of 10.08 um at the sides and 11.34 um at top and bottom, that gives a die of about 1,988.5 x 1,529.6 um;
* rounded down to whole sites (0.48 um) and rows (3.78 um), the core is 4,100 sites by 398 rows, 1,968.00 x 1,504.44 um, and the die 1,988.16 x 1,527.12 um (3,036,159 um², 1.302:1).

At that outline r3's routed area fills 52.1% of the core less the keep-out and halo.
The flow takes the outline in microns (``DIE_AREA`` and ``CORE_AREA``), and the floorplan check holds the placed and routed layouts to it.
An earlier derivation used run r1's routed area (889,778 um², from the RTL of the first freeze), which would have put the frozen RTL at 52.8%.

Release 2.0's outline is derived by the same rule from run dv1, the frozen RTL of release 2.0 with its spare plan routed at release 1.x's outline (record n20_closure), since placed area understates routed area (release 1.0: 826,906 um² placed against 910,744 um² routed):

* routed standard cells 862,591 um², spares included, and macros 511,037 um², 1,373,628 um² in all;
* at 52% the core less the keep-out and halo must be 2,641,593 um²;
* with the same keep-out, halo, margins and aspect, rounded down to whole sites and rows, the core is 4,030 sites by 391 rows, 1,934.40 x 1,477.98 um, and the die 1,954.56 x 1,500.66 um (2,933,130 um², 1.302:1), at 52.13%.

``make outline`` applies the rule to a routed DEF, and the die is a goal in the sign-off configuration under the specification's bound.
Release 2.0's own layout, n2, fills 52.1% of that outline, and release 2.1's, g7, 52.4%.
The floorplan check holds a routed layout within 1 point of the outline's own figure, the utilisation that the routed area it was derived from gives (52.13% for release 2.0's outline).
