"""Checks of the detector reference model and of the committed test vectors."""

import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from moorhen_model import cases, channel, detector  # noqa: E402
from moorhen_model.detector import (  # noqa: E402
    STATES,
    acs_step,
    acs_step_unbounded,
    branch_metrics,
    decode_sector,
    joint_errors,
    llr_values_unbounded,
    metric_spread,
    output_order,
    pack_word,
    residuals,
    trace_sector,
    unpack_word,
)

CASE_DIR = ROOT / "tests" / "cases"


def random_words(rng, nctx):
    return [pack_word(*(rng.randint(-32, 31) for _ in range(5))) for _ in range(2 * nctx)]


def random_steps(rng, n_steps, prior=True):
    return [(rng.randint(-32, 31), rng.randint(-32, 31),
             rng.randint(-32, 31) if prior else 0, rng.randint(-32, 31) if prior else 0)
            for _ in range(n_steps)]


def channel_steps(nctx, set_index, n_steps, seed, quality=0.0):
    rng = np.random.default_rng(seed)
    sector = cases.make_sector(rng, nctx, set_index, n_steps, quality)
    return sector.steps, cases.trained_sets(nctx)[set_index].words


def full_map_llrs(steps, words, nctx):
    """Max-log-MAP over the whole sector without windows, on plain integers."""
    _, gamma = detector.sector_branch_metrics(steps, words, nctx)
    alpha = [[0] * STATES]
    for g in gamma:
        alpha.append(acs_step_unbounded(alpha[-1], g))
    beta = [0] * STATES
    llr = [None] * len(steps)
    for k in range(len(steps) - 1, -1, -1):
        llr[k] = llr_values_unbounded(alpha[k], gamma[k], beta)
        beta = acs_step_unbounded(beta, gamma[k], backward=True)
    return llr


# Predictor words

def test_word_packing_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        fields = tuple(rng.randint(-32, 31) for _ in range(5))
        word = pack_word(*fields)
        assert word >> 30 == 0
        assert unpack_word(word) == fields
        assert unpack_word(word | 0xC0000000) == fields
    assert pack_word(1, 2, 3, 4, 5) == 1 | 2 << 6 | 3 << 12 | 4 << 18 | 5 << 24
    with pytest.raises(ValueError):
        pack_word(32, 0, 0, 0, 0)


# Joint metric

def mean_words(nctx, cross0):
    """Means +8 for a newest bit of 0 and -8 for 1, optional cross tap on track 0."""
    words = []
    for track in (0, 1):
        for c in range(nctx):
            mean = -8 if detector.newest_bit(nctx, c) else 8
            words.append(pack_word(0, 0, cross0 if track == 0 else 0, mean, 0))
    return words


@pytest.mark.parametrize("nctx", [4, 8])
def test_joint_metric_example(nctx):
    words = mean_words(nctx, cross0=8)
    r = residuals((4, 0), (0, 0), (0, 0), words, nctx)
    errors = joint_errors(r, words, nctx)
    newest = [detector.newest_bit(nctx, c) for c in range(nctx)]
    plus = newest.index(0)
    minus = newest.index(1)

    # (+,+), (+,-), (-,+), (-,-)
    combos = [(plus, plus), (plus, minus), (minus, plus), (minus, minus)]
    e0 = [errors[c0][c1][0] for c0, c1 in combos]
    assert e0 == [0, -8, 16, 8]
    squared = [e * e for e in e0]
    assert squared == [0, 64, 256, 64]

    # any sum T0(c0) + T1(c1) has equal diagonal sums, 0 + 64 is not 64 + 256
    assert squared[0] + squared[3] != squared[1] + squared[2]

    # the branch metrics keep the interaction
    gamma = branch_metrics(r, 0, 0, words, nctx)
    contexts = detector.branch_contexts(nctx)
    by_pair = {}
    for g, pair in enumerate(contexts):
        by_pair.setdefault(pair, set()).add(gamma[g])
    assert all(len(values) == 1 for values in by_pair.values())
    value = {pair: values.pop() for pair, values in by_pair.items()}
    q = [min(abs(e), 22) ** 2 >> 2 for e in e0]
    assert [value[pair] for pair in combos] == [min(v + 16, 127) for v in q]
    interaction = value[combos[0]] + value[combos[3]] - value[combos[1]] - value[combos[2]]
    assert interaction != 0


