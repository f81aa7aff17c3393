import random
import sys
from pathlib import Path

import phase_table as pt

LANES = 8
SUB_CONVERTERS = 4
HISTORY_DEPTH = 512
STALE_AGE = 500
INDEX_BITS = 48
SLOT_BITS = 45
FRACTION_STEPS = 8

RESET_LEVEL = 512
RESET_HYST = 8
UNITY_GAIN = 0x4000
RESET_WORD = UNITY_GAIN
CANDIDATE_DELAY = 4
FIRST_SLOT_EDGE = 5

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# FIELDS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits}-bit signed")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} does not fit {bits}-bit unsigned")
    return value


def unpack_cal_word(word):
    gain = word & 0xFFFF
    offset = signed(word >> 16, 12)
    skew = signed(word >> 28, 12)
    return gain, offset, skew


def pack_cal_word(gain, offset, skew):
    check_unsigned(gain, 16, "gain")
    check_signed(offset, 12, "offset")
    check_signed(skew, 12, "skew")
    return ((skew & 0xFFF) << 28) | ((offset & 0xFFF) << 16) | gain


def value_at(changes, slot):
    """Value in force for a slot, from (first slot, value) pairs in slot order."""
    current = None
    for first, value in changes:
        if first > slot:
            break
        current = value
    if current is None:
        raise ValueError(f"no value in force at slot {slot}")
    return current


# INGRESS
def compare_word(samples, level, hyst, rise_en, fall_en, arm_rise, arm_fall):
    crossings = []
    for k, s in enumerate(samples):
        rise = arm_rise and s >= level
        fall = arm_fall and s < level
        if rise:
            crossings.append((k, 0))
        if fall:
            crossings.append((k, 1))
        arm_rise = bool(rise_en) and ((arm_rise and not rise) or s < level - hyst)
        arm_fall = bool(fall_en) and ((arm_fall and not fall) or s > level + hyst)
    return crossings, arm_rise, arm_fall


def eligible(lane, valid_before, valid_after, written_after):
    """valid_* are smp_valid of the neighbouring slots, written_after is CTRL.run at slot n + 1."""
    if lane < 4:
        return valid_before
    if lane > 4:
        return valid_after and written_after
    return written_after


def ingress(slots, level_changes, hyst_changes, enable_changes, run_changes=((0, 1),)):
    """Candidates (slot, lane, slope) of a stream of (valid, samples) slots.

    Changes are (first slot, value) pairs, enable_changes with (rise_en, fall_en) values.
    """
    arm_rise = False
    arm_fall = False
    crossings = []
    for n, (valid, samples) in enumerate(slots):
        run = value_at(run_changes, n)
        if not (valid and run):
            crossings.append([])
            arm_rise = False
            arm_fall = False
            continue
        rise_en, fall_en = value_at(enable_changes, n)
        found, arm_rise, arm_fall = compare_word(
            samples, value_at(level_changes, n), value_at(hyst_changes, n),
            rise_en, fall_en, arm_rise, arm_fall)
        crossings.append(found)

    candidates = []
    for n, found in enumerate(crossings):
        valid_before = n > 0 and bool(slots[n - 1][0])
        valid_after = n + 1 < len(slots) and bool(slots[n + 1][0])
        written_after = n + 1 < len(slots) and bool(value_at(run_changes, n + 1))
        for lane, slope in found:
            if eligible(lane, valid_before, valid_after, written_after):
                candidates.append((n, lane, slope))
                break
    return candidates


def candidate_edge(slot):
    return FIRST_SLOT_EDGE + slot + CANDIDATE_DELAY


def crossing_window(slots, n, lane):
    """Raw samples lane - 4 .. lane + 3 around lane of slot n."""
    if lane < 4 and n == 0:
        raise ValueError("window reaches slot -1")
    before = list(slots[n - 1][1]) if lane < 4 else []
    after = list(slots[n + 1][1]) if lane > 4 else []
    stream = before + list(slots[n][1]) + after
    start = len(before) + lane - 4
    return stream[start:start + 8]


# RECORD ARITHMETIC
def raw_slope(window):
    return check_signed(window[4] - window[3], 11, "slope_raw")


def corrected_sample(x, slope_raw, word):
    gain, offset, skew = unpack_cal_word(word)
    d = check_signed(4 * x - offset, 14, "d")
    g = check_signed((d * gain) >> 14, 16, "g")
    return check_signed(g - ((skew * slope_raw) >> 8), 16, "y")


def correct_window(window, lane, words):
    for x in window:
        check_unsigned(x, 10, "x")
    slope_raw = raw_slope(window)
    first = lane % SUB_CONVERTERS
    return [corrected_sample(x, slope_raw, words[(first + j) % SUB_CONVERTERS])
            for j, x in enumerate(window)]


