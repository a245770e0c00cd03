#!/usr/bin/env python3
import argparse
import re
import sys

PROTECTED = ["reset_port", "test_mode", "reset_tree", "reset_tie", "clock_root", "crossing"]
OTHERS = ["scan_enable", "clock_leaf", "data"]
JUDGED = ["reset_port", "test_mode", "reset_tree", "reset_tie"]
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT"}
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}


def fail(message):
    print(f"noise_bound: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_classes(path):
    classes = {}
    sram_inputs = set()
    ended = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) == 5 and fields[0] == "end":
                ended = True
                continue
            if len(fields) != 2 or fields[0] not in PROTECTED + OTHERS + ["sram_input"]:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if fields[0] == "sram_input":
                sram_inputs.add(plain(fields[1]))
            else:
                classes[plain(fields[1])] = fields[0]
    if not ended:
        fail(f"{path} has no end line")
    return classes, sram_inputs


# LIBERTY
# Input pin capacitance by cell and pin or bus, in fF. A bus bit without a
# value of its own takes the bus's.
def read_liberty(paths):
    capacitance = {}
    group = re.compile(r'^\s*(cell|bus|pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    value = re.compile(r'^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;')
    unit = re.compile(r'^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(ff|pf)"?\s*\)', re.IGNORECASE)
    for path in paths:
        scale = None
        stack = []
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            found = unit.match(line)
            if found:
                scale = float(found.group(1)) * (1000.0 if found.group(2).lower() == "pf" else 1.0)
            found = group.match(line)
            if found:
                stack.append([found.group(1), found.group(2), None])
                if found.group(1) == "pin" and len(stack) >= 2 and stack[-2][0] == "bus":
                    stack[-1][2] = stack[-2][2]
            else:
                found = value.match(line)
                if found and stack and stack[-1][0] in ("bus", "pin"):
                    if scale is None:
                        fail(f"{path}: a capacitance before the capacitive_load_unit line")
                    stack[-1][2] = float(found.group(1)) * scale
                for _ in range(line.count("{")):
                    stack.append(["other", None, None])
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                kind, name, pin_value = stack.pop()
                if kind in ("pin", "bus") and pin_value is not None:
                    cells = [entry[1] for entry in stack if entry[0] == "cell"]
                    if cells:
                        capacitance[(cells[-1], name)] = pin_value
        if stack:
            fail(f"{path}: unbalanced braces")
    if not capacitance:
        fail("no pin capacitance in the Liberty files")
    return capacitance


# SPEF
# Each net's total capacitance is that of its D_NET line, ground and coupling
# together, plus the input pins it drives, which this SPEF leaves out. A
# coupling capacitor is written in the sections of both its nets, so the sum
# over a net's own section is its coupling.
def read_spef(path, pins):
    names = {}
    nets = {}
    unit = None
    section = "header"
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
                continue
            if keyword == "*PORTS":
                section = "ports"
                continue
            if keyword == "*D_NET":
                if unit is None:
                    fail(f"{path}:{number}: a net before the *C_UNIT line")
                if len(fields) != 3 or net is not None:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                name = names.get(fields[1], fields[1])
                net = [plain(name), float(fields[2]) * unit, 0.0, 0.0]
                section = "net"
                subsection = None
                continue
            if keyword == "*END":
                if net is None:
                    fail(f"{path}:{number}: *END outside a net")
                nets[net[0]] = (net[1] + net[3], net[2])
                net = None
                section = "between"
                continue
            if section == "net":
                if keyword in ("*CONN", "*CAP", "*RES"):
                    subsection = keyword
                    continue
                if keyword == "*I" and subsection == "*CONN" and len(fields) >= 5 and fields[3] == "*D":
                    if fields[2] == "I":
                        pin = plain(fields[1].rsplit(":", 1)[-1])
                        key = (fields[4], pin)
                        if key not in pins:
                            key = (fields[4], pin.split("[")[0])
                        if key not in pins:
                            fail(f"{path}:{number}: no Liberty capacitance for {fields[4]}/{pin}")
                        net[3] += pins[key]
                    continue
                if keyword in ("*P", "*N") and subsection == "*CONN":
                    continue
                if subsection == "*CAP" and len(fields) == 3:
                    continue
                if subsection == "*CAP" and len(fields) == 4:
                    net[2] += float(fields[3]) * unit
                    continue
                if subsection == "*RES" and len(fields) == 4:
                    continue
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if section == "header" and keyword == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in CAPACITANCE_UNITS:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                unit = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
                continue
            if section == "header" and keyword in HEADER_KEYWORDS:
                continue
            if section == "names" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = fields[1]
                continue
            if section == "ports" and len(fields) == 2 and fields[1] in ("I", "O", "B"):
                continue
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if net is not None:
        fail(f"{path}: net {net[0]} has no *END")
    if not nets:
        fail(f"{path}: no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("classes")
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--threshold", type=float, required=True, help="share of the supply")
    parser.add_argument("--liberty", action="append", required=True, help="slow corner library, once a file")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    classes, sram_inputs = read_classes(arguments.classes)
    nets = read_spef(arguments.spef, read_liberty(arguments.liberty))

    missing = sorted(name for name, kind in classes.items() if kind in PROTECTED and name not in nets)
    for name in missing:
        print(f"FAIL protected net {name} ({classes[name]}) has no parasitics")
    if missing:
        fail(f"{len(missing)} protected nets have no parasitics in {arguments.spef}")

    # BOUND BY CLASS
    # Share of the supply that the coupling could move a floating net by. The
    # driver's hold is left out, so it is an upper bound.
    groups = {kind: [] for kind in PROTECTED + ["sram_input"] + OTHERS}
    for name, (total, coupling) in nets.items():
        share = coupling / total if total > 0 else 0.0
        kind = classes.get(name)
        if kind is None:
            fail(f"net {name} of the parasitics has no class")
        groups[kind].append((share, name))
        if name in sram_inputs:
            groups["sram_input"].append((share, name))
    if set(sram_inputs) - set(nets):
        fail(f"{len(set(sram_inputs) - set(nets))} SRAM input nets have no parasitics")

    supply = arguments.supply
    print(f"noise bound: coupling over wire and input pin capacitance times {supply} V, "
          f"threshold {arguments.threshold} of the supply ({arguments.threshold * supply:.3f} V)")
    print(f"{'class':12s} {'nets':>6s} {'over':>5s} {'worst':>6s} {'V':>6s}  worst net")
    protected_over = 0
    for kind, entries in groups.items():
        if not entries:
            print(f"{kind:12s} {0:6d} {0:5d} {'':>6s} {'':>6s}  none")
            continue
        share, name = max(entries)
        over = sum(1 for entry in entries if entry[0] > arguments.threshold)
        if kind in PROTECTED:
            protected_over += over
        print(f"{kind:12s} {len(entries):6d} {over:5d} {share:6.3f} {share * supply:6.3f}  {name}")

    print()
    print(f"worst {arguments.worst} protected nets")
    protected_entries = sorted(((share, name) for kind in PROTECTED for share, name in groups[kind]), reverse=True)
    for share, name in protected_entries[:arguments.worst]:
        total, coupling = nets[name]
        print(f"{classes[name]:12s} {share:6.3f} {share * supply:6.3f} V  {coupling:8.2f} of {total:8.2f} fF  {name}")
    # VERDICT
    # Nets ahead of set and reset pins are judged by the router's analysis,
    # which counts the driver's hold, so a net of theirs over the bound is only
    # noted. Clock and crossing nets have no other judge.
    print()
    unjudged = 0
    for share, name in protected_entries:
        if share <= arguments.threshold:
            break
        if classes[name] in JUDGED:
            print(f"note {classes[name]} net {name} may move by {share:.3f} of the supply, "
                  f"judged with its driver by the router")
        else:
            unjudged += 1
            print(f"FAIL {classes[name]} net {name} may move by {share:.3f} of the supply")
    print(f"protected_over {protected_over} unjudged_over {unjudged}")
    return 1 if unjudged else 0


if __name__ == "__main__":
    sys.exit(main())
