import itertools
import random
import sys

import numpy as np

import phase_table as pt
import tpi_model as tm

STATED_WIDTHS = {"slope_raw": 11, "d": 14, "g": 16, "y": 16, "v": 31}

CODES = np.arange(1024, dtype=np.int64)
OFFSETS = np.arange(-2048, 2048, dtype=np.int64)
SKEWS = np.arange(-2048, 2048, dtype=np.int64)
GAINS = np.arange(1 << 16, dtype=np.int64)
SLOPES = np.arange(-1023, 1024, dtype=np.int64)
OFFSET_CORNERS = np.array([-2048, 2047], dtype=np.int64)
GAIN_CORNERS = np.array([0, 0xFFFF], dtype=np.int64)
SKEW_CORNERS = np.array([-2048, 2047], dtype=np.int64)
WORD_CORNERS = [tm.pack_cal_word(int(gain), int(offset), int(skew))
                for gain, offset, skew
                in itertools.product(GAIN_CORNERS, OFFSET_CORNERS, SKEW_CORNERS)]


def signed_width(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high < (1 << (bits - 1))):
        bits += 1
    return bits


# EXHAUSTIVE STAGES
def exhaustive_stages():
    ranges = {}

    slope_raw = CODES[None, :] - CODES[:, None]
    ranges["slope_raw"] = (int(slope_raw.min()), int(slope_raw.max()))

    d = 4 * CODES[:, None] - OFFSETS[None, :]
    ranges["d"] = (int(d.min()), int(d.max()))
    reachable = np.unique(d)

    # Every reachable d against every gain, a block of gains at a time
    product_low, product_high = 0, 0
    g_low, g_high = 0, 0
    for start in range(0, 1 << 16, 4096):
        product = reachable[:, None] * GAINS[None, start:start + 4096]
        product_low = min(product_low, int(product.min()))
        product_high = max(product_high, int(product.max()))
        g = product >> 14
        g_low = min(g_low, int(g.min()))
        g_high = max(g_high, int(g.max()))
    ranges["d * gain"] = (product_low, product_high)
    ranges["g"] = (g_low, g_high)

    product = SKEWS[:, None] * SLOPES[None, :]
    ranges["skew * slope_raw"] = (int(product.min()), int(product.max()))
    term = product >> 8
    ranges["skew term"] = (int(term.min()), int(term.max()))

    # Outside samples 3 and 4, g and the skew term depend on separate inputs
    ranges["y"] = (g_low - ranges["skew term"][1], g_high - ranges["skew term"][0])
    return ranges


# FILTER SUM BOUND
def code_extremes():
    """Smallest and largest g over offset and gain for each raw code."""
    # g is monotonic in offset and in gain separately, so its extremes sit at the corners
    d = 4 * CODES[:, None] - OFFSET_CORNERS[None, :]
    g = ((d[:, :, None] * GAIN_CORNERS[None, None, :]) >> 14).reshape(len(CODES), -1)
    return g.min(axis=1), g.max(axis=1)


def filter_bound(table, ranges):
    """Lowest and highest v per phase, with the (x3, x4) pairs where they fall.

    The eight corrected samples are taken as independent apart from x3 and x4, so
    this bounds v from outside.
    """
    taps = np.array(table, dtype=np.int64)
    g_low, g_high = ranges["g"]
    g_code_low, g_code_high = code_extremes()

    term = (SKEW_CORNERS[:, None] * SLOPES[None, :]) >> 8
    term_low = term.min(axis=0)
    term_high = term.max(axis=0)
    pair_slope = CODES[None, :] - CODES[:, None] + 1023

    # Sample bounds by slope_raw away from 3 and 4, by x3 (rows) and x4 (columns) at 3 and 4
    y_other = (g_low - term_high, g_high - term_low)
    y3 = (g_code_low[:, None] - term_high[pair_slope], g_code_high[:, None] - term_low[pair_slope])
    y4 = (g_code_low[None, :] - term_high[pair_slope], g_code_high[None, :] - term_low[pair_slope])

    bounds = []
    for row in taps:
        low = np.zeros_like(SLOPES)
        high = np.zeros_like(SLOPES)
        for j in (0, 1, 2, 5, 6, 7):
            first = row[j] * y_other[0]
            second = row[j] * y_other[1]
            low += np.minimum(first, second)
            high += np.maximum(first, second)

        pair_low = low[pair_slope]
        pair_high = high[pair_slope]
        for h, limits in ((row[3], y3), (row[4], y4)):
            first = h * limits[0]
            second = h * limits[1]
            pair_low += np.minimum(first, second)
            pair_high += np.maximum(first, second)

        lowest = np.unravel_index(pair_low.argmin(), pair_low.shape)
        highest = np.unravel_index(pair_high.argmax(), pair_high.shape)
        bounds.append((int(pair_low[lowest]), int(pair_high[highest]),
                       tuple(int(x) for x in lowest), tuple(int(x) for x in highest)))
    return bounds


