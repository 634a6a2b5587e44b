#!/usr/bin/env python3
"""Runs the platform's DRC deck on listed windows of the GDS.

The die is cut into the same grid of 23 x 15 windows that sign-off samples. Each listed
window is clipped with a halo, flattened and run through the deck on its own, and only
markers whose centre lies inside the window count. A marker fails the run unless its
rule also has markers in the reference lists given, the lists that sign-off wrote for
the windows it drew and does not judge, or the library cell under it shows the same
marker at the same place when checked alone. The latch-up rule, which reaches 30 um,
is checked again with a halo of its reach.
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


def clip(layout, top, box, halo, output, inject, layers=None):
    source = layout.cell(top)
    outer = db.DBox(box.left - halo, box.bottom - halo, box.right + halo, box.top + halo).to_itype(layout.dbu)
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(top)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layers is not None and (info.layer, info.datatype) not in layers:
            continue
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


def run_deck(deck, gds, report, top, log_path):
    """Markers of the deck on one file, or None when it read nothing or failed."""
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
               "-rd", f"topcell={top}", "-rd", "thr=1"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(report):
        return None
    # a deck that read no shapes has checked nothing
    read = re.findall(r'"input" in: \S+\n\s+Polygons \(raw\): (\d+)', result.stdout + result.stderr)
    if not read or sum(int(count) for count in read) == 0:
        return None
    markers = []
    database = rdb.ReportDatabase("")
    database.load(report)
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", value.to_s())]
                if len(numbers) < 2:
                    continue
                xs, ys = numbers[0::2], numbers[1::2]
                markers.append((rule_of(category), (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return markers


def rule_of(category):
    # The deck names some rules only in their description, and repeats others in the
    # name; sign-off's lists give the bare rule.
    text = category.name().strip() or category.description.split(":")[0].strip()
    text = text.split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


# Rules that look further than the halo are checked again with a halo of their reach,
# on the layers that the rule reads: the latch-up rule wants a substrate contact within
# 30 um of every device, and reads the well, gate, active and select layers.
REACH = {"ACTIVE.LUP.1": (30.0, {(1, 0), (7, 0), (11, 0), (12, 0), (13, 0)})}


def run_window(job):
    name, box, args = job
    layout = db.Layout()
    layout.read(args.gds)
    if layout.cell(args.top) is None:
        sys.exit(f"{args.gds}: no cell {args.top}")
    inside = lambda marker: box.left <= marker[1] < box.right and box.bottom <= marker[2] < box.top
    path = lambda suffix: os.path.abspath(os.path.join(args.work, name + suffix))
    clip(layout, args.top, box, args.halo, path(".gds"), args.inject if name == args.inject_window else None)
    markers = run_deck(args.deck, path(".gds"), path(".lyrdb"), args.top, path(".log"))
    if markers is None:
        return name, None, {}
    markers = [marker for marker in markers if inside(marker)]
    for rule, (reach, layers) in REACH.items():
        if any(marker[0] == rule for marker in markers):
            clip(layout, args.top, box, reach, path("_reach.gds"), None, layers)
            wide = run_deck(args.deck, path("_reach.gds"), path("_reach.lyrdb"), args.top, path("_reach.log"))
            if wide is None:
                return name, None, {}
            markers = [marker for marker in markers if marker[0] != rule]
            markers += [marker for marker in wide if marker[0] == rule and inside(marker)]
    # the cells under each marker, with the marker in the cell's own coordinates
    cells = {}
    top = layout.cell(args.top)
    for rule, x, y in markers:
        probe = db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001).to_itype(layout.dbu)
        cells[(rule, x, y)] = []
        for instance in top.each_overlapping_inst(probe):
            local = instance.dcplx_trans.inverted() * db.DPoint(x, y)
            cells[(rule, x, y)].append((layout.cell(instance.cell_index).name, local.x, local.y))
    return name, markers, cells


def cell_markers(args, layout, master):
    """Markers of a library cell's own layout, checked alone, in its coordinates."""
    source = layout.cell(master)
    if source is None:
        sys.exit(f"{args.gds}: no cell {master}")
    alone = db.Layout()
    alone.dbu = layout.dbu
    alone.create_cell(master).copy_tree(source)
    gds = os.path.abspath(os.path.join(args.work, f"cell_{master}.gds"))
    alone.write(gds)
    markers = run_deck(args.deck, gds, gds.replace(".gds", ".lyrdb"), master, gds.replace(".gds", ".log"))
    if markers is None:
        sys.exit(f"the deck did not run on cell {master}")
    return markers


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
    in_cells = {}
    known_cells = {}
    whole = None
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_window, jobs))
    for name, markers, cells in results:
        if markers is None:
            print(f"drc window {name}: FAIL, the deck did not run, see {args.work}/{name}.log")
            failed += 1
            continue
        judged = []
        own = []
        for marker in markers:
            counts[marker[0]] = counts.get(marker[0], 0) + 1
            if marker[0] in known:
                continue
            # a cell checked alone has no substrate contact, so the latch-up rule is
            # never taken as the cell's own
            if marker[0] in REACH:
                judged.append(marker)
                continue
            # a marker that the cell under it shows at the same place when checked alone
            # lies in the kit's layout of that cell
            masters = []
            for master, x, y in cells[marker]:
                if master not in known_cells:
                    if whole is None:
                        whole = db.Layout()
                        whole.read(args.gds)
                    known_cells[master] = cell_markers(args, whole, master)
                if any(rule == marker[0] and abs(x - cell_x) < 0.005 and abs(y - cell_y) < 0.005
                       for rule, cell_x, cell_y in known_cells[master]):
                    masters.append(master)
            if masters:
                own.append(marker)
                in_cells.setdefault((marker[0], masters[0]), []).append(name)
            else:
                judged.append(marker)
        if judged:
            failed += 1
            rules = sorted({rule for rule, _, _ in judged})
            print(f"drc window {name}: FAIL, {len(judged)} markers in rules that the drawn windows do not show: "
                  + ", ".join(rules) + f" (first at {judged[0][1]:.3f}, {judged[0][2]:.3f})")
        else:
            note = f", {len(own)} of them in a library cell's own layout" if own else ""
            print(f"drc window {name}: PASS, {len(markers)} markers, all in rules that sign-off does not judge"
                  f"{note}, {100 * shares[name]:.0f}% under macros")
    print("drc windows: " + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())))
    for (rule, master), names in sorted(in_cells.items()):
        print(f"drc windows: {rule} in the layout of {master} itself, {len(names)} markers, in {' '.join(sorted(set(names)))}")
    print(f"drc windows: {len(jobs)} windows, {len(jobs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
