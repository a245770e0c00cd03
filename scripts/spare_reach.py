#!/usr/bin/env python3
import argparse
import re
import sys

GROUP_ROLES = {
    "flop_0": "sg13g2_sdfrbpq_1", "flop_1": "sg13g2_sdfrbpq_1", "gate": "sg13g2_slgcp_1",
    "nand_0": "sg13g2_nand2_1", "nand_1": "sg13g2_nand2_1", "nor_0": "sg13g2_nor2_1",
    "nor_1": "sg13g2_nor2_1", "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "and": "sg13g2_and2_1", "or": "sg13g2_or2_1", "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1", "aoi": "sg13g2_a21oi_1", "buf": "sg13g2_buf_4",
}
FLOP = re.compile(r"^sg13g2_s?dfr")
MACRO_HALO = 40.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    components = []
    text = open(path).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail(f"{path}: no UNITS line")
    units = float(found.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: unparsed component entry {entry.strip()[:60]}")
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            fail(f"{path}: {name} is not placed")
        orient = place.group(4)
        components.append((name.replace("\\", ""), master, int(place.group(2)) / units,
                           int(place.group(3)) / units, orient))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=200.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_def(args.def_file)

    def center(master, x, y, orient):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2, width, height

    # MACROS AND CHANNELS
    macros = {}
    for name, master, x, y, orient in components:
        if master.startswith("RM_IHPSG13_"):
            _, _, width, height = center(master, x, y, orient)
            macros[name] = (x, y, x + width, y + height)
    channels = []
    for strip in "ab":
        for half in ("even", "odd"):
            pyramid = [box for name, box in macros.items() if f"pyr_{strip}_{half}" in name]
            full = [box for name, box in macros.items() if f"full_{strip}_{half}" in name]
            if len(pyramid) != 1 or len(full) != 1:
                fail(f"no single pyramid and full bank for strip {strip} {half}")
            pyramid, full = pyramid[0], full[0]
            if half == "even":
                y0, y1 = full[3], pyramid[1]
            else:
                y0, y1 = pyramid[3], full[1]
            channels.append((f"{strip}_{half}", pyramid[0], y0 + MACRO_HALO - 1.0, pyramid[2], y1 - MACRO_HALO + 1.0))

    # GROUPS
    groups = {}
    for name, master, x, y, orient in components:
        found = re.match(r"^(spare_\d+)_(.+)$", name)
        if not found:
            continue
        group, role = found.groups()
        if role.startswith("tie_"):
            continue
        if GROUP_ROLES.get(role) != master:
            fail(f"{name} is a {master}, not a spare {role}")
        cx, cy, _, _ = center(master, x, y, orient)
        groups.setdefault(group, {})[role] = (cx, cy)
    complete = {}
    for group, roles in groups.items():
        if set(roles) == set(GROUP_ROLES):
            xs = [point[0] for point in roles.values()]
            ys = [point[1] for point in roles.values()]
            complete[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
    if not complete:
        fail("no complete spare group")

    # REACH
    worst = {"core": (0.0, None, None), "channel": (0.0, None, None)}
    counts = {"core": 0, "channel": 0}
    for name, master, x, y, orient in components:
        if not FLOP.match(master) or name.startswith("spare_"):
            continue
        cx, cy, _, _ = center(master, x, y, orient)
        kind = "core"
        for channel in channels:
            if channel[1] <= cx <= channel[3] and channel[2] <= cy <= channel[4]:
                kind = "channel"
        counts[kind] += 1
        distance, group = min((abs(gx - cx) + abs(gy - cy), group) for group, (gx, gy) in complete.items())
        if distance > worst[kind][0]:
            worst[kind] = (distance, name, group)

    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_groups_complete {len(complete)}")
    status = 0
    for kind in ("core", "channel"):
        distance, name, group = worst[kind]
        if counts[kind] == 0:
            fail(f"no {kind} flop found")
        print(f"FIGURE spare_reach_{kind}_um {distance:.1f}")
        print(f"  {counts[kind]} {kind} flops, farthest {name} from {group}")
        if distance > args.limit:
            print(f"FAIL {kind} flop {name} is {distance:.1f} um from the nearest complete group, limit {args.limit:.0f}")
            status = 1
    if status == 0:
        print(f"pass: every flop within {args.limit:.0f} um of a complete spare group")
    sys.exit(status)


if __name__ == "__main__":
    main()
