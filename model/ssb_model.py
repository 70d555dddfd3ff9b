# ============================================================================
# ssb_model.py  -  bit-exact reference model of the SSB search engine
# ============================================================================

from collections import namedtuple
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

import tables


# ============================================================================
# Sizes and registers
# ============================================================================

BURSTS             = 12
WINDOW             = 160
REGION             = 2 * WINDOW
BANKS              = 4
BANK_WORDS         = 512
TRAJECTORIES       = 8
LAST_LAG           = 15
ROOTS              = 3
RATES              = 4
CANDIDATES         = 4
FFT_SIZE           = 128
SUBCARRIERS        = 127
CELL_GROUPS        = 336
MAX_START          = 16
ROUNDS_PER_JOB     = BURSTS // BANKS

CTRL               = 0x004
STATUS             = 0x008
IRQ_EN             = 0x00C
CAPCFG             = 0x010
RATE_STEP          = 0x014
TIMESTAMP          = 0x040
TRAJ               = 0x100
CAND               = 0x200

CTRL_CAPTURE       = 0x1
CTRL_AUTO          = 0x4
STATUS_CAND_READY  = 1 << 3
STATUS_DONE        = 1 << 4
STATUS_ERROR       = 1 << 5
STATUS_STROBE_LOST = 1 << 7


# ============================================================================
# Fixed-point helpers
# ============================================================================

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def check_width(value, width, what):
    limit = 1 << (width - 1)
    if isinstance(value, int):
        low = high = value
    else:
        values = np.asarray(value)
        low, high = values.min(), values.max()
    if low < -limit or high >= limit:
        raise ValueError(f"{what} does not fit {width} bits signed")
    return value


def check_unsigned(value, width, what):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{what} = {value} does not fit {width} bits unsigned")
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def bit_reverse7(value):
    return int(f"{value:07b}"[::-1], 2)


# ============================================================================
# Settings
# ============================================================================

@dataclass(frozen=True)
class Trajectory:
    delay0: int = 0
    drift: int = 0
    freq: int = 0
    rate: int = 0

    def check(self):
        if not 0 <= self.delay0 < 32:
            raise ValueError("DELAY0 is 5 bits unsigned")
        check_width(self.drift, 8, "DRIFT")
        check_width(self.freq, 24, "F0")
        check_width(self.rate, 16, "R")


