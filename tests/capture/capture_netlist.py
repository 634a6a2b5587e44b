#!/usr/bin/env python3
import argparse
import collections
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.DOTALL | re.MULTILINE)
PORT_DECLARATION = re.compile(r"\b(input|output)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output)\b)")
CORES = (
    ("SDFH", "tcr_capture_scan_flop", "output QN, input D, input SE, input SI, input CLK"),
    ("DFFASRHQN", "tcr_capture_reset_flop", "output QN, input D, input RESETN, input SETN, input CLK"),
    ("DFFHQN", "tcr_capture_flop", "output QN, input D, input CLK"),
    ("DLL", "tcr_capture_latch", "output Q, input D, input CLK"),
    ("ICG", "tcr_capture_clock_gate", "output GCLK, input ENA, input SE, input CLK"),
)
BOUNDARY_NAMES = {
    "port": "input port",
    "register": "register output",
    "latch": "latch output",
    "sram": "SRAM output",
    "clock": "gated clock",
    "constant": "tie cell",
}


class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def base(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def read_models(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for module in MODULE.finditer(text):
            name, header, body = module.groups()
            pins = {}
            for direction, names in PORT_DECLARATION.findall(header + ";" + body):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin and pin not in ("wire", "reg", "logic"):
                        pins[pin] = direction
            directions[base(name)] = pins
    return directions


def reference(net):
    # how the testbench names a net below the design instance
    return net + " " if net.startswith("\\") else net


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions, sequential, macros):
        self.cells = []
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sequential = sequential
        self.macros = macros
        text = open(path).read()
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, width, high, low, name = declaration.groups()
                if kind == "wire":
                    continue
                if width:
                    bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise SystemExit(f"unparsed statement in {path}: {statement[:120]}")
            master, name, connections = instance.groups()
            pins = dict(PIN.findall(connections))
            cell_type = base(master)
            if cell_type not in directions:
                raise SystemExit(f"no model gives the pins of {master} ({name})")
            cell = Cell(name, master, pins)
            self.cells.append(cell)
            for pin, net in pins.items():
                if not net:
                    continue
                direction = directions[cell_type].get(pin)
                if direction is None:
                    raise SystemExit(f"{master} has no pin {pin} ({name})")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        for port in self.inputs:
            self.driver[port] = (None, port)
        for port in self.outputs:
            self.loads[port].append((None, port))

    def kind(self, cell):
        cell_type = base(cell.master)
        if cell_type in self.macros:
            return "sram"
        if cell_type.startswith("ICG"):
            return "gate"
        if cell_type.startswith(("TIEHI", "TIELO")):
            return "constant"
        if cell_type in self.sequential:
            return "latch" if cell_type.startswith(("DLL", "DHL")) else "register"
        return "logic"

    def driven_by_logic(self, net):
        cell, _ = self.driver.get(net, (None, None))
        return cell is not None and self.kind(cell) == "logic"

    def inputs_of(self, cell, directions):
        pins = directions[base(cell.master)]
        return [net for pin, net in cell.pins.items() if net and pins.get(pin) == "input"]


def single_input(cell):
    # buffers, hold buffers and inverters; None for any other cell
    cell_type = base(cell.master)
    if cell_type.startswith("INV"):
        return "A", 1
    if cell_type.startswith(("BUF", "HB")):
        return "A", 0
    return None


def trace_chain(netlist, chain):
    # walk from scan_out back to scan_in, counting inversions
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    steps = 0
    while True:
        steps += 1
        if steps > 200000:
            raise SystemExit(f"chain {chain} does not end at scan_in[{chain}]")
        cell, pin = netlist.driver.get(net, (None, None))
        if cell is None:
            if net == f"scan_in[{chain}]":
                break
            raise SystemExit(f"chain {chain} meets {net}, which is neither a cell output nor scan_in[{chain}]")
        if base(cell.master).startswith("SDFH") and pin == "QN":
            flops.append((cell, inversions))
            inversions += 1
            net = cell.pins["SI"]
        elif base(cell.master).startswith("DLL") and pin == "Q":
            net = cell.pins["D"]
        else:
            step = single_input(cell)
            if step is None:
                raise SystemExit(f"chain {chain} passes through {plain(cell.name)} ({cell.master})")
            net = cell.pins[step[0]]
            inversions += step[1]
    # flops in order from scan_in, with the inversions from scan_in to each one's QN
    total = inversions
    ordered = []
    for cell, after in reversed(flops):
        ordered.append((cell, (total - after) % 2))
    return ordered, total % 2


def clock_source(netlist, cell, pin):
    net = cell.pins.get(pin)
    for _ in range(1000):
        driver, driver_pin = netlist.driver.get(net, (None, None))
        if driver is None:
            return ("port", net)
        if netlist.kind(driver) == "gate":
            return ("gate", driver.name)
        step = single_input(driver)
        if step is None:
            return ("other", plain(driver.name))
        net = driver.pins[step[0]]
    return ("other", net)


def enable_cones(netlist, directions, gates):
    # each gate's enable back through combinational cells to registers, latches, gates,
    # SRAM outputs, tie cells and input ports
    nets = collections.OrderedDict()
    for index, gate in enumerate(gates):
        start = gate.pins.get("ENA")
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or not net:
                continue
            seen.add(net)
            entry = nets.setdefault(net, {"gates": set(), "boundary": None, "driver": ""})
            entry["gates"].add(index)
            cell, _ = netlist.driver.get(net, (None, None))
            if cell is None:
                entry["boundary"] = "port" if net in netlist.driver else "undriven"
                continue
            entry["driver"] = plain(cell.name)
            kind = netlist.kind(cell)
            if kind == "logic":
                stack.extend(netlist.inputs_of(cell, directions))
            else:
                entry["boundary"] = {"gate": "clock"}.get(kind, kind)
    return nets


def reach(netlist, directions):
    # the kinds of endpoint that each net reaches through combinational cells
    memo = {}

    def visit(net):
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        for cell, pin in netlist.loads.get(net, []):
            if cell is None:
                found.add("output port")
                continue
            kind = netlist.kind(cell)
            if kind == "logic":
                outputs = [value for name, value in cell.pins.items()
                           if value and directions[base(cell.master)].get(name) == "output"]
                for output in outputs:
                    found |= visit(output)
            elif kind == "gate":
                found.add("gate enable" if pin == "ENA" else "gate clock or test enable")
            elif kind == "sram":
                found.add("SRAM input")
            elif kind == "register":
                found.add({"D": "register data", "SI": "scan input"}.get(pin, "register control"))
            else:
                found.add(f"{kind} input")
        memo[net] = found
        return found

    return visit


def write_macros(handle, scope, macros):
    # The read data of every macro are kept after the preload and set back before each
    # run of a pattern, so that a fault which reaches a chip enable cannot leave its read
    # data to the faults simulated after it.
    widths = []
    for cell in macros:
        size = re.search(r"_\d+x(\d+)$", base(cell.master))
        if not size:
            raise SystemExit(f"no data width in the macro name {cell.master} ({plain(cell.name)})")
        widths.append(int(size.group(1)))
    outputs = [f"{scope}.{reference(cell.name)}.rd_out" for cell in macros]
    handle.write(f"\n  localparam int MACROS = {len(macros)};\n")
    handle.write(f"  logic [{max(widths, default=1) - 1}:0] kept [MACROS];\n")
    handle.write("\n  task automatic keep_macros();\n")
    for index, output in enumerate(outputs):
        handle.write(f"    kept[{index}] = {output};\n")
    handle.write("  endtask\n")
    handle.write("\n  task automatic restore_macros(inout int restored);\n")
    for index, (output, width) in enumerate(zip(outputs, widths)):
        value = f"kept[{index}][{width - 1}:0]"
        handle.write(f"    if ({output} !== {value}) begin\n      force {output} = {value};\n"
                     f"      release {output};\n      restored++;\n    end\n")
    handle.write("  endtask\n")
    handle.write("\n  function automatic int unknown_macros();\n    int count = 0;\n")
    for output in outputs:
        handle.write(f"    count += $isunknown({output});\n")
    handle.write("    return count;\n  endfunction\n")


def main():
    parser = argparse.ArgumentParser(description="scan chains, clock gates and enable cone faults of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sequential-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--cone-limit", type=int, required=True)
    parser.add_argument("--cone-sample", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_models(args.models + args.sequential_models + args.macro_models)
    sequential = set(read_models(args.sequential_models))
    macros = set(read_models(args.macro_models))
    netlist = Netlist(args.netlist, directions, sequential, macros)

    # chains, checked against the stitching record
    summary = {}
    for line in open(args.chain_list):
        fields = line.split()
        if len(fields) >= 10 and fields[0] == "chain":
            summary[int(fields[1])] = (int(fields[3]), fields[7].replace("\\", ""), fields[9].replace("\\", ""))
    chains = []
    for chain in range(args.chains):
        flops, parity = trace_chain(netlist, chain)
        if chain not in summary:
            raise SystemExit(f"{args.chain_list} lists no chain {chain}")
        length, first, last = summary[chain]
        names = [plain(cell.name) for cell, _ in flops]
        if (len(names), names[0], names[-1]) != (length, first, last):
            raise SystemExit(f"chain {chain}: traced {len(names)} flops from {names[0]} to {names[-1]}, "
                             f"the stitching record gives {length} from {first} to {last}")
        chains.append((flops, parity))

    gates = [cell for cell in netlist.cells if netlist.kind(cell) == "gate"]
    gate_index = {cell.name: index for index, cell in enumerate(gates)}
    flops_behind = collections.Counter()
    macros_behind = collections.Counter()
    free_flops = 0
    unknown_clocks = []
    chained = {}
    for chain, (flops, parity) in enumerate(chains):
        for position, (cell, inversion) in enumerate(flops):
            chained[cell.name] = (chain, position, inversion)
    clock_gate = {}
    for cell in netlist.cells:
        kind = netlist.kind(cell)
        if kind not in ("register", "sram"):
            continue
        source, name = clock_source(netlist, cell, "CLK" if kind == "register" else "clk")
        if source == "gate":
            clock_gate[cell.name] = gate_index[name]
            if kind == "register":
                flops_behind[gate_index[name]] += 1
            else:
                macros_behind[gate_index[name]] += 1
        elif source == "port" and name in ("clk", "pclk"):
            clock_gate[cell.name] = -1
            free_flops += kind == "register"
        elif cell.name in chained:
            unknown_clocks.append(plain(cell.name))
    if unknown_clocks:
        raise SystemExit(f"no clock source found for {len(unknown_clocks)} chain flops, such as {unknown_clocks[0]}")

    # the project's sequential models under the names that the netlist uses
    masters = sorted({cell.master for cell in netlist.cells if base(cell.master) in sequential})
    with open(f"{args.out}/tcr_capture_wrappers.sv", "w") as handle:
        handle.write(f"// written by tests/capture/capture_netlist.py from {args.netlist}\n")
        for master in masters:
            core = next((entry for entry in CORES if base(master).startswith(entry[0])), None)
            if core is None:
                raise SystemExit(f"no capture model for the sequential cell {master}")
            handle.write(f"\nmodule {master} ({core[2]});\n  {core[1]} model (.*);\nendmodule\n")

    with open(f"{args.out}/chains.txt", "w") as handle:
        for chain, (flops, parity) in enumerate(chains):
            handle.write(f"chain {chain} length {len(flops)} parity {parity}\n")
        for chain, (flops, parity) in enumerate(chains):
            for position, (cell, inversion) in enumerate(flops):
                handle.write(f"flop {chain} {position} {inversion} {clock_gate.get(cell.name, -1)} {plain(cell.name)}\n")

    with open(f"{args.out}/gates.tsv", "w") as handle:
        handle.write("gate\tname\tflops\tmacros\n")
        for index, cell in enumerate(gates):
            handle.write(f"{index}\t{plain(cell.name)}\t{flops_behind[index]}\t{macros_behind[index]}\n")

    # enable cones and their faults
    cones = enable_cones(netlist, directions, gates)
    endpoints = reach(netlist, directions)
    with open(f"{args.out}/cones.tsv", "w") as handle:
        handle.write("net\tdriver\tboundary\treaches\tgates\n")
        for net, entry in cones.items():
            names = ",".join(plain(gates[index].name) for index in sorted(entry["gates"]))
            boundary = BOUNDARY_NAMES.get(entry["boundary"], entry["boundary"] or "logic")
            handle.write(f"{plain(net)}\t{entry['driver']}\t{boundary}\t{','.join(sorted(endpoints(net)))}\t{names}\n")

    # gated clocks are left out of the cone faults, since forcing one is no enable fault
    cone_faults = [(net, value) for net, entry in cones.items() if entry["boundary"] != "clock" for value in (0, 1)]
    total_cone_faults = len(cone_faults)
    sampled = total_cone_faults > args.cone_limit
    if sampled:
        order = {net: position for position, net in enumerate(cones)}
        cone_faults = sorted(random.Random(args.seed).sample(cone_faults, min(args.cone_sample, total_cone_faults)),
                             key=lambda fault: (order[fault[0]], fault[1]))

    # faults that must be seen: the D net of the first chain flop that logic drives, and the
    # result valid port
    flop = next(cell for flops, _ in chains for cell, _ in flops if netlist.driven_by_logic(cell.pins.get("D")))
    selftest = [(net, value, label) for net, label in ((flop.pins["D"], f"D of {plain(flop.name)}"),
                                                       ("res_valid", "output port res_valid")) for value in (0, 1)]

    faults = []
    for index, cell in enumerate(gates):
        for value in (0, 1):
            faults.append(("pin", f"{reference(cell.name)}.model.enable", value, plain(cell.name), index))
    for net, value in cone_faults:
        entry = cones[net]
        boundary = BOUNDARY_NAMES.get(entry["boundary"], entry["boundary"] or "logic")
        faults.append(("cone", reference(net), value, plain(net), boundary))
    for net, value, label in selftest:
        faults.append(("selftest", reference(net), value, label, ""))

    with open(f"{args.out}/faults.tsv", "w") as handle:
        handle.write("fault\tkind\tstuck\ttarget\tdetail\n")
        for number, (kind, target, value, label, detail) in enumerate(faults):
            handle.write(f"{number}\t{kind}\t{value}\t{label}\t{detail}\n")

    scope = "tcr_capture_tb.dut"
    with open(f"{args.out}/tcr_capture_sites.sv", "w") as handle:
        handle.write(f"// written by tests/capture/capture_netlist.py from {args.netlist}\n\n")
        handle.write("module tcr_capture_sites;\n\n")
        handle.write(f"  localparam int FAULTS = {len(faults)};\n  localparam int GATES = {len(gates)};\n\n")
        handle.write("  task automatic apply_fault(int fault);\n    case (fault)\n")
        for number, (kind, target, value, label, detail) in enumerate(faults):
            handle.write(f"      {number}: force {scope}.{target} = 1'b{value};\n")
        handle.write("    endcase\n  endtask\n\n")
        handle.write("  task automatic remove_fault(int fault);\n    case (fault)\n")
        for number, (kind, target, value, label, detail) in enumerate(faults):
            handle.write(f"      {number}: release {scope}.{target};\n")
        handle.write("    endcase\n  endtask\n\n")
        handle.write("  function automatic logic site_value(int fault);\n    case (fault)\n")
        for number, (kind, target, value, label, detail) in enumerate(faults):
            handle.write(f"      {number}: return {scope}.{target};\n")
        handle.write("    endcase\n    return 1'bx;\n  endfunction\n")
        for task, value in (("open_gates", "force {} = 1'b1"), ("close_gates", "release {}")):
            handle.write(f"\n  task automatic {task}();\n")
            for cell in gates:
                handle.write("    " + value.format(f"{scope}.{reference(cell.name)}.model.enable") + ";\n")
            handle.write("  endtask\n")
        write_macros(handle, scope, [cell for cell in netlist.cells if netlist.kind(cell) == "sram"])
        for pin in ("ENA", "SE"):
            handle.write(f"\n  function automatic logic gate_{pin.lower()}(int gate);\n    case (gate)\n")
            for index, cell in enumerate(gates):
                handle.write(f"      {index}: return {scope}.{reference(cell.name)}.{pin};\n")
            handle.write("    endcase\n    return 1'bx;\n  endfunction\n")
        handle.write("\nendmodule\n")

    boundaries = collections.Counter(entry["boundary"] or "logic" for entry in cones.values())
    print(f"capture netlist: {sum(len(flops) for flops, _ in chains)} chain flops in {len(chains)} chains, "
          f"{len(gates)} clock gates, {sum(flops_behind.values())} flops behind gates, {free_flops} on free clocks")
    print(f"capture netlist: {len(cones)} enable cone nets ({', '.join(f'{count} {kind}' for kind, count in sorted(boundaries.items()))}), "
          f"{total_cone_faults} cone faults, "
          + (f"sample of {len(cone_faults)} with seed {args.seed}" if sampled else "all simulated"))
    with open(f"{args.out}/sample.txt", "w") as handle:
        handle.write(f"{len(cone_faults)} {total_cone_faults} {args.seed if sampled else -1}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
