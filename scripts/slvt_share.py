#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py    Share of SLVT cells in a netlist or DEF
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Verdicts

LIMIT = 0.28
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("design", help="netlist (.v) or DEF")
options = parser.parse_args()

verdicts = Verdicts("slvt-share")
if not os.path.isfile(options.design):
    verdicts.abort(f"{options.design} is missing")
verdicts.info("design", options.design)
text = open(options.design).read()

# ==============================================================================
# Cells by threshold
# ==============================================================================

if options.design.endswith(".def"):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        verdicts.abort("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        verdicts.abort(f"{len(masters)} components read, {section.group(1)} declared")
else:
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\\?\S+\s*\(", text, re.M)

thresholds = collections.Counter()
unknown = set()
for master in masters:
    if master.startswith("fake") or PHYSICAL.match(master):
        continue
    suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if suffix is None:
        unknown.add(master)
        continue
    thresholds[suffix.group(1)] += 1

if unknown:
    verdicts.abort(f"cells of no known threshold: {', '.join(sorted(unknown)[:5])}")
cells = sum(thresholds.values())
if cells == 0:
    verdicts.abort("no standard cells found")

share = thresholds["SL"] / cells
verdicts.info("cells by threshold", ", ".join(f"{name}VT {thresholds[name]}" for name in ("R", "L", "SL")))
verdicts.line("SLVT share", share <= LIMIT,
              f"{100 * share:.1f}% of {cells} logic cells (at most {100 * LIMIT:.0f}%), taps, fill and macros left out")
verdicts.finish()
