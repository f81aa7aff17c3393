import argparse
import re
import sys

import odb

# MACRO COLUMN, NORTH TO SOUTH
COLUMN = [
    (r"u_pipe_0[./]u_phase_0[./]u_macro", "RM_IHPSG13_1P_256x48_", "R0"),
    (r"u_pipe_0[./]u_phase_1[./]u_macro", "RM_IHPSG13_1P_256x48_", "MX"),
    (r"u_hist_0[./]u_macro", "RM_IHPSG13_2P_512x32_", "R0"),
    (r"u_hist_1[./]u_macro", "RM_IHPSG13_2P_512x32_", "MX"),
    (r"u_hist_2[./]u_macro", "RM_IHPSG13_2P_512x32_", "R0"),
    (r"u_hist_3[./]u_macro", "RM_IHPSG13_2P_512x32_", "MX"),
    (r"u_hist_4[./]u_macro", "RM_IHPSG13_2P_512x32_", "R0"),
    (r"u_cal[./]u_macro", "RM_IHPSG13_1P_256x64_", "MX"),
    (r"u_pipe_1[./]u_phase_0[./]u_macro", "RM_IHPSG13_1P_256x48_", "R0"),
    (r"u_pipe_1[./]u_phase_1[./]u_macro", "RM_IHPSG13_1P_256x48_", "MX"),
]

# PIN GROUPS
WEST = ["rst_smp_n", "clk_smp", "smp_valid", "smp_data",
        "cand_valid", "cand_tag", "cand_lane", "cand_slope",
        "qual_valid", "qual_tag", "qual_lane", "qual_slope",
        "rec_valid", "rec_ready", "rec_data", "clk_sys", "rst_sys_n"]
NORTH = ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
SOUTH = ["scan_en", "test_mode", "scan_in", "scan_out"]

SCAN_CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("PASS  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1

    def note(self, message):
        print("NOTE  " + message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# Spare cells count apart, since the outline was sized without them.
def utilization(block, spares=False):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if inst.getName().startswith("spare_") != spares:
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def bits(block, name):
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if match:
            found.append((int(match.group(1) or 0), bterm))
    return [bterm for _, bterm in sorted(found, key=lambda item: item[0])]


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def check_outline(report, block, settings):
    aspect = float(settings["CORE_ASPECT_HEIGHT"])
    for name, box in (("core", block.getCoreArea()), ("die", block.getDieArea())):
        ratio = box.dy() / box.dx()
        report.check(abs(ratio / aspect - 1) <= 0.01,
                     f"{name} {microns(block, box.dx()):.2f} x {microns(block, box.dy()):.2f} um, "
                     f"height/width {ratio:.4f} against {aspect} (west edge long)")


def check_macros(report, block, settings):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite() if block.getRows() else None
    site_width = site.getWidth() if site else 1
    row_height = site.getHeight() if site else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.check(len(macros) == len(COLUMN), f"{len(macros)} macros, {len(COLUMN)} planned")

    placed = []
    for pattern, master, orient in COLUMN:
        found = [inst for inst in macros if re.fullmatch(pattern, inst.getName())]
        if len(found) != 1:
            report.check(False, f"one macro matching {pattern}, found {len(found)}")
            continue
        inst = found[0]
        box = inst.getBBox()
        name = inst.getName()
        report.check(inst.getMaster().getName().startswith(master), f"{name} is a {inst.getMaster().getName()}")
        report.check(inst.getOrient() == orient, f"{name} orientation {inst.getOrient()}, planned {orient}")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} placement status {inst.getPlacementStatus()}")
        report.check(0 <= core.xMax() - box.xMax() < site_width,
                     f"{name} east edge {microns(block, box.xMax()):.2f} flush with core edge "
                     f"{microns(block, core.xMax()):.2f}")
        report.check(box.yMin() >= core.yMin() and box.yMax() <= core.yMax() and box.xMin() >= core.xMin(),
                     f"{name} inside the core")
        origin_x, origin_y = inst.getLocation()
        grid = block.getDataBase().getTech().getManufacturingGrid()
        report.check(origin_x % grid == 0 and origin_y % grid == 0
                     and (origin_x - core.xMin()) % site_width == 0
                     and (origin_y - core.yMin()) % row_height == 0,
                     f"{name} origin on the manufacturing, site and row grids")
        placed.append(inst)

    channel = float(settings["MACRO_CHANNEL"]) * block.getDbUnitsPerMicron()
    gap = float(settings["MACRO_GAP"]) * block.getDbUnitsPerMicron()
    for index in range(len(placed) - 1):
        upper, lower = placed[index].getBBox(), placed[index + 1].getBBox()
        space = upper.yMin() - lower.yMax()
        if index % 2 == 0:
            report.check(space >= channel, f"channel of {microns(block, space):.2f} um below "
                         f"{placed[index].getName()}, at least {microns(block, channel):.0f}")
        else:
            report.check(gap <= space < gap + 2 * row_height, f"gap of {microns(block, space):.2f} um below "
                         f"{placed[index].getName()}, planned {microns(block, gap):.0f}")

    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first].getBBox(), macros[second].getBBox()
            overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
            if overlap:
                report.check(False, f"{macros[first].getName()} overlaps {macros[second].getName()}")


