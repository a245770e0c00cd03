#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

# UNITS
# Instance prefixes of efov, longest first. Anything else at the top is glue.
UNITS = [
    ("u_frame_rx", "frame input"),
    ("u_cfg_regs", "configuration"),
    ("u_pyr_build", "pyramid builder"),
    ("u_banks", "frame bank wrappers"),
    ("u_seq_ctrl", "sequencer"),
    ("u_warp_agen", "warp generator"),
    ("u_lane_fetch", "fetch"),
    ("lane_gen[0].u_lane", "lane 0"),
    ("lane_gen[1].u_lane", "lane 1"),
    ("lane_gen[2].u_lane", "lane 2"),
    ("u_lane_tree", "lane tree"),
    ("u_acc_bank", "accumulators"),
    ("u_solver", "solver"),
    ("u_tile_rx", "tile input"),
    ("u_tile_blend", "blender"),
    ("u_tile_tx", "tile output"),
    ("u_result_tx", "result output"),
    ("u_rst_", "reset synchronisers"),
    ("u_cg_", "root clock gates"),
]
TOP_GLUE = "top glue"

# Parts of a unit that get a row of their own
PARTS = [
    "u_frame_rx.u_fifo",
    "u_tile_rx.u_fifo",
    "u_tile_tx.u_fifo",
    "u_tile_tx.u_port",
    "u_result_tx.u_fifo",
    "u_result_tx.u_port",
    "u_solver.u_mul",
    "u_solver.u_recip",
    "u_tile_blend.u_tile_p",
    "u_tile_blend.u_tile_q",
]

# REGISTER PURPOSES
# First match wins, on the RTL name with "." between levels.
PURPOSES = [
    ("synchroniser", r"\.u_(rd|wr)_(live|peer_alive|peer_gray)\.|u_pix_running\.|u_accept_sync\.|^u_rst_"),
    ("FIFO storage", r"\.u_fifo\.storage\[|u_tile_blend\.(send_beat|old_word)\["),
    ("word window", r"u_lane_fetch\.g_(bank|stream)\[\d+\]\.(data|word|tag)\["),
    ("SRAM read register", r"\.read_data\["),
    ("SRAM input register", r"u_pyr_build\.port_(wdata|addr|we)|u_tile_blend\.bank_(wdata|address|we)"),
    ("port and skid register", r"u_frame_rx\.(port_beat|slot)|u_tile_rx\.(in_beat|hold)\[|\.u_port\.out_(payload|flags)"),
    ("clock gate enable", r"_clk_en$|\.tap_enable$|\.gate_enable$|\.ready_copy$|\.valid_copy$|\.pending_copy$"),
    ("configuration", r"^u_cfg_regs\.|u_seq_ctrl\.snapshot|_latched(\[|$)|u_tile_blend\.job_feather"),
    ("FIFO pointer and handshake", r"\.u_fifo\.(rd|wr)_(gray|select|quiet|alive)"),
    ("accumulator", r"u_acc_bank\.acc_q|u_warp_agen\.sum_[xy]\[|u_solver\.u_mul\.sum\["),
    ("pipeline", r"lane_gen\[\d+\]\.u_lane\.s\d_|u_lane_tree\.g_field|u_tile_blend\.s\d_|u_solver\.u_mul\.(a|b|partial_\w+)\[|"
                 r"u_lane_fetch\.(li_q|head|head_\w+_address|head_prefetch_on|ref_stage\d_\w+)\[|"
                 r"u_warp_agen\.(point_q|term_[ab]|next_[xy]|product)\[|u_pyr_build\.(stage_\w+|above_\w+|half_\w+|quarter_low|held_\w+)\["),
]
PURPOSE_ORDER = [name for name, _ in PURPOSES] + ["datapath state", "control state and counters"]

# Wide registers that hold values of the datapath rather than control
DATAPATH_WIDTH = 12

