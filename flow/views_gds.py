import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


size = None
with open(args.lef) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
            break
if size is None:
    fail(f"{args.lef} gives no size")

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"{args.gds}: top cells {tops}, expected {args.top} alone")

box = layout.cell(args.top).dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
        or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
    fail(f"{args.gds}: outline {box} differs from the abstract's {size[0]} x {size[1]} um")

print(f"views layout {args.gds}: top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells")
