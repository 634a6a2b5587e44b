#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one design, and the DRC windows that
the pieces of wire and the vias that differ cross, new or gone.

The windows are the grid that flow/drc_drawn.py counts (23 columns by 15 rows over the
die). Writes the nets with the layers that they use, and the windows as 'column row'
lines, which flow/drc_drawn.py --within reads.
"""

import argparse
import re
import sys

COLUMNS = 23
ROWS = 15
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Units, die and {net: (connections, wiring)} of a DEF's NETS section."""
    nets = {}
    units = die = None
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                inside = False
            elif inside:
                current.append(text)
                if text.endswith(";"):
                    entry = " ".join(current)
                    current = []
                    name = entry.split()[1]
                    split = entry.find("+ ROUTED")
                    nets[name] = (entry[:split] if split >= 0 else entry, entry[split:] if split >= 0 else "")
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return units, die, nets


def shapes(wiring):
    """The pieces of a net's wiring: runs of wire merged along each track of a layer, as
    (layer, direction, track, low, high), and vias and patches as (name, x, y, text)."""
    runs = {}
    points_of = {}
    for piece in re.split(r"\+ ROUTED|\bNEW\b", wiring):
        fields = piece.split()
        if not fields:
            continue
        layer = fields[0]
        last = None
        path = []
        for token in re.findall(r"\([^)]*\)|[A-Za-z_][\w\[\].]*", " ".join(fields[1:])):
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    points_of[(layer, "patch", last, token)] = last
                    continue
                x, y = match.group(1), match.group(2)
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                path.append(last)
            elif last is not None and token not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "RECT"):
                points_of[(token, "via", last, "")] = last
        for (ax, ay), (bx, by) in zip(path, path[1:]):
            if ay == by:
                runs.setdefault((layer, "h", ay), []).append((min(ax, bx), max(ax, bx)))
            else:
                runs.setdefault((layer, "v", ax), []).append((min(ay, by), max(ay, by)))
    pieces = set()
    for (layer, direction, track), spans in runs.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                pieces.add((layer, direction, track, low, high))
                low, high = start, end
        pieces.add((layer, direction, track, low, high))
    for key, point in points_of.items():
        pieces.add(key)
    return pieces


def piece_points(piece):
    if piece[1] in ("h", "v"):
        layer, direction, track, low, high = piece
        return [(low, track), (high, track)] if direction == "h" else [(track, low), (track, high)]
    return [piece[2]] if piece[2] is not None else []


def windows_of(points, die):
    x0, y0, x1, y1 = die
    step_x = (x1 - x0) / COLUMNS
    step_y = (y1 - y0) / ROWS
    found = set()
    for (ax, ay), (bx, by) in zip(points, points[1:] or points):
        low_column = int((min(ax, bx) - x0) // step_x)
        high_column = int((max(ax, bx) - x0) // step_x)
        low_row = int((min(ay, by) - y0) // step_y)
        high_row = int((max(ay, by) - y0) // step_y)
        for column in range(max(0, low_column), min(COLUMNS - 1, high_column) + 1):
            for row in range(max(0, low_row), min(ROWS - 1, high_row) + 1):
                found.add((column, row))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="file for the nets whose wiring changed")
    parser.add_argument("--windows", required=True, help="file for the windows that their new wires cross")
    args = parser.parse_args()

    units, die, start = read_def(args.start)
    _, changed_die, changed = read_def(args.changed)
    if die != changed_die:
        sys.exit("the two DEFs have different dies")

    rerouted = sorted(name for name in changed if name not in start or start[name][1] != changed[name][1])
    gone = sorted(name for name in start if name not in changed)
    windows = set()
    moved = 0
    with open(args.nets, "w") as output:
        output.write(f"# generated by eco/changed_windows.py from {args.start} and {args.changed}\n")
        for name in rerouted:
            before = shapes(start[name][1]) if name in start else set()
            after = shapes(changed[name][1])
            if before == after:
                continue
            moved += 1
            layers = set()
            for piece in before ^ after:
                layers.add(piece[0])
                windows |= windows_of(piece_points(piece), die)
            connections = "same pins" if name in start and start[name][0] == changed[name][0] else "pins changed"
            output.write(f"{name} {connections} {len(after - before)} pieces new, {len(before - after)} gone, "
                         f"on {','.join(sorted(layers))}\n")
        for name in gone:
            output.write(f"{name} removed\n")
    with open(args.windows, "w") as output:
        output.write(f"# generated by eco/changed_windows.py: windows (column row) that the new wires of\n")
        output.write(f"# changed pieces of {moved} nets cross\n")
        for column, row in sorted(windows, key=lambda window: (window[1], window[0])):
            output.write(f"{column} {row}\n")
    print(f"{moved} nets with changed wiring, {len(gone)} removed, {len(windows)} windows crossed by the changes")


if __name__ == "__main__":
    main()