# STRUCTURES
# RTL structures that the ranking of causes is made of, matched on register
# groups and on the gates and macros of their unit. First match wins.
STRUCTURES = [
    ("fetch: current-image word caches", r"^u_lane_fetch\.g_bank\["),
    ("fetch: reference row streams", r"^u_lane_fetch\.(g_stream\[|ref_stage)"),
    ("fetch: candidate and prefetch addresses",
     r"^u_lane_fetch\.(head_prefetch|head_low|head_high|predict_|start_|starts_seen|g_single)"),
    ("fetch: tap selection and output beat", r"^u_lane_fetch\.li_"),
    ("fetch: rest", r"^u_lane_fetch\."),
    ("lane: stage 4 products", r"^lane_gen\[\d+\]\.u_lane\.s4_prod"),
    ("lane: rest", r"^lane_gen\[\d+\]\.u_lane\."),
    ("accumulators", r"^u_acc_bank\."),
    ("lane tree", r"^u_lane_tree\."),
    ("solver: operand normalisers", r"^u_solver\.(u_mul\.[ab]$|exponent_|magnitude_running)"),
    ("solver: multiplier and its sum", r"^u_solver\.u_mul\."),
    ("solver: cofactors and numerators", r"^u_solver\.(c\d\d|pd_high)$"),
    ("solver: reciprocal", r"^u_solver\.u_recip\."),
    ("solver: rest", r"^u_solver\."),
    ("frame input: FIFO", r"^u_frame_rx\.u_fifo\."),
    ("frame input: skid and port", r"^u_frame_rx\."),
    ("tile input: FIFO", r"^u_tile_rx\.u_fifo\."),
    ("tile input: skid and port", r"^u_tile_rx\."),
    ("tile output: FIFO", r"^u_tile_tx\.u_fifo\."),
    ("tile output: port", r"^u_tile_tx\."),
    ("result output: FIFO", r"^u_result_tx\.u_fifo\."),
    ("result output: port and serialiser", r"^u_result_tx\."),
    ("blender: output queue", r"^u_tile_blend\.send_"),
    ("blender: old-word queue", r"^u_tile_blend\.(old_|head_word|prefetch_index)"),
    ("blender: tile SRAM wrappers", r"^u_tile_blend\.u_tile_[pq]\."),
    ("blender: word assembly and bank writes", r"^u_tile_blend\.(assembly_|write_|bank_)"),
    ("blender: headers and tile placement", r"^u_tile_blend\.(slot_|job|reach_|blend_d|fill_)"),
    ("blender: rest", r"^u_tile_blend\."),
    ("pyramid: bank port registers", r"^u_pyr_build\.port_"),
    ("pyramid: odd-row delay line", r"^u_pyr_build\.stage_"),
    ("pyramid: rest", r"^u_pyr_build\."),
    ("warp: blend setup products", r"^u_warp_agen\.(product|sum_[xy]|d[xy]0|setup_count)"),
    ("warp: row start products", r"^u_warp_agen\.(term_|next_|request_|offset_|first_request)"),
    ("warp: rest", r"^u_warp_agen\."),
    ("frame bank wrappers", r"^u_banks\."),
    ("sequencer", r"^u_seq_ctrl\."),
    ("configuration", r"^u_cfg_regs\."),
    ("reset synchronisers", r"^u_rst_"),
    ("root clock gates", r"^u_cg_"),
    ("constants", r"^constants$"),
]

# KINDS
KIND_ORDER = [
    "register", "clock gate", "macro", "tie", "tie buffer", "buffer", "inverter",
    "multiplexer cell", "AND-OR cell", "XOR cell", "other logic",
]


def block(text, start):
    """Text of the brace block that opens just before start."""
    depth = 1
    position = start
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return text[start:position - 1]


def read_liberty(paths):
    """Area, pin directions and output functions of every cell."""
    cells = {}
    for index, path in enumerate(paths):
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = block(text, match.end())
            area = re.search(r"\n\s*area\s*:\s*([\d.]+)", body)
            pins = {}
            functions = {}
            clocks = set()
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                chunk = block(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
                pins.setdefault(pin.group(1), direction.group(1) if direction else "input")
                if function:
                    functions[pin.group(1)] = function.group(1)
                if re.search(r"\bclock\s*:\s*true", chunk):
                    clocks.add(pin.group(1))
            cells[match.group(1)] = {
                "clocks": clocks,
                "area": float(area.group(1)) if area else 0.0,
                "pins": pins,
                "functions": functions,
                "sequential": bool(re.search(r"\n\s*(ff|latch)\s*\(", body)),
                "gate": "clock_gating_integrated_cell" in body,
                "macro": index > 0,
            }
    return cells


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",") if net.strip()]
    return [expression] if expression else []