def test_joint_metric_without_cross_tap_is_separable():
    nctx = 8
    words = mean_words(nctx, cross0=0)
    r = residuals((4, 0), (0, 0), (0, 0), words, nctx)
    errors = joint_errors(r, words, nctx)
    for c0 in range(nctx):
        for c1 in range(nctx):
            assert errors[c0][c1][0] == errors[c0][0][0]


# Add-compare-select

def worst_case_words():
    """NCTX = 8 set in which every track-0 context but 0 costs exactly 127
    on a clean run of y0 = 24, and track 1 costs nothing."""
    words = []
    for c in range(8):
        words.append(pack_word(0, 0, 0, 24, 0) if c == 0 else pack_word(0, 0, 0, 0, 6))
    words.extend(pack_word(0, 0, 0, 0, 0) for _ in range(8))
    return words


def test_worst_case_modulo_sequence():
    nctx = 8
    words = worst_case_words()
    steps = [(24, 0, 0, 0)] * 8
    exact = trace_sector(steps, words, nctx, "exact")
    plain = trace_sector(steps, words, nctx, "plain")
    reference = trace_sector(steps, words, nctx, "unbounded")

    # every wrong context costs 127, the right one 0
    contexts = detector.branch_contexts(nctx)
    for gamma in exact["gamma"]:
        assert all(gamma[g] == (0 if contexts[g][0] == 0 else 127) for g in range(64))

    # two steps spread the metrics to 254, the third meets a 381 difference
    assert reference["alpha"][2][1] == 254
    assert reference["alpha"][2][1] + exact["gamma"][2][1] - reference["alpha"][2][0] == 381
    assert max(metric_spread(alpha) for alpha in exact["alpha"]) == 254

    # ten-bit compare matches the unbounded arithmetic everywhere
    for ours, theirs in zip(exact["alpha"], reference["alpha"]):
        assert ours == [m % 512 for m in theirs]
    for ours, theirs in zip(exact["beta"], reference["beta"]):
        assert ours == [m % 512 for m in theirs]
    assert exact["llr"] == reference["llr"]
    assert exact["outputs"] == reference["outputs"]
    assert all(llr[0] > 0 for llr in exact["llr"])

    # a plain nine-bit compare keeps the wrong survivor and flips signs
    assert plain["alpha"][3][0] == 381
    assert plain["alpha"] != exact["alpha"]
    flipped = [k for k in range(len(steps)) if plain["llr"][k][0] < 0 < exact["llr"][k][0]]
    assert flipped
    print(f"\nworst case: plain compare flips the track-0 LLR sign at steps {flipped}")


def test_worst_case_needs_three_step_contexts():
    """With NCTX = 4 a branch metric sees two steps, so candidates differ by
    at most 254 and the plain compare happens to agree."""
    nctx = 4
    words = [pack_word(0, 0, 0, 24, 0) if c == 0 else pack_word(0, 0, 0, 0, 6) for c in range(4)]
    words += [pack_word(0, 0, 0, 0, 0)] * 4
    steps = [(24, 0, 0, 0)] * 12
    assert decode_sector(steps, words, nctx, "plain") == decode_sector(steps, words, nctx)


def test_acs_ties_and_single_step():
    metrics = [0] * STATES
    gamma = [5] * 64
    assert acs_step(metrics, gamma) == [5] * STATES
    assert acs_step(metrics, gamma, backward=True) == [5] * STATES
    metrics = [510] * STATES
    assert acs_step(metrics, [3] * 64) == [1] * STATES


def compare_traces(steps, words, nctx):
    exact = trace_sector(steps, words, nctx, "exact")
    reference = trace_sector(steps, words, nctx, "unbounded")
    for ours, theirs in zip(exact["alpha"], reference["alpha"]):
        assert ours == [m % 512 for m in theirs]
        assert max(theirs) - min(theirs) <= 254
        assert metric_spread(ours) <= 254
    for ours, theirs in zip(exact["beta"] + exact["boundary"], reference["beta"] + reference["boundary"]):
        assert ours == [m % 512 for m in theirs]
        assert max(theirs) - min(theirs) <= 254
        assert metric_spread(ours) <= 254
    assert exact["llr"] == reference["llr"]
    assert exact["outputs"] == reference["outputs"]
    return exact


