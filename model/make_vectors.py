import math
import random
import sys
from pathlib import Path

import phase_table as pt
import tpi_model as tm

SEED = 1
OFFSET_LIMITS = (-2048, 2047)
SKEW_LIMITS = (-2048, 2047)
GAIN_HALF = 0x2000
GAIN_DOUBLE = 0x8000

DEFAULT_PATH = tm.CASES / "record_vectors.hex"
TABLE = pt.phase_table()


# CALIBRATION WORDS
def mild_word(rng):
    gain = rng.randint(round(0.97 * tm.UNITY_GAIN), round(1.03 * tm.UNITY_GAIN))
    return tm.pack_cal_word(gain, rng.randint(-64, 64), rng.randint(-64, 64))


def wide_word(rng):
    gain = rng.choice((GAIN_HALF, GAIN_DOUBLE, rng.randint(GAIN_HALF, GAIN_DOUBLE)))
    offset = rng.choice(OFFSET_LIMITS + (rng.randint(*OFFSET_LIMITS),))
    skew = rng.choice(SKEW_LIMITS + (rng.randint(*SKEW_LIMITS),))
    return tm.pack_cal_word(gain, offset, skew)


def any_word(rng):
    return tm.pack_cal_word(rng.randrange(1 << 16), rng.randint(*OFFSET_LIMITS),
                            rng.randint(*SKEW_LIMITS))


# WINDOWS
def edge_window(rng, slope, amplitude):
    """Sampled sine edge through its midpoint between window samples 3 and 4, with its level."""
    while True:
        middle = rng.uniform(0, 1023)
        rate = rng.uniform(0.15, 1.4)
        position = 3 + rng.random()
        sign = 1 if slope == 0 else -1
        window = []
        for j in range(8):
            value = middle + sign * amplitude * math.sin(rate * (j - position))
            value += rng.uniform(-2, 2)
            window.append(min(1023, max(0, round(value))))
        level = min(1023, max(0, round(middle)))
        if slope == 0 and window[3] < level <= window[4]:
            return window, level
        if slope == 1 and window[4] < level <= window[3]:
            return window, level


def extreme_window(rng):
    return [rng.choice((0, 1023, rng.randrange(1024))) for _ in range(8)]


