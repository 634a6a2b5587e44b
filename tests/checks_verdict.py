#!/usr/bin/env python3
"""Verdict of one run of the project checks, from its log and the open items.

A FAIL line whose label, with its spaces as hyphens, stands as a key in the open items is
open; any other FAIL line, a missing count or a count that does not add up fails. Exits
0 when every item passed, 2 when all that failed is open, 1 otherwise."""

import re
import sys


def main():
    log_path, pending_path = sys.argv[1:3]
    lines = open(log_path).read().splitlines()
    keys = set()
    with open(pending_path) as pending:
        for line in pending:
            fields = line.split()
            if fields and not line.startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    counts = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    failures = [line for line in lines if ": FAIL" in line]
    opened = [line for line in failures if line.split(": FAIL")[0].strip().replace(" ", "-") in keys]
    for line in failures:
        print(f"    {'open, in signoff/pending: ' if line in opened else ''}{line}")
    if not counts:
        print("    no count of passed and failed items")
        return 1
    failed = int(counts[-1].split()[2])
    if len(failures) > len(opened) or failed > len(opened):
        return 1
    return 2 if opened else 0


if __name__ == "__main__":
    sys.exit(main())
