# ------------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts into one GDS
# ------------------------------------------------------------------------------

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Routed layout, with the LEF views as placeholders for every cell
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# Each placeholder is emptied and filled from the cell layouts, which merge
# into cells of the same name.
names = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    names.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in names:
        cell.clear()
for path in args.gds:
    layout.read(path)

# Cells that the kit has no layout for keep their LEF view; only vias may
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name not in names and not cell.name.startswith(("via", "VIA")):
        print(f"note: {cell.name} keeps its LEF view")

# The DEF writes port shapes on the pin datatype only; the metal itself must
# also stand on the drawing datatype, or the port wires end short of the edge.
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pin))

# Cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
layout.write(args.output)
print(f"wrote {args.output}: {layout.cells()} cells")
