#!/usr/bin/env bash
# ==========================================================================
#  manifest.sh : checksums of the hand-off views and their commit
# ==========================================================================
# Usage: manifest.sh HANDOFF_DIR MANIFEST VIEW...
set -eu

root=$1
manifest=$2
shift 2

commit=$(git rev-parse HEAD)
changed=$(git status --porcelain | wc -l)
if (( changed )); then
    tree="dirty, $changed paths differ from the commit (git status --porcelain)"
else
    tree="clean"
fi

{
    echo "# Rimu-BPD hand-off views"
    printf '%-10s %s\n' commit "$commit" tree "$tree" built "$(date -u '+%Y-%m-%d %H:%M UTC')"
    for level in rimu_engine rimu_bpd; do
        key=build/$level/6_final.key
        [[ -s $key ]] || { echo "manifest: $key is missing" >&2; exit 1; }
        printf '%-10s %s final layout key %s\n' layout "$level" "$(sha256sum "$key" | cut -c1-16)"
    done
    echo
    printf '%-64s  %12s  %s\n' sha256 bytes view
    for view in "$@"; do
        [[ -s $view ]] || { echo "manifest: $view is missing or empty" >&2; exit 1; }
        printf '%-64s  %12d  %s\n' "$(sha256sum "$view" | cut -d' ' -f1)" "$(stat -c %s "$view")" "${view#"$root"/}"
    done
} > "$manifest.new"
mv -f "$manifest.new" "$manifest"
