#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import sys
import time

import klayout.db as db

SRAM_LEF_DIR = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
GRID = 5  # manufacturing grid in database units of 1 nm
FILLER = 22
NOFILL = 23

# FILL PATTERNS
# Passes of (width, height, spacing) in um, each placed in what the earlier
# passes left. The wire spacing holds from every drawn shape of the layer,
# the supply grid and pins included. Limits from the SG13G2 Process Layout
# Rules, sections 5.6, 5.9, 5.18 and 5.23: filler 1 to 5 um wide on Activ,
# GatPoly (0.7) and Metal1 to Metal5, 5 to 10 um on TopMetal1; at least 0.42 um
# apart on Activ and the metals, 0.8 on GatPoly and 3 on TopMetal1; 0.42 um
# from drawn metal, 3 from TopMetal1, 1.1 from the device layers.
# Metal2 comes closer to its wires than the other metals because the SRAMs
# hold little Metal2, so the rest of the block must make up the density.
SIGNAL_PASSES = [(4.0, 4.0, 0.6), (1.0, 4.0, 0.6), (4.0, 1.0, 0.6), (1.0, 1.0, 0.6)]
METAL_FILL = {
    "Metal1": {"layer": 8, "wire_space": 1.0, "over_macros": False,
               "passes": [(3.0, 3.0, 1.0), (1.0, 4.0, 1.0), (4.0, 1.0, 1.0), (1.0, 1.0, 1.0)]},
    "Metal2": {"layer": 10, "wire_space": 0.5, "over_macros": False, "passes": SIGNAL_PASSES},
    "Metal3": {"layer": 30, "wire_space": 0.6, "over_macros": False, "passes": SIGNAL_PASSES},
    "Metal4": {"layer": 50, "wire_space": 0.6, "over_macros": False, "passes": SIGNAL_PASSES},
    "Metal5": {"layer": 67, "wire_space": 0.6, "over_macros": True, "passes": SIGNAL_PASSES},
    "TopMetal1": {"layer": 126, "wire_space": 3.0, "over_macros": True, "passes": [(5.0, 10.0, 3.0), (5.0, 5.0, 3.0)]},
}

# Activ squares as in the kit's filler (AFil_size and AFil_space of its rule
# table), GatPoly bars where no Activ square fits. The two never overlap, so
# no fill transistor is formed and GFil.j does not apply.
DEVICE_FILL = {
    "Activ": {"layer": 1, "passes": [(3.4, 3.4, 1.6)]},
    "GatPoly": {"layer": 5, "passes": [(5.0, 1.4, 1.1), (1.4, 5.0, 1.1)]},
}
DEVICE_SPACE = 1.1  # from every cell and macro outline
DEVICE_LAYERS = [1, 5, 6, 7, 14, 26, 28, 31, 32, 46]  # Activ, GatPoly, Cont, nSD, pSD, TRANS, SalBlock, NWell, nBuLay, PWell

# Metal fill stays this far out of each SRAM's pin edge on Metal1 to Metal5,
# so the pins keep the access that the router and an ECO reroute take.
PIN_STRIP_DEPTH = 10.0
PIN_STRIP_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Timing-critical wires: fill stays KEEP_OUT_SPACE um clear of each listed wire
# on its own layer and on the metal layers next to it (scripts/fill_keepout.tcl).
KEEP_OUT_SPACE = 1.0
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Layers that the block never fills
KEEP_OUT_LAYERS = [(160, 0)]  # NoMetFiller


def fail(message):
    print(f"fill_gds: {message}", file=sys.stderr)
    sys.exit(1)


def um(value):
    return int(round(value * 1000))


