"""Writes the design-rule check's two test layouts: make_cases.py OUT_DIR

good.gds (top cell 'good'): wires of M1 to M4 at the kit's minimum width
and spacing, which break none of the rules that flow/check_drc.py judges.
Both hold two M2 wires end to end, two 30 nm wide M3 wires end to end and
an M2 wire whose end faces another's side: 31, 27 and 25 nm apart in
good.gds, the least gaps that S.4-5 (edges of 24 nm or less), S.3 (edges
of 24 to 36 nm) and S.2 (a short edge against a long one) allow.
bad.gds (top cell 'bad'): the same wires and, each in a place of its own,
an M1, an M2 and an M3 wire whose end (an 18 nm edge) stands 15 nm from
another wire's side, and an M4 wire with a bend; its M2 wire ends stand
26 nm apart, its M3 wire ends 25 nm and its M2 wire's end 22 nm from the
other's side. The kit's flow deck measures none of the first three gaps as
M1.S.1 to M3.S.1, since each touches a short edge, nor the wire ends as
S.4-5, S.3 or S.2, since each wire also has long edges; the project's own
deck must find all six, and the kit's deck the bend (M4.AUX.3).
"""
import os
import sys

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0)}


def write(path, name, faults):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    index = {layer: layout.layer(*number) for layer, number in LAYERS.items()}
    # Two parallel wires a layer, 18 nm wide (24 on M4) at their minimum gap
    for row, layer in enumerate(("M1", "M2", "M3")):
        y = row * 3000
        top.shapes(index[layer]).insert(db.Box(0, y, 18, y + 1000))
        top.shapes(index[layer]).insert(db.Box(36, y, 54, y + 1000))
    top.shapes(index["M4"]).insert(db.Box(0, 9000, 2000, 9024))
    top.shapes(index["M4"]).insert(db.Box(0, 9048, 2000, 9072))
    # Wire ends facing each other: M2 18 nm wide, M3 30 nm wide
    m2_gap, m3_gap, side_gap = (26, 25, 22) if faults else (31, 27, 25)
    top.shapes(index["M2"]).insert(db.Box(3000, 3000, 3018, 3500))
    top.shapes(index["M2"]).insert(db.Box(2800, 3500 + side_gap, 3200, 3518 + side_gap))
    top.shapes(index["M2"]).insert(db.Box(0, 13000, 500, 13018))
    top.shapes(index["M2"]).insert(db.Box(500 + m2_gap, 13000, 1000 + m2_gap, 13018))
    top.shapes(index["M3"]).insert(db.Box(3000, 0, 3030, 500))
    top.shapes(index["M3"]).insert(db.Box(3000, 500 + m3_gap, 3030, 1000 + m3_gap))
    if faults:
        # A wire's end 15 nm below another wire's side
        for row, layer in enumerate(("M1", "M2", "M3")):
            y = row * 3000
            top.shapes(index[layer]).insert(db.Box(1200, y, 1218, y + 500))
            top.shapes(index[layer]).insert(db.Box(1000, y + 515, 1400, y + 533))
        # An M4 wire that bends up
        top.shapes(index["M4"]).insert(db.Polygon([
            db.Point(0, 11000), db.Point(1000, 11000), db.Point(1000, 11400),
            db.Point(976, 11400), db.Point(976, 11024), db.Point(0, 11024)]))
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "good.gds"), "good", faults=False)
write(os.path.join(out, "bad.gds"), "bad", faults=True)
