#!/usr/bin/env python3
import argparse
import re
import sys
import time

import klayout.db as db


def metal_layers(stream_map):
    # Every layer that the stream map gives a routing or cut layer of the LEF.
    numbers = set()
    with open(stream_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or line.startswith("#"):
                continue
            if re.fullmatch(r"(Top)?(Metal|Via)\d", fields[0]):
                numbers.add(int(fields[2]))
    return numbers


def kit_layers(layer_properties):
    layers = []
    with open(layer_properties) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        layers.append((name, layer, datatype))
    return layers


def base_layers(layers):
    # The layer properties list the process layers in their order in the stack,
    # so everything before Metal1 is a base layer, with every datatype of it.
    names = [name.split(".")[0] for name, _, _ in layers]
    if "Metal1" not in names:
        return []
    return layers[:names.index("Metal1")]


def flat_counts(layout):
    # Shapes of each layer as flattened, from each cell's own shapes times its
    # number of placements under the top cell.
    top = layout.top_cell()
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        for cell, count in placements.items():
            total += layout.cell(cell).shapes(index).size() * count
        counts[(info.layer, info.datatype)] = total
    return counts


def layer_index(layout, layer, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype == datatype:
            return index
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Compare every layer below Metal1, and every other layer outside the metal stack, "
        "of two GDS files, flattened.")
    parser.add_argument("reference", help="GDS whose base layers must be kept")
    parser.add_argument("layout", help="GDS under check")
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    args = parser.parse_args()
    start = time.time()

    metals = metal_layers(args.map)
    layers = kit_layers(args.layers)
    base = base_layers(layers)
    if not metals or not base:
        sys.exit("base layers: no layers read from %s or %s" % (args.map, args.layers))
    base_keys = {(layer, datatype) for _, layer, datatype in base}
    names = {(layer, datatype): name for name, layer, datatype in layers}

    reference = db.Layout()
    reference.read(args.reference)
    layout = db.Layout()
    layout.read(args.layout)
    if abs(reference.dbu - layout.dbu) > 1e-12:
        sys.exit("base layers: database units differ (%g, %g)" % (reference.dbu, layout.dbu))
    if reference.top_cell().name != layout.top_cell().name:
        sys.exit("base layers: top cells differ (%s, %s)" % (reference.top_cell().name, layout.top_cell().name))

    reference_counts = flat_counts(reference)
    layout_counts = flat_counts(layout)

    # LAYERS TO COMPARE
    # Base layers as the kit lists them, then any other layer outside the metal
    # stack that either file holds (markers, labels, boundaries).
    present = set(reference_counts) | set(layout_counts)
    others = sorted(key for key in present if key[0] not in metals and key not in base_keys)
    compared = [key for key in sorted(base_keys) if key in present] + others

    # XOR BY TILES
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    differences = {}
    for number, (layer, datatype) in enumerate(compared):
        for label, source in (("a", reference), ("b", layout)):
            index = layer_index(source, layer, datatype)
            if index is None:
                index = source.layer(layer, datatype)
            processor.input("%s%d" % (label, number), source.top_cell().begin_shapes_rec(index))
        differences[(layer, datatype)] = db.Region()
        processor.output("x%d" % number, differences[(layer, datatype)])
        processor.queue("_output(x{0}, _tile & (a{0} ^ b{0}))".format(number))
    processor.execute("base layer compare")

    # REPORT
    status = 0
    print("%-26s %8s %12s %12s %10s %14s  %s" % ("layer", "gds", "reference", "layout", "xor", "xor_um2", "result"))
    for key in compared:
        name = names.get(key, "unnamed") + ("" if key in base_keys else " (other)")
        count_a = reference_counts.get(key, 0)
        count_b = layout_counts.get(key, 0)
        xor = differences[key]
        xor.merge()
        area = xor.area() * layout.dbu * layout.dbu
        if key not in reference_counts or key not in layout_counts:
            result = "MISSING in " + ("layout" if key in reference_counts else "reference")
        elif count_a != count_b or not xor.is_empty():
            result = "DIFFERS"
        else:
            result = "equal"
        if result != "equal":
            status = 1
        print("%-26s %8s %12d %12d %10d %14.3f  %s"
              % (name, "%d/%d" % key, count_a, count_b, xor.count(), area, result))
        if not xor.is_empty():
            for polygon in list(xor.each())[:5]:
                box = polygon.bbox()
                print("  at (%.3f, %.3f) to (%.3f, %.3f) um" % (box.left * layout.dbu, box.bottom * layout.dbu,
                                                             box.right * layout.dbu, box.top * layout.dbu))

    # A compare that found none of the device layers has compared nothing.
    required = [key for key in base_keys if names[key] in ("Activ.drawing", "GatPoly.drawing", "Cont.drawing")]
    empty = [names[key] for key in required if reference_counts.get(key, 0) == 0 or layout_counts.get(key, 0) == 0]
    if len(required) != 3 or empty:
        print("base layers: empty compare, no shapes on %s" % (", ".join(empty) or "the device layers"))
        status = 1

    base_shapes = sum(reference_counts.get(key, 0) for key in base_keys)
    print("base layers: %d layers compared (%d below Metal1, %d others), %d base shapes in the reference, %.0f s"
          % (len(compared), len(compared) - len(others), len(others), base_shapes, time.time() - start))
    print("base layers: %s" % ("pass" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
