#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# pin_table_selftest.sh    Pin table on a cut DEF and a broken SDC
# ------------------------------------------------------------------------------
set -uo pipefail

design=${PIN_DEF:-${FLOW_DIR:-build/flow}/final.def}
work=${CHECK_WORK:-build/checks}/selftest/pin_table
mkdir -p "$work"
failures=0

# Cut inside the PINS section, a pin with an unknown field, a delay without its
# clock, and a port that the DEF lacks
awk '/^END PINS/ { exit } { print }' "$design" > "$work/cut.def"
awk '/^PINS / { pins = 1 } pins && !done && /\+ LAYER M4 / { sub(/LAYER M4/, "LAYER M4 MASK 1"); done = 1 }
     { print } /^END PINS/ { exit }' \
    "$design" > "$work/unknown_field.def"
sed 's/set_input_delay  {\*}$core_outside -max 600 \[get_ports iss_ready\]/set_input_delay -max 600 [get_ports iss_ready]/' \
    constraints/func.sdc > "$work/no_clock.sdc"
sed 's/dec_warp\[\*\]/dec_wrap[*]/' constraints/func.sdc > "$work/missing_port.sdc"

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if python3 scripts/pin_table.py "$@" --output "$work/$name.rst" > "$work/$name.log" 2>&1; then
        echo "FAIL  pin table written from $name"; failures=$((failures + 1))
    elif grep -E "$pattern" "$work/$name.log" > /dev/null; then
        echo "PASS  $name fails on '$(grep -E "$pattern" "$work/$name.log" | cut -c1-90)'"
    else
        echo "FAIL  $name failed, but not on its fault: $(head -1 "$work/$name.log")"; failures=$((failures + 1))
    fi
}

expect_failure cut "no complete PINS section" --def "$work/cut.def" --sdc func=constraints/func.sdc
expect_failure unknown_field "pin entry not understood" --def "$work/unknown_field.def" --sdc func=constraints/func.sdc
expect_failure no_clock "port delay not understood" --def "$design" --sdc func="$work/no_clock.sdc"
expect_failure missing_port "dec_wrap.* matches no pin" --def "$design" --sdc func="$work/missing_port.sdc"

# The clean inputs must still give a table.
if python3 scripts/pin_table.py --def "$design" --sdc func=constraints/func.sdc \
        --sdc shift=constraints/shift.sdc --output "$work/clean.rst" > "$work/clean.log" 2>&1; then
    echo "PASS  clean inputs: $(cat "$work/clean.log")"
else
    echo "FAIL  clean inputs: $(head -1 "$work/clean.log")"; failures=$((failures + 1))
fi

echo "pin-table-selftest: $failures failed"
[ $failures -eq 0 ]
