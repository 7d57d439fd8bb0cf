#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# frozen_pins_selftest.sh    Frozen pin table on broken DEF files
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/frozen_pins_selftest
rm -rf "$work"
mkdir -p "$work"
failures=0

# expect_failure NAME MESSAGE DEF: the script must refuse the DEF with the message
expect_failure() {
    local name=$1 message=$2 def=$3
    if python3 scripts/frozen_pins.py "$def" "$work/$name.tcl" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name passed"
        failures=$((failures + 1))
    elif grep -q "$message" "$work/$name.log"; then
        echo "PASS  $name fails: $(tail -1 "$work/$name.log")"
    else
        echo "FAIL  $name failed on something else: $(tail -1 "$work/$name.log")"
        failures=$((failures + 1))
    fi
}

header='VERSION 5.8 ;
DESIGN gavial_dcls ;
UNITS DISTANCE MICRONS 1000 ;'

# One good pin, as the released layout writes it
printf '%s\nPINS 1 ;\n    - iss_valid + NET iss_valid + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 183558 63468 ) N ;\nEND PINS\n' \
    "$header" > "$work/good.def"
if python3 scripts/frozen_pins.py "$work/good.def" "$work/good.tcl" > "$work/good.log" 2>&1 && \
   grep -q 'place_pin -pin_name {iss_valid} -layer M4 -location {183.5580 63.4680} -pin_size {0.0840 0.0240}' "$work/good.tcl"; then
    echo "PASS  a placed pin gives its place_pin line"
else
    echo "FAIL  the good pin gave no place_pin line: $(tail -1 "$work/good.log")"
    failures=$((failures + 1))
fi

# A pin without placement, a turned pin and a DEF without pins
sed 's/        + PLACED ( 183558 63468 ) N ;/        ;/' "$work/good.def" > "$work/unplaced.def"
expect_failure unplaced "placement False" "$work/unplaced.def"
sed 's/ ) N ;/ ) FS ;/' "$work/good.def" > "$work/turned.def"
expect_failure turned "is placed FS" "$work/turned.def"
printf '%s\nEND DESIGN\n' "$header" > "$work/nopins.def"
expect_failure no_pins "no UNITS, DESIGN or PINS section" "$work/nopins.def"

echo "frozen-pins-selftest: $failures failed"
[ "$failures" -eq 0 ]
