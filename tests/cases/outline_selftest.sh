#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# outline_selftest.sh    Outline check against a narrowed die
# ------------------------------------------------------------------------------
set -uo pipefail

design=${CHECK_DEF:?the DEF comes from checks.mk}
viewer=${VIEWER:?the viewer command comes from the Makefile}
work=${CHECK_WORK:-build/checks}/selftest/outline
mkdir -p "$work"

# The die loses a tenth of its width, an aspect of 1.44.
python3 - "$design" "$work/narrow.def" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                      lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) * 9 // 10} {m.group(2)} )", open(source).read())
if count != 1:
    sys.exit("no DIEAREA")
open(target, "w").write(text)
PYTHON
[ $? -eq 0 ] || { echo "FAIL  selftest: could not build the narrow die"; exit 1; }

if CHECK_DEF=$work/narrow.def $viewer scripts/outline.tcl > "$work/narrow.log" 2>&1; then
    echo "FAIL  outline passed a die of aspect 1.44"; exit 1
elif grep -E "^FAIL  outline: die aspect" "$work/narrow.log" > /dev/null; then
    echo "PASS  narrow die fails on '$(grep -E "^FAIL  outline: die aspect" "$work/narrow.log" | cut -c16-)'"
else
    echo "FAIL  the narrow die failed, but not on the aspect"; exit 1
fi