# SRAM PIN EDGES
# The pin edge of each macro comes from its LEF: the side of the outline that
# every signal pin touches.
def lef_pin_side(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    width, height = um(float(size.group(1))), um(float(size.group(2)))
    sides = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            left, bottom, right, top = (um(float(value)) for value in rect.groups())
            if bottom == 0:
                sides.add("bottom")
            elif top == height:
                sides.add("top")
            elif left == 0:
                sides.add("left")
            elif right == width:
                sides.add("right")
            else:
                fail(f"{path}: pin {pin.group(1)} lies on no edge")
    if len(sides) != 1:
        fail(f"{path}: signal pins on {len(sides)} edges")
    return width, height, sides.pop()


def pin_strip(width, height, side, depth):
    return {"bottom": db.Box(0, -depth, width, 0), "top": db.Box(0, height, width, height + depth),
            "left": db.Box(-depth, 0, 0, height), "right": db.Box(width, 0, width + depth, height)}[side]


def macro_shapes(layout, top, lef_dir):
    outlines = db.Region()
    strips = db.Region()
    depth = um(PIN_STRIP_DEPTH)
    sides = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        path = os.path.join(lef_dir, name + ".lef")
        if not os.path.isfile(path):
            continue
        if name not in sides:
            sides[name] = lef_pin_side(path)
        width, height, side = sides[name]
        outlines.insert(db.Box(0, 0, width, height).transformed(instance.trans))
        strips.insert(pin_strip(width, height, side, depth).transformed(instance.trans))
    return outlines, strips, len(outlines)


# FILL
# The fill cell's box is the shape grown by half the fill spacing, so boxes
# placed edge to edge keep the spacing. Positions are chosen per polygon and
# then snapped to the grid, which is why every margin carries one grid step.
def fill_passes(region, passes, dbu):
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.create_cell("FILL")
    index = scratch.layer(1, 0)
    shapes = []
    remaining = region
    for width, height, space in passes:
        width, height, half = um(width), um(height), um(space / 2) + GRID
        pattern = scratch.create_cell(f"PATTERN_{width}_{height}")
        pattern.shapes(index).insert(db.Box(0, 0, width, height))
        box = db.Box(-half, -half, width + half, height + half)
        left = db.Region()
        target.fill_region(remaining, pattern.cell_index(), box, db.Vector(box.width(), 0),
                           db.Vector(0, box.height()), None, left, db.Vector(0, 0), None)
        remaining = left
    for polygon in db.Region(target.begin_shapes_rec(index)).each():
        box = polygon.bbox()
        dx = round(box.left / GRID) * GRID - box.left
        dy = round(box.bottom / GRID) * GRID - box.bottom
        box = box.moved(dx, dy)
        shapes.append((box.left, box.bottom, box.right, box.top))
    return shapes


def layer_shapes(layout, top, number, store, skip=(FILLER,)):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype not in skip:
            region += db.Region(top.begin_shapes_rec(index), store)
    return region


def flat(region):
    result = db.Region()
    result.insert(region)
    result.merge()
    return result


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{path} has a database unit of {layout.dbu} um, not 1 nm")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def read_keep_out(path):
    """Wire boxes by layer name from a keep-out list, in database units of 1 nm."""
    boxes = {name: [] for name in METAL_ORDER}
    ended = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "net":
                continue
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] not in boxes or len(fields) != 5:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                left, bottom, right, top_edge = (int(round(float(value) * 1000)) for value in fields[1:])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            boxes[fields[0]].append((left, bottom, right, top_edge))
    if not ended:
        fail(f"{path} has no end line")
    return boxes


def metal_job(path, lef_dir, name, keep_out_boxes=None, keep_out_space=KEEP_OUT_SPACE):
    layout, top = read_layout(path)
    spec = METAL_FILL[name]
    store = db.DeepShapeStore()
    die = db.Region(top.bbox())
    outlines, strips, _ = macro_shapes(layout, top, lef_dir)

    # Keep-out, grown so that the fill cell's box may touch it
    space = spec["wire_space"]
    drawn = layer_shapes(layout, top, spec["layer"], store)
    passes = spec["passes"]
    grow = max(um(space) + GRID - min(um(fill_space / 2) + GRID for _, _, fill_space in passes), 0)
    keep_out = flat(drawn.sized(grow))
    for key in KEEP_OUT_LAYERS:
        index = layout.find_layer(*key)
        if index is not None:
            keep_out += flat(db.Region(top.begin_shapes_rec(index), store))
    nofill = layout.find_layer(spec["layer"], NOFILL)
    if nofill is not None:
        keep_out += flat(db.Region(top.begin_shapes_rec(nofill), store))
    if not spec["over_macros"]:
        keep_out += outlines.sized(grow)
    if name in PIN_STRIP_LAYERS:
        keep_out += strips
    if keep_out_boxes:
        level = METAL_ORDER.index(name)
        wires = db.Region()
        for neighbour in METAL_ORDER[max(level - 1, 0):level + 2]:
            for box in keep_out_boxes[neighbour]:
                wires.insert(db.Box(*box))
        keep_grow = max(um(keep_out_space) + GRID - min(um(fill_space / 2) + GRID for _, _, fill_space in passes), 0)
        keep_out += flat(wires.sized(keep_grow))
    region = die.sized(-grow) - keep_out

    shapes = fill_passes(region, passes, layout.dbu)
    return name, spec["layer"], shapes


