import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--empty", default="", help="masters that have no layout, as a prefix")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# The LEF files are named with full paths, because the technology file counts its
# own from the DEF's folder, and a missing LEF loses every via without an error.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"{args.def_file} holds no design {args.top}")

# cell layouts in place of the LEF views
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    sources = [library.cell(cell.name) for library in libraries if library.has_cell(cell.name)]
    if sources:
        cell.clear()
        cell.copy_tree(sources[0])
        replaced += 1
    elif args.empty and cell.name.startswith(args.empty):
        cell.clear()
    else:
        missing.append(cell.name)
if missing:
    raise SystemExit(f"no layout for {', '.join(sorted(missing)[:10])}")

# The DEF reader draws the block's pins on the pin datatype only: copy them to the
# drawing datatype as well, so that the pins are metal to every deck.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

layout.write(args.output)
print(f"{args.output}: {replaced} cells from their layouts, top {top.name}, "
      f"{sum(1 for _ in top.each_inst())} instances")

# read it back, as a deck would
check = db.Layout()
check.read(args.output)
if not check.has_cell(args.top) or check.cell(args.top).child_instances() != top.child_instances():
    raise SystemExit(f"{args.output} does not read back as written")
print(f"{args.output} reads back: {check.cells()} cells, dbu {check.dbu} um")
