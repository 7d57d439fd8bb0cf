#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# clock_skew_selftest.sh    Clock skew against a slow, distant leaf buffer
# ------------------------------------------------------------------------------
set -uo pipefail

design=${CLOCK_DEF:?the DEF comes from checks.mk}
viewer=${VIEWER:?the viewer command comes from the Makefile}
work=${CHECK_WORK:-build/checks}/selftest/clock_skew
mkdir -p "$work"

# The leaf buffer that clocks the input register becomes the weakest buffer
# and moves to the opposite side of the die, which delays its registers.
python3 - "$design" "$work/slow_leaf.def" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
width, height = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
sink = re.search(r"\(\s*u_input\.input_code\S*\s+CLK\s*\)", text)
net = text[text.rindex("\n    - ", 0, sink.start()):text.index(";", sink.end())]
driver = re.search(r"\(\s*(\S+)\s+Y\s*\)", net).group(1)
cell = re.compile(r"^(\s*-\s+" + re.escape(driver) + r"\s+)(\S+)(\s+.*?PLACED\s+\(\s*)(\d+)\s+(\d+)", re.M)
found = cell.search(text)
row = round(0.27 * dbu)
x = width - int(found.group(4)) - 2 * dbu
y = (height - int(found.group(5)) - 2 * dbu) // row * row
text = text[:found.start(2)] + "BUFx2_ASAP7_75t_R" + found.group(3) + f"{x} {y}" + text[found.end(5):]
open(target, "w").write(text)
print(f"{driver} ({found.group(2)}) became BUFx2_ASAP7_75t_R at ({x / dbu:.2f}, {y / dbu:.2f}) um")
PYTHON
[ $? -eq 0 ] || { echo "FAIL  selftest: could not build the slow leaf"; exit 1; }

CLOCK_DEF=$work/slow_leaf.def $viewer scripts/clock_skew.tcl > "$work/slow_leaf.log" 2>&1
code=$?
failed=0
[ $code -ne 0 ] || { echo "FAIL  clock-skew passed a layout with a slow, distant leaf buffer"; failed=1; }
for rule in "skew SS" "port registers off the mean SS"; do
    if grep -E "^FAIL  clock-skew: $rule " "$work/slow_leaf.log" > /dev/null; then
        echo "PASS  slow leaf fails on '$(grep -E "^FAIL  clock-skew: $rule " "$work/slow_leaf.log" | cut -c19-100)'"
    else
        echo "FAIL  slow leaf does not fail on $rule"; failed=1
    fi
done
exit $failed