@pytest.mark.parametrize("nctx", [4, 8])
def test_hardware_acs_matches_unbounded_random(nctx):
    rng = random.Random(10 + nctx)
    saturated = 0
    total = 0
    for n_steps in (1, 2, 63, 64, 65, 150, 200):
        words = random_words(rng, nctx)
        steps = random_steps(rng, n_steps)
        exact = compare_traces(steps, words, nctx)
        for gamma in exact["gamma"]:
            saturated += sum(g == 127 for g in gamma)
            total += len(gamma)
    assert saturated > total // 4


@pytest.mark.parametrize("nctx", [4, 8])
def test_hardware_acs_matches_unbounded_channel(nctx):
    for set_index, seed in ((13, 1), (15, 2), (5, 3)):
        steps, words = channel_steps(nctx, set_index, 200, seed, quality=2.0)
        compare_traces(steps, words, nctx)


def test_highsnr_vectors_need_the_wide_compare():
    nctx = 8
    sets = cases.trained_sets(nctx)
    differing = 0
    for sector in cases.build_case("highsnr", nctx)[:2]:
        words = sets[sector.set_index].words
        exact = compare_traces(sector.steps, words, nctx)
        plain = decode_sector(sector.steps, words, nctx, "plain")
        differing += sum(a != b for a, b in zip(plain, exact["outputs"]))
    assert differing > 0


# Windows

def window_llrs_from_truncated_sectors(steps, words, nctx):
    """LLRs of window w equal those of a plain MAP over the sector cut after
    window w + 1, because the acquisition starts from zero there."""
    n_steps = len(steps)
    llr = [None] * n_steps
    bounds = detector.window_bounds(n_steps)
    for w, (first, end) in enumerate(bounds):
        cut = bounds[min(w + 1, len(bounds) - 1)][1]
        full = full_map_llrs(steps[:cut], words, nctx)
        llr[first:end] = full[first:end]
    return llr


