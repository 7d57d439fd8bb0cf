#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_table.py    RST pin table from the routed DEF and the SDC
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

# The constraints give times in ps.
SDC_NS = 0.001
EDGE_ORDER = ["west", "east", "south", "north"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                    help="constraints of one mode, earlier modes first")
parser.add_argument("--output", default="doc/pin_table.rst")
options = parser.parse_args()


def fail(reason):
    sys.exit(f"pin_table: {reason}")


# ==============================================================================
# Pins of the DEF
# ==============================================================================

# Only the header and the PINS section are read. The section stands ahead of
# the routed nets, so reading stops long before the end of a routed DEF.
def read_pins(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    units = die = declared = None
    entries = []
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle: {text}")
                    die = numbers
                elif text.startswith("PINS "):
                    declared = int(text.split()[1])
                    inside = True
                continue
            if text == "END PINS":
                break
            statement += " " + text
            if text.endswith(";"):
                entries.append(statement.strip())
                statement = ""
        else:
            fail(f"{path} has no complete PINS section")
    if units is None or die is None:
        fail(f"{path} gives no UNITS or DIEAREA ahead of its PINS")
    if statement:
        fail(f"unterminated pin entry: {statement[:80]}")
    if len(entries) != declared:
        fail(f"{len(entries)} pin entries read, {declared} declared")
    return units, die, entries


units, die, entries = read_pins(options.def_file)
die_x0, die_y0, die_x1, die_y1 = die

pin_pattern = re.compile(
    r"^- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+) \+ PORT "
    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) "
    r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")

pins = {}
supplies = []
for entry in entries:
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        supplies.append(entry.split()[1])
        continue
    match = pin_pattern.match(entry)
    if match is None:
        fail(f"pin entry not understood: {entry[:120]}")
    name, direction, _, layer, xl, yl, xh, yh, x, y, orient = match.groups()
    if orient != "N":
        fail(f"{name}: orientation {orient} is not handled")
    x0, y0 = int(x) + int(xl), int(y) + int(yl)
    x1, y1 = int(x) + int(xh), int(y) + int(yh)
    edges = [edge for edge, touches in (("west", x0 == die_x0), ("east", x1 == die_x1),
                                        ("south", y0 == die_y0), ("north", y1 == die_y1)) if touches]
    if len(edges) != 1:
        fail(f"{name} touches {len(edges)} die edges")
    along = (y0 + y1) / 2 - die_y0 if edges[0] in ("west", "east") else (x0 + x1) / 2 - die_x0
    pins[name] = {"direction": {"INPUT": "in", "OUTPUT": "out"}.get(direction, direction.lower()),
                  "edge": edges[0], "layer": layer, "position": along / units}
if not pins:
    fail("no signal pins in the PINS section")

# ==============================================================================
# Budgets of the SDC
# ==============================================================================

def glob_to_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def port_list(text, variables, where):
    """Port names of a get_ports call or of a variable that holds one."""
    match = re.fullmatch(r"\$(\w+)", text)
    if match:
        if match.group(1) not in variables:
            fail(f"{where}: ${match.group(1)} is not a set of ports")
        return variables[match.group(1)]
    match = re.fullmatch(r"\[get_ports\s+\{?([^{}\[\]]*(?:\[\*\][^{}\[\]]*)*)\}?\]", text)
    if match is None:
        return None
    names = []
    for pattern in match.group(1).split():
        found = [name for name in pins if glob_to_regex(pattern).match(name)]
        if not found:
            fail(f"{where}: {pattern} matches no pin of the DEF")
        names += found
    return names


def sdc_commands(path):
    """Commands of an SDC with continuation lines joined and comments dropped."""
    command = ""
    for number, line in enumerate(open(path), 1):
        if not command and line.lstrip().startswith("#"):
            continue
        command += line.rstrip("\n").rstrip("\\") + " "
        if command.count("[") == command.count("]") and command.count("{") == command.count("}"):
            if command.strip():
                yield number, " ".join(command.split())
            command = ""
    if command.strip():
        fail(f"{path}: unbalanced command at the end: {command[:80]}")


if not options.sdc:
    fail("give the constraints of at least one mode with --sdc MODE=FILE")
budgets = {}
sources = []
for argument in options.sdc:
    mode, _, path = argument.partition("=")
    if not path or not os.path.isfile(path):
        fail(f"--sdc {argument}: give MODE=FILE of an existing file")
    sources.append(path)
    variables, clocks, found = {}, {}, {}
    delays = 0
    for number, command in sdc_commands(path):
        where = f"{path}:{number}"
        assignment = re.fullmatch(r"set (\w+) (\[.*\])", command)
        if assignment:
            clock = re.fullmatch(r"\[at_mean_arrival (\w+)\]", assignment.group(2))
            if clock:
                clocks[assignment.group(1)] = clock.group(1)
            elif assignment.group(2).startswith("[get_ports"):
                variables[assignment.group(1)] = port_list(assignment.group(2), variables, where)
            continue
        kind = re.match(r"set_(input|output)_delay ", command)
        if kind is None:
            continue
        delays += 1
        match = re.fullmatch(r"set_(input|output)_delay (?:\{\*\}\$(\w+)|-clock (\w+)) "
                             r"-(max|min) (\d+(?:\.\d+)?) (\$\w+|\[get_ports .*\])", command)
        if match is None:
            fail(f"{where}: port delay not understood: {command}")
        direction, clock_variable, clock_name, bound, value, target = match.groups()
        clock = clocks.get(clock_variable) if clock_variable else clock_name
        if clock is None:
            fail(f"{where}: ${clock_variable} names no clock")
        names = port_list(target, variables, where)
        if names is None:
            fail(f"{where}: ports not understood: {target}")
        if bound == "min":
            continue
        for name in names:
            wanted = "in" if direction == "input" else "out"
            if pins[name]["direction"] != wanted:
                fail(f"{where}: set_{direction}_delay names {name}, an {pins[name]['direction']} pin")
            budget = (float(value) * SDC_NS, clock, mode)
            if found.setdefault(name, budget) != budget:
                fail(f"{where}: {name} gets a second budget")
    for name, budget in found.items():
        budgets.setdefault(name, budget)
    if delays == 0:
        fail(f"{path} sets no port delay")

# ==============================================================================
# Buses
# ==============================================================================

groups = {}
for name, pin in pins.items():
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    groups.setdefault(base, []).append((bit, pin, budgets.get(name)))

first_mode = options.sdc[0].partition("=")[0]
rows = []
scattered = 0
for base, bits in groups.items():
    indices = sorted(bit for bit, _, _ in bits if bit is not None)
    if indices and (len(indices) != len(bits) or indices != list(range(indices[0], indices[-1] + 1))):
        fail(f"bus {base} has bits {indices} with gaps or a scalar twin")
    for field in ("direction", "edge"):
        if len({pin[field] for _, pin, _ in bits}) != 1:
            fail(f"bus {base} spreads over more than one {field}")
    if len({budget for _, _, budget in bits}) != 1:
        fail(f"bus {base} has bits with different budgets")
    first = bits[0][1]
    positions = [pin["position"] for _, pin, _ in sorted(bits, key=lambda item: item[0] or 0)]
    if positions not in (sorted(positions), sorted(positions, reverse=True)):
        scattered += 1
    low, high = min(positions), max(positions)
    label = f"{base}[{indices[-1]}:{indices[0]}]" if indices else base
    budget = bits[0][2]
    if budget is None:
        budget_text = "none"
    else:
        budget_text = f"{budget[0]:.3f} ns, {budget[1]}"
        if budget[2] != first_mode:
            budget_text += f" ({budget[2]})"
    rows.append({
        "sort": (EDGE_ORDER.index(first["edge"]), low),
        "cells": [f"``{label}``", first["direction"], first["edge"],
                  ", ".join(sorted({pin["layer"] for _, pin, _ in bits})),
                  f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}",
                  "" if low == high else f"{high - low:.3f}", budget_text]})
