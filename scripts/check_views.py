#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py    Hand-off views held to each other and the floorplan
# ------------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Verdicts, verilog_name

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOLERANCE_UM = 0.001
SHOWN = 4

# Edges as the floorplan's pin constraints give them. The span of each group
# follows from the die, the band and the offsets in floorplan.tcl.
EDGES = (
    ("west", ("dec_*",)),
    ("east issue", ("iss_*",)),
    ("east release", ("wb_*", "br_*", "fault_flag")),
    ("south", ("ring_*", "scan_*", "test_mode", "core_clk", "ring_clk", "core_rst_n", "ring_rst_n")),
)

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition", "set_load",
    "set_case_analysis", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_units", "set_clock_gating_check", "set_sense", "group_path",
}


class ViewError(Exception):
    def __init__(self, path, line, reason):
        super().__init__(f"{path}:{line}: {reason}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def bit_name(name):
    """Base name and bit index of name[3], or the name and None."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def gather_bits(entries, path):
    """Ports from (bit name, direction) pairs, each as direction and bit indices."""
    ports = {}
    for name, direction in entries:
        base, index = bit_name(name)
        known = ports.setdefault(base, [direction, set(), False])
        if known[0] != direction:
            raise ViewError(path, 0, f"bits of {base} disagree on direction")
        if index is None:
            known[2] = True
        else:
            known[1].add(index)
    result = {}
    for base, (direction, indices, scalar) in ports.items():
        if scalar and indices:
            raise ViewError(path, 0, f"{base} is both a scalar and a bus")
        result[base] = (direction, tuple(sorted(indices)))
    return result


def bits_text(indices):
    return f"[{max(indices)}:{min(indices)}]" if indices else "scalar"


# ==============================================================================
# Liberty
# ==============================================================================

LIBERTY_TOKEN = re.compile(r'\n|\\\n|[ \t\r\f]+|/\*.*?\*/|"(?:[^"\\\n]|\\.|\\\n)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = collections.defaultdict(list)
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def liberty_tokens(text, path):
    line = 1
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise ViewError(path, line, f"unparsed text {text[position:position + 20]!r}")
        word = match.group(0)
        position = match.end()
        if word[0] in " \t\r\f" or word.startswith("/*") or word == "\\\n":
            line += word.count("\n")
            continue
        if word == "\n":
            line += 1
            continue
        tokens.append((word, line))
        line += word.count("\n")
    return tokens


def unquote(word):
    return word[1:-1].replace("\\\n", "") if word.startswith('"') else word


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def expect(wanted):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != wanted:
            line = tokens[min(position, len(tokens) - 1)][1]
            found = tokens[position][0] if position < len(tokens) else "end of file"
            raise ViewError(path, line, f"unparsed line: {wanted!r} expected, {found!r} found")
        position += 1

    def statement(parent):
        nonlocal position
        name, line = tokens[position]
        if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
            raise ViewError(path, line, f"unparsed line: statement starts with {name!r}")
        position += 1
        if position < len(tokens) and tokens[position][0] == ":":
            position += 1
            values = []
            while position < len(tokens) and tokens[position][0] not in (";", "}", "{"):
                values.append(unquote(tokens[position][0]))
                position += 1
            if not values:
                raise ViewError(path, line, f"unparsed line: {name} has no value")
            expect(";")
            parent.attributes[name].append(" ".join(values))
            return
        expect("(")
        args = []
        while position < len(tokens) and tokens[position][0] != ")":
            word = tokens[position][0]
            if word in "{};:":
                raise ViewError(path, tokens[position][1], f"unparsed line: {word!r} in the arguments of {name}")
            if word != ",":
                args.append(unquote(word))
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position][0] == "{":
            position += 1
            group = Group(name, args, line)
            while position < len(tokens) and tokens[position][0] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position][0] == ";":
                position += 1
            parent.attributes[name].append(args)

    root = Group("file", [], 0)
    while position < len(tokens):
        statement(root)
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ViewError(path, 1, "the file is not one library group")
    return root.groups[0]


def liberty_view(path):
    """Library name, cell name, ports, supply pins and unknown related pins."""
    library = parse_liberty(path)
    cells = library.named("cell")
    if len(cells) != 1:
        raise ViewError(path, library.line, f"{len(cells)} cells, one expected")
    cell = cells[0]
    types = {}
    for group in library.named("type"):
        width, low, high = (group.value(key) for key in ("bit_width", "bit_to", "bit_from"))
        if None in (width, low, high):
            raise ViewError(path, group.line, f"type {group.args} lacks bit_width, bit_from or bit_to")
        low, high = sorted((int(low), int(high)))
        if high - low + 1 != int(width):
            raise ViewError(path, group.line, f"type {group.args} is {width} bits wide over [{high}:{low}]")
        types[group.args[0]] = tuple(range(low, high + 1))

    ports = {}
    related = set()
    for group in cell.groups:
        if group.kind == "pin":
            ports[group.args[0]] = (group.value("direction"), ())
        elif group.kind == "bus":
            bus_type = group.value("bus_type")
            if bus_type not in types:
                raise ViewError(path, group.line, f"bus {group.args[0]} names no known type ({bus_type})")
            direction = group.value("direction")
            for member in group.named("pin"):
                base, index = bit_name(member.args[0])
                if base != group.args[0] or index not in types[bus_type]:
                    raise ViewError(path, member.line, f"pin {member.args[0]} lies outside bus {group.args[0]}")
                if member.value("direction", direction) != direction:
                    raise ViewError(path, member.line, f"pin {member.args[0]} differs from its bus in direction")
            ports[group.args[0]] = (direction, types[bus_type])
        for timing in _timing_groups(group):
            pin = timing.value("related_pin")
            if pin is not None:
                related.add(pin)
    for name, (direction, _) in ports.items():
        if direction not in ("input", "output", "inout"):
            raise ViewError(path, cell.line, f"port {name} has direction {direction}")
    supplies = {group.args[0]: group.value("pg_type") for group in cell.named("pg_pin")}
    unknown = sorted(pin for pin in related if bit_name(pin)[0] not in ports)
    return library.args[0] if library.args else "", cell.args[0], ports, supplies, unknown


def _timing_groups(group):
    for child in group.groups:
        if child.kind == "timing":
            yield child
        else:
            yield from _timing_groups(child)


# ==============================================================================
# LEF
# ==============================================================================

LEF_LINES = (
    ("version", r"VERSION \S+ ;"),
    ("skip", r"(BUSBITCHARS|DIVIDERCHAR) \S+ ;"),
    ("units", r"UNITS"),
    ("skip", r"DATABASE MICRONS \d+ ;"),
    ("macro", r"MACRO (\S+)"),
    ("skip", r"(FOREIGN|CLASS|SYMMETRY|SITE|ORIGIN|SHAPE|PROPERTY|ANTENNA\w*) .*;"),
    ("size", r"SIZE (\S+) BY (\S+) ;"),
    ("pin", r"PIN (\S+)"),
    ("direction", r"DIRECTION (INPUT|OUTPUT|INOUT)( TRISTATE)? ;"),
    ("use", r"USE (\w+) ;"),
    ("port", r"PORT"),
    ("layer", r"LAYER (\S+)( .*)? ;"),
    ("rect", r"RECT (MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;"),
    ("obs", r"OBS"),
    ("end", r"END( (\S+))?"),
)


def lef_view(path):
    macro = None
    size = None
    pins = {}
    pin = None
    pin_name = None
    layer = None
    in_obs = False
    for number, raw in enumerate(read_text(path).split("\n"), 1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        for kind, pattern in LEF_LINES:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise ViewError(path, number, f"unparsed line: {line}")
        if kind == "macro":
            if macro is not None:
                raise ViewError(path, number, "a second MACRO")
            macro = match.group(1)
        elif kind == "size":
            size = (float(match.group(1)), float(match.group(2)))
        elif kind == "pin":
            pin_name = match.group(1)
            pin = pins.setdefault(pin_name, {"direction": None, "use": "SIGNAL", "shapes": []})
        elif kind == "direction" and pin is not None:
            pin["direction"] = match.group(1).lower()
        elif kind == "use" and pin is not None:
            pin["use"] = match.group(1)
        elif kind == "obs":
            in_obs = True
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect" and pin is not None and not in_obs:
            if layer is None:
                raise ViewError(path, number, "RECT before any LAYER")
            pin["shapes"].append((layer, tuple(float(match.group(index)) for index in range(2, 6))))
        elif kind == "end":
            name = match.group(2)
            if pin is not None and name == pin_name:
                pin = None
                layer = None
            elif name is None and in_obs:
                in_obs = False
                layer = None
            elif name is None:
                layer = None
    if macro is None or size is None:
        raise ViewError(path, 0, "no MACRO with a SIZE")
    return macro, size, pins


# ==============================================================================
# Verilog netlist
# ==============================================================================

def netlist_view(path):
    """Module name, ports, supply ports, cell counts, instance names and instances
    that leave a supply unconnected."""
    text = read_text(path)
    if "/*" in text or "//" in text:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    statements = text.split(";")
    if statements and statements[-1].strip() != "endmodule":
        raise ViewError(path, text.count("\n"), "the file does not end in endmodule")
    statements = statements[:-1]

    header = re.fullmatch(r"\s*module\s+(\S+)\s*\(([^)]*)\)\s*", statements[0]) if statements else None
    if header is None:
        raise ViewError(path, 1, "unparsed line: no module header")
    module = verilog_name(header.group(1))
    listed = [name.strip() for name in header.group(2).split(",") if name.strip()]

    ports = {}
    supplies = set()
    cells = collections.Counter()
    instances = []
    line = statements[0].count("\n") + 1
    for statement in statements[1:]:
        words = statement.split()
        line += statement.count("\n")
        if not words:
            raise ViewError(path, line, "unparsed line: empty statement")
        first = words[0]
        if first in ("input", "output", "inout"):
            match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\\$\[\].]+(?:\s*,\s*[\w\\$\[\].]+)*)\s*",
                                 statement)
            if match is None:
                raise ViewError(path, line, f"unparsed line: {statement.strip()[:60]}")
            indices = ()
            if match.group(2) is not None:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                indices = tuple(range(low, high + 1))
            for name in match.group(4).split(","):
                ports[verilog_name(name)] = (match.group(1), indices)
        elif first in ("wire", "assign", "supply0", "supply1"):
            continue
        elif first == "endmodule":
            raise ViewError(path, line, "a second module follows endmodule")
        else:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                raise ViewError(path, line, f"unparsed line: {statement.strip()[:60]}")
            cells[match.group(1)] += 1
            instances.append((verilog_name(match.group(2)), match.group(1), match.group(3)))

    missing = [name for name in listed if verilog_name(name) not in ports]
    if missing or len(listed) != len(ports):
        raise ViewError(path, 1, f"module ports and declarations disagree ({', '.join(missing[:SHOWN])})")
    for name, (direction, indices) in list(ports.items()):
        if direction == "inout" and not indices and re.fullmatch(r"V(DD|SS)\w*", name):
            supplies.add(name)
    unjoined = 0
    if supplies:
        for _, _, connections in instances:
            nets = set(re.findall(r"\(\s*(\w+)\s*\)", connections))
            if not supplies <= nets:
                unjoined += 1
    names = {name for name, _, _ in instances}
    return module, ports, supplies, cells, names, unjoined


# ==============================================================================
# SPEF
# ==============================================================================

def spef_view(path):
    design = None
    names = {}
    entries = []
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if line.startswith("*D_NET") or line.startswith("*R_NET"):
                break
            if not line or line.startswith("//"):
                continue
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            if line in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = line
                continue
            if section == "*NAME_MAP":
                match = re.fullmatch(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
            elif section == "*PORTS":
                match = re.fullmatch(r"(\S+)\s+([IOB])(\s+.*)?", line)
                if match:
                    entries.append((names.get(match.group(1), match.group(1)), match.group(2)))
                    continue
            elif section in ("*POWER_NETS", "*GROUND_NETS") and not line.startswith("*"):
                continue
            if not line.startswith("*"):
                raise ViewError(path, number, f"unparsed line: {line[:60]}")
            section = None
        else:
            raise ViewError(path, number, "no *D_NET section")
    directions = {"I": "input", "O": "output", "B": "inout"}
    return design, gather_bits([(verilog_name(name), directions[kind]) for name, kind in entries], path)


# ==============================================================================
# Port timing against sign-off
# ==============================================================================

# The scaled tables are written with two decimals, so a figure equal to the
# reference can read up to 0.005 ps below it.
ROUNDING_PS = 0.01
REFERENCE_COLUMNS = ["kind", "from", "to", "transition", "when", "value_ps", "related_slew_ps", "pin_slew_ps", "load_ff"]
REFERENCE_KINDS = ("port", "clock_to_output", "setup", "hold", "combinational", "unresolved")
TABLE_AXES = {"input_net_transition": "related_slew", "related_pin_transition": "related_slew",
              "constrained_pin_transition": "pin_slew", "total_output_net_capacitance": "load"}
TIMING_KINDS = {"rising_edge": "clock_to_output", "setup_rising": "setup", "hold_rising": "hold",
                "combinational": "combinational"}
UNCOMPARED = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


def reference_table(path):
    """Ports and figures of a table written by flow/port_reference.tcl."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(path, 0, "the reference table is missing or empty")
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3 or not lines[0].startswith("# Generated by flow/port_reference.tcl"):
        raise ViewError(path, 1, "not a table of flow/port_reference.tcl")
    if lines[1].split("\t") != REFERENCE_COLUMNS:
        raise ViewError(path, 2, f"unparsed line: columns {lines[1][:60]}")
    end = re.fullmatch(r"# end of table, (\d+) rows", lines[-1])
    if end is None:
        raise ViewError(path, len(lines), "the table has no end line, so it is cut short")
    body = lines[2:-1]
    if int(end.group(1)) != len(body):
        raise ViewError(path, len(lines), f"{len(body)} rows, the end line counts {end.group(1)}")
    ports = {}
    figures = {}
    unresolved = []
    for number, line in enumerate(body, 3):
        fields = line.split("\t")
        if len(fields) != len(REFERENCE_COLUMNS) or fields[0] not in REFERENCE_KINDS:
            raise ViewError(path, number, f"unparsed line: {line[:60]}")
        kind, source, target, transition, when = fields[:5]
        if kind == "port":
            ports[source] = target
            continue
        if kind == "unresolved":
            unresolved.append(source)
            continue
        try:
            value = float(fields[5])
            conditions = {name: float(fields[index]) for name, index in (("related_slew", 6), ("pin_slew", 7), ("load", 8))
                          if fields[index] != "-"}
        except ValueError:
            raise ViewError(path, number, f"unparsed line: {line[:60]}")
        if transition not in ("rise", "fall") or when not in ("late", "early", "-"):
            raise ViewError(path, number, f"unparsed line: {line[:60]}")
        key = (kind, source, target, transition, when)
        if key in figures:
            raise ViewError(path, number, f"{' '.join(key)} listed twice")
        figures[key] = (value, conditions)
    return ports, figures, unresolved


def liberty_table(group, templates, path):
    """Axes (variable, values) and values of a lookup table group."""
    template = templates.get(group.args[0] if group.args else "scalar")
    if template is None and group.args and group.args[0] != "scalar":
        raise ViewError(path, group.line, f"table template {group.args[0]} is not defined")
    axes = []
    for index in (1, 2, 3):
        variable = template.value(f"variable_{index}") if template else None
        if variable is None:
            break
        own = group.attributes.get(f"index_{index}") or (template.attributes.get(f"index_{index}") if template else None)
        if variable not in TABLE_AXES or not own:
            raise ViewError(path, group.line, f"table axis {variable} is not one the check reads")
        axes.append((TABLE_AXES[variable], [float(number) for number in own[0][0].split(",")]))
    rows = group.attributes.get("values")
    if not rows:
        raise ViewError(path, group.line, "table without values")
    values = [[float(number) for number in row.split(",")] for row in rows[0]]
    if len(axes) == 2 and (len(values) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in values)):
        raise ViewError(path, group.line, "table values do not fill its axes")
    if len(axes) == 1:
        values = values[0] if len(values) == 1 else [row[0] for row in values]
        if len(values) != len(axes[0][1]):
            raise ViewError(path, group.line, "table values do not fill its axis")
    if len(axes) > 2:
        raise ViewError(path, group.line, "table with three axes")
    return axes, values


