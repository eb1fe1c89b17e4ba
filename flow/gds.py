"""GDS of a level from its final DEF: gds.py FINAL.def OUT.gds"""
import glob
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
design = os.environ["LEVEL"]
platform = os.environ["PLATFORM_DIR"]
merged = os.environ.get("GDS_MERGE", "").split()
# KLayout resolves a relative LEF path from the DEF's folder, and a macro
# whose LEF it cannot find becomes a dummy without a size, which places every
# mirrored copy a cell height off (top run 11's north row). The paths are
# made absolute here, and a missing one stops the stage.
macro_lefs = [os.path.abspath(name) for name in os.environ.get("GDS_LEFS", "").split()]
merged = [os.path.abspath(name) for name in merged]
for name in macro_lefs + merged:
    if not os.path.isfile(name):
        sys.exit(f"error: no file {name}")

# The fakerams ship no layout, so their cells stay empty and sign-off takes
# them as black boxes. Any other empty cell is an error.
allowed_empty = re.compile(r"fake.*")

# The kit's .lyt names its LEF relative to the DEF's folder, which would drop
# every via of a DEF written elsewhere with a warning only. The LEFs are
# given here by absolute path instead.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
) + [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28")] + macro_lefs
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"error: no cell {design} in {def_file}")

# Cell outlines from LEF are replaced by the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds"))
for name in cell_gds + merged:
    print(f"reading {name}")
    layout.read(name)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"warning: {cell.name} has no layout and stays empty")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"error: {errors} cells without layout")

output.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in output.each_cell())} cells")