def brackets(y, slope, level):
    target = 4 * level
    if slope == 0:
        return y[3] < target and y[4] >= target
    return y[3] >= target and y[4] < target


def filter_sum(taps, y):
    return check_signed(sum(h * sample for h, sample in zip(taps, y)), 31, "v")


def bisect(y, slope, level, table):
    threshold = level * 4096
    lo = 0
    for step in range(FRACTION_STEPS):
        p = lo + (128 >> step)
        v = filter_sum(table[p], y)
        crossed = v >= threshold if slope == 0 else v < threshold
        if not crossed:
            lo = p
    return lo


def record_fields(window, lane, slope, level, words, table):
    """Corrected samples, bracket flag and fraction of one crossing."""
    check_unsigned(lane, 3, "lane")
    check_unsigned(slope, 1, "slope")
    check_unsigned(level, 10, "level")
    y = correct_window(window, lane, words)
    return y, brackets(y, slope, level), bisect(y, slope, level, table)


def pack_record(slope, no_bracket, setting, index, fraction):
    return (slope << 63) | (no_bracket << 62) | (setting << 56) | (index << 8) | fraction


def time_record(window, lane, slope, level, words, setting, slot, table):
    check_unsigned(setting, 6, "setting")
    y, bracket, fraction = record_fields(window, lane, slope, level, words, table)
    index = (8 * slot + lane - 1) % (1 << INDEX_BITS)
    return pack_record(slope, int(not bracket), setting, index, fraction)


def unpack_record(record):
    return {
        "slope": record >> 63,
        "no_bracket": (record >> 62) & 1,
        "setting": (record >> 56) & 0x3F,
        "index": (record >> 8) & ((1 << INDEX_BITS) - 1),
        "fraction": record & 0xFF,
    }


# QUALIFY
def history_entry(tag, lane):
    return tag if lane < 4 else (tag + 1) % HISTORY_DEPTH


def entry_age(m, entry):
    return (m - 1 - entry) % HISTORY_DEPTH


def next_written(written, slot, write, restart):
    """Slots written since a clk_smp reset or a rise of CTRL.run, as (first, last) or None, after slot's edge."""
    if restart:
        return None
    if not write:
        return written
    return (slot, slot) if written is None else (written[0], slot)


def is_stale(m, tag, lane, written):
    age = entry_age(m, history_entry(tag, lane))
    if age > STALE_AGE or written is None:
        return True
    return not written[0] <= m - 1 - age <= written[1]


def word_slot(m, tag):
    return m - 1 - ((m - 1 - tag) % HISTORY_DEPTH)


def time_qualify(m, tag, lane, slope, written, slots, level_changes, cal_changes, table):
    """Record of a qualify captured with slot m, or None when it is stale.

    slots holds the (valid, samples) words by absolute slot number, cal_changes
    (first slot, (setting, four words)) pairs, and written the slots written
    since the last restart as seen by the qualify, up to slot m - 1.
    """
    if is_stale(m, tag, lane, written):
        return None
    n = word_slot(m, tag)
    setting, words = value_at(cal_changes, n)
    window = crossing_window(slots, n, lane)
    return time_record(window, lane, slope, value_at(level_changes, n), words,
                       setting, n % (1 << SLOT_BITS), table)


# VECTOR FILE
VECTOR_FIELDS = (
    ("window", 80),
    ("lane", 3),
    ("slope", 1),
    ("level", 10),
    ("coeff", 160),
    ("y3", 16),
    ("y4", 16),
    ("bracket", 1),
    ("fraction", 8),
)
VECTOR_BITS = sum(width for _, width in VECTOR_FIELDS)
VECTOR_DIGITS = (VECTOR_BITS + 3) // 4


def pack_vector(fields):
    line = 0
    for name, width in VECTOR_FIELDS:
        line = (line << width) | (fields[name] & ((1 << width) - 1))
    return f"{line:0{VECTOR_DIGITS}x}"


def unpack_vector(text):
    line = int(text, 16)
    fields = {}
    for name, width in reversed(VECTOR_FIELDS):
        fields[name] = line & ((1 << width) - 1)
        line >>= width
    if line:
        raise ValueError(f"vector wider than {VECTOR_BITS} bits")
    return fields


def vector_inputs(fields):
    window = [(fields["window"] >> (10 * j)) & 0x3FF for j in range(8)]
    words = [(fields["coeff"] >> (40 * c)) & ((1 << 40) - 1) for c in range(SUB_CONVERTERS)]
    return window, fields["lane"], fields["slope"], fields["level"], words


def expected_vector(window, lane, slope, level, words, table):
    y, bracket, fraction = record_fields(window, lane, slope, level, words, table)
    return {
        "window": sum(x << (10 * j) for j, x in enumerate(window)),
        "lane": lane,
        "slope": slope,
        "level": level,
        "coeff": sum((word & ((1 << 40) - 1)) << (40 * c) for c, word in enumerate(words)),
        "y3": y[3],
        "y4": y[4],
        "bracket": int(bracket),
        "fraction": fraction,
    }