def interpolate(axis, points, value):
    """Linear along one axis, extrapolated from the end segments."""
    if len(axis) == 1:
        return points[0]
    index = 0
    while index < len(axis) - 2 and value >= axis[index + 1]:
        index += 1
    fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
    return points[index] + fraction * (points[index + 1] - points[index])


def table_value(table, conditions):
    axes, values, own_load = table
    if "load" in conditions:
        conditions = dict(conditions, load=conditions["load"] + own_load)
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], values, conditions[axes[0][0]])
    rows = [interpolate(axes[1][1], row, conditions[axes[1][0]]) for row in values]
    return interpolate(axes[0][1], rows, conditions[axes[0][0]])


def model_arcs(path):
    """Tables of every compared arc of a model, by (kind, from, to, transition,
    when), and the count of groups left uncompared. The load axis counts the
    block's own net, which the model gives as the capacitance of its output
    pin, so that is added to the load outside."""
    library = parse_liberty(path)
    units = (library.value("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units[0] != "1ps" or not units[1] or units[1][0] != ["1", "fF"]:
        raise ViewError(path, library.line, f"units {units}, the check reads ps and fF")
    templates = {group.args[0]: group for group in library.named("lu_table_template")}
    cell = library.named("cell")[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group, [], group.value("direction")))
        elif group.kind == "bus":
            shared = group.named("timing")
            pins.extend((member, shared, member.value("direction", group.value("direction")))
                        for member in group.named("pin"))
    arcs = {}
    own_loads = {}
    skipped = 0
    for pin, shared, direction in pins:
        name = pin.args[0]
        if direction == "output":
            own_loads[name] = float(pin.value("capacitance", 0.0))
        for timing in shared + pin.named("timing"):
            timing_type = timing.value("timing_type", "combinational")
            if timing_type in UNCOMPARED:
                skipped += 1
                continue
            if timing_type not in TIMING_KINDS:
                raise ViewError(path, timing.line, f"timing_type {timing_type} on {name} is not one the check compares")
            kind = TIMING_KINDS[timing_type]
            when = "-" if kind in ("setup", "hold") else ("early" if timing.value("sdf_cond") is not None else "late")
            related = timing.value("related_pin")
            tables = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
            for table_kind, transition in zip(tables, ("rise", "fall")):
                groups = timing.named(table_kind)
                if len(groups) != 1:
                    raise ViewError(path, timing.line, f"{name} from {related} has {len(groups)} {table_kind} tables")
                key = (kind, related, name, transition, when)
                if key in arcs:
                    raise ViewError(path, timing.line, f"{' '.join(key)} given twice")
                arcs[key] = liberty_table(groups[0], templates, path) + (own_loads.get(name, 0.0),)
    return arcs, skipped


def optimism(key, model, reference):
    """How far the model lies on the optimistic side of the reference (ps)."""
    return model - reference if key[4] == "early" else reference - model


def timing_faults(arcs, figures):
    """Optimistic arcs, model arcs without a reference and reference figures
    without a model arc, and the worst optimism by kind."""
    faults = []
    worst = {}
    for key in sorted(set(arcs) | set(figures)):
        kind, source, target, transition, when = key
        label = f"{kind} {target} {transition}" + (f" {when}" if when != "-" else "") + f" from {source}"
        if key not in figures:
            faults.append((float("inf"), f"{label}: no sign-off figure"))
            continue
        if key not in arcs:
            faults.append((float("inf"), f"{label}: no arc in the model"))
            continue
        reference, conditions = figures[key]
        absent = [name for name, _ in arcs[key][0] if name not in conditions]
        if absent:
            faults.append((float("inf"), f"{label}: the reference gives no {', '.join(absent)}"))
            continue
        model = table_value(arcs[key], conditions)
        excess = optimism(key, model, reference)
        group = f"{kind} {when}" if when != "-" else kind
        if group not in worst or excess > worst[group][0]:
            worst[group] = (excess, target, transition)
        if excess > ROUNDING_PS:
            faults.append((excess, f"{label}: model {model:.2f}, sign-off {reference:.2f} ps"))
    faults.sort(key=lambda fault: -fault[0])
    return [text for _, text in faults], worst


# ==============================================================================
# SDC
# ==============================================================================

def sdc_view(path):
    """Design name, named ports, instances named by pins or cells, and libraries named."""
    commands = []
    pending = ""
    for number, raw in enumerate(read_text(path).split("\n"), 1):
        if raw.endswith("\\"):
            pending += raw[:-1] + " "
            continue
        commands.append((number, (pending + raw).strip()))
        pending = ""
    if pending:
        raise ViewError(path, number, "the file ends in a continued line")

    design = None
    ports = set()
    instances = set()
    libraries = set()
    for number, line in commands:
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            raise ViewError(path, number, f"unparsed line: {line[:60]}")
        outside = re.sub(r"\{[^{}]*\}", "", line)
        if "{" in outside or "}" in outside or outside.count("[") != outside.count("]"):
            raise ViewError(path, number, f"unparsed line, unbalanced brackets: {line[:60]}")
        if command == "current_design":
            design = line.split()[1]
        libraries.update(re.findall(r"-library\s+(\S+)", line))
        for kind, braced, bare in re.findall(r"\[(get_ports|get_pins|get_cells)\s+(?:-\S+\s+)*(?:\{([^}]*)\}|([^\]\s]+))\s*\]",
                                             line):
            for name in (braced or bare).split():
                if kind == "get_ports":
                    ports.add(name)
                elif kind == "get_pins":
                    instances.add(name.rsplit("/", 1)[0])
                else:
                    instances.add(name)
    return design, ports, instances, libraries


# ==============================================================================
# GDS
# ==============================================================================

def gds_view(path):
    import klayout.db as layout_db
    layout = layout_db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    boxes = {cell.name: cell.dbbox() for cell in tops}
    return {name: (box.left, box.bottom, box.right, box.top) for name, box in boxes.items()}


# ==============================================================================
# Comparison
# ==============================================================================

def port_faults(reference, other):
    faults = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            faults.append(f"{name} missing")
        elif name not in reference:
            faults.append(f"{name} not in the netlist")
        elif reference[name][0] != other[name][0]:
            faults.append(f"{name} {other[name][0]}, netlist {reference[name][0]}")
        elif reference[name][1] != other[name][1]:
            faults.append(f"{name} {bits_text(other[name][1])}, netlist {bits_text(reference[name][1])}")
    return faults


def summary(faults, count, what):
    if faults:
        return f"{len(faults)} of {count} {what} differ: {'; '.join(faults[:SHOWN])}"
    return f"{count} {what} agree"


def read_settings(path):
    values = {}
    for line in read_text(path).split("\n"):
        match = re.match(r"\s*set\s+(\w+)\s+([^\s\[{]+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def edge_spans(width, height, settings):
    """Edge, layer and span (um along the edge) of each pin group."""
    margin = float(settings["core_margin"])
    row = float(settings["row_height"])
    core_rows = round((height - 2 * margin) / row)
    band_rows = round(float(settings["band_height"]) / row)
    east_rows = round(float(settings["band_east_height"]) / row)
    band_y0 = margin + ((core_rows - band_rows) // 2) * row
    band_y1 = band_y0 + band_rows * row
    east_y0 = margin + ((core_rows - east_rows) // 2) * row
    east_y1 = east_y0 + east_rows * row
    core_y1 = margin + core_rows * row
    horizontal, vertical = settings["pin_hor_layer"], settings["pin_ver_layer"]
    return {
        "west": ("west", horizontal, (band_y0 - 6.0, band_y1 + 6.0)),
        "east issue": ("east", horizontal, (east_y1 + 2.0, core_y1 - 2.0)),
        "east release": ("east", horizontal, (east_y0 - 8.0, east_y1)),
        "south": ("south", vertical, (width / 2.0 - 25.0, width / 2.0 + 25.0)),
    }


def pin_faults(name, shapes, edge, layer, span, width, height):
    if not shapes:
        return [f"{name} has no shape"]
    faults = []
    for shape_layer, (x0, y0, x1, y1) in shapes:
        if shape_layer != layer:
            faults.append(f"{name} on {shape_layer}, not {layer}")
            continue
        touches = {"west": abs(x0) <= TOLERANCE_UM, "east": abs(x1 - width) <= TOLERANCE_UM,
                   "south": abs(y0) <= TOLERANCE_UM}[edge]
        if not touches:
            faults.append(f"{name} off the {edge} edge")
            continue
        centre = (x0 + x1) / 2 if edge == "south" else (y0 + y1) / 2
        if not span[0] - TOLERANCE_UM <= centre <= span[1] + TOLERANCE_UM:
            faults.append(f"{name} at {centre:.3f} um, outside {span[0]:.2f} to {span[1]:.2f}")
    return faults


# ==============================================================================
# Check
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True, help="modes with an SDC")
    parser.add_argument("--liberty-modes", nargs="+", required=True, help="modes with a Liberty model")
    parser.add_argument("--settings", required=True, help="flow settings with the pin layers and the band")
    parser.add_argument("--reference", required=True, help="folder of the sign-off port tables, port_MODE_CORNER.tsv")
    options = parser.parse_args()

    verdicts = Verdicts("check-views")
    top = options.top
    folder = options.views

    def view(name):
        return os.path.join(folder, name)

    def liberty_name(mode, corner):
        return f"{top}_{corner}" if mode == "func" else f"{top}_{mode}_{corner}"

    files = {"gds": view(f"{top}.gds"), "lef": view(f"{top}.lef"), "simulation netlist": view(f"{top}.v"),
             "LVS netlist": view(f"{top}_lvs.v")}
    for corner in options.corners:
        files[f"SPEF {corner}"] = view(f"{top}_{corner}.spef")
    for mode in options.liberty_modes:
        for corner in options.corners:
            files[f"Liberty {mode} {corner}"] = view(liberty_name(mode, corner) + ".lib")
    for mode in options.modes:
        files[f"SDC {mode}"] = view(f"{top}_{mode}.sdc")
    missing = [path for path in files.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    verdicts.line("views present", not missing,
                  f"{len(files) - len(missing)} of {len(files)} in {folder}" + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        verdicts.finish()
    if not os.path.isfile(options.settings):
        verdicts.abort(f"{options.settings} is missing")

    try:
        # Netlists
        module, ports, sim_supplies, sim_cells, instances, _ = netlist_view(files["simulation netlist"])
        lvs_module, lvs_ports, supplies, lvs_cells, _, unjoined = netlist_view(files["LVS netlist"])
        signal_ports = {name: entry for name, entry in lvs_ports.items() if name not in supplies}
        verdicts.info("ports of the simulation netlist", f"{len(ports)} ({sum(max(1, len(bits)) for _, bits in ports.values())} bits)")
        verdicts.line("netlist module names", module == top and lvs_module == top,
                      f"simulation {module}, LVS {lvs_module}, top {top}")
        faults = port_faults(ports, signal_ports)
        verdicts.line("LVS netlist ports", not faults and not sim_supplies, summary(faults, len(ports), "ports")
                      + (f"; the simulation netlist has supply ports {sorted(sim_supplies)}" if sim_supplies else ""))

        physical = sorted(name for name in sim_cells if PHYSICAL.match(name))
        verdicts.line("simulation netlist without fill", not physical,
                      f"{sum(sim_cells.values())} cells, physical-only masters {physical[:SHOWN] or 'none'}")
        fill = sum(count for name, count in lvs_cells.items() if name.startswith(("FILLER", "DECAP")))
        taps = sum(count for name, count in lvs_cells.items() if name.startswith("TAPCELL"))
        logic = collections.Counter({name: count for name, count in lvs_cells.items() if not PHYSICAL.match(name)})
        differing = sorted(name for name in set(logic) | set(sim_cells) if logic[name] != sim_cells[name])
        verdicts.line("LVS netlist cells", fill > 0 and taps > 0 and not differing,
                      f"{fill} fill and decap, {taps} taps, {sum(logic.values())} others"
                      + (f", counts differ from the simulation netlist for {differing[:SHOWN]}" if differing else
                         ", the others as in the simulation netlist"))
        verdicts.line("LVS netlist supplies", len(supplies) >= 2 and unjoined == 0,
                      f"supply ports {sorted(supplies) or 'none'}, {unjoined} cells not joined to all of them")

        # Abstract and layout
        macro, (width, height), pins = lef_view(files["lef"])
        lef_ports = gather_bits([(name, pin["direction"]) for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")],
                                files["lef"])
        lef_supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        faults = port_faults(ports, lef_ports)
        verdicts.line("LEF macro and ports", macro == top and not faults,
                      f"MACRO {macro}, " + summary(faults, len(ports), "ports"))
        unshaped = sorted(name for name, pin in pins.items() if not pin["shapes"])
        verdicts.line("LEF supply pins", set(lef_supplies) == supplies and not unshaped,
                      f"{', '.join(f'{name} {use}' for name, use in sorted(lef_supplies.items()))}, netlist {sorted(supplies)}"
                      + (f", without shapes {unshaped[:SHOWN]}" if unshaped else ""))

        tops = gds_view(files["gds"])
        box = tops.get(top)
        exact = box is not None and len(tops) == 1 and all(
            abs(a - b) <= TOLERANCE_UM for a, b in zip(box, (0.0, 0.0, width, height)))
        verdicts.line("GDS top cell against LEF SIZE", exact,
                      f"top cells {sorted(tops)}, box {box}, LEF SIZE {width} BY {height}")

        # Pin edges and layers
        settings = read_settings(options.settings)
        wanted = ("core_margin", "row_height", "band_height", "band_east_height", "pin_hor_layer", "pin_ver_layer")
        absent = [key for key in wanted if key not in settings]
        if absent:
            raise ViewError(options.settings, 0, f"no setting {', '.join(absent)}")
        spans = edge_spans(width, height, settings)
        faults = []
        placed = 0
        signal_pins = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
        for name in signal_pins:
            pin = pins[name]
            base = bit_name(name)[0]
            groups = [group for group, patterns in EDGES if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
            if len(groups) != 1:
                faults.append(f"{name} in {len(groups)} edge groups")
                continue
            edge, layer, span = spans[groups[0]]
            found = pin_faults(name, pin["shapes"], edge, layer, span, width, height)
            faults.extend(found)
            placed += not found
        verdicts.line("LEF pins on their edges and layers", not faults,
                      f"{placed} of {len(signal_pins)} pins in place" + (f": {'; '.join(faults[:SHOWN])}" if faults else ""))
        for group, patterns in EDGES:
            edge, layer, span = spans[group]
            verdicts.info(f"edge {group}", f"{' '.join(patterns)} on {layer}, {span[0]:.2f} to {span[1]:.2f} um")

        # Timing models
        for mode in options.liberty_modes:
            for corner in options.corners:
                path = files[f"Liberty {mode} {corner}"]
                library, cell, lib_ports, lib_supplies, unknown = liberty_view(path)
                faults = port_faults(ports, lib_ports)
                supply_faults = set(lib_supplies) != supplies or sorted(lib_supplies.values()) != ["primary_ground", "primary_power"]
                verdicts.line(f"Liberty {mode} {corner}",
                              not faults and not supply_faults and not unknown and cell == top
                              and library == liberty_name(mode, corner),
                              f"library {library}, cell {cell}, " + summary(faults, len(ports), "ports")
                              + f", supplies {sorted(lib_supplies)}"
                              + (f", arcs from unknown pins {unknown[:SHOWN]}" if unknown else ""))

        # Port timing against sign-off
        bits = {name: direction for name, (direction, indices) in ports.items() if not indices}
        bits.update({f"{name}[{index}]": direction for name, (direction, indices) in ports.items() for index in indices})
        for mode in options.liberty_modes:
            for corner in options.corners:
                table = os.path.join(options.reference, f"port_{mode}_{corner}.tsv")
                listed, figures, unresolved = reference_table(table)
                missing = sorted(name for name in bits if listed.get(name) != bits[name])
                extra = sorted(name for name in listed if name not in bits)
                verdicts.line(f"reference {mode} {corner}", not missing and not extra and not unresolved,
                              f"{len(listed)} of {len(bits)} bits, {len(figures)} figures in {table}"
                              + (f", bits missing or turned {missing[:SHOWN]}" if missing else "")
                              + (f", bits not in the netlist {extra[:SHOWN]}" if extra else "")
                              + (f", {len(unresolved)} paths unresolved: {'; '.join(unresolved[:2])}" if unresolved else ""))
                arcs, skipped = model_arcs(files[f"Liberty {mode} {corner}"])
                faults, worst = timing_faults(arcs, figures)
                verdicts.line(f"Liberty {mode} {corner} against sign-off", not faults,
                              f"{len(arcs)} arcs and checks, {len(faults)} optimistic or unmatched"
                              + (f": {'; '.join(faults[:SHOWN])}" if faults else "")
                              + f", {skipped} pulse, period and clock tree groups not compared")
                for group, (excess, target, transition) in sorted(worst.items()):
                    verdicts.info(f"optimism {mode} {corner} {group}", f"worst {excess:+.2f} ps at {target} {transition}")

        # Parasitics
        for corner in options.corners:
            design, spef_ports = spef_view(files[f"SPEF {corner}"])
            faults = port_faults(ports, spef_ports)
            verdicts.line(f"SPEF {corner}", design == top and not faults,
                          f"design {design}, " + summary(faults, len(ports), "ports"))

        # Constraints
        bits = {name for name, (_, indices) in ports.items() if not indices}
        bits |= {f"{name}[{index}]" for name, (_, indices) in ports.items() for index in indices}
        for mode in options.modes:
            design, named, cells, libraries = sdc_view(files[f"SDC {mode}"])
            unknown_ports = sorted(name for name in named
                                   if not (name in bits or name in ports or any(fnmatch.fnmatchcase(bit, name) for bit in bits)))
            unknown_cells = sorted(name for name in cells if name not in instances
                                   and not ("*" in name and any(fnmatch.fnmatchcase(inst, name) for inst in instances)))
            verdicts.line(f"SDC {mode}", design in (None, top) and not unknown_ports and not unknown_cells and not libraries,
                          f"{len(named)} ports and {len(cells)} cells named, unknown ports {unknown_ports[:SHOWN] or 'none'}, "
                          f"unknown cells {unknown_cells[:SHOWN] or 'none'}"
                          + (f", libraries of one corner named {sorted(libraries)}" if libraries else "")
                          + (f", design {design}" if design not in (None, top) else ""))
    except ViewError as error:
        verdicts.abort(str(error))
    except (OSError, ValueError, ImportError) as error:
        verdicts.abort(f"{type(error).__name__}: {error}")
    verdicts.finish()


if __name__ == "__main__":
    main()
