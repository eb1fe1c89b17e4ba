"""Writes the design-rule check's two test layouts: make_cases.py OUT_DIR

good.gds (top cell 'good'): wires of M1 to M4 at the kit's minimum width
and spacing, which break none of the rules that flow/check_drc.py judges.
bad.gds (top cell 'bad'): the same wires and, each in a place of its own,
an M1, an M2 and an M3 wire whose end (an 18 nm edge) stands 15 nm from
another wire's side, and an M4 wire with a bend. The kit's flow deck
measures none of the three gaps as M1.S.1 to M3.S.1, since each touches a
short edge; the project's own deck must find all three, and the kit's deck
the bend (M4.AUX.3).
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
