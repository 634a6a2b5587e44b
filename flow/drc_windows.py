#!/usr/bin/env python3
"""Runs the platform's DRC deck on listed windows of the GDS.

The die is cut into the same grid of 23 x 15 windows that sign-off samples. Each listed
window is clipped with a halo, flattened and run through the deck on its own, and only
markers whose centre lies inside the window count. A marker fails the run unless its
rule also has markers in the reference lists given, the lists that sign-off wrote for
the windows it drew and does not judge.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

COLUMNS = 23
ROWS = 15


def macro_cover(def_path, lef_paths):
    """Share of each window that macros cover."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    boxes = []
    for match in re.finditer(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if match.group(1) not in sizes:
            continue
        macro_width, macro_height = sizes[match.group(1)]
        if match.group(4) in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        boxes.append((x, y, x + macro_width, y + macro_height))
    if not boxes:
        sys.exit(f"{def_path}: no macro of {', '.join(sizes)} placed")
    step_x, step_y = width / COLUMNS, height / ROWS
    cover = {}
    for column in range(COLUMNS):
        for row in range(ROWS):
            x0, y0 = column * step_x, row * step_y
            x1, y1 = x0 + step_x, y0 + step_y
            area = sum(max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
                       for bx0, by0, bx1, by1 in boxes)
            cover[(column, row)] = area / (step_x * step_y)
    return cover, (width, height)


def clip(gds, top, box, halo, output, inject):
    layout = db.Layout()
    layout.read(gds)
    source = layout.cell(top)
    if source is None:
        sys.exit(f"{gds}: no cell {top}")
    outer = db.DBox(box.left - halo, box.bottom - halo, box.right + halo, box.top + halo).to_itype(layout.dbu)
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(top)
    for index in layout.layer_indexes():
        region = db.Region(source.begin_shapes_rec_touching(index, outer)) & db.Region(outer)
        if not region.is_empty():
            cell.shapes(flat.layer(layout.get_info(index))).insert(region)
    if inject:
        # two M5 bars 5 nm apart in the middle of the window, for the check's own test
        layer = flat.layer(db.LayerInfo(*inject))
        middle = box.center()
        for offset in (-0.0245, 0.0245):
            bar = db.DBox(middle.x - 1.0, middle.y + offset - 0.012, middle.x + 1.0, middle.y + offset + 0.012)
            cell.shapes(layer).insert(bar.to_itype(flat.dbu))
    flat.write(output)


def rule_of(category):
    # The deck names some rules only in their description, and repeats others in the
    # name; sign-off's lists give the bare rule.
    text = category.name().strip() or category.description.split(":")[0].strip()
    text = text.split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


def run_window(job):
    name, box, args = job
    gds = os.path.abspath(os.path.join(args.work, f"{name}.gds"))
    report = os.path.abspath(os.path.join(args.work, f"{name}.lyrdb"))
    clip(args.gds, args.top, box, args.halo, gds, args.inject if name == args.inject_window else None)
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
               "-rd", f"topcell={args.top}", "-rd", "thr=1"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, f"{name}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(report):
        return name, None
    # a deck that read no shapes has checked nothing
    read = re.findall(r'"input" in: \S+\n\s+Polygons \(raw\): (\d+)', result.stdout + result.stderr)
    if not read or sum(int(count) for count in read) == 0:
        return name, None
    markers = []
    database = rdb.ReportDatabase("")
    database.load(report)
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                shape = value.to_s()
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", shape)]
                if len(numbers) < 2:
                    continue
                xs, ys = numbers[0::2], numbers[1::2]
                x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
                if box.left <= x < box.right and box.bottom <= y < box.top:
                    markers.append((rule_of(category), x, y))
    return name, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="for the die and the macros' places")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--top", default="tcr")
    parser.add_argument("--windows", required=True, help="file of windows, a column and a row a line")
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--reference", nargs="+", required=True, help="sign-off's violations.txt of drawn windows")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--inject", type=int, nargs=2, metavar=("LAYER", "DATATYPE"),
                        help="draw a spacing error on this layer in the first window, to see the check fail")
    args = parser.parse_args()

    known = set()
    for path in args.reference:
        with open(path) as reference:
            for line in reference:
                if line.split():
                    known.add(line.split()[0])
    cover, (width, height) = macro_cover(args.def_path, args.lef)
    step_x, step_y = width / COLUMNS, height / ROWS
    chosen = []
    with open(args.windows) as listed:
        for line in listed:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or not all(word.isdigit() for word in words):
                sys.exit(f"{args.windows}: not a column and a row: {line.strip()}")
            column, row = int(words[0]), int(words[1])
            if column >= COLUMNS or row >= ROWS:
                sys.exit(f"{args.windows}: no window {column} {row}")
            chosen.append((column, row))
    if not chosen:
        sys.exit(f"{args.windows}: no window listed")
    os.makedirs(args.work, exist_ok=True)
    jobs = []
    shares = {}
    for column, row in chosen:
        box = db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
        jobs.append((f"window_{column}_{row}", box, args))
        shares[f"window_{column}_{row}"] = cover[(column, row)]
    args.inject_window = jobs[0][0] if args.inject else None

    failed = 0
    counts = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, markers in pool.map(run_window, jobs):
            if markers is None:
                print(f"drc window {name}: FAIL, the deck did not run, see {args.work}/{name}.log")
                failed += 1
                continue
            judged = [marker for marker in markers if marker[0] not in known]
            for rule, _, _ in markers:
                counts[rule] = counts.get(rule, 0) + 1
            if judged:
                failed += 1
                rules = sorted({rule for rule, _, _ in judged})
                print(f"drc window {name}: FAIL, {len(judged)} markers in rules that the drawn windows do not show: "
                      + ", ".join(rules) + f" (first at {judged[0][1]:.3f}, {judged[0][2]:.3f})")
            else:
                print(f"drc window {name}: PASS, {len(markers)} markers, all in rules that sign-off does not judge, "
                      f"{100 * shares[name]:.0f}% under macros")
    print("drc windows: " + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())))
    print(f"drc windows: {len(jobs)} windows, {len(jobs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
