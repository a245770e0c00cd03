#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import math
import os
import sys

import klayout.db as db

# LAYERS
# Each density layer is drawn plus filler (plus Activ:mask), less the slits,
# as the kit's density deck forms it.
DENSITY_LAYERS = {
    "Activ": {"add": [(1, 0), (1, 22), (1, 20)], "cut": []},
    "GatPoly": {"add": [(5, 0), (5, 22)], "cut": []},
    "Metal1": {"add": [(8, 0), (8, 22)], "cut": [(8, 24)]},
    "Metal2": {"add": [(10, 0), (10, 22)], "cut": [(10, 24)]},
    "Metal3": {"add": [(30, 0), (30, 22)], "cut": [(30, 24)]},
    "Metal4": {"add": [(50, 0), (50, 22)], "cut": [(50, 24)]},
    "Metal5": {"add": [(67, 0), (67, 22)], "cut": [(67, 24)]},
    "TopMetal1": {"add": [(126, 0), (126, 22)], "cut": [(126, 24)]},
    "TopMetal2": {"add": [(134, 0), (134, 22)], "cut": [(134, 24)]},
    "LBE": {"add": [(157, 0)], "cut": []},
}

# A routed block draws these, so a layout without them was streamed wrongly.
REQUIRED_DRAWN = {"Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

SLIT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SLIT_NAMES = {"Metal1": "M1", "Metal2": "M2", "Metal3": "M3", "Metal4": "M4", "Metal5": "M5",
              "TopMetal1": "TM1", "TopMetal2": "TM2"}

PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)


# RULES
# (rule, layer, kind, limit key, window key). Kinds: global min or max, window
# min or max. The order is the deck's.
def rule_list():
    rules = [
        ("AFil.g", "Activ", "global_min", "AFil_g", None),
        ("AFil.g1", "Activ", "global_max", "AFil_g1", None),
        ("AFil.g2", "Activ", "window_min", "AFil_g2", "AFil_g_w"),
        ("AFil.g3", "Activ", "window_max", "AFil_g3", "AFil_g_w"),
        ("GFil.g", "GatPoly", "global_min", "GFil_g", None),
        ("M1.j", "Metal1", "global_min", "M1_j", None),
        ("M1.k", "Metal1", "global_max", "M1_k", None),
    ]
    for number in range(2, 6):
        rules.append((f"M{number}.j", f"Metal{number}", "global_min", "Mn_j", None))
        rules.append((f"M{number}.k", f"Metal{number}", "global_max", "Mn_k", None))
    for number in range(1, 6):
        rules.append((f"M{number}Fil.h", f"Metal{number}", "window_min", "MFil_h", "MFil_h_w"))
        rules.append((f"M{number}Fil.k", f"Metal{number}", "window_max", "MFil_k", "MFil_h_w"))
    rules += [
        ("TM1.c", "TopMetal1", "global_min", "TM1_c", None),
        ("TM1.d", "TopMetal1", "global_max", "TM1_d", None),
        ("TM2.c", "TopMetal2", "global_min", "TM2_c", None),
        ("TM2.d", "TopMetal2", "global_max", "TM2_d", None),
        ("LBE.i", "LBE", "global_max", "LBE_i", None),
    ]
    return rules


def fail(message):
    print(f"density_report: {message}", file=sys.stderr)
    sys.exit(1)


