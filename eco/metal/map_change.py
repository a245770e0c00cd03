#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict, deque

WIDTH = 1024
MASK = (1 << WIDTH) - 1
NEAR = 150000  # database units, 150 um from a gate's anchor
FANOUT_LIMIT = 8  # the kit's Liberty limit


def fail(message):
    print(f"map_change: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def parse_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found and depth == 1:
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cells[found.group(1)] = cell
        found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found and cell is not None and depth == 2:
            pin = found.group(1)
        if cell is not None and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
        if cell is not None and "clock_gating_integrated_cell" in line:
            cell["sequential"] = True
        if pin is not None:
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found:
                (cell["inputs"].append(pin) if found.group(1) == "input" else cell["outputs"].setdefault(pin, None))
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and depth == 3:
                cell["outputs"][pin] = found.group(1)
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None if depth < 1 or not re.match(r"\s*cell", line) else cell
    return cells


# Function strings to trees: ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b), pin name, '0', '1'.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() == "+":
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "^"):
            operator = take()
            node = ("and" if operator == "*" else "xor", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
            return node
        return token

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    if isinstance(tree, str):
        if tree == "0":
            return 0
        if tree == "1":
            return MASK
        return values[tree]
    if tree[0] == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if tree[0] == "and":
        return left & right
    if tree[0] == "or":
        return left | right
    return left ^ right


# NETLISTS
# Names are kept as the layout database writes them: an escaped identifier
# loses its backslash and its brackets are escaped.
def odb_name(token, index=None):
    if token.startswith("\\"):
        name = token[1:].replace("[", "\\[").replace("]", "\\]")
    else:
        name = token
    return name if index is None else f"{name}{index}"


class Netlist:
    def __init__(self):
        self.cells = {}        # instance: master
        self.pins = {}         # instance: {pin: net}
        self.ports = {}        # port: net
        self.inputs = set()

    def drivers(self, library):
        driver = {}
        for inst, master in self.cells.items():
            outputs = library[master]["outputs"] if master in library else {}
            for pin, net in self.pins[inst].items():
                if pin in outputs or master not in library and pin not in ("A_ADDR", "A_DIN"):
                    if master in library or pin.startswith("A_DOUT"):
                        driver[net] = (inst, pin)
        return driver


def parse_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    token_re = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-F_xz]+|\[\d+(?::\d+)?\]|[().,=;{}]")
    tokens = token_re.findall(text)
    position = 0
    alias = {}

    def net_at(index):
        token = tokens[index]
        if token.startswith(("1'", "0'")) or re.match(r"\d+'", token):
            return ("const", token), index + 1
        if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
            return odb_name(token, tokens[index + 1]), index + 2
        return odb_name(token), index + 1

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            while position < len(tokens) and tokens[position] != ";" and token == "module":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            direction = token
            position += 1
            width = None
            if tokens[position].startswith("["):
                width = tokens[position]
                position += 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = odb_name(tokens[position])
                    names = [name]
                    if width:
                        high, low = map(int, width[1:-1].split(":"))
                        names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    if direction in ("input", "output"):
                        for bit in names:
                            netlist.ports[bit] = bit
                            if direction == "input":
                                netlist.inputs.add(bit)
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = net_at(position + 1)
            position += 1
            right, position = net_at(position)
            alias[left] = right
            position += 1
            continue
        master = token
        inst = odb_name(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                if tokens[position] == "{":
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_at(position)
                        bits.append(net)
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    position += 2
                    continue
                net, position = net_at(position)
                pins[pin] = net
                position += 1
            else:
                position += 1
        position += 2
        netlist.cells[inst] = master
        netlist.pins[inst] = pins

    def resolve(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    for inst in netlist.pins:
        netlist.pins[inst] = {pin: resolve(net) for pin, net in netlist.pins[inst].items()}
    return netlist


def parse_def(path):
    netlist = Netlist()
    places = {}
    section = None
    entry = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = entry[1], entry[2]
                netlist.cells[name] = master
                netlist.pins[name] = {}
                if "PLACED" in entry or "FIXED" in entry or "FIRM" in entry:
                    at = max(entry.index(kind) for kind in ("PLACED", "FIXED", "FIRM") if kind in entry)
                    places[name] = (int(entry[at + 2]), int(entry[at + 3]))
            elif section == "NETS":
                name = entry[1]
                index = 2
                while index < len(entry) and entry[index] == "(":
                    inst, pin = entry[index + 1], entry[index + 2]
                    if inst == "PIN":
                        netlist.ports[pin] = name
                    elif inst in netlist.pins:
                        netlist.pins[inst][pin] = name
                    index += 4
            elif section == "PINS":
                name = entry[1]
                net = entry[entry.index("NET") + 1] if "NET" in entry else None
                if "DIRECTION" in entry and entry[entry.index("DIRECTION") + 1] == "INPUT":
                    netlist.inputs.add(name)
            entry = []
    return netlist, places


# SIMULATION
# Register outputs, macro outputs and input ports get the same random words in
# both netlists, keyed by name. The test inputs are 0, as in functional mode.
def simulate(netlist, library, seed_words):
    values = {}
    gates = []
    pending = defaultdict(list)
    missing = {}
    for port in netlist.inputs:
        net = netlist.ports.get(port)
        if net is None:
            continue
        values[net] = 0 if port in ("scan_en", "test_mode") else seed_words(f"port:{port}")
    for inst, master in netlist.cells.items():
        cell = library.get(master)
        pins = netlist.pins[inst]
        if cell is None:
            for pin, net in pins.items():
                if pin.startswith("A_DOUT"):
                    values[net] = seed_words(f"macro:{inst}/{pin}")
            continue
        if cell["sequential"]:
            key = f"register:{inst}"
            for pin, net in pins.items():
                if pin == "Q":
                    values[net] = seed_words(key)
                elif pin == "Q_N":
                    values[net] = ~seed_words(key) & MASK
                elif pin == "GCLK":
                    values[net] = 0
            continue
        outputs = [(pin, net) for pin, net in pins.items() if pin in cell["outputs"]]
        if not outputs:
            continue
        inputs = [pins[pin] for pin in cell["inputs"] if pin in pins]
        gates.append((inst, master))
        waiting = set(net for net in inputs if not isinstance(net, tuple))
        missing[inst] = waiting
    for inst, master in gates:
        for net in missing[inst]:
            pending[net].append(inst)
    ready = deque(inst for inst, master in gates if not (missing[inst] - values.keys()))
    queued = set(ready)
    for inst in list(missing):
        missing[inst] = missing[inst] - values.keys()
    functions = {}
    order = []
    while ready:
        inst = ready.popleft()
        master = netlist.cells[inst]
        cell = library[master]
        pins = netlist.pins[inst]
        inputs = {}
        for pin in cell["inputs"]:
            net = pins.get(pin)
            if net is None:
                inputs[pin] = 0
            elif isinstance(net, tuple):
                inputs[pin] = MASK if net[1].endswith("1") else 0
            else:
                inputs[pin] = values[net]
        for pin, function in cell["outputs"].items():
            net = pins.get(pin)
            if net is None or function is None:
                continue
            if master not in functions:
                functions[master] = {}
            if pin not in functions[master]:
                functions[master][pin] = parse_function(function)
            values[net] = evaluate(functions[master][pin], inputs)
            order.append(inst)
            for waiting in pending.get(net, ()):
                missing[waiting].discard(net)
                if not missing[waiting] and waiting not in queued:
                    queued.add(waiting)
                    ready.append(waiting)
    unset = [inst for inst, master in gates if inst not in queued]
    return values, unset


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="DEF of the layout to change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    if "sg13g2_nand2_1" not in library:
        fail(f"{args.liberty} holds no sg13g2_nand2_1")
    patched = parse_verilog(args.patched)
    layout, places = parse_def(args.layout)
    print(f"map_change: patched netlist {len(patched.cells)} cells, layout {len(layout.cells)} cells")

    words = {}
    generator = random.Random(args.seed)

    def seed_words(key):
        if key not in words:
            words[key] = generator.getrandbits(WIDTH)
        return words[key]

    def is_register(netlist, inst):
        master = netlist.cells[inst]
        return master in library and library[master]["sequential"] and "D" in netlist.pins[inst]

    patched_registers = {inst for inst in patched.cells if is_register(patched, inst)}
    layout_registers = {inst for inst in layout.cells if is_register(layout, inst)}
    new_registers = sorted(patched_registers - layout_registers)
    lost = sorted(inst for inst in patched_registers - set(new_registers) if inst not in layout_registers)
    if not new_registers:
        fail("the patched netlist has no register that the layout lacks")
    for inst in new_registers:
        seed_words(f"register:{inst}")
    print(f"map_change: new registers {' '.join(new_registers)}")

    patched_values, patched_unset = simulate(patched, library, seed_words)
    layout_values, layout_unset = simulate(layout, library, seed_words)
    if patched_unset or layout_unset:
        fail(f"{len(patched_unset)} patched and {len(layout_unset)} layout gates could not be evaluated "
             f"(first {(patched_unset + layout_unset)[:3]})")

    # TARGETS
    # Registers whose next state reads a new register in the patched netlist, and
    # whose next state differs from the layout's.
    patched_driver = patched.drivers(library)
    patched_loads = defaultdict(list)
    for inst, pins in patched.pins.items():
        master = patched.cells[inst]
        inputs = library[master]["inputs"] if master in library else list(pins)
        for pin in inputs:
            if pin in pins and not isinstance(pins[pin], tuple):
                patched_loads[pins[pin]].append((inst, pin))
    reached = set()
    queue = deque(patched.pins[inst]["Q"] for inst in new_registers)
    seen_nets = set(queue)
    while queue:
        net = queue.popleft()
        for inst, pin in patched_loads[net]:
            if inst in patched_registers:
                if pin == "D":
                    reached.add(inst)
                continue
            master = patched.cells[inst]
            if master not in library:
                continue
            for out_pin in library[master]["outputs"]:
                out = patched.pins[inst].get(out_pin)
                if out and out not in seen_nets:
                    seen_nets.add(out)
                    queue.append(out)
    changed = []
    for inst in sorted(reached - set(new_registers)):
        if patched_values[patched.pins[inst]["D"]] != layout_values[layout.pins[inst]["D"]]:
            changed.append(inst)
    stray = []
    for inst in sorted((patched_registers & layout_registers) - reached):
        if patched_values[patched.pins[inst]["D"]] != layout_values[layout.pins[inst]["D"]]:
            stray.append(inst)
    print(f"map_change: {len(changed)} registers change, {len(stray)} others differ outside the change's reach")
    if stray:
        fail(f"registers outside the change differ: {stray[:5]}")

    # MATCHING NETS
    copies = defaultdict(list)
    for net, value in layout_values.items():
        if not isinstance(net, tuple):
            copies[value].append(net)
    layout_by_value = {}
    for net, value in layout_values.items():
        if isinstance(net, tuple) or net in layout_by_value.get(value, ()):
            continue
        layout_by_value.setdefault(value, net)
    matched = {}
    for net, value in patched_values.items():
        if value in layout_by_value:
            matched[net] = (layout_by_value[value], False)
        elif (~value & MASK) in layout_by_value:
            matched[net] = (layout_by_value[~value & MASK], True)
    for inst in new_registers:
        q = patched.pins[inst]["Q"]
        matched.pop(q, None)

    outside_nets = set(layout.ports[port] for port in layout.ports if port not in layout.inputs)
    for inst, master in layout.cells.items():
        if master not in library:
            outside_nets.update(net for pin, net in layout.pins[inst].items() if not pin.startswith("A_DOUT"))

    # PATCH POINTS
    # Each changed register reads a net whose patched value no layout net has.
    # That net's layout counterpart is the driver of the same register input
    # after the cone is walked back to the first gate whose inputs all match.
    layout_driver = layout.drivers(library)
    patched_new = set(patched.pins[inst]["Q"] for inst in new_registers)

    def cone_of(net, stop):
        gates = []
        stack = [net]
        done = set()
        while stack:
            current = stack.pop()
            if current in done or current in stop or isinstance(current, tuple):
                continue
            done.add(current)
            if current in patched_new:
                continue
            if current in matched:
                continue
            driver = patched_driver.get(current)
            if driver is None:
                fail(f"patched net {current} has no driver and no layout match")
            inst, pin = driver
            if inst in patched_registers:
                fail(f"patched register output {current} has no layout match")
            gates.append(inst)
            for input_pin in library[patched.cells[inst]]["inputs"]:
                stack.append(patched.pins[inst].get(input_pin))
        return gates

    rewires = []
    covered = set()
    register_of_d = defaultdict(list)
    for inst in layout_registers:
        register_of_d[layout.pins[inst].get("D")].append(inst)
    for inst in changed:
        if inst in covered:
            continue
        # Every pair of a layout net in this register's input cone and an
        # unmatched patched net is tried: the layout net takes the patched
        # value, and the pair stands if this register then matches and no
        # other register, port or macro input changes. The pair whose patched
        # cone is smallest wins, then the one that fixes the most registers.
        layout_cone = []
        queue = deque([(layout.pins[inst]["D"], 0)])
        seen_layout = set()
        while queue:
            net, depth = queue.popleft()
            if net in seen_layout or isinstance(net, tuple) or depth > 6:
                continue
            seen_layout.add(net)
            layout_cone.append(net)
            driver = layout_driver.get(net)
            if driver is None or driver[0] in layout_registers or layout.cells[driver[0]] not in library:
                continue
            for input_pin in library[layout.cells[driver[0]]]["inputs"]:
                input_net = layout.pins[driver[0]].get(input_pin)
                if input_net is not None:
                    queue.append((input_net, depth + 1))
        patched_cone = cone_of(patched.pins[inst]["D"], set())
        candidates = [(patched.pins[gate][pin], len(cone_of(patched.pins[gate][pin], set())))
                      for gate in patched_cone
                      for pin in library[patched.cells[gate]]["outputs"] if pin in patched.pins[gate]]
        found = None
        for layout_net in layout_cone:
            for patched_net, cost in candidates:
                if found and (cost > found[3] or cost == found[3] and len(found[2]) >= len(changed)):
                    continue
                if patched_values[patched_net] == layout_values[layout_net]:
                    continue
                trial = resimulate(layout, library, layout_values, layout_net, patched_values[patched_net], layout_driver)
                if trial is None:
                    continue
                fixed = []
                broken = False
                for net in trial:
                    for other in register_of_d.get(net, ()):
                        if trial[net] == patched_values[patched.pins[other]["D"]]:
                            fixed.append(other)
                        else:
                            broken = True
                    if net in outside_nets:
                        broken = True
                if broken or inst not in fixed:
                    continue
                if found is None or cost < found[3] or len(fixed) > len(found[2]):
                    found = (layout_net, patched_net, fixed, cost)
        if not found:
            fail(f"no patch point found for {inst}")
        layout_net, patched_net, fixed, cost = found
        rewires.append((layout_net, patched_net))
        covered.update(fixed)
        print(f"map_change: layout net {layout_net} takes patched net {patched_net} "
              f"({cost} gates), {len(fixed)} registers fixed")
    if covered != set(changed):
        fail(f"registers left unfixed: {sorted(set(changed) - covered)[:5]}")

    # NEW LOGIC
    # Gates of the patched netlist between the patch points or the new
    # registers' inputs and nets the layout has.
    roots = [(patched_net, ("loads", layout_net)) for layout_net, patched_net in rewires]
    roots += [(patched.pins[inst]["D"], ("flop", inst)) for inst in new_registers]
    logic = []
    spares = Spares(layout, places, library, layout_driver, layout_values)
    cone_anchor = {}
    for root, (kind, key) in roots:
        cone = cone_of(root, set())
        nets = [matched[net][0] for net in input_nets(patched, library, cone) if net in matched]
        points = [spares.anchor([net]) for net in nets if layout_driver.get(net, (None,))[0] in spares.places]
        if kind == "loads":
            points += [spares.load_anchor(key)] * max(1, len(points) // 2)
        if not points:
            fail(f"no placed input for the cone of {root}")
        anchor = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        cone_anchor[(kind, key)] = anchor
        for gate in cone:
            if gate not in [entry[0] for entry in logic]:
                logic.append((gate, anchor))

    builder = Builder(spares)
    commands = []

    # FLOPS
    flop_sites = []
    for inst in new_registers:
        pins = patched.pins[inst]
        root_gate = clock_source(patched, library, pins["CLK"], patched_driver)
        reset_value = patched_values.get(pins.get("RESET_B"))
        flop = spares.take_flop(cone_anchor[("flop", inst)], root_gate, reset_value)
        flop_sites.append((inst, flop))
        builder.connect(flop, "D", net_ref(pins["D"], matched))
        builder.connect(flop, "Q", "new:" + pins["Q"])
        print(f"map_change: {inst} on {flop}")

    # GATES
    # A cone's gates and its flop are taken near the drivers of the layout nets
    # that it reads, and a replaced net's loads count as well. Far taps would
    # load those nets, which are on the sequencer's own critical paths, and a
    # cone spread over several groups puts long wires between its gates.
    for gate, anchor in logic:
        master = patched.cells[gate]
        pins = patched.pins[gate]
        cell = library[master]
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            tree = parse_function(function)
            values = {input_pin: nearest_copy(net_ref(pins[input_pin], matched), anchor, copies, layout_values,
                                              layout_driver, spares, builder)
                      for input_pin in cell["inputs"] if input_pin in pins}
            builder.build(tree, values, "new:" + pins[pin], anchor)

    # CLOCK GATE ENABLES
    # A used group's clock gate must pass every edge of its root gate, so its
    # enable moves to a spare inverter whose input stays tied low.
    for group in sorted(spares.used_flop_groups):
        one = spares.take(group_anchor := spares.group_center(group), "inv", prefer=group)
        builder.connect(one, "Y", f"new:metal_{group}_one")
        builder.connect(f"{group}_gate", "GATE", f"new:metal_{group}_one")

    # SCAN
    # The new flops go into the chain ahead of the nearest scan flop on the
    # same root gate whose scan input comes straight from another flop.
    chain_next = spares.chain_entry([flop for inst, flop in flop_sites], clock_source_layout=True)
    if chain_next is None:
        fail("no scan flop found to stitch the new flops ahead of")
    next_flop, scan_net = chain_next
    previous = ("net:" + scan_net)
    for inst, flop in flop_sites:
        builder.connect(flop, "SCD", previous)
        previous = "new:" + patched.pins[inst]["Q"]
    builder.connect(next_flop, "SCD", previous)

    # PATCH POINTS
    for layout_net, patched_net in rewires:
        for load_inst, load_pin in layout_loads(layout, library, layout_net):
            builder.connect(load_inst, load_pin, "new:" + patched_net)

    # New nets keep the patched synthesis's names, with a prefix where a name is
    # a bare number or is taken in the layout.
    taken = set(net for pins in layout.pins.values() for net in pins.values() if not isinstance(net, tuple))
    taken |= set(layout.ports.values())
    renamed = {}

    def final_name(name):
        if name not in renamed:
            final = name
            if re.match(r"^_\d+_$", name) or final in taken:
                final = "metal" + name if name.startswith("_") else "metal_" + name
            while final in taken:
                final += "_1"
            taken.add(final)
            renamed[name] = final
        return renamed[name]

    with open(args.out, "w") as out:
        for inst, pin, reference in builder.connections:
            kind, name = reference.split(":", 1)
            if kind == "new":
                name = final_name(name)
            print(f"metal_connect {{{inst}}} {pin} {kind} {{{name}}}", file=out)
    with open(args.out + ".rpt", "w") as report:
        print(f"new_registers {len(new_registers)}", file=report)
        print(f"changed_registers {len(changed)}", file=report)
        print(f"patch_points {len(rewires)}", file=report)
        print(f"patched_gates {len(logic)}", file=report)
        print(f"spare_cells_used {len(spares.used)}", file=report)
        for inst in sorted(spares.used):
            distance = spares.distance.get(inst)
            print(f"  used {inst} {layout.cells[inst]}" + ("" if distance is None else f" {distance:.0f} um from its anchor"),
                  file=report)
        for inst, flop in flop_sites:
            print(f"  register {inst} {flop}", file=report)
        print(f"scan_next {next_flop}", file=report)
        print(f"connections {len(builder.connections)}", file=report)
    print(f"map_change: {len(new_registers)} flops, {len(logic)} patched gates on {len(spares.used)} spare cells, "
          f"{len(rewires)} patch points, {len(builder.connections)} connections")


def input_nets(netlist, library, gates):
    nets = []
    for gate in gates:
        for pin in library[netlist.cells[gate]]["inputs"]:
            net = netlist.pins[gate].get(pin)
            if net is not None and not isinstance(net, tuple):
                nets.append(net)
    return nets


# SPARE CELLS
class Spares:
    ROLES = {"sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_inv_1": "inv", "sg13g2_and2_1": "and2",
             "sg13g2_or2_1": "or2", "sg13g2_mux2_1": "mux2", "sg13g2_xor2_1": "xor2", "sg13g2_a21oi_1": "aoi21",
             "sg13g2_buf_4": "buf", "sg13g2_sdfrbpq_1": "flop"}

    def __init__(self, layout, places, library, driver, values):
        self.layout = layout
        self.places = places
        self.library = library
        self.driver = driver
        self.values = values
        self.free = defaultdict(list)          # kind: [(inst, x, y, group)]
        self.groups = defaultdict(list)
        self.used = set()
        self.used_flop_groups = set()
        self.distance = {}
        self.added = defaultdict(int)
        self.fanout = defaultdict(int)
        for inst, pins in layout.pins.items():
            master = layout.cells[inst]
            inputs = library[master]["inputs"] if master in library else [pin for pin in pins if not pin.startswith("A_DOUT")]
            for pin in inputs:
                net = pins.get(pin)
                if net is not None and not isinstance(net, tuple):
                    self.fanout[net] += 1
        for inst, master in layout.cells.items():
            found = re.match(r"^(spare_\d+)_(\w+?)(_\d)?$", inst)
            if not found or master not in self.ROLES or inst not in places:
                continue
            x, y = places[inst]
            self.free[self.ROLES[master]].append((inst, x, y, found.group(1)))
            self.groups[found.group(1)].append((x, y))
        if not self.free["flop"]:
            fail("the layout holds no spare group")

    def group_center(self, group):
        points = self.groups[group]
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def anchor(self, nets):
        points = []
        for net in nets:
            source = self.driver.get(net)
            if source and source[0] in self.places:
                points.append(self.places[source[0]])
        if not points:
            fail(f"no placed driver among {nets[:4]}")
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def load_anchor(self, net):
        points = [self.places[inst] for inst, pins in self.layout.pins.items()
                  if inst in self.places and any(pin_net == net for pin, pin_net in pins.items())
                  and self.driver.get(net, (None,))[0] != inst]
        if not points:
            fail(f"no placed load on {net}")
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def take(self, anchor, kind, prefer=None, limit=None):
        choices = [entry for entry in self.free[kind] if entry[0] not in self.used]
        if limit is not None:
            choices = [entry for entry in choices if abs(entry[1] - anchor[0]) + abs(entry[2] - anchor[1]) <= limit]
        if not choices:
            return None
        if prefer:
            own = [entry for entry in choices if entry[3] == prefer]
            if own:
                choices = own
        inst = min(choices, key=lambda entry: abs(entry[1] - anchor[0]) + abs(entry[2] - anchor[1]))[0]
        self.used.add(inst)
        return inst

    def root_gate(self, group):
        net = self.layout.pins[f"{group}_gate"].get("CLK")
        for depth in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            inst = source[0]
            if re.match(r"u_cg_\w+\.u_cell$", inst):
                return inst
            master = self.layout.cells[inst]
            net = self.layout.pins[inst].get("CLK" if master == "sg13g2_slgcp_1" else "A")
        return None

    # A flop of a group whose clock gate hangs on the same root gate and whose
    # reset has the register's value.
    def take_flop(self, anchor, root_gate, reset_value):
        choices = []
        for inst, x, y, group in self.free["flop"]:
            if inst in self.used or self.root_gate(group) != root_gate:
                continue
            if self.values.get(self.layout.pins[inst].get("RESET_B")) != reset_value:
                continue
            choices.append((abs(x - anchor[0]) + abs(y - anchor[1]), inst, group))
        if not choices:
            fail(f"no spare flop on {root_gate} with the register's reset")
        distance, inst, group = min(choices)
        self.used.add(inst)
        self.used_flop_groups.add(group)
        return inst

    # The nearest scan flop on the same root gate whose scan input another
    # flop drives: (flop, scan input net).
    def chain_entry(self, flops, clock_source_layout=True):
        groups = set(re.match(r"^(spare_\d+)_", flop).group(1) for flop in flops)
        root_gates = set(self.root_gate(group) for group in groups)
        xs = [self.places[flop][0] for flop in flops]
        ys = [self.places[flop][1] for flop in flops]
        anchor = (sum(xs) / len(xs), sum(ys) / len(ys))
        best = None
        for inst, master in self.layout.cells.items():
            if master != "sg13g2_sdfrbpq_1" and not master.startswith("sg13g2_sdfrbp"):
                continue
            if inst.startswith("spare_") or inst not in self.places or ".meta" in inst:
                continue
            net = self.layout.pins[inst].get("SCD")
            source = self.driver.get(net)
            if source is None or not self.layout.cells[source[0]].startswith("sg13g2_sdfrbp"):
                continue
            gate = clock_root(self.layout, self.driver, self.layout.pins[inst].get("CLK"))
            if gate not in root_gates:
                continue
            x, y = self.places[inst]
            distance = abs(x - anchor[0]) + abs(y - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, inst, net)
        return None if best is None else (best[1], best[2])


def clock_root(layout, driver, net):
    for depth in range(64):
        source = driver.get(net)
        if source is None:
            return None
        inst = source[0]
        if re.match(r"u_cg_\w+\.u_cell$", inst):
            return inst
        master = layout.cells[inst]
        net = layout.pins[inst].get("CLK" if master == "sg13g2_slgcp_1" else "A")
    return None


# Logic on spares. A function tree is built from the group's own kinds where a
# node fits one, and from NAND2, NOR2 and inverters where it does not.
class Builder:
    def __init__(self, spares):
        self.spares = spares
        self.connections = []
        self.count = 0
        self.limit = NEAR

    def connect(self, inst, pin, reference):
        self.connections.append((inst, pin, reference))
        kind, name = reference.split(":", 1)
        if kind == "net" and pin not in ("Y", "X", "Q"):
            self.spares.added[name] += 1

    # Every copy of a net is at the fanout limit: a spare buffer takes over
    # one load of the copy nearest to the cone, and the new logic reads the
    # buffer. The driver keeps its fanout.
    def tap(self, name, value, inverted, anchor, copies, driver):
        spares = self.spares
        best = None
        for net in copies[value]:
            source = driver.get(net)
            if source is None or source[0] not in spares.places:
                continue
            for inst, pins in spares.layout.pins.items():
                if inst not in spares.places or inst == source[0] or inst.startswith("spare_"):
                    continue
                master = spares.layout.cells[inst]
                cell = spares.library.get(master)
                if cell is None or cell["sequential"] and master != "sg13g2_sdfrbpq_1":
                    continue
                for pin, pin_net in pins.items():
                    if pin_net != net or pin not in cell["inputs"] or pin in ("CLK", "RESET_B", "SCE"):
                        continue
                    x, y = spares.places[inst]
                    distance = abs(x - anchor[0]) + abs(y - anchor[1])
                    if best is None or distance < best[0]:
                        best = (distance, net, inst, pin)
        if best is None:
            fail(f"no copy of {name} has a load that a buffer can take over")
        distance, net, inst, pin = best
        output = self.fresh()
        self.gate("buf", ["net:" + net], output, spares.places[inst])
        self.connect(inst, pin, output)
        self.spares.added[net] -= 1
        print(f"map_change: {net} is at its fanout limit, a spare buffer takes over {inst}/{pin}")
        if inverted:
            inverse = self.fresh()
            self.gate("inv", [output], inverse, anchor)
            return inverse
        return output

    def fresh(self):
        self.count += 1
        return f"new:metal_net_{self.count}"

    def cell(self, kind, inputs, output, anchor, limit=None):
        inst = self.spares.take(anchor, kind, limit=limit)
        if inst is None:
            return False
        x, y = self.spares.places[inst]
        self.spares.distance[inst] = (abs(x - anchor[0]) + abs(y - anchor[1])) / 1000.0
        pins = {"nand2": ("A", "B"), "nor2": ("A", "B"), "and2": ("A", "B"), "or2": ("A", "B"),
                "xor2": ("A", "B"), "inv": ("A",), "buf": ("A",), "aoi21": ("A1", "A2", "B1"),
                "mux2": ("A0", "A1", "S")}[kind]
        for pin, reference in zip(pins, inputs):
            self.connect(inst, pin, reference)
        self.connect(inst, "X" if kind in ("and2", "or2", "buf", "mux2", "xor2") else "Y", output)
        return True

    def leaf(self, reference, inverted, anchor):
        if reference.startswith("const:"):
            value = reference.endswith("1") != inverted
            fail("a constant input is not supported")
        if reference.startswith("not:"):
            reference = "net:" + reference[4:]
            inverted = not inverted
        if not inverted:
            return reference
        output = self.fresh()
        self.gate("inv", [reference], output, anchor)
        return output

    # A gate of the wanted kind from a group near its anchor, else the same
    # function from nearby cells of other kinds, and so on at wider radii.
    def gate(self, kind, inputs, output, anchor, depth=0):
        for limit in (NEAR, 2 * NEAR, 3 * NEAR, None):
            self.limit = limit
            if self.cell(kind, inputs, output, anchor, limit=limit):
                return
            if depth < 2 and self.decompose(kind, inputs, output, anchor, depth + 1):
                return
        fail(f"no spare left for a {kind} near {anchor}")

    def available(self, kind, anchor, count=1):
        limit = self.limit
        return sum(1 for entry in self.spares.free[kind] if entry[0] not in self.spares.used
                   and (limit is None or abs(entry[1] - anchor[0]) + abs(entry[2] - anchor[1]) <= limit)) >= count

    def decompose(self, kind, inputs, output, anchor, depth):
        if kind == "inv":
            for other in ("nand2", "nor2"):
                if self.available(other, anchor):
                    return self.cell(other, [inputs[0], inputs[0]], output, anchor, limit=self.limit)
            return False
        if kind in ("and2", "or2", "nand2", "nor2"):
            opposite = {"and2": "nand2", "or2": "nor2", "nand2": "and2", "nor2": "or2"}[kind]
            dual = {"and2": "nor2", "or2": "nand2", "nand2": "or2", "nor2": "and2"}[kind]
            if self.available(opposite, anchor) and self.available("inv", anchor):
                inner = self.fresh()
                self.gate(opposite, inputs, inner, anchor, depth)
                self.gate("inv", [inner], output, anchor, depth)
                return True
            if self.available(dual, anchor) and self.available("inv", anchor, 2):
                left, right = self.fresh(), self.fresh()
                self.gate("inv", [inputs[0]], left, anchor, depth)
                self.gate("inv", [inputs[1]], right, anchor, depth)
                self.gate(dual, [left, right], output, anchor, depth)
                return True
            return False
        if kind == "aoi21":
            if not (self.available("and2", anchor) and self.available("nor2", anchor)):
                return False
            inner = self.fresh()
            self.gate("and2", inputs[:2], inner, anchor, depth)
            self.gate("nor2", [inner, inputs[2]], output, anchor, depth)
            return True
        if kind == "xor2":
            first, second, third = self.fresh(), self.fresh(), self.fresh()
            self.gate("nand2", inputs, first, anchor, depth)
            self.gate("nand2", [inputs[0], first], second, anchor, depth)
            self.gate("nand2", [inputs[1], first], third, anchor, depth)
            self.gate("nand2", [second, third], output, anchor, depth)
            return True
        if kind == "buf":
            inner = self.fresh()
            self.gate("inv", inputs, inner, anchor, depth)
            self.gate("inv", [inner], output, anchor, depth)
            return True
        return False

    def build(self, tree, values, output, anchor):
        reference = self.node(tree, values, False, anchor, output)
        if reference != output:
            self.gate("buf", [reference], output, anchor)

    # The net of a tree node, in the wanted polarity; the top node drives output.
    def node(self, tree, values, inverted, anchor, output=None):
        if isinstance(tree, str):
            return self.leaf(values[tree], inverted, anchor)
        target = output or self.fresh()
        kind = tree[0]
        if kind == "not":
            return self.node(tree[1], values, not inverted, anchor, output)
        # !((A1*A2)+B1) and its positive form
        if kind == "or" and not isinstance(tree[1], str) and tree[1][0] == "and":
            a1 = self.node(tree[1][1], values, False, anchor)
            a2 = self.node(tree[1][2], values, False, anchor)
            b1 = self.node(tree[2], values, False, anchor)
            if inverted:
                self.gate("aoi21", [a1, a2, b1], target, anchor)
            else:
                inner = self.fresh()
                self.gate("aoi21", [a1, a2, b1], inner, anchor)
                self.gate("inv", [inner], target, anchor)
            return target
        if kind in ("and", "or"):
            left = self.node(tree[1], values, False, anchor)
            right = self.node(tree[2], values, False, anchor)
            gate = {("and", False): "and2", ("and", True): "nand2", ("or", False): "or2", ("or", True): "nor2"}[(kind, inverted)]
            self.gate(gate, [left, right], target, anchor)
            return target
        if kind == "xor":
            left = self.node(tree[1], values, False, anchor)
            right = self.node(tree[2], values, False, anchor)
            if inverted:
                inner = self.fresh()
                self.gate("xor2", [left, right], inner, anchor)
                self.gate("inv", [inner], target, anchor)
            else:
                self.gate("xor2", [left, right], target, anchor)
            return target
        fail(f"unknown function node {kind}")


# Repair buffers leave copies of many nets. The copy, or the complement, whose
# driver is nearest to the cone is read, so the new wire loads that net little.
def nearest_copy(reference, anchor, copies, values, driver, spares, builder):
    kind, name = reference.split(":", 1)
    if kind not in ("net", "not"):
        return reference
    value = values[name]
    best = None
    for inverted, candidates in ((False, copies[value]), (True, copies[~value & MASK])):
        for net in candidates:
            if spares.fanout.get(net, 0) + spares.added[net] + 1 > FANOUT_LIMIT:
                continue
            source = driver.get(net)
            if source is None or source[0] not in spares.places or source[0].startswith("spare_"):
                continue
            if spares.layout.cells[source[0]].startswith(("sg13g2_tie", "sg13g2_slgcp")):
                continue
            x, y = spares.places[source[0]]
            distance = abs(x - anchor[0]) + abs(y - anchor[1]) + (20000 if inverted != (kind == "not") else 0)
            if best is None or distance < best[0]:
                best = (distance, net, inverted)
    if best is None:
        return builder.tap(name, value, kind == "not", anchor, copies, driver)
    distance, net, inverted = best
    return ("not:" if inverted else "net:") + net


def net_ref(net, matched):
    if isinstance(net, tuple):
        return "const:" + ("1" if net[1].endswith("1") else "0")
    if net in matched:
        layout_net, inverted = matched[net]
        return ("not:" if inverted else "net:") + layout_net
    return "new:" + net


def new_net(net):
    return "new:" + net


def layout_loads(layout, library, net):
    loads = []
    for inst, pins in layout.pins.items():
        master = layout.cells[inst]
        for pin, pin_net in pins.items():
            if pin_net == net and (master not in library or pin in library[master]["inputs"]):
                loads.append((inst, pin))
    return loads


def resimulate(layout, library, values, net, value, layout_driver, cache={}):
    if "loads" not in cache:
        loads = defaultdict(list)
        for inst, pins in layout.pins.items():
            master = layout.cells[inst]
            if master not in library or library[master]["sequential"]:
                continue
            for pin in library[master]["inputs"]:
                if pin in pins and not isinstance(pins[pin], tuple):
                    loads[pins[pin]].append(inst)
        cache["loads"] = loads
        cache["functions"] = {}
    loads = cache["loads"]
    functions = cache["functions"]
    changed = {net: value}
    queue = deque([net])
    visits = 0
    while queue:
        if visits > 5000:
            return None
        current = queue.popleft()
        visits += 1
        for inst in loads.get(current, ()):
            master = layout.cells[inst]
            cell = library[master]
            pins = layout.pins[inst]
            inputs = {}
            for pin in cell["inputs"]:
                pin_net = pins.get(pin)
                if pin_net is None:
                    inputs[pin] = 0
                elif isinstance(pin_net, tuple):
                    inputs[pin] = MASK if pin_net[1].endswith("1") else 0
                else:
                    inputs[pin] = changed.get(pin_net, values.get(pin_net, 0))
            for pin, function in cell["outputs"].items():
                out = pins.get(pin)
                if out is None or function is None:
                    continue
                tree = functions.setdefault((master, pin), parse_function(function))
                result = evaluate(tree, inputs)
                if result != changed.get(out, values.get(out)):
                    changed[out] = result
                    queue.append(out)
    return changed


def clock_source(netlist, library, net, driver):
    for depth in range(64):
        source = driver.get(net)
        if source is None:
            return "port:" + net
        inst, pin = source
        if re.match(r"u_cg_\w+\.u_cell$", inst):
            return inst
        master = netlist.cells[inst]
        net = netlist.pins[inst].get("CLK" if master == "sg13g2_slgcp_1" else "A")
    fail(f"no clock source for {net}")


def reset_source(netlist, library, net, driver):
    if net is None:
        return "none"
    for depth in range(64):
        source = driver.get(net)
        if source is None:
            return "port:" + net
        inst, pin = source
        master = netlist.cells[inst]
        if not re.match(r"sg13g2_(buf|inv)_", master):
            return inst
        net = netlist.pins[inst].get("A")
    fail(f"no reset source for {net}")


if __name__ == "__main__":
    main()
