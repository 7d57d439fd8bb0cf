#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# directed_mutants_selftest.sh    The directed mutant check on a mutant that changes nothing
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/directed_mutants_selftest
rm -rf "$work"
mkdir -p "$work"
failures=0

# A mutant that changes nothing survives every run, so the check must fail
# on it as a survivor that the list does not mark as equivalent.
cat > "$work/mutants.txt" <<'LIST'
== log_unchanged rtl/lockstep_compare.v
- wire       clear_log        = fault_clear_select[4];
+ wire       clear_log        = fault_clear_select[4] | 1'b0;
LIST
python3 scripts/directed_mutants.py --design design.json --mutants "$work/mutants.txt" \
    --work "$work/mutants" > "$work/mutants.log" 2>&1
if grep -q "^FAIL  directed-mutants: log_unchanged caught .*survived" "$work/mutants.log"; then
    echo "PASS  a mutant that changes nothing fails as a survivor"
else
    echo "FAIL  the unchanged mutant was not reported as a survivor: $(tail -1 "$work/mutants.log")"
    failures=$((failures + 1))
fi

echo "directed-mutants-selftest: $failures failed"
[ "$failures" -eq 0 ]