@dataclass
class Settings:
    trajectories: list
    pss_delay: int = 8
    sss_gap: int = 114
    rate_step: int = 0
    lags: int = 4

    def check(self):
        if len(self.trajectories) != TRAJECTORIES:
            raise ValueError("eight trajectories are needed")
        for trajectory in self.trajectories:
            trajectory.check()
        if not 3 <= self.lags <= 6:
            raise ValueError("LAGS must be 3 to 6")
        if not (0 <= self.pss_delay < 1024 and 0 <= self.sss_gap < 1024):
            raise ValueError("PSS_DELAY and SSS_GAP are 10 bits")
        if not 0 <= self.rate_step < 256:
            raise ValueError("RATE_STEP is 8 bits")

    @property
    def groups(self):
        return -(-(LAST_LAG + 1) // self.lags)

    def register_writes(self):
        writes = [
            (CAPCFG, self.pss_delay | self.sss_gap << 16),
            (RATE_STEP, self.rate_step),
        ]
        for number, trajectory in enumerate(self.trajectories):
            base = TRAJ + 16 * number
            writes.append((base, trajectory.delay0 | (trajectory.drift & 0xFF) << 8))
            writes.append((base + 4, trajectory.freq & 0xFFFFFF))
            writes.append((base + 8, trajectory.rate & 0xFFFF))
        writes.append((IRQ_EN, STATUS_CAND_READY | STATUS_DONE | STATUS_ERROR))
        writes.append((CTRL, CTRL_AUTO | CTRL_CAPTURE))
        return writes


# ============================================================================
# Capture
# ============================================================================

Cycle = namedtuple("Cycle", "strobe valid i q")


@dataclass
class Capture:
    banks: list
    timestamps: list
    bursts: int
    strobe_lost: bool
    last_cycle: int


def store_sample(banks, burst, address, sample_i, sample_q):
    bank = banks[burst % BANKS]
    word = WINDOW * (burst // BANKS) + address // 2
    shift = 16 * (address % 2)
    sample = (sample_q & 0xFF) << 8 | (sample_i & 0xFF)
    bank[word] = (bank[word] & ~(0xFFFF << shift)) | sample << shift


def capture(cycles, pss_delay, sss_gap):
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    timestamps = []
    sss_start = pss_delay + WINDOW + sss_gap
    burst_end = sss_start + WINDOW

    valid_count = 0
    origin = 0
    started = 0
    completed = 0
    in_burst = False
    index = 0
    strobe_lost = False
    last_cycle = None

    for number, cycle in enumerate(cycles):

        # The burst runs from its strobe to its last SSS sample, inclusive
        if cycle.strobe:
            if in_burst:
                strobe_lost = True
            elif started < BURSTS:
                in_burst = True
                index = 0
                started += 1

        if not cycle.valid:
            continue

        if in_burst:
            burst = started - 1
            if index == 0:
                if burst == 0:
                    origin = valid_count
                timestamps.append((valid_count - origin) % (1 << 20))
            if pss_delay <= index < pss_delay + WINDOW:
                store_sample(banks, burst, index - pss_delay, cycle.i, cycle.q)
            elif sss_start <= index < burst_end:
                store_sample(banks, burst, WINDOW + index - sss_start, cycle.i, cycle.q)
            index += 1
            if index == burst_end:
                in_burst = False
                completed += 1
                if completed == BURSTS:
                    last_cycle = number

        valid_count += 1

    return Capture(banks, timestamps, completed, strobe_lost, last_cycle)


def read_samples(bank, address, count):
    halves = [(bank[sample >> 1] >> (16 * (sample & 1))) & 0xFFFF
              for sample in range(address, address + count)]
    sample_i = np.array([to_signed(half, 8) for half in halves], dtype=np.int64)
    sample_q = np.array([to_signed(half >> 8, 8) for half in halves], dtype=np.int64)
    return sample_i, sample_q


# ============================================================================
# Pass parameters
# ============================================================================

PassParameters = namedtuple("PassParameters", "start phase freq")


def pass_parameters(trajectory, burst, timestamp, offset=0):
    """Parameters of a pass whose first sample lies offset + s_b samples after sample 0 of the burst."""
    start = min(max(trajectory.delay0 + ((trajectory.drift * burst) >> 4), 0), MAX_START)
    time = check_unsigned(timestamp + offset + start, 21, "T")
    product = check_width(trajectory.rate * time, 37, "R x T")
    freq = (trajectory.freq * (1 << 16) + product) % (1 << 40)
    slope = trajectory.freq * (1 << 8) + (product >> 9)
    phase = ((slope * time) % (1 << 32)) >> 8
    return PassParameters(start, phase, freq)


# ============================================================================
# Lane
# ============================================================================

NCO_COS = np.array(tables.NCO_COS, dtype=np.int64)
NCO_SIN = np.array(tables.NCO_SIN, dtype=np.int64)
REF_A = 1 - 2 * np.array(tables.PSS_REF_I, dtype=np.int64)
REF_B = 1 - 2 * np.array(tables.PSS_REF_Q, dtype=np.int64)


def dechirp(sample_i, sample_q, phase, freq, rate):
    steps = np.arange(len(sample_i), dtype=np.int64)
    frequencies = (freq + rate * steps) % (1 << 40)
    increments = np.concatenate(([0], np.cumsum(frequencies[:-1] >> 16)))
    phases = (phase + increments) % (1 << 24)

    cosine = NCO_COS[phases >> 16]
    sine = NCO_SIN[phases >> 16]
    out_i = (sample_i * cosine + sample_q * sine) >> 7
    out_q = (sample_q * cosine - sample_i * sine) >> 7
    check_width(out_i, 9, "yI")
    check_width(out_q, 9, "yQ")
    return out_i, out_q


def pss_correlate(out_i, out_q, lags):
    """C_I and C_Q as arrays indexed [lag][root]."""
    window_i = np.stack([out_i[lag:lag + FFT_SIZE] for lag in range(lags)])
    window_q = np.stack([out_q[lag:lag + FFT_SIZE] for lag in range(lags)])
    sum_i = window_i @ REF_A.T + window_q @ REF_B.T
    sum_q = window_q @ REF_A.T - window_i @ REF_B.T
    check_width(sum_i, 18, "C_I")
    check_width(sum_q, 18, "C_Q")
    return sum_i, sum_q


def lane_pass(bank, address, count, parameters, rate):
    sample_i, sample_q = read_samples(bank, address, count)
    return dechirp(sample_i, sample_q, parameters.phase, parameters.freq, rate)


# ============================================================================
# Combiner
# ============================================================================

def rotation_index(burst, hypothesis, rate_step):
    return ((hypothesis - 2) * rate_step * burst * burst) % 256


def rotate(value_i, value_q, psi):
    check_width(value_i, 18, "L_I")
    check_width(value_q, 18, "L_Q")
    cosine = tables.ROT_COS[psi]
    sine = tables.ROT_SIN[psi]
    rotated_i = check_width((value_i * cosine + value_q * sine) >> 12, 16, "rI")
    rotated_q = check_width((value_q * cosine - value_i * sine) >> 12, 16, "rQ")
    return rotated_i, rotated_q


def accumulate(bank, address, rotated, first):
    if first:
        bank[address] = rotated
        return
    if bank[address] is None:
        raise ValueError(f"metric {address} accumulated before its first write")
    old_i, old_q = bank[address]
    bank[address] = (sat16(old_i + rotated[0]), sat16(old_q + rotated[1]))


def metric_address(trajectory, lag, hypothesis):
    return trajectory << 6 | lag << 2 | hypothesis


# ============================================================================
# PSS search
# ============================================================================

Update = namedtuple("Update", "root address burst first")


@dataclass
class Search:
    metrics: list
    lane_results: dict
    updates: list


def search(capture_result, settings):
    lags = settings.lags
    timestamps = capture_result.timestamps
    metrics = [[None] * BANK_WORDS for _ in range(ROOTS)]
    lane_results = {}
    updates = []

    for number, trajectory in enumerate(settings.trajectories):
        for group in range(settings.groups):
            for round_index in range(ROUNDS_PER_JOB):

                # Lane passes
                results = []
                for lane in range(BANKS):
                    burst = BANKS * round_index + lane
                    parameters = pass_parameters(trajectory, burst, timestamps[burst],
                                                 settings.pss_delay + lags * group)
                    address = REGION * round_index + parameters.start + lags * group
                    out_i, out_q = lane_pass(capture_result.banks[lane], address,
                                             FFT_SIZE + lags - 1, parameters, trajectory.rate)
                    results.append(pss_correlate(out_i, out_q, lags))
                lane_results[number, group, round_index] = results

                # Drain, lag outer, lane inner
                for root in range(ROOTS):
                    for offset in range(lags):
                        lag = lags * group + offset
                        if lag > LAST_LAG:
                            continue
                        for hypothesis in range(RATES):
                            address = metric_address(number, lag, hypothesis)
                            for lane in range(BANKS):
                                burst = BANKS * round_index + lane
                                sum_i, sum_q = results[lane]
                                psi = rotation_index(burst, hypothesis, settings.rate_step)
                                rotated = rotate(int(sum_i[offset, root]), int(sum_q[offset, root]), psi)
                                accumulate(metrics[root], address, rotated, burst == 0)
                                updates.append(Update(root, address, burst, burst == 0))

    return Search(metrics, lane_results, updates)


# ============================================================================
# Peak sorter
# ============================================================================

@dataclass
class Candidate:
    root: int
    address: int
    magnitude: int
    sum_i: int
    sum_q: int
    nid1: int = 0
    correlation: int = 0

    @property
    def trajectory(self):
        return self.address >> 6

    @property
    def lag(self):
        return (self.address >> 2) & 0xF

    @property
    def hypothesis(self):
        return self.address & 0x3


def sort_peaks(metrics):
    kept = []
    for address in range(BANK_WORDS):
        for root in range(ROOTS):
            sum_i, sum_q = metrics[root][address]
            magnitude = sum_i * sum_i + sum_q * sum_q

            # Equal magnitudes keep the one taken first ahead. A list that is
            # not yet full takes any metric, so a search of zeros still gives
            # four candidates.
            position = len(kept)
            for place, entry in enumerate(kept):
                if magnitude > entry.magnitude:
                    position = place
                    break
            if position < CANDIDATES:
                kept.insert(position, Candidate(root, address, magnitude, sum_i, sum_q))
                del kept[CANDIDATES:]
    return kept


# ============================================================================
# SSS stage
# ============================================================================

def fft128(inputs):
    """Seven radix-2 stages on y(n) x 32. Returns X(k) and each stage's output."""
    halves = [[(0, 0)] * FFT_SIZE, [(0, 0)] * FFT_SIZE]
    for index, (value_i, value_q) in enumerate(inputs):
        halves[0][bit_reverse7(index)] = (32 * value_i, 32 * value_q)

    stages = []
    for stage in range(7):
        source = halves[stage % 2]
        target = halves[1 - stage % 2]
        span = 1 << stage
        for group in range(0, FFT_SIZE, 2 * span):
            for butterfly in range(span):
                twiddle = butterfly << (6 - stage)
                weight_re = tables.FFT_W_RE[twiddle]
                weight_im = tables.FFT_W_IM[twiddle]
                upper_i, upper_q = source[group + butterfly]
                lower_i, lower_q = source[group + butterfly + span]
                product_i = (lower_i * weight_re - lower_q * weight_im) >> 14
                product_q = (lower_i * weight_im + lower_q * weight_re) >> 14
                target[group + butterfly] = ((upper_i + product_i) >> 1,
                                             (upper_q + product_q) >> 1)
                target[group + butterfly + span] = ((upper_i - product_i) >> 1,
                                                    (upper_q - product_q) >> 1)
        check_width(target, 16, f"FFT stage {stage}")
        stages.append(list(target))
    return halves[1], stages


@lru_cache(maxsize=None)
def sss_matrix(nid2):
    return np.array([tables.sss_sequence(nid1, nid2) for nid1 in range(CELL_GROUPS)],
                    dtype=np.int64)


def sss_reference(sums, pss_i, pss_q):
    references = [(sum_i * pss_i + sum_q * pss_q) >> 15 for sum_i, sum_q in sums]
    return check_width(references, 18, "z")


def sss_correlate(references, nid2):
    correlations = sss_matrix(nid2) @ np.array(references, dtype=np.int64)
    check_width(correlations, 25, "SSS correlation")
    return int(np.argmax(correlations)), correlations


@dataclass
class SssTrace:
    fft_inputs: list = field(default_factory=list)
    fft_stages: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    references: list = field(default_factory=list)
    correlations: list = field(default_factory=list)


def sss_stage(capture_result, settings, candidates, bank):
    """Runs every candidate in turn on metric bank 0, which it overwrites."""
    traces = []
    for number, candidate in enumerate(candidates):
        trace = SssTrace()
        trajectory = settings.trajectories[candidate.trajectory]
        base = SUBCARRIERS * number

        for burst in range(BURSTS):
            timestamp = capture_result.timestamps[burst]
            offset = settings.pss_delay + WINDOW + settings.sss_gap + candidate.lag
            parameters = pass_parameters(trajectory, burst, timestamp, offset)
            address = REGION * (burst // BANKS) + WINDOW + parameters.start + candidate.lag
            out_i, out_q = lane_pass(capture_result.banks[burst % BANKS], address,
                                     FFT_SIZE, parameters, trajectory.rate)
            inputs = list(zip(out_i.tolist(), out_q.tolist()))
            spectrum, stages = fft128(inputs)

            psi = rotation_index(burst, candidate.hypothesis, settings.rate_step)
            for subcarrier in range(SUBCARRIERS):
                value_i, value_q = spectrum[tables.subcarrier_bin(subcarrier)]
                rotated = rotate(4 * value_i, 4 * value_q, psi)
                accumulate(bank, base + subcarrier, rotated, burst == 0)

            trace.fft_inputs.append(inputs)
            trace.fft_stages.append(stages)
            trace.sums.append(bank[base:base + SUBCARRIERS])

        references = sss_reference(bank[base:base + SUBCARRIERS], candidate.sum_i, candidate.sum_q)
        best, correlations = sss_correlate(references, candidate.root)
        candidate.nid1 = best
        candidate.correlation = int(correlations[best])
        trace.references = references
        trace.correlations = correlations.tolist()
        traces.append(trace)
    return traces


# ============================================================================
# Whole engine
# ============================================================================

@dataclass
class Result:
    capture: Capture
    search: Search
    metrics: list
    candidates: list
    sss: list

    def register_reads(self):
        status = STATUS_CAND_READY | STATUS_DONE | self.capture.bursts << 8
        if self.capture.strobe_lost:
            status |= STATUS_STROBE_LOST
        reads = [(STATUS, status)]
        for burst, timestamp in enumerate(self.capture.timestamps):
            reads.append((TIMESTAMP + 4 * burst, timestamp))
        for number, candidate in enumerate(self.candidates):
            base = CAND + 16 * number
            info = candidate.address | candidate.root << 12 | candidate.nid1 << 16 | 1 << 31
            reads.append((base, info))
            reads.append((base + 4, candidate.magnitude))
            reads.append((base + 8, (candidate.sum_i & 0xFFFF) | (candidate.sum_q & 0xFFFF) << 16))
            reads.append((base + 12, candidate.correlation & 0xFFFFFFFF))
        return reads


def run(cycles, settings):
    settings.check()
    captured = capture(cycles, settings.pss_delay, settings.sss_gap)
    if captured.bursts != BURSTS:
        raise ValueError(f"stimulus holds {captured.bursts} bursts, not {BURSTS}")

    searched = search(captured, settings)
    metrics = [list(bank) for bank in searched.metrics]
    candidates = sort_peaks(searched.metrics)
    traces = sss_stage(captured, settings, candidates, searched.metrics[0])
    return Result(captured, searched, metrics, candidates, traces)
