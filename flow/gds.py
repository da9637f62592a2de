"""Phasmid-DTU GDS from the final DEF and the cells' layouts."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the LEFs named by absolute path
# The technology file names its LEFs relative to the DEF's folder, and a DEF
# streamed from elsewhere would lose its vias with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")
print(f"read {args.def_file}: {top.child_instances()} instances under {args.top}")

# Replace every cell's abstract with its layout
used = {layout.cell(index).name for index in top.called_cells()}
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, replace)
    print(f"merged {gds}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every cell placed has a layout
empty = sorted(
    name for name in used
    if not name.startswith("VIA") and layout.cell(name).is_empty() and not layout.cell(name).child_cells()
)
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")
print(f"{len(used)} cells have their layouts")

# Draw the top cell's pins on the drawing layers too
# Pins come from the DEF on datatype 16 only, and the wires that end on them
# would otherwise stop short in the GDS.
copied = 0
for info in layout.layer_infos():
    if info.datatype != 16 or info.layer < 67 or info.layer > 72:
        continue
    pin = layout.layer(info)
    drawing = layout.layer(info.layer, 20)
    for shape in top.shapes(pin).each():
        if shape.is_text():
            continue
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"copied {copied} pin shapes to the drawing layers")

layout.write(args.out)
print(f"wrote {args.out}")
