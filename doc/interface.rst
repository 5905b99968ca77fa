Tucana-DESP interface
=====================

This note specifies what is seen at the ports and registers of ``tucana_desp``.
It is complete enough to verify the block from.
The arithmetic behind the registers is given in the specification (see *Tucana-DESP specification*, sections "Acquisition", "Tracking" and "Loop engine").

Ports
-----

All signals are active high unless the name ends in ``_n``.
``clk`` clocks every port except the configuration bus, which is clocked by ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 120 MHz, or up to 135 MHz in the speed grade of release 2.1 (``core_clk``)
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, active low, sampled on ``clk`` (section Resets)
   * - ``smpC_i``, ``smpC_q``
     - in
     - 8
     - Chain C (0 or 1) sample, two's complement, I and Q
   * - ``smpC_valid``
     - in
     - 1
     - Chain C sample strobe, one cycle per sample
   * - ``cmdC_sym``
     - out
     - 8
     - Chain C soft command symbol, two's complement
   * - ``cmdC_valid``, ``cmdC_ready``
     - out, in
     - 1
     - Chain C symbol handshake, a transfer in each cycle with both high
   * - ``rngC_phase``
     - out
     - 26
     - Chain C long-code phase: chip count [25:8] (0 to 261,887), chip fraction [7:0]
   * - ``rngC_epoch``
     - out
     - 1
     - Chain C long-code epoch strobe, one cycle
   * - ``rngC_valid``
     - out
     - 1
     - Chain C has long-code lock: ``rngC_phase`` and ``rngC_epoch`` are valid
   * - ``axi_clk``
     - in
     - 1
     - Bus clock, half the core clock (60 MHz, or 67.5 MHz in the speed grade), rising edges on every other rising edge of ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - Bus-domain reset, active low, sampled on ``axi_clk`` (section Resets)
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - 
     - AXI4-Lite write channels: ``awaddr`` [15:0], ``awvalid``, ``awready``, ``wdata`` [31:0], ``wstrb`` [3:0], ``wvalid``, ``wready``, ``bresp`` [1:0], ``bvalid``, ``bready``
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite read channels: ``araddr`` [15:0], ``arvalid``, ``arready``, ``rdata`` [31:0], ``rresp`` [1:0], ``rvalid``, ``rready``
   * - ``test_mode``
     - in
     - 1
     - Test mode: raw resets bypass the synchronisers and every clock gate is enabled
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chain inputs and outputs; chain 7 holds the ``axi_clk`` domain

In functional operation ``test_mode`` and ``scan_en`` are held low.

Samples
~~~~~~~

A sample is taken in each cycle with ``smpC_valid`` high, at most one per cycle and chain.
The nominal rate is two samples per chip, one every 20 cycles.
Samples are ignored while the core domain is in reset.
Each chain counts its samples from zero after reset.
The count of a sample is its index, and the period phase of a sample is its index modulo 2,046.
Both counters wrap, the first at 2^32.

Command symbols
~~~~~~~~~~~~~~~

Each chain has an eight-entry symbol FIFO.
``cmdC_valid`` is high while the FIFO holds a symbol, and ``cmdC_sym`` shows the oldest one.
A symbol that arrives when the FIFO is full is dropped and sets the chain's overflow bit in ``ERRORS``.
``cmdC_valid`` is low during a core reset and after it until a new symbol arrives.

Ranging
~~~~~~~

``rngC_phase`` is the prompt code phase of the last sample of chain C: the long-code period index times 1,023 plus the chip index, then eight bits of chip fraction (the half-chip bit, then seven bits of the code NCO fraction).
It shows a sample in the fourth cycle after the cycle of the sample's ``smpC_valid``.
``rngC_epoch`` is high for one cycle, the cycle in which ``rngC_phase`` shows the sample that ends period 255.
``rngC_valid`` is high while the chain has long-code lock, which it gains by the long-code epoch search of the specification (section "Tracking") and loses at a failed verdict, a handover load or its disable.
``rngC_epoch`` pulses only while ``rngC_valid`` is high, and ``rngC_phase`` counts from the true epoch only then, so the modulator must ignore both while ``rngC_valid`` is low.
``rngC_phase`` and ``rngC_valid`` are zero while the chain is not tracking.

Configuration bus
-----------------

The bus is AXI4-Lite with 16-bit byte addresses and 32-bit data.
Addresses are word aligned; the two low address bits are ignored.
A write must have all four strobes set.
The slave takes one write and one read at a time, and ``awready`` and ``wready`` rise together once both channels are valid.
Responses are OKAY (``2'b00``) or SLVERR (``2'b10``).
No access is ever left without a response, and a write answered with SLVERR has no effect.

