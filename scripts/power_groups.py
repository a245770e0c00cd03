#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

work = sys.argv[1]
sys.setrecursionlimit(100000)

ROOT_GATE = re.compile(r"^u_cg_[^.]+\.u_cell$")
GENERATE = re.compile(r"^\w+\[\d+\]$")
LAST_BIT = re.compile(r"\[\d+\]$")


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_register(master):
    return is_flop(master) or master.startswith("sg13g2_dll")


def is_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def is_macro(master):
    return master.startswith("RM_")


def name_unit(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if GENERATE.match(parts[0]) and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def register_name(name):
    return LAST_BIT.sub("", name.split("$")[0])


# CONNECTIONS
master_of = {}
pins_of = defaultdict(list)
driver = {}
loads = defaultdict(list)
port_nets = {}
with open(f"{work}/connections.txt") as handle:
    for line in handle:
        words = line.split()
        if words[0] == "cell":
            master_of[words[1]] = words[2]
        elif words[0] == "pin":
            cell, pin, direction, net = words[1:5]
            pins_of[cell].append((pin, direction, net))
            if direction == "OUTPUT":
                driver[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))
        elif words[0] == "port":
            port, direction, net = words[1:4]
            port_nets[port] = net
            if direction == "INPUT":
                driver[net] = ("port", port)
            else:
                loads[net].append(("port", port))

clocks = []
period = {}
with open(f"{work}/clocks.txt") as handle:
    for line in handle:
        clock, value, source = line.split()
        clocks.append((clock, source))
        period[clock] = float(value)


def read_power(window):
    power = {}
    with open(f"{work}/{window}.instances.txt") as handle:
        for line in handle:
            words = line.split()
            power[words[0]] = 1e3 * float(words[4])
    return power


busy = read_power("busy")
idle = read_power("idle")

clock_density = {}
with open(f"{work}/clock_activity.txt") as handle:
    for line in handle:
        cell, pin, density = line.split()
        clock_density[cell] = float(density)

# CLOCK NETWORK
# Walk each clock from its port through buffers, inverters and clock gates.
# A cell's place records the first root gate and the nearest gate above it.
place = {}
other_clock_loads = Counter()
for clock, source in clocks:
    stack = [(port_nets[source], None, None)]
    while stack:
        net, root, nearest = stack.pop()
        for cell, pin in loads[net]:
            master = master_of.get(cell, "port")
            if cell in place:
                continue
            if is_buffer(master):
                place[cell] = (clock, root, nearest)
                output = [n for p, d, n in pins_of[cell] if d == "OUTPUT"]
                stack.extend((n, root, nearest) for n in output)
            elif is_gate(master) and pin == "CLK":
                place[cell] = (clock, root, nearest)
                below_root = cell if root is None and ROOT_GATE.match(cell) else root
                output = [n for p, d, n in pins_of[cell] if d == "OUTPUT"]
                stack.extend((n, below_root, cell) for n in output)
            elif (is_flop(master) and pin == "CLK") or (master.startswith("sg13g2_dll") and pin == "GATE_N") \
                    or (is_macro(master) and pin.endswith("_CLK")):
                place[cell] = (clock, root, nearest)
            elif not master.startswith("sg13g2_antenna"):
                other_clock_loads[(clock, cell, pin)] += 1

# PATH TO THE ROOT GATES
trunk = set()
for gate in place:
    if not ROOT_GATE.match(gate):
        continue
    net = next(n for p, d, n in pins_of[gate] if p == "CLK")
    while driver.get(net, ("port",))[0] != "port":
        cell = driver[net][0]
        trunk.add(cell)
        net = next(n for p, d, n in pins_of[cell] if d != "OUTPUT")

# UNITS
# Registers, macros and named cells keep their unit in the name. Cells that
# synthesis renamed take the unit that most of their loads belong to. A
# clock gate takes the unit of most registers it clocks.
gated = defaultdict(list)
for cell, (clock, root, nearest) in place.items():
    if is_register(master_of[cell]) and nearest is not None:
        gated[nearest].append(cell)
units = {name_unit(cell) for cell, master in master_of.items()
         if (is_register(master) or is_macro(master)) and name_unit(cell)}
