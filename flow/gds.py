import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts to merge")
parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, and a
# missing LEF costs the vias with only a warning, so the paths are given here.
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} has no cell {args.top}")

# cell views from the DEF are replaced by their layouts, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name in args.empty:
        print(f"WARNING: macro {cell.name} has no layout and stays empty")
    elif cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout or parent, {args.out} not written")

merged.write(args.out)
print(f"{args.out}: {merged.cells()} cells")
