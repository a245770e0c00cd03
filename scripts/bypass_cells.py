#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import os
import re
import sys
import threading

DEFAULT_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

# Port values in functional mode with every reset released
DEFAULT_HOLD = ["test_mode=0", "scan_en=0", "*rst_n=1"]

X = None


class ParseError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!*&|^\'\[\]]+|[{}():;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_liberty_group(tokens, position):
    # Attributes and subgroups up to the closing brace
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, groups, position + 1
        name = token
        position += 1
        if position >= len(tokens):
            raise ParseError("Liberty ends inside a group")
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            attributes[name] = value.strip('"')
            continue
        if tokens[position] != "(":
            raise ParseError("Liberty: unexpected token %r after %r" % (tokens[position], name))
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            sub_attributes, sub_groups, position = parse_liberty_group(tokens, position + 1)
            groups.append((name, arguments, sub_attributes, sub_groups))
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            attributes.setdefault(name, arguments)
    return attributes, groups, position


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> function text or None
        self.three_state = set()
        self.state = None        # ("ff" or "latch", variables, attributes)

    def is_sequential(self):
        return self.state is not None

    def async_pins(self):
        # Pins named in clear or preset, with the value that releases them
        if not self.state:
            return {}
        kind, variables, attributes = self.state
        pins = {}
        for key in ("clear", "preset"):
            if key not in attributes:
                continue
            expression = parse_expression(attributes[key])
            for pin in expression_pins(expression):
                for level in (0, 1):
                    if evaluate(expression, {pin: level}) == 0:
                        pins[pin] = (key, level)
        return pins


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                tokens = liberty_tokens(handle.read())
        except OSError as error:
            raise ParseError("cannot read Liberty %s: %s" % (path, error))
        if len(tokens) < 4 or tokens[0] != "library":
            raise ParseError("%s is not a Liberty library" % path)
        _, groups, _ = parse_liberty_group(tokens, 5)
        for name, arguments, attributes, subgroups in groups:
            if name != "cell":
                continue
            cell = Cell(arguments[0])
            for sub_name, sub_arguments, sub_attributes, _ in subgroups:
                if sub_name == "pin":
                    direction = sub_attributes.get("direction", "")
                    for pin in sub_arguments:
                        if direction == "input":
                            cell.inputs.append(pin)
                        elif direction == "output":
                            cell.outputs[pin] = sub_attributes.get("function")
                            if "three_state" in sub_attributes:
                                cell.three_state.add(pin)
                elif sub_name in ("ff", "latch"):
                    cell.state = (sub_name, sub_arguments, sub_attributes)
            cells[cell.name] = cell
    if not cells:
        raise ParseError("no cells in the Liberty files")
    return cells