def check_keepouts(report, block, settings, label):
    dbu = block.getDbUnitsPerMicron()
    keepout_x = round(float(settings["MACRO_KEEPOUT_X"]) * dbu)
    keepout_y = round(float(settings["MACRO_KEEPOUT_Y"]) * dbu)
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - keepout_x, box.yMin() - keepout_y,
                          box.xMax() + keepout_x, box.yMax() + keepout_y))

    def intrusions(boxes):
        hits = 0
        for x0, y0, x1, y1 in boxes:
            for _, zx0, zy0, zx1, zy1 in zones:
                if x0 < zx1 and zx0 < x1 and y0 < zy1 and zy0 < y1:
                    hits += 1
        return hits

    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    report.check(intrusions(rows) == 0,
                 f"{label}: no row within the {settings['MACRO_KEEPOUT_X']} x {settings['MACRO_KEEPOUT_Y']} um keep-outs")
    cells = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.isPlaced():
            box = inst.getBBox()
            cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    report.check(intrusions(cells) == 0, f"{label}: no standard cell within the keep-outs")


def check_pins(report, block, settings):
    die = block.getDieArea()
    pitch = float(settings["PIN_PITCH_WEST"]) * block.getDbUnitsPerMicron()

    west = [bterm for name in WEST for bterm in bits(block, name)]
    boxes = [pin_box(bterm) for bterm in west]
    report.check(all(box is not None for box in boxes), f"{len(west)} west pins placed")
    if any(box is None for box in boxes):
        return
    on_edge = [bterm.getName() for bterm, box in zip(west, boxes) if box.xMin() != die.xMin()]
    report.check(not on_edge, f"west group on the west edge {on_edge[:4]}")
    centres = [(box.yMin() + box.yMax()) // 2 for box in boxes]
    swapped = [west[index].getName() for index in range(len(centres) - 1) if centres[index] <= centres[index + 1]]
    report.check(not swapped, f"west group in order north to south {swapped[:4]}")
    middle = (centres[0] + centres[-1]) / 2
    die_middle = (die.yMin() + die.yMax()) / 2
    report.check(abs(middle - die_middle) <= pitch,
                 f"west group centred: {microns(block, middle - die_middle):+.2f} um from the edge's middle")

    scan_clock = bits(block, "scan_clk")
    box = pin_box(scan_clock[0]) if scan_clock else None
    if box is None:
        report.check(False, "scan_clk placed")
    else:
        above = (box.yMin() + box.yMax()) // 2 - centres[0]
        report.check(box.xMin() == die.xMin() and 0 < above <= 1.5 * pitch,
                     f"scan_clk on the west edge {microns(block, above):.2f} um north of rst_smp_n")

    for label, names, edge in (("north", NORTH, "yMax"), ("south", SOUTH, "yMin")):
        group = [bterm for name in names for bterm in bits(block, name)]
        misplaced = [bterm.getName() for bterm in group
                     if pin_box(bterm) is None or getattr(pin_box(bterm), edge)() != getattr(die, edge)()]
        report.check(group and not misplaced, f"{len(group)} {label} pins on the {label} edge {misplaced[:4]}")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer:
            layers.add(layer.getName())
    return layers


def check_layers(report, block, settings):
    report.check(settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    report.check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}")
    forbidden = {"TopMetal2", "TopVia2"}
    found = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                if layers & forbidden:
                    found.add(net.getName())
        wire = net.getWire()
        if wire and (wire_layers(wire) - set(SIGNAL_LAYERS)):
            found.add(net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in forbidden or (bterm.getSigType() not in ("POWER", "GROUND") and layer not in SIGNAL_LAYERS):
                    found.add(bterm.getName())
    report.check(not found, f"nothing on TopMetal2 and no signal above Metal5 {sorted(found)[:4]}")


def check_pipes(report, block):
    tables = {}
    cells = {}
    for inst in block.getInsts():
        match = re.match(r"u_pipe_(\d)[./]", inst.getName())
        if not match:
            continue
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        group = tables if inst.getMaster().isBlock() else cells
        group.setdefault(match.group(1), []).append(centre)
    mean = {name: tuple(sum(axis) / len(points) for axis in zip(*points)) for name, points in tables.items()}
    for pipe, points in sorted(cells.items()):
        x, y = (sum(axis) / len(points) for axis in zip(*points))
        distances = {name: ((x - tx) ** 2 + (y - ty) ** 2) ** 0.5 for name, (tx, ty) in mean.items()}
        nearest = min(distances, key=distances.get)
        report.check(nearest == pipe, f"u_pipe_{pipe} cells centred {microns(block, distances[pipe]):.0f} um "
                     f"from their phase tables, nearest to u_pipe_{nearest}'s")


def check_scan(report, db, block, settings):
    report.check(settings.get("SCAN_CHAIN_COUNT") == str(SCAN_CHAINS),
                 f"SCAN_CHAIN_COUNT {settings.get('SCAN_CHAIN_COUNT')}, planned {SCAN_CHAINS}")
    plain = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("sg13g2_") and db.findMaster("sg13g2_s" + name[7:]):
            plain[name] = plain.get(name, 0) + 1
    report.check(not plain, f"every flop is a scan flop {plain}")


def main():
    parser = argparse.ArgumentParser(description="Run under openroad -python -exit.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    settings = read_settings(args.config)
    report = Report()

    db, block = load(args.floorplan)
    target = float(settings["CORE_UTILIZATION_TARGET"])
    measured = utilization(block)
    report.check(abs(measured - target) <= 1.0, f"floorplan utilization {measured:.2f}%, target {target:.0f}%")
    report.note(f"spare cells {utilization(block, spares=True):.2f}% of the core besides")
    check_outline(report, block, settings)
    check_macros(report, block, settings)
    check_keepouts(report, block, settings, "floorplan")
    check_pins(report, block, settings)
    check_layers(report, block, settings)
    check_scan(report, db, block, settings)

    if args.placed:
        db, block = load(args.placed)
        report.note(f"placed utilization {utilization(block):.2f}% and spare cells {utilization(block, spares=True):.2f}%")
        check_macros(report, block, settings)
        check_keepouts(report, block, settings, "placement")
        check_pipes(report, block)
        check_pins(report, block, settings)
        check_layers(report, block, settings)

    print(f"floorplan check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
