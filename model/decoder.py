# ----------------------------------------------------------------------
# decoder.py
# Packet decoder and reconstruction checks
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

import vce_model as model


class DecodeError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise DecodeError(message)


# ----------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------

@dataclass
class Packet:
    header: int
    payload: list
    trailer: int

    @property
    def line(self):
        return self.header & 0xFFFF

    @property
    def frame_number(self):
        return (self.header >> 16) & 0xFFFF

    @property
    def compress(self):
        return (self.header >> 32) & 1

    @property
    def bpp(self):
        return (self.header >> 36) & 0xF

    @property
    def width(self):
        return (self.header >> 40) & 0x3FF

    @property
    def height(self):
        return (self.header >> 52) & 0xFFF

    def uncoded(self, lane):
        return (self.trailer >> (32 + 16 * lane)) & 0xFFFF

    def damaged(self, lane):
        return (self.trailer >> (64 + lane)) & 1


def split_packets(beats):
    packets = []
    index = 0
    while index < len(beats):
        header = beats[index]
        expect(header >> 128 == 2, f"beat {index} is not a header")
        index += 1
        payload = []
        while index < len(beats) and beats[index] >> 128 == 0:
            payload.append(beats[index] & ((1 << 128) - 1))
            index += 1
        expect(index < len(beats) and beats[index] >> 128 == 1, f"packet at beat {index} has no trailer")
        packets.append(Packet(header & ((1 << 128) - 1), payload, beats[index] & ((1 << 128) - 1)))
        index += 1
    return packets


def check_packet(packet, line, frame_number, height):
    expect(packet.line == line, f"packet line {packet.line}, expected {line}")
    expect(packet.frame_number == frame_number, f"frame number {packet.frame_number}, expected {frame_number}")
    expect((packet.header >> 33) & 1 == int(line == 0), f"first-line flag wrong in line {line}")
    expect((packet.header >> 34) & 1 == int(line == height - 1), f"last-line flag wrong in line {line}")
    expect(packet.trailer & 0xFFFF == line, f"trailer line wrong in line {line}")
    expect((packet.trailer >> 16) & 0xFFFF == len(packet.payload), f"trailer beat count wrong in line {line}")
    expect(packet.trailer >> 66 == 0 and packet.header >> 64 == 0, f"reserved bits set in line {line}")
    expect(not packet.damaged(0) and not packet.damaged(1), f"damaged flag in line {line}")


def lane_bits(packets, lane):
    shift = 64 * lane
    return "".join(format((beat >> shift) & ((1 << 64) - 1), "064b")
                   for packet in packets for beat in packet.payload)


# ----------------------------------------------------------------------
# Bit reader
# ----------------------------------------------------------------------

class Reader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def take(self, count):
        expect(self.position + count <= len(self.bits), "coded stream ends inside a pair")
        value = self.bits[self.position:self.position + count]
        self.position += count
        return value

    def number(self, count):
        return int(self.take(count), 2) if count else 0

    def signed(self, count):
        if count == 0:
            return 0
        value = self.number(count)
        return value - (1 << count) if value >> (count - 1) else value

    def peek(self, count):
        return self.bits[self.position:self.position + count]


# ----------------------------------------------------------------------
# Slice decoder
# ----------------------------------------------------------------------

@dataclass
class SliceDecode:
    reconstructed: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    indices: list = field(default_factory=list)
    consumed: int = 0


