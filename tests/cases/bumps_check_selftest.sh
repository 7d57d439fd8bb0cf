#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bumps_check_selftest.sh    Feed points on a stale file and a thinned grid
# ------------------------------------------------------------------------------
set -uo pipefail

grid=${FLOW_DIR:-build/flow}/2_pdn.def
work=${CHECK_WORK:-build/checks}/selftest/bumps_check
mkdir -p "$work"
failures=0

# A feed point dropped from the committed file, and a grid without the M9
# straps under the first bump
sed '0,/\["M9", /{/\["M9", /d}' signoff/bumps.toml > "$work/stale.toml"
awk '/ M9 2000 \+ SHAPE STRIPE \( (2[0-9])[0-9]{3} / { next } { print }' "$grid" > "$work/thinned.def"
cmp -s "$work/stale.toml" signoff/bumps.toml && { echo "FAIL  stale case changed nothing"; failures=$((failures + 1)); }
cmp -s "$work/thinned.def" "$grid" && { echo "FAIL  thinned case changed nothing"; failures=$((failures + 1)); }

python3 scripts/bump_sources.py "$grid" "$work/fresh.toml" --settings flow/settings.tcl > "$work/fresh.log" 2>&1
sed -i "s/fresh.toml /bumps.toml /" "$work/fresh.toml"
if cmp -s "$work/fresh.toml" "$work/stale.toml"; then
    echo "FAIL  a stale feed point file matches the grid"; failures=$((failures + 1))
else
    echo "PASS  a stale feed point file differs from the grid"
fi

if python3 scripts/bump_sources.py "$work/thinned.def" "$work/thinned.toml" --settings flow/settings.tcl \
        > "$work/thinned.log" 2>&1; then
    echo "FAIL  feed points written for a pad without straps"; failures=$((failures + 1))
elif grep -q "covers no whole M9 strap" "$work/thinned.log"; then
    echo "PASS  a pad without straps fails: $(cat "$work/thinned.log")"
else
    echo "FAIL  thinned grid failed, but not on its fault: $(head -1 "$work/thinned.log")"; failures=$((failures + 1))
fi

echo "bumps-check-selftest: $failures failed"
[ "$failures" -eq 0 ]
