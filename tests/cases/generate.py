#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import tucana_model as tm  # noqa: E402

LANES = 24
LONG_SEED = 0x1D872B41
GAINS = (40, 17, 8, 64, 5, 30, 15000)


# FILE WRITERS

def write_words(name, words, digits=8, note=None):
    with open(HERE / name, "w") as f:
        if note:
            f.write(f"// {note}\n")
        for w in words:
            f.write(f"{w & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_stream(name, samples):
    words = []
    if len(samples) % 2:
        samples = samples + [(0, 0)]
    for n in range(0, len(samples), 2):
        low = ((samples[n][0] & 0xFF) << 8) | (samples[n][1] & 0xFF)
        high = ((samples[n + 1][0] & 0xFF) << 8) | (samples[n + 1][1] & 0xFF)
        words.append((high << 16) | low)
    write_words(name, words)


# CODES

def make_codes():
    rng = np.random.default_rng(11)
    chips = [rng.integers(0, 2, tm.CHIPS) for _ in range(3)]
    pattern = rng.integers(0, 2, 33)
    chips.append(np.tile(pattern, tm.CHIPS // 33))
    words = []
    for code in chips:
        for w in range(16):
            value = 0
            for b in range(64):
                j = 64 * w + b
                if j < tm.CHIPS and code[j]:
                    value |= 1 << b
            words.append(value)
    return words


CODE_WORDS = make_codes()
STATES = tm.long_code_states(LONG_SEED)
CHIPS = [tm.code_chips(CODE_WORDS, k) for k in range(4)]
REPLICAS = {}
LONG_BITS = {}


def replica(code):
    if code not in REPLICAS:
        REPLICAS[code] = tm.replica_matrix(CHIPS[code])
    return REPLICAS[code]


def long_bits(k):
    if k not in LONG_BITS:
        LONG_BITS[k] = tm.long_code_period(STATES[k])
    return LONG_BITS[k]


# SIGNAL SYNTHESIS

def synthesize(count, code, phase_q31, delta=0, carrier=0.0, carrier_phase=0.0,
               amplitude=0.0, long_amplitude=0.0, noise=0.0, data=None,
               symbol_periods=1, long_base=0, seed=1, symbol_origin=0):
    """Samples j = 0 .. count-1; code phase of sample j in Q11.31 is
    phase_q31 + j * (2^31 + delta), carrier in cycles per sample."""
    rng = np.random.default_rng(seed)
    noise_i = rng.normal(0.0, noise, count) if noise else np.zeros(count)
    noise_q = rng.normal(0.0, noise, count) if noise else np.zeros(count)
    rate = tm.RATE_NOMINAL + delta
    samples = []
    for j in range(count):
        phase = phase_q31 + j * rate
        period = phase // tm.PERIOD_Q31
        h = (phase % tm.PERIOD_Q31) >> 31
        chip = 1 - 2 * int(CHIPS[code][h >> 1])
        symbol = 1
        if data is not None:
            symbol = data[((period - symbol_origin) // symbol_periods) % len(data)]
        lc = 0
        if long_amplitude:
            lc = 1 - 2 * int(long_bits((long_base + period) % 256)[h >> 1])
        base_i = amplitude * symbol * chip
        base_q = long_amplitude * lc
        angle = 2.0 * np.pi * (carrier_phase + carrier * j)
        i = base_i * np.cos(angle) - base_q * np.sin(angle) + noise_i[j]
        q = base_i * np.sin(angle) + base_q * np.cos(angle) + noise_q[j]
        samples.append((int(max(-128, min(127, round(i)))),
                        int(max(-128, min(127, round(q))))))
    return samples


def quantised(samples):
    return [(tm.requantise(i & 0xFF), tm.requantise(q & 0xFF)) for i, q in samples]


# SEARCH AND TRACK BLOCKS

class Search:
    def __init__(self, chain, code, bins=1, dwells=1, handover=False, first=0, count=1,
                 dopp_start=0, dopp_step=0, code_start=0, code_step=0, threshold=0):
        self.cfg = dict(chain=chain, code=code, bins=bins, dwells=dwells, handover=handover,
                        first=first, count=count, dopp_start=dopp_start & 0xFFFF,
                        dopp_step=dopp_step & 0xFFFF, code_start=code_start & tm.MASK32,
                        code_step=code_step & tm.MASK32, threshold=threshold, lanes=LANES)
        self.peak = None
        self.detect = False
        self.rows = 0
        self.sums = None
        self.stamp = 0
        self.now = 0
        self.phase = 0

    def run(self, rows, stamp, spacing=tm.HALF_CHIPS):
        """rows[b] holds the dwell snapshots (4-bit) of row b. The first row starts at stamp and
        every dwell starts spacing samples after the one before it, across rows too."""
        dwells = self.cfg["dwells"]
        stamps = [stamp + b * dwells * spacing for b in range(len(rows))]
        starts = [[d * spacing for d in range(dwells)] for _ in rows]
        self.peak, self.rows, self.detect, self.sums = tm.search(rows, replica(self.cfg["code"]), self.cfg,
                                                                 stamps, starts)
        self.stamp = self.peak.stamp
        return self

    def handover(self, now):
        peak = self.peak
        self.now = now
        self.phase = tm.corrected_phase(peak.phase, peak.stamp, peak.first_phase, peak.delta, now)
        return self.phase

    def increment(self):
        return self.peak.increment

    def delta(self):
        return self.peak.delta

    def phases(self):
        return tm.live_phases(LANES, self.cfg["first"], self.cfg["count"])

    def block(self, sum_offset, sum_count):
        c = self.cfg
        acq_cfg = (c["chain"] | (c["code"] << 1) | ((c["dwells"] - 1) << 4)
                   | ((c["bins"] - 1) << 8) | (int(c["handover"]) << 16))
        window = c["first"] | (c["count"] << 8)
        peak = self.peak
        acq_peak = (peak.value | (peak.phase << 16) | (1 << 31)) if peak.valid else 0
        words = [acq_cfg, window, c["dopp_start"], c["dopp_step"], c["code_start"], c["code_step"],
                 c["threshold"], acq_peak, peak.bin, self.stamp, int(self.detect), self.phase,
                 tm.u32(tm.RATE_NOMINAL + self.delta()), tm.u32(self.increment() << 16),
                 sum_count, sum_offset, self.rows, self.now]
        return words + [0] * (32 - len(words))


class PacedSearch(Search):
    """A search fed without pauses, a sample every gap cycles, so that its dwells start whole
    periods apart as the replay's length decides."""

    def __init__(self, *args, gap=4, samples=0, spacing=tm.HALF_CHIPS, **kwargs):
        super().__init__(*args, **kwargs)
        self.gap = gap
        self.samples = samples
        self.spacing = spacing

    def run(self, rows, stamp):
        return super().run(rows, stamp, self.spacing)

    def block(self, sum_offset, sum_count):
        words = super().block(sum_offset, sum_count)
        words[18:21] = [self.gap, self.samples, self.spacing]
        return words


def window(low, high):
    """First pass and pass count that cover phases low to high."""
    first = low // LANES
    return dict(first=first, count=high // LANES - first + 1)


def last_pass():
    return -(-tm.HALF_CHIPS // LANES) - 1


def write_searches(name, searches, sum_phases):
    blocks = []
    sums = []
    for search, phases in zip(searches, sum_phases):
        blocks += search.block(len(sums), len(phases))
        sums += [(p << 16) | int(search.sums[p]) for p in phases]
    write_words(f"{name}_search_{LANES}.hex", blocks)
    write_words(f"{name}_sums_{LANES}.hex", sums or [0])


class Track:
    """Tracking of one chain from a handover, with the model's checkpoints."""

    def __init__(self, chain, code, gains=GAINS, symbol_length=1):
        self.chain_index = chain
        self.model = tm.Chain(CHIPS[code], STATES, gains, symbol_length)
        self.gains = gains
        self.symbol_length = symbol_length
        self.checks = []
        self.first = None
        self.end = 0

    def load(self, search, m=0):
        self.model.load(search.phase, search.increment(), search.delta(), m)
        if self.first is None:
            self.first = search.now + m

    def run(self, source, start, end, checkpoints=()):
        chain = self.model
        for j in range(start, end):
            before = chain.phi >> 10
            ranging = chain.ranging()
            i8, q8 = source(j)
            chain.sample(j, i8, q8)
            if j in checkpoints:
                status = (chain.k << 8) | (chain.lock << 1) | 1
                self.checks.append([j, ranging, chain.rho, chain.omega, status, before,
                                    chain.phi >> 10, 0])
        self.end = end

    def write(self, name):
        chain = self.model
        header = [len(chain.period_ends), len(self.checks), len(chain.history), len(chain.symbols),
                  self.end, self.first or 0, 0, 0]
        gains = list(self.gains) + [self.symbol_length & 0xFF]
        words = header + gains + [0] * (16 - len(header) - len(gains))
        words += chain.period_ends
        for check in self.checks:
            words += check
        for record in chain.history:
            words += list(record)
        words += [s & 0xFF for s in chain.symbols]
        write_words(name, words)


def mid_period_checks(track_model_ends, first, end, extra=()):
    points = set(extra)
    previous = first
    for e in track_model_ends:
        points.add((previous + e) // 2)
        previous = e
    return {p for p in points if first <= p < end}


def track_with_checks(track, source, start, end, extra=()):
    probe = Track(track.chain_index, 0)
    probe.model = _clone_chain(track.model)
    probe.run(source, start, end)
    points = mid_period_checks(probe.model.period_ends, start, end, extra)
    track.run(source, start, end, points)


def _clone_chain(chain):
    import copy
    return copy.deepcopy(chain)


def rows_of(snapshot_sources):
    return [[quantised(s) for s in row] for row in snapshot_sources]


def report(label, search):
    p = search.peak
    top = sorted(((int(search.sums[q]), q) for q in search.phases()), reverse=True)[:3]
    print(f"{label}: detect {search.detect} rows {search.rows} peak {p.value} phase {p.phase} bin {p.bin} "
          f"top {top} threshold {search.cfg['threshold']}")


# SCENARIOS

def scenario_normal():
    """Chain 0 then chain 1, each from acquisition to tracking."""
    rate0 = tm.RATE_NOMINAL + 40000
    phase0 = 1000 * 2 ** 31 - 2046 * rate0 + 5 * tm.PERIOD_Q31
    end0 = 3 * 2046 + 5 * 2046
    data0 = [1, 1, 1, 1, -1, 1, -1, -1, 1, -1, 1, 1]
    now0 = 3 * 2046
    base0 = (-((phase0 + now0 * rate0) // tm.PERIOD_Q31)) % 256
    origin0 = (phase0 + now0 * rate0) // tm.PERIOD_Q31 + 1
    stream0 = synthesize(end0, 1, phase0, 40000, 300 / 65536, 0.05, 48, 24, 20, data0, 2, base0, seed=101,
                         symbol_origin=origin0)
    write_stream("normal_stream0.hex", stream0)

    search0 = Search(0, 1, bins=3, handover=True, **window(970, 1030), dopp_start=0, dopp_step=300,
                     code_start=0, code_step=40000)
    q0 = quantised(stream0)
    rows = [[q0[0:2046]], [q0[2046:4092]], [q0[4092:6138]]]
    row0 = tm.row_sums(rows[0], replica(1), 0)
    row1 = tm.row_sums(rows[1], replica(1), 300)
    noise_top = max(int(row0[p]) for p in search0.phases())
    search0.cfg["threshold"] = (noise_top + max(int(row1[p]) for p in search0.phases())) // 2
    search0.run(rows, 0)
    report("normal chain 0", search0)
    assert search0.detect and search0.rows == 3 and search0.peak.bin == 1
    search0.handover(now0)

    track0 = Track(0, 1, symbol_length=2)
    track0.load(search0)
    source0 = lambda j: stream0[j]
    track_with_checks(track0, source0, now0, end0, extra=(now0, now0 + 1))

    rate1 = tm.RATE_NOMINAL - 60000
    phase1 = 30 * 2 ** 31 + 2 ** 30
    end1 = 2 * 2046 + 4 * 2046
    now1 = 2 * 2046
    base1 = (-((phase1 + now1 * rate1) // tm.PERIOD_Q31) + 1) % 256
    data1 = [1, 1, 1, -1, 1, -1, -1, 1, -1, 1]
    stream1 = synthesize(end1, 2, phase1, -60000, -700 / 65536, 0.3, 44, 24, 20, data1, 1, base1, seed=102)
    write_stream("normal_stream1.hex", stream1)
    search1 = Search(1, 2, bins=1, dwells=2, handover=True, **window(10, 50), dopp_start=-700,
                     code_start=-60000)
    q1 = quantised(stream1)
    rows = [[q1[0:2046], q1[2046:4092]]]
    search1.run(rows, 0)
    top = sorted(int(search1.sums[p]) for p in search1.phases())
    search1.cfg["threshold"] = (top[-1] + top[-3]) // 2
    search1.run(rows, 0)
    report("normal chain 1", search1)
    assert search1.detect and search1.peak.phase == 30
    search1.handover(now1)
    track1 = Track(1, 2, symbol_length=1)
    track1.load(search1)
    track_with_checks(track1, lambda j: stream1[j], now1, end1, extra=(now1,))

    write_searches("normal", [search0, search1], [search0.phases(), search1.phases()])
    track0.write("normal_track0.hex")
    track1.write("normal_track1.hex")
    summary("normal chain 0", track0)
    summary("normal chain 1", track1)
    return stream0, search0


def _search_args(search):
    c = search.cfg
    return dict(chain=c["chain"], code=c["code"], bins=c["bins"], dwells=c["dwells"],
                handover=c["handover"], first=c["first"], count=c["count"],
                dopp_start=c["dopp_start"], dopp_step=c["dopp_step"], code_start=c["code_start"],
                code_step=c["code_step"], threshold=c["threshold"])


def summary(label, track):
    chain = track.model
    print(f"{label}: {len(chain.period_ends)} period ends, {len(chain.history)} updates, "
          f"symbols {chain.symbols}, lock {chain.lock}, k {chain.k}")
    for record in chain.history[:3]:
        print("   ", [tm.s32(x) for x in record])


def scenario_sweep(stream0):
    """Handover at every offset within the 20-cycle sample period."""
    search = Search(0, 1, bins=1, handover=True, **window(992, 1000), dopp_start=300, code_start=40000)
    rows = [[quantised(stream0[0:2046])]]
    search.run(rows, 0)
    top = sorted(int(search.sums[p]) for p in search.phases())
    search.cfg["threshold"] = (top[-1] + top[-3]) // 2
    search.run(rows, 0)
    report("sweep", search)
    assert search.detect
    phases = [tm.corrected_phase(search.peak.phase, 0, 0, search.delta(), 2046 + i) for i in range(256)]
    search.handover(2046)
    write_searches("sweep", [search], [search.phases()])
    write_words("sweep_phase.hex", phases)


def scenario_lanes():
    """Peaks at phases 0, 2, 17 and 2045, and rows that must not detect."""
    stream = synthesize(2046, 0, 0, amplitude=40, noise=22, seed=201)
    noise = synthesize(2046, 0, 0, noise=22, seed=202)
    write_stream("lanes_stream.hex", stream)
    write_stream("lanes_noise.hex", noise)
    q = quantised(stream)
    qn = quantised(noise)

    def rotated(offset):
        return [q[(offset + n) % 2046] for n in range(2046)]

    plan = [(0, 0, 1, False), (2, 0, 1, False), (17, 17 // LANES, 1, False), (2045, last_pass(), 1, False),
            (2, last_pass(), 1, True)]
    searches = []
    phases = []
    for n, (offset, first, count, handover) in enumerate(plan):
        s = Search(0, 0, handover=handover, first=first, count=count)
        s.run([[rotated(offset)]], 2046 * n)
        searches.append(s)
    signal_peak = min(s.peak.value for s in searches[:4])
    noise_peak = searches[4].peak.value
    full = Search(0, 0, handover=True, first=0, count=0).run([[qn]], 2046 * 5)
    threshold = (signal_peak + max(noise_peak, full.peak.value)) // 2
    for n, s in enumerate(searches + [full]):
        s.cfg["threshold"] = threshold
        s.run([[rotated(plan[n][0])]] if n < 5 else [[qn]], 2046 * n)
        report(f"lanes {n}", s)
        phases.append(s.phases())
    for s, (offset, *_), in zip(searches[:4], plan):
        assert s.detect and s.peak.phase == offset
    assert not searches[4].detect and not full.detect
    write_searches("lanes", searches + [full], phases)
    return stream


def scenario_dwells():
    """A weak signal that one dwell misses and four aligned dwells find."""
    # amplitude and seed found by a search over 2 to 5 and seeds 301 to 303
    amplitude = 3.0
    seed = 301
    stream = synthesize(4 * 2046, 1, 700 * 2 ** 31, amplitude=amplitude, noise=40, seed=seed)
    q = quantised(stream)
    single = Search(0, 1, **window(688, 703)).run([[q[0:2046]]], 0)
    dwells = [q[2046 * d:2046 * (d + 1)] for d in range(4)]
    summed = Search(0, 1, dwells=4, **window(688, 703)).run([dwells], 2046)
    others = sorted(int(summed.sums[p]) for p in summed.phases() if abs(p - 700) > 1)
    threshold = (summed.peak.value + others[-1]) // 2
    assert summed.peak.value > others[-1] * 1.15
    print(f"dwells: amplitude {amplitude} seed {seed}")
    single.cfg["threshold"] = threshold
    summed.cfg["threshold"] = threshold
    single.run([[q[0:2046]]], 0)
    summed.run([dwells], 2046)
    report("dwells single", single)
    report("dwells summed", summed)
    assert summed.detect and summed.peak.phase == 700 and single.peak.phase != 700
    write_stream("dwells_stream.hex", stream)
    drifting = drifting_dwells()
    write_searches("dwells", [single, summed, drifting],
                   [single.phases(), summed.phases(), drifting.phases()])


def drifting_dwells():
    """Four dwells on chain 1 of a code whose Doppler moves it 1.7 half-chips between dwells."""
    gap = 4
    passes = 2
    # the replay ends within the second period after a dwell's start, so dwells are two periods apart
    spacing = 2 * tm.HALF_CHIPS
    earliest = tm.HALF_CHIPS + passes * 2046 // gap
    latest = tm.HALF_CHIPS + (passes * 2060 + 200) // gap
    assert tm.HALF_CHIPS + 512 < earliest and latest < spacing - 512
    delta = -900000
    increment = -300
    phase = 1100
    samples = 3 * spacing + tm.HALF_CHIPS
    # the first sample sits 0.75 half-chip into phase 1100, so that the code's slide within
    # each dwell and the rounding of the drift keep the peak there
    stream = synthesize(samples, 2, phase * 2 ** 31 + 3 * 2 ** 29, delta, increment / 65536, 0.3,
                        amplitude=8, noise=40, seed=601)
    write_stream("dwells_drift_stream.hex", stream)
    q = quantised(stream)
    dwells = [q[d * spacing:d * spacing + tm.HALF_CHIPS] for d in range(4)]
    starts = [d * spacing for d in range(4)]
    search = PacedSearch(1, 2, dwells=4, first=(phase - 8) // LANES, count=passes, dopp_start=increment,
                         code_start=delta, gap=gap, samples=samples, spacing=spacing)
    search.run([dwells], 0)
    # dwell 1 tells rounding from truncation, dwell 2 rounding from flooring
    drifts = [tm.drift(n, delta) for n in starts]
    assert drifts == [0, 2044, 2043, 2041]

    # the same dwells summed without their drift
    unaligned = tm.row_sums(dwells, replica(2), increment & 0xFFFF, starts, 0)
    unaligned_top = max(int(unaligned[p]) for p in search.phases())
    others = max(int(search.sums[p]) for p in search.phases() if abs(p - phase) > 1)
    assert search.peak.phase == phase and search.peak.value > 1.5 * max(unaligned_top, others)
    assert any(int(search.sums[p]) != int(unaligned[p]) for p in search.phases())
    search.cfg["threshold"] = (search.peak.value + max(unaligned_top, others)) // 2
    search.run([dwells], 0)
    report("dwells drift", search)
    print(f"dwells drift: drifts {drifts}, unaligned top {unaligned_top}, aligned off-peak top {others}")
    assert search.detect
    return search


def scenario_doppler(bins):
    """Handover at the last and largest Doppler bin, then the loops must hold it."""
    step = 60
    start = -1920
    increment = start + (bins - 1) * step
    code_start = -30000
    code_step = 1500
    delta = code_start + (bins - 1) * code_step
    rate = tm.RATE_NOMINAL + delta
    phase = 1500 * 2 ** 31 + 2 ** 29
    length = 2046 + 5 * 2046
    base = (-((phase + 2046 * rate) // tm.PERIOD_Q31)) % 256
    carrier = (increment * 65536 + 40000) / 2 ** 32
    data = [1, 1, -1, 1, -1, -1, 1, -1, -1, 1]
    stream = synthesize(length, 2, phase, delta, carrier, -0.06, 46, 24, 20, data, 1, base, seed=401)
    write_stream("doppler_stream.hex", stream)
    q = quantised(stream)
    search = Search(1, 2, bins=bins, handover=True, **window(1490, 1503), dopp_start=start,
                    dopp_step=step, code_start=code_start, code_step=code_step)
    rows = [[q[0:2046]] for _ in range(bins)]
    phases = search.phases()
    last = tm.row_sums(rows[-1], replica(2), increment & 0xFFFF)
    earlier = 0
    for b in range(bins - 1):
        sums = tm.row_sums(rows[b], replica(2), (start + b * step) & 0xFFFF)
        earlier = max(earlier, max(int(sums[p]) for p in phases))
    search.cfg["threshold"] = (max(int(last[p]) for p in phases) + earlier) // 2
    search.run(rows, 0)
    report("doppler", search)
    assert search.detect and search.rows == bins
    base_count = 2046 * (bins - 1)
    now = base_count + 2046
    search.handover(now)
    track = Track(1, 2, symbol_length=1)
    track.load(search)
    track_with_checks(track, lambda j: stream[j - base_count], now, base_count + length, extra=(now,))
    summary("doppler", track)
    neighbour = neighbour_bins()
    write_searches("doppler", [search, neighbour], [search.phases(), neighbour.phases()])
    track.write("doppler_track1.hex")


def neighbour_bins():
    """Chain 0 signal 20 dB over the threshold in bin 2 of four, with bin 1 already over it."""
    step = 48
    increment = 700
    code_step = 1500
    delta = 20000
    phase = 1234
    bins = 4
    # bin 1 lies 48 / 65536 * 2046 = 1.5 cycles a code period below the signal
    start = increment - 2 * step
    stream = synthesize(bins * tm.HALF_CHIPS, 1, phase * 2 ** 31, delta, increment / 65536, 0.1,
                        amplitude=24, noise=20, seed=411)
    write_stream("doppler_neighbour_stream.hex", stream)
    q = quantised(stream)
    rows = [[q[b * tm.HALF_CHIPS:(b + 1) * tm.HALF_CHIPS]] for b in range(bins)]
    search = Search(0, 1, bins=bins, handover=True, **window(1220, 1250), dopp_start=start, dopp_step=step,
                    code_start=delta - 2 * code_step, code_step=code_step)
    search.run(rows, 0)
    search.cfg["threshold"] = search.peak.value // 10
    search.run(rows, 0)
    report("doppler neighbour", search)
    tops = []
    for b in range(bins):
        sums = tm.row_sums(rows[b], replica(1), (start + b * step) & 0xFFFF)
        tops.append(max(int(sums[p]) for p in search.phases()))
    print(f"doppler neighbour: row tops {tops}")
    assert search.detect and search.peak.bin == 2 and search.peak.phase == phase
    assert tops[0] <= search.cfg["threshold"] < tops[1] < search.peak.value
    assert search.peak.stamp == 2 * tm.HALF_CHIPS
    search.handover(bins * tm.HALF_CHIPS)
    return search


def periodic_stream(code, p, cycles, data, seed, amplitude=44):
    return synthesize(2046, code, p * 2 ** 31, 0, cycles / 2046, 0.2, amplitude, 0, 20, [data], 1, 0, seed=seed)


def scenario_overlap(attempts):
    """Handovers back to back, then chain 1 handovers swept over chain 0 updates."""
    stream0 = periodic_stream(1, 500, 1, 1, 501)
    stream1 = periodic_stream(2, 1200, -2, -1, 502)
    write_stream("overlap_stream0.hex", stream0)
    write_stream("overlap_stream1.hex", stream1)
    q0 = quantised(stream0)
    q1 = quantised(stream1)
    search0 = Search(0, 1, handover=True, **window(496, 503), dopp_start=32, code_start=0)
    search1 = Search(1, 2, handover=True, **window(1200, 1210), dopp_start=-64, code_start=0)
    for s, q in ((search0, q0), (search1, q1)):
        s.run([[q]], 0)
        top = sorted(int(s.sums[p]) for p in s.phases())
        s.cfg["threshold"] = (top[-1] + top[-3]) // 2
        s.run([[q]], 0)
        s.handover(2046)
    report("overlap chain 0", search0)
    report("overlap chain 1", search1)
    assert search0.detect and search1.detect

    track0 = Track(0, 1, symbol_length=2)
    track0.load(search0)
    track1 = Track(1, 2, symbol_length=1)
    track1.load(search1)
    # chain 0 runs through the back-to-back phase and one period per attempt
    probe = _clone_chain(track0.model)
    for j in range(2046, 2046 + (attempts + 6) * 2046):
        probe.sample(j, *stream0[j % 2046])
    end0 = probe.period_ends[attempts + 4] + 1
    end1 = 2046 + 4 * 2046
    track_with_checks(track0, lambda j: stream0[j % 2046], 2046, end0)
    track_with_checks(track1, lambda j: stream1[j % 2046], 2046, end1)
    summary("overlap chain 0", track0)
    summary("overlap chain 1", track1)

    # the swept chain 1 handovers start on whole periods of chain 1
    repeat = Search(**_search_args(search1))
    repeat.run([[q1]], end1)
    repeat.handover(end1 + 2046)
    write_searches("overlap", [search0, search1, repeat], [search0.phases(), search1.phases(), []])
    track0.write("overlap_track0.hex")
    track1.write("overlap_track1.hex")
    scenario_own_handovers(stream0, end0)


def next_period_ends(chain, source, start, count):
    probe = _clone_chain(chain)
    probe.period_ends = []
    j = start
    while len(probe.period_ends) < count:
        probe.sample(j, *source(j))
        j += 1
    return probe.period_ends


def scenario_own_handovers(stream0, start, offsets=tuple(range(-1, 16))):
    """Chain 0 handed over again with ho_valid on each cycle of its own loop program.

    Every capture starts on the same period phase, so all searches find the
    same peak in one pass. The first handover starts the chain, the second
    places a burst of samples across the count read, and every later one
    hands over on the second period end after the previous load, whose dump
    is the first that is not discarded."""
    capture_phase = 146
    during_pass = 1400
    calibration_pass = 1700
    burst = 6
    source = lambda j: stream0[j % 2046]
    q0 = quantised(stream0)
    snapshot = [q0[(capture_phase + n) % 2046] for n in range(2046)]
    peak_phase = (500 + capture_phase) % 2046
    search = Search(0, 1, handover=True, **window(peak_phase, peak_phase), dopp_start=32, code_start=0)
    search.run([[snapshot]], 0)
    others = sorted(int(search.sums[p]) for p in search.phases() if p != search.peak.phase)
    search.cfg["threshold"] = (search.peak.value + others[-1]) // 2
    search.run([[snapshot]], 0)
    assert search.detect and search.peak.phase == peak_phase

    chain = tm.Chain(CHIPS[1], STATES, GAINS, 1)
    position = [0]

    def run_to(end):
        for j in range(position[0], end):
            chain.sample(j, *source(j))
        position[0] = max(position[0], end)

    # first handover from idle, then a burst across the count read
    first = start + (capture_phase - start) % 2046
    search.run([[snapshot]], first)
    chain.load(search.handover(first + 2046), search.increment(), search.delta())
    position[0] = first + 2046
    second = first + 2046
    burst_start = second + 2046 + calibration_pass
    ends = next_period_ends(chain, source, position[0], 2)
    assert second + 2046 < ends[1] < burst_start and burst_start + burst < ends[1] + 646
    full_program = ends[1]
    # Only the bench learns where the burst meets the count read. Nothing
    # checked depends on it: the next dump is discarded and the one after is
    # abandoned before its first output.
    run_to(burst_start + burst // 2)
    search.run([[snapshot]], second)
    chain.load(search.handover(burst_start + burst // 2), search.increment(), search.delta(), burst - burst // 2)
    position[0] = burst_start + burst

    attempts = []
    for offset in offsets:
        previous = position[0]
        end = next_period_ends(chain, source, previous, 2)[1]
        capture = end - 2046 - during_pass
        capture += (capture_phase - capture + 1023) % 2046 - 1023     # nearest start on the capture phase
        assert capture > previous and abs(end - 2046 - during_pass - capture) < 8
        run_to(end)
        k_before = chain.k
        records = len(chain.records)
        symbols = len(chain.symbols)
        chain.cut = offset
        run_to(end + 2)
        chain.cut = None
        search.run([[snapshot]], capture)
        phase = search.handover(end + 2)
        chain.load(phase, search.increment(), search.delta(), 1)
        position[0] = end + 3
        new_records = chain.records[records:]
        new_symbols = chain.symbols[symbols:]
        words = [offset & tm.MASK32, capture, end, end + 2, phase, k_before, chain.k, len(new_records)]
        for record in new_records + [(0, 0)] * (2 - len(new_records)):
            words += list(record)
        words += [len(new_symbols), (new_symbols + [0])[0] & 0xFF, 0, 0]
        attempts.append(words)

    # the first full program after the last handover replaces the rates
    final = next_period_ends(chain, source, position[0], 2)[1]
    run_to(final + 1)
    header = [start, first, second, calibration_pass, burst, len(attempts), during_pass, final,
              len(chain.records), len(chain.symbols), tm.u32(search.increment() << 16),
              tm.u32(tm.RATE_NOMINAL + search.delta()), tm.u32(search.delta()), chain.rho, chain.omega, full_program]
    words = header
    for attempt in attempts:
        words += attempt
    for record in chain.records:
        words += list(record)
    words += [s & 0xFF for s in chain.symbols]
    write_words("overlap_own_plan.hex", words)
    write_searches("overlap_own", [search], [[]])
    print(f"overlap own handovers: start {start}, captures from {first}, offsets {offsets[0]} to {offsets[-1]}, "
          f"{len(chain.records)} records, {len(chain.symbols)} symbols, final period end {final}, k {chain.k}")


def scenario_fifo():
    """Symbols into a stalled FIFO until it overflows, then drained."""
    stream = periodic_stream(1, 500, 1, 1, 501)
    q = quantised(stream)
    search = Search(0, 1, handover=True, **window(496, 503), dopp_start=32, code_start=0)
    search.run([[q]], 0)
    top = sorted(int(search.sums[p]) for p in search.phases())
    search.cfg["threshold"] = (top[-1] + top[-3]) // 2
    search.run([[q]], 0)
    search.handover(2046)
    gains = GAINS[:5] + (115,) + GAINS[6:]
    track = Track(0, 1, gains=gains, symbol_length=1)
    track.load(search)
    track_with_checks(track, lambda j: stream[j % 2046], 2046, 2046 + 12 * 2046)
    summary("fifo", track)
    assert len(track.model.symbols) >= 10
    assert any(abs(s) >= 127 for s in track.model.symbols)

    # chain 1 on a data pattern that repeats every eight periods, so that
    # neighbouring symbols differ in the FIFO
    length = 8 * 2046
    data = [1, 1, -1, 1, -1, -1, 1, -1]
    stream1 = synthesize(length, 2, 1200 * 2 ** 31, 0, -2 / 2046, 0.2, 44, 0, 20, data, 1, 0, seed=503)
    write_stream("fifo_stream1.hex", stream1)
    q1 = quantised(stream1)
    search1 = Search(1, 2, handover=True, **window(1200, 1210), dopp_start=-64, code_start=0)
    search1.run([[q1[0:2046]]], 0)
    top = sorted(int(search1.sums[p]) for p in search1.phases())
    search1.cfg["threshold"] = (top[-1] + top[-3]) // 2
    search1.run([[q1[0:2046]]], 0)
    report("fifo chain 1", search1)
    assert search1.detect
    search1.handover(2046)
    track1 = Track(1, 2, symbol_length=1)
    track1.load(search1)
    track_with_checks(track1, lambda j: stream1[j % length], 2046, 2046 + 12 * 2046)
    summary("fifo chain 1", track1)
    symbols = track1.model.symbols
    assert len(symbols) >= 10 and all(a != b for a, b in zip(symbols, symbols[1:8]))
    write_searches("fifo", [search, search1], [[], []])
    track.write("fifo_track0.hex")
    track1.write("fifo_track1.hex")
    words = dump_waits_plan([(track, lambda j: stream[j % 2046]), (track1, lambda j: stream1[j % length])])
    write_words("fifo_waits_plan.hex", words, note="written by tests/cases/generate.py from model/tucana_model.py")
    print(f"fifo dump waits: period ends {words[0]}, {words[1]}, {words[2]} and {words[8]}, {words[9]}, {words[10]}")


def dump_waits_plan(tracks):
    """Each chain on from the end of its track: a period end whose program
    runs at once, the next period end, the period end after it with the rates
    held, since that dump's loop program waits behind an issue, and the
    outputs of that program."""
    words = []
    for track, source in tracks:
        chain = _clone_chain(track.model)
        j = track.end
        while not chain.sample(j, *source(j)):
            j += 1
        free = j
        j += 1
        rates = (chain.rho, chain.omega)
        records = len(chain.history)
        symbols = len(chain.symbols)
        while not chain.sample(j, *source(j)):
            j += 1
        first = j
        assert len(chain.history) == records + 1 and len(chain.symbols) == symbols + 1
        dk, dc, omega, delta = chain.history[-1]
        symbol = chain.symbols[-1]
        chain.rho, chain.omega = rates
        j += 1
        while not chain.sample(j, *source(j)):
            j += 1
        words += [free, first, j, dk, dc, omega, delta, symbol & 0xFF]
    return words


def epoch_signal(chain, start, code, offset, amplitude, after_epoch, after_loss):
    """Samples that follow the chain's code phase with the long code of the
    period offset candidates ahead, removed after_epoch period ends after
    the first epoch; ends after_loss period ends into the loss."""
    source = _clone_chain(chain)
    source.period_ends = []
    true_index = (source.k + offset) % 256
    stream = []
    loss = None
    count = 0
    j = start
    while True:
        h = source.phi >> 31
        if loss is None:
            chip = 1 - 2 * int(CHIPS[code][h >> 1])
            lc = 1 - 2 * int(long_bits(true_index)[h >> 1])
            sample = (amplitude * chip, amplitude * lc)
        else:
            sample = (0, 0)
        stream.append(sample)
        j += 1
        if not source.sample(j - 1, *sample):
            continue
        true_index = (true_index + 1) % 256
        if source.epochs or loss is not None:
            count += 1
        if loss is None and count == after_epoch + 1:
            loss = j
            count = 0
        elif loss is not None and count == after_loss:
            return stream, loss, source
        if len(source.period_ends) > 4 * offset + 40:
            return stream, None, source


def scenario_epoch(offset=6, hold=2, after_epoch=2, after_loss=2):
    """Long-code epoch search on chain 0 at the largest code rate.

    The chain is handed over at a code rate of 2^32 - 1, so a code period
    takes 1,023 samples, and always-slip verdicts on zero samples step its
    period index close to 256. The received signal then follows the chain's
    own code phase with the long code of the period offset candidates ahead.
    The true candidate is accepted, the true epoch follows hold period ends
    later, and the signal is removed after_epoch period ends after that."""
    code = 1
    threshold = 20000
    amplitude = 48
    acquisition = synthesize(2046, code, 300 * 2 ** 31, amplitude=amplitude)
    q = quantised(acquisition)
    search = Search(0, code, handover=True, **window(300, 300), dopp_start=0, code_start=0x7FFFFFFF)
    search.run([[q]], 0)
    others = sorted(int(search.sums[p]) for p in search.phases() if p != search.peak.phase)
    search.cfg["threshold"] = (search.peak.value + others[-1]) // 2
    search.run([[q]], 0)
    assert search.detect and search.peak.phase == 300
    now = 2046
    search.handover(now)

    gains = (0, 0, 0, 0, 0, 0, 0x7FFFFFFF)
    chain = tm.Chain(CHIPS[code], STATES, gains, 0)
    chain.load(search.phase, search.increment(), search.delta())

    # zero samples up to the period end from which the true epoch comes hold periods after the lock
    j = now
    while True:
        period_end = chain.sample(j, 0, 0)
        j += 1
        if not period_end or chain.k < 256 - 3 * offset - 2 * hold - 12:
            continue
        assert chain.k < 256 - offset
        trial = _clone_chain(chain)
        trial.loop.lct = threshold
        stream, loss, source = epoch_signal(trial, j, code, offset, amplitude, after_epoch, after_loss)
        if loss is None:
            continue
        first_lock = chain_lock_start(trial, stream, j)
        if first_lock is not None and source.period_ends.index(source.epochs[0]) - first_lock == hold:
            break
    prelude = j - now
    start = j
    pending = chain.slip_pending
    candidate = chain.k
    chain.loop.lct = threshold
    chain.period_ends = []
    chain.history = []
    chain.records = []
    chain.symbols = []
    end = start + len(stream)
    write_stream("epoch_stream.hex", acquisition + stream)

    # period ends with the period index, the lock after the verdict and the epochs so far
    periods = []
    probe = _clone_chain(chain)
    for j in range(start, end):
        if probe.sample(j, *stream[j - start]):
            periods.append([j, probe.k, probe.lock, len(probe.epochs)])
    track = Track(0, code, gains=gains[:6] + (threshold,), symbol_length=0)
    track.model = chain
    track_with_checks(track, lambda j: stream[j - start], start, end)
    accepted = next(n for n, p in enumerate(periods) if p[2])
    lost = next(n for n, p in enumerate(periods) if n > accepted and not p[2])
    assert all(p[2] for p in periods[accepted:lost]) and not any(p[2] for p in periods[lost:])
    assert len(chain.epochs) == 1 and periods[accepted][0] < chain.epochs[0] < periods[lost][0]

    # each candidate is held for two periods and judged on the second, the
    # first judged period being the first or the second of the search
    assert accepted == 2 * offset - pending, (accepted, pending)
    header = [prelude, start, end, 0x7FFFFFFF, threshold, len(periods), accepted, lost, chain.epochs[0], loss,
              tm.u32(tm.RATE_NOMINAL + search.delta()), candidate, pending, offset, 0, 0]
    words = header + [w for p in periods for w in p]
    write_words("epoch_plan.hex", words)
    write_searches("epoch", [search], [[]])
    track.write("epoch_track0.hex")
    print(f"epoch: prelude {prelude} samples, search phase {start} to {end}, candidate {candidate}, "
          f"offset {offset}, accepted at period end {accepted} (k {periods[accepted][1]}), "
          f"epoch at sample {chain.epochs[0]}, lost at period end {lost}")


def chain_lock_start(chain, stream, start):
    probe = _clone_chain(chain)
    probe.period_ends = []
    for j, sample in enumerate(stream):
        if probe.sample(start + j, *sample) and probe.lock:
            return len(probe.period_ends) - 1
    return None


def scenario_saturation():
    """Sums that saturate on a code with repeated 33-chip blocks, and ALU limits."""
    code = 3
    samples = []
    for n in range(2046):
        chip = 1 - 2 * int(CHIPS[code][((n + 10) % 2046) >> 1])
        samples.append((112 * chip, -112 * chip))
    write_stream("saturation_stream.hex", samples)
    q = quantised(samples)
    search = Search(0, code, bins=2, dwells=3, **window(0, 143), dopp_start=0, dopp_step=0,
                    code_start=1000, code_step=5000, threshold=65535)
    search.run([[q, q, q], [q, q, q]], 0)
    report("saturation", search)
    assert search.peak.value == 65535 and search.peak.phase == 10 and search.peak.bin == 0
    assert not search.detect and search.rows == 2

    # equal saturated sums in both rows, the second row's at a lower phase
    tie = [samples[(n - 6) % 2046] for n in range(2046)]
    write_stream("saturation_tie.hex", tie)
    qt = quantised(tie)
    ties = Search(0, code, bins=2, dwells=3, **window(0, 15), dopp_start=0, dopp_step=0,
                  code_start=1000, code_step=5000, threshold=65535)
    # the first row starts after the six dwells above
    ties.run([[q, q, q], [qt, qt, qt]], 6 * 2046)
    report("saturation tie", ties)
    assert ties.peak.value == 65535 and ties.peak.phase == 4 and ties.peak.bin == 1
    assert not ties.detect and ties.rows == 2
    write_searches("saturation", [search, ties], [search.phases(), ties.phases()])

    # operations issued from LE_ISSUE: opcode, a, b, repeats
    cases = [
        (2, 0x7FFF0000, 0x00000100, 300),
        (2, 0x80000100, 0xFFFFFF00, 3),
        (1, 0x7FFFFFFF, 0x00000001, 1),
        (3, 0x80000000, 0x00000001, 1),
        (4, 0x80000005, 0x00000010, 1),
        (4, 0x7FFFFFF0, 0xFFFFFF00, 1),
        (5, 0x12345678, 0x0, 1),
        (6, tm.PERIOD_Q21 - 5, 9, 1),
        (6, tm.PERIOD_Q21 - 1, tm.PERIOD_Q21 - 1, 1),
        (7, 3, 0xFFFFFFF0, 1),
        (7, tm.PERIOD_Q21 - 2, 0x10, 1),
        (8, 4, 0x10, 1),
        (8, 0x10, 4, 1),
        (9, 0xFFFFFFFF, 0x00000001, 1),
        (9, 0x00000001, 0xFFFFFFFF, 1),
        (10, 0x00000190, 0x0, 1),
        (10, 0xFFFFFE00, 0x0, 1),
        (10, 0x00000012, 0x0, 1),
        (0, 0x11111111, 0x22222222, 1),
        (15, 0x11111111, 0x22222222, 1),
    ]
    words = [len(cases), 0, 0, 0]
    for opcode, a, b, repeats in cases:
        value = a
        for _ in range(repeats):
            result = tm.alu(opcode, value, b)
            value = value if result is None else result
        words += [opcode, a, b, repeats, value, 0, 0, 0]
    write_words("saturation_alu.hex", words)


# Operations of the ERRORS plan: a dropped dump of the chains in the mask, a
# bus write, a bus reset, and a core reset with the dumps of the chains in the
# mask due while it lasts
DROP, WRITE, BUS_RESET, CORE_RESET = 1, 2, 3, 4
WINDOW = 2
PLAN_WORDS = []

AXI_STEPS = [(DROP, 1), (WRITE, 0x1F), (WRITE, 0x20), (CORE_RESET, 0),
             (DROP, 1), (WRITE, 0x00), (WRITE, 0x40), (WRITE, 0x20), (WRITE, 0x08),
             (DROP, 2), (WRITE, 0x08), (WRITE, 0x40), (DROP, 3), (WRITE, 0x7F)]
RESET_STEPS = [(CORE_RESET, 0), (DROP, 3), (WRITE, 0x20), (DROP, 1), (BUS_RESET, 0),
               (WRITE, 0x40), (DROP, 2), (CORE_RESET, 1)]


def error_steps(steps):
    flags = tm.ErrorFlags()
    words = []
    for operation, value in steps:
        if operation == DROP:
            flags.cycle(events=tm.dropped_dumps([c for c in (0, 1) if value >> c & 1]))
        elif operation == WRITE:
            flags.cycle(clear=value)
        elif operation == BUS_RESET:
            flags.bus_reset()
        else:
            flags.cycle(events=tm.dropped_dumps([c for c in (0, 1) if value >> c & 1]), core_reset=True)
        words += [operation, value, flags.value, 0]
    return words


def scenario_errors(stream):
    """Both chains handed over at the largest code rate, so that a period takes
    1,023 samples, and the ERRORS values that the model gives for the steps and
    the access sweeps of the axi and resets runs."""
    q = quantised(stream)
    searches = []
    for c in (0, 1):
        search = Search(c, 0, handover=True, first=0, count=1, code_start=0x7FFFFFFF, threshold=0)
        search.run([[q]], 0)
        assert search.detect and search.increment() == 0
        search.handover(2046)
        searches.append(search)
    write_searches("errors", searches, [[], []])

    # Both chains load the same phase at the same count. The bench takes every
    # period end from the first and the period, so the model must keep both
    # for as many periods as the runs use.
    chain = tm.Chain(CHIPS[0], STATES, (0,) * 7, 1)
    chain.load(searches[0].phase, 0, searches[0].delta())
    for j in range(2046, 2046 + 200 * 1023):
        chain.sample(j, *stream[j % 2046])
    ends = chain.period_ends
    period = ends[1] - ends[0]
    assert period == 1023 and all(b - a == period for a, b in zip(ends, ends[1:]))

    dump = tm.dropped_dumps([0])
    overflow = tm.SYMBOL_OVERFLOW[0]
    writes = (tm.CHAIN_DUMP_DROPPED[0], tm.DUMP_DROPPED)
    table = []
    for k in range(-WINDOW, WINDOW + 1):
        table += [tm.access_against_event(dump, False, 0, k),
                  tm.access_against_event(dump, True, writes[0], k),
                  tm.access_against_event(dump, True, writes[1], k),
                  tm.access_against_event(overflow, False, 0, k),
                  tm.access_against_event(overflow, True, overflow, k), 0, 0, 0]
    axi = error_steps(AXI_STEPS)
    resets = error_steps(RESET_STEPS)
    start = 16 + len(table)
    header = [tm.id_value(16), tm.id_value(24), tm.id_value(32), ends[0], period, WINDOW,
              dump, writes[0], writes[1], overflow, overflow,
              len(AXI_STEPS), start, len(RESET_STEPS), start + len(axi), ends[-1]]
    words = header + table + axi + resets
    assert not PLAN_WORDS or PLAN_WORDS == words
    PLAN_WORDS[:] = words
    write_words("errors_plan.hex", words, note="written by tests/cases/generate.py from model/tucana_model.py")
    print(f"errors: handover phase {searches[0].phase:08x}, period ends {ends[0]} + {period} n up to {ends[-1]}")


def scenario_workload():
    """Dependent ADDS repeats timed through LE_ISSUE."""
    repeats = 256
    value = 0x00010000
    for _ in range(repeats):
        value = tm.alu(2, value, 0x00123457)
    write_words("workload_issue.hex", [2, 0x00010000, 0x00123457, repeats, value, 0, 0, 0])


def main():
    global LANES
    write_words("codes.hex", CODE_WORDS, 16)
    write_words("long_states.hex", STATES)
    scenario_workload()
    for LANES in (16, 24, 32):
        print(f"{LANES} lanes")
        stream0, _ = scenario_normal()
        scenario_sweep(stream0)
        scenario_fifo()
        lanes_stream = scenario_lanes()
        scenario_errors(lanes_stream)
        scenario_dwells()
        scenario_doppler(64)
        scenario_overlap(12)
        scenario_saturation()
        scenario_epoch()


if __name__ == "__main__":
    main()
