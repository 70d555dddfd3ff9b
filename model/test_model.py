# ============================================================================
# test_model.py  -  checks of the reference model against first principles
# ============================================================================

import math
import pathlib
import re

import numpy as np
import pytest

import gen_cases
import ssb_model as model
import tables
from ssb_model import Cycle, Settings, Trajectory

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ssb_tables_pkg.sv"


# ============================================================================
# Tables
# ============================================================================

def fresh_pss_signs(root):
    bits = [0, 1, 1, 0, 1, 1, 1]
    while len(bits) < 127:
        bits.append((bits[-3] + bits[-7]) % 2)
    spectrum = np.zeros(128, dtype=complex)
    for m in range(127):
        spectrum[(m + 64) % 128] = 1 - 2 * bits[(m + 43 * root) % 127]
    samples = np.fft.ifft(spectrum) * 128
    return ([int(value < -1e-9) for value in samples.real],
            [int(value < -1e-9) for value in samples.imag])


def package_rows(name):
    text = PACKAGE.read_text()
    digits = re.search(rf"{name} =\s*\d+'h([0-9a-f]+);", text).group(1)
    value = int(digits, 16)
    return [[(value >> (128 * root + n)) & 1 for n in range(128)] for root in range(3)]


def test_pss_references_match_a_fresh_computation():
    for root in range(3):
        signs_i, signs_q = fresh_pss_signs(root)
        assert tables.PSS_REF_I[root] == signs_i
        assert tables.PSS_REF_Q[root] == signs_q
    assert package_rows("PSS_REF_I") == tables.PSS_REF_I
    assert package_rows("PSS_REF_Q") == tables.PSS_REF_Q


# ============================================================================
# Capture and pass parameters
# ============================================================================

