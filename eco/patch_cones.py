#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Finds the registers whose next-state logic differs between the start's netlist and that
of the changed RTL, and writes the gates that the routed start needs, with the start
nets that they read and the pins that they take over, as calls of the ECO stage's
procedures.

Synthesis maps unchanged logic differently after a change, so nets are compared by
function: every net of both netlists is evaluated on the same random values of the
registers, macro outputs and ports. Equal values stand for equal functions here; the
equivalence check of the patched layout against the resynthesized RTL proves them.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")
WORDS = 4096


def function_of(master):
    # cell function without drive strength and threshold flavor
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x[0-9p]+f?$", "", name)


def read_lef(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions[(function_of(cell), pin)] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|()]", expression):
        sys.exit(f"cell function not understood: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.insts = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs_of = {}
        self.output_of = {}
        self.ports = {}
        self.assigns = {}
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"{path}: no module")
        body = module.group(3)
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(.+?);", body, re.M):
            width = match.group(2)
            for name in match.group(3).split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    self.ports[bit] = match.group(1)
                    if match.group(1) == "input":
                        self.driver[bit] = ("port", bit)
        for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.assigns[net_name(match.group(1))] = net_name(match.group(2))
        cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in cell.finditer(body):
            master, name, pins = match.group(1), match.group(2), match.group(3)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            if master not in directions:
                sys.exit(f"{path}: no LEF for {master}")
            connections = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)", pins, re.S):
                pin, value = pin_match.group(1), pin_match.group(2)
                if not value:
                    continue
                if value.startswith("{"):
                    # a bus in concatenation, most significant bit first
                    bits = [net_name(bit) for bit in value.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = net_name(value)
            self.insts[name] = (master, connections)
            inputs = []
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
                    self.output_of[name] = (pin, net)
                else:
                    self.sinks[self.resolve(net)].append((name, pin))
                    inputs.append((pin, net))
            self.inputs_of[name] = sorted(inputs)
        # sinks were filed before every assign was known
        merged = defaultdict(list)
        for net, sinks in self.sinks.items():
            merged[self.resolve(net)].extend(sinks)
        self.sinks = merged
        self.values = {}

    def resolve(self, net):
        for _ in range(100):
            if net in self.driver or net not in self.assigns:
                return net
            net = self.assigns[net]
        return net

    def is_state(self, name):
        master = self.insts[name][0]
        return function_of(master).startswith(SEQUENTIAL) or master.startswith("fakeram")

    def leaf_name(self, net):
        """The name under which a net is stimulated, or None for a gate output."""
        if net in ("1'b0", "1'h0"):
            return "const0"
        if net in ("1'b1", "1'h1"):
            return "const1"
        source = self.driver.get(net)
        if source is None:
            sys.exit(f"net {net} has no driver")
        if source[0] == "port":
            return "port:" + source[1]
        if self.is_state(source[1]):
            return f"cell:{source[1]}/{source[2]}"
        return None

    def evaluate(self, stimulus, functions, mask):
        compiled = {}
        for net in list(self.driver) + [net for net in self.sinks if net.startswith("1'")]:
            stack = [self.resolve(net)]
            while stack:
                current = stack[-1]
                if current in self.values:
                    stack.pop()
                    continue
                leaf = self.leaf_name(current)
                if leaf is not None:
                    self.values[current] = stimulus(leaf)
                    stack.pop()
                    continue
                name = self.driver[current][1]
                pending = [self.resolve(input_net) for _, input_net in self.inputs_of[name]
                           if self.resolve(input_net) not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.insts[name][0]
                key = (function_of(master), self.driver[current][2])
                if key not in compiled:
                    if key not in functions:
                        sys.exit(f"no function for {master}/{key[1]}")
                    compiled[key] = compile_function(functions[key])
                names, code = compiled[key]
                pins = {pin: self.values[self.resolve(input_net)] for pin, input_net in self.inputs_of[name]}
                self.values[current] = eval(code, {}, {pin: pins[pin] for pin in names}) & mask
                stack.pop()

    def value(self, net):
        return self.values[self.resolve(net)]


def stimulus_source(seed):
    mask = (1 << WORDS) - 1
    quarter = WORDS // 4

    def stimulus(leaf):
        if leaf == "const0":
            return 0
        if leaf == "const1":
            return mask
        generator = random.Random(f"{seed}:{leaf}")
        draw = lambda: generator.getrandbits(quarter)
        # even, mostly-one and mostly-zero quarters, so that wide AND and OR terms toggle
        parts = [draw(), draw(), draw() | draw() | draw() | draw(), draw() & draw() & draw() & draw()]
        return sum(part << (index * quarter) for index, part in enumerate(parts))

    return stimulus, mask


class Patch:
    def __init__(self, old, new, mask):
        self.old = old
        self.new = new
        self.mask = mask
        self.by_value = defaultdict(list)
        for net in old.values:
            self.by_value[old.values[net]].append(net)
        self.changed = []
        self.build = {}
        self.swaps = {}
        self.functions = None
        self.tainted = set()
        self.compiled_cache = {}

    def compiled(self, master, pin):
        key = (function_of(master), pin)
        if key not in self.compiled_cache:
            self.compiled_cache[key] = compile_function(self.functions[key])
        return self.compiled_cache[key]

    def changed_pins(self):
        for name in sorted(self.new.insts):
            if not self.new.is_state(name):
                continue
            if name not in self.old.insts:
                sys.exit(f"register {name} is new; this ECO adds no register")
            old_pins = dict(self.old.inputs_of[name])
            for pin, net in self.new.inputs_of[name]:
                if pin not in old_pins:
                    sys.exit(f"{name}/{pin} has no pin in the start")
                if self.new.value(net) != self.old.value(old_pins[pin]):
                    self.changed.append((name, pin))
        for name in self.old.insts:
            if self.old.is_state(name) and name not in self.new.insts:
                sys.exit(f"register {name} of the start is gone; this ECO removes no register")
        self.changed_set = set(self.changed)
        return self.changed

    def counterpart(self, new_net):
        """Start nets of the same function, registers and ports first."""
        value = self.new.value(new_net)
        if value in (0, self.mask):
            return []
        candidates = [net for net in self.by_value.get(value, []) if net not in self.tainted]
        return sorted(candidates, key=lambda net: (self.old.leaf_name(net) is None, net))

    def cover(self, new_net, root=False):
        """New gates that give new_net, down to nets that the start already has. The root's
        gate is always built, since it drives a start net."""
        new_net = self.new.resolve(new_net)
        if not root and self.counterpart(new_net):
            return
        source = self.new.driver.get(new_net)
        if source is None or source[0] != "cell" or self.new.is_state(source[1]):
            sys.exit(f"net {new_net} has no counterpart in the start and is not built from gates")
        if source[1] in self.build:
            return
        for _, input_net in self.new.inputs_of[source[1]]:
            self.cover(input_net)
        self.build[source[1]] = len(self.build)

    def only_changed_loads(self, old_net):
        """Whether everything that the start net feeds ends in a changed register pin."""
        stack = [self.old.resolve(old_net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.old.ports.get(net) == "output":
                return False
            for name, pin in self.old.sinks.get(net, []):
                if (name, pin) in self.changed_set:
                    continue
                if self.old.is_state(name):
                    return False
                stack.append(self.old.resolve(self.old.output_of[name][1]))
        return True

    def cone(self, netlist, net):
        """Gate outputs in the fan-in of a net, nearest first."""
        order = []
        seen = set()
        queue = [netlist.resolve(net)]
        while queue:
            current = queue.pop(0)
            if current in seen or netlist.leaf_name(current) is not None:
                continue
            seen.add(current)
            order.append(current)
            name = netlist.driver[current][1]
            queue.extend(netlist.resolve(input_net) for _, input_net in netlist.inputs_of[name])
        return order

    def fanout(self, net):
        """Gate outputs of the start that a net feeds, in evaluation order, and the register
        pins where they end."""
        order = []
        pins = []
        marks = {}
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in marks:
                continue
            marks[current] = True
            stack.append((current, True))
            for name, pin in self.old.sinks.get(current, []):
                if self.old.is_state(name):
                    pins.append((name, pin))
                else:
                    stack.append((self.old.resolve(self.old.output_of[name][1]), False))
        order.reverse()
        return order[1:], pins

    def substitute(self, net, value, order):
        """Values of the fan-out gates when net takes another value."""
        values = {net: value}
        lookup = lambda other: values.get(other, self.old.values[other])
        for current in order:
            name = self.old.driver[current][1]
            master = self.old.insts[name][0]
            names, code = self.compiled(master, self.old.driver[current][2])
            pins = {pin: lookup(self.old.resolve(input_net)) for pin, input_net in self.old.inputs_of[name]}
            values[current] = eval(code, {}, {pin: pins[pin] for pin in names}) & self.mask
        return values

    def rectify(self):
        """Start nets that, given the function of a net of the changed RTL, make every
        changed register pin right; each fixes as many pins as it can."""
        unfixed = list(self.changed)
        target = {(name, pin): self.new.value(dict(self.new.inputs_of[name])[pin]) for name, pin in self.changed}
        while unfixed:
            name, pin = unfixed[0]
            old_cone = self.cone(self.old, dict(self.old.inputs_of[name])[pin])
            new_cone = self.cone(self.new, dict(self.new.inputs_of[name])[pin])
            best = None
            for old_net in old_cone:
                if not self.only_changed_loads(old_net):
                    continue
                order, pins = self.fanout(old_net)
                for new_net in new_cone:
                    values = self.substitute(old_net, self.new.value(new_net), order)
                    after = {}
                    for sink_name, sink_pin in pins:
                        input_net = self.old.resolve(dict(self.old.inputs_of[sink_name])[sink_pin])
                        after[(sink_name, sink_pin)] = values.get(input_net, self.old.values[input_net])
                    if all(after[key] == target[key] for key in after):
                        score = (len(after), -len(self.cover_size(new_net)))
                        if best is None or score > best[0]:
                            best = (score, old_net, new_net, values, list(after))
            if best is None:
                sys.exit(f"no single start net makes {name}/{pin} right")
            _, old_net, new_net, values, fixed = best
            self.tainted.add(old_net)
            self.tainted.update(self.fanout(old_net)[0])
            self.cover(new_net, root=True)
            self.old.values.update(values)
            source = self.old.driver[old_net]
            self.swaps[source[1]] = (source[2], self.new.resolve(new_net))
            unfixed = [key for key in unfixed if key not in fixed]

    def cover_size(self, new_net):
        saved = dict(self.build)
        self.cover(new_net, root=True)
        added = [gate for gate in self.build if gate not in saved]
        self.build = saved
        return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="synthesized netlist of the start")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--tcl", required=True, help="calls of the ECO stage's procedures")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef(args.lef)
    functions = read_functions(args.lib)
    old = Netlist(args.start, directions)
    new = Netlist(args.changed, directions)
    stimulus, mask = stimulus_source(args.seed)
    old.evaluate(stimulus, functions, mask)
    new.evaluate(stimulus, functions, mask)

    patch = Patch(old, new, mask)
    changed = patch.changed_pins()
    if not changed:
        sys.exit("no register changed its next-state logic")
    patch.functions = functions
    patch.rectify()

    gate_names = {gate: f"{args.prefix}{index}" for gate, index in patch.build.items()}
    net_names = {}

    def new_net_name(net):
        net = new.resolve(net)
        if net not in net_names:
            net_names[net] = f"{args.prefix}net_{len(net_names)}"
        return net_names[net]

    def start_refs(net):
        # a start net is found in the layout by its driver, whose name the layout keeps
        refs = []
        for old_net in patch.counterpart(net)[:4]:
            source = old.driver[old.resolve(old_net)]
            refs.append(f"port {source[1]}" if source[0] == "port" else f"pin {source[1]} {source[2]}")
        return "{" + " ".join("{" + ref + "}" for ref in refs) + "}"

    def reference(net):
        return f"start {start_refs(net)}" if patch.counterpart(net) else f"new {new_net_name(net)}"

    lines = ["# generated by eco/patch_cones.py"]
    order = sorted(patch.build, key=patch.build.get)
    for gate in order:
        lines.append(f"eco_add_cell {gate_names[gate]} {new.insts[gate][0]}")
    for gate in order:
        pin, net = new.output_of[gate]
        lines.append(f"eco_connect {gate_names[gate]} {pin} new {new_net_name(net)}")
        for pin, net in new.inputs_of[gate]:
            lines.append(f"eco_connect {gate_names[gate]} {pin} {reference(net)}")
    for old_gate, (pin, new_net) in patch.swaps.items():
        lines.append(f"eco_swap_driver {{{old_gate}}} {pin} {new_net_name(new_net)}")
    lines.append("eco_sweep")
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    registers = sorted({name for name, _ in changed})
    with open(args.report, "w") as report:
        report.write(f"registers with changed next-state logic: {len(registers)}\n")
        for name, pin in changed:
            report.write(f"  {name}/{pin}\n")
        report.write(f"gates built: {len(order)}\n")
        for gate in order:
            report.write(f"  {gate_names[gate]} {new.insts[gate][0]} (synthesized as {gate})\n")
        report.write(f"start nets with a new driver: {len(patch.swaps)}\n")
        for old_gate, (pin, _) in patch.swaps.items():
            report.write(f"  {old_gate}/{pin}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