def corrected_level(window, lane, slope, words):
    """A level that the corrected samples 3 and 4 bracket, or None."""
    y = tm.correct_window(window, lane, words)
    if slope == 0:
        low, high = y[3] + 1, y[4]
    else:
        low, high = y[4] + 1, y[3]
    first = max(0, -(-low // 4))
    last = min(1023, high // 4)
    if first > last:
        return None
    return (first + last) // 2


# CATEGORIES
def real_crossings(rng, count):
    vectors = []
    for _ in range(count):
        slope = rng.randrange(2)
        window, level = edge_window(rng, slope, rng.uniform(8, 500))
        words = [mild_word(rng) for _ in range(4)]
        vectors.append((window, rng.randrange(8), slope, level, words))
    return vectors


def wide_calibration(rng, count):
    vectors = []
    while len(vectors) < count:
        slope = rng.randrange(2)
        window, level = edge_window(rng, slope, rng.uniform(8, 500))
        lane = rng.randrange(8)
        words = [wide_word(rng) for _ in range(4)]
        corrected = corrected_level(window, lane, slope, words)
        if corrected is not None:
            vectors.append((window, lane, slope, corrected, words))
    return vectors


def lost_bracket(rng, count):
    """Raw crossings whose sample 3 or 4 is pushed across the level by its offset."""
    vectors = []
    while len(vectors) < count:
        slope = rng.randrange(2)
        window, level = edge_window(rng, slope, rng.uniform(8, 200))
        lane = rng.randrange(8)
        words = [mild_word(rng) for _ in range(4)]
        sample = rng.choice((3, 4))
        converter = (lane + sample) % 4
        gain, _, skew = tm.unpack_cal_word(words[converter])
        upward = (sample == 3) == (slope == 0)
        push = 4 * (window[sample] - level) + rng.randint(1, 120) * (-1 if upward else 1)
        if not OFFSET_LIMITS[0] <= push <= OFFSET_LIMITS[1]:
            continue
        words[converter] = tm.pack_cal_word(gain, push, skew)
        if not tm.record_fields(window, lane, slope, level, words, TABLE)[1]:
            vectors.append((window, lane, slope, level, words))
    return vectors


def extreme_codes(rng, count):
    vectors = []
    for n in range(count):
        slope = rng.randrange(2)
        if n % 2:
            window, level = edge_window(rng, slope, rng.uniform(600, 1500))
        else:
            window = extreme_window(rng)
            level = rng.randrange(1024)
        words = [rng.choice((mild_word, wide_word))(rng) for _ in range(4)]
        vectors.append((window, rng.randrange(8), slope, level, words))
    return vectors


def field_limits(rng, count):
    vectors = []
    for _ in range(count):
        slope = rng.randrange(2)
        window, level = edge_window(rng, slope, rng.uniform(8, 1000))
        words = [tm.pack_cal_word(rng.choice((GAIN_HALF, GAIN_DOUBLE)),
                                  rng.choice(OFFSET_LIMITS), rng.choice(SKEW_LIMITS))
                 for _ in range(4)]
        vectors.append((window, rng.randrange(8), slope, level, words))
    return vectors


def full_scale(rng, count):
    vectors = []

    # Largest and smallest corrected sample on every window position
    top = tm.pack_cal_word(0xFFFF, -2048, -2048)
    bottom = tm.pack_cal_word(0xFFFF, 2047, -2048)
    for lane in range(8):
        for slope in range(2):
            vectors.append(([1023, 1023, 1023, 0, 1023, 1023, 1023, 1023], lane, slope, 1023,
                            [top] * 4))
            vectors.append(([0, 0, 0, 1023, 0, 0, 0, 0], lane, slope, 0, [bottom] * 4))

    while len(vectors) < count:
        window = [rng.choice((0, 1023)) for _ in range(8)]
        words = [tm.pack_cal_word(rng.choice((0, 0xFFFF)), rng.choice(OFFSET_LIMITS),
                                  rng.choice(SKEW_LIMITS)) for _ in range(4)]
        vectors.append((window, rng.randrange(8), rng.randrange(2), rng.choice((0, 1023)), words))
    return vectors


def uniform(rng, count):
    vectors = []
    for _ in range(count):
        window = [rng.randrange(1024) for _ in range(8)]
        words = [any_word(rng) for _ in range(4)]
        vectors.append((window, rng.randrange(8), rng.randrange(2), rng.randrange(1024), words))
    return vectors


CATEGORIES = (
    ("real crossing, mild calibration", real_crossings, 600),
    ("real crossing, wide calibration", wide_calibration, 400),
    ("bracket lost to correction", lost_bracket, 250),
    ("extreme codes", extreme_codes, 200),
    ("field limits", field_limits, 250),
    ("full scale", full_scale, 100),
    ("uniform", uniform, 200),
)


# COVERAGE
def coverage(vectors, lost):
    hits = {
        "phases": {(lane % 4, slope) for _, lane, slope, _, _ in vectors},
        "codes": {x for window, *_ in vectors for x in window} & {0, 1023},
    }
    fields = [tm.unpack_cal_word(word) for *_, words in vectors for word in words]
    hits["gains"] = {gain for gain, _, _ in fields} & {GAIN_HALF, GAIN_DOUBLE, 0, 0xFFFF}
    hits["offsets"] = {offset for _, offset, _ in fields} & set(OFFSET_LIMITS)
    hits["skews"] = {skew for _, _, skew in fields} & set(SKEW_LIMITS)

    missing = []
    if len(hits["phases"]) != 8:
        missing.append("every phase with both slopes")
    if hits["codes"] != {0, 1023}:
        missing.append("codes 0 and 1023")
    if len(hits["gains"]) != 4:
        missing.append("gains 0.5, 2.0, 0 and 0xFFFF")
    if len(hits["offsets"]) != 2 or len(hits["skews"]) != 2:
        missing.append("offset and skew limits")
    if lost < 250:
        missing.append("bracket lost to correction")
    return missing


def main(path):
    rng = random.Random(SEED)
    lines = []
    vectors = []
    lost = 0
    for name, make, count in CATEGORIES:
        chosen = make(rng, count)
        results = [tm.expected_vector(*vector, TABLE) for vector in chosen]
        unbracketed = sum(1 for result in results if not result["bracket"])
        for (window, _, slope, level, _), result in zip(chosen, results):
            if tm.brackets([4 * x for x in window], slope, level) and not result["bracket"]:
                lost += 1
        print(f"{name:34s} {len(chosen):5d} vectors, {unbracketed:4d} without bracket")
        vectors += chosen
        lines += [tm.pack_vector(result) for result in results]

    missing = coverage(vectors, lost)
    for name in missing:
        print(f"FAIL not covered: {name}")
    if missing:
        return False

    Path(path).write_text("".join(line + "\n" for line in lines))
    print(f"wrote {len(lines)} vectors of {tm.VECTOR_BITS} bits to {path}")
    return True


if __name__ == "__main__":
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else DEFAULT_PATH
    sys.exit(0 if main(target) else 1)
