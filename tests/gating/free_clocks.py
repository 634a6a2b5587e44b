#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")


def group(name):
    name = name.lstrip("\\")
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    # A register group that moves onto the free-running clock changes no result, so the
    # netlist's clock connections are the only place where that shows.
    parser = argparse.ArgumentParser(description="registers of a netlist on a clock port, against a list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--clocks", default="clk pclk")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = INSTANCE.findall(text)
    gate_outputs = set()
    registers = []
    for master, name, pins in instances:
        pins = dict(PIN.findall(pins))
        if master.startswith("ICG"):
            gate_outputs.add(pins.get("GCLK"))
        elif REGISTER.match(master):
            registers.append((name, pins.get("CLK")))
    if not registers:
        print(f"FREE CLOCKS FAIL: no register read from {args.netlist}")
        return 1

    ports = set(args.clocks.split())
    free = collections.Counter()
    gated = 0
    unknown = []
    for name, clock in registers:
        if clock in ports:
            free[group(name)] += 1
        elif clock in gate_outputs:
            gated += 1
        else:
            unknown.append(name)

    listed = {}
    with open(args.table, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            listed[row["register"]] = int(row["flops"])

    faults = []
    for name in unknown:
        faults.append(f"{name} takes its clock from neither a clock port nor a gate")
    for name, count in sorted(free.items()):
        if name not in listed:
            faults.append(f"{name}: {count} flops on a free-running clock, not listed")
        elif listed[name] != count:
            faults.append(f"{name}: {count} flops on a free-running clock, listed with {listed[name]}")
    for name in sorted(set(listed) - set(free)):
        faults.append(f"{name}: listed with {listed[name]} flops, none on a free-running clock")

    for fault in faults:
        print(f"free clocks: {fault}")
    print(f"free clocks: {sum(free.values())} of {len(registers)} registers in {len(free)} groups on "
          f"{' or '.join(sorted(ports))}, {gated} behind a clock gate")
    print(f"FREE CLOCKS {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
