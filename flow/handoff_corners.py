"""Holds the hand-off timing views of one design to the order of their corners.

Usage: handoff_corners.py DIR SLOW TYPICAL FAST

Reads DIR/efov_SLOW.lib, DIR/efov_TYPICAL.lib and DIR/efov_FAST.lib and pairs
their delay tables (cell_rise and cell_fall of every output arc and clock tree
path) by pin, related pin, timing type and order. Every entry of a fast table
must lie below the same entry of the typical table, and that below the slow
one. A view written with another corner's libraries loaded carries that
corner's delays (a fast view with the slow clock-to-output hides hold misses at
the chip), and fails here. A view that cannot be read, an unpaired or
differently shaped table, or no table at all also fails. Prints one line per
view pair and a verdict; exits 1 on any fault.
"""

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
TIMING_TYPES = ("rising_edge", "falling_edge", "combinational",
                "max_clock_tree_path", "min_clock_tree_path")


AXES = {"input_net_transition": "slew", "related_pin_transition": "slew",
        "total_output_net_capacitance": "load"}


def numbers(text):
    """The numbers of one quoted list or of several."""
    return [[float(number) for number in row.split(",")]
            for row in re.findall(r'"([^"]*)"', text)]


def tables(path):
    """Delay tables of one view: {(pin, related pin, type, table, n): table},
    each table a dict of its axes ({axis: index values}) and its rows."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = dict((key, numbers(value)[0])
                       for key, value in re.findall(r"index_(\d)\s*\(([^)]*)\)", body))
        templates[name] = (variables, indices)
    found = {}
    pin = None
    related = None
    timing_type = None
    seen = {}
    depth = 0
    pin_depth = None
    timing_depth = None
    table = None
    body = ""
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match and table is None:
            pin = match.group(1)
            pin_depth = depth
        if re.match(r"timing\s*\(\s*\)\s*\{", stripped) and table is None:
            timing_depth = depth
            related = None
            timing_type = "combinational"
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*([a-z_]+)\s*;", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)", stripped)
        if match and timing_depth is not None:
            table = match.group(1)
            template = match.group(2)
            body = ""
        if table is not None:
            body += stripped
            if "}" in stripped:
                if template not in templates:
                    raise ValueError(f"{path}: no template {template}")
                variables, indices = templates[template]
                indices = dict(indices)
                for key, value in re.findall(r"index_(\d)\s*\(([^)]*)\)", body):
                    indices[key] = numbers(value)[0]
                rows = numbers(body[body.index("values"):])
                axes = {}
                for key, variable in variables.items():
                    if variable not in AXES:
                        raise ValueError(f"{path}: unknown table variable {variable}")
                    axes[AXES[variable]] = (key, indices[key])
                if len(axes) == 1 and len(rows) == 1:
                    rows = [[value] for value in rows[0]]
                if timing_type in TIMING_TYPES:
                    key = (pin, related, timing_type, table)
                    seen[key] = seen.get(key, 0) + 1
                    found[key + (seen[key],)] = {"axes": axes, "rows": rows}
                table = None
        depth += stripped.count("{") - stripped.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
            pin = None
    if depth != 0:
        raise ValueError(f"{path}: unbalanced braces")
    return found


def interpolate(points, values, x):
    """Piecewise linear value at x within the points."""
    if len(points) == 1:
        return values[0]
    for k in range(len(points) - 1):
        if x <= points[k + 1] or k == len(points) - 2:
            span = points[k + 1] - points[k]
            return values[k] + (values[k + 1] - values[k]) * (x - points[k]) / span


def lookup(table, at):
    """A table's value at the point at ({axis: value})."""
    axes = table["axes"]
    rows = table["rows"]
    first = [axis for axis, (key, _) in axes.items() if key == "1"]
    second = [axis for axis, (key, _) in axes.items() if key == "2"]
    if not second:
        points = axes[first[0]][1]
        return interpolate(points, [row[0] for row in rows], at[first[0]])
    across = [interpolate(axes[second[0]][1], row, at[second[0]]) for row in rows]
    return interpolate(axes[first[0]][1], across, at[first[0]])


def probes(one, other):
    """Points inside the index ranges of both tables: every index value of
    either table on each axis, within the range that both cover."""
    grids = {}
    for axis in set(one["axes"]) | set(other["axes"]):
        ranges = [table["axes"][axis][1] for table in (one, other) if axis in table["axes"]]
        low = max(points[0] for points in ranges)
        high = min(points[-1] for points in ranges)
        grids[axis] = sorted({value for points in ranges for value in points if low <= value <= high}
                             | {low, high})
    result = [{}]
    for axis, values in grids.items():
        result = [dict(point, **{axis: value}) for point in result for value in values]
    return result


def compare(lower_name, lower, upper_name, upper):
    """Faults where lower is not below upper; the smallest margin in ns."""
    faults = []
    margin = None
    for key in sorted(set(lower) | set(upper), key=str):
        if key not in lower or key not in upper:
            faults.append(f"{key} is only in {lower_name if key in lower else upper_name}")
            continue
        for point in probes(lower[key], upper[key]):
            low, up = lookup(lower[key], point), lookup(upper[key], point)
            if margin is None or up - low < margin:
                margin = up - low
            if not low < up:
                faults.append(f"{key} at {point}: {lower_name} {low:.4f} is not below "
                              f"{upper_name} {up:.4f}")
    return faults, margin


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder, slow, typical, fast = sys.argv[1:]
    views = {}
    for corner in (slow, typical, fast):
        try:
            views[corner] = tables(f"{folder}/efov_{corner}.lib")
        except (OSError, ValueError) as error:
            print(f"handoff: FAIL {error}")
            sys.exit(1)
        if not views[corner]:
            print(f"handoff: FAIL efov_{corner}.lib holds no delay table")
            sys.exit(1)
    faults = []
    for lower, upper in ((fast, typical), (typical, slow)):
        found, margin = compare(lower, views[lower], upper, views[upper])
        print(f"handoff: {len(views[lower])} delay tables of {lower} below {upper}, "
              f"smallest margin {margin:.3f} ns, {len(found)} faults")
        faults += found
    for fault in faults[:20]:
        print(f"handoff: FAIL {fault}")
    if faults:
        print(f"handoff: {len(faults)} faults in the order of corners")
        sys.exit(1)
    print("handoff: corners in order")


if __name__ == "__main__":
    main()
