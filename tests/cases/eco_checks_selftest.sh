#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eco_checks_selftest.sh    ECO register plan, exceptions and mutants
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/selftest/eco_checks
eco_dir=${ECO_DIR:-build/eco}
mkdir -p "$work"
failures=0

# ==============================================================================
# Register plan without the flag
# ==============================================================================

grep -v '^changed u_compare.flag$' eco/registers.txt > "$work/plan.txt"
cmp -s "$work/plan.txt" eco/registers.txt && { echo "FAIL  plan case changed nothing"; failures=$((failures + 1)); }
if python3 scripts/eco_registers.py --old "$SYNTH_DIR/synth.v" --new "$eco_dir/synth/synth.v" \
        --plan "$work/plan.txt" --platform "$PLATFORM_DIR" --out "$work/registers.txt" > "$work/plan.log" 2>&1; then
    echo "FAIL  a change outside the plan passed"; failures=$((failures + 1))
elif grep -q "FAIL changed u_compare.flag is not in the plan" "$work/plan.log"; then
    echo "PASS  a change outside the plan fails: u_compare.flag"
else
    echo "FAIL  the plan case failed, but not on its fault: $(tail -1 "$work/plan.log")"; failures=$((failures + 1))
fi

# ==============================================================================
# Frozen exceptions one cell short
# ==============================================================================

printf 'u_compare._0001_\nu_ring._0002_\n' > "$work/removed.txt"
printf '{u_ring.select\\[0\\]$_SDFF_PP0_} port:core_clk\n' > "$work/added.txt"
python3 scripts/eco_frozen.py --removed "$work/removed.txt" --added "$work/added.txt" --out "$work/full.toml" > /dev/null
printf 'u_compare._0001_\n' > "$work/short.txt"
python3 scripts/eco_frozen.py --removed "$work/short.txt" --added "$work/added.txt" --out "$work/short.toml" > /dev/null
if sed 1,4d "$work/full.toml" | cmp -s - <(sed 1,4d "$work/short.toml"); then
    echo "FAIL  exceptions one cell short match"; failures=$((failures + 1))
elif grep -q '"u_ring.select\[0\]\$_SDFF_PP0_"' "$work/full.toml"; then
    echo "PASS  exceptions one cell short differ, and names lose their escapes"
else
    echo "FAIL  an added register is not named as the frozen check prints it"; failures=$((failures + 1))
fi

# ==============================================================================
# A mutant that changes nothing
# ==============================================================================

cat > "$work/mutants.txt" <<'LIST'
== log_unchanged rtl/lockstep_compare.v
- wire       clear_log        = fault_clear_select[4];
+ wire       clear_log        = fault_clear_select[4] | 1'b0;
LIST
python3 scripts/eco_mutants.py --design eco/design.json --mutants "$work/mutants.txt" \
    --work "$work/mutants" > "$work/mutants.log" 2>&1
if grep -q "^FAIL  eco-mutants: log_unchanged caught .*survived" "$work/mutants.log"; then
    echo "PASS  a mutant that changes nothing fails as a survivor"
else
    echo "FAIL  the unchanged mutant was not reported as a survivor: $(tail -1 "$work/mutants.log")"
    failures=$((failures + 1))
fi

echo "eco-checks-selftest: $failures failed"
[ "$failures" -eq 0 ]
