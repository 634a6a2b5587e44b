#!/usr/bin/env python3
"""Windows that sign-off's sampled DRC checked, read from the window files of its runs.

Each run's drc folder holds one flat GDS a window, with the shapes that reach into it.
The window of a file is the grid cell under the median centre of its shapes (see
window_of). Prints the count of each run and the windows (column, row) that no run
checked, and writes those to --output when it is given. The run folders are large, so
--write-draws keeps the windows of each run in a small record, and --draws reads such a
record in their place.
"""

import argparse
import glob
import json
import os
import statistics
import sys

import klayout.db as db

COLUMNS = 23
ROWS = 15


def window_of(path, width, height):
    """The window of one file: the grid cell under the median centre of its shapes.

    A file holds the shapes that reach into its window, whole or cut, and a few from
    further off (a sliver of a neighbouring cell), so the median of all shapes' centres
    is taken; shapes longer than a window and a half (straps that cross the die) are
    left out."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    step_x, step_y = width / COLUMNS, height / ROWS
    xs = []
    ys = []
    for index in layout.layer_indexes():
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() < 1.5 * step_x and box.height() < 1.5 * step_y:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        sys.exit(f"{path}: no shape smaller than a window")
    column = min(COLUMNS - 1, max(0, int(statistics.median(xs) / step_x)))
    row = min(ROWS - 1, max(0, int(statistics.median(ys) / step_y)))
    return column, row


def read_draws(path):
    """A record written by --write-draws: {run name: set of windows}."""
    draws = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                sys.exit(f"{path}:{number}: not 'run column row': {line.rstrip()}")
            column, row = int(fields[1]), int(fields[2])
            if column >= COLUMNS or row >= ROWS:
                sys.exit(f"{path}:{number}: window ({column}, {row}) is off the grid")
            draws.setdefault(fields[0], set()).add((column, row))
    return draws


def read_windows(path):
    """Windows listed one a line as 'column row', with # comments."""
    windows = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                sys.exit(f"{path}:{number}: not 'column row': {line.rstrip()}")
            windows.add((int(fields[0]), int(fields[1])))
    if not windows:
        sys.exit(f"{path}: no window")
    return windows


def read_run(run, width, height):
    """The windows of one finished sign-off DRC run, from its window files."""
    windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    report = os.path.join(run, "report.json")
    if not windows or not os.path.exists(report):
        sys.exit(f"{run}: no finished DRC run")
    with open(report) as handle:
        status = json.load(handle).get("checks", {}).get("drc", {}).get("status")
    if status not in ("pass", "fail"):
        sys.exit(f"{run}: the DRC check did not finish (status {status})")
    drawn = {window_of(path, width, height) for path in windows}
    if len(drawn) != len(windows):
        sys.exit(f"{run}: {len(windows)} window files name only {len(drawn)} windows")
    return drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="out folders of signoff run --only drc")
    parser.add_argument("--draws", help="a record of earlier draws, as --write-draws writes it")
    parser.add_argument("--write-draws", help="write every draw read, run by run, to this record")
    parser.add_argument("--width", type=float, help="die width in um (needed with run folders)")
    parser.add_argument("--height", type=float, help="die height in um (needed with run folders)")
    parser.add_argument("--output", help="write the windows that no run checked to this file")
    parser.add_argument("--within", help="count only the windows of this file ('column row' lines)")
    args = parser.parse_args()
    if args.runs and (args.width is None or args.height is None):
        sys.exit("run folders need --width and --height")
    if not args.runs and not args.draws:
        sys.exit("nothing to read: give run folders, --draws or both")

    draws = read_draws(args.draws) if args.draws else {}
    for run in args.runs:
        name = os.path.basename(run.rstrip("/"))
        if name in draws:
            sys.exit(f"{run}: {name} is in the record already")
        draws[name] = read_run(run, args.width, args.height)

    read = dict(draws)
    grid = [(column, row) for row in range(ROWS) for column in range(COLUMNS)]
    if args.within:
        wanted = read_windows(args.within)
        grid = [window for window in grid if window in wanted]
        draws = {name: drawn & wanted for name, drawn in draws.items()}

    checked = {}
    for name, drawn in draws.items():
        new = drawn - set(checked)
        for window in drawn:
            checked.setdefault(window, name)
        print(f"{name}: {len(drawn)} windows, {len(new)} not checked before, {len(checked)} in all")

    if args.write_draws:
        with open(args.write_draws, "w") as record:
            record.write("# generated by flow/drc_drawn.py: the windows (column row) that each sign-off DRC\n")
            record.write("# run checked, in the order read\n")
            for name, drawn in read.items():
                for column, row in sorted(drawn, key=lambda window: (window[1], window[0])):
                    record.write(f"{name} {column} {row}\n")

    missing = [window for window in grid if window not in checked]
    if args.output:
        with open(args.output, "w") as output:
            output.write("# generated by flow/drc_drawn.py: windows (column row) that none of these sign-off DRC\n")
            output.write(f"# runs checked: {' '.join(draws)}\n")
            for column, row in missing:
                output.write(f"{column} {row}\n")
    print(f"{len(checked)} of {len(grid)} windows checked, {len(missing)} not checked:")
    print(", ".join(f"({column}, {row})" for column, row in missing))


if __name__ == "__main__":
    main()
