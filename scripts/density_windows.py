#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import density_report as deck  # noqa: E402

# LAYERS
# (layer, window size key, floor key, ceiling key). The deck has window rules
# for Activ and Metal1 to Metal5 only. GatPoly takes Activ's window and the top
# metals the metals' window, so that every layer is read on one grid.
LAYERS = [
    ("Activ", "AFil_g_w", "AFil_g2", "AFil_g3"),
    ("GatPoly", "AFil_g_w", None, None),
    ("Metal1", "MFil_h_w", "MFil_h", "MFil_k"),
    ("Metal2", "MFil_h_w", "MFil_h", "MFil_k"),
    ("Metal3", "MFil_h_w", "MFil_h", "MFil_k"),
    ("Metal4", "MFil_h_w", "MFil_h", "MFil_k"),
    ("Metal5", "MFil_h_w", "MFil_h", "MFil_k"),
    ("TopMetal1", "MFil_h_w", None, None),
    ("TopMetal2", "MFil_h_w", None, None),
]


def fail(message):
    print(f"density_windows: {message}", file=sys.stderr)
    sys.exit(1)


def measure(job):
    path, top_name, name, windows = job
    layout, top = deck.read_layout(path, top_name)
    store = db.DeepShapeStore()
    store.threads = 1
    spec = deck.DENSITY_LAYERS[name]
    region, found = deck.deep_region(layout, top, spec["add"], store)
    region.merge()
    cut, _ = deck.deep_region(layout, top, spec["cut"], store)
    if not cut.is_empty():
        region -= cut
        region.merge()
    copy = deck.flat_copy(layout, region)
    dbu2 = layout.dbu * layout.dbu
    areas = [(window, deck.area_in(copy, db.Box(*window)) * dbu2) for window in windows]
    return name, spec["add"][0] in found, areas


def parse_window(text, dbu):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 4:
        fail(f"cannot read the window '{text}', give left,bottom,right,top in um")
    return tuple(round(value / dbu) for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has several")
    parser.add_argument("--threads", type=int, default=1, help="worker processes, one layer each")
    parser.add_argument("--window", action="append", default=[], help="left,bottom,right,top in um, reported for every layer")
    parser.add_argument("--min-margin", type=float, help="points that every layer's lowest window must keep over its floor")
    arguments = parser.parse_args()

    limits = deck.kit_limits()
    layout, top = deck.read_layout(arguments.gds, arguments.top)
    dbu = layout.dbu
    chip, chip_source = deck.chip_region(layout, top)
    chip_box = chip.bbox()
    if chip.area() <= 0:
        fail(f"{arguments.gds} has no area to measure against")

    # WINDOWS
    # Size from the kit's table, step half the size, as in the deck.
    named = [parse_window(text, dbu) for text in arguments.window]
    jobs = []
    grids = {}
    for name, size_key, _, _ in LAYERS:
        size = round(float(limits[size_key]) / dbu)
        boxes = deck.density_windows(chip_box, size, size // 2)
        if not boxes:
            fail(f"no {size * dbu:g} um window fits in the chip")
        windows = [(box.left, box.bottom, box.right, box.top) for box in boxes]
        grids[name] = (size, len(windows))
        jobs.append((arguments.gds, top.name, name, windows + [window for window in named if window not in windows]))

    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        measured = {name: (found, areas) for name, found, areas in pool.map(measure, jobs)}

    missing = sorted(name for name in deck.REQUIRED_DRAWN if not measured[name][0])
    if missing:
        fail(f"{arguments.gds} lacks the drawn layer of {', '.join(missing)}")

    # The deck divides by the part of each window inside the chip.
    inside = {}
    for _, areas in measured.values():
        for window, _ in areas:
            if window not in inside:
                inside[window] = chip.area(db.Box(*window)) * dbu * dbu

    # TABLE
    print(f"density windows of {top.name} in {arguments.gds}, chip box from the {chip_source}")
    header = (f"{'layer':<10} {'window':>7} {'count':>5} {'lowest %':>9} {'floor':>6} {'margin':>7}  "
              f"{'at (um)':<32} {'highest %':>9} {'ceiling':>7}  at (um)")
    print(header)
    print("-" * len(header))
    short = []
    for name, _, floor_key, ceiling_key in LAYERS:
        size, count = grids[name]
        found, areas = measured[name]
        ratios = [(area / inside[window], window) for window, area in areas[:count]]
        low, low_window = min(ratios)
        high, high_window = max(ratios)
        floor = float(limits[floor_key]) if floor_key else None
        ceiling = float(limits[ceiling_key]) if ceiling_key else None
        floor_text = f"{100 * floor:.0f}" if floor is not None else "none"
        margin_text = f"{100 * (low - floor):+.2f}" if floor is not None else ""
        ceiling_text = f"{100 * ceiling:.0f}" if ceiling is not None else "none"
        note = "" if found else "  (not drawn)"
        if arguments.min_margin is not None and floor is not None and found and 100 * (low - floor) < arguments.min_margin:
            short.append(f"{name} {100 * (low - floor):+.2f}")
        print(f"{name:<10} {size * dbu:7g} {count:5d} {100 * low:9.2f} {floor_text:>6} {margin_text:>7}  "
              f"{deck.window_text(low_window, dbu):<32} {100 * high:9.2f} {ceiling_text:>7}  "
              f"{deck.window_text(high_window, dbu)}{note}")

    for window in named:
        print()
        print(f"window {deck.window_text(window, dbu)}")
        for name, _, floor_key, _ in LAYERS:
            area = dict(measured[name][1])[window]
            ratio = area / inside[window]
            margin = f", {100 * (ratio - float(limits[floor_key])):+.2f} points over the floor" if floor_key else ""
            print(f"  {name:<10} {100 * ratio:6.2f} %{margin}")
    if arguments.min_margin is not None:
        print()
        if short:
            print(f"FAIL lowest window under {arguments.min_margin:g} points over the floor: {', '.join(short)}")
            return 1
        print(f"PASS every drawn layer's lowest window at least {arguments.min_margin:g} points over its floor")
    return 0


if __name__ == "__main__":
    sys.exit(main())
