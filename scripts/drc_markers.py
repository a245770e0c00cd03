import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Markers per rule in KLayout report databases; any marker, or a report that
# can't be read, fails.
counts = Counter()
for path in sys.argv[1:]:
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"drc: {path} has no items section")
    for item in items.findall("item"):
        counts[item.findtext("category", "?").strip("'")] += 1
if not sys.argv[1:]:
    sys.exit("drc: no report given")
for rule, count in sorted(counts.items()):
    print(f"drc rule {rule} {count}")
print(f"drc markers {sum(counts.values())} in {len(sys.argv) - 1} reports")
sys.exit(1 if counts else 0)
