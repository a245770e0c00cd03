import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Markers per rule in KLayout report databases; any marker, or a report that
# can't be read, fails. With --gds and --macro, each rule's markers are also
# split by whether their first point lies inside an instance of a listed macro
# in the layout's top cell, which needs the klayout module.
parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="*")
parser.add_argument("--gds")
parser.add_argument("--macro", action="append", default=[])
args = parser.parse_args()
if not args.reports:
    sys.exit("drc: no report given")
if bool(args.gds) != bool(args.macro):
    sys.exit("drc: --gds and --macro go together")

boxes = []
if args.gds:
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    for inst in layout.top_cell().each_inst():
        if inst.cell.name in args.macro:
            boxes.append(inst.dbbox())
    if not boxes:
        sys.exit(f"drc: no instance of {' '.join(args.macro)} in {args.gds}")
    print(f"drc macros {len(boxes)} instances of {' '.join(args.macro)}")

point = re.compile(r"\(?(-?[\d.]+),(-?[\d.]+)")
counts = Counter()
inside = Counter()
for path in args.reports:
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"drc: {path} has no items section")
    for item in items.findall("item"):
        rule = item.findtext("category", "?").strip("'")
        counts[rule] += 1
        if boxes:
            value = item.findtext("values/value", "")
            match = point.search(value)
            if not match:
                sys.exit(f"drc: {path}: marker of {rule} without a point: {value!r}")
            x, y = float(match.group(1)), float(match.group(2))
            if any(box.contains(db.DPoint(x, y)) for box in boxes):
                inside[rule] += 1
for rule, count in sorted(counts.items()):
    if boxes:
        print(f"drc rule {rule} {count} ({inside[rule]} inside the macros)")
    else:
        print(f"drc rule {rule} {count}")
summary = f"drc markers {sum(counts.values())} in {len(args.reports)} reports"
if boxes:
    summary += f", {sum(inside.values())} inside the macros"
print(summary)
sys.exit(1 if counts else 0)
