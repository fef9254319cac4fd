# GDS from the final DEF

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
args = parser.parse_args()

# Layer map from the platform's technology. Its LEF paths count from the DEF's folder,
# so give the reader absolute paths instead, or the vias go missing with only a warning.
tech = db.Technology()
tech.load(args.lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")
print(f"stream: read {args.def_file}, {top.child_instances()} instances in {args.top}")

# Empty the cells that came from LEF so the cell libraries' layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep only the design's tree
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"stream: {cell.name} has no layout and stays an empty cell")
    else:
        print(f"stream: ERROR {cell.name} has no layout")
        errors += 1

# The wiring must have come through with its vias
via_cells = [cell for cell in result.each_cell() if cell.name.startswith("VIA")]
via_count = 0
for instance in result_top.each_inst():
    if instance.cell.name.startswith("VIA"):
        via_count += instance.size()
print(f"stream: {len(via_cells)} via cells, {via_count} via instances in {args.top}")
if via_count == 0:
    print("stream: ERROR the layout has no vias")
    errors += 1

if errors:
    sys.exit(f"stream: {errors} errors, {args.out} not written")
# The make rule writes to a temporary name, so the format is given rather than taken from it
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(args.out, save_options)
print(f"stream: wrote {args.out}")
