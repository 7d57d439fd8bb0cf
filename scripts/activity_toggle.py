#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# activity_toggle.py    Flop toggle rate from sign-off's activity table
# ------------------------------------------------------------------------------
"""Reads the pin activity that a sign-off power run wrote
(activity/activity.tcl: transitions per second and static probability of
each pin, over the run's measurement window) and the netlist that it
simulated, and writes the average toggle rate of the register outputs per
core cycle.

The Tcl that applies the table follows it in the file and is passed over.
The script fails when the table or the netlist can't be read, when a line
of the table can't be parsed, or when any register's output pin has no
activity.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
parser.add_argument("--activity", required=True, help="activity/activity.tcl of a sign-off run")
parser.add_argument("--netlist", required=True, help="netlist that the run simulated")
parser.add_argument("--period-ns", type=float, default=1.25, help="core clock period")
options = parser.parse_args()


def fail(message):
    print(f"activity_toggle: {message}", file=sys.stderr)
    sys.exit(1)


# Register cells and their output pins
register = re.compile(r"^\s*((?:SDFH|SDFL|DFFH|DFFL|DFFASRHQN)\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
try:
    netlist = open(options.netlist).read()
except OSError as error:
    fail(str(error))
pins = []
for master, name, connections in register.findall(netlist):
    output = re.search(r"\.(QN?)\(", connections)
    if output is None:
        fail(f"register {name} has no output pin")
    pins.append(name.lstrip("\\").replace("\\", "") + "." + output.group(1))
if not pins:
    fail(f"no register cells in {options.netlist}")

# Activity by pin
line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
rates = {}
try:
    lines = open(options.activity).read().splitlines()
except OSError as error:
    fail(str(error))
for number, line in enumerate(lines, 1):
    if not line.startswith('set "::so::activity('):
        continue
    match = line_format.match(line)
    if match is None:
        fail(f"{options.activity}:{number}: line can't be read: {line[:80]}")
    try:
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    except ValueError:
        fail(f"{options.activity}:{number}: rate can't be read: {line[:80]}")

if not rates:
    fail(f"{options.activity} holds no activity table")
missing = [pin for pin in pins if pin not in rates]
if missing:
    fail(f"{len(missing)} of {len(pins)} register outputs have no activity, first {missing[0]}")

cycles_per_second = 1e9 / options.period_ns
average = sum(rates[pin] for pin in pins) / len(pins) / cycles_per_second
print(f"activity_toggle: {100.0 * average:.1f}% average toggle of {len(pins)} register outputs a core cycle "
      f"({options.activity})")
