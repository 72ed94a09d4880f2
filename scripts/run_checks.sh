#!/usr/bin/env bash
# ==========================================================================
#  run_checks.sh : runs the project's own checks, with their open rows
# ==========================================================================
# Usage: run_checks.sh LOG_DIR TARGET...
# Each target prints 'PASS  KEY  figure' or 'FAIL  KEY  figure' lines. A
# failed key is open when signoff/pending lists it, and a listed key that
# passes is a fault of the list. A target that fails without a FAIL line
# could not run, which fails.
set -u

log_dir=$1
shift
mkdir -p "$log_dir"

pending_reason() {
    awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null
}

passed=0
failed=0
opened=0
summary=()

for target in "$@"; do
    log=$log_dir/$target.log
    echo "==== $target"
    start=$SECONDS
    make --no-print-directory "$target" > "$log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    grep -E '^(PASS|FAIL)  ' "$log"

    verdicts=$(grep -E '^(PASS|FAIL)  checks\.' "$log" | awk '{ print $1, $2 }')
    if [[ $status -ne 0 && -z $(grep -E '^FAIL  ' "$log") ]]; then
        tail -15 "$log"
        summary+=("$(printf 'FAIL  %-34s %5d s  could not run, see %s' "$target" "$seconds" "$log")")
        failed=$((failed + 1))
        continue
    fi
    if [[ -z $verdicts ]]; then
        verdict=$([[ $status -eq 0 ]] && echo PASS || echo FAIL)
        summary+=("$(printf '%-4s  %-34s %5d s' "$verdict" "$target" "$seconds")")
        [[ $verdict == PASS ]] && passed=$((passed + 1)) || failed=$((failed + 1))
        continue
    fi
    while read -r verdict key; do
        reason=$(pending_reason "$key")
        if [[ $verdict == PASS && -n $reason ]]; then
            summary+=("$(printf 'FAIL  %-34s %5d s  passes, but signoff/pending still lists it' "$key" "$seconds")")
            failed=$((failed + 1))
        elif [[ $verdict == PASS ]]; then
            summary+=("$(printf 'PASS  %-34s %5d s' "$key" "$seconds")")
            passed=$((passed + 1))
        elif [[ -n $reason ]]; then
            summary+=("$(printf 'OPEN  %-34s %5d s  %s' "$key" "$seconds" "$reason")")
            opened=$((opened + 1))
        else
            summary+=("$(printf 'FAIL  %-34s %5d s' "$key" "$seconds")")
            failed=$((failed + 1))
        fi
    done <<< "$verdicts"
done

echo "==== summary"
printf '%s\n' "${summary[@]}"
echo "open: $opened"
echo "checks: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