@pytest.mark.parametrize("nctx", [4, 8])
@pytest.mark.parametrize("n_steps", [1, 2, 20, 63, 64, 65, 129, 193, 212, 255, 256])
def test_short_last_windows(nctx, n_steps):
    rng = random.Random(n_steps * 10 + nctx)
    words = random_words(rng, nctx)
    steps = random_steps(rng, n_steps)
    trace = trace_sector(steps, words, nctx)

    order = output_order(n_steps)
    assert trace["order"] == order
    assert sorted(order) == list(range(n_steps))
    last = n_steps - 64 * ((n_steps - 1) // 64)
    first = min(64, n_steps)
    assert order[:first] == list(range(first - 1, -1, -1))
    assert order[-last:] == list(range(n_steps - 1, n_steps - last - 1, -1))

    assert trace["llr"] == window_llrs_from_truncated_sectors(steps, words, nctx)


@pytest.mark.parametrize("n_steps", [64 * 2 + 1, 64 * 2 + 20, 64 * 2 + 63])
def test_windows_close_to_full_map(n_steps):
    nctx = 8
    steps, words = channel_steps(nctx, 0, n_steps, seed=n_steps)
    windowed = trace_sector(steps, words, nctx)["llr"]
    full = full_map_llrs(steps, words, nctx)
    tail = 64 * ((n_steps - 1) // 64) - 64
    assert windowed[tail:] == full[tail:]
    agree = sum((a[t] < 0) == (b[t] < 0) for a, b in zip(windowed, full) for t in (0, 1))
    assert agree >= 0.97 * 2 * n_steps


# Detection quality

@pytest.mark.parametrize("nctx", [4, 8])
def test_bit_error_rate_beats_slicer(nctx):
    set_index = 1
    condition = cases.SETS[set_index]
    trained = cases.trained_sets(nctx)[set_index]
    rng = np.random.default_rng(77)
    errors = 0
    slicer_errors = 0
    bits_total = 0
    for _ in range(5):
        bits = channel.random_bits(rng, 1024)
        samples = channel.read_back(condition, bits, rng)
        steps = channel.to_steps(samples, np.zeros_like(bits))
        outputs = decode_sector(steps, trained.words, nctx)
        hard = np.zeros_like(bits)
        for k, (le0, le1) in zip(output_order(len(steps)), outputs):
            hard[:, k] = (le0 < 0, le1 < 0)
        errors += int((hard != bits).sum())
        slicer_errors += int(((samples < 0) != bits).sum())
        bits_total += bits.size
    ber = errors / bits_total
    slicer = slicer_errors / bits_total
    print(f"\nBER NCTX={nctx}, set {set_index} (SNR {condition.snr_db} dB, ITI {condition.iti}, "
          f"zero priors, {bits_total} bits): detector {ber:.2e}, slicer {slicer:.2e}")
    assert slicer > 0.02
    assert ber < slicer / 10


# Committed vectors

def read_mem(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("//")
    words = []
    for line in lines[1:]:
        assert len(line) == 8, line
        words.append(int(line, 16))
    return words


def parse_case(words):
    assert words[0] == 0x4D444554
    count = words[1]
    position = 2
    sectors = []
    for _ in range(count):
        header = words[position]
        assert header & 0xF0E00000 == 0
        set_index = header >> 24
        n_steps = header & 0xFFFF
        assert 1 <= n_steps
        step_words = words[position + 1:position + 1 + n_steps]
        expected = words[position + 1 + n_steps:position + 1 + 2 * n_steps]
        position += 1 + 2 * n_steps
        steps = []
        for word in step_words:
            assert word & 0xC0C0C0C0 == 0
            steps.append(tuple(detector.wrap(word >> lsb, 6) for lsb in (0, 8, 16, 24)))
        outputs = []
        for word in expected:
            assert word & 0x0000C0C0 == 0
            outputs.append((word >> 16, detector.wrap(word, 6), detector.wrap(word >> 8, 6)))
        sectors.append((set_index, steps, outputs))
    assert words[position] == 0xFFFFFFFF
    assert position + 1 == len(words)
    return sectors


@pytest.mark.parametrize("nctx", [4, 8])
def test_vector_files_format(nctx):
    folder = CASE_DIR / f"nctx{nctx}"
    predictor = read_mem(folder / "predictor.mem")
    assert len(predictor) == 256
    assert all(word == 0 for word in predictor[16 * 2 * nctx:])

    parsed = {}
    for name in cases.CASES:
        path = folder / f"{name}.mem"
        assert path.stat().st_size < 300_000
        parsed[name] = parse_case(read_mem(path))
        for set_index, steps, outputs in parsed[name]:
            assert [k for k, _, _ in outputs] == output_order(len(steps))

    lengths = {name: [len(steps) for _, steps, _ in sectors] for name, sectors in parsed.items()}
    assert lengths["workload"] == [1024] * 3
    assert [s for s, _, _ in parsed["workload"]] == [0, 1, 2]
    assert lengths["short"] == [1, 2, 20, 63, 64, 65, 84, 127, 128, 129, 130, 191, 193, 255]
    assert [s for s, _, _ in parsed["short"]] == list(range(14))
    assert lengths["highsnr"] == [320] * 4
    assert lengths["highsnr_clip"] == [320] * 8
    assert len(lengths["random"]) == 24 and all(1 <= n <= 400 for n in lengths["random"])
    assert {129, 130} <= set(lengths["random"])
    assert len(lengths["gaps"]) == 12 and all(192 <= n <= 255 for n in lengths["gaps"])
    assert lengths["lanes"] == [130] * 8
    protocol = parsed["protocol"]
    assert lengths["protocol"] == [30, 70, 74, 114, 100, 140, 129, 169]
    for i in range(0, len(protocol), 2):
        short_steps = protocol[i][1]
        assert protocol[i + 1][1][:len(short_steps)] == short_steps

    # unpacked words decode to the stored answers
    for name in ("short", "protocol"):
        for set_index, steps, outputs in parsed[name]:
            words = predictor[set_index * 2 * nctx:(set_index + 1) * 2 * nctx]
            assert decode_sector(steps, words, nctx) == [(a, b) for _, a, b in outputs]


def test_vector_files_up_to_date(tmp_path):
    cases.write_cases(tmp_path)
    for nctx in (4, 8):
        names = ["predictor"] + list(cases.CASES)
        for name in names:
            fresh = (tmp_path / f"nctx{nctx}" / f"{name}.mem").read_bytes()
            committed = (CASE_DIR / f"nctx{nctx}" / f"{name}.mem").read_bytes()
            assert fresh == committed, f"nctx{nctx}/{name}.mem is stale, run model/gen_cases.py"
