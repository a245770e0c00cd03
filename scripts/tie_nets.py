#!/usr/bin/env python3
import argparse
import re
import sys

TIE_PINS = {"L_HI", "L_LO"}
MACRO_PREFIX = "RM_"
ABUTTING_REACH = 2.0
SHOWN = 10


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# LEF
# Size of every macro, and for each pin the centre of the bounding box of its
# port shapes, in the cell's own frame.
def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        boxes = []
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif macro and pin is None and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                boxes = []
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "END":
                in_port = False
            elif pin and in_port and words[0] in ("RECT", "POLYGON"):
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                try:
                    numbers = [float(value) for value in values]
                except ValueError:
                    numbers = []
                if len(numbers) < 4 or len(numbers) % 2:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                boxes.append((min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
            elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                if boxes:
                    x0 = min(box[0] for box in boxes)
                    y0 = min(box[1] for box in boxes)
                    x1 = max(box[2] for box in boxes)
                    y1 = max(box[3] for box in boxes)
                    pins[(macro, plain(pin))] = ((x0 + x1) / 2, (y0 + y1) / 2)
                pin = None
            elif macro and pin is None and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
    return sizes, pins


# Position of a point of the cell's own frame once the cell is placed
def place(point, size, origin, orient):
    px, py = point
    width, height = size
    frames = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }
    if orient not in frames:
        fail(f"unknown orientation {orient}")
    dx, dy = frames[orient]
    return origin[0] + dx, origin[1] + dy


# DEF SECTIONS
def section(text, path, name):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        fail(f"{path}: no {name} section")
    entries = []
    for entry in found.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: unparsed {name.lower()} entry {entry.strip()[:60]}")
        entries.append((words, entry))
    if len(entries) != int(found.group(1)):
        fail(f"{path}: {len(entries)} {name.lower()} read, {found.group(1)} declared")
    return entries


def read_components(text, path, units):
    components = {}
    for words, entry in section(text, path, "COMPONENTS"):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(words) < 3 or not placed:
            fail(f"{path}: unparsed component entry {entry.strip()[:60]}")
        components[plain(words[1])] = (words[2], (int(placed.group(2)) / units, int(placed.group(3)) / units),
                                       placed.group(4))
    return components


def read_block_pins(text, path, units):
    positions = {}
    for words, entry in section(text, path, "PINS"):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            positions[plain(words[1])] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
    return positions


# WIRE LENGTH
# Sum of the wire segments of a net's routing in database units. Vias, patches
# and virtual jumps add nothing. Returns None for a net with no routing.
def wire_length(net, tokens, path):
    statements = [index for index, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                  and index > 0 and tokens[index - 1] == "+"]
    if not statements:
        return None
    total = 0
    for start in statements:
        index = start + 1
        last = None
        expect_layer = True
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            token = tokens[index]
            if expect_layer:
                expect_layer = False
                last = None
                index += 1
                while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if tokens[index] == "TAPER" else 2
                continue
            if token == "NEW":
                expect_layer = True
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                    fail(f"{path}: net {net} has an unreadable point {' '.join(tokens[index:close + 1])}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                if len(values) != 2:
                    fail(f"{path}: net {net} has an unreadable virtual point")
                last = (last[0] if values[0] == "*" else int(values[0]),
                        last[1] if values[1] == "*" else int(values[1]))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                if close - index != 6:
                    fail(f"{path}: net {net} has an unreadable patch")
                index = close + 1
            elif token == "MASK":
                index += 2
            elif re.match(r"^[A-Za-z_][\w\[\]\.]*$", token) and last is not None:
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                fail(f"{path}: net {net} has an unreadable routing word {token}")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-limit", type=float, default=50.0)
    parser.add_argument("--macro-limit", type=float, default=70.0)
    args = parser.parse_args()

    sizes, lef_pins = read_lefs(args.lef)
    tie_masters = {macro for macro, pin in lef_pins if pin in TIE_PINS}
    if not tie_masters:
        fail("no tie cell in the LEFs")

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail(f"{args.def_file}: no UNITS line")
    units = float(found.group(1))
    components = read_components(text, args.def_file, units)
    block_pins = read_block_pins(text, args.def_file, units)

    def pin_position(instance, pin):
        if instance == "PIN":
            if pin not in block_pins:
                fail(f"block pin {pin} is not placed")
            return block_pins[pin]
        if instance not in components:
            fail(f"net pin of unknown instance {instance}")
        master, origin, orient = components[instance]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if (master, pin) not in lef_pins:
            fail(f"no LEF pin {pin} on {master}")
        return place(lef_pins[(master, pin)], sizes[master], origin, orient)

    # TIE NETS
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    routed_design = False
    nets = []
    unloaded = []
    for words, entry in section(text, args.def_file, "NETS"):
        net = plain(words[1])
        header = entry.split("+", 1)[0]
        pins = [(plain(instance), plain(pin)) for instance, pin in connection.findall(header)]
        if len(pins) != header.count("("):
            fail(f"{args.def_file}: unparsed pins of net {net}")
        if "ROUTED" in words:
            routed_design = True
        drivers = [(instance, pin) for instance, pin in pins
                   if pin in TIE_PINS and instance in components and components[instance][0] in tie_masters]
        if not drivers:
            continue
        if len(drivers) > 1:
            fail(f"net {net} has {len(drivers)} tie drivers")
        loads = [item for item in pins if item != drivers[0]]
        if not loads:
            unloaded.append(net)
            continue
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        try:
            wire = wire_length(net, tokens, args.def_file)
        except (ValueError, TypeError):
            fail(f"{args.def_file}: net {net} has unreadable routing")
        nets.append((net, drivers[0], loads, None if wire is None else wire / units))
    if not nets:
        fail("no tie net found")

    # LENGTH AND CLASS
    classes = {"cell": [], "macro": []}
    unrouted = []
    for net, (tie, tie_pin), loads, wire in nets:
        source = pin_position(tie, tie_pin)
        reach, farthest = max((abs(x - source[0]) + abs(y - source[1]), load)
                              for load in loads for x, y in [pin_position(*load)])
        if wire is None and routed_design and reach >= ABUTTING_REACH:
            unrouted.append((net, reach))
        kind = "macro" if any(instance != "PIN" and components[instance][0].startswith(MACRO_PREFIX)
                              for instance, _ in loads) else "cell"
        length = max(wire or 0.0, reach)
        classes[kind].append((length, net, tie, wire, reach, len(loads), farthest, source))

    # REPORT
    status = 0
    limits = {"cell": args.cell_limit, "macro": args.macro_limit}
    for kind in ("cell", "macro"):
        entries = sorted(classes[kind], reverse=True)
        over = sum(1 for entry in entries if entry[0] > limits[kind])
        print(f"FIGURE tie_{kind}_nets {len(entries)}")
        print(f"FIGURE tie_{kind}_longest_um {entries[0][0] if entries else 0.0:.1f}")
        print(f"FIGURE tie_{kind}_over {over}")
        if not entries:
            continue
        shown = entries[:SHOWN]
        width = max(len(entry[2]) for entry in shown)
        print(f"  {kind} tie nets, limit {limits[kind]:.0f} um, longest {len(shown)}:")
        print(f"  {'net':<14} {'tie cell':<{width}} {'length':>7} {'wire':>7} {'reach':>7} {'tie pin at':>20}  loads"
              f"  farthest load")
        for length, net, tie, wire, reach, count, (instance, pin), (x, y) in shown:
            wire_text = "-" if wire is None else f"{wire:.1f}"
            where = f"({x:.1f}, {y:.1f})"
            print(f"  {net:<14} {tie:<{width}} {length:7.1f} {wire_text:>7} {reach:7.1f} {where:>20}  {count:5d}"
                  f"  {instance}/{pin}")
        if over:
            print(f"FAIL {over} of {len(entries)} {kind} tie nets over {limits[kind]:.0f} um")
            status = 1
    # A spare's tie cell keeps its net when the metal revision takes its loads
    print(f"FIGURE tie_unloaded_nets {len(unloaded)}")
    if unloaded:
        print(f"  without load, not judged: {' '.join(unloaded[:SHOWN])}{' ...' if len(unloaded) > SHOWN else ''}")
    for net, reach in unrouted[:SHOWN]:
        print(f"  {net} has no routing and its load is {reach:.1f} um away")
    if unrouted:
        print(f"FAIL {len(unrouted)} tie nets without routing")
        status = 1
    print("FAIL" if status else "PASS")
    sys.exit(status)


if __name__ == "__main__":
    main()
