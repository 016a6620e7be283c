# ===================================================================
# gds.py : stream the routed DEF with cell and SRAM layouts
# ===================================================================

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) of the platform")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", default="fdc")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ===================================================================
# DEF with the platform's layer map
# ===================================================================
# The LEF files are given by absolute path. The technology's own list
# is relative to the DEF's folder, and a DEF streamed from elsewhere
# then loses its vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ===================================================================
# Cell and macro layouts
# ===================================================================
# Every cell and macro that the DEF places is emptied of its LEF
# abstract and takes its drawn layout from the kit's GDS. Via cells
# keep their shapes.
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in masters:
        placed.add(cell.name)
        cell.clear()

for path in args.gds:
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(path, gds_options)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    sys.exit("gds: no layout for " + " ".join(empty))

# Cells that the GDS files bring and the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ===================================================================
# Pin shapes
# ===================================================================
# The DEF's pins come out on the pin datatype only. The DRC and LVS
# decks read metal on the drawing datatype, so each pin is copied there.
copied = 0
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != PIN_DATATYPE:
        continue
    source = layout.layer(info.layer, PIN_DATATYPE)
    target = layout.layer(info.layer, DRAWING_DATATYPE)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

layout.write(args.out)
print(f"gds: {args.out}: {len(placed)} cell masters, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