def decode_slice(bits, width, height, target, entries):
    reader = Reader(bits)
    index_bits = model.index_width(entries)
    count = width * height
    fullness_after = [0] * count
    staging_after = [0] * count
    adjust = [0] * count
    fullness = model.FULLNESS_START
    staging = 0
    line_bits = 0
    history = []
    snapshots = [[], [], []]
    above = None
    current = []
    predicted = [0, 0, 0]
    result = SliceDecode()

    for p in range(count):
        j = p % width
        if j == 0:
            if p:
                above = current
            current = []
            predicted = [0, 0, 0]
            line_bits = 0

        # Step
        if p < 5:
            k = 0
        elif staging_after[p - 5] > model.STAGING_FORCE:
            k = 12
        else:
            table = model.KTAB[min(fullness_after[p - 5] >> 10, 15)]
            k = min(11, max(0, table + (adjust[p - 6] if p >= 6 else 0)))
        half = (1 << k) >> 1
        visible = snapshots[0]
        start = reader.position

        # Mode and indices
        if reader.take(1) == "0":
            by_index = (False, False)
        else:
            flags = reader.take(2)
            expect(flags != "00", f"stuffing code in place of pair {p}")
            by_index = (flags[0] == "1", flags[1] == "1")
        indices = []
        for flag in by_index:
            if flag:
                index = reader.number(index_bits)
                expect(index < len(visible), f"pair {p} names history entry {index}, {len(visible)} valid")
                indices.append(index)
            else:
                indices.append(None)

        # Sizes and residuals
        coded = [side for side in range(2) if not by_index[side]]
        quantized = {side: [0, 0, 0] for side in coded}
        if coded:
            for component in range(3):
                if reader.take(1) == "1":
                    size = reader.number(4)
                    expect(size != predicted[component], f"pair {p} sends its predicted size")
                else:
                    size = predicted[component]
                expect(size <= (11 if component == 0 else 12), f"pair {p} size {size} too large")
                predicted[component] = size
                for side in coded:
                    quantized[side][component] = reader.signed(size)
                if size:
                    largest = max(model.residual_size(quantized[side][component]) for side in coded)
                    expect(largest == size, f"pair {p} size {size} is not the smallest")

        # Reconstruction
        if j:
            a = current[2 * j - 1]
        elif above is not None:
            a = above[0]
        else:
            a = model.FIRST_LINE_LEFT
        pixels = []
        for side in range(2):
            if indices[side] is not None:
                pixels.append(visible[indices[side]])
                continue
            x = 2 * j + side
            if above is None:
                b = c = a
            else:
                b = above[x]
                c = above[x - 1] if x else b
            value = []
            for component in range(3):
                predictor = model.med(a[component], b[component], c[component])
                level = predictor + (quantized[side][component] << k)
                value.append(min(model.COMPONENT_MAX[component], max(0, level)))
            pixels.append(tuple(value))
        size_p = reader.position - start

        # Stuffing
        stuffed = 0
        if reader.peek(3) == model.STUFFING_MODE:
            reader.take(3)
            length = reader.number(5)
            expect(reader.take(length) == "0" * length, f"stuffing after pair {p} is not zero")
            stuffed = 8 + length
        expect(stuffed == len(model.stuffing_bits(fullness, size_p, target)),
               f"stuffing after pair {p} is {stuffed} bits against the fullness rule")

        # Rate state
        total = size_p + stuffed
        fullness = min(model.FULLNESS_LIMIT, fullness + total - target)
        staging = max(0, staging + total - model.STAGING_DRAIN)
        line_bits += total
        fullness_after[p] = fullness
        staging_after[p] = staging
        adjust[p] = model.line_term(width * target - line_bits, width - 1 - j, target)

        # History
        for pixel in pixels:
            if pixel in history:
                history.remove(pixel)
            history.insert(0, pixel)
            del history[entries:]
        snapshots = [snapshots[1], snapshots[2], list(history)]

        current.extend(pixels)
        result.reconstructed.append(tuple(pixels))
        result.steps.append(k)
        result.indices.append(tuple(indices))

    result.consumed = reader.position
    expect(set(bits[reader.position:]) <= {"0"}, "padding after the last pair is not zero")
    return result


# ----------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------

@dataclass
class FrameDecode:
    compress: int
    width: int
    height: int
    bpp: int
    slices: list


