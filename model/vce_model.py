# ----------------------------------------------------------------------
# vce_model.py
# Bit-exact reference model of the encoder
# ----------------------------------------------------------------------

import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "rtl" / "gen"))

import gen_recip  # noqa: E402

ICH_ENTRIES = 8

KTAB = (0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 5, 6, 7, 7, 8, 8)

FULLNESS_START = 2048
FULLNESS_FLOOR = 1024
FULLNESS_LIMIT = 32767
STAGING_DRAIN = 32
STAGING_FORCE = 96
CREDIT_START = -2048
RATE_BUFFER_BITS = 512 * 32

COMPONENT_MAX = (1023, 2047, 2047)
FIRST_LINE_LEFT = (512, 1024, 1024)

STUFFING_MODE = "100"


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Settings:
    compress: int
    bpp_register: int
    line_register: int
    frame_register: int

    @property
    def bpp(self):
        return min(12, max(8, self.bpp_register & 0xF))

    @property
    def width(self):
        line = self.line_register & 0x3FF
        return 960 if line == 0 or line > 960 else line

    @property
    def height(self):
        return (self.frame_register & 0xFFF) or 1

    @property
    def target(self):
        return 2 * self.bpp

    @property
    def pairs(self):
        return self.width * self.height


@dataclass
class Frame:
    settings: Settings
    streams: tuple


def index_width(entries):
    return max(1, (entries - 1).bit_length())


# ----------------------------------------------------------------------
# Pixel arithmetic
# ----------------------------------------------------------------------

def pair_pixels(pair):
    return pair & 0x3FFFFFFF, (pair >> 30) & 0x3FFFFFFF


def ycocg(pixel):
    red = (pixel >> 20) & 0x3FF
    green = (pixel >> 10) & 0x3FF
    blue = pixel & 0x3FF
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return (y, co + 1024, cg + 1024)


def pack_reconstructed(pixel):
    return (pixel[0] << 22) | (pixel[1] << 11) | pixel[2]