unit_memo = {}
CONTROL_PINS = {"SCE", "RESET_B", "SET_B"}


def unit_of(cell):
    if cell in unit_memo:
        return unit_memo[cell]
    master = master_of[cell]
    named = name_unit(cell)
    if named in units:
        unit = named
    elif is_gate(master):
        behind = [name_unit(register) or "top level" for register in gated.get(cell, [])]
        unit = Counter(behind).most_common(1)[0][0] if behind else "unloaded"
    else:
        unit_memo[cell] = "unloaded"
        votes = Counter()
        for pin, direction, net in pins_of[cell]:
            if direction != "OUTPUT":
                continue
            for load, load_pin in loads[net]:
                if load == "port":
                    votes["ports"] += 1
                elif load_pin in CONTROL_PINS and not is_buffer(master_of[load]):
                    votes["reset and scan enable"] += 1
                else:
                    votes[unit_of(load)] += 1
        if votes:
            top = max(votes.values())
            unit = sorted(name for name, count in votes.items() if count == top)[0]
        else:
            unit = "unloaded"
    unit_memo[cell] = unit
    return unit


# GROUPS
def gate_kind(cell):
    if ROOT_GATE.match(cell):
        return "root gate"
    if cell.endswith(".u_cell"):
        return "instantiated gate"
    return "inferred gate"


def clocked_in_idle(cell):
    return clock_density.get(cell, 0.0) > 0.0


def group_of(cell):
    master = master_of[cell]
    if cell in place and not is_register(master) and not is_macro(master):
        clock, root, nearest = place[cell]
        if cell.startswith("sram_clock_"):
            return f"{clock}: SRAM clock taps"
        if cell.startswith("clock_balance_"):
            return f"{clock}: clock balance buffers"
        where = "behind a root gate" if root else "on the ungated tree"
        if is_gate(master):
            kind = gate_kind(cell)
            if kind == "root gate":
                return f"{clock}: root gates"
            return f"{clock}: {kind}s {where}"
        if nearest is None and cell in trunk:
            return f"{clock}: ungated clock tree to root gates"
        if nearest is None:
            return f"{clock}: ungated clock tree"
        if nearest == root:
            return f"{clock}: clock tree behind root gates"
        return f"{clock}: clock tree behind {gate_kind(nearest)}s {where}"
    if is_macro(master):
        return "SRAM macros (not in cell totals)"
    if is_register(master):
        clock = place[cell][0] if cell in place else "no clock"
        state = "clocked in idle" if clocked_in_idle(cell) else "not clocked in idle"
        unit = name_unit(cell) or re.sub(r"(_\d+)+$", "", cell)
        return f"{clock}: registers {unit}, {state}"
    if master.startswith("sg13g2_tie"):
        return "ties"
    if master.startswith("sg13g2_fill"):
        return "fill"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_antenna"):
        return "other: antenna diodes"
    if not pins_of[cell]:
        return "other: no signal pins"
    return f"logic: {unit_of(cell)}"


groups = defaultdict(lambda: [0.0, 0.0, 0])
groups["decap"] = [0.0, 0.0, 0]
for cell in master_of:
    entry = groups[group_of(cell)]
    entry[0] += idle.get(cell, 0.0)
    entry[1] += busy.get(cell, 0.0)
    entry[2] += 1

# TOTALS
cells_idle = sum(value[0] for name, value in groups.items() if not name.startswith("SRAM macros"))
cells_busy = sum(value[1] for name, value in groups.items() if not name.startswith("SRAM macros"))
with open(f"{work}/totals.txt") as handle:
    design = {line.split()[0]: float(line.split()[2]) for line in handle if "cells_mw" in line}
for window, total in (("idle", cells_idle), ("busy", cells_busy)):
    if abs(total - design[window]) > 0.01 * design[window]:
        sys.exit(f"{window}: the groups add up to {total:.3f} mW, not {design[window]:.3f} mW")


# TABLE OF GROUPS
def table(headers, rows, aligns):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if align == "<" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def order(name):
    clock_rank = {clock: index for index, (clock, _) in enumerate(clocks)}
    head = name.split(":")[0]
    if head in clock_rank:
        section = 0 if "registers" not in name else 1
        return (section, clock_rank[head], name)
    if name.startswith("logic"):
        return (2, 0, name)
    return (3, 0, name)


