# Metal revision 1 on the base's final database, in three steps that the
# route of flow/eco1_route.tcl splits:
#   apply   rewires the spares of eco/rev1_spares.txt and writes the patched
#           database with the wires of every touched net removed
#   hold    a scratch copy in which every other signal net is special, its
#           wires turned into special wires, so that the router sees them
#           as fixed shapes and routes only the touched nets
#   splice  copies the touched nets' new wires from the routed scratch copy
#           into the patched database and writes the variant's 6_1_fill.odb
import argparse
import json
import re
import shutil
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["apply", "hold", "splice"])
parser.add_argument("--base", help="the base's final database (apply)")
parser.add_argument("--spares", help="eco/rev1_spares.txt (apply)")
parser.add_argument("--nets", help="the signals' nets from flow/eco1_nets.py (apply)")
parser.add_argument("--patched", required=True)
parser.add_argument("--touched", required=True, help="the touched nets and connections, written by apply")
parser.add_argument("--scratch", help="the scratch copy as DEF (hold writes it)")
parser.add_argument("--routed", help="the routed scratch copy as DEF (splice)")
parser.add_argument("--output", help="the variant's 6_1_fill.odb (splice)")
parser.add_argument("--sdc", nargs=2, metavar=("FROM", "TO"), help="the base's SDC and its copy for the variant (splice)")
args = parser.parse_args()


def fail(message):
    print(f"eco1: {message}")
    sys.exit(1)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2000, (box.yMin() + box.yMax()) / 2000)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def upper_layers(net, level=3):
    names = set()
    if net.getWire() is None:
        return names
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            drawn = shape.shape
            if drawn.isVia():
                via = drawn.getTechVia() or drawn.getVia()
                if via.getTopLayer().getRoutingLevel() > level:
                    names.add(via.getName())
            elif drawn.getTechLayer().getRoutingLevel() > level:
                names.add(drawn.getTechLayer().getName())
    return names


def wire_shapes(net):
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            yield shape.shape


def register_name(inst):
    return re.sub(r"\$_\w+$", "", inst.getName()).replace("\\[", "[").replace("\\]", "]")


