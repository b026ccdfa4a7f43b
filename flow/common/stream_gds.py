import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--empty", default="", help="cells that may stay without layout")
parser.add_argument("--top", required=True)
parser.add_argument("output")
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config

# lef and gds paths come whole, since relative ones count from the folder of the def; every macro takes its
# layout from the gds files, since the partition's abstract carries no FOREIGN statement
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: the def holds no cell {args.top}")

# every placed master must have drawn content, apart from the named abstracts
allowed = re.compile(args.empty) if args.empty else None
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed is None or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit(f"stream: {len(missing)} masters have no layout, such as {', '.join(sorted(missing)[:5])}")

layout.cleanup()
layout.write(args.output)
print(f"stream: {args.output}, {layout.cells()} cells, top {args.top}, "
      f"{sum(1 for _ in top.each_inst())} instances")
