import math
import sys
from pathlib import Path

TAPS = 8
PHASES = 256
UNITY = 1024
TAP_BITS = 12
CENTRE = 3
HALF_WIDTH = 4

DEFAULT_PATH = Path(__file__).resolve().parent.parent / "tests" / "cases" / "phase_table.hex"


def windowed_sinc(offset):
    if offset == 0:
        return 1.0
    if abs(offset) >= HALF_WIDTH:
        return 0.0
    sinc = math.sin(math.pi * offset) / (math.pi * offset)
    hann = 0.5 * (1.0 + math.cos(math.pi * offset / HALF_WIDTH))
    return sinc * hann


def phase_taps(phase):
    position = CENTRE + phase / PHASES
    ideal = [windowed_sinc(j - position) for j in range(TAPS)]
    taps = [math.floor(UNITY * value + 0.5) for value in ideal]

    # Residue goes to the first of equal largest taps so that phase 128 is reproducible
    largest = taps.index(max(taps))
    taps[largest] += UNITY - sum(taps)
    return taps


def phase_table():
    return [phase_taps(p) for p in range(PHASES)]


# PACKING
def pack_word(taps):
    word = 0
    for j, tap in enumerate(taps):
        word |= (tap & 0xFFF) << (TAP_BITS * j)
    return word


def unpack_word(word):
    taps = []
    for j in range(4):
        field = (word >> (TAP_BITS * j)) & 0xFFF
        taps.append(field - 0x1000 if field & 0x800 else field)
    return taps


def table_words(taps):
    return pack_word(taps[0:4]), pack_word(taps[4:8])


def format_line(taps):
    low, high = table_words(taps)
    return f"{(high << 48) | low:024x}"


def parse_line(line):
    value = int(line, 16)
    return unpack_word(value & ((1 << 48) - 1)) + unpack_word(value >> 48)


def read_phase_table(path=DEFAULT_PATH):
    lines = Path(path).read_text().split()
    if len(lines) != PHASES:
        raise ValueError(f"{path}: {len(lines)} lines, expected {PHASES}")
    for p, line in enumerate(lines):
        if len(line) != 24:
            raise ValueError(f"{path}: line {p + 1} is not 24 hex digits")
    return [parse_line(line) for line in lines]


def write_phase_table(path=DEFAULT_PATH):
    table = phase_table()
    Path(path).write_text("".join(format_line(taps) + "\n" for taps in table))
    return table


if __name__ == "__main__":
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else DEFAULT_PATH
    write_phase_table(target)
    print(f"wrote {PHASES} phases to {target}")
