#!/usr/bin/env python3
# ==========================================================================
# equiv_report.py : verdict and differing points of an eqcheck report
# ==========================================================================

import json
import sys

mode, path = sys.argv[1], sys.argv[2]
with open(path) as handle:
    report = json.load(handle)

if mode == "summary":
    seconds = report["resources"]["wall_s"]
    reason = report["why"] or report["claim"]
    print(f"{report['verdict']} (exit {report['exit_code']}, {seconds:.0f} s): {reason}")
elif mode == "points":
    for difference in report["comparison"]["differences"]:
        print(difference["golden"])
else:
    sys.exit(f"equiv_report.py: unknown mode {mode}")