def device_job(path, lef_dir):
    layout, top = read_layout(path)

    # Every placed cell and macro, with any device shape drawn in the top cell.
    # Via cells hold no device layer and stay out of the keep-out.
    device_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in DEVICE_LAYERS]
    outlines = db.Region()
    has_devices = {}
    for instance in top.each_inst():
        cell = instance.cell_index
        if cell not in has_devices:
            has_devices[cell] = any(not layout.cell(cell).begin_shapes_rec(index).at_end() for index in device_indexes)
        if has_devices[cell]:
            outlines.insert(instance.bbox())
    for index in device_indexes:
        outlines.insert(top.shapes(index))
    outlines.merge()
    die = db.Region(top.bbox())
    space = um(DEVICE_SPACE) + GRID
    results = []
    taken = db.Region()
    for name, spec in DEVICE_FILL.items():
        grow = max(space - min(um(fill_space / 2) + GRID for _, _, fill_space in spec["passes"]), 0)
        region = die.sized(-grow) - outlines.sized(grow) - taken
        shapes = fill_passes(region, spec["passes"], layout.dbu)
        results.append((name, spec["layer"], shapes))
        # The next layer keeps the same spacing from these shapes.
        taken = db.Region([db.Box(*shape) for shape in shapes]).sized(space)
    return results


def main():
    parser = argparse.ArgumentParser(description="Add the block's metal and front-end fill to its GDS")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=4, help="worker processes")
    parser.add_argument("--keep-out", help="list of timing-critical wires that fill keeps clear of")
    parser.add_argument("--keep-out-space", type=float, default=KEEP_OUT_SPACE,
                        help="distance in um that fill keeps from those wires on their own and the next layers")
    parser.add_argument("--device-fill-from",
                        help="filled GDS whose Activ and GatPoly fill is kept in place of new front-end fill")
    args = parser.parse_args()

    start = time.time()
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    lef_dir = os.path.join(pdk_root, SRAM_LEF_DIR)
    layout, top = read_layout(args.input)
    _, _, macro_count = macro_shapes(layout, top, lef_dir)
    if macro_count == 0:
        fail(f"no SRAM of {lef_dir} is placed in {top.name}")
    for number in [spec["layer"] for spec in METAL_FILL.values()] + [1, 5]:
        index = layout.find_layer(number, FILLER)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            fail(f"{args.input} already holds fill on layer {number}")

    keep_out_boxes = read_keep_out(args.keep_out) if args.keep_out else None

    results = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = [] if args.device_fill_from else [pool.submit(device_job, args.input, lef_dir)]
        jobs += [pool.submit(metal_job, args.input, lef_dir, name, keep_out_boxes, args.keep_out_space) for name in METAL_FILL]
        for job in jobs:
            result = job.result()
            results += result if isinstance(result, list) else [result]

    # KEPT FRONT-END FILL
    # A metal-only change keeps every shape below Metal1, fill included.
    if args.device_fill_from:
        source, source_top = read_layout(args.device_fill_from)
        if source.dbu != layout.dbu or source_top.name != top.name:
            fail(f"{args.device_fill_from} does not match {args.input}")
        for name, spec in DEVICE_FILL.items():
            index = source.find_layer(spec["layer"], FILLER)
            if index is None or source_top.shapes(index).is_empty():
                fail(f"{args.device_fill_from} holds no {name} fill")
            boxes = []
            for shape in source_top.shapes(index).each():
                if not shape.is_box():
                    fail(f"{args.device_fill_from}: {name} fill holds a shape that is not a box")
                box = shape.box
                boxes.append((box.left, box.bottom, box.right, box.top))
            results.append((name, spec["layer"], boxes))

    summary = []
    dbu2 = layout.dbu * layout.dbu
    for name, number, shapes in results:
        target = top.shapes(layout.layer(number, FILLER))
        area = 0
        for left, bottom, right, top_edge in shapes:
            target.insert(db.Box(left, bottom, right, top_edge))
            area += (right - left) * (top_edge - bottom)
        summary.append(f"{name} {len(shapes)} shapes {area * dbu2:.0f} um2")
    layout.write(args.output)
    if keep_out_boxes:
        summary.append(f"{sum(len(boxes) for boxes in keep_out_boxes.values())} keep-out wires")
    print(f"fill_gds: {top.name} with {macro_count} macros, {'; '.join(summary)}; "
          f"{time.time() - start:.0f} s, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
