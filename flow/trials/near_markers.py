"""Trial script, outside the flow and CI: how many markers of a KLayout
report database lie near the detailed router's markers, by rule, as slice
run 28's record and flow/metal_gaps.drc's header count them:

  near_markers.py ROUTE_DRC.rpt REPORT.lyrdb [DISTANCE_UM]

A marker is near when the Manhattan distance from its first point to a
router marker's box is DISTANCE_UM (0.5) or less; markers in a cell named
VIA_* are left out.
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
limit = float(sys.argv[3]) if len(sys.argv) == 4 else 0.5
boxes = []
with open(sys.argv[1]) as handle:
    for block in handle.read().split("violation type:")[1:]:
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not match:
            sys.exit(f"cannot read a router marker's box: {block[:80]!r}")
        boxes.append(tuple(float(v) for v in match.groups()))
if not boxes:
    sys.exit("no router marker")
counts = collections.defaultdict(lambda: [0, 0])
for item in ET.parse(sys.argv[2]).getroot().iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if (item.findtext("cell") or "").strip("'").startswith("VIA_"):
        continue
    x, y = (float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", item.find("values/value").text.split(":", 1)[-1])[:2])
    distance = min(max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]) for b in boxes)
    counts[rule][distance <= limit] += 1
print(f"{len(boxes)} router markers; markers within {limit} um of one, and further")
for rule in sorted(counts):
    print(f"{rule:<20} near {counts[rule][1]:7d}  further {counts[rule][0]:7d}")