A write gets SLVERR when:

* the address is not mapped, or the register or memory is read only;
* a strobe is low;
* it targets the register file while the loop engine is active, or ``LE_ISSUE`` while the engine is active or an issue is in progress.

A read gets SLVERR when the address is not mapped, when it targets the register file while the loop engine is active, or when it targets the snapshot or the sums while acquisition is busy.
Either access gets SLVERR if it was accepted when the core domain entered reset.
Reads of write-only registers return zero.

A read and a write that are both pending at the core are served write first, so a read of an address written in the same cycle returns the new data.
With no other access in progress, a register read and a register write reach the core the same number of core cycles after the bus edge that accepts them. A read returns the register as it stands at the start of that core cycle, and a write takes effect at its end, together with any event of the same cycle (section Error flags).
Accesses to a memory wait for the memory's datapath users and are never dropped.
The response latency is not fixed.

Resets
------

``rst_n`` and ``axi_rst_n`` each reach only their own two-stage synchroniser, which asserts and releases the domain's reset on a rising edge of its clock.
Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - Core alone
     - Every core register returns to its reset value: acquisition stops, both chains stop tracking, the loop engine halts, the FIFOs empty, the loop register file clears to zero and the cycle counter and sample counters restart from zero. ``awready``, ``wready`` and ``arready`` stay low until the core reset ends and the core has seen a bus edge, at least two core cycles later. An access that the bus side had accepted is answered with SLVERR, also after a core reset of one cycle. Memory contents are kept but are not guaranteed if an access was in progress.
   * - Bus alone
     - The bus slave returns to idle: ``bvalid`` and ``rvalid`` fall and a response in progress is dropped. A core access that was already issued completes in the core and its result is discarded. Core registers and the datapath are not affected. The ready signals stay low until the bus reset ends and the core has finished the discarded access, so a later access never receives an older access's data.

Each synchroniser samples its raw reset as data, so a reset also asserts on a clock edge.
A reset from a source timed to its clock, one that meets the setup arc of the timing models, takes effect if it is low at one rising edge, and a reset of one cycle then has the full effect above.
A reset from any other source, such as a watchdog or logic in another clock domain, must be low for at least two periods of its clock.
A clock that starts with its reset already low, at power-up or when a synthesizer locks, leaves that domain's outputs undefined until its second rising edge.
An access may be presented in the first bus cycle after either reset ends and is served normally, once the ready signals rise.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Range
     - Region
     - Access
   * - ``0x0000-0x00FF``
     - Registers
     - See the register table
   * - ``0x0100-0x017C``
     - Loop register file
     - Entry n at ``0x0100 + 4n``, read and write while the loop engine is inactive
   * - ``0x1000-0x11FC``
     - Short codes
     - Word w bits [31:0] at ``0x1000 + 8w``, bits [63:32] at ``0x1004 + 8w``, read and write at any time
   * - ``0x2000-0x23FC``
     - Long-code states
     - State k at ``0x2000 + 4k``, read and write at any time
   * - ``0x4000-0x4FFC``
     - Loop history
     - Record e bits [31:0] at ``0x4000 + 8e``, bits [63:32] at ``0x4004 + 8e``, read only
   * - ``0x8000-0x87FC``
     - Snapshot
     - Word w at ``0x8000 + 4w``, read only, while acquisition is idle
   * - ``0xA000-0xBFFC``
     - Noncoherent sums
     - Sum of phase p in bits [15:0] at ``0xA000 + 4p``, read only, while acquisition is idle

Short code k (0 to 3) occupies words ``16k`` to ``16k + 15``.
Chip j of the code is bit ``j mod 64`` of word ``16k + j div 64``, and a one bit is the chip value -1.
Snapshot sample n (0 to 2,045) is byte ``n mod 4`` of word ``n div 4``, with its 4-bit I in bits [7:4] and Q in bits [3:0] of the byte.

Registers
---------

