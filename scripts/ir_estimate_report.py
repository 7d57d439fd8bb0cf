#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_estimate_report.py    Drop at 30% flop toggle scaled from sign-off
# ------------------------------------------------------------------------------

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Verdicts

CASES = [("virus", "virus"), ("virus_flops", "virus flops"), ("toggle30", "30% toggle")]
NETS = ("VDD", "VSS")
LEAST_ANNOTATED = 0.9
LIMIT_PCT = 2.4
DESIGN_POINT_FACTOR = 1.25
DESIGN_POINT_LIMIT_PCT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("work", help="output folder of flow/ir_estimate.tcl")
parser.add_argument("--supply", type=float, required=True, help="supply of the analysed corner in V")
parser.add_argument("--signoff-drop", action="append", default=[], metavar="NET=MV",
                    help="sign-off's worst drop of a rail at the virus power, in mV")
parser.add_argument("--signoff-ir", default="", help="ir folder of a sign-off run, read for each rail's worst drop")
parser.add_argument("--trial", action="store_true",
                    help="a trial grid without a sign-off run: the virus case's drop stands in for sign-off's")
options = parser.parse_args()

verdicts = Verdicts("ir-estimate")

signoff = {}
for entry in options.signoff_drop:
    net, _, value = entry.partition("=")
    try:
        signoff[net] = float(value)
    except ValueError:
        verdicts.abort(f"unparsed sign-off drop {entry}, NET=MV wanted")
