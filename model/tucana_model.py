import numpy as np

HALF_CHIPS = 2046
CHIPS = 1023
PERIOD_Q21 = HALF_CHIPS << 21
PERIOD_Q31 = HALF_CHIPS << 31
RATE_NOMINAL = 1 << 31
MASK32 = 0xFFFFFFFF
LONG_CODE_TAPS = 0x80200003

ACQ_TABLE = [(4, 0), (3, 3), (0, 4), (-3, 3), (-4, 0), (-3, -3), (0, -4), (3, -3)]
TRK_TABLE = [(15, 0), (14, 6), (11, 11), (6, 14), (0, 15), (-6, 14), (-11, 11), (-14, 6),
             (-15, 0), (-14, -6), (-11, -11), (-6, -14), (0, -15), (6, -14), (11, -11), (14, -6)]


# WORD ARITHMETIC

def u32(x):
    return x & MASK32


def s32(x):
    x &= MASK32
    return x - (1 << 32) if x & 0x80000000 else x


def s16(x):
    x &= 0xFFFF
    return x - (1 << 16) if x & 0x8000 else x


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, x))


def sat32(x):
    return sat(x, 32)


def sat8(x):
    return sat(x, 8)


def rnd(x, s):
    if s == 0:
        return x
    magnitude = (abs(x) + (1 << (s - 1))) >> s
    return -magnitude if x < 0 else magnitude


def requantise(x):
    """8-bit sample to 4 bits, [-8, 7]."""
    x = x - 256 if x > 127 else x
    return min(7, (x + 8) >> 4)


# LOOP ENGINE UNITS

def alu(opcode, a, b):
    """ALU result as an unsigned word, or None when nothing is written."""
    a &= MASK32
    b &= MASK32
    if opcode == 1:
        return u32(a + b)
    if opcode == 2:
        return u32(sat32(s32(a) + s32(b)))
    if opcode == 3:
        return u32(a - b)
    if opcode == 4:
        return u32(sat32(s32(a) - s32(b)))
    if opcode == 5:
        return a
    if opcode == 6:
        r = a + b
        return u32(r - PERIOD_Q21 if r >= PERIOD_Q21 else r)
    if opcode == 7:
        r = a + s32(b)
        if r < 0:
            r += PERIOD_Q21
        elif r >= PERIOD_Q21:
            r -= PERIOD_Q21
        return u32(r)
    if opcode == 8:
        r = a - b
        return u32(r + PERIOD_Q21 if r < 0 else r)
    if opcode == 9:
        return 1 if s32(a) < s32(b) else 0
    if opcode == 10:
        return u32(sat8(s32(a)))
    return None


def muls(a, b, shift):
    return sat32(rnd(s16(a) * s32(b), shift))


def mulu(a, b, shift):
    return sat32(rnd((a & 0xFFFF) * s32(b), shift))


def abssum(a, b):
    return sat32(abs(s32(a)) + abs(s32(b)))


def costas(a, b):
    return s32(b) if s32(a) >= 0 else sat32(-s32(b))


# CODES