# The deck takes its values from the kit's default table, overridden by the
# process table where that has the key.
def kit_limits():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    decks = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    default_path = os.path.join(decks, "sg13g2_tech_default.json")
    process_path = os.path.normpath(os.path.join(decks, "..", "..", "..", "python", "sg13g2_pycell_lib",
                                                 "sg13g2_tech_mod.json"))
    limits = {}
    for path in (default_path, process_path):
        try:
            with open(path) as handle:
                limits.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the kit's rule values from {path}: {error}")
    return limits


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def flat_region(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# Merging runs hierarchically, as in the deck's deep mode, which is several
# times faster than a flat merge of the placed cells.
def deep_region(layout, top, keys, store):
    region = db.Region()
    found = []
    for key in keys:
        index = layout.find_layer(*key)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
            found.append(key)
    return region, found


# Merged polygons go into a scratch cell, so that each window reads only the
# polygons under it through the cell's box tree.
def flat_copy(layout, region):
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    cell = scratch.create_cell("DENSITY")
    index = scratch.layer(1, 0)
    cell.shapes(index).insert(region)
    return scratch, cell, index


def area_in(copy, box):
    scratch, cell, index = copy
    region = db.Region(db.RecursiveShapeIterator(scratch, cell, index, box, True))
    region.merged_semantics = False
    return region.area(box)


# CHIP AREA
# The deck normalises to prBoundary, else the seal ring's boundary, else the
# layout's extent, and starts its windows at that shape's box.
def chip_region(layout, top):
    for source, key in (("prBoundary 189/0", PR_BOUNDARY), ("EdgeSeal boundary 39/4", SEAL_BOUNDARY)):
        region = flat_region(layout, top, key)
        if region is not None and not region.is_empty():
            return region, source
    return db.Region(top.bbox()), "layout extent"


# WINDOWS
# The deck steps 800 um windows by half their size from the chip's lower left,
# then adds a row along the top, a column along the right edge and a corner
# pair, so that the last windows end on the chip's edges. Windows that reach
# outside the chip box are dropped from its markers, and so from here.
def window_origins(start, length, size, step):
    count = max(1 + math.floor((length - size) / step), 1)
    base = [start + index * step for index in range(count)]
    backup = start + max(length - size, 0)
    needs_backup = length > size + (count - 1) * step
    return base, backup, needs_backup


def density_windows(box, size, step):
    xs, right, need_right = window_origins(box.left, box.width(), size, step)
    ys, top, need_top = window_origins(box.bottom, box.height(), size, step)
    windows = [(x, y) for y in ys for x in xs]
    if need_top:
        row = xs if len(xs) >= 2 else [xs[0], xs[0] + step]
        windows += [(x, top) for x in row]
    if need_right:
        column = ys if len(ys) >= 2 else [ys[0], ys[0] + step]
        windows += [(right, y) for y in column]
    if (need_top and box.width() > size) or (need_right and box.height() > size):
        windows += [(right, top), (right, top + step)]
    boxes = []
    for x, y in dict.fromkeys(windows):
        window = db.Box(x, y, x + size, y + size)
        if box.contains(window.p1) and box.contains(window.p2):
            boxes.append(window)
    return boxes


# SLITS
# Plates are drawn metal that survives an undersize and oversize by half the
# plate width. The deck checks, per connected plate that holds slits, slit area
# against plate area. A plate without a slit is not flagged by it. Only merged
# polygons whose box is a plate wide in both directions can hold one.
def slit_figure(layout, top, drawn_key, slit_key, candidates, plate_width):
    plate = round(plate_width / layout.dbu)
    large = [polygon.bbox() for polygon in candidates.each() if
             polygon.bbox().width() >= plate and polygon.bbox().height() >= plate]
    drawn_index = layout.find_layer(*drawn_key)
    slit_index = layout.find_layer(*slit_key)
    plates = db.Region()
    for box in large:
        drawn = db.Region(db.RecursiveShapeIterator(layout, top, drawn_index, box, True))
        plates += drawn.sized(-(plate // 2)).sized(plate // 2)
    plates.merge()
    worst = None
    without = 0
    for polygon in plates.each():
        plate_region = db.Region(polygon)
        slit_area = 0
        if slit_index is not None:
            slit = db.Region(db.RecursiveShapeIterator(layout, top, slit_index, polygon.bbox(), True))
            slit_area = (slit & plate_region).area()
        if slit_area == 0:
            without += 1
            continue
        ratio = slit_area / plate_region.area()
        worst = ratio if worst is None else min(worst, ratio)
    return plates.count(), worst, without


def measure_layer(job):
    path, top_name, name, windows, plate_width = job
    layout, top = read_layout(path, top_name)
    store = db.DeepShapeStore()
    spec = DENSITY_LAYERS[name]
    region, found = deep_region(layout, top, spec["add"], store)
    region.merge()
    dbu2 = layout.dbu * layout.dbu
    result = {"name": name, "found": spec["add"][0] in found, "windows": []}
    if name in SLIT_NAMES:
        result["slit"] = slit_figure(layout, top, spec["add"][0], spec["cut"][0], region, plate_width)
    cut, _ = deep_region(layout, top, spec["cut"], store)
    if not cut.is_empty():
        region -= cut
        region.merge()
    result["area"] = region.area() * dbu2
    if windows:
        copy = flat_copy(layout, region)
        for window in windows:
            result["windows"].append((window, area_in(copy, db.Box(*window)) * dbu2))
    return result


def percent(value):
    return f"{100.0 * value:.2f}"


def window_text(window, dbu):
    left, bottom, right, top = (value * dbu for value in window)
    return f"({left:.2f},{bottom:.2f})-({right:.2f},{top:.2f})"


def main():
    parser = argparse.ArgumentParser(description="Density figures of the kit's density deck for one GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has several")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one layer each")
    args = parser.parse_args()

    limits = kit_limits()
    layout, top = read_layout(args.gds, args.top)
    dbu = layout.dbu
    chip, chip_source = chip_region(layout, top)
    chip_box = chip.bbox()
    chip_area = chip.area() * dbu * dbu
    if chip_area <= 0:
        fail(f"{args.gds} has no area to measure against")

    rules = rule_list()
    window_sizes = {}
    for _, name, kind, _, window_key in rules:
        if window_key:
            size = round(float(limits[window_key]) / dbu)
            window_sizes[name] = size
    plate_width = float(limits["Slt_i_w"])

    jobs = []
    for name in DENSITY_LAYERS:
        windows = []
        if name in window_sizes:
            size = window_sizes[name]
            for window in density_windows(chip_box, size, size // 2):
                windows.append((window.left, window.bottom, window.right, window.top))
        jobs.append((args.gds, top.name, name, windows, plate_width))

    measured = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for result in pool.map(measure_layer, jobs):
            measured[result["name"]] = result

    missing = sorted(name for name in REQUIRED_DRAWN if not measured[name]["found"])
    if missing:
        fail(f"{args.gds} lacks the drawn layer of {', '.join(missing)}")

    # The deck divides by the part of each window that lies inside the chip.
    chip_areas = {}
    for name, result in measured.items():
        for window, _ in result["windows"]:
            if window not in chip_areas:
                chip_areas[window] = chip.area(db.Box(*window)) * dbu * dbu

    # TABLE
    print(f"density of {top.name} in {args.gds}")
    chip_corners = (chip_box.left, chip_box.bottom, chip_box.right, chip_box.top)
    print(f"chip area {chip_area:.2f} um2 from the {chip_source}, box {window_text(chip_corners, dbu)}")
    print()
    header = f"{'rule':<10} {'layer':<10} {'limit %':>10} {'figure %':>9}  {'result':<6} worst window (um)"
    print(header)
    print("-" * len(header))
    failures = 0
    for rule, name, kind, limit_key, _ in rules:
        limit = float(limits[limit_key])
        result = measured[name]
        place = ""
        if kind.startswith("global"):
            figure = result["area"] / chip_area
            passed = figure >= limit if kind == "global_min" else figure <= limit
        else:
            ratios = [(area / chip_areas[window], window) for window, area in result["windows"]]
            figure, window = min(ratios) if kind == "window_min" else max(ratios)
            place = window_text(window, dbu)
            # The deck flags a window whose density lies in the closed range.
            passed = figure > limit if kind == "window_min" else figure < limit
        sign = ">=" if kind.endswith("min") else "<="
        note = "" if result["found"] else "  (layer not drawn)"
        failures += 0 if passed else 1
        print(f"{rule:<10} {name:<10} {sign + ' ' + percent(limit):>10} {percent(figure):>9}  "
              f"{'pass' if passed else 'FAIL':<6} {place}{note}")

    slit_limit = float(limits["Slt_i"])
    for name in SLIT_LAYERS:
        plates, worst, without = measured[name]["slit"]
        rule = f"Slt.i_{SLIT_NAMES[name]}"
        if worst is None:
            figure = f"{'none':>9}"
            passed = True
        else:
            figure = f"{percent(worst):>9}"
            passed = worst >= slit_limit
        failures += 0 if passed else 1
        print(f"{rule:<10} {name:<10} {'>= ' + percent(slit_limit):>10} {figure}  "
              f"{'pass' if passed else 'FAIL':<6} {plates} plates over {plate_width:g} um, {without} without slits")

    print()
    print(f"{failures} of {len(rules) + len(SLIT_LAYERS)} rules fail; "
          f"{len(chip_areas)} windows of {window_sizes.get('Metal1', 0) * dbu:g} um per window rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