# SELF-CHECK
def check_table(table, failures):
    if table != pt.phase_table():
        failures.append("phase table file differs from the generator")
    if table[0] != [0, 0, 0, 1024, 0, 0, 0, 0]:
        failures.append(f"phase 0 is {table[0]}")
    for p, taps in enumerate(table):
        if sum(taps) != pt.UNITY:
            failures.append(f"phase {p} sums to {sum(taps)}")
        if any(not -2048 <= tap <= 2047 for tap in taps):
            failures.append(f"phase {p} has a tap outside 12 bits")


def check_vectors(path, table, failures):
    lines = Path(path).read_text().split()
    wrong = 0
    for number, text in enumerate(lines, 1):
        if len(text) != VECTOR_DIGITS:
            failures.append(f"{path}: line {number} is not {VECTOR_DIGITS} hex digits")
            continue
        fields = unpack_vector(text)
        expected = expected_vector(*vector_inputs(fields), table)
        expected["y3"] &= 0xFFFF
        expected["y4"] &= 0xFFFF
        if expected != fields:
            wrong += 1
            if wrong <= 5:
                failures.append(f"{path}: line {number} disagrees with the model")
    if wrong > 5:
        failures.append(f"{path}: {wrong} lines disagree in all")
    return len(lines)


def scan_fraction(y, slope, level, table):
    threshold = level * 4096
    sums = [filter_sum(table[p], y) for p in range(1, 256)]
    crossed = [v >= threshold if slope == 0 else v < threshold for v in sums]
    return crossed.count(False)


def check_ramps(table, failures):
    # A straight line through all eight samples must be timed to within a step or two
    worst = 0
    cases = 0
    for rate in (3, 17, 60, 127):
        for base in range(0, 1024 - 7 * rate, 7):
            rising = [base + rate * j for j in range(8)]
            falling = [1023 - x for x in rising]
            for slope, window in ((0, rising), (1, falling)):
                y = [4 * x for x in window]
                low, high = sorted((window[3], window[4]))
                for level in range(low + 1, high + 1):
                    fraction = bisect(y, slope, level, table)
                    exact = (4 * level - y[3]) / (y[4] - y[3]) * 256
                    worst = max(worst, abs(fraction - exact))

                    # The filter output is monotonic in phase on a ramp, so a full scan must agree
                    cases += 1
                    if cases % 16 == 0 and fraction != scan_fraction(y, slope, level, table):
                        failures.append(f"bisection differs from a scan on {window} at {level}")
    if worst > 2.5:
        failures.append(f"ramp fraction off by {worst:.2f} steps")
    return worst


def check_ingress(failures):
    quiet = [400] * 8
    high = [600] * 8
    rising = [400, 400, 520, 600, 600, 600, 600, 600]
    levels = [(0, RESET_LEVEL)]
    hysts = [(0, RESET_HYST)]
    both = [(0, (1, 1))]
    cases = [
        ("rising edge", [(1, quiet), (1, rising), (1, high)], both, [(1, 2, 0)]),
        ("first word follows a gap", [(0, quiet), (1, [400, 520] + [600] * 6), (1, high)],
         both, []),
        ("slot -1 is a gap", [(1, [400, 520] + [600] * 6), (1, high)], both, []),
        ("lane 4 needs only its word",
         [(0, quiet), (1, [400] * 4 + [600] * 4), (0, quiet)], both, [(1, 4, 0)]),
        ("lane 5 needs the next word",
         [(1, quiet), (1, [400] * 5 + [600] * 3), (0, quiet)], both, []),
        ("falling edge", [(1, high), (1, [600] * 6 + [500, 400]), (1, quiet)], both,
         [(1, 6, 1)]),
        ("falling disabled", [(1, high), (1, [600] * 6 + [500, 400]), (1, quiet)],
         [(0, (1, 0))], []),
        ("lowest eligible lane",
         [(0, quiet), (1, [400, 600, 400, 400, 400, 600, 600, 600]), (1, high)],
         both, [(1, 5, 0)]),
        ("hysteresis holds off re-arming",
         [(1, quiet), (1, [400, 600, 510, 600, 600, 600, 600, 600]),
          (1, [600, 510, 600, 600, 600, 600, 600, 600]),
          (1, [600, 500, 600, 600, 600, 600, 600, 600]), (1, high)],
         [(0, (1, 0))], [(1, 1, 0), (3, 2, 0)]),
        ("gap clears arming", [(1, quiet), (0, quiet), (1, [600] * 8), (1, high)], both, []),
    ]
    for name, slots, enables, expected in cases:
        got = ingress(slots, levels, hysts, enables)
        if got != expected:
            failures.append(f"ingress '{name}' gave {got}, expected {expected}")
    if candidate_edge(1) != 10:
        failures.append("candidate of slot 1 not on edge 10")

    # Every crossing has the sample before it on the other side of the level
    generator = random.Random(7)
    for trial in range(300):
        level = generator.randrange(1024)
        hyst = generator.randrange(64)
        slots = []
        for n in range(40):
            valid = generator.random() > 0.1
            slots.append((int(valid), [generator.randrange(1024) for _ in range(8)]))
        stream = [s for _, samples in slots for s in samples]
        for n, lane, slope in ingress(slots, [(0, level)], [(0, hyst)], both):
            before = stream[8 * n + lane - 1]
            now = stream[8 * n + lane]
            if slope == 0 and not (before < level <= now):
                failures.append(f"rising crossing at slot {n} lane {lane} without a step")
            if slope == 1 and not (now < level <= before):
                failures.append(f"falling crossing at slot {n} lane {lane} without a step")
            if lane < 4 and (n == 0 or not slots[n - 1][0]):
                failures.append(f"candidate at slot {n} lane {lane} spans a gap")