# BOOLEAN EXPRESSIONS
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            if text[position].isspace():
                position += 1
                continue
            raise ParseError("cannot read function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    expression, position = parse_or(tokens, 0)
    if tokens[position] is not None:
        raise ParseError("trailing text in function %r" % text)
    return expression


def parse_or(tokens, position):
    left, position = parse_xor(tokens, position)
    while tokens[position] in ("|", "+"):
        right, position = parse_xor(tokens, position + 1)
        left = ("or", left, right)
    return left, position


def parse_xor(tokens, position):
    left, position = parse_and(tokens, position)
    while tokens[position] == "^":
        right, position = parse_and(tokens, position + 1)
        left = ("xor", left, right)
    return left, position


def parse_and(tokens, position):
    left, position = parse_not(tokens, position)
    while tokens[position] is not None and tokens[position] not in ("|", "+", "^", ")", "'"):
        if tokens[position] in ("&", "*"):
            position += 1
        right, position = parse_not(tokens, position)
        left = ("and", left, right)
    return left, position


def parse_not(tokens, position):
    if tokens[position] == "!":
        operand, position = parse_not(tokens, position + 1)
        return ("not", operand), position
    operand, position = parse_atom(tokens, position)
    while tokens[position] == "'":
        operand = ("not", operand)
        position += 1
    return operand, position


def parse_atom(tokens, position):
    token = tokens[position]
    if token == "(":
        operand, position = parse_or(tokens, position + 1)
        if tokens[position] != ")":
            raise ParseError("unbalanced parentheses in a function")
        return operand, position + 1
    if token in ("0", "1"):
        return ("const", int(token)), position + 1
    if token is None or not re.match(r"[A-Za-z_]", token):
        raise ParseError("unexpected %r in a function" % token)
    return ("pin", token), position + 1


def expression_pins(expression):
    if expression[0] == "pin":
        return {expression[1]}
    if expression[0] == "const":
        return set()
    pins = set()
    for operand in expression[1:]:
        pins |= expression_pins(operand)
    return pins


def evaluate(expression, values):
    # Values is a dict or a function of the pin name. Operands that can't
    # change the result are not looked up.
    kind = expression[0]
    if kind == "const":
        return expression[1]
    if kind == "pin":
        return values(expression[1]) if callable(values) else values.get(expression[1], X)
    if kind == "not":
        value = evaluate(expression[1], values)
        return X if value is X else 1 - value
    left = evaluate(expression[1], values)
    if kind == "and" and left == 0:
        return 0
    if kind == "or" and left == 1:
        return 1
    right = evaluate(expression[2], values)
    if kind == "and":
        if right == 0:
            return 0
        return 1 if left == 1 and right == 1 else X
    if kind == "or":
        if right == 1:
            return 1
        return 0 if left == 0 and right == 0 else X
    if left is X or right is X:
        return X
    return left ^ right


# NETLIST
VERILOG_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text + " "):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", other))
    return tokens


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}                          # name -> (cell, {pin: net})
        self.loads = collections.defaultdict(list)   # net -> [(instance, pin)]
        self.driver = {}                             # net -> (instance, pin)
        self.aliases = {}                            # net -> net from assign


def constant_net(text):
    digits = text.split("'")[1][1:].replace("_", "")
    if text.split("'")[1][0] in "bB" and digits in ("0", "1"):
        return "1'b" + digits
    return "1'bx"


def parse_net(tokens, position, buses):
    kind, text = tokens[position]
    if kind == "const":
        return constant_net(text), position + 1
    if kind == "sym" and text == ")":
        return None, position
    if kind != "id":
        raise ParseError("unexpected %r in a connection" % text)
    position += 1
    if tokens[position] == ("sym", "["):
        index = tokens[position + 1][1]
        if tokens[position + 2] != ("sym", "]"):
            raise ParseError("part selects are not supported (%s)" % text)
        return "%s[%s]" % (text, index), position + 3
    if text in buses:
        raise ParseError("whole bus %s on a cell pin" % text)
    return text, position


