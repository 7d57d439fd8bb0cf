#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# flow_checks_selftest.sh    Flow checks against broken constraints and layouts
# ------------------------------------------------------------------------------
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
cases_dir=$flow_dir/selftest
layout=${LAYOUT:?the layout command comes from the Makefile}
mkdir -p "$cases_dir"
rm -rf "$cases_dir/constraints"
cp -r constraints "$cases_dir/constraints"

# A constraint that names a port the design lacks
cp -r constraints "$cases_dir/constraints_unmatched"
echo 'set_false_path -from [get_ports dec_spare]' >> "$cases_dir/constraints_unmatched/func.sdc"

# dec_ready left without its output budget
cp -r constraints "$cases_dir/constraints_open"
grep -v 'dec_ready' constraints/func.sdc > "$cases_dir/constraints_open/func.sdc"

for case in overlapping_macro open_supply; do
    BREAK_CASE=$case BREAK_DB=$cases_dir/$case.odb $layout tests/cases/break_layout.tcl \
        > "$cases_dir/$case.build.log" 2>&1 || { echo "selftest: could not build $case"; exit 1; }
done

run_case() {
    local name=$1 database=$2 constraints=$3
    CHECK_STAGE=5_stitch CHECK_MODE=func CHECK_DB=$database CHECK_SDC=$constraints \
    CHECK_REPORT=$cases_dir/$name.rpt $layout flow/checks.tcl > "$cases_dir/$name.log" 2>&1
}

failed=0
if run_case clean "$flow_dir/5_stitch.odb" "$cases_dir/constraints/func.sdc"; then
    echo "pass  clean checkpoint passes"
else
    echo "FAIL  clean checkpoint fails the checks"; failed=1
fi

for entry in "unmatched:$flow_dir/5_stitch.odb:$cases_dir/constraints_unmatched/func.sdc:FAULT sdc" \
             "open_output:$flow_dir/5_stitch.odb:$cases_dir/constraints_open/func.sdc:FAULT unconstrained: dec_ready" \
             "overlapping_macro:$cases_dir/overlapping_macro.odb:$cases_dir/constraints/func.sdc:FAULT macros .* overlap" \
             "open_supply:$cases_dir/open_supply.odb:$cases_dir/constraints/func.sdc:FAULT supply pin"; do
    IFS=: read -r name database constraints expected <<< "$entry"
    if run_case "$name" "$database" "$constraints"; then
        echo "FAIL  $name passed the checks"; failed=1
    elif grep -E "^$expected" "$cases_dir/$name.rpt" > /dev/null; then
        echo "pass  $name fails on '$(grep -E "^$expected" "$cases_dir/$name.rpt" | head -1 | cut -c1-70)'"
    else
        echo "FAIL  $name failed, but not on its rule"; failed=1
    fi
done
exit $failed
