#!/usr/bin/env python3
import argparse
import sys

from capture_netlist import Netlist, base, plain, read_models, single_input


def trace(netlist, net):
    # back through buffers and inverters to the driving port, counting inversions
    inversions = 0
    for _ in range(1000):
        if not net:
            return "unconnected", None, inversions
        cell, pin = netlist.driver.get(net, (None, None))
        if cell is None:
            if net in netlist.inputs:
                return "port", net, inversions
            return "undriven", plain(net), inversions
        step = single_input(cell)
        if step is None:
            return "cell", f"{plain(cell.name)} ({base(cell.master)})", inversions
        net = cell.pins.get(step[0])
        inversions += step[1]
    return "loop", plain(net), inversions


def describe(kind, source, inversions):
    if kind == "port":
        return f"{source} {'with' if inversions % 2 else 'without'} inversion"
    if kind == "cell":
        return f"the output of {source}"
    return f"{kind} net {source}" if source else kind


def main():
    parser = argparse.ArgumentParser(description="the port that drives each clock gate's test enable")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sequential-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--shown", type=int, default=3)
    args = parser.parse_args()

    directions = read_models(args.models + args.sequential_models + args.macro_models)
    sequential = set(read_models(args.sequential_models))
    macros = set(read_models(args.macro_models))
    netlist = Netlist(args.netlist, directions, sequential, macros)

    gates = [cell for cell in netlist.cells if netlist.kind(cell) == "gate"]
    offenders = []
    sources = {}
    for cell in gates:
        kind, source, inversions = trace(netlist, cell.pins.get("SE"))
        text = describe(kind, source, inversions)
        sources[text] = sources.get(text, 0) + 1
        if kind != "port" or source != args.port or inversions % 2:
            offenders.append(f"{plain(cell.name)} from {text}")

    good = len(gates) - len(offenders)
    line = f"{good} of {len(gates)} clock gates take SE from {args.port} without inversion"
    if gates and not offenders:
        print(f"capture test enables: PASS, {line}")
        return 0
    if not gates:
        print(f"capture test enables: FAIL, no clock gate in {args.netlist}")
        return 1
    counts = ", ".join(f"{count} from {text}" for text, count in sorted(sources.items(), key=lambda item: -item[1]))
    shown = ", ".join(offenders[:args.shown])
    print(f"capture test enables: FAIL, {line} ({counts}), such as {shown}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
