import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE TECHNOLOGY'S LAYER MAP
# LEF files are given with full paths, since the technology's own list counts from the DEF's
# folder and a DEF read from elsewhere would lose its vias.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# CELL LAYOUTS
# The DEF reader drew each cell from its LEF. Those shapes are cleared and the cells take their
# layouts from the library GDS instead. Vias stay as the DEF made them.
placed = [layout.cell(index) for index in top.called_cells()]
for cell in placed:
    if not cell.name.startswith("VIA"):
        cell.clear()
for path in args.cells:
    layout.read(path)

allowed = re.compile(args.allow_empty)
empty = sorted(cell.name for cell in placed if cell.bbox().empty() and not allowed.fullmatch(cell.name))
if empty:
    sys.exit(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
blank = sorted(cell.name for cell in placed if cell.bbox().empty())
if blank:
    print(f"left empty: {', '.join(blank)}")

# PINS
# Port shapes come from the DEF on the pin datatype of the technology's map (251), which is
# where the layout checks look for them, with a label on the same layer.
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 251]
pin_shapes = sum(top.shapes(index).size() for index in pin_layers)
if pin_shapes == 0:
    sys.exit("the top cell has no pin shapes")
print(f"{pin_shapes} pin shapes on {len(pin_layers)} layers")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
options.gds2_write_timestamps = False
top.write(args.out, options)
print(f"wrote {args.out}: {len(placed)} cells under {args.top}")