def check_qualify(table, failures):
    def written_up_to(m, runs):
        written = None
        for slot in range(m):
            rising = not runs(slot) and runs(slot + 1)
            written = next_written(written, slot, runs(slot), rising)
        return written

    def always(slot):
        return True

    # Running since reset
    for m, tag, lane, stale in (
        (0, 0, 0, True),
        (1, 0, 0, False),
        (1, 0, 4, True),
        (2, 0, 5, False),
        (600, (599 - 480) % 512, 0, False),
        (600, (599 - 480 - 1) % 512, 4, False),
        (600, (599 - 500) % 512, 0, False),
        (600, (599 - 501) % 512, 0, True),
        (600, 599 % 512, 7, True),
        (100, 0, 0, False),
        (100, 412, 0, True),
    ):
        if is_stale(m, tag, lane, written_up_to(m, always)) != stale:
            failures.append(f"qualify m={m} tag={tag} lane={lane} stale should be {stale}")

    # CTRL.run low for slots 280 to 289
    def restarted(slot):
        return not 280 <= slot < 290

    for tag, stale in ((285, True), (289, True), (290, False), (299, False), (270, True)):
        if is_stale(300, tag, 0, written_up_to(300, restarted)) != stale:
            failures.append(f"qualify after a run restart, tag={tag} stale should be {stale}")

    # CTRL.run low from slot 1000 on: earlier entries stay, later ones were never written
    def stopped(slot):
        return slot < 1000

    for tag, stale in ((1005 % 512, True), (990 % 512, False), (999 % 512, False)):
        if is_stale(1010, tag, 0, written_up_to(1010, stopped)) != stale:
            failures.append(f"qualify after a stop, tag={tag} stale should be {stale}")

    if word_slot(1000, 999 % 512) != 999 or word_slot(1000, (1000 - 501) % 512) != 499:
        failures.append("word slot of a qualify is wrong")

    # Level and setting come from the word's slot, not the qualify's
    ramp = [(1, [100 + 100 * k for k in range(8)]) for _ in range(700)]
    words = [pack_cal_word(UNITY_GAIN, -2047, 0)] * 4
    levels = [(0, 512), (610, 900)]
    for cal_slot, setting, no_bracket in ((620, 0, 0), (600, 9, 1)):
        cals = [(0, (0, [RESET_WORD] * 4)), (cal_slot, (9, words))]
        record = time_qualify(650, 600 % 512, 5, 0, (0, 649), ramp, levels, cals, table)
        fields = unpack_record(record)
        expected = (setting, no_bracket, 8 * 600 + 4)
        if (fields["setting"], fields["no_bracket"], fields["index"]) != expected:
            failures.append(f"timed qualify with setting change at {cal_slot} gave {fields}")


def self_check(table_path=CASES / "phase_table.hex", vector_path=CASES / "record_vectors.hex"):
    failures = []
    table = pt.read_phase_table(table_path)
    check_table(table, failures)
    print(f"phase table   {table_path}")

    worst = check_ramps(table, failures)
    print(f"ramps         worst fraction error {worst:.2f} steps")

    check_ingress(failures)
    check_qualify(table, failures)
    print("ingress       hand cases and random streams checked")

    count = check_vectors(vector_path, table, failures)
    print(f"vectors       {count} lines of {vector_path}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("SELF-CHECK " + ("FAIL" if failures else "PASS"))
    return not failures


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) not in (0, 2):
        sys.exit("usage: tpi_model.py [phase_table.hex record_vectors.hex]")
    sys.exit(0 if self_check(*arguments) else 1)