def read_netlist(path):
    """Instances of the first module as (name, cell, {pin: [nets]})."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: [net.strip() for net in split_nets(nets)] for pin, nets in connection.findall(body)}
        instances.append((name.lstrip("\\").strip(), cell, pins))
    return instances


def read_registers(path):
    """RTL name of each kept register instance."""
    names = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0].replace("/", ".")
    return names


def unit_of(instance):
    for prefix, unit in UNITS:
        if instance.startswith(prefix):
            return unit
    return TOP_GLUE


def part_of(instance):
    for prefix in PARTS:
        if instance.startswith(prefix + "."):
            return prefix
    return None


def purpose_of(source):
    for purpose, pattern in PURPOSES:
        if re.search(pattern, source):
            return purpose
    return None


def classify(instances, library, registers):
    """Kind of every instance, and the purpose of every register."""
    driver = {}
    for index, (name, cell, pins) in enumerate(instances):
        directions = library[cell]["pins"]
        for pin, nets in pins.items():
            if directions.get(pin) == "output":
                for net in nets:
                    driver[net] = index

    def inputs(index):
        _, cell, pins = instances[index]
        directions = library[cell]["pins"]
        return [net for pin, nets in pins.items() if directions.get(pin) != "output" for net in nets]

    kinds = [None] * len(instances)
    logic = []
    for index, (name, cell, pins) in enumerate(instances):
        entry = library[cell]
        functions = list(entry["functions"].values())
        input_count = sum(1 for direction in entry["pins"].values() if direction == "input")
        if entry["macro"]:
            kinds[index] = "macro"
        elif entry["gate"]:
            kinds[index] = "clock gate"
        elif entry["sequential"]:
            kinds[index] = "register"
        elif input_count == 0:
            kinds[index] = "tie"
        elif input_count == 1 and functions and functions[0].startswith("!"):
            kinds[index] = "inverter"
        elif input_count == 1:
            kinds[index] = "buffer"
        elif "mux" in cell:
            kinds[index] = "multiplexer cell"
        else:
            logic.append(index)

    # Buffers that only spread a tie cell's constant
    changed = True
    while changed:
        changed = False
        for index, kind in enumerate(kinds):
            if kind == "buffer":
                source = driver.get(inputs(index)[0])
                if source is not None and kinds[source] in ("tie", "tie buffer"):
                    kinds[index] = "tie buffer"
                    changed = True

    # Plain logic by cell type. Which logic adds, selects or compares shows
    # better in the destinations below than in the cell types.
    for index in logic:
        functions = library[instances[index][1]]["functions"].values()
        if any("^" in function for function in functions):
            kinds[index] = "XOR cell"
        elif any(function.count("*") >= 2 and "+" in function for function in functions):
            kinds[index] = "AND-OR cell"
        else:
            kinds[index] = "other logic"

    purposes = {}
    widths = collections.Counter()
    for index, (name, cell, pins) in enumerate(instances):
        if kinds[index] == "register":
            source = registers.get(name, name)
            widths[re.sub(r"\[\d+\]$", "", source)] += 1
    for index, (name, cell, pins) in enumerate(instances):
        if kinds[index] != "register":
            continue
        source = registers.get(name, name)
        purpose = purpose_of(source)
        if purpose is None:
            width = widths[re.sub(r"\[\d+\]$", "", source)]
            purpose = "datapath state" if width >= DATAPATH_WIDTH else "control state and counters"
        purposes[index] = purpose
    return kinds, purposes


def group_of(source):
    return re.sub(r"(\[\d+\])+$", "", source)


def cones(instances, library, kinds, endpoint, forward):
    """Register groups, gates and macros that each logic cell feeds (forward) or reads."""
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for index, (name, cell, pins) in enumerate(instances):
        entry = library[cell]
        for pin, nets in pins.items():
            if pin in entry["clocks"]:
                continue
            side = outputs if entry["pins"].get(pin) == "output" else inputs
            side[index].extend(nets)
    driver = {net: index for index, nets in outputs.items() for net in nets}
    readers = collections.defaultdict(list)
    for index, nets in inputs.items():
        for net in nets:
            readers[net].append(index)

    def next_cells(index):
        if forward:
            return [(net, readers[net]) for net in outputs[index]]
        return [(net, [driver[net]] if net in driver else []) for net in inputs[index]]

    reached = {}
    for start in range(len(instances)):
        if start in endpoint or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in reached:
                continue
            following = [other for _, others in next_cells(index) for other in others if other not in endpoint]
            if not expanded:
                stack.append((index, True))
                stack.extend((other, False) for other in following if other not in reached)
                continue
            groups = set()
            for net, others in next_cells(index):
                if not others and not re.match(r"^(_\d+_|1'b[01])$", net):
                    groups.add(("output port " if forward else "input port ") + re.sub(r"\[\d+\]$", "", net))
                for other in others:
                    groups |= {endpoint[other]} if other in endpoint else reached.get(other, frozenset())
            reached[index] = frozenset(groups)
    return reached


def attribute(instances, library, kinds, registers, purposes):
    """Registers and logic cells of every register group.

    Logic that reads a single FIFO or word window, and feeds no storage of that
    unit, is the read side of that storage and goes to it. Other logic goes to the
    register groups, gates and macros that it feeds, split in equal parts where it
    feeds several.
    """
    endpoint = {}
    storage = set()
    for index, (name, cell, pins) in enumerate(instances):
        if kinds[index] == "register":
            endpoint[index] = group_of(registers.get(name, name))
            if purposes[index] in ("FIFO storage", "word window"):
                storage.add(endpoint[index])
        elif kinds[index] == "clock gate":
            endpoint[index] = name + " (enable)"
        elif kinds[index] == "macro":
            endpoint[index] = name + " (pins)"
        elif kinds[index] in ("tie", "tie buffer"):
            endpoint[index] = "constants"
    fed = cones(instances, library, kinds, endpoint, True)
    read = cones(instances, library, kinds, endpoint, False)

    shares = collections.defaultdict(lambda: {"cells": 0.0, "area": 0.0, "registers": 0, "register_area": 0.0,
                                              "read_side": 0.0})
    # Top-level cells that logic optimisation moved across the borders go to the
    # unit whose registers they read, where that is a single unit.
    glue = collections.defaultdict(lambda: {"cells": 0, "area": 0.0})
    for index, (name, cell, pins) in enumerate(instances):
        if unit_of(name) != TOP_GLUE or index in endpoint:
            continue
        units = {unit_of(group) for group in read[index] if not group.startswith("input port")}
        owner = units.pop() if len(units) == 1 else TOP_GLUE
        glue[owner]["cells"] += 1
        glue[owner]["area"] += library[cell]["area"]
    for index, (name, cell, pins) in enumerate(instances):
        area = library[cell]["area"]
        if index in endpoint:
            if kinds[index] == "register":
                shares[endpoint[index]]["registers"] += 1
                shares[endpoint[index]]["register_area"] += area
            elif kinds[index] != "macro":
                group = shares[name + " (gate)" if kinds[index] == "clock gate" else endpoint[index]]
                group["cells"] += 1
                group["area"] += area
            continue
        sources = read[index] & storage
        own = {unit_of(group) for group in sources}
        if len(sources) == 1 and not any(group in storage and unit_of(group) in own for group in fed[index]):
            groups = sources
        else:
            sources = frozenset()
            groups = fed[index] or frozenset(["unread"])
        for group in groups:
            shares[group]["cells"] += 1.0 / len(groups)
            shares[group]["area"] += area / len(groups)
            if sources:
                shares[group]["read_side"] += 1.0 / len(groups)
    return shares, glue


def summarise(instances, library, kinds, purposes):
    units = collections.OrderedDict()
    for index, (name, cell, pins) in enumerate(instances):
        keys = [unit_of(name)]
        part = part_of(name)
        if part:
            keys.append(part)
        for key in keys:
            entry = units.setdefault(key, {"cells": 0, "area": 0.0, "registers": 0,
                                           "kinds": collections.Counter(), "purposes": collections.Counter(),
                                           "kind_area": collections.Counter()})
            entry["kinds"][kinds[index]] += 1
            entry["kind_area"][kinds[index]] += library[cell]["area"]
            if kinds[index] == "macro":
                continue
            entry["cells"] += 1
            entry["area"] += library[cell]["area"]
            if kinds[index] == "register":
                entry["registers"] += 1
                entry["purposes"][purposes[index]] += 1
    return units


def structures(shares):
    table = collections.OrderedDict((name, {"registers": 0, "cells": 0.0, "area": 0.0, "groups": 0})
                                    for name, _ in STRUCTURES)
    table["elsewhere"] = {"registers": 0, "cells": 0.0, "area": 0.0, "groups": 0}
    for group, entry in shares.items():
        name = next((name for name, pattern in STRUCTURES if re.search(pattern, group)), "elsewhere")
        table[name]["registers"] += entry["registers"]
        table[name]["cells"] += entry["cells"]
        table[name]["area"] += entry["area"] + entry["register_area"]
        table[name]["groups"] += 1
    return table


def heading(title):
    return f"{title}\n{'-' * len(title)}\n"


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(value) for value in row[1:])
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,.0f}"


def report(units, total, reference, shares, glue):
    order = [unit for _, unit in UNITS if unit in units] + ([TOP_GLUE] if TOP_GLUE in units else [])
    order = sorted(order, key=lambda unit: -(units[unit]["cells"] + glue.get(unit, {}).get("cells", 0)
                                              - (units[unit]["cells"] if unit == TOP_GLUE else 0)))
    text = []

    text.append(heading("Cells by unit"))
    rows = []
    for unit in order:
        entry = units[unit]
        own = entry["cells"] if unit != TOP_GLUE else 0
        own_area = entry["area"] if unit != TOP_GLUE else 0.0
        moved = glue.get(unit, {"cells": 0, "area": 0.0})
        cells = own + moved["cells"]
        rows.append([unit, number(own), number(moved["cells"]), number(cells), number(own_area + moved["area"]),
                     number(entry["registers"]), f"{100.0 * cells / total['cells']:.1f}%"])
    rows.append(["total", number(total["cells"] - units.get(TOP_GLUE, {"cells": 0})["cells"]),
                 number(units.get(TOP_GLUE, {"cells": 0})["cells"]), number(total["cells"]),
                 number(total["area"]), number(total["registers"]), "100.0%"])
    text.append(rst_table(["Unit", "In the unit", "From the top level", "Cells", "Cell area (um2)",
                           "Registers", "Share"], rows))

    text.append(heading("Cells by structure"))
    table = structures(shares)
    rows = []
    for name, entry in sorted(table.items(), key=lambda item: -(item[1]["cells"] + item[1]["registers"])):
        if entry["groups"]:
            rows.append([name, number(entry["registers"]), number(entry["cells"]),
                         number(entry["registers"] + entry["cells"]), number(entry["area"])])
    cells = sum(entry["registers"] + entry["cells"] for entry in table.values())
    rows.append(["total", number(sum(entry["registers"] for entry in table.values())),
                 number(sum(entry["cells"] for entry in table.values())), number(cells),
                 number(sum(entry["area"] for entry in table.values()))])
    text.append(rst_table(["Structure", "Registers", "Logic cells", "Cells", "Area (um2)"], rows))

    text.append(heading("Parts of units"))
    rows = []
    for part in PARTS:
        if part in units:
            entry = units[part]
            rows.append([f"``{part}``", number(entry["cells"]), number(entry["area"]), number(entry["registers"])])
    text.append(rst_table(["Part", "Cells", "Cell area (um2)", "Registers"], rows))

    text.append(heading("Cells by kind"))
    kinds = [kind for kind in KIND_ORDER if kind not in ("macro",) and total["kinds"][kind]]
    rows = []
    for unit in order:
        rows.append([unit] + [number(units[unit]["kinds"][kind]) for kind in kinds])
    rows.append(["total"] + [number(total["kinds"][kind]) for kind in kinds])
    text.append(rst_table(["Unit"] + kinds, rows))

    text.append(heading("Cell area by kind"))
    rows = [[kind, number(total["kinds"][kind]), number(total["kind_area"][kind]),
             f"{100.0 * total['kind_area'][kind] / total['area']:.1f}%"] for kind in kinds]
    text.append(rst_table(["Kind", "Cells", "Area (um2)", "Share of area"], rows))

    text.append(heading("Registers by purpose"))
    purposes = [purpose for purpose in PURPOSE_ORDER if total["purposes"][purpose]]
    rows = []
    for unit in order:
        if units[unit]["registers"]:
            rows.append([unit] + [number(units[unit]["purposes"][purpose]) for purpose in purposes])
    rows.append(["total"] + [number(total["purposes"][purpose]) for purpose in purposes])
    text.append(rst_table(["Unit"] + purposes, rows))

    if reference:
        text.append(heading("Against the flat synthesis"))
        rows = []
        cells = sorted(set(reference["cells_by_type"]) | set(total["cells_by_type"]))
        for cell in cells:
            flat = reference["cells_by_type"].get(cell, 0)
            kept = total["cells_by_type"].get(cell, 0)
            if flat != kept:
                rows.append([cell, number(flat), number(kept), f"{kept - flat:+,d}"])
        rows.append(["all standard cells", number(reference["cells"]), number(total["cells"]),
                     f"{total['cells'] - reference['cells']:+,d}"])
        rows.append(["registers", number(reference["registers"]), number(total["registers"]),
                     f"{total['registers'] - reference['registers']:+,d}"])
        text.append(rst_table(["Cell", "Flat", "Hierarchical", "Difference"], rows))
        rows = []
        for kind in KIND_ORDER:
            flat = reference["kinds"].get(kind, 0)
            kept = total["kinds"].get(kind, 0)
            if flat != kept:
                rows.append([kind, number(flat), number(kept), f"{kept - flat:+,d}"])
        text.append(rst_table(["Kind", "Flat", "Hierarchical", "Difference"], rows))
        text.append(f"register names only in the flat netlist: {reference['only_flat']}, "
                    f"only in the hierarchical one: {reference['only_kept']}\n")
    return "\n".join(text)


def totals(instances, library, kinds, purposes):
    total = {"cells": 0, "area": 0.0, "registers": 0, "kinds": collections.Counter(),
             "kind_area": collections.Counter(), "purposes": collections.Counter(),
             "cells_by_type": collections.Counter()}
    for index, (name, cell, pins) in enumerate(instances):
        total["kinds"][kinds[index]] += 1
        total["kind_area"][kinds[index]] += library[cell]["area"]
        if kinds[index] == "macro":
            continue
        total["cells"] += 1
        total["area"] += library[cell]["area"]
        total["cells_by_type"][cell] += 1
        if kinds[index] == "register":
            total["registers"] += 1
            total["purposes"][purposes[index]] += 1
    return total


def main():
    parser = argparse.ArgumentParser(description="Cells, area and registers of a netlist by unit, kind and structure.")
    parser.add_argument("--netlist", required=True, help="flat netlist with hierarchical names")
    parser.add_argument("--registers", required=True, help="register record of that netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="standard cells first, then macros")
    parser.add_argument("--reference", help="flat netlist of the release, to reconcile with")
    parser.add_argument("--reference-registers", help="register record of the reference")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--cells", help="kind, purpose and unit of every instance, tab-separated")
    parser.add_argument("--groups", help="registers and logic of every register group, tab-separated")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    unknown = sorted({cell for _, cell, _ in instances if cell not in library})
    if unknown:
        sys.exit(f"cells missing from the libraries: {', '.join(unknown)}")
    registers = read_registers(arguments.registers)
    kinds, purposes = classify(instances, library, registers)
    units = summarise(instances, library, kinds, purposes)
    total = totals(instances, library, kinds, purposes)

    reference = None
    if arguments.reference:
        flat = read_netlist(arguments.reference)
        flat_cells = collections.Counter(cell for _, cell, _ in flat if not library[cell]["macro"])
        flat_kinds, _ = classify(flat, library, {})
        reference = {
            "cells": sum(flat_cells.values()),
            "cells_by_type": flat_cells,
            "registers": sum(count for cell, count in flat_cells.items() if library[cell]["sequential"]),
            "only_flat": "not compared",
            "only_kept": "not compared",
            "kinds": collections.Counter(flat_kinds),
        }
        if arguments.reference_registers:
            flat_names = set(read_registers(arguments.reference_registers).keys())
            kept_names = set(registers.keys())
            reference["only_flat"] = len(flat_names - kept_names)
            reference["only_kept"] = len(kept_names - flat_names)

    shares, glue = attribute(instances, library, kinds, registers, purposes)
    title = "Size report"
    print(f"{title}\n{'=' * len(title)}\n")
    print(report(units, total, reference, shares, glue))

    if arguments.json:
        figures = {"total": {key: total[key] for key in ("cells", "area", "registers")},
                   "units": {unit: {"cells": entry["cells"], "area": round(entry["area"], 1),
                                    "registers": entry["registers"], "kinds": dict(entry["kinds"]),
                                    "purposes": dict(entry["purposes"])}
                             for unit, entry in units.items()}}
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    if arguments.groups:
        with open(arguments.groups, "w") as handle:
            handle.write("group\tunit\tregisters\tlogic cells\tof them reading it\tregister area\tlogic area\n")
            for group, entry in sorted(shares.items(), key=lambda item: -(item[1]["cells"] + item[1]["registers"])):
                handle.write(f"{group}\t{unit_of(group)}\t{entry['registers']}\t{entry['cells']:.1f}\t"
                             f"{entry['read_side']:.1f}\t{entry['register_area']:.1f}\t{entry['area']:.1f}\n")
    if arguments.cells:
        with open(arguments.cells, "w") as handle:
            for index, (name, cell, pins) in enumerate(instances):
                source = registers.get(name, "-")
                handle.write(f"{name}\t{cell}\t{unit_of(name)}\t{kinds[index]}\t{purposes.get(index, '-')}\t{source}\n")


if __name__ == "__main__":
    main()
