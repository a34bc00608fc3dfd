# Final layout to GDS

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the layer map of the technology
# LEF paths are given whole, because the technology file counts them from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lefs]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
print(f"gds: read {args.def_file}")

# Empty every cell but the top and the vias, so that the cells take their layout from GDS
top = layout.cell(args.top)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Add the standard cells
for path in args.cells:
    layout.read(path)
    print(f"gds: cells from {path}")

# Add each hardened block
# The block's own vias are renamed, so that they never meet a via of the same name at this level. The block's
# cells then replace the empty ones.
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.blocks:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{block_top.name}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        block.write(renamed)
        layout.read(renamed, replace)
    print(f"gds: block {block_top.name} from {path}")

# Keep only the tree under the top
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

# Check for cells without layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != args.top:
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"gds: {errors} cells have no layout")

result.write(args.out)
print(f"gds: wrote {args.out}")
