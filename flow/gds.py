#!/usr/bin/env python3
# ============================================================================
# gds.py : GDS of a routed level from its DEF
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", default="", help="LEF files beside the kit's")
parser.add_argument("--gds", default="", help="GDS of blocks, read before the kit's cells")
parser.add_argument("--empty", default="", help="cells that may stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The platform's technology file gives the layer map. Its LEF path counts
# from the DEF's folder, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
lef_files += [os.path.abspath(path) for path in args.lef.split()]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
block_gds = [os.path.abspath(path) for path in args.gds.split()]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"no cell {args.design} in {args.def_file}")

# Cells keep their names and lose the LEF's abstract; vias keep the DEF's
# shapes
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# A block's GDS brings its own tree, kit cells and vias included. The top's
# DEF can name a via as the block does but draw it otherwise, so the top's
# own via of such a name is renamed first
for path in block_gds:
    block = db.Layout()
    block.read(path)
    block_names = {cell.name for cell in block.each_cell()}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA") and cell.name in block_names:
            cell.name = f"{args.design}_{cell.name}"
    layout.read(path)

# Each kit cell takes the library's layout once, so a cell that a block's
# GDS filled too is cleared first
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None:
            target.clear()
    layout.read(path)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.design)
result_top.copy_tree(top)

allowed = re.compile(args.empty) if args.empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != result_top.cell_index():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}: a black box")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
instances = sum(1 for _ in result_top.each_inst())
print(f"{args.design}: {instances} instances in the top cell, {result.cells()} cells")
if errors:
    sys.exit(f"{errors} cells without layout")

result.write(args.out)
print(f"wrote {args.out}")
