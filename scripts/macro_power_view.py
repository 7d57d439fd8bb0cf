#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_power_view.py    SRAM Liberty copy without its own power
# ------------------------------------------------------------------------------
"""Write a run-time copy of an SRAM model's Liberty without power.

usage: macro_power_view.py IN.lib OUT.lib

The copy keeps every timing arc and drops each internal_power group and the
cell's leakage, so that the power that sign-off adds for the macro is the
macro's whole power.
"""

import re
import sys


def strip_groups(text, name):
    """Remove every group NAME(...) { ... } with its nested braces."""
    out = []
    position = 0
    pattern = re.compile(rf"^[ \t]*{name}\s*\([^)]*\)\s*\{{", re.MULTILINE)
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            sys.exit(f"macro_power_view: unbalanced {name} group at offset {match.start()}")
        line_end = text.find("\n", index)
        out.append(text[position:match.start()])
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    out.append(text[position:])
    return "".join(out), removed


if len(sys.argv) != 3:
    sys.exit(__doc__)
with open(sys.argv[1]) as handle:
    text = handle.read()

text, groups = strip_groups(text, "internal_power")
text, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0.0", text)
if groups == 0 or leakages != 1:
    sys.exit(f"macro_power_view: expected power groups and one cell leakage in {sys.argv[1]}, "
             f"found {groups} and {leakages}")
if "internal_power" in text or "rise_power" in text or "fall_power" in text:
    sys.exit(f"macro_power_view: power tables left in {sys.argv[2]}")

with open(sys.argv[2], "w") as handle:
    handle.write(text)
print(f"macro_power_view: {sys.argv[2]}: {groups} internal power groups removed, leakage set to 0")
