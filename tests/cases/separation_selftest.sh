#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# separation_selftest.sh    Copy separation against a primary cell in the band
# ------------------------------------------------------------------------------
set -uo pipefail

design=${CHECK_DEF:?the DEF comes from checks.mk}
viewer=${VIEWER:?the viewer command comes from the Makefile}
work=${CHECK_WORK:-build/checks}/selftest/separation
mkdir -p "$work"

# One primary flop is moved two rows above the highest shadow cell, which
# leaves one row (0.27 um) between the copies.
python3 - "$design" "$work/close_cell.def" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
row = round(0.27 * dbu)
placed = re.compile(r"^(\s*-\s+(u_(?:primary|shadow))\.\S+\s+(\S+)\s+\+\s+PLACED\s+\(\s*)(\d+)\s+(\d+)(\s*\)\s*\w+)", re.M)
shadow = max((m for m in placed.finditer(text) if m.group(2) == "u_shadow" and "ASAP7" in m.group(3)),
             key=lambda m: int(m.group(5)))
flop = next(m for m in placed.finditer(text) if m.group(2) == "u_primary" and m.group(3).startswith("SDFH"))
x, y = int(shadow.group(4)), int(shadow.group(5)) + 2 * row
text = text[:flop.start(4)] + f"{x} {y}" + text[flop.end(5):]
open(target, "w").write(text)
print(f"moved a primary flop to ({x / dbu:.3f}, {y / dbu:.3f}) um")
PYTHON
[ $? -eq 0 ] || { echo "FAIL  selftest: could not build the close cell"; exit 1; }

if CHECK_DEF=$work/close_cell.def $viewer scripts/separation.tcl > "$work/close_cell.log" 2>&1; then
    echo "FAIL  separation passed a primary cell one row above the shadow"; exit 1
elif grep -E "^FAIL  separation: least primary to shadow distance +0\.2" "$work/close_cell.log" > /dev/null; then
    echo "PASS  close cell fails on '$(grep -E "^FAIL  separation: least" "$work/close_cell.log" | cut -c19-)'"
else
    echo "FAIL  the close cell failed, but not at 0.27 um"; exit 1
fi