rows = []
for name in sorted(groups, key=order):
    idle_mw, busy_mw, count = groups[name]
    rows.append([name, f"{idle_mw:.3f}", f"{busy_mw:.3f}", f"{count:,}"])
rows.append(["cells (without SRAM macros)", f"{cells_idle:.3f}", f"{cells_busy:.3f}", ""])
first = table(["Group", "Idle (mW)", "Busy (mW)", "Cells"], rows, "<>>>")

# FLOPS CLOCKED IN IDLE
# By unit and clock. Flops on the ungated tree make a row for those whose
# enable synthesis kept as a multiplexer (named $_DFFE_ and the like) and one
# for the rest. Gated flops make a row for each register and kind of gate,
# with the gates that clock them.
ENABLED = re.compile(r"\$_S?DFFC?E_")
rows_of = defaultdict(lambda: {"gates": set(), "clocked": [], "flops": 0})
for cell, (clock, root, nearest) in place.items():
    if not is_flop(master_of[cell]):
        continue
    unit = name_unit(cell) or cell
    if nearest is None:
        kind = "ungated tree, enable muxed" if ENABLED.search(cell) else "ungated tree"
        key = (unit, clock, kind, "")
    else:
        kind = gate_kind(nearest)
        upper = place[nearest][1]
        if upper and upper != nearest:
            kind += f"s behind {upper}"
        key = (unit, clock, kind, register_name(cell))
    row = rows_of[key]
    row["flops"] += 1
    if clocked_in_idle(cell):
        row["clocked"].append(cell)
        if nearest is not None:
            row["gates"].add(nearest)


def gate_text(gates):
    def split(gate):
        match = re.match(r"^(.*?)(\d+)$", gate)
        return (match.group(1), int(match.group(2))) if match else (gate, -1)

    spans = []
    for prefix, number in sorted(split(gate) for gate in gates):
        if spans and number >= 0 and spans[-1][0] == prefix and spans[-1][2] == number - 1:
            spans[-1][2] = number
        else:
            spans.append([prefix, number, number])
    words = []
    for prefix, first, last in spans:
        if first < 0:
            words.append(prefix)
        elif first == last:
            words.append(f"{prefix}{first}")
        else:
            words.append(f"{prefix}{first} to {last}")
    return ", ".join(words)


def register_text(flops, limit):
    names = Counter(register_name(flop) for flop in flops)
    listed = [f"{name} ({count})" for name, count in sorted(names.items(), key=lambda item: (-item[1], item[0]))]
    if limit and len(listed) > limit:
        listed = listed[:limit] + [f"{len(listed) - limit} more"]
    return ", ".join(listed)


def second_table(limit):
    rows = []
    for key in sorted(rows_of, key=lambda key: (key[0], key[1], not key[2].startswith("ungated"), key[2], key[3])):
        row = rows_of[key]
        if not row["clocked"]:
            continue
        unit, clock, kind, register = key
        source = kind if kind.startswith("ungated") else f"{kind}: {gate_text(row['gates'])}"
        edges = sum(clock_density[flop] for flop in row["clocked"]) / len(row["clocked"]) \
            * period[clock] * 1e-9 / 2
        rows.append([unit, clock, source, f"{len(row['clocked'])}", f"{row['flops']}", f"{edges:.2f}",
                     register_text(row["clocked"], limit)])
    clocked = sum(len(row["clocked"]) for row in rows_of.values())
    rows.append(["all units", "", "", f"{clocked}", "", "", ""])
    return table(["Unit", "Clock", "Clocked by", "Clocked", "Flops", "Edges per cycle", "Registers"],
                 rows, "<<<>>><")


with open(f"{work}/power_groups.txt", "w") as handle:
    handle.write(first + "\n\n" + second_table(0) + "\n")
print(first)
print()
print(second_table(3))
for (clock, cell, pin), count in sorted(other_clock_loads.items()):
    print(f"clock {clock} also reaches {cell}/{pin}")
unclocked = [cell for cell, master in master_of.items() if is_register(master) and cell not in place]
if unclocked:
    print(f"{len(unclocked)} registers are reached by no clock, for example {unclocked[0]}")
