#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py    Sign-off's instance power taken apart by group and unit
# ------------------------------------------------------------------------------
"""Reads the instance table of a sign-off power run (power/instances.tsv:
instance, cell, internal, switching and leakage power in watts) and the
run's report.json, and writes the power by group, by kind of cell and by
unit, in mW.

Groups follow sign-off's own: the clock network (tree buffers, clock gates,
the test clock mux), the registers, the combinational logic and the SRAMs.
The kinds split the logic further into what synthesis made and what the flow
added (hold cells, port hold buffers, repair buffers, port buffers, tie
cells). Units are the instance paths of the plan: u_primary.u_ibuf and so on.

The script fails when the table is missing or empty, when a line can't be
read, or when its group sums differ from the report's clock, sequential and
combinational figures by more than 1%: a breakdown that can't be tied to
sign-off's figures is not given.
"""

import argparse
import collections
import json
import re
import sys

# Flow-added cells, by the instance names that the flow's stages give them
FLOW_KINDS = [
    ("hold cells", re.compile(r"^hold\d")),
    ("port hold buffers", re.compile(r"^port_hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|split|remap|gate_sizer|wire|max_cap|max_length|fanout)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_|sram_clock|cts_)")
CLOCK_CELL = re.compile(r"^ICG")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
SRAM_CELL = re.compile(r"^fake(ram|regfile)")
TIE_CELL = re.compile(r"^TIE")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COPIES = ("u_primary", "u_shadow")


def unit_of(instance):
    """u_primary.u_ibuf.g_warp[3].x -> u_primary.u_ibuf; top-level cells -> (top)."""
    path = instance.replace("/", ".")
    parts = path.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0] in COPIES and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def classify(instance, cell):
    if SRAM_CELL.match(cell):
        return "sram", "SRAMs"
    if PHYSICAL_CELL.match(cell):
        return "physical", "fill and taps"
    if CLOCK_CELL.match(cell):
        return "clock", "clock gates"
    if CLOCK_NAME.match(instance) or "clock_mux" in instance:
        return "clock", "clock tree buffers"
    if REGISTER_CELL.match(cell):
        return "sequential", "registers"
    for kind, pattern in FLOW_KINDS:
        if pattern.match(instance):
            return "combinational", kind
    if TIE_CELL.match(cell):
        return "combinational", "tie cells"
    return "combinational", "synthesized logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off output folder with power/ and report.json")
    parser.add_argument("--out", required=True, help="text report to write")
    parser.add_argument("--registers", help="register record of synthesis, to count gated registers")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
        rows = open(f"{args.run}/power/instances.tsv").read().splitlines()
    except (OSError, ValueError) as error:
        sys.exit(f"power_breakdown: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            sys.exit(f"power_breakdown: {args.run}/report.json has no figure {key}")
    if len(rows) < 2 or rows[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        sys.exit(f"power_breakdown: {args.run}/power/instances.tsv has no table")

    groups = collections.Counter()
    kinds = collections.Counter()
    kind_cells = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    parts = collections.defaultdict(collections.Counter)
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != 6:
            sys.exit(f"power_breakdown: line {number} of instances.tsv can't be read: {row!r}")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            sys.exit(f"power_breakdown: line {number} of instances.tsv can't be read: {row!r}")
        group, kind = classify(instance, cell)
        groups[group] += total
        kinds[(group, kind)] += total
        kind_cells[(group, kind)] += 1
        parts[(group, kind)]["internal"] += internal
        parts[(group, kind)]["switching"] += switching
        parts[(group, kind)]["leakage"] += leakage
        units[unit_of(instance) if kind in ("synthesized logic", "registers", "clock gates") else "(flow)"][group] += total

    # Sign-off adds each SRAM's fixed figure to the Liberty's power.
    macro_sum = figures["macro_power_mw"]
    checks = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw")]
    out = []
    out.append(f"Power by group, {args.run} ({figures['power_mw']:.2f} mW in all)")
    out.append("")
    out.append(f"{'group':<16}{'this table':>12}{'sign-off':>12}")
    failed = []
    for group, key in checks:
        mine, theirs = groups[group], figures[key]
        out.append(f"{group:<16}{mine:>12.3f}{theirs:>12.3f}")
        if abs(mine - theirs) > 0.01 * max(theirs, 0.1):
            failed.append(f"{group} {mine:.3f} mW against sign-off's {theirs:.3f} mW")
    out.append(f"{'SRAMs':<16}{'':>12}{macro_sum:>12.3f}")
    out.append("")
    out.append(f"{'group':<16}{'kind':<22}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
    for (group, kind), total in sorted(kinds.items(), key=lambda item: (item[0][0], -item[1])):
        if group in ("sram", "physical"):
            continue
        part = parts[(group, kind)]
        out.append(f"{group:<16}{kind:<22}{kind_cells[(group, kind)]:>8}{part['internal']:>10.3f}"
                   f"{part['switching']:>11.3f}{part['leakage']:>9.4f}{total:>9.3f}")
    out.append("")
    out.append("Logic power by unit (registers, clock gates and synthesized logic; flow-added cells as (flow))")
    out.append(f"{'unit':<22}{'clock':>9}{'registers':>11}{'logic':>9}{'total':>9}")
    for unit, counter in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        total = counter["clock"] + counter["sequential"] + counter["combinational"]
        out.append(f"{unit:<22}{counter['clock']:>9.3f}{counter['sequential']:>11.3f}"
                   f"{counter['combinational']:>9.3f}{total:>9.3f}")

    if args.registers:
        inferred = designed = plain = 0
        for line in open(args.registers):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] not in ("kept", "copied", "moved", "made"):
                continue
            if "behind the clock gate" not in fields[5]:
                plain += 1
            elif "clockgate$" in fields[5]:
                inferred += 1
            else:
                designed += 1
        total = inferred + designed + plain
        if total == 0:
            sys.exit(f"power_breakdown: {args.registers} lists no register")
        out.append("")
        out.append(f"registers behind inferred clock gates   {inferred:6d} of {total}")
        out.append(f"registers behind the RTL's clock gates  {designed:6d} of {total}")

    text = "\n".join(out) + "\n"
    open(args.out, "w").write(text)
    sys.stdout.write(text)
    if failed:
        sys.exit("power_breakdown: groups do not add up to sign-off's: " + "; ".join(failed))


if __name__ == "__main__":
    main()