def read_netlist(path, top):
    try:
        with open(path) as handle:
            tokens = verilog_tokens(handle.read())
    except OSError as error:
        raise ParseError("cannot read netlist %s: %s" % (path, error))

    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] != ("id", "module"):
            position += 1
            continue
        netlist = Netlist()
        netlist.name = tokens[position + 1][1]
        buses = set()
        position += 2
        while tokens[position] != ("sym", ";"):
            position += 1
        position += 1
        while position < len(tokens) and tokens[position] != ("id", "endmodule"):
            kind, text = tokens[position]
            if kind == "id" and text in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                position += 1
                bits = None
                if tokens[position] == ("sym", "["):
                    bounds = []
                    while tokens[position] != ("sym", "]"):
                        if tokens[position][0] == "num":
                            bounds.append(int(tokens[position][1]))
                        position += 1
                    position += 1
                    if len(bounds) != 2:
                        raise ParseError("cannot read a range in module %s" % netlist.name)
                    bits = range(min(bounds), max(bounds) + 1)
                while tokens[position] != ("sym", ";"):
                    if tokens[position][0] == "id":
                        name = tokens[position][1]
                        names = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
                        if bits is not None:
                            buses.add(name)
                        if text == "input":
                            netlist.inputs.update(names)
                        elif text == "output":
                            netlist.outputs.update(names)
                    position += 1
                position += 1
            elif kind == "id" and text == "assign":
                target, position = parse_net(tokens, position + 1, buses)
                if tokens[position] != ("sym", "="):
                    raise ParseError("only plain assigns are supported")
                source, position = parse_net(tokens, position + 1, buses)
                if tokens[position] != ("sym", ";"):
                    raise ParseError("only plain assigns are supported")
                netlist.aliases[target] = source
                position += 1
            elif kind == "id":
                cell = text
                position += 1
                if tokens[position] == ("sym", "#"):
                    raise ParseError("parameterised instance of %s" % cell)
                if tokens[position][0] != "id":
                    raise ParseError("unexpected %r after %s" % (tokens[position][1], cell))
                instance = tokens[position][1]
                position += 1
                if tokens[position] != ("sym", "("):
                    raise ParseError("instance %s has no connection list" % instance)
                position += 1
                pins = {}
                while tokens[position] != ("sym", ")"):
                    if tokens[position] == ("sym", ","):
                        position += 1
                        continue
                    if tokens[position] != ("sym", "."):
                        raise ParseError("instance %s is connected by order" % instance)
                    pin = tokens[position + 1][1]
                    if tokens[position + 2] != ("sym", "("):
                        raise ParseError("instance %s pin %s" % (instance, pin))
                    position += 3
                    if tokens[position] == ("sym", "{"):
                        members = []
                        position += 1
                        while tokens[position] != ("sym", "}"):
                            if tokens[position] == ("sym", ","):
                                position += 1
                                continue
                            net, position = parse_net(tokens, position, buses)
                            members.append(net)
                        position += 1
                        for index, net in enumerate(members):
                            pins["%s[%d]" % (pin, len(members) - 1 - index)] = net
                    else:
                        net, position = parse_net(tokens, position, buses)
                        if net is not None:
                            pins[pin] = net
                    if tokens[position] != ("sym", ")"):
                        raise ParseError("instance %s pin %s is not closed" % (instance, pin))
                    position += 1
                position += 1
                if tokens[position] != ("sym", ";"):
                    raise ParseError("instance %s is not closed" % instance)
                position += 1
                netlist.instances[instance] = (cell, pins)
            else:
                raise ParseError("unexpected %r in module %s" % (text, netlist.name))
        if position >= len(tokens):
            raise ParseError("module %s has no endmodule" % netlist.name)
        position += 1
        modules.append(netlist)

    if not modules:
        raise ParseError("no module in %s" % path)
    names = {module.name for module in modules}
    if top:
        chosen = [module for module in modules if module.name == top]
    else:
        used = {cell for module in modules for cell, _ in module.instances.values()}
        chosen = [module for module in modules if module.name not in used]
    if len(chosen) != 1:
        raise ParseError("cannot choose one top module among %s" % ", ".join(sorted(names)))
    netlist = chosen[0]
    for instance, (cell, _) in netlist.instances.items():
        if cell in names:
            raise ParseError("hierarchical netlist (%s is a module): flatten it first" % instance)
    return netlist


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


def connect(netlist, cells):
    unknown = collections.Counter()
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            unknown[cell_name] += 1
            continue
        for pin, net in pins.items():
            net = resolve(netlist, net)
            pins[pin] = net
            if pin in cell.outputs:
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    return unknown


# BUFFERS AND INVERTERS
def buffer_kind(cell):
    # 0 for a buffer, 1 for an inverter, None for anything else
    if cell is None or cell.is_sequential() or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    pin = cell.inputs[0]
    output, function = next(iter(cell.outputs.items()))
    if function is None or output in cell.three_state:
        return None
    expression = parse_expression(function)
    low = evaluate(expression, {pin: 0})
    high = evaluate(expression, {pin: 1})
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