def med(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def quantize(value, predictor, k, maximum):
    half = (1 << k) >> 1
    q = (value - predictor + half) >> k
    return q, min(maximum, max(0, predictor + (q << k)))


def residual_size(q):
    if q == 0:
        return 0
    if q > 0:
        return q.bit_length() + 1
    return (-q - 1).bit_length() + 1


def twos(value, width):
    return format(value & ((1 << width) - 1), f"0{width}b") if width else ""


def history_match(history, pixel, half):
    for index, entry in enumerate(history):
        if (abs(pixel[0] - entry[0]) <= half
                and abs(pixel[1] - entry[1]) <= half
                and abs(pixel[2] - entry[2]) <= half):
            return index
    return None


def history_update(history, pixel, entries):
    if pixel in history:
        history.remove(pixel)
    history.insert(0, pixel)
    del history[entries:]


# ----------------------------------------------------------------------
# Rate control
# ----------------------------------------------------------------------

def line_term(remaining_bits, remaining_pairs, target):
    if remaining_pairs == 0:
        return 0
    share = (remaining_bits * gen_recip.rv(remaining_pairs)) >> (15 + gen_recip.exponent(remaining_pairs))
    if 4 * share < 3 * target:
        return 1
    if 2 * share > 3 * target:
        return -1
    return 0


def step(p, fullness, staging, adjust):
    if p < 5:
        return 0
    if staging[p - 5] > STAGING_FORCE:
        return 12
    previous = adjust[p - 6] if p >= 6 else 0
    return min(11, max(0, KTAB[min(fullness[p - 5] >> 10, 15)] + previous))


def stuffing_bits(fullness_before, size, target):
    deficit = FULLNESS_FLOOR - (fullness_before + size - target)
    if deficit <= 0:
        return ""
    count = max(deficit, 8) - 8
    return STUFFING_MODE + format(count, "05b") + "0" * count


# ----------------------------------------------------------------------
# Pair code
# ----------------------------------------------------------------------

@dataclass
class PairCode:
    bits: str
    reconstructed: tuple
    indices: tuple
    sizes: tuple


def code_pair(pixels, neighbours, history, k, predicted, index_bits):
    """Code one pair. neighbours holds (a, b, c) for the left and right pixel."""
    half = (1 << k) >> 1
    indices = tuple(history_match(history, pixel, half) for pixel in pixels)

    reconstructed = []
    quantized = []
    for pixel, index, (a, b, c) in zip(pixels, indices, neighbours):
        if index is not None:
            reconstructed.append(history[index])
            quantized.append(None)
            continue
        values = []
        qs = []
        for component in range(3):
            predictor = med(a[component], b[component], c[component])
            q, value = quantize(pixel[component], predictor, k, COMPONENT_MAX[component])
            qs.append(q)
            values.append(value)
        reconstructed.append(tuple(values))
        quantized.append(qs)

    left_index, right_index = indices
    if left_index is None and right_index is None:
        parts = ["0"]
    else:
        parts = ["1", "0" if left_index is None else "1", "0" if right_index is None else "1"]
    for index in indices:
        if index is not None:
            parts.append(format(index, f"0{index_bits}b"))

    coded = [qs for qs in quantized if qs is not None]
    sizes = list(predicted)
    if coded:
        for component in range(3):
            size = max(residual_size(qs[component]) for qs in coded)
            if size == predicted[component]:
                parts.append("0")
            else:
                parts.append("1" + format(size, "04b"))
            sizes[component] = size
            for qs in coded:
                parts.append(twos(qs[component], size))

    return PairCode("".join(parts), tuple(reconstructed), indices, tuple(sizes))


# ----------------------------------------------------------------------
# Slice encoder
# ----------------------------------------------------------------------

@dataclass
class SliceResult:
    bits: str
    reconstructed: list
    steps: list
    indices: list
    pair_bits: list
    fullness: list
    staging: list
    stuffing: int = 0


def encode_slice(settings, pairs, entries=ICH_ENTRIES):
    width = settings.width
    height = settings.height
    target = settings.target
    index_bits = index_width(entries)
    count = width * height
    if len(pairs) != count:
        raise ValueError(f"slice has {len(pairs)} pairs, frame needs {count}")

    result = SliceResult("", [], [], [], [], [0] * count, [0] * count)
    chunks = []
    fullness = FULLNESS_START
    staging = 0
    line_bits = 0
    adjust = [0] * count
    states = [(), (), ()]
    history = []
    above = None
    current = []
    predicted = (0, 0, 0)

    for p, pair in enumerate(pairs):
        j = p % width

        # Line start
        if j == 0:
            if p:
                above = current
            current = []
            predicted = (0, 0, 0)
            line_bits = 0

        k = step(p, result.fullness, result.staging, adjust)
        pixels = tuple(ycocg(pixel) for pixel in pair_pixels(pair))

        # Neighbours
        if j:
            a = current[2 * j - 1]
        elif above is not None:
            a = above[0]
        else:
            a = FIRST_LINE_LEFT
        if above is None:
            neighbours = ((a, a, a), (a, a, a))
        else:
            left_c = above[2 * j - 1] if j else above[0]
            neighbours = ((a, above[2 * j], left_c), (a, above[2 * j + 1], above[2 * j]))

        code = code_pair(pixels, neighbours, states[0], k, predicted, index_bits)
        predicted = code.sizes

        # Stuffing and rate state
        stuff = stuffing_bits(fullness, len(code.bits), target)
        chunks.append(code.bits)
        chunks.append(stuff)
        total = len(code.bits) + len(stuff)
        fullness = min(FULLNESS_LIMIT, fullness + total - target)
        staging = max(0, staging + total - STAGING_DRAIN)
        line_bits += total
        result.fullness[p] = fullness
        result.staging[p] = staging
        adjust[p] = line_term(width * target - line_bits, width - 1 - j, target)

        # History after this pair
        for pixel in code.reconstructed:
            history_update(history, pixel, entries)
        states = [states[1], states[2], tuple(history)]

        current.extend(code.reconstructed)
        result.reconstructed.append(code.reconstructed)
        result.steps.append(k)
        result.indices.append(code.indices)
        result.pair_bits.append(len(code.bits))
        result.stuffing += len(stuff)

    result.bits = "".join(chunks)
    return result


# ----------------------------------------------------------------------
# Lane words and packets
# ----------------------------------------------------------------------

def words_of(bits):
    padding = -len(bits) % 64
    padded = bits + "0" * padding
    return [int(padded[start:start + 64], 2) for start in range(0, len(padded), 64)], padding


def bypass_bits(pairs):
    return "".join(format(pair, "060b") for pair in pairs)


def header_beat(settings, line, frame_number):
    height = settings.height
    data = (line & 0xFFFF) | ((frame_number & 0xFFFF) << 16)
    data |= (settings.compress & 1) << 32
    data |= int(line == 0) << 33
    data |= int(line == height - 1) << 34
    data |= settings.bpp << 36
    data |= settings.width << 40
    data |= height << 52
    return (1 << 129) | data


def trailer_beat(line, payload, uncoded, damaged=(0, 0)):
    data = (line & 0xFFFF) | ((payload & 0xFFFF) << 16)
    data |= (uncoded[0] & 0xFFFF) << 32
    data |= (uncoded[1] & 0xFFFF) << 48
    data |= damaged[0] << 64
    data |= damaged[1] << 65
    return (1 << 128) | data


def payload_beat(word0, word1):
    return (word1 << 64) | word0


def credit_beats(settings, line):
    credit = CREDIT_START + (line + 1) * settings.width * settings.target
    return max(0, credit >> 6)


def compress_packets(settings, frame_number, lanes):
    height = settings.height
    words = []
    paddings = []
    for lane in lanes:
        lane_words, padding = words_of(lane.bits)
        words.append(lane_words)
        paddings.append(padding)
    total = max(len(lane_words) for lane_words in words)

    beats = []
    sent = 0
    for line in range(height):
        if line < height - 1:
            count = credit_beats(settings, line) - sent
        else:
            count = total - sent
        assert count >= 0

        uncoded = [0, 0]
        beats.append(header_beat(settings, line, frame_number))
        for index in range(sent, sent + count):
            pair = []
            for lane in range(2):
                if index < len(words[lane]):
                    pair.append(words[lane][index])
                    if index == len(words[lane]) - 1:
                        uncoded[lane] += paddings[lane]
                else:
                    pair.append(0)
                    uncoded[lane] += 64
            beats.append(payload_beat(*pair))
        beats.append(trailer_beat(line, count, uncoded))
        sent += count
    return beats


def bypass_packets(settings, frame_number, streams):
    width = settings.width
    beats = []
    for line in range(settings.height):
        lane_words = []
        paddings = []
        for pairs in streams:
            line_words, padding = words_of(bypass_bits(pairs[line * width:(line + 1) * width]))
            lane_words.append(line_words)
            paddings.append(padding)
        beats.append(header_beat(settings, line, frame_number))
        for word0, word1 in zip(*lane_words):
            beats.append(payload_beat(word0, word1))
        beats.append(trailer_beat(line, len(lane_words[0]), paddings))
    return beats


# ----------------------------------------------------------------------
# Frame sequence
# ----------------------------------------------------------------------

@dataclass
class FrameResult:
    settings: Settings
    beats: list
    slices: list = field(default_factory=list)


def encode(frames, entries=ICH_ENTRIES, first_frame_number=0):
    results = []
    for offset, frame in enumerate(frames):
        settings = frame.settings
        number = (first_frame_number + offset) & 0xFFFF
        if settings.compress:
            slices = [encode_slice(settings, pairs, entries) for pairs in frame.streams]
            beats = compress_packets(settings, number, slices)
        else:
            slices = []
            for pairs in frame.streams:
                if len(pairs) != settings.pairs:
                    raise ValueError(f"slice has {len(pairs)} pairs, frame needs {settings.pairs}")
            beats = bypass_packets(settings, number, frame.streams)
        results.append(FrameResult(settings, beats, slices))
    return results


def beats_of(results):
    return [beat for result in results for beat in result.beats]


def peak_fullness(results):
    return max((max(lane.fullness) for result in results for lane in result.slices), default=0)


def fits_rate_buffer(results):
    """True where the idealized lane never holds more than the rate buffer."""
    return peak_fullness(results) + 63 < RATE_BUFFER_BITS
