#!/usr/bin/env bash
# ==========================================================================
#  ci.sh : runs the landing checks, with their open rows
# ==========================================================================
# Steps come in lanes separated by '--'. The lanes run side by side and
# the steps of one lane one after the other, so a step may use what an
# earlier step of its own lane built.
set -u

log_dir=${CI_LOG_DIR:-build/ci/lanes}
mkdir -p "$log_dir"
rm -f "$log_dir"/*

# Lanes
lanes=()
lane=""
for word in "$@"; do
    if [[ $word == -- ]]; then
        lanes+=("$lane")
        lane=""
    else
        lane="$lane $word"
    fi
done
lanes+=("$lane")

# One lane
run_lane() {
    local number=$1
    shift
    local step start result seconds
    for step in "$@"; do
        echo "==== $step"
        start=$SECONDS
        if make --no-print-directory "$step"; then
            result=pass
        else
            result=fail
        fi
        seconds=$((SECONDS - start))
        printf '%s %s %d\n' "$step" "$result" "$seconds" >> "$log_dir/lane_$number.results"
        printf 'lane %d: %s %s in %d s\n' "$number" "$step" "$result" "$seconds" >&3
    done > "$log_dir/lane_$number.log" 2>&1
}

# Progress goes out as each step ends, the logs once every lane is done.
exec 3>&1
started=$SECONDS
number=0
pids=()
for lane in "${lanes[@]}"; do
    # shellcheck disable=SC2086
    run_lane "$number" $lane &
    pids+=($!)
    number=$((number + 1))
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Logs, lane by lane
for ((index = 0; index < number; index++)); do
    echo "==== lane $index:${lanes[$index]}"
    cat "$log_dir/lane_$index.log"
done

# Verdicts in the order given. An open row is 'ci.STEP  reason' in
# signoff/pending. A step with no result (a lane that died) fails.
passed=0
failed=0
opened=0
summary=()
for word in "$@"; do
    [[ $word == -- ]] && continue
    line=$(cat "$log_dir"/lane_*.results 2>/dev/null | awk -v key="$word" '$1 == key { print; exit }')
    result=$(awk '{ print $2 }' <<< "$line")
    seconds=$(awk '{ print $3 }' <<< "$line")
    reason=$(awk -v key="ci.$word" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)

    if [[ -z $result ]]; then
        verdict=FAIL
        note="no result"
        seconds=0
        failed=$((failed + 1))
    elif [[ $result == pass && -n $reason ]]; then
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
    summary+=("$(printf '%-4s  %-24s %5d s  %s' "$verdict" "$word" "$seconds" "$note")")
done

echo "==== summary"
printf '%s\n' "${summary[@]}"
echo "open: $opened"
echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[[ $failed -eq 0 ]]
