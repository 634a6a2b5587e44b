#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

FAULT_LINE = re.compile(r"^fault (\d+) (detected (\d+) (.*)|undetected (\d+))$")
SHARD_LINE = re.compile(r"^shard (\d+) of (\d+): (\d+) faults, (\d+) patterns$")
GATE_LINE = re.compile(r"^gate (\d+)((?: \w+ \d+)+)$")
RESTORED_LINE = re.compile(r"^macro outputs restored (\d+)$")
FIGURES = re.compile(r"^capture (enable pins: [A-Z]+,|cones:) ([0-9,]+ of [0-9,]+) detected")


def number(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "no faults"


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def pin_reason(gate, stuck, stats, patterns):
    # the class and the reason of an enable pin fault left undetected
    shows = 1 - stuck
    flops = int(gate["flops"])
    macros = int(gate["macros"])
    if flops == 0:
        if macros:
            return "clock only SRAM macros", f"clocks only {macros} SRAM macros, whose chip enables test_mode holds low"
        return "clock no register", "clocks no register"
    chances = stats[f"chances{shows}"]
    if stats["open"] == patterns:
        return ("held open by test_mode", f"test_mode holds the gate open in every pattern (had the gate followed ENA, "
                f"{chances} of {patterns} patterns would have shown the fault)")
    if chances:
        return ("not explained", f"not explained, since in {chances} patterns the enable was {shows} and a register "
                "behind the gate was about to change")
    enabled = stats[f"enable{shows}"]
    if stats["open"]:
        return ("partly held open by test_mode", f"the test enable was 1 in {stats['open']} patterns, and the enable "
                f"was never {shows} with a register about to change")
    if enabled == 0:
        unknown = f", and unknown in {stats['unknown']}" if stats["unknown"] else ""
        return f"enable never {shows}", f"the enable was never {shows} in {patterns} patterns{unknown}"
    unknown = stats[f"unknown{shows}"]
    own = stats[f"own{shows}"]
    if own == enabled:
        return ("load their own value", f"in each of the {enabled} patterns with the enable at {shows}, every register "
                "behind the gate would load its own value, so the fault changes nothing")
    if unknown == enabled:
        return ("load only unknown values", f"in each of the {enabled} patterns with the enable at {shows}, the "
                "registers behind the gate would load only unknown values, such as SRAM outputs, which test_mode "
                "leaves unread")
    return ("load their own or unknown values", f"in the {enabled} patterns with the enable at {shows}, the registers "
            f"behind the gate would load their own value ({own}) or unknown values ({unknown})")


def cone_class(cone, excited, patterns, held_open):
    reaches = set(filter(None, cone["reaches"].split(",")))
    if cone["boundary"] == "tie cell":
        return "tie cell output"
    if excited == 0:
        return "never excited"
    if reaches <= {"gate enable"}:
        return "reach only enables of gates held open by test_mode" if held_open else "reach only clock gate enables"
    if reaches <= {"gate enable", "SRAM input", "scan input"}:
        return "reach only gate enables and SRAM or scan inputs"
    return "reach register data or ports, not propagated"


def beside(argument):
    # the enable pin and cone figures of another run, as "NAME 0 of 140"
    name, _, path = argument.partition("=")
    figures = {}
    try:
        for line in open(path):
            match = FIGURES.match(line)
            if match:
                figures["pins" if match.group(1).startswith("enable") else "cones"] = match.group(2)
    except OSError:
        pass
    return {kind: f"{name} {figures.get(kind, 'without figures')}" for kind in ("pins", "cones")}


def counted(classes):
    return ", ".join(f"{number(count)} {name}" for name, count in classes.most_common()) or "none"


def listed(names, shown=3):
    names = names.split(",")
    more = f" and {len(names) - shown} more" if len(names) > shown else ""
    return ", ".join(names[:shown]) + more


def main():
    parser = argparse.ArgumentParser(description="the capture fault run's report and summary lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--shards", type=int, required=True)
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--preload", action="store_true")
    parser.add_argument("--beside", help="NAME=SUMMARY of a run whose figures are repeated")
    args = parser.parse_args()

    faults = read_table(f"{args.out}/faults.tsv")
    gates = read_table(f"{args.out}/gates.tsv")
    cones = {row["net"]: row for row in read_table(f"{args.out}/cones.tsv")}
    sampled, total_cone, sample_seed = (int(field) for field in open(f"{args.out}/sample.txt").read().split())

    # results of every shard, each fault exactly once
    problems = []
    results = {}
    gate_stats = {}
    restored = 0
    for shard in range(args.shards):
        log = f"{args.out}/run_{shard}.log"
        try:
            lines = open(log).read().splitlines()
        except OSError:
            problems.append(f"no log of shard {shard}")
            continue
        closing = [SHARD_LINE.match(line) for line in lines if line.startswith("shard ")]
        closing = [match for match in closing if match]
        if len(closing) != 1 or int(closing[0].group(2)) != args.shards or int(closing[0].group(4)) != args.patterns:
            problems.append(f"shard {shard} did not finish, see {log}")
            continue
        count = 0
        for line in lines:
            match = FAULT_LINE.match(line)
            if match:
                fault = int(match.group(1))
                if fault in results:
                    problems.append(f"fault {fault} reported twice")
                if match.group(3) is not None:
                    results[fault] = ("detected", int(match.group(3)), match.group(4))
                else:
                    results[fault] = ("undetected", int(match.group(5)), "")
                count += 1
            elif RESTORED_LINE.match(line):
                restored += int(RESTORED_LINE.match(line).group(1))
            elif shard == 0:
                gate_match = GATE_LINE.match(line)
                if gate_match:
                    fields = gate_match.group(2).split()
                    gate_stats[int(gate_match.group(1))] = {fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)}
        if count != int(closing[0].group(3)):
            problems.append(f"shard {shard} reported {count} of its {closing[0].group(3)} faults")
    missing = [row["fault"] for row in faults if int(row["fault"]) not in results]
    if missing and not problems:
        problems.append(f"{len(missing)} faults without a result, such as {missing[0]}")
    if len(gate_stats) != len(gates):
        problems.append(f"gate figures for {len(gate_stats)} of {len(gates)} gates")

    shift_lines = []
    try:
        shift_lines = [line for line in open(f"{args.out}/run_shift.log").read().splitlines()
                       if line.startswith("capture shift: ")]
    except OSError:
        pass
    shift = shift_lines[0] if len(shift_lines) == 1 else f"capture shift: FAIL, no result, see {args.out}/run_shift.log"

    summary = [shift]
    report = []
    if problems:
        reason = "; ".join(problems[:3])
        summary += [f"capture self-test: FAIL, {reason}",
                    f"capture enable pins: FAIL, {reason}"]
    else:
        by_kind = collections.defaultdict(list)
        for row in faults:
            by_kind[row["kind"]].append(row)

        selftest = by_kind["selftest"]
        seen = [row for row in selftest if results[int(row["fault"])][0] == "detected"]
        verdict = "PASS" if selftest and len(seen) == len(selftest) else "FAIL"
        targets = sorted({row["target"] for row in selftest})
        summary.append(f"capture self-test: {verdict}, {len(seen)} of {len(selftest)} faults that must be seen "
                       f"were detected ({', '.join(targets)})")

        pins = by_kind["pin"]
        pins_seen = sum(results[int(row["fault"])][0] == "detected" for row in pins)
        percent = 100.0 * pins_seen / len(pins) if pins else 0.0
        verdict = "PASS" if pins and percent >= args.limit else "FAIL"
        other = beside(args.beside) if args.beside else {}
        summary.append(f"capture enable pins: {verdict}, {number(pins_seen)} of {number(len(pins))} detected "
                       f"({share(pins_seen, len(pins))}), limit {args.limit:g}%"
                       + (f", {other['pins']}" if other else ""))

        cone = by_kind["cone"]
        cone_seen = sum(results[int(row["fault"])][0] == "detected" for row in cone)
        scope = (f"sample of {number(sampled)} of {number(total_cone)} with seed {sample_seed}" if sample_seed >= 0
                 else "every cone fault")
        summary.append(f"capture cones: {number(cone_seen)} of {number(len(cone))} detected "
                       f"({share(cone_seen, len(cone))}), {scope}" + (f", {other['cones']}" if other else ""))

        # enable pins, gate by gate
        report += ["", "Enable pins", ""]
        width = max(len(gate["name"]) for gate in gates)
        pin_classes = collections.Counter()
        for row in pins:
            gate = gates[int(row["detail"])]
            status, pattern, where = results[int(row["fault"])]
            if status == "detected":
                text = f"detected in pattern {pattern} at {where}"
            else:
                name, reason = pin_reason(gate, int(row["stuck"]), gate_stats[int(row["detail"])], args.patterns)
                pin_classes[name] += 1
                text = "undetected, " + reason
            report.append(f"{gate['name']:<{width}}  stuck at {row['stuck']}  {text}")

        report += ["", "Gates", "",
                   "Patterns with the enable at 0, 1 or unknown, with the test enable at 1, and with the enable at 0",
                   "or 1 while a register behind the gate was about to change, which a stuck enable would show.", ""]
        report.append(f"{'gate':<{width}}  flops  macros  enable 0/1/X  test enable 1  about to change 0/1")
        for index, gate in enumerate(gates):
            stats = gate_stats[index]
            report.append(f"{gate['name']:<{width}}  {gate['flops']:>5}  {gate['macros']:>6}  "
                          f"{stats['enable0']:>3}/{stats['enable1']}/{stats['unknown']:<4}  {stats['open']:>13}  "
                          f"{stats['chances0']:>3}/{stats['chances1']}")

        # cones, by class of the undetected faults
        held_open = {gate["name"] for index, gate in enumerate(gates) if gate_stats[index]["open"] == args.patterns}
        classes = collections.Counter()
        undetected = []
        for row in cone:
            status, excited, _ = results[int(row["fault"])]
            if status == "detected":
                continue
            entry = cones[row["target"]]
            fed = set(entry["gates"].split(","))
            name = cone_class(entry, excited, args.patterns, fed <= held_open)
            classes[name] += 1
            source = f"{entry['boundary']} {entry['driver']}".strip()
            excitation = "" if excited == 0 else f", excited in {excited} patterns"
            undetected.append(f"{row['target']}  stuck at {row['stuck']}  {name}{excitation}, from {source}, "
                              f"gates {listed(entry['gates'])}")
        report += ["", "Cone faults left undetected", ""] + undetected
        with open(f"{args.out}/results.tsv", "w") as handle:
            handle.write("fault\tkind\tstuck\ttarget\tresult\tpattern\tat\texcited\n")
            for row in faults:
                status, figure, where = results[int(row["fault"])]
                pattern, excited = (figure, "") if status == "detected" else ("", figure)
                handle.write(f"{row['fault']}\t{row['kind']}\t{row['stuck']}\t{row['target']}\t{status}\t{pattern}\t"
                             f"{where}\t{excited}\n")
        summary.append(f"capture enable pin misses: {counted(pin_classes)}")
        summary.append(f"capture cone misses: {counted(classes)}")

    verdicts = [line for line in summary if ": FAIL" in line]
    procedure = f"{args.patterns} patterns of seed {args.seed}" + (" after the functional preload" if args.preload else "")
    restores = f", macro outputs restored after {number(restored)} faulty runs" if restored else ""
    summary.append(f"capture run: {procedure}, {number(len(faults))} faults in {args.shards} shards{restores}, "
                   f"{args.seconds} s")
    header = [f"Capture fault run of {args.netlist}, {procedure}", ""] + summary
    with open(f"{args.out}/capture_report.txt", "w") as handle:
        handle.write("\n".join(header + report) + "\n")
    print("\n".join(summary))
    print(f"capture report: {args.out}/capture_report.txt")
    return 1 if verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
