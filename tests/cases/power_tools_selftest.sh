#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# power_tools_selftest.sh    Power breakdown and hold loss on broken inputs
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/power_tools_selftest
rm -rf "$work"
mkdir -p "$work"
failures=0

# expect_failure NAME MESSAGE COMMAND...: the command must fail with the message
expect_failure() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name passed"
        failures=$((failures + 1))
    elif grep -q "$message" "$work/$name.log"; then
        echo "PASS  $name fails: $(tail -1 "$work/$name.log")"
    else
        echo "FAIL  $name failed on something else: $(tail -1 "$work/$name.log")"
        failures=$((failures + 1))
    fi
}

# ==============================================================================
# Power breakdown
# ==============================================================================

# A run whose instance table misses the clock tree's 1 mW
run=$work/run
mkdir -p "$run/power"
cat > "$run/report.json" <<'JSON'
{"figures": {"power_mw": 4.0, "clock_power_mw": 1.0, "sequential_power_mw": 1.0,
             "combinational_power_mw": 1.0, "macro_power_mw": 1.0}}
JSON
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$run/power/instances.tsv"
printf 'u_primary.q_reg\tSDFHx1_ASAP7_75t_R\t0.0009\t0.0001\t0.0\t0.001\n' >> "$run/power/instances.tsv"
printf 'u_primary._10_\tAND2x2_ASAP7_75t_R\t0.0004\t0.0006\t0.0\t0.001\n' >> "$run/power/instances.tsv"
expect_failure breakdown_sum "do not add up" \
    python3 scripts/power_breakdown.py --run "$run" --out "$work/breakdown.txt"

# A line cut short
printf 'u_primary._11_\tAND2x2_ASAP7_75t_R\t0.0004\n' >> "$run/power/instances.tsv"
expect_failure breakdown_line "can't be read" \
    python3 scripts/power_breakdown.py --run "$run" --out "$work/breakdown.txt"

# ==============================================================================
# Hold loss
# ==============================================================================

printf 'mode\tendpoint\tslack_ps\nfunc\ta/D\t21.0\n' > "$work/repair.tsv"
printf 'mode\tendpoint\tslack_ps\nfunc\tb/D\t15.0\n' > "$work/signoff.tsv"
expect_failure hold_disjoint "no endpoint in both stages" \
    python3 scripts/hold_loss.py --repair "$work/repair.tsv" --signoff "$work/signoff.tsv" \
    --margin 20 --goal 10 --out "$work/hold.rpt"

printf 'mode\tendpoint\tslack_ps\nfunc\ta/D\tmet\n' > "$work/signoff.tsv"
expect_failure hold_line "can't be read" \
    python3 scripts/hold_loss.py --repair "$work/repair.tsv" --signoff "$work/signoff.tsv" \
    --margin 20 --goal 10 --out "$work/hold.rpt"

echo "power-tools-selftest: $failures failed"
[ "$failures" -eq 0 ]
