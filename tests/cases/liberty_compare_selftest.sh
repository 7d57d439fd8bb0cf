#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# liberty_compare_selftest.sh    SRAM power view with one changed table
# ------------------------------------------------------------------------------
set -uo pipefail

view_dir=${MACRO_VIEW_DIR:-build/macro_views}
kit=${PLATFORM_DIR:?}/lib/NLDM/fakeram_256x64.lib
work=${CHECK_WORK:-build/checks}/selftest/liberty_compare
mkdir -p "$work"
failed=0

expect_fail() {
    local name=$1 file=$2 reason=$3
    if python3 scripts/liberty_compare.py "$kit" "$file" > "$work/$name.log" 2>&1; then
        echo "FAIL  liberty-compare-selftest: $name passed ($reason)"
        failed=$((failed + 1))
    elif grep -q "^FAIL  liberty-compare" "$work/$name.log"; then
        echo "PASS  liberty-compare-selftest: $name fails ($reason)"
    else
        echo "FAIL  liberty-compare-selftest: $name stopped without a verdict ($reason)"
        failed=$((failed + 1))
    fi
}

# Broken copies of the view
sed '0,/"0.009, 0.227"/s//"0.009, 0.228"/' "$view_dir/fakeram_256x64.lib" > "$work/table.lib"
sed '0,/direction : input/s//direction : output/' "$view_dir/fakeram_256x64.lib" > "$work/direction.lib"
sed '0,/^ *pin(we_in)/s//    pin(we_n)/' "$view_dir/fakeram_256x64.lib" > "$work/pin.lib"
head -c 4000 "$view_dir/fakeram_256x64.lib" > "$work/truncated.lib"

for file in table direction pin truncated; do
    cmp -s "$work/$file.lib" "$view_dir/fakeram_256x64.lib" && {
        echo "FAIL  liberty-compare-selftest: the $file case changed nothing"; failed=$((failed + 1)); }
done

expect_fail table     "$work/table.lib"     "one index of one table changed"
expect_fail direction "$work/direction.lib" "one pin's direction flipped"
expect_fail pin       "$work/pin.lib"       "one pin renamed"
expect_fail truncated "$work/truncated.lib" "file cut short"
expect_fail kit       "$kit"                "the kit's file keeps its power"

echo "liberty-compare-selftest: $failed failed"
[ "$failed" -eq 0 ]
