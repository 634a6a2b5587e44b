#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import csv
import pathlib
import re
import shutil
import subprocess
import sys

MESSAGE = re.compile(r"crossing (\w+): ")

# runs other than the testbench's, by name: their log and their failing verdict
OWN_RUNS = {
    "recip": ("recip.log", "RECIP FAIL"),
    "status": ("status.log", "STATUS FAIL"),
    "idle": ("idle.log", "IDLE FAIL"),
    "test-gates": ("test_gates.log", "TEST GATES FAIL"),
    "reset-full": ("reset_full.log", "RESET FULL FAIL"),
    "free-clocks": ("free_clocks.log", "FREE CLOCKS FAIL"),
    "scan-gates": ("scan_gates.log", "SCAN GATES FAIL"),
}


def load(table):
    mutants = {}
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
            mutant = mutants.setdefault(row["mutant"], {"edits": [], "caught_by": [], "options": []})
            if row["file"] != "-":
                # a written \n joins lines, so that an edit can name a place that one line leaves open
                original, changed = (row[key].replace("\\n", "\n") for key in ("original", "changed"))
                mutant["edits"].append((row["file"], original, changed))
            if row["caught by"]:
                mutant["caught_by"] = row["caught by"].split()
            if row["options"]:
                mutant["options"] = row["options"].split(";")
    return mutants


def run(name, mutant, rtl_files, out, judged_runs):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    copy = folder / "rtl"
    copy.mkdir(parents=True)
    for path in rtl_files:
        shutil.copy(path, copy)

    # each edit must match exactly one place, so that a changed RTL file is noticed
    for file, original, changed in mutant["edits"]:
        target = copy / file
        text = target.read_text()
        if text.count(original) != 1:
            return False, f"{file} does not hold exactly one '{original.strip()}'"
        target.write_text(text.replace(original, changed))

    copied = " ".join(str(copy / pathlib.Path(path).name) for path in rtl_files)
    if judged_runs:
        return judge_runs(mutant, copied, folder, judged_runs)

    runs = folder / "runs"
    command = ["make", "--no-print-directory", "sim-jitter", f"JITTER_RTL={copied}", f"JITTER_DIR={runs}"]
    result = subprocess.run(command + mutant["options"], capture_output=True, text=True)
    (folder / "sim-jitter.out").write_text(result.stdout + result.stderr)

    logs = sorted(runs.glob("*.log"))
    if not logs:
        return False, f"no runs, see {folder / 'sim-jitter.out'}"
    runs_by_label = collections.Counter()
    caught = []
    for log in logs:
        text = log.read_text()
        labels = set(MESSAGE.findall(text))
        # a testbench check named in the table counts like an assertion
        labels.update(label for label in mutant["caught_by"] if f": {label}: " in text)
        if labels:
            caught.append(log.stem)
            runs_by_label.update(labels)

    # The control copy is unchanged but runs with other options. The testbench may fail
    # there, the checker must not.
    if mutant["caught_by"] == ["none"]:
        if caught:
            return False, f"crossing messages in {len(caught)} of {len(logs)} runs ({', '.join(caught)})"
        return True, f"no crossing message in {len(logs)} runs"

    missing = [label for label in mutant["caught_by"] if label not in runs_by_label]
    labels = ", ".join(f"{label} in {count}" for label, count in sorted(runs_by_label.items()))
    if result.returncode == 0 or missing:
        return False, f"not caught by {' '.join(missing) or 'a failing run'}; {labels or 'no crossing message'}"
    where = "every run" if len(caught) == len(logs) else " ".join(caught)
    return True, f"caught in {len(caught)} of {len(logs)} runs ({where}); runs by assertion: {labels}"


# A run catches the mutant when it ends with its own failing verdict. A run that ends
# with neither verdict, such as a copy that does not compile, fails the mutant. An entry
# such as status:status_idle_in_array catches only when that check of the run failed too.
def judge_runs(mutant, copied, folder, runs):
    sim = folder / "sim"
    targets = [f"sim-{name}" for name in runs]
    # each copy simulates on one thread, so that --jobs bounds the threads in use
    command = ["make", "-k", "--no-print-directory", f"SIM_RTL={copied}", f"SIM_DIR={sim}", "SIM_THREADS=1"]
    result = subprocess.run(command + targets + mutant["options"], capture_output=True, text=True)
    (folder / "make.out").write_text(result.stdout + result.stderr)
    # the compiled copy takes about 60 MB and is never run again
    shutil.rmtree(sim / "cache", ignore_errors=True)

    caught = {}
    passed = []
    for name in runs:
        log_name, verdict = OWN_RUNS.get(name, (f"bench_{name}.log", "BENCH FAIL"))
        log = sim / log_name
        partial = log.with_name(log.name + ".run")
        if log.exists():
            passed.append(name)
        elif partial.exists() and verdict in partial.read_text():
            caught[name] = partial.read_text()
        else:
            return False, f"run {name} ended without a verdict, see {folder / 'make.out'}"

    if mutant["caught_by"] == ["none"]:
        if caught:
            return False, f"runs failed: {' '.join(caught)}"
        return True, f"every run passed ({' '.join(passed)})"

    # a listed miss is a mutant that the table says no run can catch; it fails once one does
    if mutant["caught_by"] == ["missed"]:
        if caught:
            return False, f"listed as missed, but caught by {' '.join(caught)}"
        return True, f"listed miss, every run passed ({' '.join(passed)})"

    def catches(entry):
        name, _, check = entry.partition(":")
        if name not in caught:
            return False
        return not check or re.search(rf"^FAIL {re.escape(check)}: ", caught[name], re.MULTILINE) is not None

    missing = [entry for entry in mutant["caught_by"] if not catches(entry)]
    if not caught or missing:
        return False, f"not caught by {' '.join(missing) or 'any run'}; caught by {' '.join(caught) or 'none'}"
    checks = " ".join(entry.partition(":")[2] for entry in mutant["caught_by"] if ":" in entry)
    return True, f"caught by {' '.join(caught)}{f' ({checks})' if checks else ''}; passed {' '.join(passed) or 'none'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", default="", help="testbench runs, and the own runs above by name, "
                        "each judged alone in place of make sim-jitter")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    kind = pathlib.Path(args.table).stem.removesuffix("_mutants")

    mutants = load(args.table)
    names = args.names or list(mutants)
    unknown = [name for name in names if name not in mutants]
    if unknown:
        sys.exit(f"unknown mutants: {' '.join(unknown)}")

    passed = 0
    failed = 0
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = pool.map(lambda name: run(name, mutants[name], args.rtl.split(), pathlib.Path(args.out),
                                             args.runs.split()), names)
        for name, (ok, detail) in zip(names, outcomes):
            print(f"{kind} mutant {name}: {'PASS' if ok else 'FAIL'}, {detail}", flush=True)
            passed += ok
            failed += not ok
            missed += ok and mutants[name]["caught_by"] == ["missed"]

    print(f"{passed} passed, {failed} failed" + (f", {missed} of the passed are listed misses" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
