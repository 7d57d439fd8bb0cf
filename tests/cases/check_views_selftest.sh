#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_views_selftest.sh    View check against hand-off sets with one fault
# ------------------------------------------------------------------------------
set -uo pipefail

views=${HANDOFF_DIR:?the hand-off folder comes from checks.mk}
check=${CHECK_VIEWS:?the check command comes from checks.mk}
top=${DESIGN_TOP:?the top comes from the Makefile}
work=${VIEWS_WORK:-build/checks/views_selftest}
mkdir -p "$work"
failed=0

# Each case is a folder of links to the real views, with one file replaced by
# a broken copy. The edit runs in Python and must change exactly one place.
make_case() {
    local name=$1 file=$2 edit=$3
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    for view in "$views"/*; do
        [ -f "$view" ] && ln -s "$(realpath "$view")" "$work/$name/$(basename "$view")"
    done
    [ -n "$file" ] || return 0
    rm -f "$work/$name/$file"
    [ -n "$edit" ] || return 0
    python3 - "$views/$file" "$work/$name/$file" "$edit" <<'PYTHON'
import re, sys
source, target, edit = sys.argv[1:]
pattern, replacement = edit.split("=>")
text, count = re.subn(pattern, replacement, open(source).read(), count=1, flags=re.M)
if count != 1:
    sys.exit(f"no match for {pattern} in {source}")
open(target, "w").write(text)
PYTHON
}

# The late clock-to-output tables of one output pin, scaled down by a factor
make_scaled_case() {
    local name=$1 file=$2 pin=$3 factor=$4
    make_case "$name" "$file" "" || return 1
    python3 - "$views/$file" "$work/$name/$file" "$pin" "$factor" <<'PYTHON'
import re, sys
source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.find(f'pin("{pin}") {{')
late = re.compile(r'timing\(\) \{\n\s+related_pin : "\w+";\n\s+timing_type : rising_edge;\n\s+cell_rise\(\w+\) \{\n(\s*values\((?:.*\n)*?.*\);)')
match = late.search(text, start) if start >= 0 else None
following = text.find('pin("', start + 1)
if match is None or 0 <= following < match.start():
    sys.exit(f"no late clock-to-output arc of {pin} in {source}")
values = re.sub(r"\d+(\.\d+)?", lambda number: f"{float(number.group(0)) * factor:.2f}", match.group(1))
open(target, "w").write(text[:match.start(1)] + values + text[match.end(1):])
PYTHON
}

# The Liberty models of another set, with every other view of the clean one
make_release_case() {
    local name=$1 release=$2
    make_case "$name" "" "" || return 1
    for model in "$release"/*.lib; do
        [ -f "$model" ] || return 1
        ln -sf "$(realpath "$model")" "$work/$name/$(basename "$model")"
    done
}

run_case() {
    $check --views "$work/$1" > "$work/$1.log" 2>&1
}

expect_fail() {
    local name=$1 rule=$2 reason=$3
    if run_case "$name"; then
        echo "FAIL  check-views passed $reason"; failed=1
    elif grep -q "^FAIL  check-views: $rule" "$work/$name.log"; then
        echo "PASS  $reason fails on '$(grep -m1 "^FAIL  check-views: $rule" "$work/$name.log" | cut -c20- | cut -c1-110)'"
    else
        echo "FAIL  $reason failed, but not on '$rule'"; failed=1
    fi
}

# ==============================================================================
# Cases
# ==============================================================================

make_case clean "" "" || { echo "FAIL  selftest: could not build the clean set"; exit 1; }
if run_case clean; then
    echo "PASS  the clean set of links passes"
else
    echo "FAIL  the clean set of links fails"; failed=1
fi

make_case direction "$top.lef" '(PIN dec_valid\n\s+DIRECTION) INPUT=>\1 OUTPUT' \
    && expect_fail direction "LEF macro and ports" "a LEF with dec_valid turned to an output"

make_case width "$top.lef" '^  PIN dec_warp\[4\]\n(.*\n)*?  END dec_warp\[4\]\n=>' \
    && expect_fail width "LEF macro and ports" "a LEF without dec_warp[4]"

make_case layer "$top.lef" '(PIN dec_instr\[0\]\n(.*\n){3}\s+LAYER) M4=>\1 M3' \
    && expect_fail layer "LEF pins on their edges" "a LEF with dec_instr[0] on M3"

make_case size "$top.lef" '^  SIZE (\S+) BY=>  SIZE 183.546 BY' \
    && expect_fail size "GDS top cell against LEF SIZE" "a LEF one site narrower than the GDS"

make_case liberty "${top}_SS.lib" '(pin\("wb_valid"\) \{\n\s+direction :) input=>\1 output' \
    && expect_fail liberty "Liberty func SS" "a Liberty model with wb_valid turned to an output"

make_case sdc "${top}_func.sdc" '^(set_input_delay .*)\[get_ports \{br_valid\}\]$=>\1[get_ports {br_valid_late}]' \
    && expect_fail sdc "SDC func" "an SDC that names a missing port"

make_case library "${top}_shift.sdc" '^set_driving_cell -lib_cell=>set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell' \
    && expect_fail library "SDC shift" "an SDC whose driving cell names the SS library"

make_case unparsed "${top}_FF.lib" '^(\s+)(area : )=>\1area is \2' \
    && expect_fail unparsed "check ran .*unparsed line" "a Liberty model with an unparsed line"

make_case missing "${top}_TT.spef" "" \
    && expect_fail missing "views present" "a set without the TT SPEF"

make_scaled_case optimistic "${top}_SS.lib" "iss_instr[46]" 0.97 \
    && expect_fail optimistic "Liberty func SS against sign-off" "an SS model with the late rise of iss_instr[46] 3% short"

release=${VIEWS_RELEASE:?the release views come from checks.mk}
if make_release_case release "$release"; then
    expect_fail release "Liberty .* against sign-off" "the models of $release, written from the router's extraction"
else
    echo "FAIL  selftest: no Liberty models in $release"; failed=1
fi

# A copy of the reference tables with one fault, read with the clean views
make_reference_case() {
    local name=$1 fault=$2
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    cp "$reference"/port_*.tsv "$work/$name/" || return 1
    python3 - "$work/$name" "$fault" <<'PYTHON'
import os, sys
folder, fault = sys.argv[1:]
if fault == "missing":
    os.remove(os.path.join(folder, "port_shift_TT.tsv"))
    sys.exit(0)
path = os.path.join(folder, "port_func_SS.tsv")
lines = open(path).read().split("\n")[:-1]
if fault == "short":
    lines = lines[:-11]
elif fault == "bit":
    body = [line for line in lines[2:-1] if "\tdec_warp[2]\t" not in line]
    if len(body) == len(lines) - 3:
        sys.exit("no row of dec_warp[2]")
    lines = lines[:2] + body + [f"# end of table, {len(body)} rows"]
open(path, "w").write("\n".join(lines) + "\n")
PYTHON
}

expect_reference_fail() {
    local name=$1 rule=$2 reason=$3
    if $check --views "$work/clean" --reference "$work/$name" > "$work/$name.log" 2>&1; then
        echo "FAIL  check-views passed $reason"; failed=1
    elif grep -q "^FAIL  check-views: $rule" "$work/$name.log"; then
        echo "PASS  $reason fails on '$(grep -m1 "^FAIL  check-views: $rule" "$work/$name.log" | cut -c20- | cut -c1-110)'"
    else
        echo "FAIL  $reason failed, but not on '$rule'"; failed=1
    fi
}

reference=${VIEWS_REFERENCE:?the reference tables come from checks.mk}
make_reference_case reference_missing missing \
    && expect_reference_fail reference_missing "check ran .*missing or empty" "a reference without the shift TT table"
make_reference_case reference_short short \
    && expect_reference_fail reference_short "check ran .*cut short" "a func SS reference table cut short"
make_reference_case reference_bit bit \
    && expect_reference_fail reference_bit "reference func SS" "a func SS reference table without dec_warp[2]"

exit $failed