class Design:
    def __init__(self, netlist, cells, hold):
        self.netlist = netlist
        self.cells = cells
        self.hold = hold
        self.kinds = {name: buffer_kind(cell) for name, cell in cells.items()}
        self.values = {}
        self.pending = set()
        self.loop_hit = False
        self.expressions = {}

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.expressions:
            text = cell.outputs.get(pin)
            self.expressions[key] = parse_expression(text) if text else None
        return self.expressions[key]

    def through_buffers(self, net):
        # Walk back through buffers and inverters to the first other driver
        inversions = 0
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                return net, None, inversions
            instance, _ = driver
            cell_name, pins = self.netlist.instances[instance]
            kind = self.kinds.get(cell_name)
            if kind is None:
                return net, driver, inversions
            inversions ^= kind
            net = pins[self.cells[cell_name].inputs[0]]

    def test_nets(self, port):
        # Nets reached from the port through buffers and inverters, with their polarity
        found = {port: 0}
        pending = [port]
        while pending:
            net = pending.pop()
            for instance, pin in self.netlist.loads.get(net, []):
                cell_name, pins = self.netlist.instances[instance]
                kind = self.kinds.get(cell_name)
                if kind is None:
                    continue
                output = next(iter(self.cells[cell_name].outputs))
                target = pins.get(output)
                if target is not None and target not in found:
                    found[target] = found[net] ^ kind
                    pending.append(target)
        return found

    def reaches(self, instance, targets):
        # Whether a net of targets lies in the gates ahead of the instance, up
        # to the first register or port
        pending = [self.netlist.instances[instance][1][pin] for pin in self.cell(instance).inputs
                   if pin in self.netlist.instances[instance][1]]
        seen = set(pending)
        while pending:
            net = pending.pop()
            if net in targets:
                return True
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            cell_name, pins = self.netlist.instances[driver[0]]
            cell = self.cells[cell_name]
            if cell.state:
                continue
            for pin in cell.inputs:
                if pin in pins and pins[pin] not in seen:
                    seen.add(pins[pin])
                    pending.append(pins[pin])
        return False

    def port_value(self, net):
        for pattern, value in self.hold:
            if fnmatch.fnmatchcase(net, pattern):
                return value
        return X

    def value(self, net):
        # Settled value in the held mode, X where it is not fixed
        if net in self.values:
            return self.values[net]
        if net in self.pending:
            self.loop_hit = True
            return X
        self.pending.add(net)
        outer_hit = self.loop_hit
        self.loop_hit = False
        result = X
        if net.startswith("1'b"):
            result = {"1'b0": 0, "1'b1": 1}.get(net, X)
        elif net in self.netlist.inputs:
            result = self.port_value(net)
        elif net in self.netlist.driver:
            instance, pin = self.netlist.driver[net]
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]

            def inputs(name):
                return self.value(pins[name]) if name in pins else X

            if cell.state:
                result = self.state_value(cell, pin, inputs)
            elif pin not in cell.three_state:
                expression = self.function(cell, pin)
                result = evaluate(expression, inputs) if expression else X
        self.pending.discard(net)

        # An unknown reached through a loop still being evaluated is not final
        if result is not X or not self.loop_hit:
            self.values[net] = result
        self.loop_hit = self.loop_hit or outer_hit
        return result

    def state_value(self, cell, pin, inputs):
        kind, variables, attributes = cell.state
        clear = evaluate(parse_expression(attributes["clear"]), inputs) if "clear" in attributes else 0
        preset = evaluate(parse_expression(attributes["preset"]), inputs) if "preset" in attributes else 0
        if clear == 1 and preset == 1:
            stored = X
        elif clear == 1:
            stored = 0
        elif preset == 1:
            stored = 1
        elif clear is X or preset is X:
            stored = X
        elif kind == "ff":
            # A register settles to its next state once that is a constant
            stored = evaluate(parse_expression(attributes["next_state"]), inputs)
        else:
            enable = evaluate(parse_expression(attributes["enable"]), inputs)
            stored = evaluate(parse_expression(attributes["data_in"]), inputs) if enable == 1 else X
        expression = self.function(cell, pin)
        if expression is None:
            return X

        def state(name):
            if name == variables[0]:
                return stored
            if len(variables) > 1 and name == variables[1]:
                return X if stored is X else 1 - stored
            return inputs(name)

        return evaluate(expression, state)

    def describe(self, net, depth=1):
        source, driver, inversions = self.through_buffers(net)
        prefix = "not " if inversions else ""
        if driver is None:
            if source in self.netlist.inputs:
                return "%sport %s" % (prefix, source)
            if source.startswith("1'b"):
                return "%sconstant %s" % (prefix, source)
            return "%sundriven net %s" % (prefix, source)
        instance, pin = driver
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        if cell.state:
            return "%sregister %s" % (prefix, source)
        if not cell.inputs:
            return "%s%s" % (prefix, cell_name)
        if depth == 0:
            return "%s%s %s" % (prefix, cell_name, instance)
        parts = ["%s=%s" % (name, self.describe(pins[name], depth - 1)) for name in cell.inputs if name in pins]
        return "%s%s %s (%s)" % (prefix, cell_name, instance, ", ".join(parts))


