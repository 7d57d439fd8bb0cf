#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# power_tools_selftest.sh    Power and toggle scripts on broken inputs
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

# ==============================================================================
# Toggle rate from sign-off's activity
# ==============================================================================

printf 'module top (clk);\n  input clk;\n  SDFHx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d), .SE(1'"'"'b0), .SI(1'"'"'b0), .QN(q));\n  SDFHx1_ASAP7_75t_R p_reg (.CLK(clk), .D(q), .SE(1'"'"'b0), .SI(1'"'"'b0), .QN(p));\nendmodule\n' \
    > "$work/toggle.v"
printf 'set "::so::activity(q_reg.QN)" {8e+07 0.5}\nset "::so::activity(p_reg.QN)" {8e+07 0.5}\n' > "$work/activity.tcl"
if python3 scripts/activity_toggle.py --activity "$work/activity.tcl" --netlist "$work/toggle.v" 2>&1 | grep -q " 10.0% average toggle of 2 "; then
    echo "PASS  two registers at 0.1 toggles a cycle read 10.0%"
else
    echo "FAIL  two registers at 0.1 toggles a cycle did not read 10.0%"
    failures=$((failures + 1))
fi

printf 'set "::so::activity(q_reg.QN)" {8e+07 0.5}\n' > "$work/activity.tcl"
expect_failure toggle_missing "have no activity" \
    python3 scripts/activity_toggle.py --activity "$work/activity.tcl" --netlist "$work/toggle.v"

printf 'set "::so::activity(q_reg.QN)" {8e+07 0.5}\nset "::so::activity(p_reg.QN)" {high 0.5}\n' > "$work/activity.tcl"
expect_failure toggle_line "can't be read" \
    python3 scripts/activity_toggle.py --activity "$work/activity.tcl" --netlist "$work/toggle.v"

echo "power-tools-selftest: $failures failed"
[ "$failures" -eq 0 ]
