#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Bench cases from synthetic images and the model
# ----------------------------------------------------------------------

import argparse
import random
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import vce_model as model  # noqa: E402

SEED = 20261224

BLUE = (0, 0, 1023)
GREEN = (0, 1023, 0)
YELLOW = (1023, 1023, 0)


# ----------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------

def clamp(value):
    return min(1023, max(0, value))


def triangle(t, period, amplitude):
    phase = t % period
    half = period // 2
    rise = phase if phase < half else period - phase
    return amplitude * rise // half


def blank(width, height, colour=(0, 0, 0)):
    return [[colour] * width for _ in range(height)]


def natural(rng, width, height, noise=6, edges=4):
    """Gradients with texture, noise and a few hard-edged boxes."""
    texture = [rng.randrange(-24, 25) for _ in range(64)]
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            grain = texture[(x * 7 + y * 13) % 64] // 2 + texture[(x // 5 + y) % 64] // 3
            red = 180 + 520 * x // width + triangle(x + 9 * y, 190, 90)
            green = 260 + triangle(x, 610, 420) + 30 * y // max(1, height)
            blue = 820 - 560 * x // width + triangle(x + 3 * y, 77, 60)
            row.append(tuple(clamp(value + grain + rng.randint(-noise, noise))
                             for value in (red, green, blue)))
        image.append(row)

    for _ in range(edges):
        left = rng.randrange(0, width - 8)
        right = min(width, left + rng.randrange(6, max(7, width // 6)))
        colour = tuple(rng.randrange(0, 1024) for _ in range(3))
        for y in range(height):
            for x in range(left, right):
                image[y][x] = tuple(clamp(value + rng.randint(-2, 2)) for value in colour)
    return image


def noise(rng, width, height):
    return [[tuple(rng.randrange(1024) for _ in range(3)) for _ in range(width)] for _ in range(height)]


def colour_bars(width, height):
    bars = [(1023, 1023, 1023), (1023, 1023, 0), (0, 1023, 1023), (0, 1023, 0),
            (1023, 0, 1023), (1023, 0, 0), (0, 0, 1023), (0, 0, 0)]
    return [[bars[x * len(bars) // width] for x in range(width)] for _ in range(height)]


# ----------------------------------------------------------------------
# Pairs and frames
# ----------------------------------------------------------------------

def pixel_word(colour):
    return (colour[0] << 20) | (colour[1] << 10) | colour[2]


def slice_pairs(image, lane, width):
    pairs = []
    for row in image:
        half = row[2 * width * lane:2 * width * (lane + 1)]
        for j in range(width):
            pairs.append(pixel_word(half[2 * j]) | (pixel_word(half[2 * j + 1]) << 30))
    return pairs


def make_frame(compress, bpp, width, height, image):
    settings = model.Settings(compress, bpp, width, height)
    assert len(image) == height and all(len(row) == 4 * width for row in image)
    return model.Frame(settings, tuple(slice_pairs(image, lane, width) for lane in range(2)))


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def case_workload(rng):
    return [make_frame(1, 12, 960, 4, natural(rng, 3840, 4, edges=10))]


def case_bypass(rng):
    image = colour_bars(3840, 2)
    random_part = noise(rng, 1920, 2)
    for y in range(2):
        image[y][960:2880] = random_part[y]
    return [make_frame(0, 12, 960, 2, image)]


def case_mixed(rng):
    return [
        make_frame(1, 10, 200, 3, natural(rng, 800, 3)),
        make_frame(0, 10, 200, 2, colour_bars(800, 2)),
        make_frame(1, 8, 200, 3, natural(rng, 800, 3, noise=20)),
    ]


def case_flatnoise(rng):
    image = blank(3840, 2)
    for lane in range(2):
        base = 1920 * lane
        row = image[0]
        for x in range(600):
            row[base + x] = BLUE

        # Yellow against green right after the flat run gives the widest pair
        row[base + 600] = YELLOW
        row[base + 601] = GREEN
        for x in range(602, 1920):
            row[base + x] = tuple(rng.randrange(1024) for _ in range(3))

        row = image[1]
        x = 0
        colour = 0
        while x < 1920:
            run = rng.randint(1, 3)
            for offset in range(min(run, 1920 - x)):
                row[base + x + offset] = (BLUE, GREEN, YELLOW)[colour]
            x += run
            colour = (colour + rng.randint(1, 2)) % 3
    return [make_frame(1, 8, 960, 2, image)]


def case_stuffing(rng):
    width = 400
    image = blank(4 * width, 3, (310, 522, 707))
    for y in range(3):
        for x in range(4 * width):
            if rng.random() < 0.004:
                image[y][x] = (311, 522, 706)

    # Texture at the end of slice 1 leaves the lanes with different word counts
    for x in range(3 * width, 4 * width):
        image[2][x] = tuple(clamp(value + rng.randint(-40, 40)) for value in (310, 522, 707))
    return [make_frame(1, 12, width, 3, image)]


HISTORY_NEW_PAIR = 24


def case_history(rng):
    width = 64
    palette = [(100, 200, 300), (900, 150, 400), (512, 512, 512), (40, 980, 60)]
    image = []
    for y in range(2):
        row = []
        for x in range(4 * width):
            row.append((200 + x // 4, 300 + y * 8, 450 - x // 8))
        image.append(row)

    for lane in range(2):
        base = 2 * width * lane
        new_colour = (777, 33, 901 - 50 * lane)
        start = 2 * HISTORY_NEW_PAIR
        for x in range(start, start + 10):
            image[0][base + x] = new_colour
        for x in range(80, 112):
            image[0][base + x] = palette[(x // 3 + lane) % len(palette)]
        for x in range(0, 2 * width, 2):
            image[1][base + x] = palette[rng.randrange(len(palette))]
            image[1][base + x + 1] = palette[rng.randrange(len(palette))] if x % 8 else new_colour
    return [make_frame(1, 12, width, 2, image)]


def case_short(rng):
    return [make_frame(1, 9, 37, 5, natural(rng, 148, 5, noise=10, edges=3))]


def case_overflow(rng):
    return [make_frame(1, 8, 960, 4, noise(rng, 3840, 4))]


def case_reset(rng):
    image = natural(rng, 512, 3, noise=8, edges=3)
    return [make_frame(1, 11, 128, 3, image), make_frame(1, 11, 128, 3, image)]


# BPP, LINE and FRAME of each frame
NARROW_FRAMES = (
    (12, 24, 3), (8, 1, 1), (10, 1, 5), (12, 2, 4), (9, 3, 3), (11, 4, 3), (12, 5, 2),
    (8, 6, 3), (12, 7, 3), (10, 8, 4), (12, 3, 1), (12, 9, 3), (11, 10, 2), (9, 160, 1),
)


# The wide first frame leaves line buffer words behind that the short lines
# after it must never use.
def case_narrow(rng):
    frames = []
    for bpp, width, height in NARROW_FRAMES:
        edges = 2 if width >= 3 else 0
        frames.append(make_frame(1, bpp, width, height, natural(rng, 4 * width, height, noise=12, edges=edges)))
    return frames


# Noise over the first three fifths of each slice's line overruns the
# line's budget, and noise over the last two fifths leaves it unspent
# until late in the line.
def budget_image(rng, width, height, noise_first):
    image = []
    for y in range(height):
        row = []
        for x in range(4 * width):
            j = (x % (2 * width)) // 2
            if (j < width * 3 // 5) == noise_first:
                row.append(tuple(rng.randrange(1024) for _ in range(3)))
            else:
                row.append((400 + y, 512, 600))
        image.append(row)
    return image


def case_budget(rng):
    return [
        make_frame(1, 8, 160, 2, budget_image(rng, 160, 2, True)),
        make_frame(1, 12, 160, 2, budget_image(rng, 160, 2, False)),
    ]


def rgb_of(value):
    y, co, cg = value[0], value[1] - 1024, value[2] - 1024
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    colour = (red, green, blue)
    return colour if all(0 <= part <= 1023 for part in colour) else None


# Distance in one component from the right pixel of pair p - 3, around the
# half-widths of steps 8 to 10
DISTANCES = (257, 512, 384, 129, 128, 256, 300, 511, 258, 500)
DISTANCE_NOISE_PAIRS = 760


# Noise at BPP 8 takes about 660 pairs to raise the step to 8, because
# the staging force holds the step at 12 for much of the way. Each probe is
# placed after the model is rerun, since it changes every later pair.
def case_distance(rng):
    width, height = 400, 2
    image = [[(400 + y, 512, 600)] * (4 * width) for y in range(height)]
    for lane in range(2):
        for p in range(DISTANCE_NOISE_PAIRS):
            y, j = divmod(p, width)
            for x in (2 * j, 2 * j + 1):
                image[y][2 * width * lane + x] = tuple(rng.randrange(1024) for _ in range(3))

    frame = make_frame(1, 8, width, height, image)
    for lane in range(2):
        p = 0
        for number, distance in enumerate(DISTANCES):
            result = model.encode_slice(frame.settings, frame.streams[lane])
            p = next(q for q in range(p, DISTANCE_NOISE_PAIRS) if result.steps[q] in (8, 9))
            entry = result.reconstructed[p - 3][1]

            # One component in turn, the first that stays in range
            for component in [(number + offset) % 3 for offset in range(3)]:
                near = None
                for sign in (1, -1):
                    value = list(entry)
                    value[component] += sign * distance
                    near = near or rgb_of(value)
                if near:
                    break
            assert near, f"no colour at distance {distance} from pair {p - 3}"

            y, j = divmod(p, width)
            image[y][2 * width * lane + 2 * j] = near
            frame = make_frame(1, 8, width, height, image)
            p += 4
    return [frame]


# The first frame is noise to its end, so the fullness reaches its limit
# and the frame's last words find the rate buffer full. The second turns
# flat after two lines, and the words it lost leave the lanes empty
# before the fullness falls to its floor.
DRAIN_NOISE_LINES = 2


def case_drain(rng):
    width, height = 960, 6
    flooded = noise(rng, 4 * width, height)
    starved = noise(rng, 4 * width, height)
    for y in range(DRAIN_NOISE_LINES, height):
        starved[y] = [(400 + x % 7, 512, 600) for x in range(4 * width)]
    return [make_frame(1, 8, width, height, flooded), make_frame(1, 8, width, height, starved)]


# A random walk of small steps along each line, whose fullness stays far
# below the rate buffer
def smooth(rng, width, height, step=2):
    image = []
    for _ in range(height):
        value = [rng.randrange(300, 700) for _ in range(3)]
        row = []
        for _ in range(width):
            value = [clamp(part + rng.randint(-step, step)) for part in value]
            row.append(tuple(value))
        image.append(row)
    return image


# One slice overflows in its first four lines of noise and then runs dry
# on a flat colour, while the other slice codes a smooth picture.
FLOOD_LINES = 4


def flood_then_smooth(rng, width, height, flooded):
    halves = [None, None]
    halves[flooded] = noise(rng, 2 * width, FLOOD_LINES) + blank(2 * width, height - FLOOD_LINES, (400, 512, 600))
    halves[1 - flooded] = smooth(rng, 2 * width, height)
    return [halves[0][y] + halves[1][y] for y in range(height)]


def case_starved(rng):
    return [make_frame(1, 8, 960, 12, flood_then_smooth(rng, 960, 12, 0))]


def case_skewed(rng):
    return [make_frame(1, 8, 786, 10, flood_then_smooth(rng, 786, 10, 1))]


# Noise in each slice up to the pair at which its fullness first reaches
# the 16384 bits of the rate buffer, then a smooth walk. From there on
# F >> 10 is 16, past the last entry of KTAB, and the steps of the next
# pairs come from the clamped index 15. The peak stays within one lane word
# above the rate buffer size, which the words beyond the macro hold, so no
# word is discarded and every beat is compared.
CEILING_BPP = 8
CEILING_WIDTH = 960
CEILING_HEIGHT = 2
CEILING_SPAN = 64


def case_ceiling(rng):
    width, height = CEILING_WIDTH, CEILING_HEIGHT
    settings = model.Settings(1, CEILING_BPP, width, height)
    halves = []
    for _ in range(2):
        flooded = noise(rng, 2 * width, height)
        half = smooth(rng, 2 * width, height)
        result = model.encode_slice(settings, slice_pairs(flooded, 0, width))
        last = next(p for p, level in enumerate(result.fullness) if level >= model.RATE_BUFFER_BITS)
        for p in range(last + 1):
            y, j = divmod(p, width)
            half[y][2 * j:2 * j + 2] = flooded[y][2 * j:2 * j + 2]
        halves.append(half)

    frame = make_frame(1, CEILING_BPP, width, height, [halves[0][y] + halves[1][y] for y in range(height)])
    for lane in model.encode([frame])[0].slices:
        peak = max(lane.fullness)
        assert model.RATE_BUFFER_BITS <= peak < model.RATE_BUFFER_BITS + CEILING_SPAN, \
            f"ceiling peak {peak} outside its window"
        assert any(lane.fullness[p - 5] >= model.RATE_BUFFER_BITS and lane.staging[p - 5] <= model.STAGING_FORCE
                   for p in range(5, len(lane.fullness))), "no step from the clamped table index"
    return [frame]


# Remaining budgets R, by remaining pairs n, at which bit 4 of rv(n) in
# the line-term row of pair-size bit 6 decides the side of a limit
def close_budgets(target):
    limits = ((3 * target + 3) >> 2, ((3 * target) >> 1) + 1)
    budgets = {}
    for remaining in range(1, 960):
        recip = model.gen_recip.rv(remaining)
        shift = 15 + model.gen_recip.exponent(remaining)
        change = 64 * ((recip ^ 16) - recip)
        for limit in limits:
            start = (limit << shift) // recip
            for budget in range(start - 2, start + 3):
                margin = budget * recip - (limit << shift)
                if (margin < 0) != (margin - change < 0):
                    budgets.setdefault(remaining, set()).add(budget)
    return budgets


# Distance in bits from a close budget, over the pairs of 64 bits or more
# whose line term can still move the step of pair p + 6
def budget_distance(settings, result, budgets):
    width, target = settings.width, settings.target
    count = len(result.pair_bits)
    distance = None
    line_bits = 0
    for p, size in enumerate(result.pair_bits):
        j = p % width
        if j == 0:
            line_bits = 0
        before = result.fullness[p - 1] if p else model.FULLNESS_START
        line_bits += size + len(model.stuffing_bits(before, size, target))
        remaining = width - 1 - j
        if remaining not in budgets or size < 64 or p + 6 >= count or result.staging[p + 1] > model.STAGING_FORCE:
            continue

        budget = width * target - line_bits
        near = min(abs(budget - close) for close in budgets[remaining])
        if near == 0:
            recip = model.gen_recip.rv(remaining)
            shift = 15 + model.gen_recip.exponent(remaining)
            share = (budget * recip - 64 * ((recip ^ 16) - recip)) >> shift
            other = 1 if 4 * share < 3 * target else (-1 if 2 * share > 3 * target else 0)
            adjust = model.line_term(budget, remaining, target)
            table = model.KTAB[min(result.fullness[p + 1] >> 10, 15)]
            if max(0, table + adjust) == max(0, table + other):
                near = 1
        distance = near if distance is None else min(distance, near)
    return distance


MARGIN_BPP = 8
MARGIN_WIDTH = 320
MARGIN_FLAT = (400, 512, 600)


# A flat line, then a flat line with a noise pair every third pair. The
# noise pairs at the start of the second line are redrawn with other
# amplitudes until one later noise pair lands on a close budget.
def case_margin(rng):
    settings = model.Settings(1, MARGIN_BPP, MARGIN_WIDTH, 2)
    budgets = close_budgets(settings.target)

    def noisy(amplitude):
        return tuple(clamp(value + rng.randint(-amplitude, amplitude)) for value in MARGIN_FLAT)

    halves = []
    for lane in range(2):
        half = [[MARGIN_FLAT] * (2 * MARGIN_WIDTH), []]
        for x in range(2 * MARGIN_WIDTH):
            half[1].append(noisy(511) if x // 2 % 3 == 2 else MARGIN_FLAT)

        def distance(image):
            result = model.encode_slice(settings, slice_pairs(image, 0, MARGIN_WIDTH))
            return budget_distance(settings, result, budgets)

        best = distance(half)
        for attempt in range(4000):
            if best == 0:
                break
            j = 3 * rng.randrange(40) + 2
            amplitude = rng.choice((1, 3, 7, 15, 31, 63, 127, 255, 511))
            trial = [half[0], list(half[1])]
            trial[1][2 * j] = noisy(amplitude)
            trial[1][2 * j + 1] = noisy(amplitude)
            score = distance(trial)
            if score is not None and score <= best:
                half, best = trial, score
        assert best == 0, f"no close budget on slice {lane}"
        halves.append(half)

    image = [halves[0][y] + halves[1][y] for y in range(2)]
    return [make_frame(1, MARGIN_BPP, MARGIN_WIDTH, 2, image)]


@dataclass
class Case:
    name: str
    build: object
    purpose: str
    overflow: bool = False
    note: str = ""
    fitting_lane: int | None = None
    ceiling: bool = False


CASES = [
    Case("workload", case_workload, "Natural-looking content for throughput and power"),
    Case("bypass", case_bypass, "Bypass frame of colour bars and noise"),
    Case("mixed", case_mixed, "Compress, bypass and compress frames with new settings each"),
    Case("flatnoise", case_flatnoise, "Flat run then noise, then saturated colour edges"),
    Case("stuffing", case_stuffing, "Almost flat content with stuffing and filled words"),
    Case("history", case_history, "New colour repeated over five pairs, and a palette"),
    Case("short", case_short, "Short odd line width"),
    Case("overflow", case_overflow, "Full-range noise meant to overflow the rate buffer", True),
    Case("reset", case_reset, "Two identical frames for the reset tests"),
    Case("narrow", case_narrow, "Lines of one to ten pairs and frames of one line"),
    Case("budget", case_budget, "Lines far over and far under their bit budget"),
    Case("distance", case_distance, "Noise up to step 8, then colours near the history"),
    Case("drain", case_drain, "Overflow to the fullness limit, then a lane run dry", True,
         "Its second frame must also carry filled words in a packet before the last one, because "
         "its lanes run dry once the flat lines pay for the words that were lost."),
    Case("margin", case_margin, "A noise pair of 64 bits or more on a close line-term margin"),
    Case("starved", case_starved, "Lane 0 overflows and runs dry, lane 1 smooth", True,
         "Lane 1 stays within the rate buffer, so the lane 1 words of its expected payload beats "
         "are compared all the same.", 1),
    Case("skewed", case_skewed, "Lane 1 overflows and runs dry, lane 0 smooth", True,
         "Lane 0 stays within the rate buffer, so the lane 0 words of its expected payload beats "
         "are compared all the same.", 0),
    Case("ceiling", case_ceiling, "Fullness just past the rate buffer size, at the clamped table index",
         ceiling=True),
]


# ----------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def stimulus(frames, lane):
    values = []
    for frame in frames:
        width = frame.settings.width
        for p, pair in enumerate(frame.streams[lane]):
            values.append((int(p == 0) << 61) | (int(p % width == 0) << 60) | pair)
    return values


@dataclass
class Built:
    case: Case
    frames: list
    results: list
    files: dict
    figures: dict


def build(case, entries=model.ICH_ENTRIES):
    rng = random.Random(f"{SEED}-{case.name}")
    frames = case.build(rng)
    results = model.encode(frames, entries)
    beats = model.beats_of(results)
    pairs = sum(frame.settings.pairs for frame in frames)

    lanes = [lane for result in results for lane in result.slices]
    steps = [k for lane in lanes for k in lane.steps]
    figures = {
        "pairs": pairs,
        "beats": len(beats),
        "step_min": min(steps) if steps else None,
        "step_max": max(steps) if steps else None,
        "peak_f": max((max(lane.fullness) for lane in lanes), default=None),
        "peak_s": max((max(lane.staging) for lane in lanes), default=None),
        "stuffing": sum(lane.stuffing for lane in lanes),
        "pair_bits": max((max(lane.pair_bits) for lane in lanes), default=None),
    }
    if not case.overflow and not case.ceiling:
        assert model.fits_rate_buffer(results), f"{case.name} would overflow the rate buffer"
    if case.fitting_lane is not None:
        for result in results:
            peaks = [max(lane.fullness) + 63 for lane in result.slices]
            assert peaks[case.fitting_lane] < model.RATE_BUFFER_BITS, f"{case.name} lane would overflow"
            assert peaks[1 - case.fitting_lane] >= model.RATE_BUFFER_BITS, f"{case.name} would not overflow"

    frame_values = []
    for frame in frames:
        settings = frame.settings
        frame_values += [settings.compress, settings.bpp_register, settings.line_register, settings.frame_register]
    files = {
        "frames.hex": hex_lines(frame_values, 8),
        "counts.hex": hex_lines([len(frames), pairs, len(beats)], 8),
        "stim0.hex": hex_lines(stimulus(frames, 0), 16),
        "stim1.hex": hex_lines(stimulus(frames, 1), 16),
        "expect.hex": hex_lines(beats, 33),
    }
    return Built(case, frames, results, files, figures)


def show(value):
    return "n/a" if value is None else str(value)


def readme(built):
    rule = ".. " + "-" * 70
    lines = [
        rule,
        ".. README.rst",
        ".. Bench cases, generated by tests/cases/gen_cases.py",
        rule,
        "",
        "===========",
        "Bench cases",
        "===========",
        "",
        "1 Cases",
        "=======",
        "",
        "Every file in this folder is generated by ``tests/cases/gen_cases.py``",
        "from synthetic images made with a fixed seed, and the expected beats come",
        "from the reference model in ``model/vce_model.py`` with",
        f"``ICH_ENTRIES`` = {model.ICH_ENTRIES}. Run ``python3 tests/cases/gen_cases.py``",
        "to rebuild them, or add ``--check`` to compare them with the files on disk.",
        "",
        "The cases and their frame settings are listed in table 1. Settings are",
        "given as COMPRESS/BPP/LINE/FRAME, one group per frame.",
        "",
        "Table 1. Cases",
        "",
    ]
    rows = [("Case", "Frames", "Content")]
    for item in built:
        settings = " ".join(
            f"{frame.settings.compress}/{frame.settings.bpp_register}/"
            f"{frame.settings.line_register}/{frame.settings.frame_register}"
            for frame in item.frames)

        # Long frame lists go on continuation rows, whose first cell is blank
        wrapped = textwrap.wrap(settings, 40)
        rows.append((item.case.name, wrapped[0], item.case.purpose))
        rows += [("", more, "") for more in wrapped[1:]]
    lines += table(rows)

    lines += [
        "",
        "2 Model figures",
        "===============",
        "",
        "The figures of the model for each case are given in table 2. Pairs are",
        "counted per stream over all frames. Steps, peak fullness (F), peak",
        "staging level (S) and the widest pair code are taken over both slices of",
        "the compressed frames, and stuffing bits are the sum over both slices.",
        "",
        "Table 2. Model figures",
        "",
    ]
    rows = [("Case", "Pairs", "Beats", "Steps", "Peak F", "Peak S", "Stuffing", "Widest pair")]
    for item in built:
        figures = item.figures
        steps = "n/a" if figures["step_min"] is None else f"{figures['step_min']}..{figures['step_max']}"
        rows.append((item.case.name, str(figures["pairs"]), str(figures["beats"]), steps,
                     show(figures["peak_f"]), show(figures["peak_s"]), str(figures["stuffing"]),
                     show(figures["pair_bits"])))
    lines += table(rows)

    overflow = [item for item in built if item.case.overflow]
    lines += [
        "",
        "3 Overflow cases",
        "================",
    ]
    for item in overflow:
        lines.append("")
        peak = item.figures["peak_f"]
        if peak + 63 >= model.RATE_BUFFER_BITS:
            lines += [
                f"In ``{item.case.name}`` the model's fullness reaches {peak} bits, above the",
                f"{model.RATE_BUFFER_BITS} bits of the rate buffer, so the hardware discards",
                "words. The model does not discard words, and its expected beats for this",
                "case must not be compared. The testbench checks the damaged flags and",
                "the overflow status bits instead.",
            ]
        else:
            lines += [
                f"In ``{item.case.name}`` the model's fullness peaks at {peak} bits, which is",
                f"below the {model.RATE_BUFFER_BITS} bits of the rate buffer. With the present",
                "fullness table this noise settles near step 9, and at steps 10 and 11 the",
                "history matches almost every pixel, so the case is not expected to",
                "overflow. Its expected beats are written all the same, and they are not",
                "to be compared while the case is meant to overflow.",
            ]
        if item.case.note:
            lines += textwrap.wrap(item.case.note, 72)
    for item in built:
        if not item.case.ceiling:
            continue
        peak = item.figures["peak_f"]
        lines += [
            "",
            f"In ``{item.case.name}`` the model's fullness peaks at {peak} bits, "
            f"{peak - model.RATE_BUFFER_BITS} bits above",
            f"the {model.RATE_BUFFER_BITS} bits of the rate buffer and less than one lane word (64 bits)",
            "above it in each slice, which the generator asserts. The words that wait",
            "beyond the macro (Banian-VCE specification, section 3.3) hold that much,",
            "so no word is discarded, and its expected beats are compared in full.",
        ]
    lines += [
        "",
        "In every other case the fullness stays at least 64 bits below the rate",
        "buffer size, which the generator asserts.",
    ]
    lines.append("")
    return "\n".join(lines)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    ruler = " ".join("=" * width for width in widths)
    out = [ruler]
    for number, row in enumerate(rows):
        out.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            out.append(ruler)
    out.append(ruler)
    return out


def output_files(built):
    outputs = {}
    for item in built:
        for name, text in item.files.items():
            outputs[HERE / item.case.name / name] = text
    outputs[HERE / "README.rst"] = readme(built)
    return outputs


def stale_files(outputs):
    return [path for path, text in outputs.items() if not path.exists() or path.read_text() != text]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    args = parser.parse_args()

    built = [build(case) for case in CASES]
    outputs = output_files(built)

    header = f"{'case':<10} {'pairs':>6} {'beats':>6} {'steps':>6} {'peak F':>7} {'peak S':>7} {'stuffing':>8} {'widest':>6}"
    print(header)
    for item in built:
        figures = item.figures
        steps = "-" if figures["step_min"] is None else f"{figures['step_min']}..{figures['step_max']}"
        print(f"{item.case.name:<10} {figures['pairs']:>6} {figures['beats']:>6} {steps:>6} "
              f"{show(figures['peak_f']):>7} {show(figures['peak_s']):>7} {figures['stuffing']:>8} "
              f"{show(figures['pair_bits']):>6}")

    if args.check:
        stale = stale_files(outputs)
        for path in stale:
            print(f"FAIL {path.relative_to(HERE)} differs from its generator")
        if stale:
            return 1
        print(f"PASS {len(outputs)} files match")
        return 0

    # Files that already match are left alone, so that runs reading them are
    # not disturbed
    stale = stale_files(outputs)
    for path in stale:
        path.parent.mkdir(exist_ok=True)
        path.write_text(outputs[path])
    print(f"wrote {len(stale)} of {len(outputs)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