def level(value):
    return "X" if value is X else str(value)


def find_bypass_cells(design, test_port):
    netlist = design.netlist
    if test_port not in netlist.inputs:
        raise ParseError("the netlist has no input port %s" % test_port)
    test_polarity = design.test_nets(test_port)

    # Roots of the asynchronous set and reset pins
    roots = collections.defaultdict(list)
    traced = {}
    origins = collections.Counter()
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = design.cells.get(cell_name)
        if cell is None:
            continue
        for pin, (kind, released) in cell.async_pins().items():
            net = pins.get(pin)
            if net is None:
                continue
            if net not in traced:
                traced[net] = design.through_buffers(net)
            source, driver, inversions = traced[net]
            if driver is None:
                origins["port" if source in netlist.inputs else "undriven"] += 1
                continue
            root_cell = design.cell(driver[0])
            if root_cell.state:
                origins["register"] += 1
                continue
            if not root_cell.inputs:
                origins["tie cell"] += 1
                continue
            roots[driver].append((instance, pin, released ^ inversions))

    # Roots with a pin on the test mode tree
    found = []
    split = []
    bypass_pins = 0
    for (instance, output), sinks in sorted(roots.items()):
        cell_name, pins = netlist.instances[instance]
        cell = design.cells[cell_name]
        selects = {pin: test_polarity[net] for pin, net in pins.items()
                   if pin in cell.inputs and net in test_polarity}
        if not selects:
            origins["other gate"] += len(sinks)
            if design.reaches(instance, test_polarity):
                split.append((instance, cell_name, len(sinks)))
            continue
        bypass_pins += len(sinks)
        released_levels = {released for _, _, released in sinks}
        released = released_levels.pop() if len(released_levels) == 1 else X
        expression = design.function(cell, output)
        data = {pin: design.value(pins[pin]) for pin in cell.inputs if pin not in selects and pin in pins}
        arms = {}
        steering = {}
        for mode in (0, 1):
            values = dict(data)
            for pin, polarity in selects.items():
                values[pin] = mode ^ polarity
            arms[mode] = evaluate(expression, values)

            # Data pins that the output follows in this mode
            steering[mode] = []
            for pin in data:
                low = evaluate(expression, dict(values, **{pin: 0}))
                high = evaluate(expression, dict(values, **{pin: 1}))
                if low is not X and high is not X and low != high:
                    steering[mode].append(pin)
        found.append({
            "instance": instance,
            "cell": cell_name,
            "output": output,
            "selects": selects,
            "data": [(pin, design.describe(pins[pin]), data[pin]) for pin in data],
            "steering": steering,
            "functional_arm": arms[0],
            "test_arm": arms[1],
            "released": released,
            "sinks": sinks,
            "both_high": released is not X and arms[0] == released and arms[1] == released,
        })
    origins["bypass cell"] = bypass_pins
    return found, split, origins


