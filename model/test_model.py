# ----------------------------------------------------------------------
# test_model.py
# Self-checks of the model, decoder and cases
# ----------------------------------------------------------------------

import itertools
import sys
from functools import lru_cache
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))
sys.path.insert(0, str(ROOT / "rtl" / "gen"))

import decoder  # noqa: E402
import gen_cases  # noqa: E402
import gen_recip  # noqa: E402
import vce_model as model  # noqa: E402


@lru_cache(maxsize=None)
def built_case(name):
    case = next(case for case in gen_cases.CASES if case.name == name)
    return gen_cases.build(case)


CASE_NAMES = [case.name for case in gen_cases.CASES]


def grey_ramp(width, height):
    return [[(500 + (x // 16) % 8, 512, 520 - y) for x in range(4 * width)] for y in range(height)]


# ----------------------------------------------------------------------
# Decoder against encoder
# ----------------------------------------------------------------------

@pytest.mark.parametrize("name", CASE_NAMES)
def test_decoder_matches_encoder(name):
    built = built_case(name)
    decoder.check(built.frames, built.results)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_step_zero_is_lossless(name):
    built = built_case(name)
    for frame, result in zip(built.frames, built.results):
        for pairs, lane in zip(frame.streams, result.slices):
            for p, pair in enumerate(pairs):
                if lane.steps[p] == 0:
                    source = tuple(model.ycocg(pixel) for pixel in model.pair_pixels(pair))
                    assert lane.reconstructed[p] == source


def test_lossless_frame():
    frame = gen_cases.make_frame(1, 12, 48, 3, grey_ramp(48, 3))
    result = model.encode([frame])
    for pairs, lane in zip(frame.streams, result[0].slices):
        assert set(lane.steps) == {0}
        for p, pair in enumerate(pairs):
            assert lane.reconstructed[p] == tuple(model.ycocg(pixel) for pixel in model.pair_pixels(pair))
    decoder.check([frame], result)


# ----------------------------------------------------------------------
# Pair code bounds
# ----------------------------------------------------------------------

def test_residual_sizes():
    for k in range(13):
        for maximum, limit in ((1023, 11), (2047, 12)):
            largest = max(model.residual_size(model.quantize(value, predictor, k, maximum)[0])
                          for value, predictor in ((maximum, 0), (0, maximum)))
            widest = max(model.residual_size((r + ((1 << k) >> 1)) >> k) for r in range(-maximum, maximum + 1))
            assert widest == largest
            assert widest <= limit
            if k == 0:
                assert widest == limit
            if k == 12:
                assert widest == 0


def test_pair_bound():
    corners = [(r, g, b) for r in (0, 1023) for g in (0, 1023) for b in (0, 1023)] + [(512, 512, 512)]
    pixels = [model.ycocg(gen_cases.pixel_word(colour)) for colour in corners]
    histories = [(), (model.ycocg(gen_cases.pixel_word((300, 700, 100))),)]
    widest = {}
    for k in range(13):
        for left, right, a, history, predicted in itertools.product(
                pixels, pixels, pixels, histories, ((0, 0, 0), (15, 15, 15))):
            neighbours = ((a, a, a), (a, a, a))
            code = model.code_pair((left, right), neighbours, history, k, predicted, 4)
            widest[k] = max(widest.get(k, 0), len(code.bits))
    print(f"widest pair code {widest[0]} bits at k = 0, {widest[12]} bits at k = 12")
    assert max(widest.values()) == 86
    assert widest[12] <= 16


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_bounds(name):
    built = built_case(name)
    for result in built.results:
        for lane in result.slices:
            assert max(lane.pair_bits) <= 86
            assert all(bits <= 16 for bits, k in zip(lane.pair_bits, lane.steps) if k == 12)
            assert min(lane.fullness) >= model.FULLNESS_FLOOR
            assert max(lane.staging) <= model.STAGING_FORCE + 5 * (86 - model.STAGING_DRAIN)


# ----------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------

def test_reciprocal_error():
    worst = (0.0, 0)
    for n in range(1, 960):
        exact = 2 ** (15 + gen_recip.exponent(n)) / n
        error = abs(gen_recip.rv(n) - exact) / exact
        worst = max(worst, (error, n))
    print(f"worst reciprocal error {100 * worst[0]:.3f}% at n = {worst[1]}")
    assert worst[0] < 0.01


def test_reciprocal_include_current():
    assert gen_recip.OUTPUT.read_text() == gen_recip.render()


# ----------------------------------------------------------------------
# History visibility
# ----------------------------------------------------------------------

def test_history_visibility():
    width = 32
    first = 12
    image = grey_ramp(width, 1)
    for lane in range(2):
        for x in range(2 * first, 2 * first + 10):
            image[0][2 * width * lane + x] = (800, 100, 900)
    frame = gen_cases.make_frame(1, 12, width, 1, image)
    result = model.encode([frame])
    for lane in result[0].slices:
        assert lane.steps[first:first + 5] == [0] * 5
        for p in range(first, first + 3):
            assert lane.indices[p] == (None, None)
        for p in range(first + 3, first + 5):
            assert None not in lane.indices[p]
    decoder.check([frame], result)


# ----------------------------------------------------------------------
# Checks that must fail
# ----------------------------------------------------------------------

def flip_payload_bit(beats, beat_number, bit):
    damaged = list(beats)
    payload = [index for index, beat in enumerate(beats) if beat >> 128 == 0]
    damaged[payload[beat_number]] ^= 1 << bit
    return damaged


@pytest.mark.parametrize("name, beat_number, bit", [
    ("workload", 0, 40),
    ("workload", 300, 100),
    ("bypass", 5, 7),
])
def test_flipped_bit_fails(name, beat_number, bit):
    built = built_case(name)
    beats = flip_payload_bit(model.beats_of(built.results), beat_number, bit)
    with pytest.raises(decoder.DecodeError):
        decoder.check(built.frames, built.results, beats)


def test_damaged_header_fails():
    built = built_case("short")
    beats = model.beats_of(built.results)
    beats[0] ^= 1 << 40
    with pytest.raises(decoder.DecodeError):
        decoder.check(built.frames, built.results, beats)


# ----------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------

def test_committed_cases_current():
    built = [built_case(name) for name in CASE_NAMES]
    assert gen_cases.stale_files(gen_cases.output_files(built)) == []