rows.sort(key=lambda row: row["sort"])

# ==============================================================================
# Table
# ==============================================================================

heading = ["Pin", "Dir", "Edge", "Layer", "Position (um)", "Span (um)", "Budget"]
widths = [max(len(heading[column]), *(len(row["cells"][column]) for row in rows))
          for column in range(len(heading))]
rule = "  ".join("=" * width for width in widths)


def table_line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


buses = sum(1 for bits in groups.values() if bits[0][0] is not None)
other_modes = ", ".join(argument.partition("=")[0] for argument in options.sdc[1:])
inputs = ", ".join(f"``{path}``" for path in [options.def_file] + sources)
introduction = (
    f"The table below is generated by ``scripts/pin_table.py`` from {inputs}. "
    f"It lists the {len(pins)} signal pins of the {(die_x1 - die_x0) / units:.3f} um by "
    f"{(die_y1 - die_y0) / units:.3f} um die, with buses grouped. A position is the centre "
    "of the pin along its edge, measured from the die's lower-left corner, and a bus gives "
    "the range of its bits"
    + (f", which in {scattered} of the {buses} buses are not placed in bit order" if scattered else "")
    + ". A budget is the maximum input or "
    f"output delay that the {first_mode} constraints set on the pin, on the clock named"
    + (f", or that the {other_modes} constraints set where {first_mode} sets none" if other_modes else "")
    + ".")
lines = [
    f".. Generated by scripts/pin_table.py from {', '.join([options.def_file] + sources)}.",
    "   Edit the inputs and run the script again rather than editing this file.",
    "",
    textwrap.fill(introduction, 78),
    "",
    rule,
    table_line(heading),
    rule,
    *(table_line(row["cells"]) for row in rows),
    rule,
    "",
]
if supplies:
    lines += [f"The supply pins ({', '.join(supplies)}) are the block's M9 straps and are not listed.", ""]

temporary = options.output + ".tmp"
with open(temporary, "w") as handle:
    handle.write("\n".join(lines))
os.replace(temporary, options.output)
print(f"pin_table: {len(pins)} pins in {len(rows)} rows written to {options.output}")
