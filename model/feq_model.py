# Kowmung-FEQ reference model

import sys
from collections import Counter
from dataclasses import dataclass
from functools import lru_cache

TONES = 1024
BANDS = 4
ZERO = (0, 0)
B3_POINTS = ((1, 1), (1, -1), (-1, 1), (-1, -1), (-3, 1), (1, 3), (3, -1), (-1, -3))


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits, events=None, name=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if low <= value <= high:
        return value
    if events is not None:
        events[name] += 1
    return high if value > high else low


def sat16(value):
    return saturate(value, 16)


def sat20(value):
    return saturate(value, 20)


# Tone words and beats

def unpack_tone(word):
    return (signed(word >> 16, 16), signed(word, 16))


def pack_tone(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def lane(beat, index):
    return (beat >> (32 * index)) & 0xFFFFFFFF


def pack_beat(words):
    beat = 0
    for index, word in enumerate(words):
        beat |= (word & 0xFFFFFFFF) << (32 * index)
    return beat


# Tone records

@dataclass(frozen=True)
class ToneRecord:
    taps: tuple
    loading: int
    mu: int


def unpack_record(value):
    taps = []
    for index in range(3):
        field = (value >> (40 * index)) & ((1 << 40) - 1)
        taps.append((signed(field >> 20, 20), signed(field, 20)))
    return ToneRecord(tuple(taps), (value >> 120) & 15, (value >> 124) & 15)


def pack_record(record):
    value = 0
    for index, (real, imag) in enumerate(record.taps):
        field = ((real & 0xFFFFF) << 20) | (imag & 0xFFFFF)
        value |= field << (40 * index)
    return value | ((record.loading & 15) << 120) | ((record.mu & 15) << 124)


# Datapath steps

def window(lower, tone, upper):
    return (2 * tone[0] - lower[0] - upper[0], 2 * tone[1] - lower[1] - upper[1])


def multiply(first, second):
    return (first[0] * second[0] - first[1] * second[1],
            first[0] * second[1] + first[1] * second[0])


def equalize(taps, windowed):
    real = imag = 0
    for tap, value in zip(taps, windowed):
        product = multiply(tap, value)
        real += product[0]
        imag += product[1]
    return (real, imag)


def output(total, events=None):
    return tuple(saturate((part + (1 << 17)) >> 18, 16, events, "z clipped") for part in total)


# Slicer

def grid_step(loading):
    return 1 << (15 - (loading + 1) // 2)


def largest_coordinate(loading):
    if loading % 2 == 0:
        return (1 << (loading // 2)) - 1
    return 3 * (1 << ((loading - 3) // 2)) - 1


@lru_cache(maxsize=None)
def constellation(loading):
    if loading == 0:
        return ((0, 0),)
    if loading == 1:
        return ((1, 1), (-1, -1))
    if loading == 3:
        return B3_POINTS
    largest = largest_coordinate(loading)
    edge = 1 << ((loading - 1) // 2)
    odd = range(-largest, largest + 1, 2)
    points = []
    for p in odd:
        for q in odd:
            if loading % 2 and abs(p) > edge and abs(q) > edge:
                continue
            points.append((p, q))
    return tuple(points)


def slice_part(value, step, largest):
    point = 2 * (value // (2 * step)) + 1
    return max(-largest, min(largest, point))


def decide(z, loading, events=None):
    if loading == 0:
        return ZERO
    step = grid_step(loading)

    # Pick the diagonal pair
    if loading == 1:
        total = z[0] + z[1]
        if events is not None and total == 0:
            events["tie b=1"] += 1
        sign = 1 if total >= 0 else -1
        return (sign * step, sign * step)

    # Search the eight points in table order
    if loading == 3:
        distances = [(z[0] - p * step) ** 2 + (z[1] - q * step) ** 2 for p, q in B3_POINTS]
        nearest = min(distances)
        if events is not None and distances.count(nearest) > 1:
            events["tie b=3"] += 1
        p, q = B3_POINTS[distances.index(nearest)]
        return (p * step, q * step)

    # Slice each part alone
    largest = largest_coordinate(loading)
    p = slice_part(z[0], step, largest)
    q = slice_part(z[1], step, largest)
    if events is not None:
        for part, point in ((z[0], p), (z[1], q)):
            if part % (2 * step) == 0 and abs(point) < largest:
                events["tie square/cross"] += 1

    # Move a cross corner inward
    if loading % 2:
        edge = 1 << ((loading - 1) // 2)
        if abs(p) > edge and abs(q) > edge:
            if events is not None:
                events["cross corner"] += 1
                if abs(z[0]) == abs(z[1]):
                    events["cross corner tie"] += 1
            if abs(z[0]) > abs(z[1]):
                q = (edge - 1) if q > 0 else -(edge - 1)
            else:
                p = (edge - 1) if p > 0 else -(edge - 1)
    return (p * step, q * step)


def error(decision, z, events=None):
    return (saturate(decision[0] - z[0], 16, events, "e clipped"),
            saturate(decision[1] - z[1], 16, events, "e clipped"))


# Leaky LMS update

def update(taps, error_tone, windowed, mu, leak, events=None):
    half = 1 << (15 + mu)
    shift = 16 + mu
    result = []
    for tap, value in zip(taps, windowed):
        product = (error_tone[0] * value[0] + error_tone[1] * value[1],
                   error_tone[1] * value[0] - error_tone[0] * value[1])
        new_tap = []
        for part in range(2):
            leaked = tap[part] >> leak if leak else 0
            step = (product[part] + half) >> shift
            new_tap.append(saturate(tap[part] - leaked + step, 20, events, "tap clipped"))
        result.append(tuple(new_tap))
    return tuple(result)


# Error report

REPORT_STEPS = 4


def report_stream(errors, step=0):
    if not 0 <= step < REPORT_STEPS:
        raise ValueError(f"report step {step} is outside 0 to {REPORT_STEPS - 1}")
    stride = 1 << step
    words = [band[tone] for band in errors for tone in range(0, len(band), stride)]
    return [(word, position == len(words) - 1) for position, word in enumerate(words)]


# Band and top

class Band:
    def __init__(self, tones=TONES):
        self.tones = tones
        self.records = [0] * tones
        self.errors = [0] * tones
        self.control = 0

    def run_symbol(self, tones, lower, upper, capture=False, events=None):
        adapt = self.control & 1
        leak = (self.control >> 4) & 15

        # Window every tone
        inputs = [lower] + list(tones) + [upper]
        windowed = [ZERO]
        windowed += [window(inputs[k], inputs[k + 1], inputs[k + 2]) for k in range(self.tones)]
        windowed.append(ZERO)

        # Equalize, slice and adapt
        equalized = []
        for k in range(self.tones):
            record = unpack_record(self.records[k])
            neighbours = windowed[k:k + 3]
            z = output(equalize(record.taps, neighbours), events)
            decision = decide(z, record.loading, events)
            error_tone = error(decision, z, events)
            if events is not None and record.loading == 0 and -32768 in z:
                events["b=0 with z=-32768"] += 1
            if capture:
                self.errors[k] = pack_tone(error_tone)
            if adapt and record.loading:
                taps = update(record.taps, error_tone, neighbours, record.mu, leak, events)
                self.records[k] = pack_record(ToneRecord(taps, record.loading, record.mu))
                if events is not None:
                    events[("update", record.loading, record.mu)] += 1
            equalized.append(z)
        return equalized


class Equalizer:
    def __init__(self, tones=TONES):
        self.tones = tones
        self.bands = [Band(tones) for _ in range(BANDS)]
        self.events = Counter()

    def set_control(self, value):
        for band in self.bands:
            band.control = value & 0xF1

    def fill(self, band, record):
        self.bands[band].records = [record] * self.tones

    def write(self, tone, record):
        band, k = divmod(tone, self.tones)
        self.bands[band].records[k] = record

    def read(self, tone):
        band, k = divmod(tone, self.tones)
        return self.bands[band].records[k]

    def read_error(self, tone):
        band, k = divmod(tone, self.tones)
        return self.bands[band].errors[k]

    def write_error(self, tone, word):
        band, k = divmod(tone, self.tones)
        self.bands[band].errors[k] = word

    def run_symbol(self, beats, capture=False):
        # Take a missing beat as zero
        lead = beats[0] or 0
        data = [beat or 0 for beat in beats[1:]]
        assert len(data) == self.tones, f"{len(data)} data beats for {self.tones} tones a band"

        results = []
        for index, band in enumerate(self.bands):
            tones = [unpack_tone(lane(beat, index)) for beat in data]
            lower = unpack_tone(lane(lead, index))
            upper = unpack_tone(lane(data[0], index + 1)) if index + 1 < BANDS else ZERO
            results.append(band.run_symbol(tones, lower, upper, capture, self.events))
        return [pack_beat([pack_tone(results[b][k]) for b in range(BANDS)]) for k in range(self.tones)]

    def report(self):
        return [word for word, _ in self.report_stream(0)]

    def report_stream(self, step):
        return report_stream([band.errors for band in self.bands], step)


# Self-test

def shorten(value, limit=200):
    text = str(value)
    return text if len(text) <= limit else f"{text[:limit]} ... ({len(text)} characters)"


def check(name, actual, expected):
    if actual != expected:
        raise AssertionError(f"{name}: got {shorten(actual)}, expected {shorten(expected)}")


def check_neighbours(tones):
    print(f"symbol neighbours, {tones} tones a band ...", flush=True)
    feq = Equalizer(tones)
    for band in range(BANDS):
        feq.fill(band, pack_record(ToneRecord(((1 << 17, 0), ZERO, ZERO), 0, 0)))
    lead = pack_beat([pack_tone((64, 0)), pack_tone((0, 0)), 0, 0])
    first = pack_beat([0, pack_tone((0, 100)), pack_tone((0, 200)), pack_tone((0, 300))])
    beats = [lead, first] + [0] * (tones - 1)
    eq = feq.run_symbol(beats)
    check("C- of tone 0 sees zero", eq[0], 0)
    check("C- of tone 1", [unpack_tone(lane(eq[1], b)) for b in range(BANDS)],
          [(-32, 0), (0, 100), (0, 200), (0, 300)])
    feq.fill(0, pack_record(ToneRecord((ZERO, (1 << 17, 0), ZERO), 0, 0)))
    check("lower neighbour", unpack_tone(lane(feq.run_symbol([lead] + [0] * tones)[0], 0)), (-32, 0))
    for band in range(BANDS):
        feq.fill(band, pack_record(ToneRecord((ZERO, ZERO, (1 << 17, 0)), 0, 0)))
    last = pack_beat([0, 0, 0, 0])
    eq = feq.run_symbol([lead, first] + [0] * (tones - 2) + [last])
    check("upper neighbour", [unpack_tone(lane(eq[tones - 2], b)) for b in range(BANDS)],
          [(0, -50), (0, -100), (0, -150), (0, 0)])
    eq = feq.run_symbol([lead, None] + [0] * (tones - 2) + [last])
    check("missing first beat", eq[tones - 2], 0)

    # Check that C+ of the last tone sees Y(tones) = 0 and C0 of it sees the upper neighbour
    for band in range(BANDS):
        feq.fill(band, pack_record(ToneRecord((ZERO, (1 << 17, 0), (1 << 17, 0)), 0, 0)))
    eq = feq.run_symbol([lead, first] + [0] * (tones - 2) + [last])
    check("last tone", [unpack_tone(lane(eq[tones - 1], b)) for b in range(BANDS)],
          [(0, -50), (0, -100), (0, -150), (0, 0)])
    check("data beats", len(eq), tones)
    try:
        feq.run_symbol([lead] + [0] * (tones - 1))
    except AssertionError:
        pass
    else:
        raise AssertionError(f"a symbol of {tones - 1} data beats accepted for {tones} tones")


def check_reports(tones):
    print(f"report steps, {tones} tones a band ...", flush=True)
    errors = [[(band << 16) | tone for tone in range(tones)] for band in range(BANDS)]
    full = report_stream(errors, 0)
    check("full report", [word for word, _ in full], [word for band in errors for word in band])
    for step in range(REPORT_STEPS):
        stream = report_stream(errors, step)
        stride = 1 << step
        check(f"step {step} length", len(stream), BANDS * tones // stride)
        check(f"step {step} last flags", [position for position, (_, last) in enumerate(stream) if last],
              [len(stream) - 1])
        check(f"step {step} last word", stream[-1][0], (3 << 16) | (tones - stride))
        for band in range(BANDS):
            check(f"step {step} band {band} first word", stream[band * tones // stride][0], band << 16)
        check(f"step {step} order", [word for word, _ in stream],
              sorted(word for word, _ in stream))
    for step in (-1, REPORT_STEPS):
        try:
            report_stream(errors, step)
        except ValueError:
            continue
        raise AssertionError(f"report step {step} accepted")

    # Check that a captured symbol fills the report of the equalizer's size
    feq = Equalizer(tones)
    feq.run_symbol([0] * (tones + 1), capture=True)
    check("captured report", len(feq.report()), BANDS * tones)
    feq.write_error(2 * tones + 5, 0x12345678)
    check("error of one tone", (feq.read_error(2 * tones + 5), feq.read_error(2 * tones + 4)), (0x12345678, 0))


def self_test():
    unity = ((0, 0), (1 << 17, 0), (0, 0))

    # Check the window
    print("window ...", flush=True)
    check("window", window((100, -50), (1000, 200), (-300, 10)), (2200, 440))
    check("window max", window((-32768, -32768), (32767, 32767), (-32768, -32768)), (131070, 131070))
    check("window min", window((32767, 32767), (-32768, -32768), (32767, 32767)), (-131070, -131070))

    # Check rounding and sat16
    print("output rounding and sat16 ...", flush=True)
    check("half up", output(((1 << 17), (1 << 17) - 1)), (1, 0))
    check("negative half", output((-(1 << 17), -(1 << 17) - 1)), (0, -1))
    check("isolated tone", output(equalize(unity, (ZERO, (2000, -2000), ZERO))), (1000, -1000))
    check("odd half", output(equalize(unity, (ZERO, (2201, -2201), ZERO))), (1101, -1100))
    check("sat16 high", output((32767 * 2**18 + 2**17, 32767 * 2**18 + 2**17 - 1)), (32767, 32767))
    check("sat16 low", output((-32768 * 2**18 - 2**17, -32768 * 2**18 - 2**17 - 1)), (-32768, -32768))
    check("sum", equalize(((1, 2), (3, -4), (-5, 6)), ((10, 20), (30, 40), (50, 60))),
          (1 * 10 - 2 * 20 + 3 * 30 + 4 * 40 - 5 * 50 - 6 * 60,
           1 * 20 + 2 * 10 + 3 * 40 - 4 * 30 - 5 * 60 + 6 * 50))

    # Check the b=1 and b=2 slicers
    print("slicer b=1, b=2, b=4 ...", flush=True)
    check("b1 tie", decide((5, -5), 1), (16384, 16384))
    check("b1 below", decide((5, -6), 1), (-16384, -16384))
    check("b2 boundary", decide((0, -1), 2), (16384, -16384))
    check("b4 boundary", decide((16384, -16385), 4), (24576, -24576))
    check("b4 inside", decide((16383, -16384), 4), (8192, -8192))
    check("b0", decide((1234, -32768), 0), (0, 0))

    # Check b=3 ties in table order
    print("slicer b=3 ...", flush=True)
    check("b3 origin", decide((0, 0), 3), (8192, 8192))
    check("b3 lower pair", decide((0, -1), 3), (8192, -8192))
    check("b3 three way", decide((-16384, 0), 3), (-8192, 8192))
    check("b3 inner over outer", decide((8192, 16384), 3), (8192, 8192))
    check("b3 inner over right", decide((16384, -8192), 3), (8192, -8192))
    check("b3 outer", decide((-30000, 8192), 3), (-24576, 8192))
    check("b3 outer low", decide((-9000, -30000), 3), (-8192, -24576))

    # Check cross corners
    print("slicer b=5, b=7 corners ...", flush=True)
    check("b5 real wins", decide((30000, 20000), 5), (20480, 12288))
    check("b5 equal", decide((20000, 20000), 5), (12288, 20480))
    check("b5 imag wins", decide((-20000, -30000), 5), (-12288, -20480))
    check("b5 full scale", decide((-32768, 16384), 5), (-20480, 12288))
    check("b5 edge", decide((32767, 0), 5), (20480, 4096))
    check("b5 not corner", decide((16384, 16383), 5), (20480, 12288))
    check("b7 real wins", decide((24576, 20480), 7), (22528, 14336))
    check("b7 equal", decide((18432, -18432), 7), (14336, -18432))
    check("b7 inner corner", decide((18432, 16384), 7), (18432, 14336))
    check("b7 not corner", decide((16383, 32767), 7), (14336, 22528))

    # Check point counts
    print("constellation sizes ...", flush=True)
    for loading in range(1, 16):
        check(f"size b={loading}", len(constellation(loading)), 1 << loading)

    # Compare square slices with the bit rule
    print("square slices against the bit rule ...", flush=True)
    for loading in range(2, 16, 2):
        step = grid_step(loading)
        for value in range(-32768, 32768, 7):
            expected = (value & ~(step - 1)) | step
            check(f"square b={loading} z={value}", decide((value, 0), loading)[0], signed(expected, 16))

    # Compare slices with a nearest-point search
    print("slices against nearest points ...", flush=True)
    state = 12345
    for loading in range(1, 10):
        step = grid_step(loading)
        points = constellation(loading)
        for _ in range(300):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            z = (signed(state >> 8, 16), signed(state >> 3, 16) if state & 1 else signed(state, 16))
            decision = decide(z, loading)
            check(f"on grid b={loading}", (decision[0] // step, decision[1] // step) in points, True)
            best = min((z[0] - p * step) ** 2 + (z[1] - q * step) ** 2 for p, q in points)
            reached = (z[0] - decision[0]) ** 2 + (z[1] - decision[1]) ** 2
            check(f"nearest b={loading} z={z}", reached, best)

    # Check error saturation
    print("error and sat20 ...", flush=True)
    check("e b0", error(decide((-32768, 32767), 0), (-32768, 32767)), (32767, -32767))
    check("e b1", error(decide((-32768, 32767), 1), (-32768, 32767)), (16384, -32768))
    check("sat20", (sat20(1 << 19), sat20(-(1 << 19) - 1), sat20(5)), ((1 << 19) - 1, -(1 << 19), 5))

    # Check the leaky update
    print("leaky LMS update ...", flush=True)
    taps = ((0, 0), (131072, -1000), (0, 0))
    check("update leak 4", update(taps, (100, -50), (ZERO, (2000, 1000), ZERO), 0, 4)[1], (122882, -940))
    check("update rounding", update(taps, (1, 0), (ZERO, (1 << 15, 0), ZERO), 0, 0)[1], (131073, -1000))
    check("update rounding low", update(taps, (-1, 0), (ZERO, (1 << 15, 0), ZERO), 0, 0)[1], (131072, -1000))
    check("update mu", update(taps, (-1, 0), (ZERO, (1 << 15, 1), ZERO), 1, 0)[1], (131072, -1000))
    check("update mu 15", update(taps, (32767, 0), (ZERO, (131071, 0), ZERO), 15, 0)[1], (131074, -1000))
    edge = (((1 << 19) - 1, -(1 << 19)), (0, 0), (-(1 << 19), (1 << 19) - 1))
    check("leak only", update(edge, (1000, 1000), (ZERO, (5, 5), ZERO), 0, 15)[0],
          ((1 << 19) - 1 - 15, -(1 << 19) + 16))
    check("sat20 high", update(edge, (32767, 0), ((131071, 0), ZERO, ZERO), 0, 0)[0], ((1 << 19) - 1, -(1 << 19)))
    check("sat20 low", update(edge, (-32768, 0), (ZERO, ZERO, (131071, 0)), 0, 15)[2], (-(1 << 19), (1 << 19) - 16))

    # Check record and beat packing
    print("record layout ...", flush=True)
    record = ToneRecord(((1, -1), (-(1 << 19), (1 << 19) - 1), (0x12345, -2)), 9, 12)
    packed = pack_record(record)
    check("record b", (packed >> 120) & 15, 9)
    check("record mu", packed >> 124, 12)
    check("record C- real", (packed >> 20) & 0xFFFFF, 1)
    check("record C- imag", packed & 0xFFFFF, 0xFFFFF)
    check("record C0 real", (packed >> 60) & 0xFFFFF, 0x80000)
    check("record round trip", unpack_record(packed), record)
    check("tone word", pack_tone((-2, 3)), 0xFFFE0003)
    check("tone round trip", unpack_tone(0x80007FFF), (-32768, 32767))

    # Check band order, neighbours and reports at both band sizes
    for tones in (TONES, 2 * TONES):
        check_neighbours(tones)
        check_reports(tones)

    print("self-test passed", flush=True)


if __name__ == "__main__":
    try:
        self_test()
    except AssertionError as failure:
        print(f"self-test FAILED: {failure}", flush=True)
        sys.exit(1)