def any_table_bound(ranges):
    y_low, y_high = ranges["y"]
    corners = [h * y for h in (-2048, 2047) for y in (y_low, y_high)]
    ranges["h * y"] = (min(corners), max(corners))
    ranges["v, any table"] = (8 * min(corners), 8 * max(corners))


# FILTER SUM WITNESS
def filter_witness(taps, x3, x4, sign):
    """Largest sign * v reached through the model with lane 0 and corner calibration words.

    Window samples j and j + 4 share sub-converter j, so each pair is searched together.
    """
    slope_raw = x4 - x3
    window = [0] * 8
    words = [0] * 4
    for c in range(4):
        first_codes = [x3] if c == 3 else [0, 1023]
        second_codes = [x4] if c == 0 else [0, 1023]
        best = None
        for word in WORD_CORNERS:
            for first, second in itertools.product(first_codes, second_codes):
                value = sign * (taps[c] * tm.corrected_sample(first, slope_raw, word)
                                + taps[c + 4] * tm.corrected_sample(second, slope_raw, word))
                if best is None or value > best[0]:
                    best = (value, word, first, second)
        _, words[c], window[c], window[c + 4] = best
    return tm.filter_sum(taps, tm.correct_window(window, 0, words))


def reached_filter_range(table, bounds, phases):
    low, high = 0, 0
    for p in phases:
        _, _, lowest, highest = bounds[p]
        candidates = [lowest, highest, (0, 0), (0, 1023), (1023, 0), (1023, 1023)]
        for x3, x4 in candidates:
            low = min(low, filter_witness(table[p], x3, x4, -1))
            high = max(high, filter_witness(table[p], x3, x4, 1))
    return low, high


# RANDOM SEARCH THROUGH THE MODEL
def random_search(trials, seed, any_table):
    seen = {}
    checked = tm.check_signed

    def recording_check(value, bits, name):
        low, high = seen.get(name, (value, value))
        seen[name] = (min(low, value), max(high, value))
        return checked(value, bits, name)

    def pick(limits):
        if rng.random() < 0.5:
            return rng.choice(limits)
        return rng.randint(*limits)

    rng = random.Random(seed)
    table = pt.phase_table()
    tm.check_signed = recording_check
    try:
        for trial in range(trials):
            if any_table and trial % 50 == 0:
                table = [[pick((-2048, 2047)) for _ in range(8)] for _ in range(256)]
            window = [pick((0, 1023)) for _ in range(8)]
            words = [tm.pack_cal_word(pick((0, 0xFFFF)), pick((-2048, 2047)), pick((-2048, 2047)))
                     for _ in range(4)]
            lane = rng.randrange(8)
            tm.record_fields(window, lane, rng.randrange(2), pick((0, 1023)), words, table)
    finally:
        tm.check_signed = checked
    return seen


def main():
    failures = []
    table = pt.phase_table()
    ranges = exhaustive_stages()

    # Bisection reads phases 1 to 255 only
    phases = range(1, 256)
    bounds = filter_bound(table, ranges)
    ranges["v, shipped table"] = (min(bounds[p][0] for p in phases),
                                  max(bounds[p][1] for p in phases))
    any_table_bound(ranges)

    seen = random_search(100000, 3, False)
    seen_any = random_search(20000, 4, True)
    witness = reached_filter_range(table, bounds, phases)

    # Rows of equal extreme taps put every corrected sample at one end of its range
    corners = [(0, 0), (0, 1023), (1023, 0), (1023, 1023)]
    extreme = [filter_witness([tap] * 8, x3, x4, sign)
               for tap in (-2048, 2047) for x3, x4 in corners for sign in (-1, 1)]
    reached = {
        "v, shipped table": (min(witness[0], seen["v"][0]), max(witness[1], seen["v"][1])),
        "v, any table": (min(extreme + [seen_any["v"][0]]), max(extreme + [seen_any["v"][1]])),
    }

    print(f"{'quantity':18s} {'stated':>6s} {'bound':>26s} {'needs':>5s} {'reached':>26s}")
    for name, (low, high) in ranges.items():
        stage = name.split(",")[0]
        stated = STATED_WIDTHS.get(stage)
        needs = signed_width(low, high)
        found = reached.get(name, seen.get(stage))
        bound_text = f"{low} .. {high}"
        found_text = f"{found[0]} .. {found[1]}" if found else ""
        print(f"{name:18s} {stated or '':>6} {bound_text:>26s} {needs:5d} {found_text:>26s}")
        if stated and needs > stated:
            failures.append(f"{name} needs {needs} bits, {stated} stated")
        if found and not (low <= found[0] and found[1] <= high):
            failures.append(f"{name} reached outside its bound")

    for failure in failures:
        print(f"FAIL {failure}")
    print("RANGES " + ("FAIL" if failures else "PASS"))
    return not failures


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
