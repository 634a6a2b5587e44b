#!/usr/bin/env python3
"""Port arcs of two Liberty views of the block, compared table by table.

Each arc is a pin's timing group (related pin, timing type, table name). Prints the
arcs that only one view has, the largest difference of each table kind with its pin and
the share of arcs that are equal, and the pin capacitances and transition limits that
differ. Exits 1 when an arc is missing on either side or a view has no arc."""

import argparse
import re
import sys


def groups(text):
    """(pin, attributes, [(related, type, table, values)]) for every pin group."""
    pins = []
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', text):
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[match.end():index]
        attributes = dict(re.findall(r"\n      (capacitance|max_transition|max_capacitance) : ([-\d.e]+);", body))
        arcs = []
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', block)
            kind = re.search(r"timing_type : (\w+)", block)
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\(([^;]*)\);", block):
                values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(3))]
                arcs.append((related.group(1) if related else "", kind.group(1) if kind else "combinational",
                             table.group(1), values))
        pins.append((match.group(1), attributes, arcs))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="Liberty view of the earlier release")
    parser.add_argument("after", help="Liberty view of the later release")
    args = parser.parse_args()

    before = {(pin, arc[:3]): arc[3] for pin, _, arcs in groups(open(args.before).read()) for arc in arcs}
    after = {(pin, arc[:3]): arc[3] for pin, _, arcs in groups(open(args.after).read()) for arc in arcs}
    if not before or not after:
        print("liberty: no arc read")
        return 1
    status = 0
    for key in sorted(set(before) ^ set(after)):
        print(f"liberty: arc {key[0]} {' '.join(key[1])} only in {'the earlier' if key in before else 'the later'} view")
        status = 1

    worst = {}
    equal = 0
    for key in sorted(set(before) & set(after)):
        old, new = before[key], after[key]
        if len(old) != len(new):
            print(f"liberty: arc {key[0]} {' '.join(key[1])} has {len(old)} values, then {len(new)}")
            status = 1
            continue
        difference = max(abs(a - b) for a, b in zip(old, new))
        if difference == 0:
            equal += 1
        table = key[1][2]
        if table not in worst or difference > worst[table][0]:
            worst[table] = (difference, key)
    common = len(set(before) & set(after))
    print(f"liberty: {common} arcs in both views, {equal} of them equal in every value")
    for table, (difference, key) in sorted(worst.items()):
        print(f"liberty: {table}: largest difference {difference:.2f} ps at {key[0]} ({key[1][0]}, {key[1][1]})")

    old_pins = {pin: attributes for pin, attributes, _ in groups(open(args.before).read())}
    new_pins = {pin: attributes for pin, attributes, _ in groups(open(args.after).read())}
    for name in ("capacitance", "max_transition", "max_capacitance"):
        changes = [(abs(float(old_pins[pin][name]) - float(new_pins[pin][name])), pin)
                   for pin in old_pins if pin in new_pins and name in old_pins[pin] and name in new_pins[pin]
                   and old_pins[pin][name] != new_pins[pin][name]]
        if changes:
            largest, pin = max(changes)
            print(f"liberty: {name} differs on {len(changes)} pins, at most {largest:.4f} ({pin})")
        else:
            print(f"liberty: {name} equal on every pin")
    return status


if __name__ == "__main__":
    sys.exit(main())