def code_chips(code_words, code):
    """Chips of short code 0 to 3 as bits, from the 64-word memory image."""
    chips = np.zeros(CHIPS, dtype=np.int64)
    for j in range(CHIPS):
        chips[j] = (code_words[16 * code + j // 64] >> (j % 64)) & 1
    return chips


def long_code_step(state):
    return (state >> 1) ^ (LONG_CODE_TAPS if state & 1 else 0)


def long_code_states(seed, count=256):
    states = [seed & MASK32]
    for _ in range(count - 1):
        s = states[-1]
        for _ in range(CHIPS):
            s = long_code_step(s)
        states.append(s)
    return states


def long_code_period(start_state):
    """Bits of one long-code period, chip c being bit 0 after c steps."""
    bits = np.zeros(CHIPS, dtype=np.int64)
    s = start_state
    for c in range(CHIPS):
        bits[c] = s & 1
        s = long_code_step(s)
    return bits


# ACQUISITION

def replica_matrix(chips):
    """Replica +-1 for snapshot sample n (rows) and phase p (columns)."""
    n = np.arange(HALF_CHIPS)
    index = ((n[:, None] + n[None, :]) % HALF_CHIPS) >> 1
    return 1 - 2 * chips[index]


def magnitudes(snapshot, replica, increment):
    """M_p for all 2,046 phases; snapshot is a list of 4-bit (I, Q)."""
    i4 = np.array([s[0] for s in snapshot], dtype=np.int64)
    q4 = np.array([s[1] for s in snapshot], dtype=np.int64)
    n = np.arange(HALF_CHIPS, dtype=np.int64)
    index = ((n * (increment & 0xFFFF)) & 0xFFFF) >> 13
    c = np.array([ACQ_TABLE[k][0] for k in index], dtype=np.int64)
    s = np.array([ACQ_TABLE[k][1] for k in index], dtype=np.int64)
    wiped_i = i4 * c + q4 * s
    wiped_q = q4 * c - i4 * s
    ci = wiped_i @ replica
    cq = wiped_q @ replica
    return (np.abs(ci) + np.abs(cq)) >> 2


def live_phases(num_lanes, first, count):
    passes = -(-HALF_CHIPS // num_lanes)
    last = passes if count == 0 else min(passes, first + count)
    phases = []
    for k in range(first, last):
        for lane in range(num_lanes):
            p = k * num_lanes + lane
            if p < HALF_CHIPS:
                phases.append(p)
    return phases


def drift(start, delta):
    """r_d in half-chips for a dwell that starts this many samples after the row's stamp."""
    start &= (1 << 21) - 1
    return ((start * s32(delta) + (1 << 30)) >> 31) % HALF_CHIPS


def dwell_starts(dwells):
    """n_d of dwells captured back to back."""
    return [d * HALF_CHIPS for d in range(dwells)]


def row_sums(dwell_snapshots, replica, increment, starts=None, delta=0):
    if starts is None:
        starts = dwell_starts(len(dwell_snapshots))
    sums = None
    for snapshot, start in zip(dwell_snapshots, starts):
        r = drift(start, delta)
        m = magnitudes(snapshot, np.roll(replica, -r, axis=1) if r else replica, increment)
        sums = m if sums is None else np.minimum(65535, sums + m)
    return sums


class PeakTracker:
    def __init__(self):
        self.valid = False
        self.value = 0
        self.phase = 0
        self.bin = 0
        self.stamp = 0
        self.first_phase = 0
        self.increment = 0
        self.delta = 0

    def follow(self, value, phase, row_bin, stamp=0, increment=0, delta=0):
        if (not self.valid or value > self.value
                or (value == self.value and phase < self.phase)):
            self.valid = True
            self.value = int(value)
            self.phase = int(phase)
            self.bin = int(row_bin)
            self.stamp = int(stamp)
            self.first_phase = int(stamp) % HALF_CHIPS
            self.increment = s16(increment)
            self.delta = s32(delta)


def search(rows, replica, cfg, stamps=None, starts=None):
    """rows[b] is the list of dwell snapshots of row b, in search order,
    stamps[b] the row's stamp and starts[b] the n_d of its dwells.

    Every row is searched. Returns the peak tracker, the rows searched, the
    detection flag and the sums of the last row."""
    phases = live_phases(cfg["lanes"], cfg["first"], cfg["count"])
    peak = PeakTracker()
    sums = None
    for b in range(cfg["bins"]):
        increment = bin_increment(cfg, b) & 0xFFFF
        delta = bin_delta(cfg, b)
        row_starts = starts[b] if starts else None
        sums = row_sums(rows[b], replica, increment, row_starts, delta)
        for p in phases:
            peak.follow(sums[p], p, b, stamps[b] if stamps else 0, increment, delta)
    detect = peak.valid and peak.value > cfg["threshold"]
    return peak, cfg["bins"], detect, sums


def bin_increment(cfg, b):
    return s16(cfg["dopp_start"] + b * cfg["dopp_step"])


def bin_delta(cfg, b):
    return s32(cfg["code_start"] + b * cfg["code_step"])


# HANDOVER

def corrected_phase(peak_phase, stamp, first_phase, delta, now):
    """Code phase in Q11.21 at the sample whose count was latched."""
    nowp = (now % HALF_CHIPS) << 21
    e = alu(8, nowp, first_phase << 21)
    t = u32((now >> 7) - (stamp >> 7))
    phase = alu(6, peak_phase << 21, e)
    corr = mulu(t, delta, 3)
    return alu(7, phase, corr)


# TRACKING AND LOOPS

# Program cycle of each loop-program output, counted from the program's start
LOOP_OUTPUT_CYCLES = dict(symbol=5, errors=8, slip=10, rates_log=13, rates=14)


class Loop:
    """Register-file state of one chain's loop program."""

    def __init__(self, gains):
        self.kf1, self.kf2, self.kc1, self.kc2, self.ka, self.ks, self.lct = gains
        self.fint = 0
        self.cint = 0
        self.sym = 0
        self.omega = 0
        self.delta = 0
        self.count = 0

    def handover(self, increment, delta):
        self.fint = self.omega = sat32(increment << 16)
        self.cint = self.delta = s32(delta)
        self.sym = 0
        self.count = 0

    def update(self, dump, symbol_length):
        ei, eq, pi, pq, li, lq, lpi, lpq = dump
        dc = costas(pi, pq)
        dk = sat32(abssum(ei, eq) - abssum(li, lq))
        lp = abssum(lpi, lpq)
        self.fint = sat32(self.fint + muls(self.kf1, dc, 8))
        self.omega = sat32(self.fint + muls(self.kf2, dc, 4))
        self.cint = sat32(self.cint + muls(self.kc1, dk, 12))
        self.delta = sat32(sat32(self.cint + muls(self.kc2, dk, 8)) + muls(self.ka, self.fint, 16))
        self.sym = sat32(self.sym + pi)
        self.count += 1
        symbol = None
        if self.count == (symbol_length or 256):
            symbol = sat8(muls(self.ks, self.sym, 16))
            self.sym = 0
            self.count = 0
        slip = 1 if s32(lp) < s32(self.lct) else 0
        return dk, dc, symbol, slip


class Chain:
    """One tracking chain, driven sample by sample."""

    def __init__(self, code_chip_bits, states, gains, symbol_length):
        self.chips = code_chip_bits
        self.states = states
        self.loop = Loop(gains)
        self.symbol_length = symbol_length
        self.tracking = False
        self.k = 0
        self.period_bits = None
        self.slip_pending = 0
        self.lock = 0
        self.history = []
        self.symbols = []
        self.period_ends = []
        self.dumps = 0
        self.records = []
        self.epochs = []
        self.cut = None

    def load(self, phase_q21, increment, delta, m=0):
        self.rho = u32(RATE_NOMINAL + delta)
        self.omega = u32(increment << 16)
        self.phi = ((phase_q21 << 10) + m * self.rho) % PERIOD_Q31
        self.theta = u32(m * self.omega)
        self.acc = [0] * 8
        self.long_valid = False
        self.tracking = True
        self.dumps = 0
        self.lock = 0
        self.loop.handover(increment, delta)

    def ranging(self):
        return ((self.k * CHIPS + (self.phi >> 32)) << 8) | ((self.phi >> 24) & 0xFF)

    def chip(self, h):
        return 1 - 2 * int(self.chips[h >> 1])

    def sample(self, index, i8, q8):
        """Process one valid sample; returns True at a period end."""
        i = requantise(i8)
        q = requantise(q8)
        c, s = TRK_TABLE[self.theta >> 28]
        wiped_i = i * c + q * s
        wiped_q = q * c - i * s
        h = self.phi >> 31
        prompt = self.chip(h)
        early = self.chip((h + 1) % HALF_CHIPS)
        late = self.chip((h + HALF_CHIPS - 1) % HALF_CHIPS)
        if self.long_valid:
            lc = 1 - 2 * int(self.period_bits[h >> 1])
        else:
            lc = 0
        for n, chip in enumerate((early, prompt, late, lc)):
            self.acc[2 * n] += wiped_i * chip
            self.acc[2 * n + 1] += wiped_q * chip
        self.theta = u32(self.theta + self.omega)
        self.phi += self.rho
        if self.phi < PERIOD_Q31:
            return False
        self.phi -= PERIOD_Q31
        self.period_end(index)
        return True

    def period_end(self, index):
        dump = list(self.acc)
        self.acc = [0] * 8
        slipped = self.slip_pending
        self.k = (self.k + 1 + slipped) & 0xFF
        self.slip_pending = 0
        if self.k == 0 and self.lock:
            self.epochs.append(index)
        self.period_bits = long_code_period(self.states[self.k])
        self.long_valid = True
        self.dumps += 1
        self.period_ends.append(index)
        if self.dumps == 1:
            self.cut = None
            return
        self.loop_program(dump, stale=bool(slipped))

    def loop_program(self, dump, stale):
        """Outputs of one loop program, up to the cycle given by cut if a handover abandons it.

        A verdict on a period at whose end a slip took effect is stale and
        neither slips nor changes the lock."""
        cut = self.cut
        self.cut = None
        dk, dc, symbol, slip = self.loop.update(dump, self.symbol_length)

        def issued(output):
            return cut is None or LOOP_OUTPUT_CYCLES[output] <= cut

        if symbol is not None and issued("symbol"):
            self.symbols.append(symbol)
        if issued("errors"):
            self.records.append((u32(dk), u32(dc)))
        if issued("slip") and not stale:
            self.slip_pending = slip
        if issued("rates_log"):
            self.records.append((u32(self.loop.omega), u32(self.loop.delta)))
            self.history.append((u32(dk), u32(dc), u32(self.loop.omega), u32(self.loop.delta)))
        if issued("rates"):
            if not stale:
                self.lock = 1 - slip
            self.rho = u32(RATE_NOMINAL + self.loop.delta)
            self.omega = u32(self.loop.omega)


# REGISTERS

ID_MARK = 0x5444
INTERFACE_VERSION = 2

WRITE_CONFLICT = 1 << 0
SYMBOL_OVERFLOW = (1 << 1, 1 << 2)
DUMP_DROPPED = 1 << 3
HANDOVER_DROPPED = 1 << 4
CHAIN_DUMP_DROPPED = (1 << 5, 1 << 6)
ERROR_BITS = 0x7F


def id_value(lanes):
    return (ID_MARK << 16) | (INTERFACE_VERSION << 8) | lanes


def dropped_dumps(chains):
    """ERRORS bits that dumps of these chains, dropped in one cycle, set."""
    bits = 0
    for c in chains:
        bits |= DUMP_DROPPED | CHAIN_DUMP_DROPPED[c]
    return bits


class ErrorFlags:
    """ERRORS, one core cycle at a time.

    A bus write of one clears a bit at the end of its cycle, and an event in
    the same cycle sets it again, so the event wins. A read returns the value
    at the start of its cycle."""

    def __init__(self):
        self.value = 0

    def cycle(self, events=0, clear=0, core_reset=False):
        """Events in a core reset set nothing."""
        if core_reset:
            self.value = 0
        else:
            self.value = ((self.value & ~clear) | events) & ERROR_BITS
        return self.value

    def bus_reset(self):
        """ERRORS is a core register, so a bus reset alone leaves it."""
        return self.value


def access_against_event(events, write, value, offset):
    """ERRORS seen after a bus access in cycle 0 and events in cycle offset,
    from a clear register: the data of a read, or the register after a write."""
    flags = ErrorFlags()
    seen = None
    for t in range(min(offset, 0) - 1, max(offset, 0) + 2):
        if t == 0 and not write:
            seen = flags.value
        flags.cycle(events if t == offset else 0, value if (write and t == 0) else 0)
    return flags.value if write else seen
