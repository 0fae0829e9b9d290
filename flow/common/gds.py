"""GDS of a routed layout, with the hardened blocks it places"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="pattern of the cells that may have no layout")
parser.add_argument("--out", required=True)
parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks, each with its block as top cell")
args = parser.parse_args()

# Name the LEF files outright, because the technology file's own list counts from the DEF's folder and loses the vias
# without an error when the DEF lies elsewhere
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False

# Take every cell as a reference into the cells' GDS, not as drawn from its LEF
config.macro_resolution_mode = 2
config.macro_layout_files = args.gds
options.lefdef_config = config

print(f"Reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: {args.def_file} has no cell {args.top}")

# Fill each hardened block's cell from its own GDS. The reader leaves a block's cell empty even where its layout is
# named among the cells' layouts, so the block's GDS is read over it; the kit's cells in it are the same as ours.
empty_cells = {layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()}
block_cells = set()
for path in args.blocks:
    print(f"Reading {path}")
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    block_layout = db.Layout()
    block_layout.read(path)
    block_cells.update(cell.name for cell in block_layout.top_cells())
    layout.read(path, block_options)

# Move each instance of a block that was empty when the DEF was read, since its turned placement was taken about an
# empty box: the DEF's location is the lower-left corner of the placed block
for instance in top.each_inst():
    name = instance.cell.name
    if name not in block_cells or name not in empty_cells:
        continue
    turn = db.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)
    corner = instance.cell.bbox().transformed(turn).p1
    instance.trans = db.Trans(instance.trans.rot, instance.trans.is_mirror(), instance.trans.disp - db.Vector(corner))
    print(f"Block {name} placed at {instance.bbox().p1} {instance.trans}")

# Refuse cells without layout, but for those allowed to stay empty
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty, allowed_empty = [], []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        allowed_empty.append(cell.name)
    else:
        empty.append(cell.name)
for name in sorted(allowed_empty):
    print(f"Cell {name} has no layout and is left as an empty cell")
if empty:
    sys.exit(f"error: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:20])}")

# Write the top cell and what it calls, nothing else
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"Wrote {args.out}: {len(top.called_cells())} cells under {args.top}")