for net in NETS if options.signoff_ir else ():
    path = os.path.join(options.signoff_ir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        verdicts.abort(f"no {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]
        if "voltage" not in header:
            verdicts.abort(f"no Voltage column in {path}")
        at = header.index("voltage")
        try:
            volts = [float(row[at]) for row in reader if row]
        except (ValueError, IndexError):
            verdicts.abort(f"unparsed line in {path}")
    if not volts:
        verdicts.abort(f"{path} holds no pins")
    worst = max(volts) if net == "VSS" else options.supply - min(volts)
    signoff.setdefault(net, 1000 * worst)
    verdicts.info(f"{net} sign-off drop", f"{1000 * worst:.2f} mV from {path}")


# ==============================================================================
# Summaries of the cases
# ==============================================================================

def read_summary(case):
    path = os.path.join(options.work, case, "summary.txt")
    if not os.path.isfile(path):
        verdicts.abort(f"{path} is missing")
    summary = {"resistance": [], "sources": {}}
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        try:
            key = words[0]
            if key == "case" and words[1] == case:
                continue
            if key in ("parasitics", "layout"):
                summary[key] = " ".join(words[1:])
            elif key == "sources":
                summary[key][words[1]] = int(words[2])
            elif key == "resistance":
                summary[key].append((words[1], float(words[2]), words[3]))
            elif key in ("register_outputs", "annotated"):
                summary[key] = int(words[1])
            elif key == "flop_toggle":
                summary[key] = float(words[1])
            elif key == "cell_mw":
                summary[key], summary["cell_count"] = float(words[1]), int(words[2])
            elif key == "sram_mw":
                summary[key], summary["sram_count"], summary["sram_net_mw"] = \
                    float(words[1]), int(words[2]), float(words[3])
            elif key == "done" and len(words) == 1:
                summary[key] = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            verdicts.abort(f"unparsed line {number} of {path}: {line.strip()[:80]}")
    wanted = ("layout", "parasitics", "register_outputs", "annotated", "flop_toggle", "cell_mw", "sram_mw", "done")
    missing = [key for key in wanted if key not in summary]
    if missing:
        verdicts.abort(f"{path} lacks {', '.join(missing)}, the run ended early")
    return summary


def column(header, key, path):
    for index, name in enumerate(header):
        name = name.strip().lower()
        if name == key or name.startswith(key + " ") or name.startswith(key + "_"):
            return index
    verdicts.abort(f"no column {key} in {path}")


# Worst drop over the supply pins of every instance, from 0 V for VSS
def worst_drop(case, net):
    path = os.path.join(options.work, case, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        verdicts.abort(f"{path} is missing")
    worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            verdicts.abort(f"{path} is empty")
        instance_at, x_at, y_at, volt_at = (column(header, key, path) for key in ("instance", "x", "y", "voltage"))
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                volts = float(row[volt_at])
                drop = volts if net == "VSS" else options.supply - volts
                if worst is None or drop > worst[0]:
                    worst = (drop, float(row[x_at]), float(row[y_at]), row[instance_at])
            except (ValueError, IndexError):
                verdicts.abort(f"unparsed line {number} of {path}: {','.join(row)[:80]}")
    if worst is None:
        verdicts.abort(f"{path} holds no pins")
    return worst


summaries = {case: read_summary(case) for case, _ in CASES}
first = summaries["virus"]
verdicts.info("layout", first["layout"])
verdicts.info("parasitics", first["parasitics"])
for layer, ohms, origin in first["resistance"]:
    verdicts.info(f"{layer} resistance", f"{ohms:.4f} ohm/sq ({'RC script' if origin == 'script' else 'extraction rules'})")
for net in NETS:
    verdicts.info(f"{net} sources", f"{first['sources'].get(net, 0)} squares of 2 um on the feed points")

# ==============================================================================
# Activity and power
# ==============================================================================

verdicts.info("cases", "virus: every pin from the SAIF; virus flops: flop outputs from the SAIF and the logic "
                       "propagated; 30% toggle: flop outputs at 0.3 a core cycle and the logic propagated")
for case, label in CASES:
    summary = summaries[case]
    share = summary["annotated"] / summary["register_outputs"]
    verdicts.line(f"flop outputs annotated, {label}", share >= LEAST_ANNOTATED,
                  f"{summary['annotated']} of {summary['register_outputs']} ({100 * share:.1f}%, at least "
                  f"{100 * LEAST_ANNOTATED:.0f}%)")
for case, label in CASES:
    summary = summaries[case]
    mark = "estimate, " if case != "virus" else ""
    verdicts.info(f"power, {label}", f"{mark}{summary['cell_mw']:.2f} mW cells, {summary['sram_mw']:.2f} mW SRAMs "
                                     f"({summary['sram_count']} macros), {summary['cell_mw'] + summary['sram_mw']:.2f} "
                                     f"mW total, average flop toggle {100 * summary['flop_toggle']:.2f}%")

# ==============================================================================
# Drop of each rail
# ==============================================================================

for net in NETS:
    drops = {case: worst_drop(case, net) for case, _ in CASES}
    for case, label in CASES:
        drop, x, y, name = drops[case]
        mark = "estimate, " if case != "virus" else ""
        verdicts.info(f"{net} drop, {label}", f"{mark}{1000 * drop:.2f} mV, {100 * drop / options.supply:.2f}% "
                                              f"of {options.supply:.2f} V at ({x:.2f}, {y:.2f}) {name}")
    if min(drops[case][0] for case, _ in CASES) <= 0.0:
        verdicts.abort(f"{net} shows no drop in some case")
    ratio = drops["toggle30"][0] / drops["virus"][0]
    flop_ratio = drops["toggle30"][0] / drops["virus_flops"][0]
    verdicts.info(f"{net} ratio 30% to virus", f"estimate, {ratio:.3f}")
    verdicts.info(f"{net} ratio 30% to virus flops", f"estimate, {flop_ratio:.3f}")
    if options.trial:
        reference, source = 1000 * drops["virus"][0], "virus case of this trial"
    elif net in signoff:
        reference, source = signoff[net], "sign-off"
    else:
        verdicts.line(f"{net} design point at {DESIGN_POINT_FACTOR}x", False,
                      f"no sign-off drop of {net} given (IR_DIR or IR_SIGNOFF_DROP_MV)")
        continue
    scaled = reference * ratio
    verdicts.info(f"{net} {source} drop x ratio to virus", f"estimate, {reference:.2f} mV x {ratio:.3f} = "
                                                           f"{scaled:.2f} mV, {100 * scaled / (1000 * options.supply):.2f}%")
    design_point = reference * flop_ratio
    design_pct = 100 * design_point / (1000 * options.supply)
    verdicts.info(f"{net} design point", f"estimate, {source} {reference:.2f} mV x {flop_ratio:.3f} = "
                                         f"{design_point:.2f} mV, {design_pct:.2f}%")
    verdicts.line(f"{net} design point at {DESIGN_POINT_FACTOR}x", DESIGN_POINT_FACTOR * design_pct <=
                  DESIGN_POINT_LIMIT_PCT, f"estimate, {DESIGN_POINT_FACTOR * design_pct:.2f}% "
                  f"(at most {DESIGN_POINT_LIMIT_PCT:.1f}%)")
verdicts.finish()
