# ------------------------------------------------------------------------------
# eco_netlist.py    Flat netlist, cell functions and cone tracing
# ------------------------------------------------------------------------------
"""Reads the flat gate-level netlist that synthesis writes, with the cell
functions of the kit's Liberty, for the functional ECO scripts."""

import glob
import gzip
import os
import random
import re

# ==============================================================================
# Liberty functions
# ==============================================================================


def base_cell(name):
    """Cell name without its threshold flavour (AND2x2_ASAP7_75t_R -> AND2x2)."""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


def liberty_files(platform_dir):
    files = sorted(glob.glob(os.path.join(platform_dir, "lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*")))
    if not files:
        raise SystemExit(f"eco_netlist: no Liberty files under {platform_dir}/lib/NLDM")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cells:
    """Pin directions and output functions by cell, and which cells hold state."""

    def __init__(self, platform_dir):
        self.pins = {}
        self.functions = {}
        self.sequential = set()
        for path in liberty_files(platform_dir):
            self._read(read_text(path))
        for macro in ("fakeregfile_64x64", "fakeram_256x64"):
            self._read(read_text(os.path.join(platform_dir, "lib/NLDM", macro + ".lib")))
            self.sequential.add(macro)

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = base_cell(match.group(1))
            body = self._group(text, match.end())
            pins, functions = {}, {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = self._group(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin.group(1)] = function.group(1)
            self.pins[name] = pins
            self.functions[name] = functions
            if re.search(r"\n\s*(ff|latch)\s*\(", body) or "clock_gating_integrated_cell" in body:
                self.sequential.add(name)

    @staticmethod
    def _group(text, start):
        depth = 1
        position = start
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        return text[start:position - 1]


# ==============================================================================
# Function expressions
# ==============================================================================

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']|)")


def parse_function(expression):
    """Liberty function to a nested tuple: ('var', pin), ('const', v),
    ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b)."""
    tokens = []
    position = 0
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read function {expression!r}")
        if match.group(1):
            tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token!r} in {expression!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_and():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^") and peek() != "'"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    tree = parse_or()
    if peek() is not None:
        raise ValueError(f"trailing tokens in {expression!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ==============================================================================
# Netlist
# ==============================================================================


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    """One flat module: instances with pin-to-net maps, and the ports."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.masters = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = {}
        self._read(read_text(path))

    def _read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        widths = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                names = [clean(part) for part in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1) if True] \
                            if high >= low else [f"{name}[{bit}]" for bit in range(high, low + 1)]
                        widths[name] = bits
                    else:
                        bits = [name]
                    if declaration.group(1) == "input":
                        self.inputs.extend(bits)
                    elif declaration.group(1) == "output":
                        self.outputs.extend(bits)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"eco_netlist: cannot read statement: {statement[:120]}")
            cell = base_cell(instance.group(1))
            name = clean(instance.group(2))
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", instance.group(3)):
                nets = self._nets(pin.group(2), widths)
                if len(nets) == 1:
                    connections[pin.group(1)] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        connections[f"{pin.group(1)}[{bit}]"] = net
            self.instances[name] = (cell, connections)
            self.masters[name] = instance.group(1)
        for name, (cell, connections) in self.instances.items():
            pins = self.cells.pins.get(cell, {})
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = pins.get(pin.split("[")[0])
                if direction is None:
                    raise SystemExit(f"eco_netlist: {cell} has no pin {pin}")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def _nets(text, widths):
        text = text.strip()
        if not text:
            return [None]
        if text.startswith("{"):
            parts = [part for part in re.split(r"\s*,\s*", text.strip("{} \n")) if part]
            nets = []
            for part in parts:
                nets.extend(Netlist._nets(part, widths))
            return nets
        name = clean(text)
        if name in widths and "[" not in name:
            return list(widths[name])
        return [name]

    def registers(self):
        return {name: cell for name, (cell, _) in self.instances.items()
                if cell in self.cells.sequential and not cell.startswith("fake")}

    def is_boundary(self, net):
        """A net that no generated combinational cell drives. Cells that the
        RTL instantiates by name (the reset and clock wrappers) keep that
        name through synthesis and layout, so they bound a cone too."""
        driver = self.drivers.get(net)
        if driver is None:
            return True
        if not driver[0].rpartition(".")[2].startswith("_"):
            return True
        return self.instances[driver[0]][0] in self.cells.sequential

    def source(self, net):
        """Name of a boundary net that both netlists share: port, or a
        sequential cell's output pin by instance name."""
        driver = self.drivers.get(net)
        if driver is None:
            if net in self.inputs:
                return f"port:{net}"
            return f"undriven:{net}"
        return f"{driver[0]}/{driver[1]}"

    def cone(self, nets):
        """Combinational instances behind the nets, up to the boundary."""
        found = []
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net is None or self.is_boundary(net):
                continue
            instance = self.drivers[net][0]
            if instance in seen:
                continue
            seen.add(instance)
            found.append(instance)
            cell, connections = self.instances[instance]
            pins = self.cells.pins[cell]
            for pin, input_net in connections.items():
                if pins.get(pin) == "input":
                    pending.append(input_net)
        return found


# ==============================================================================
# Random simulation of the whole combinational netlist
# ==============================================================================


class Simulator:
    """Every net's value over many random assignments of the boundary, held
    as one integer a net (bit k is assignment k)."""

    def __init__(self, netlist, width, boundary_values):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.values = {}
        self.boundary_values = boundary_values
        self.trees = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.netlist.is_boundary(current):
                self.values[current] = self.boundary_values(self.netlist.source(current))
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            cell, connections = self.netlist.instances[instance]
            inputs = [connections.get(name) for name, direction in self.netlist.cells.pins[cell].items()
                      if direction == "input"]
            missing = [item for item in inputs if item is not None and item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.trees:
                function = self.netlist.cells.functions[cell].get(pin)
                if function is None:
                    raise SystemExit(f"eco_netlist: no function for {cell}/{pin}")
                self.trees[key] = parse_function(function)
            pin_values = {}
            for name, direction in self.netlist.cells.pins[cell].items():
                if direction == "input":
                    connected = connections.get(name)
                    pin_values[name] = self.values[connected] if connected is not None else 0
            self.values[current] = evaluate(self.trees[key], pin_values, self.mask)
            stack.pop()
        return self.values[net]


def random_boundary(seed, width, bias):
    """Boundary values drawn once a name. A bias of k > 0 ANDs k + 1 random
    words (each bit 1 at 2**-(k+1)), k < 0 ORs them, and 0 draws one word."""
    cache = {}

    def draw(name):
        if name not in cache:
            generator = random.Random(f"{seed}:{bias}:{name}")
            value = generator.getrandbits(width)
            for _ in range(abs(bias)):
                if bias > 0:
                    value &= generator.getrandbits(width)
                else:
                    value |= generator.getrandbits(width)
            cache[name] = value
        return cache[name]

    return draw