# APPLY
if args.step == "apply":
    database, block = read(args.base)
    with open(args.nets) as stream:
        signals = json.load(stream)
    connections = []
    with open(args.spares) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 4 or fields[2] not in ("signal", "old", "data", "new"):
                fail(f"{args.spares}:{number}: cannot read '{line.strip()}'")
            connections.append(fields)

    registers = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_sdf") and not inst.getName().startswith("spare_"):
            registers[register_name(inst)] = inst

    spares = {}
    for spare, pin, kind, name in connections:
        inst = block.findInst(spare)
        if inst is None or inst.findITerm(pin) is None:
            fail(f"no spare pin {spare}/{pin}")
        spares[spare] = inst
    groups = sorted({re.match(r"spare_([^_]+)_", spare).group(1) for spare in spares})
    tie_nets = {}
    for group in groups:
        for level in ("lo", "hi"):
            net = block.findNet(f"spare_{group}_{level}")
            if net is not None:
                tie_nets[net.getName()] = net

    # The old D nets are taken before any pin moves.
    old = {}
    for spare, pin, kind, name in connections:
        if kind in ("old", "data"):
            if name not in registers:
                fail(f"no register {name}")
            net = registers[name].findITerm("D").getNet()
            if net is None:
                fail(f"{name} has no D net")
            old[name] = net

    def short(register):
        return "eco1_" + re.sub(r"[^A-Za-z0-9]+", "_", register.split(".", 1)[1]).strip("_")

    def new_net(name):
        net = block.findNet(name)
        if net is None:
            net = odb.dbNet_create(block, name)
            net.setSigType("SIGNAL")
        return net

    # Each signal goes to the equal net with room for a load that gives the
    # least wire to route again: its routed length and the distance from the
    # spare to its nearest pin. A net with wire above Metal4 comes last, since
    # its new route would change the masks that the revision keeps.
    chosen = {}
    added = {}

    def signal_net(signal, spare):
        if signal not in signals:
            fail(f"no signal {signal} in {args.nets}")
        best = None
        for name in signals[signal]["equal"]:
            net = block.findNet(name)
            if net is None or net.isSpecial() or net.getSigType() != "SIGNAL":
                continue
            if len(loads(net)) + added.get(name, 0) >= 8:
                continue
            places = [centre(iterm.getInst()) for iterm in net.getITerms()]
            reach = min(distance(place, centre(spares[spare])) for place in places)
            length = net.getWire().getLength() / 1000 if net.getWire() is not None else 0
            kept = bool(upper_layers(net, 4))
            if best is None or (kept, length + reach, name) < (best[4], best[0] + best[1], best[2]):
                best = (length, reach, name, net, kept)
        if best is None:
            fail(f"no net of {signal} has room for another load")
        added[best[2]] = added.get(best[2], 0) + 1
        chosen[(spare, signal)] = best
        return best[3]

    for inst in spares.values():
        inst.setDoNotTouch(False)
    for net in tie_nets.values():
        net.setDoNotTouch(False)

    touched = {}
    lines = []
    free = {(spare, pin): spares[spare].findITerm(pin).getNet() is None for spare, pin, kind, name in connections}
    for spare, pin, kind, name in connections:
        iterm = spares[spare].findITerm(pin)
        before = iterm.getNet().getName() if iterm.getNet() is not None else "-"
        if kind == "signal":
            net = signal_net(name, spare)
            length, reach = chosen[(spare, name)][:2]
            upper = sorted(upper_layers(net))
            detail = (f"signal {name}, net {net.getName()} of {length:.1f} um{' on ' + ', '.join(upper) if upper else ''}, "
                      f"nearest pin {reach:.1f} um away")
        elif kind == "old":
            net = old[name]
            detail = f"old D net of {name}, {net.getName()}"
        elif kind == "new":
            net = new_net(name)
            detail = f"new net {name}"
        else:
            net = new_net(short(name))
            data = registers[name].findITerm("D")
            data.disconnect()
            data.connect(net)
            touched[net.getName()] = net
            detail = f"new D net {net.getName()} of {name}"
        if iterm.getNet() is not None:
            touched[iterm.getNet().getName()] = iterm.getNet()
            iterm.disconnect()
        iterm.connect(net)
        touched[net.getName()] = net
        lines.append(f"eco1: {spare}/{pin} from {before} to {net.getName()}: {detail}")

    # OUTPUT ACCESS
    # A spare's output had no net in the base, so the base's router was free
    # to run other nets' Metal2 across it. With those wires held, the new net
    # may find no track left to reach the pin and is routed onto one of them:
    # three shorts on the low-power base. Every signal net whose Metal1 or
    # Metal2 shapes cross the shapes of such a pin is therefore routed again
    # too. A clock net stays, since the tree is frozen, and the router must
    # reach the pin beside it; a net with a shape on a held layer cannot be
    # routed again, and stops the ECO.
    pins = []
    for spare, pin, kind, name in connections:
        if kind in ("new", "data") and free[(spare, pin)]:
            for layer, box in spares[spare].findITerm(pin).getGeometries():
                pins.append((f"{spare}/{pin}", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    blocking = {}
    for net in block.getNets():
        if net.getName() in touched or net.isSpecial() or net.getWire() is None:
            continue
        for shape in wire_shapes(net):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getRoutingLevel() > 2:
                    continue
            elif shape.getTechLayer().getRoutingLevel() > 2:
                continue
            box = shape.getBox()
            for where, x1, y1, x2, y2 in pins:
                if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                    blocking.setdefault(net.getName(), (net, set()))[1].add(where)
    for name, (net, where) in sorted(blocking.items()):
        if net.getSigType() == "CLOCK" or name.startswith("clknet_"):
            lines.append(f"eco1: clock net {name} crosses {', '.join(sorted(where))} and stays")
            continue
        held = sorted(upper_layers(net, 4))
        if net.getSigType() != "SIGNAL" or held:
            fail(f"{name} crosses {', '.join(sorted(where))} and cannot be routed again "
                 f"({net.getSigType().lower()}{', on ' + ', '.join(held) if held else ''})")
        touched[name] = net
        lines.append(f"eco1: {name} crosses {', '.join(sorted(where))} and is routed again")

    for inst in spares.values():
        inst.setDoNotTouch(True)
    for net in tie_nets.values():
        net.setDoNotTouch(True)

    for net in touched.values():
        if net.getName() not in tie_nets and len(loads(net)) > 8:
            fail(f"{net.getName()} has {len(loads(net))} loads")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print("\n".join(lines))
    names = sorted(touched)
    print(f"eco1: {len(spares)} spares of {len(groups)} groups ({', '.join(groups)}), {len(names)} nets touched, "
          f"their wires removed: {', '.join(names)}")
    odb.write_db(database, args.patched)
    with open(args.touched, "w") as stream:
        json.dump({"nets": names, "spares": sorted(spares), "connections": lines}, stream, indent=2)

# HOLD
# A via keeps its place through the via's own boxes; a segment is its
# rectangle as drawn, extensions included. The path walk leaves out the
# router's patches (RECT in DEF), so those come from the database's own DEF,
# TAPER included on the clock nets' non-default rule:
# without them the first route shorted four new wires to patches of held nets.
elif args.step == "hold":
    database, block = read(args.patched)
    with open(args.touched) as stream:
        touched = set(json.load(stream)["nets"])
    odb.write_def(block, args.scratch)
    text = open(args.scratch).read()
    start = text.index("\nNETS ")
    patches = {}
    for entry in re.split(r"\n(?=    - )", text[start:text.index("\nEND NETS", start)])[1:]:
        found = re.findall(r"NEW (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", entry)
        if found:
            patches[entry.split()[1]] = found
    if " RECT (" in re.sub(r"NEW \S+ (?:TAPER )?\( -?\d+ -?\d+ \) RECT \(", "", text[start:]):
        fail("a patch of a form other than 'NEW layer [TAPER] ( x y ) RECT ( ... )' stands in the wiring")
    del text
    held = shapes = 0
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    # The base's guides go too, since the router reads them for every net and
    # they reach layers that the new wires may not use.
    for net in block.getNets():
        net.clearGuides()
        if net.isSpecial() or net.getName() in touched or net.getWire() is None:
            continue
        wire = net.getWire()
        special = odb.dbSWire_create(net, "ROUTED")
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                drawn = shape.shape
                if drawn.isVia():
                    via = drawn.getTechVia() or drawn.getVia()
                    box = drawn.getBox()
                    origin = via.getBBox()
                    odb.dbSBox_create(special, via, box.xMin() - origin.xMin(), box.yMin() - origin.yMin(), "NONE")
                else:
                    box = drawn.getBox()
                    odb.dbSBox_create(special, drawn.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                shapes += 1
        for layer, x, y, *box in patches.get(net.getName(), []) or patches.get(
                net.getName().replace("[", "\\[").replace("]", "\\]"), []):
            x, y = int(x), int(y)
            left, bottom, right, top = (int(value) for value in box)
            odb.dbSBox_create(special, database.getTech().findLayer(layer), x + left, y + bottom, x + right, y + top, "NONE")
            shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print(f"eco1: {held} nets held as special wires with {shapes} shapes, {len(touched)} nets left to route")
    # The router stops on the held copy read from a database (out of memory
    # after the route), and not on the same copy read from DEF.
    odb.write_def(block, args.scratch)

# SPLICE
# The routed copy's DEF gives the touched nets' wiring, which the encoder
# writes into the patched database path by path, as the DEF reader would.
else:
    database, block = read(args.patched)
    with open(args.touched) as stream:
        touched = json.load(stream)["nets"]
    tech = database.getTech()
    text = open(args.routed).read()
    start = text.index("\nNETS ")
    entries = {}
    for entry in re.split(r"\n(?=    - )", text[start:text.index("\nEND NETS", start)])[1:]:
        entries[entry.split()[1]] = entry

    def unescape(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    for name in touched:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is missing")
        if net.getWire() is not None:
            fail(f"net {name} still has its old wire")
        entry = entries.get(name) or next((text for key, text in entries.items() if unescape(key) == name), None)
        if entry is None:
            fail(f"net {name} is not in {args.routed}")
        tokens = re.findall(r"\(|\)|[^\s()]+", entry.split(";")[0])
        if "ROUTED" not in tokens:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail(f"net {name} was not routed")
            continue
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        position = tokens.index("ROUTED") + 1
        last = None
        fresh = True
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                break
            if fresh:
                layer = tech.findLayer(token)
                if layer is None:
                    fail(f"net {name}: no layer {token}")
                encoder.newPath(layer, "ROUTED")
                fresh = False
                position += 1
            elif token == "NEW":
                fresh = True
                position += 1
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                last = (x, y)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                encoder.addRect(*[int(value) for value in tokens[position + 2:close]])
                position = close + 1
            elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                fail(f"net {name}: {token} in its wiring is not handled")
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(token)
                    if block_via is None:
                        fail(f"net {name}: no via {token}")
                    encoder.addVia(block_via)
                position += 1
        encoder.end()
        print(f"eco1: net {name}, {len(net.getITerms())} pins, routed length {wire.getLength() / 1000:.1f} um")
    odb.write_db(database, args.output)
    shutil.copyfile(*args.sdc)