def test_capture_follows_strobes_gaps_and_windows():
    pss_delay, sss_gap = 3, 5
    length = pss_delay + 2 * model.WINDOW + sss_gap
    cycles = [Cycle(0, 1, 1, 1)] * 7
    starts = []
    count = 7
    for burst in range(model.BURSTS + 1):

        # Burst 2 strobes in an idle cycle, and burst 5 sees a second strobe
        if burst == 2:
            cycles.append(Cycle(1, 0, 99, 99))
            cycles.append(Cycle(0, 0, 98, 98))
        starts.append(count)
        index = 0
        while count < starts[-1] + length + 10:
            strobe = int(index == 0 and burst != 2) or int(burst == 5 and index == 40)
            if index % 17 == 9:
                cycles.append(Cycle(strobe, 0, -1, -1))
            else:
                cycles.append(Cycle(strobe, 1, count % 256 - 128, (count >> 8) - 128))
                count += 1
            index += 1

    captured = model.capture(cycles, pss_delay, sss_gap)
    assert captured.bursts == model.BURSTS
    assert captured.strobe_lost
    assert captured.timestamps == [start - starts[0] for start in starts[:model.BURSTS]]

    for burst in (0, 2, 5, 11):
        for address in (0, 1, 159, 160, 161, 319):
            sample = address + pss_delay if address < model.WINDOW else address + pss_delay + sss_gap
            expected = starts[burst] + sample
            word = model.WINDOW * (burst // 4) + address // 2
            half = (captured.banks[burst % 4][word] >> (16 * (address % 2))) & 0xFFFF
            assert half == ((expected >> 8) - 128 & 0xFF) << 8 | (expected % 256 - 128 & 0xFF)


def test_pass_parameters_follow_the_trajectory():
    rng = np.random.default_rng(7)
    for _ in range(200):
        trajectory = Trajectory(delay0=int(rng.integers(0, 32)),
                                drift=int(rng.integers(-128, 128)),
                                freq=int(rng.integers(-2**23, 2**23)),
                                rate=int(rng.integers(-2**15, 2**15)))
        burst = int(rng.integers(0, 12))
        timestamp = int(rng.integers(0, 2**20))
        offset = int(rng.integers(0, 2**11))
        parameters = model.pass_parameters(trajectory, burst, timestamp, offset)

        start = trajectory.delay0 + math.floor(trajectory.drift * burst / 16)
        assert parameters.start == min(max(start, 0), 16)

        timestamp += offset + parameters.start
        cycles = trajectory.freq * timestamp / 2**24 + trajectory.rate * timestamp**2 / 2**41
        error = (parameters.phase / 2**24 - cycles + 0.5) % 1 - 0.5
        assert abs(error) < 2**-11
        freq = trajectory.freq * 2**16 + trajectory.rate * timestamp
        assert parameters.freq == freq % 2**40


# ============================================================================
# Lane
# ============================================================================

def test_dechirp_removes_its_own_tone():
    steps = np.arange(131)
    freq = 0.0123
    rate = 3000
    turn = np.exp(2j * np.pi * (0.2 + freq * steps + rate * steps**2 / 2**41))
    sample_i = np.floor(100 * turn.real + 0.5).astype(np.int64)
    sample_q = np.floor(100 * turn.imag + 0.5).astype(np.int64)
    out_i, out_q = model.dechirp(sample_i, sample_q, round(0.2 * 2**24), round(freq * 2**40), rate)
    assert np.all(np.abs(out_i - 99) <= 3)
    assert np.all(np.abs(out_q) <= 3)


def test_dechirp_rounds_toward_minus_infinity():
    sample_i = np.array([127, -127, 1, -1, -128], dtype=np.int64)
    sample_q = np.array([-1, 1, -128, 127, 0], dtype=np.int64)
    out_i, out_q = model.dechirp(sample_i, sample_q, 0, 0, 0)
    assert out_i.tolist() == [126, -127, 0, -1, -127]
    assert out_q.tolist() == [-1, 0, -127, 126, 0]


# ============================================================================
# Combiner and sorter
# ============================================================================

def test_rotation_of_psi_zero_is_a_plain_floor():
    for value in (0, 1, -1, 7, -7, 4095, -4095, 131071, -131072, 70001, -70001):
        assert model.rotate(value, ~value, 0) == (value * 511 // 4096, ~value * 511 // 4096)


def test_rotation_of_a_quarter_turn_is_minus_j():
    assert model.rotate(40000, 8000, 64) == (8000 * 511 // 4096, -40000 * 511 // 4096)


def test_rotation_index_is_quadratic_in_burst():
    assert [model.rotation_index(burst, 3, 5) for burst in range(5)] == [0, 5, 20, 45, 80]
    assert model.rotation_index(11, 0, 255) == (-2 * 255 * 121) % 256


def test_sorter_keeps_the_first_of_equal_magnitudes():
    metrics = [[(0, 0)] * 512 for _ in range(3)]
    assert [(entry.address, entry.root) for entry in model.sort_peaks(metrics)] == \
        [(0, 0), (0, 1), (0, 2), (1, 0)]

    metrics[2][10] = (3, 4)
    metrics[0][10] = (0, -5)
    metrics[1][200] = (5, 0)
    metrics[0][300] = (-4, 3)
    metrics[1][400] = (0, 6)
    kept = model.sort_peaks(metrics)
    assert [(entry.address, entry.root) for entry in kept] == [(400, 1), (10, 0), (10, 2), (200, 1)]
    assert [entry.magnitude for entry in kept] == [36, 25, 25, 25]


def random_capture(seed):
    rng = np.random.default_rng(seed)
    banks = [[int(word) for word in rng.integers(0, 2**32, 512)] for _ in range(4)]
    timestamps = sorted(int(value) for value in rng.integers(0, 2**20, 12))
    return model.Capture(banks, timestamps, 12, False, 0)


@pytest.mark.parametrize("lags", [3, 4, 5, 6])
def test_every_metric_gets_twelve_updates_in_burst_order(lags):
    settings = Settings(trajectories=gen_cases.trajectories({}), rate_step=77, lags=lags)
    searched = model.search(random_capture(lags), settings)

    bursts = {}
    for update in searched.updates:
        bursts.setdefault((update.root, update.address), []).append(update.burst)
        assert update.first == (update.burst == 0)
    assert len(bursts) == 3 * 512
    assert all(order == list(range(12)) for order in bursts.values())


def test_accumulation_saturates_each_component():
    bank = [None]
    model.accumulate(bank, 0, (30000, -30000), True)
    model.accumulate(bank, 0, (3000, -3000), False)
    assert bank[0] == (32767, -32768)
    model.accumulate(bank, 0, (-100, 100), False)
    assert bank[0] == (32667, -32668)


# ============================================================================
# SSS stage
# ============================================================================

@pytest.mark.parametrize("tone", [0, 1, 37, 64, 127])
def test_fft_of_a_tone_gives_its_bin(tone):
    turn = np.exp(2j * np.pi * tone * np.arange(128) / 128)
    inputs = list(zip(np.floor(150 * turn.real + 0.5).astype(int).tolist(),
                      np.floor(150 * turn.imag + 0.5).astype(int).tolist()))
    spectrum, stages = model.fft128(inputs)
    magnitudes = [value_i**2 + value_q**2 for value_i, value_q in spectrum]
    assert len(stages) == 7 and stages[-1] == spectrum
    assert magnitudes.index(max(magnitudes)) == tone
    assert abs(spectrum[tone][0] - 32 * 150) <= 16 and abs(spectrum[tone][1]) <= 16
    assert sorted(magnitudes)[-2] < 20**2


def test_fft_matches_a_scaled_dft():
    rng = np.random.default_rng(3)
    values = rng.integers(-256, 256, (128, 2))
    spectrum, _ = model.fft128([tuple(pair) for pair in values.tolist()])
    expected = np.fft.fft(values[:, 0] + 1j * values[:, 1]) / 4
    got = np.array([complex(*pair) for pair in spectrum])
    assert np.max(np.abs(got - expected)) < 6


def test_sss_correlation_finds_its_sequence_and_keeps_the_first_of_ties():
    for nid2, nid1 in ((0, 0), (1, 171), (2, 335)):
        sums = [(900 * chip, -300 * chip) for chip in tables.sss_sequence(nid1, nid2)]
        references = model.sss_reference(sums, 20000, -5000)
        best, correlations = model.sss_correlate(references, nid2)
        assert best == nid1
        assert correlations[best] == sum(abs(value) for value in references)
    assert model.sss_correlate([0] * 127, 1)[0] == 0


def test_sss_sums_ignore_what_bank_0_held():
    captured = random_capture(11)
    settings = Settings(trajectories=gen_cases.trajectories({}), rate_step=13, lags=4)
    outcomes = []
    for fill in ((0, 0), (12345, -23456)):
        candidates = [model.Candidate(0, 94, 0, 3000, -2000), model.Candidate(2, 301, 0, -700, 900)]
        traces = model.sss_stage(captured, settings, candidates, [fill] * 512)
        outcomes.append(([trace.sums for trace in traces],
                         [(candidate.nid1, candidate.correlation) for candidate in candidates]))
    assert outcomes[0] == outcomes[1]


# ============================================================================
# Whole engine
# ============================================================================

@pytest.mark.parametrize("build, options", [
    (gen_cases.workload_case, {}),
    (gen_cases.workload_case, {"lags": 6}),
    (gen_cases.root0_case, {}),
])
def test_planted_signal_is_found(build, options):
    case = build(**options)
    result = model.run(case.cycles, case.settings)
    path = case.paths[0]
    best = result.candidates[0]
    assert (best.root, best.address, best.nid1) == (path.root, path.address, path.nid1)
    assert result.register_reads()[0] == (model.STATUS, 0xC18)


@pytest.mark.parametrize("build, check", gen_cases.CASES)
def test_committed_case_matches_the_model(build, check):
    case, result = gen_cases.checked_case(build, check)
    for name, text in gen_cases.case_files(case, result).items():
        assert (gen_cases.CASES_DIR / case.name / name).read_text() == text
