#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_floorplan_selftest.sh    Floorplan check against broken layouts
# ------------------------------------------------------------------------------
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
cases_dir=$flow_dir/selftest
viewer=${VIEWER:?the viewer command comes from the Makefile}
mkdir -p "$cases_dir"

# Each case copies the placed DEF and chain list and breaks one rule.
python3 - "$flow_dir" "$cases_dir" <<'PYTHON'
import re, sys
flow, cases = sys.argv[1], sys.argv[2]
placed = open(f"{flow}/placed.def").read()
chains = open(f"{flow}/scan_chains.txt").read()
die_w, die_h = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", placed).groups())

def write(name, definition, chain_list):
    open(f"{cases}/{name}.def", "w").write(definition)
    open(f"{cases}/{name}.chains", "w").write(chain_list)

write("clean", placed, chains)

# A primary bank turned from R0 to MY
bank = re.compile(r"(- u_primary\.u_ibuf\.\S*bank\S*1\S* fakeregfile_64x64 \+ FIXED \( \d+ \d+ \) )N ;")
broken, count = bank.subn(r"\1FN ;", placed)
assert count == 1, "no primary bank 1 in R0"
write("flipped_macro", broken, chains)

# dec_valid moved from the west edge to the east edge
pin = re.compile(r"(- dec_valid \+ NET dec_valid .*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) \w+ ;)", re.S)
broken, count = pin.subn(lambda m: f"{m.group(1)}{die_w - int(m.group(2))}{m.group(3)}", placed)
assert count == 1, "dec_valid not found"
write("moved_pin", broken, chains)

# One primary flop placed in the middle of the band
flop = re.compile(r"(- u_primary\.\S+ SDFHx\d_ASAP7_75t_[RL] \+ PLACED \( )\d+ \d+( \) \w+ ;)")
row = 270
broken, count = flop.subn(lambda m: f"{m.group(1)}{die_w // 2} {(die_h // 2) // row * row}{m.group(2)}", placed, count=1)
assert count == 1, "no primary flop"
write("stray_cell", broken, chains)

# One flop of chain 0 handed to chain 1
lines = chains.split("\n")
headers = [i for i, line in enumerate(lines) if line.startswith("chain ")]
first, second = headers[0], headers[1]
moved = lines.pop(second - 1)
second -= 1
lines.insert(second + 1, moved)
for index in (first, second):
    fields = lines[index].split()
    count = 0
    for line in lines[index + 1:]:
        if line.startswith("chain "):
            break
        if line.strip():
            count += 1
    fields[3] = str(count)
    lines[index] = " ".join(fields)
write("unbalanced_chain", placed, "\n".join(lines))
PYTHON
[ $? -eq 0 ] || { echo "selftest: could not build the cases"; exit 1; }

run_case() {
    CHECK_DEF=$cases_dir/$1.def CHECK_CHAINS=$cases_dir/$1.chains \
    CHECK_FLOORPLAN_REPORT=$flow_dir/floorplan.rpt CHECK_REPORT=$cases_dir/$1.rpt \
        $viewer scripts/check_floorplan.tcl > "$cases_dir/$1.log" 2>&1
}

failed=0
if run_case clean; then
    echo "pass  clean layout passes"
else
    echo "FAIL  clean layout fails the check"; failed=1
fi

for entry in "flipped_macro:orientation FN, not R0|orientation MY, not R0" \
             "moved_pin:pin sides" \
             "stray_cell:primary cells in their region" \
             "unbalanced_chain:chains balanced in each region"; do
    name=${entry%%:*}
    rule=${entry#*:}
    if run_case "$name"; then
        echo "FAIL  $name passed the check"; failed=1
    elif grep -E "^FAIL .*($rule)" "$cases_dir/$name.rpt" > /dev/null; then
        echo "pass  $name fails on '$(grep -E "^FAIL .*($rule)" "$cases_dir/$name.rpt" | head -1 | cut -c7-60)'"
    else
        echo "FAIL  $name failed, but not on its rule"; failed=1
    fi
done
exit $failed
