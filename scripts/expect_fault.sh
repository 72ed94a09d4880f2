#!/usr/bin/env bash
# ==========================================================================
#  expect_fault.sh : a check must fail on its planted fault
# ==========================================================================
# Usage: expect_fault.sh EXPECTED LOG COMMAND...
# EXPECTED holds one pattern a line (grep -E), each of which the failing
# run must print.
set -u

expected=$1
log=$2
shift 2

if [[ ! -s $expected ]]; then
    echo "FAIL  fault case $expected is missing or empty"
    exit 1
fi

if "$@" > "$log" 2>&1; then
    echo "FAIL  fault case $(dirname "$expected"): the check passed on the bad input ($log)"
    exit 1
fi

missed=0
while IFS= read -r pattern; do
    [[ -z $pattern || $pattern == \#* ]] && continue
    if line=$(grep -m1 -E -- "$pattern" "$log"); then
        echo "caught: $line"
    else
        echo "missed: $pattern"
        missed=1
    fi
done < "$expected"

if (( missed )); then
    echo "FAIL  fault case $(dirname "$expected"): the check failed, but not as expected ($log)"
    exit 1
fi
echo "PASS  fault case $(dirname "$expected"): the check failed as expected"