All registers reset to zero except ``ID``.
Bits that a register's row does not list read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - [31:16] ``0x5444``, [15:8] interface version 2, [7:0] ``NUM_LANES``
   * - ``0x004``
     - ``CYCLE``
     - RO
     - Core cycles since the core reset ended
   * - ``0x008``
     - ``STATUS``
     - RO
     - [0] acquisition busy, [1] search done, [2] detection, [3] peak valid, [4] chain 0 tracking, [5] chain 1 tracking, [6] chain 0 long-code lock, [7] chain 1 long-code lock, [8] loop engine active, [9] issue in progress, [10] handover in progress
   * - ``0x00C``
     - ``ERRORS``
     - RW1C
     - [0] register-file write conflict, [1] chain 0 symbol overflow, [2] chain 1 symbol overflow, [3] dump dropped, [4] handover dropped, [5] chain 0 dump dropped, [6] chain 1 dump dropped
   * - ``0x010``
     - ``ACQ_CMD``
     - WO
     - [0] start a search, [1] abort the search
   * - ``0x014``
     - ``ACQ_CFG``
     - RW
     - [0] chain, [2:1] short code, [5:4] dwells minus one, [13:8] bins minus one, [16] hand over on detection
   * - ``0x018``
     - ``ACQ_WINDOW``
     - RW
     - [6:0] first pass, [14:8] number of passes (0 for all passes from the first)
   * - ``0x01C``
     - ``ACQ_DOPP_START``
     - RW
     - [15:0] carrier increment of bin 0, Q0.16 cycles per sample, signed
   * - ``0x020``
     - ``ACQ_DOPP_STEP``
     - RW
     - [15:0] carrier increment step per bin, signed
   * - ``0x024``
     - ``ACQ_CODE_START``
     - RW
     - Code-rate offset of bin 0, Q1.31 half-chips per sample, signed
   * - ``0x028``
     - ``ACQ_CODE_STEP``
     - RW
     - Code-rate offset step per bin, signed
   * - ``0x02C``
     - ``ACQ_THRESHOLD``
     - RW
     - [15:0] detection threshold on a noncoherent sum
   * - ``0x030``
     - ``ACQ_PEAK``
     - RO
     - [15:0] peak sum, [26:16] peak phase in half-chips, [31] peak valid
   * - ``0x034``
     - ``ACQ_PEAK_BIN``
     - RO
     - [5:0] bin of the peak
   * - ``0x038``
     - ``ACQ_PEAK_STAMP``
     - RO
     - Sample count of the first snapshot of the peak's row
   * - ``0x03C``
     - ``ACQ_PASS_STAMP``
     - RO
     - Cycle of the last pass end
   * - ``0x040``
     - ``ACQ_PASS_CYCLES``
     - RO
     - Cycles between the last two pass ends of one dwell, kept through a search whose dwells have one pass each
   * - ``0x044``
     - ``ACQ_FINAL_STAMP``
     - RO
     - Cycle of the last sum write of the last completed row
   * - ``0x048``
     - ``ACQ_PROGRESS``
     - RO
     - [6:0] pass, [13:8] bin, [17:16] dwell of the search in progress
   * - ``0x050``
     - ``LE_CTRL``
     - RW
     - [0] run
   * - ``0x054``
     - ``LE_ISSUE``
     - WO
     - Issue one ALU operation with a repeat count: [4:0] opcode, [9:5] destination, [14:10] operand A, [19:15] operand B, [31:20] repeats (0 for 4,096)
   * - ``0x058``
     - ``LE_ISSUE_FIRST``
     - RO
     - Cycle of the first issued repeat
   * - ``0x05C``
     - ``LE_ISSUE_LAST``
     - RO
     - Cycle of the last issued repeat
   * - ``0x060``
     - ``HO_LOAD_STAMP``
     - RO
     - Cycle in which the last handed-over chain first ran at the corrected phase
   * - ``0x064``
     - ``HO_CODE_PHASE``
     - RO
     - Code phase sent with the last handover load, Q11.21 half-chips
   * - ``0x068``
     - ``HO_STROBES``
     - RO
     - [2:0] sample strobes added at the last handover load
   * - ``0x06C``
     - ``HIST_PTR``
     - RO
     - [8:0] next history record, [16] the ring has wrapped
   * - ``0x070``
     - ``SYM_CFG``
     - RW
     - [7:0] chain 0 symbol length in code periods, [15:8] chain 1 (0 for 256)
   * - ``0x080``
     - ``TRK_CTRL``
     - RW
     - [0] enable chain 0, [1] enable chain 1, [5:4] short code of chain 0, [7:6] short code of chain 1
   * - ``0x084``
     - ``TRK_STATUS``
     - RO
     - [0] chain 0 tracking, [1] chain 1 tracking, [2] chain 0 long-code lock, [3] chain 1 long-code lock, [15:8] chain 0 period index, [23:16] chain 1 period index
   * - ``0x088``
     - ``TRK0_CODE_PHASE``
     - RO
     - Chain 0 code phase, Q11.21 half-chips
   * - ``0x08C``
     - ``TRK0_CODE_RATE``
     - RO
     - Chain 0 code rate, Q1.31 half-chips per sample
   * - ``0x090``
     - ``TRK0_CARR_RATE``
     - RO
     - Chain 0 carrier rate, Q0.32 cycles per sample, signed
   * - ``0x094``
     - ``TRK1_CODE_PHASE``
     - RO
     - Chain 1 code phase
   * - ``0x098``
     - ``TRK1_CODE_RATE``
     - RO
     - Chain 1 code rate
   * - ``0x09C``
     - ``TRK1_CARR_RATE``
     - RO
     - Chain 1 carrier rate
   * - ``0x0A0``
     - ``CMD_LEVEL``
     - RO
     - [3:0] chain 0 FIFO level, [11:8] chain 1 FIFO level

