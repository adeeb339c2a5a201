#!/usr/bin/env python3
"""Hand mutants of the base-register guard, each run against the testbench.

The guard came with release 1.3.1's change (base writes refused while busy,
STATUS bit 3). Each mutant replaces one line, or a few, of a copy of the RTL
and builds the bench in a folder of its own. Runs go in the given order and
stop at the first failed run, which kills the mutant. The control mutant
"none" changes nothing and must pass every run, or the bench itself is broken
and nothing is decided. Exit 0 only when the control passes and every other
mutant is killed; a line that is not found exactly at its occurrence, a failed
build, a run past its time limit or a missing result is an error, never a kill.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys


def read_mutants(path):
    """Mutants in file order; lines that repeat a name add edits to that mutant."""
    mutants = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" | ")]
            if len(fields) != 4 or not fields[2].isdigit():
                raise SystemExit(f"{path}:{number}: expected 'name | line | occurrence | replacement'")
            name, original, occurrence, replacement = fields
            if not re.fullmatch(r"[a-z0-9_]+", name):
                raise SystemExit(f"{path}:{number}: bad mutant name {name!r}")
            mutants.setdefault(name, []).append((original, int(occurrence), replacement))
    if "none" not in mutants:
        raise SystemExit(f"{path}: no control mutant 'none'")
    return list(mutants.items())


def mutate(text, original, occurrence, replacement):
    lines = text.split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == original]
    if len(hits) < occurrence:
        raise ValueError(f"line {original!r} occurs {len(hits)} times, occurrence {occurrence} asked")
    index = hits[occurrence - 1]
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + replacement
    return "\n".join(lines), index + 1


def run_mutant(mutant, args):
    name, edits = mutant
    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    source = os.path.join(folder, "src")
    shutil.copytree(args.src, source)
    target = os.path.join(source, args.file)
    with open(target) as handle:
        text = handle.read()
    numbers = []
    try:
        for original, occurrence, replacement in edits:
            text, number = mutate(text, original, occurrence, replacement)
            numbers.append(str(number))
    except ValueError as error:
        return name, "error", f"not applied: {error}"
    line_number = " and ".join(numbers)
    with open(target, "w") as handle:
        handle.write(text)
    rtl = [os.path.join(source, "rtl", "rfc_pkg.sv")] + sorted(
        os.path.join(source, "rtl", entry) for entry in os.listdir(os.path.join(source, "rtl"))
        if entry.endswith(".sv") and entry != "rfc_pkg.sv")
    tb = [os.path.join(source, "tb", entry) for entry in args.tb]
    log_path = os.path.join(folder, "runs.log")
    with open(log_path, "w") as log:
        for run in args.runs:
            command = ["make", "--no-print-directory", "bench-verilator", f"BENCH_DIR={folder}/bench",
                       f"BENCH_RTL={' '.join(rtl)}", f"BENCH_TB={' '.join(tb)}", f"BENCH_RUNS={run}",
                       f"BENCH_JOBS={args.jobs}"]
            # The bench's own watchdog should end a hung run. The limit here is a
            # backstop, and the whole process group goes, so no simulation is left behind.
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True)
            try:
                output, _ = process.communicate(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                output, _ = process.communicate()
                log.write(output)
                return name, "error", f"run {run} past {args.timeout} s, see {log_path}"
            result = subprocess.CompletedProcess(command, process.returncode, output)
            log.write(result.stdout)
            lines = result.stdout.splitlines()
            if not os.path.exists(os.path.join(folder, "bench", "verilator", "Vrfc_tb")):
                return name, "error", f"bench not built (line {line_number}), see {log_path}"
            verdicts = [line for line in lines if re.match(r"(pass|FAIL) \S+ seed \d+", line)]
            if len(verdicts) != 1:
                return name, "error", f"no verdict for run {run}, see {log_path}"
            if result.returncode != 0 or verdicts[0].startswith("FAIL"):
                first = ""
                run_log = re.search(r"see (\S+)$", verdicts[0])
                if run_log and os.path.exists(run_log.group(1)):
                    with open(run_log.group(1)) as handle:
                        failures = [entry.strip() for entry in handle
                                    if "fail" in entry.lower() or "error" in entry.lower()]
                    first = failures[0] if failures else ""
                return name, "killed", f"line {line_number}, by {run}: {first[:150]}"
    return name, "survived", f"line {line_number}, passed {len(args.runs)} runs"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True, help="mutant list")
    parser.add_argument("--src", required=True, help="copy of the sources with rtl/ and tb/")
    parser.add_argument("--file", default="rtl/rfc_regs.sv", help="file that each mutant changes")
    parser.add_argument("--tb", nargs="+", required=True, help="testbench files under tb/, in order")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs as name:seed, in order")
    parser.add_argument("--out", required=True, help="folder for the mutants' copies and builds")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--parallel", type=int, default=3, help="mutants at once")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs for each mutant")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one build and run")
    args = parser.parse_args()

    mutants = read_mutants(args.list)
    os.makedirs(args.out, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = {pool.submit(run_mutant, mutant, args): mutant[0] for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            name, verdict, detail = future.result()
            if name == "none" and verdict == "survived":
                verdict = "control"
            results[name] = (verdict, detail)
            print(f"{verdict:8} {name}: {detail}", flush=True)

    report = [f"mutants of {args.file} from {args.list}, runs {' '.join(args.runs)}"]
    for name, *_ in mutants:
        verdict, detail = results[name]
        report.append(f"{verdict:8} {name}: {detail}")
    control = results["none"][0]
    others = [results[name][0] for name, *_ in mutants if name != "none"]
    errors = [name for name, *_ in mutants if results[name][0] == "error"]
    survivors = [name for name, *_ in mutants if name != "none" and results[name][0] == "survived"]
    killed = others.count("killed")
    report.append(f"control {'passed' if control == 'control' else 'FAILED (' + control + ')'}; "
                  f"{killed} of {len(others)} killed, {len(survivors)} survived, {len(errors)} errors")
    ok = control == "control" and not errors and not survivors
    report.append("hand mutants: PASS" if ok else "hand mutants: FAIL")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[-2:]))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
