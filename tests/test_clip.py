"""Checks of the LLR_CLIP level in the model and in its vectors."""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from moorhen_model import cases, detector  # noqa: E402
from moorhen_model.detector import (  # noqa: E402
    clip,
    clip_outputs,
    clip_window,
    decode_sector,
    output_order,
    pack_word,
    trace_sector,
    window_bounds,
    window_levels,
)

CASE_DIR = ROOT / "tests" / "cases"
SIX_BIT = range(-32, 32)


def random_sector(seed, n_steps, nctx=4):
    rng = random.Random(seed)
    words = [pack_word(*(rng.randint(-32, 31) for _ in range(5))) for _ in range(2 * nctx)]
    steps = [tuple(rng.randint(-32, 31) for _ in range(4)) for _ in range(n_steps)]
    return steps, words


# Single values

def test_level_zero_leaves_every_value():
    assert [clip(v, 0) for v in SIX_BIT] == list(SIX_BIT)


def test_level_one():
    assert [clip(v, 1) for v in SIX_BIT] == [-1] * 32 + [0] + [1] * 31


def test_level_three():
    assert clip(-20, 3) == -3
    assert clip(2, 3) == 2
    assert [clip(v, 3) for v in range(-5, 6)] == [-3, -3, -3, -2, -1, 0, 1, 2, 3, 3, 3]


def test_level_31_changes_only_minus_32():
    changed = {v: clip(v, 31) for v in SIX_BIT if clip(v, 31) != v}
    assert changed == {-32: -31}


@pytest.mark.parametrize("level", [-1, 32])
def test_level_out_of_range(level):
    with pytest.raises(ValueError):
        clip(0, level)


def test_clip_window_pairs():
    assert clip_window([(-32, 31), (5, -5), (0, -1)], 3) == [(-3, 3), (3, -3), (0, -1)]


# Sectors

@pytest.mark.parametrize("nctx", [4, 8])
def test_default_level_is_release_1_1(nctx):
    steps, words = random_sector(20 + nctx, 150, nctx)
    plain = decode_sector(steps, words, nctx)
    assert decode_sector(steps, words, nctx, levels=0) == plain
    assert decode_sector(steps, words, nctx, levels=[0, 0, 0]) == plain
    assert trace_sector(steps, words, nctx)["saturated"] == plain


@pytest.mark.parametrize("level", [0, 1, 3, 31])
def test_sector_level(level):
    steps, words = random_sector(level, 130)
    saturated = decode_sector(steps, words, 4)
    clipped = decode_sector(steps, words, 4, levels=level)
    assert clipped == [(clip(a, level), clip(b, level)) for a, b in saturated]
    if level:
        assert all(abs(v) <= level for pair in clipped for v in pair)


def test_level_per_window():
    n_steps = 3 * 64 + 5
    steps, words = random_sector(7, n_steps)
    levels = [1, 0, 31, 3]
    saturated = decode_sector(steps, words, 4)
    clipped = decode_sector(steps, words, 4, levels=levels)

    # output order runs window by window, each from its last step
    start = 0
    for (first, end), level in zip(window_bounds(n_steps), levels):
        count = end - first
        assert clipped[start:start + count] == clip_window(saturated[start:start + count], level)
        start += count
    assert start == n_steps
    assert clip_outputs(saturated, n_steps, levels) == clipped

    # a level never leaks into the next window
    assert clipped[64:128] == saturated[64:128]
    assert clipped[-5:] == clip_window(saturated[-5:], 3)


def test_window_levels_count():
    assert window_levels(2, 129) == [2, 2, 2]
    assert window_levels([4], 64) == [4]
    with pytest.raises(ValueError):
        window_levels([1, 2], 129)
    with pytest.raises(ValueError):
        window_levels([1, 32, 0], 129)


# Vectors

def read_case(path):
    words = [int(line, 16) for line in path.read_text().splitlines()[1:]]
    assert words[0] == 0x4D444554
    position = 2
    sectors = []
    for _ in range(words[1]):
        header = words[position]
        n_steps = header & 0xFFFF
        steps = words[position + 1:position + 1 + n_steps]
        expected = words[position + 1 + n_steps:position + 1 + 2 * n_steps]
        outputs = [(detector.wrap(word, 6), detector.wrap(word >> 8, 6)) for word in expected]
        sectors.append({"set": header >> 24 & 15, "level": header >> 16 & 31, "steps": steps, "outputs": outputs})
        position += 1 + 2 * n_steps
    assert words[position] == 0xFFFFFFFF
    return sectors


@pytest.mark.parametrize("nctx", [4, 8])
def test_highsnr_clip_vectors(nctx):
    folder = CASE_DIR / f"nctx{nctx}"
    base = read_case(folder / "highsnr.mem")
    clipped = read_case(folder / "highsnr_clip.mem")
    assert [sector["level"] for sector in base] == [0] * 4
    assert [sector["level"] for sector in clipped] == [1] * 4 + [31] * 4

    minus_32 = 0
    for index, sector in enumerate(clipped):
        plain = base[index % 4]
        assert sector["set"] == plain["set"] and sector["steps"] == plain["steps"]
        assert sector["outputs"] == clip_window(plain["outputs"], sector["level"])
        if sector["level"] == 31:
            minus_32 += sum(v == -32 for pair in plain["outputs"] for v in pair)
            assert all(v != -32 for pair in sector["outputs"] for v in pair)
        else:
            assert {v for pair in sector["outputs"] for v in pair} <= {-1, 0, 1}

    # the vectors must really move -32 to -31 and saturate at level 1
    assert minus_32 > 100
    assert sum(v == -1 for sector in clipped[:4] for pair in sector["outputs"] for v in pair) > 100


@pytest.mark.parametrize("nctx", [4, 8])
def test_only_clip_vectors_carry_a_level(nctx):
    for name in cases.CASES:
        levels = {sector["level"] for sector in read_case(CASE_DIR / f"nctx{nctx}" / f"{name}.mem")}
        assert levels == ({1, 31} if name == "highsnr_clip" else {0}), name


def test_clip_sectors_decode_from_their_words():
    nctx = 4
    sets = cases.trained_sets(nctx)
    for sector in cases.build_case("highsnr_clip", nctx)[::3]:
        outputs = decode_sector(sector.steps, sets[sector.set_index].words, nctx, levels=sector.level)
        plain = decode_sector(sector.steps, sets[sector.set_index].words, nctx)
        assert outputs == clip_outputs(plain, len(sector.steps), sector.level)
        assert len(outputs) == len(output_order(len(sector.steps)))