Commands and shared resources
-----------------------------

* ``ACQ_CMD`` start while a search is busy is ignored. Abort stops the search within a few cycles; no handover follows and the sums are partial. A start and an abort in one write abort.
* A start clears ``STATUS[1]`` and ``STATUS[2]``, and the search sets them when it ends. An abort leaves both clear, and ``STATUS[3]``, ``ACQ_PEAK``, ``ACQ_PEAK_BIN`` and ``ACQ_PEAK_STAMP`` keep the best final result written before it.
* ``ACQ_CFG``, ``ACQ_WINDOW`` and the Doppler and threshold registers are read at the start of a search; writes during a search take effect at the next start.
* Clearing ``LE_CTRL.run`` stops the engine after the program in progress. The engine is active while ``run`` is set or a program or issue is still executing. Waiting dumps that the clear drops set no flag.
* A handover that arrives while the engine is not running is dropped and sets ``ERRORS[4]``. A dump that arrives while the engine is not running, or while the chain's previous dump is still waiting, is dropped and sets ``ERRORS[3]``, and in the same cycle the chain's own bit, ``ERRORS[5]`` for chain 0 or ``ERRORS[6]`` for chain 1. Dumps of both chains dropped in one cycle set both bits. The first dump after a handover load is discarded by design and sets nothing.
* Clearing ``TRK_CTRL`` enable C stops chain C at once: its NCOs, accumulators, period index and ranging outputs clear. A handover for a chain that is not enabled still runs its program, which writes the chain's ``FINT``, ``OMEGA``, ``CINT``, ``DELTA``, ``SYM`` and ``S0`` to ``S3`` and ``HO_CODE_PHASE``, but skips the NCO load, so ``HO_LOAD_STAMP`` and ``HO_STROBES`` keep their values. A handover load leaves the period index as it was, so the first load after enabling starts at period 0.
* The short-code memory serves, in priority order, the acquisition code window, tracking chain 0, tracking chain 1 and the bus. The long-code memory serves tracking chain 0, chain 1 and the bus. The history memory serves loop-engine log writes, then bus reads.
* Bus writes to the short-code or long-code memory while a chain tracks change the code it uses from its next fetch.
* Two write ports of the register file writing one entry in a cycle keep the lower port's data and set ``ERRORS[0]``.

Error flags
-----------

Each ``ERRORS`` bit is set by its event and stays set until a bus write of one to that bit clears it. A write of zero leaves the bit as it is.
When an event and a write of one to clear its bit meet in one core cycle, the event wins and the bit stays set, so no event is lost. This holds for every bit, [0] to [6].
A write that clears one bit leaves the others as they are, and a bit whose event comes in the cycle after the write is set again.

A core reset clears every bit, [5] and [6] included, and an event in the core reset sets nothing. A bus reset alone leaves every bit as it is, since ``ERRORS`` is a core register.

``ERRORS[5]`` and ``ERRORS[6]`` are new in interface version 2 (``ID[15:8]`` = 2). Version 1 reads them as zero, so firmware that must run on both takes a set ``ERRORS[3]`` with both bits clear as a drop on either chain.

Issue and measurement
---------------------

``LE_ISSUE`` runs one ALU operation (opcode table in the specification, section "Loop engine") on register-file entries, repeated in consecutive cycles.
With the destination equal to operand A, each repeat is a dependent integrator update.
Loop programs wait while an issue executes. A dump that arrives then waits for the issue's end, and the chain's next dump is dropped, with its flags.
``LE_ISSUE_FIRST`` and ``LE_ISSUE_LAST`` give the cycles of the first and last repeat, so N repeats in consecutive cycles give ``LE_ISSUE_LAST - LE_ISSUE_FIRST = N - 1``.

The handover time is ``HO_LOAD_STAMP - ACQ_FINAL_STAMP`` for a search that ends in a handover.
The pass time is ``ACQ_PASS_CYCLES``.
