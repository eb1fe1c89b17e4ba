"""Trial script, outside the flow and CI: bins of a congestion map and of
the cell list, as slice run 28's record gives them.

  map_bins.py heat HEAT.csv [X0 Y0 X1 Y1]
                                 gcells at 95% or more in 20 um bins, and
                                 mean use in 10 um bins; with a box (um),
                                 its gcells, their mean use and those at
                                 90% or more
  map_bins.py cells CELLS.txt    cell area share and signal pins per um2 in
                                 5 um bins, macros and fill left out

HEAT.csv comes from flow/trials/congestion_map.tcl, CELLS.txt from
flow/trials/cell_list.tcl.
"""
import collections
import csv
import sys


def heat(path, *box):
    full = collections.Counter()
    use = collections.defaultdict(list)
    inside = []
    with open(path) as handle:
        for row in csv.reader(handle):
            try:
                x0, y0, x1, y1, value = (float(v) for v in row[:5])
            except ValueError:
                continue  # the header
            if box and x0 >= box[0] and y0 >= box[1] and x1 <= box[2] and y1 <= box[3]:
                inside.append(value)
            if value >= 95:
                full[(int(x0 // 20) * 20, int(y0 // 20) * 20)] += 1
            use[(int(x0 // 10) * 10, int(y0 // 10) * 10)].append(value)
    print("gcells at 95% or more, 20 um bins (rows: y from; columns: x from)")
    for y in range(240, -1, -20):
        print(f"{y:4d} " + " ".join(f"{full[(x, y)]:4d}" for x in range(0, 221, 20)))
    print("mean use %, 10 um bins")
    for y in range(250, -1, -10):
        print(f"{y:4d} " + " ".join(f"{sum(use[(x, y)]) / max(1, len(use[(x, y)])):3.0f}" for x in range(0, 221, 10)))
    if box:
        print(f"box {box}: {len(inside)} gcells, mean use {sum(inside) / max(1, len(inside)):.1f}%, "
              f"{sum(1 for v in inside if v >= 90)} at 90% or more")


def cells(path):
    area = collections.Counter()
    pins = collections.Counter()
    with open(path) as handle:
        for line in handle:
            name, master, block, x0, y0, x1, y1, count = line.split()
            if block == "1" or master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            key = (int((x0 + x1) / 2 // 5) * 5, int((y0 + y1) / 2 // 5) * 5)
            area[key] += (x1 - x0) * (y1 - y0)
            pins[key] += int(count)
    print("cell area % and signal pins per um2, 5 um bins (rows: y from; columns: x from)")
    for y in range(250, -1, -5):
        print(f"{y:4d} " + " ".join(f"{100 * area[(x, y)] / 25:3.0f}/{pins[(x, y)] / 25:2.0f}" for x in range(0, 221, 5)))


if len(sys.argv) not in (3, 7) or sys.argv[1] not in ("heat", "cells") \
        or (sys.argv[1] == "cells" and len(sys.argv) != 3):
    sys.exit(__doc__)
if sys.argv[1] == "heat":
    heat(sys.argv[2], *(float(v) for v in sys.argv[3:]))
else:
    cells(sys.argv[2])