def decode(beats, entries=model.ICH_ENTRIES, first_frame_number=0):
    packets = split_packets(beats)
    frames = []
    index = 0
    while index < len(packets):
        first = packets[index]
        height = first.height
        width = first.width
        expect(1 <= height and 1 <= width <= 960 and 8 <= first.bpp <= 12, "header settings out of range")
        expect(index + height <= len(packets), "frame has too few packets")
        group = packets[index:index + height]
        number = (first_frame_number + len(frames)) & 0xFFFF
        for line, packet in enumerate(group):
            check_packet(packet, line, number, height)
            expect((packet.compress, packet.bpp, packet.width, packet.height)
                   == (first.compress, first.bpp, width, height), f"settings change inside frame {number}")
        target = 2 * first.bpp

        if first.compress:
            slices = []
            for lane in range(2):
                bits = lane_bits(group, lane)
                lane_result = decode_slice(bits, width, height, target, entries)
                uncoded = sum(packet.uncoded(lane) for packet in group)
                expect(uncoded == len(bits) - lane_result.consumed,
                       f"lane {lane} reports {uncoded} uncoded bits, found {len(bits) - lane_result.consumed}")
                expect(all(packet.uncoded(lane) == 0 for packet in group[:-1]),
                       f"lane {lane} has uncoded bits before the last packet")
                slices.append(lane_result)
            settings = model.Settings(1, first.bpp, width, height)
            for line, packet in enumerate(group[:-1]):
                expected = model.credit_beats(settings, line) - (model.credit_beats(settings, line - 1) if line else 0)
                expect(len(packet.payload) == expected, f"line {line} carries {len(packet.payload)} beats, credit gives {expected}")
        else:
            slices = [[], []]
            words = -(-60 * width // 64)
            for line, packet in enumerate(group):
                expect(len(packet.payload) == words, f"bypass line {line} has {len(packet.payload)} beats")
                for lane in range(2):
                    bits = lane_bits([packet], lane)
                    padding = len(bits) - 60 * width
                    expect(packet.uncoded(lane) == padding, f"bypass line {line} lane {lane} padding count wrong")
                    expect(set(bits[60 * width:]) <= {"0"}, f"bypass line {line} lane {lane} padding not zero")
                    slices[lane].extend(int(bits[60 * x:60 * x + 60], 2) for x in range(width))
        frames.append(FrameDecode(first.compress, width, height, first.bpp, slices))
        index += height
    return frames


# ----------------------------------------------------------------------
# Checks against the encoder and the source
# ----------------------------------------------------------------------

def check(frames, results, beats=None, entries=model.ICH_ENTRIES):
    """Decode the beats (the model's own by default) and compare them with the frames."""
    decoded = decode(model.beats_of(results) if beats is None else beats, entries)
    expect(len(decoded) == len(frames), f"{len(decoded)} frames decoded, {len(frames)} sent")
    for number, (frame, result, found) in enumerate(zip(frames, results, decoded)):
        settings = frame.settings
        expect((found.compress, found.width, found.height, found.bpp)
               == (settings.compress, settings.width, settings.height, settings.bpp),
               f"frame {number} header settings differ")
        for lane in range(2):
            source = frame.streams[lane]
            if not settings.compress:
                expect(found.slices[lane] == list(source), f"frame {number} lane {lane} bypass pairs differ")
                continue
            lane_found = found.slices[lane]
            lane_model = result.slices[lane]
            expect(lane_found.steps == lane_model.steps, f"frame {number} lane {lane} steps differ")
            for p, pair in enumerate(source):
                expect(lane_found.reconstructed[p] == lane_model.reconstructed[p],
                       f"frame {number} lane {lane} pair {p} differs from the encoder")
                half = (1 << lane_found.steps[p]) >> 1
                for pixel, value in zip(model.pair_pixels(pair), lane_found.reconstructed[p]):
                    original = model.ycocg(pixel)
                    expect(all(abs(original[c] - value[c]) <= half for c in range(3)),
                           f"frame {number} lane {lane} pair {p} is off by more than {half}")
    return decoded
