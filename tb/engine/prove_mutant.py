#!/usr/bin/env python3
# ==========================================================================
# prove_mutant.py : miter proof of an engine mutant at module ports
# ==========================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patch")
parser.add_argument("module")
parser.add_argument("--out", required=True)
parser.add_argument("--seconds", type=int, default=1800)
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
out = os.path.abspath(args.out)

# --------------------------------------------------------------------------
# Mutant copy of the RTL
# --------------------------------------------------------------------------
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
shutil.copytree(os.path.join(root, "rtl"), os.path.join(out, "rtl"))
with open(os.path.abspath(args.patch)) as patch:
    subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch"], stdin=patch, cwd=out, check=True)


def sources(tree):
    return " ".join(sorted(glob.glob(os.path.join(tree, "rtl", "common", "*.sv")))
                    + sorted(glob.glob(os.path.join(tree, "rtl", "engine", "*.sv"))))


# --------------------------------------------------------------------------
# Miter
# --------------------------------------------------------------------------
# Both copies start from zeros, with every input free, and the single
# output is high in any cycle in which an output of the two differs. An x
# of the RTL is read as 0 in both copies alike.
script = f"""\
read_slang --top {args.module} {sources(root)}
rename {args.module} gold
design -stash gold
read_slang --top {args.module} {sources(out)}
rename {args.module} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
memory_map
opt_clean
techmap
opt -fast
dffunmap
async2sync
aigmap
opt_clean
setundef -undriven -zero
setundef -zero -init
stat
write_aiger -zinit {out}/miter.aig
"""
with open(os.path.join(out, "miter.ys"), "w") as handle:
    handle.write(script)

subprocess.run(["yosys", "-q", "-l", os.path.join(out, "miter.log"), os.path.join(out, "miter.ys")],
               stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=True)

# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------
# Signal correspondence first merges the registers that are equal by
# induction, then property-directed reachability searches the rest.
command = f"read_aiger {out}/miter.aig; print_stats; &get; &scorr; &put; print_stats; pdr -v -T {args.seconds}"
with open(os.path.join(out, "pdr.log"), "w") as log:
    subprocess.run(["yosys-abc", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                   timeout=args.seconds + 300)

with open(os.path.join(out, "pdr.log")) as log:
    text = log.read()

# An undecided search is no pass: exit 0 only on a proof.
frames = re.findall(r"^\s*(\d+)\s*:", text, re.M)
reached = frames[-1] if frames else "0"
if "Property proved" in text:
    print(f"{args.patch}: {args.module} ports equal from a start of zeros (proved)")
    sys.exit(0)
match = re.search(r"asserted in frame (\d+)", text)
if match:
    print(f"{args.patch}: {args.module} ports differ in frame {match.group(1)}")
    sys.exit(1)
print(f"{args.patch}: undecided after {args.seconds} s, no difference within {reached} frames")
sys.exit(2)
