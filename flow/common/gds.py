# ============================================================================
# gds.py : GDS of a routed level from its DEF and cell layouts
# ============================================================================

import argparse
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--block", action="append", default=[],
                    help="GDS of a hardened block placed in the DEF")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------
# The layer map and the DEF options come from the kit's technology file. Its
# LEF paths count from the DEF's folder, and a missing LEF costs the vias
# with only a warning, so the LEFs are given here by full path.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config  = options.lefdef_config
config.lef_files             = args.lef
config.paths_relative_to_cwd = True

# Cells come from the kit's layouts, never from their LEF abstracts.
cell_layouts = []
for path in args.gds:
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts         = cell_layouts
config.macro_resolution_mode = 2

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# The DEF reader leaves each block an empty cell. The block's GDS is read
# into the same layout, with every cell that is already there (the kit's
# cells, vias) taken as it is, so that no cell appears twice under a second
# name. The block's instances then move to its own top cell.
for path in args.block:
    block_layout = db.Layout()
    block_layout.read(path)
    names = [cell.name for cell in block_layout.top_cells()]
    placeholders = {}
    for name in names:
        placeholder = layout.cell(name)
        if placeholder is None:
            sys.exit(f"{path}: the DEF places no cell {name}")
        placeholder.name = f"{name}__placeholder"
        placeholders[name] = placeholder

    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)

    for name, placeholder in placeholders.items():
        block = layout.cell(name)
        for parent_index in list(placeholder.each_parent_cell()):
            parent = layout.cell(parent_index)
            for inst in list(parent.each_inst()):
                if inst.cell_index == placeholder.cell_index():
                    inst.cell_index = block.cell_index()
        placeholder.delete()

# Every instantiated cell must have a layout: an empty one means a cell
# that no GDS holds.
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"cells without layout: {' '.join(empty)}")

layout.write(args.output)
print(f"{args.output}: top {top.name}, {top.child_instances()} instances, "
      f"{layout.cells()} cells")
