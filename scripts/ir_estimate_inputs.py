#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_estimate_inputs.py    Pin activity, feed points and SRAM power for IR
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Verdicts, verilog_name

SUPPLY_NETS = ("VDD", "VSS")
FLOP = re.compile(r"(SDFH|SDFL|DFFH|DFFL|DFFASRHQN)")

parser = argparse.ArgumentParser()
parser.add_argument("--saif", required=True, help="net activity of the virus window")
parser.add_argument("--scope", default="toggle_window/tb/dut", help="the design's instance in the SAIF")
parser.add_argument("--netlist", required=True)
parser.add_argument("--bumps", default="signoff/bumps.toml")
parser.add_argument("--limits", default="signoff/gavial_dcls.limits.toml")
parser.add_argument("--rules", required=True, help="the kit's extraction rules")
parser.add_argument("--work", default="build/checks/ir_estimate")
options = parser.parse_args()

verdicts = Verdicts("ir-estimate")
for path in (options.saif, options.netlist, options.bumps, options.limits, options.rules):
    if not os.path.isfile(path):
        verdicts.abort(f"{path} is missing")
os.makedirs(options.work, exist_ok=True)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ==============================================================================
# Feed points and SRAM power
# ==============================================================================

try:
    bumps = tomllib.load(open(options.bumps, "rb"))
    limits = tomllib.load(open(options.limits, "rb"))
except tomllib.TOMLDecodeError as error:
    verdicts.abort(f"unparsed TOML: {error}")

sources = bumps.get("power", {}).get("sources", {})
lines = []
for net in SUPPLY_NETS:
    points = sources.get(net)
    if not points:
        verdicts.abort(f"no feed points of {net} in {options.bumps}")
    for point in points:
        if len(point) != 3 or not isinstance(point[0], str) or not all(isinstance(v, (int, float)) for v in point[1:]):
            verdicts.abort(f"unparsed feed point of {net}: {point}")
        lines.append(f"feed {net} {point[0]} {float(point[1]):.4f} {float(point[2]):.4f}")
    verdicts.info(f"{net} feed points", f"{len(points)} from {options.bumps}")

macro_mw = limits.get("power", {}).get("macro_mw", {})
if not macro_mw:
    verdicts.abort(f"no [power] macro_mw in {options.limits}")
for macro, milliwatts in sorted(macro_mw.items()):
    lines.append(f"sram {macro} {float(milliwatts):.4f}")

# Sheet resistance of each metal from the first width of its RESOVER table,
# whose entries give kohm per um
rules = open(options.rules).read()
for level in range(1, 10):
    table = re.search(rf"^Metal {level} RESOVER 0\s*\nDIST count \d+ width ([0-9.]+)\s*\n\S+ \S+ \S+ ([0-9.eE+-]+)", rules, re.M)
    if table is None:
        verdicts.abort(f"no RESOVER table of metal {level} in {options.rules}")
    width, per_length = float(table.group(1)), float(table.group(2))
    lines.append(f"sheet M{level} {1000.0 * per_length * width:.5f}")

inputs = os.path.join(options.work, "inputs.txt")
with open(inputs, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# ==============================================================================
# Net activity of the virus window
# ==============================================================================

# The SAIF holds the design's nets by name, while the timer reads activity
# from pins alone, so only the ports and the SRAM pins would match. Each
# cell's pins therefore get their net's record, under the same scope.
scope = options.scope.split("/")
records = {}
stack = []
kept = []
scope_close = None
for number, line in enumerate(open(options.saif), start=1):
    text = line.strip()
    kept.append(line)
    opened = re.match(r"\(INSTANCE\s+(\S+)", text)
    if opened:
        stack.append(opened.group(1))
    elif text == "(NET":
        stack.append("(NET")
    elif text == ")":
        if stack and stack == scope:
            scope_close = len(kept) - 1
        if stack:
            stack.pop()
    elif stack and stack[-1] == "(NET" and stack[:-1] == scope:
        record = re.match(r"\((\S+)\s+(\(T0 .*\))\)$", text)
        if record is None:
            verdicts.abort(f"unparsed SAIF line {number}: {text[:80]}")
        records[verilog_name(record.group(1))] = record.group(2)
if not records or scope_close is None:
    verdicts.abort(f"no nets under scope {options.scope} in {options.saif}")

# Every cell but the SRAMs, whose pins the SAIF holds already. The flop
# outputs alone go to a second file, for the case with the logic propagated.
cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
blocks = []
register_blocks = []
pins_written = 0
missing_nets = set()
for master, name, connections in cell.findall(open(options.netlist).read()):
    if master in ("module", "assign") or master in macro_mw:
        continue
    entries = {}
    for pin_name, net in pin.findall(connections):
        net = verilog_name(net)
        if not net or "'" in net:
            continue
        if net not in records:
            missing_nets.add(net)
            continue
        entries[pin_name] = f"({pin_name} {records[net]})\n"
    if not entries:
        continue
    instance = f"(INSTANCE {saif_name(verilog_name(name))}\n(NET\n"
    blocks.append(instance + "".join(entries.values()) + ")\n)\n")
    pins_written += len(entries)
    outputs = [entries[output] for output in ("Q", "QN") if output in entries]
    if FLOP.match(master) and outputs:
        register_blocks.append(instance + "".join(outputs) + ")\n)\n")
if not blocks:
    verdicts.abort(f"no cell of {options.netlist} has a net in {options.saif}")

for file_name, extra in (("virus_pins.saif", blocks), ("virus_registers.saif", register_blocks)):
    with open(os.path.join(options.work, file_name), "w") as handle:
        handle.writelines(kept[:scope_close])
        handle.writelines(extra)
        handle.writelines(kept[scope_close:])

verdicts.info("SAIF", f"{options.saif}, scope {options.scope}, {len(records)} nets")
verdicts.info("cell pins given their net", f"{pins_written} pins of {len(blocks)} cells")
verdicts.info("flop outputs given their net", f"{len(register_blocks)}")
verdicts.info("netlist nets not in the SAIF", f"{len(missing_nets)}")
print("ir-estimate inputs written", flush=True)
