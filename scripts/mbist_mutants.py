#!/usr/bin/env python3
# ==========================================================================
#  mbist_mutants.py : listed mutants of one module against the bench
# ==========================================================================
"""Runs the bench on the RTL with each listed mutant of one module.

Usage: mbist_mutants.py MUTANTS MODULE_FILE OUT_DIR

The simulator's command up to its files comes from SIM_COMMAND, the RTL
and bench files from SIM_FILES (MODULE_FILE among them), and the runs from
BENCH_RUNS, sets of plusargs separated by ';'. A mutant is caught when one of its
runs ends without BENCH PASS, prints BENCH FAIL or an error, exits non-zero
or runs past its time. Every run must pass with no mutant, and the check
passes when at least BAR_PERCENT of the mutants are caught.
"""

import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys
import time

RUN_SECONDS = 120


def fail(message):
    print(f"FAIL  checks.mbist_mutants  {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Mutant list
# --------------------------------------------------------------------------
def read_mutants(path):
    mutants = []
    current = None
    for number, line in enumerate(open(path).read().split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            current = None if not line.strip() else current
            continue
        header = re.match(r"^(\d+)\s+(\w+)\s+(\S.*)$", line)
        if header:
            current = {"number": int(header.group(1)), "kind": header.group(2),
                       "what": header.group(3), "old": [], "new": []}
            mutants.append(current)
        elif line[0] in "-+" and current is not None:
            current["old" if line[0] == "-" else "new"].append(line[1:])
        else:
            fail(f"{path}:{number} does not read: {line!r}")
    for mutant in mutants:
        if not mutant["old"] or not mutant["new"]:
            fail(f"mutant {mutant['number']} has no old or no new line")
    numbers = [mutant["number"] for mutant in mutants]
    if len(set(numbers)) != len(numbers):
        fail("mutant numbers repeat")
    return mutants


def apply(text, mutant):
    old = "\n".join(mutant["old"]) + "\n"
    new = "\n".join(mutant["new"]) + "\n"
    count = text.count(old)
    if count != 1:
        fail(f"mutant {mutant['number']}: its old lines occur {count} times")
    return text.replace(old, new)


# --------------------------------------------------------------------------
# Bench runs
# --------------------------------------------------------------------------
def run_bench(command, files, plusargs, log):
    arguments = command + files + shlex.split(plusargs)
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(arguments) + "\n")
        out.flush()
        try:
            status = subprocess.run(arguments, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return f"ran past {RUN_SECONDS} s"
    lines = open(log).read().split("\n")
    printed = [line for line in lines[1:] if line.strip()]
    if status != 0:
        return f"exit {status}"
    if any("BENCH FAIL" in line or re.search(r"\berror\b", line, re.I) for line in printed):
        return "failed"
    if not printed or printed[-1].strip() != "BENCH PASS":
        return "no BENCH PASS"
    return None


def run_all(command, files, runs, folder):
    os.makedirs(folder, exist_ok=True)
    for index, plusargs in enumerate(runs):
        verdict = run_bench(command, files, plusargs, os.path.join(folder, f"run_{index}.log"))
        if verdict:
            return f"{plusargs}: {verdict}"
    return None


def main():
    if len(sys.argv) != 4:
        fail("usage: mbist_mutants.py MUTANTS MODULE_FILE OUT_DIR")
    mutants_path, module_file, out_dir = sys.argv[1:]
    for name in ("SIM_COMMAND", "SIM_FILES", "BENCH_RUNS", "BAR_PERCENT"):
        if not os.environ.get(name, "").strip():
            fail(f"{name} is not set")
    command = shlex.split(os.environ["SIM_COMMAND"])
    files = os.environ["SIM_FILES"].split()
    runs = [run.strip() for run in os.environ["BENCH_RUNS"].split(";") if run.strip()]
    bar = float(os.environ["BAR_PERCENT"])
    jobs = int(os.environ.get("MUTANT_JOBS", "4"))
    if module_file not in files:
        fail(f"{module_file} is not among the simulator's files")
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    mutants = read_mutants(mutants_path)
    original = open(module_file).read()
    for mutant in mutants:
        apply(original, mutant)

    # Unmutated
    verdict = run_all(command, files, runs, os.path.join(out_dir, "original"))
    if verdict:
        fail(f"the bench fails with no mutant ({verdict})")

    # Mutants
    def judge(mutant):
        folder = os.path.join(out_dir, f"mutant_{mutant['number']}")
        os.makedirs(folder, exist_ok=True)
        mutated = os.path.join(folder, os.path.basename(module_file))
        with open(mutated, "w") as out:
            out.write(apply(original, mutant))
        mutated_files = [mutated if path == module_file else path for path in files]
        return mutant, run_all(command, mutated_files, runs, folder)

    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for mutant, verdict in pool.map(judge, mutants):
            if verdict:
                caught += 1
                print(f"caught    {mutant['number']:>3}  {mutant['kind']:<9}  {mutant['what']}  ({verdict})")
            else:
                print(f"survived  {mutant['number']:>3}  {mutant['kind']:<9}  {mutant['what']}")

    needed = math.ceil(bar / 100 * len(mutants))
    passed = caught >= needed
    print(f"{'PASS' if passed else 'FAIL'}  checks.mbist_mutants  {caught} of {len(mutants)} mutants "
          f"of {os.path.basename(module_file)} caught by {len(runs)} runs, at least {needed} needed")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
