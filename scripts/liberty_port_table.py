#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_port_table.py    Port timing of the Liberty models against sign-off
# ------------------------------------------------------------------------------
"""usage: VIEWER="openroad command" liberty_port_table.py --signoff RUN --out FILE [options]"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import ViewError, liberty_view, netlist_view

# Sign-off lists the worst start of each endpoint only, so an input is
# reported only where it is that start. dec_valid and ring_in_valid are not
# in every check and corner, and stand out of the list.
PORTS = (
    ("West", "dec_instr", "func"),
    ("West", "dec_warp", "func"),
    ("West", "dec_ready", "func"),
    ("East, issue", "iss_ready", "func"),
    ("East, issue", "iss_valid", "func"),
    ("East, issue", "iss_instr", "func"),
    ("East, release", "wb_valid", "func"),
    ("East, release", "br_taken_mask", "func"),
    ("East, release", "wb_ready", "func"),
    ("East, release", "fault_flag", "func"),
    ("South, ring", "ring_in_data", "func"),
    ("South, ring", "ring_out_ready", "func"),
    ("South, ring", "ring_out_valid", "func"),
    ("South, scan", "scan_in", "shift"),
    ("South, scan", "scan_out", "shift"),
)


def stop(message):
    sys.exit(f"liberty_port_table: {message}")


# ==============================================================================
# Sign-off's figures
# ==============================================================================

class SignoffScene:
    """Constraints, slacks and reference arrivals of one mode and corner."""

    def __init__(self, folder):
        self.folder = folder
        self.clocks = {}
        self.uncertainty = {}
        self.budgets = {}
        self.drivers = {}
        self.loads = {}
        self.cases = {}
        self.references = {}
        self.slacks = {}
        self.other_ends = {}
        self.late = {}
        table = os.path.join(folder, "sta.tsv")
        if not os.path.isfile(table):
            stop(f"{table} is missing")
        for number, line in enumerate(open(table), 1):
            fields = line.rstrip("\n").split("\t")
            try:
                self.take(fields)
            except (IndexError, ValueError) as error:
                stop(f"{table}:{number}: unparsed line ({error})")
        if not self.clocks or not self.references:
            stop(f"{table} names no clock or no reference register")
        self.read_late_arrivals(os.path.join(folder, "setup.rpt"))

    def take(self, fields):
        kind = fields[0]
        if kind == "sdc" and fields[1] == "create_clock":
            self.clocks[fields[3]] = (float(fields[5]) * 1000.0, fields[6].split(":", 1)[1])
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
            self.uncertainty[(fields[4], fields[2].lstrip("-"))] = float(fields[3]) * 1000.0
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            words = fields[2:]
            value = float(words[0]) * 1000.0
            clock = words[words.index("-clock") + 1].split(":", 1)[1]
            delay = "max" if "-max" in words else "min"
            reference = words[words.index("-reference_pin") + 1].split(":", 1)[1] if "-reference_pin" in words else None
            for port in words[-1].split():
                self.budgets[(port.split(":", 1)[1], delay)] = (value, clock, reference)
        elif kind == "sdc" and fields[1] == "set_driving_cell":
            words = fields[2:]
            cell = words[words.index("-lib_cell") + 1]
            pin = words[words.index("-pin") + 1]
            for port in words[-1].split():
                self.drivers[port.split(":", 1)[1]] = (cell, pin)
        elif kind == "sdc" and fields[1] == "set_load":
            for port in fields[-1].split():
                self.loads[port.split(":", 1)[1]] = float(fields[-2])
        elif kind == "sdc" and fields[1] == "set_case_analysis" and fields[3].startswith("ports:"):
            self.cases[fields[3].split(":", 1)[1]] = fields[2]
        elif kind == "reference":
            self.references[fields[1]] = fields[2]
        elif kind == "slack":
            delay, check, value = fields[1], fields[2], float(fields[4]) * 1000.0
            if check.startswith("output"):
                port, other = fields[5], fields[6]
            else:
                port, other = fields[6], fields[5]
            if "/" in port:
                return
            key = (port, delay)
            if key not in self.slacks or value < self.slacks[key]:
                self.slacks[key] = value
                self.other_ends[key] = other

    def read_late_arrivals(self, report):
        """Late clock arrival at each reference register, from the input paths."""
        if not os.path.isfile(report):
            stop(f"{report} is missing")
        for block in open(report).read().split("Startpoint: ")[1:]:
            clock = re.search(r"clock (\S+) \(rise edge\)", block)
            arrival = re.search(r"^[^\n]*?(-?\d+\.\d+) \^ (\S+) \([^)]*\)\n[^\n]*[v^] input external delay", block, re.M)
            if clock and arrival and arrival.group(2) == self.references.get(clock.group(1)):
                self.late[clock.group(1)] = float(arrival.group(1)) * 1000.0


# ==============================================================================
# Router sessions
# ==============================================================================

def run_timer(script, log, environment):
    command = os.environ.get("VIEWER", "").strip()
    if not command:
        stop("VIEWER is not set; it names the OpenROAD command of tools/tools.mk")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    text = open(log).read()
    if result.returncode != 0 or "Error" in text and "The error arose" in text:
        stop(f"OpenROAD stopped on {script}, see {log}")
    return text


def tcl_name(name):
    return "{" + name + "}"


# Sign-off's setup reports give only the late arrival at a reference
# register. The early one is that arrival scaled by the early-to-late ratio
# that OpenROAD reads on the same clock path of the hand-off netlist. The
# ratio is read in func mode for every mode, because OpenROAD passes no edge
# through a clock gate whose test enable is held at 1, as in shift. The same
# session names the worst endpoint of each input bit in func mode.
def flat_session(corner, pins, inputs, options, work):
    """Late and early arrival at each register pin, and the worst register
    behind each input bit in func mode, as OpenROAD reads them."""
    script = os.path.join(work, f"flat_{corner}.tcl")
    lines = [
        "source flow/stage.tcl",
        f"read_views {corner}",
        f"read_verilog {options.views}/{options.top}.v",
        f"link_design {options.top}",
        f"read_spef {options.views}/{options.top}_{corner}.spef",
        "set ::clock_tree_built 1",
        "read_sdc $sdc_func",
        "report_wns",
    ]
    pins = sorted(pins)
    inputs = sorted(inputs)
    for index, pin in enumerate(pins):
        lines.append(f'puts "reference {index} [get_property [get_pins {tcl_name(pin)}] arrival_max_rise]'
                     f' [get_property [get_pins {tcl_name(pin)}] arrival_min_rise]"')
    for index, bit in enumerate(inputs):
        for delay in ("max", "min"):
            lines.append(f'puts "input {index} {delay}"')
            lines.append(f"report_checks -from [get_ports {tcl_name(bit)}] -path_delay {delay} -format end")
    open(script, "w").write("\n".join(lines) + "\n")
    environment = dict(os.environ, DESIGN_TOP=options.top, FLOW_DIR="build/flow", PLATFORM_DIR=options.platform,
                       THREADS=str(options.threads), SDC_FUNC="constraints/func.sdc")
    text = run_timer(script, os.path.join(work, f"flat_{corner}.log"), environment)
    if "nets have no parasitics" in text or "has no pin" in text:
        stop(f"the hand-off SPEF does not fit the hand-off netlist at {corner}")

    arrivals = {}
    for index, late, early in re.findall(r"^reference (\d+) (\S+) (\S+)$", text, re.M):
        pin = pins[int(index)]
        try:
            arrivals[pin] = (float(late), float(early))
        except ValueError:
            arrivals[pin] = None
        if arrivals[pin] is None or not all(0 < value < 1e6 for value in arrivals[pin]):
            stop(f"OpenROAD gives no clock arrival at {pin} at {corner}")
    if set(arrivals) != set(pins):
        stop(f"OpenROAD gave no clock arrival at some reference register at {corner}")

    # The end format gives one row for the worst endpoint of each path group.
    endpoints = {}
    for index, delay, section in re.findall(r"^input (\d+) (max|min)\n(.*?)(?=^input |\Z)", text, re.M | re.S):
        rows = re.findall(r"^(\S+) \([^)]*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", section, re.M)
        if not rows:
            stop(f"OpenROAD gives no {delay} path from {inputs[int(index)]} at {corner}")
        endpoints[(inputs[int(index)], delay)] = min(rows, key=lambda row: float(row[1]))[0]
    return arrivals, endpoints


# The model stands alone in sign-off's boundary: its driving cells, loads,
# case analysis and port budgets. Its slack less sign-off's slack on the same
# port is the error of the model's figure, so that sign-off's own figure for
# the block's part of the path follows from the model's.
def context_session(scene, mode, corner, bits, early, options, work):
    """Model slack and model figure (check or arc, ps) of every chosen bit."""
    library = os.path.join(options.views, f"{options.top}_{corner}.lib" if mode == "func"
                           else f"{options.top}_{mode}_{corner}.lib")
    _, _, ports, _, _ = liberty_view(library)
    netlist = os.path.join(work, f"context_{mode}_{corner}.v")
    declarations = [f" {direction} {f'[{max(indices)}:{min(indices)}] ' if indices else ''}{name};"
                    for name, (direction, indices) in sorted(ports.items())]
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
    open(netlist, "w").write(f"module {options.top}_context ({', '.join(sorted(ports))});\n"
                             + "\n".join(declarations) + f"\n {options.top} u_block ({connections});\nendmodule\n")

    kit = os.path.join(options.platform, "lib/NLDM")
    drivers = sorted({cell for cell, _ in scene.drivers.values()})
    kit_libs = sorted(name for name in os.listdir(kit) if re.match(rf"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_\d+\.lib", name))
    if len(kit_libs) != 1 or any(not cell.endswith("_ASAP7_75t_R") or not cell.startswith("BUF") for cell in drivers):
        stop(f"the driving cells {drivers} are not all in one INVBUF RVT {corner} library of the kit")
    lines = [
        f"read_lef {options.platform}/lef/asap7_tech_1x_201209.lef",
        f"read_lef {options.views}/{options.top}.lef",
        f"read_liberty {kit}/{kit_libs[0]}",
        f"read_liberty {library}",
        f"read_verilog {netlist}",
        f"link_design {options.top}_context",
    ]
    for clock, (period, port) in sorted(scene.clocks.items()):
        lines.append(f"create_clock -name {clock} -period {period:.4f} [get_ports {port}]")
        lines.append(f"set_clock_uncertainty -setup {scene.uncertainty[(clock, 'setup')]:.4f} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {scene.uncertainty[(clock, 'hold')]:.4f} [get_clocks {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    for port, (cell, pin) in sorted(scene.drivers.items()):
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} [get_ports {tcl_name(port)}]")
    for port, load in sorted(scene.loads.items()):
        lines.append(f"set_load {load:.4f} [get_ports {tcl_name(port)}]")
    for port, value in sorted(scene.cases.items()):
        lines.append(f"set_case_analysis {value} [get_ports {tcl_name(port)}]")

    # The budgets of sign-off, moved from the reference register to the
    # clock source by that register's arrival.
    for bit, direction in bits:
        for delay in ("max", "min"):
            value, clock, reference = scene.budgets[(bit, delay)]
            if reference != scene.references[clock]:
                stop(f"{bit} counts from {reference}, not from the reference register of {clock}")
            arrival = scene.late[clock] if delay == "max" else early[clock]
            if direction == "input":
                lines.append(f"set_input_delay -{delay} {value + arrival:.4f} -clock {clock} [get_ports {tcl_name(bit)}]")
            else:
                lines.append(f"set_output_delay -{delay} {value - arrival:.4f} -clock {clock} [get_ports {tcl_name(bit)}]")
    for bit, direction in bits:
        for delay in ("max", "min"):
            side = "-from" if direction == "input" else "-to"
            lines.append(f'puts "port {bit} {delay}"')
            lines.append(f"report_checks {side} [get_ports {tcl_name(bit)}] -path_delay {delay} -digits 4")
    script = os.path.join(work, f"context_{mode}_{corner}.tcl")
    open(script, "w").write("\n".join(lines) + "\n")
    text = run_timer(script, os.path.join(work, f"context_{mode}_{corner}.log"), dict(os.environ))

    results = {}
    for bit, delay, section in re.findall(r"^port (\S+) (max|min)\n(.*?)(?=^port |\Z)", text, re.M | re.S):
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", section, re.M)
        check = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+library (setup|hold) time", section, re.M)
        arc = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+ [v^] u_block/" + re.escape(bit) + r" \(", section, re.M)
        if slack is None or (check is None and arc is None):
            stop(f"no slack or model figure for {bit} ({delay}) in {script}")
        figure = abs(float(check.group(1))) if check else float(arc.group(1))
        results[(bit, delay)] = (float(slack.group(1)), figure)
    return results


# ==============================================================================
# Table
# ==============================================================================

CHECKS = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="a sign-off run with timing on the present layout")
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--top", default="gavial_dcls")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default="build/checks/views_table")
    parser.add_argument("--out", required=True, help="RST file for the tables")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # Sign-off must have judged the layout that the views come from, so its
    # netlist holds the same cells under the same names.
    try:
        judged = netlist_view(os.path.join(options.signoff, "layout", "final.v"))
        handed = netlist_view(os.path.join(options.views, f"{options.top}.v"))
    except (ViewError, OSError) as error:
        stop(str(error))
    if judged[3] != handed[3] or judged[4] != handed[4]:
        stop(f"the netlist that {options.signoff} judged differs from the hand-off netlist")

    modes = sorted({mode for _, _, mode in PORTS})
    scenes = {(mode, corner): SignoffScene(os.path.join(options.signoff, "timing", mode, corner))
              for mode in modes for corner in options.corners}
    for scene in scenes.values():
        missing = [clock for clock in scene.references if clock not in scene.late]
        if missing:
            stop(f"no late arrival at the reference register of {missing} in {scene.folder}/setup.rpt")
    _, _, lib_ports, _, _ = liberty_view(os.path.join(options.views, f"{options.top}_{options.corners[0]}.lib"))

    candidates = {}
    for interface, port, mode in PORTS:
        direction, indices = lib_ports[port]
        names = [f"{port}[{index}]" for index in indices] if indices else [port]
        complete = [name for name in names
                    if all((name, delay) in scenes[(mode, corner)].slacks and (name, delay) in scenes[(mode, corner)].budgets
                           for corner in options.corners for delay in ("max", "min"))]
        if not complete:
            stop(f"sign-off reports no bit of {port} in every check and corner of {mode}")
        candidates[port] = (direction, complete)

    flat = {}
    for corner in options.corners:
        pins = {pin for (mode, at), scene in scenes.items() if at == corner for pin in scene.references.values()}
        inputs = {name for _, port, mode in PORTS if mode == "func" and candidates[port][0] == "input"
                  for name in candidates[port][1]}
        flat[corner] = flat_session(corner, pins, inputs, options, options.work)

    # A check counts as traced when sign-off lists, at every corner, the
    # endpoint that OpenROAD finds worst for the bit. Only then do both
    # figures describe the same path. A bus stands for its bit with the most
    # traced checks, then the least sign-off setup slack at the first corner.
    def traced(mode, bit, direction, delay):
        if direction == "output":
            return "port"
        if mode != "func":
            return "not traced"
        same = all(scenes[(mode, corner)].other_ends[(bit, delay)].rsplit("/", 1)[0]
                   == flat[corner][1][(bit, delay)].rsplit("/", 1)[0] for corner in options.corners)
        return "same" if same else "differs"

    rows = []
    for interface, port, mode in PORTS:
        direction, complete = candidates[port]
        first = scenes[(mode, options.corners[0])]
        bit = min(complete, key=lambda name: (-sum(traced(mode, name, direction, delay) in ("same", "port")
                                                   for delay in ("max", "min")), first.slacks[(name, "max")]))
        rows.append([interface, mode, bit, direction, {},
                     {delay: traced(mode, bit, direction, delay) for delay in ("max", "min")}])

    references = []
    for corner in options.corners:
        arrivals = flat[corner][0]
        for mode in modes:
            scene = scenes[(mode, corner)]
            early = {}
            for clock, pin in sorted(scene.references.items()):
                own_late, own_early = arrivals[pin]
                early[clock] = scene.late[clock] * own_early / own_late
                references.append((mode, corner, clock, pin, scene.late[clock], early[clock], own_late, own_early))
            chosen = [(bit, direction) for _, at, bit, direction, _, _ in rows if at == mode]
            model = context_session(scene, mode, corner, chosen, early, options, options.work)
            for _, at, bit, direction, figures, _ in rows:
                if at != mode:
                    continue
                for delay in ("max", "min"):
                    model_slack, figure = model[(bit, delay)]
                    difference = model_slack - scene.slacks[(bit, delay)]
                    signoff = figure - difference if (direction, delay) == ("output", "min") else figure + difference
                    figures[(corner, delay)] = (figure, signoff, difference)

    # ==========================================================================
    # RST
    # ==========================================================================

    corners = options.corners
    header = ["Interface", "Port", "Check", "Endpoint"] + [f"{corner} {column}" for corner in corners
                                                           for column in ("Liberty", "sign-off", "slack diff")]
    body = []
    for interface, mode, bit, direction, figures, endpoint in rows:
        for delay in ("max", "min"):
            check = CHECKS[(direction, delay)] + (f" ({mode})" if mode != "func" else "")
            cells = [interface, f"``{bit}``", check, endpoint[delay]]
            for corner in corners:
                figure, signoff, difference = figures[(corner, delay)]
                cells += [f"{figure:.1f}", f"{signoff:.1f}", f"{difference:+.1f}"]
            body.append(cells)
    lines = [f".. Generated by scripts/liberty_port_table.py from {options.signoff} and {options.views}.", ""]
    lines += rst_table(header, body)
    lines += ["", ""]
    lines += rst_table(["Mode", "Corner", "Clock", "Reference register", "Sign-off late", "Early, scaled",
                        "OpenROAD late", "OpenROAD early"],
                       [[mode, corner, clock, f"``{pin}``", f"{late:.1f}", f"{early:.1f}", f"{own_late:.1f}",
                         f"{own_early:.1f}"]
                        for mode, corner, clock, pin, late, early, own_late, own_early in references])
    text = "\n".join(lines) + "\n"
    open(options.out, "w").write(text)
    sys.stdout.write(text)


def rst_table(header, body):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


if __name__ == "__main__":
    main()
