#!/usr/bin/env bash
# ==========================================================================
#  ci.sh : runs the landing checks, with their open rows
# ==========================================================================
set -u

passed=0
failed=0
opened=0
summary=()

for step in "$@"; do
    echo "==== $step"
    start=$SECONDS
    if make --no-print-directory "$step"; then
        result=pass
    else
        result=fail
    fi
    seconds=$((SECONDS - start))

    # An open row is 'ci.STEP  reason' in signoff/pending.
    reason=$(awk -v key="ci.$step" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)

    if [[ $result == pass && -n $reason ]]; then
        verdict=FAIL
        note="passes, but signoff/pending still lists it"
        failed=$((failed + 1))
    elif [[ $result == pass ]]; then
        verdict=PASS
        note=""
        passed=$((passed + 1))
    elif [[ -n $reason ]]; then
        verdict=OPEN
        note=$reason
        opened=$((opened + 1))
    else
        verdict=FAIL
        note=""
        failed=$((failed + 1))
    fi
    summary+=("$(printf '%-4s  %-24s %5d s  %s' "$verdict" "$step" "$seconds" "$note")")
done

echo "==== summary"
printf '%s\n' "${summary[@]}"
echo "open: $opened"
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