def report(found, origins, handle):
    for entry in found:
        select_text = ", ".join("%s (%s)" % (pin, "inverted test_mode" if polarity else "test_mode")
                                for pin, polarity in sorted(entry["selects"].items()))
        print("BYPASS %s %s" % (entry["instance"], entry["cell"]), file=handle)
        print("  select       %s" % select_text, file=handle)
        for pin, source, value in entry["data"]:
            print("  arm %-8s %s = %s" % (pin, source, level(value)), file=handle)
        print("  output       %s when test_mode = 0, %s when test_mode = 1, released level %s"
              % (level(entry["functional_arm"]), level(entry["test_arm"]), level(entry["released"])), file=handle)
        pins = collections.Counter(pin for _, pin, _ in entry["sinks"])
        print("  drives       %s" % ", ".join("%d %s" % (count, pin) for pin, count in sorted(pins.items())),
              file=handle)
        print("  both arms at release level: %s" % ("yes" if entry["both_high"] else "no"), file=handle)

    # SUMMARY TABLE
    print(file=handle)
    row = "%-10s %-15s %-13s %-30s %-36s %s"
    print(row % ("instance", "cell", "select", "arm at test_mode = 0", "arm at test_mode = 1", "both high"),
          file=handle)
    for entry in found:
        select = ",".join("%s=%stest_mode" % (pin, "!" if polarity else "")
                          for pin, polarity in sorted(entry["selects"].items()))
        sources = {pin: (short_source(source), value) for pin, source, value in entry["data"]}
        arms = []
        for mode in (0, 1):
            pins = entry["steering"][mode]
            text = " ".join("%s %s" % (pin, sources[pin][0]) for pin in pins) or "none"
            arms.append("%s = %s" % (text, level(entry["functional_arm"] if mode == 0 else entry["test_arm"])))
        print(row % (entry["instance"], entry["cell"], select, arms[0], arms[1],
                     "yes" if entry["both_high"] else "no"), file=handle)

    print(file=handle)
    print("ASYNC PINS %d, driven through buffers and inverters from: %s"
          % (sum(origins.values()), ", ".join("%s %d" % item for item in sorted(origins.items()))), file=handle)
    types = collections.Counter(entry["cell"] for entry in found)
    print("BYPASS CELLS %d (%s)" % (len(found), ", ".join("%s x%d" % item for item in sorted(types.items()))),
          file=handle)


def short_source(source):
    # Port or register name alone, a gate by its inputs
    match = re.match(r"(not )?(port|register) (\S+)$", source)
    if match:
        return (match.group(1) or "") + match.group(3)
    match = re.match(r"(not )?(\S+) \S+ \((.*)\)$", source)
    if match:
        inputs = [re.sub(r"^\w+=(port |register )?", "", part) for part in match.group(3).split(", ")]
        kind = match.group(2).replace("sg13g2_", "")
        return "%s%s(%s)" % (match.group(1) or "", kind, ",".join(inputs))
    return source


def parse_hold(items):
    hold = []
    for item in items:
        if "=" not in item:
            raise ParseError("hold %r is not PORT=VALUE" % item)
        pattern, value = item.split("=", 1)
        if value not in ("0", "1"):
            raise ParseError("hold %r needs 0 or 1" % item)
        hold.append((pattern, int(value)))
    return hold


def main():
    parser = argparse.ArgumentParser(description="List the cells that bypass a reset synchroniser in test mode.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the kit's typical standard cells)")
    parser.add_argument("--top", help="top module (default: the one that no other module instantiates)")
    parser.add_argument("--test-port", default="test_mode")
    parser.add_argument("--hold", action="append", help="PORT=VALUE in functional mode, glob allowed "
                        "(default: %s)" % " ".join(DEFAULT_HOLD))
    parser.add_argument("--cell-list", help="write the distinct bypass cell types here, one a line")
    arguments = parser.parse_args()

    try:
        hold = parse_hold(arguments.hold or DEFAULT_HOLD)
        cells = read_liberty(arguments.liberty or [DEFAULT_LIBERTY])
        netlist = read_netlist(arguments.netlist, arguments.top)
        unknown = connect(netlist, cells)
        if not netlist.instances:
            raise ParseError("module %s has no instances" % netlist.name)
        design = Design(netlist, cells, hold)
        found, split, origins = find_bypass_cells(design, arguments.test_port)
    except ParseError as error:
        print("FAIL cannot read the netlist: %s" % error)
        return 1
    except IndexError:
        print("FAIL cannot read the netlist: it ends inside a statement")
        return 1

    for cell_name, count in sorted(unknown.items()):
        print("note: %d instances of %s have no Liberty view and are not traced" % (count, cell_name))
    if not found:
        print("FAIL no reset bypass cell in %s" % arguments.netlist)
        return 1
    report(found, origins, sys.stdout)
    if arguments.cell_list:
        with open(arguments.cell_list, "w") as handle:
            for cell_name in sorted({entry["cell"] for entry in found}):
                print(cell_name, file=handle)

    # A bypass spread over several gates can't be judged as one cell
    for instance, cell_name, count in split:
        print("FAIL %s %s drives %d asynchronous pins and has %s in the gates ahead of it"
              % (instance, cell_name, count, arguments.test_port))
    return 1 if split else 0


if __name__ == "__main__":
    # Settled values recurse through deep cones
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
