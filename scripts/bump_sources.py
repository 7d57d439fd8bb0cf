#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bump_sources.py    Bump feed points on the M9 straps
# ------------------------------------------------------------------------------
"""Write the sign-off feed points of each bump from the grid of a DEF.

usage: bump_sources.py GRID.def OUT.toml --settings flow/settings.tcl

The bumps stand on one array from (offset, offset), VDD and VSS alternating
in both directions, with VDD at the first bump. Every M9 strap of a bump's
own net that lies wholly under its pad gets three feed points, at the pad's
centre row and a third of the pad above and below it.
"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--settings", required=True, help="flow settings with bump_pitch, bump_offset, bump_pad")
options = parser.parse_args()


def stop(message):
    print(f"bump_sources: {message}", file=sys.stderr)
    sys.exit(1)


# Bump array
text = open(options.settings).read()
for name in ("pitch", "offset", "pad"):
    match = re.search(rf"^set bump_{name}\s+([0-9.]+)\s*$", text, re.MULTILINE)
    if not match:
        stop(f"no bump_{name} in {options.settings}")
    setattr(options, name, float(match.group(1)))


# Die and M9 straps
units = die = None
straps = {"VDD": [], "VSS": []}
net = None
in_special = False
with open(options.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                continue
            shape = re.search(r"\b(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if shape and net in straps:
                width, x0, y0 = (int(value) for value in shape.groups()[:3])
                x1 = x0 if shape.group(4) == "*" else int(shape.group(4))
                y1 = y0 if shape.group(5) == "*" else int(shape.group(5))
                if x0 != x1:
                    stop(f"M9 strap of {net} at y {y0} is not vertical")
                straps[net].append((x0 / units, width / units, min(y0, y1) / units, max(y0, y1) / units))

if units is None or die is None:
    stop(f"no UNITS or DIEAREA in {options.def_file}")
for name, found in straps.items():
    if not found:
        stop(f"no M9 strap of {name} in {options.def_file}")
die_x, die_y = die[2] / units, die[3] / units

# Feed points under each pad
sources = {"VDD": [], "VSS": []}
half = options.pad / 2
column = 0
x = options.offset
while x < die_x:
    row = 0
    y = options.offset
    while y < die_y:
        name = "VDD" if (column + row) % 2 == 0 else "VSS"
        under = sorted(centre for centre, width, bottom, top in straps[name]
                       if centre - width / 2 >= x - half and centre + width / 2 <= x + half
                       and bottom <= y - half and top >= y + half)
        if not under:
            stop(f"the {name} pad at ({x}, {y}) covers no whole M9 strap of its net")
        for centre in under:
            for point in (y - options.pad * 7 / 16, y, y + options.pad * 7 / 16):
                sources[name].append((centre, point))
        row += 1
        y += options.pitch
    column += 1
    x += options.pitch

with open(options.out, "w") as handle:
    handle.write("# " + "-" * 78 + "\n")
    handle.write(f"# {os.path.basename(options.out):<26}Bump feed points of the Gavial-DCLS power grid\n")
    handle.write("# " + "-" * 78 + "\n\n")
    handle.write(f"# Written by scripts/bump_sources.py from the grid of {os.path.basename(options.def_file)}.\n")
    handle.write(f"# The bumps stand on a {options.pitch:g} um array from ({options.offset:g}, {options.offset:g}) um, "
                 f"VDD and VSS\n# alternating, and each {options.pad:g} um pad feeds every M9 strap of its own net "
                 f"that lies\n# wholly under it at three points along its length.\n")
    handle.write("[power]\n")
    for name in ("VDD", "VSS"):
        handle.write(f"sources.{name} = [\n")
        for centre, point in sources[name]:
            handle.write(f'    ["M9", {centre:.3f}, {point:.3f}],\n')
        handle.write("]\n")
print(f"bump_sources: {options.out}: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")
