"""Draw a placed or routed database as a PNG, cells coloured by unit.

Run as: openroad -python -exit flow/picture.py DATABASE PNG [WIDTH]
"""

import struct
import sys
import zlib

import odb

UNITS = (
    ("u_pipe_0", (214, 96, 77)),
    ("u_pipe_1", (244, 165, 130)),
    ("u_dispatch", (67, 147, 195)),
    ("u_ingress", (146, 197, 222)),
    ("u_history", (33, 102, 172)),
    ("u_fifo", (90, 174, 97)),
    ("u_cal_ctrl", (166, 219, 160)),
    ("u_regs", (153, 112, 171)),
    ("u_bridge", (194, 165, 207)),
)
OTHER = (150, 150, 150)
SPARE = (0, 0, 0)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(database, target, width):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    fill(block.getCoreArea(), CORE)

    # Spare cells go on top, in black.
    spares = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif inst.getName().startswith("spare_"):
            spares.append(inst)
        elif master.isCore() and not master.isFiller():
            fill(inst.getBBox(), unit_colour(inst.getName()))
    for inst in spares:
        fill(inst.getBBox(), SPARE)

    write_png(target, width, height, pixels)
    print(f"picture: {target} {width} x {height}")


main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 600)
