#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# slvt_share_selftest.sh    SLVT share against a DEF with a third in SLVT
# ------------------------------------------------------------------------------
set -uo pipefail

design=${CHECK_DEF:?the DEF comes from checks.mk}
work=${CHECK_WORK:-build/checks}/selftest/slvt_share
mkdir -p "$work"

# Every third logic cell is swapped to its SLVT twin.
python3 - "$design" "$work/third_slvt.def" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
count = 0
def swap(match):
    global count
    count += 1
    return match.group(1) + "SL" if count % 3 == 0 else match.group(0)
text = re.sub(r"^(\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(?:R|L)\b", swap, open(source).read(), flags=re.M)
open(target, "w").write(text)
print(f"{count // 3} of {count} logic cells swapped to SLVT")
PYTHON
[ $? -eq 0 ] || { echo "FAIL  selftest: could not build the SLVT case"; exit 1; }

if python3 scripts/slvt_share.py "$work/third_slvt.def" > "$work/third_slvt.log" 2>&1; then
    echo "FAIL  slvt-share passed a DEF with a third of its cells in SLVT"; exit 1
elif grep -E "^FAIL  slvt-share: SLVT share" "$work/third_slvt.log" > /dev/null; then
    echo "PASS  a third in SLVT fails on '$(grep -E "^FAIL  slvt-share: SLVT share" "$work/third_slvt.log" | cut -c19-)'"
else
    echo "FAIL  the SLVT case failed, but not on the share"; exit 1
fi
