import argparse
import os
import re
import sys

import klayout.db as db

# Metal fill in the kit's layer map: datatype 22 of each metal that the block owns
FILL_LAYERS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
]
FILL_DATATYPE = 22
GROUND_NET = "fill_ground"


def fail(message):
    sys.exit(f"fill_def: {message}")


def def_header(path):
    units = None
    masters = set()
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    if units is None:
        fail(f"{path} has no UNITS line")
    if not masters:
        fail(f"{path} has no placed components")
    return units, masters


# Fill shapes of the top cell, drawn there or in fill cells that the top cell
# places. Cells and macros of the DEF are skipped, so their own fill, if any,
# is left to their abstracts.
def fill_shapes(gds_path, masters, units):
    layout = db.Layout()
    layout.read(gds_path)
    scale = layout.dbu * units
    top = layout.top_cell()
    placed = [cell.cell_index() for cell in layout.each_cell() if cell.name in masters]
    shapes = {}
    for name, number in FILL_LAYERS:
        index = layout.find_layer(number, FILL_DATATYPE)
        found = []
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_cells(placed)
            while not iterator.at_end():
                polygon = iterator.shape().polygon
                if polygon is not None:
                    polygon = polygon.transformed(iterator.trans())
                    found.append([(round(point.x * scale), round(point.y * scale)) for point in polygon.each_point_hull()])
                iterator.next()
        shapes[name] = found
    return top.name, shapes


def rectangle(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2:
        return xs[0], ys[0], xs[1], ys[1]
    return None


def geometry(keyword_rect, keyword_polygon, layer, points):
    box = rectangle(points)
    if box:
        return f"{keyword_rect}{layer}( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"
    corners = " ".join(f"( {x} {y} )" for x, y in points)
    return f"{keyword_polygon}{layer}{corners}"


def fills_section(shapes):
    layers = [name for name, _ in FILL_LAYERS if shapes[name]]
    lines = [f"FILLS {len(layers)} ;"]
    for name in layers:
        lines.append(f"    - LAYER {name}")
        for points in shapes[name]:
            lines.append("      " + geometry("RECT ", "POLYGON ", "", points))
        lines.append("    ;")
    lines.append("END FILLS")
    return lines


# Fill tied to ground is the upper bound of floating fill: every coupling to
# it counts whole against the net beside it.
def ground_net(shapes):
    lines = [f"    - {GROUND_NET} + USE GROUND"]
    for name, _ in FILL_LAYERS:
        for points in shapes[name]:
            lines.append("      " + geometry("+ RECT ", "+ POLYGON ", name + " ", points))
    lines.append("    ;")
    return lines


def write_def(source, target, model, shapes):
    inserted = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if not inserted and line.startswith("SPECIALNETS "):
                count = int(line.split()[1])
                if model == "fills":
                    out.write("\n".join(fills_section(shapes)) + "\n\n")
                    out.write(line)
                else:
                    out.write(f"SPECIALNETS {count + 1} ;\n")
                    out.write("\n".join(ground_net(shapes)) + "\n")
                inserted = True
                continue
            out.write(line)
    if not inserted:
        fail(f"{source} has no SPECIALNETS section")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with the metal fill of a GDS's top cell added.")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("out_path")
    parser.add_argument("--model", choices=["fills", "ground"], default="fills")
    arguments = parser.parse_args()
    for path in (arguments.def_path, arguments.gds_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    units, masters = def_header(arguments.def_path)
    top, shapes = fill_shapes(arguments.gds_path, masters, units)
    total = sum(len(found) for found in shapes.values())
    for name, _ in FILL_LAYERS:
        print(f"fill_shapes {name} {len(shapes[name])}")
    print(f"fill_shapes total {total}")
    if total == 0:
        fail(f"no fill shape in the top cell {top} of {arguments.gds_path}")

    write_def(arguments.def_path, arguments.out_path, arguments.model, shapes)
    print(f"fill_def: {total} shapes of {top} added to {arguments.out_path} as {arguments.model}")


if __name__ == "__main__":
    main()
