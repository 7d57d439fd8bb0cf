#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_registers.py    Registers whose next state an RTL patch changed
# ------------------------------------------------------------------------------
"""Usage: eco_registers.py --old OLD.v --new NEW.v --plan PLAN --platform DIR --out LIST

Compares two synthesized netlists of the same RTL before and after a patch.
Every register, clock gate and macro input and every output port is a compare
point. Its function over the shared boundary (ports and the outputs of
registers and macros, paired by instance name) is simulated on the same
random assignments in both netlists, at three input densities. A point that
differs on any assignment is changed. Random simulation can miss a change
that shows on very few assignments, so the final layout is proved equal to
the patched RTL by sign-off, not by this script.

The plan lists the registers that the patch is meant to change or add, by
RTL name ('changed u_ring.clear_pending', 'new u_ring.select[5:0]'). The
script fails when the netlists differ in any other point, and when a planned
new or removed register is not found. A planned change that the simulation
does not show is listed as unseen, and its cone is still copied, since a
change behind a rare condition (a key compare) escapes random inputs."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402

WIDTH = 1 << 16
BIASES = (0, 2, -2)


def rtl_name(instance):
    """Register instance to its RTL name: the synthesis suffix after '$' goes."""
    return instance.split("$")[0]


def read_plan(path):
    plan = {"changed": set(), "new": set(), "removed": set()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in plan:
                raise SystemExit(f"{path}:{number}: expected 'changed|new|removed NAME', got {line!r}")
            kind, name = fields
            bus = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    plan[kind].add(f"{bus.group(1)}[{bit}]")
            else:
                plan[kind].add(name)
    return plan


def compare_points(netlist):
    """Point name -> net, for every non-clock input of a sequential cell or
    macro, and for every output port."""
    points = {}
    for name, (cell, connections) in netlist.instances.items():
        if cell not in netlist.cells.sequential:
            continue
        pins = netlist.cells.pins[cell]
        for pin, net in connections.items():
            if pins.get(pin.split("[")[0]) != "input" or pin in ("CLK", "clk"):
                continue
            points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[f"port:{port}"] = port
    return points


def clock_source(netlist, net):
    """The clock pin's source, traced back through buffers and inverters."""
    inversions = 0
    while not netlist.is_boundary(net):
        instance, _ = netlist.drivers[net]
        cell, connections = netlist.instances[instance]
        if not re.match(r"^(BUF|INV|HB)", cell):
            return f"{instance} ({cell})", inversions
        if cell.startswith("INV"):
            inversions += 1
        net = connections["A"]
    return netlist.source(net), inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = eco_netlist.Cells(arguments.platform)
    old = eco_netlist.Netlist(arguments.old, cells)
    new = eco_netlist.Netlist(arguments.new, cells)
    plan = read_plan(arguments.plan)

    old_points = compare_points(old)
    new_points = compare_points(new)
    changed = {}
    for bias in BIASES:
        boundary = eco_netlist.random_boundary(1, WIDTH, bias)
        old_simulation = eco_netlist.Simulator(old, WIDTH, boundary)
        new_simulation = eco_netlist.Simulator(new, WIDTH, boundary)
        for point, net in new_points.items():
            if point not in old_points or point in changed:
                continue
            difference = old_simulation.value(old_points[point]) ^ new_simulation.value(net)
            if difference:
                changed[point] = bin(difference).count("1")

    # Clock pins: the same source and polarity in both netlists
    for name, (cell, connections) in new.instances.items():
        for pin in ("CLK", "clk"):
            if pin in connections and name in old.instances:
                old_connections = old.instances[name][1]
                if clock_source(new, connections[pin]) != clock_source(old, old_connections[pin]):
                    changed[f"{name}/{pin}"] = WIDTH

    registers_old = {rtl_name(name) for name in old.registers()}
    registers_new = {rtl_name(name) for name in new.registers()}
    found = {
        "changed": {rtl_name(point.rsplit("/", 1)[0]) for point in changed if not point.startswith("port:")},
        "new": registers_new - registers_old,
        "removed": registers_old - registers_new,
    }
    found["changed"] -= found["new"]
    macros_changed = {point for point in changed
                      if not point.startswith("port:") and point.rsplit("/", 1)[0] in new.instances
                      and new.instances[point.rsplit("/", 1)[0]][0].startswith("fake")}
    ports_changed = {point for point in changed if point.startswith("port:")}

    failures = []
    with open(arguments.out, "w") as report:
        report.write("# kind name (compare point: assignments that differ, of "
                     f"{WIDTH} a density, densities {BIASES})\n")
        for kind in ("changed", "new", "removed"):
            for name in sorted(found[kind]):
                detail = ", ".join(f"{point.rsplit('/', 1)[1]}: {count}" for point, count in sorted(changed.items())
                                   if rtl_name(point.rsplit("/", 1)[0]) == name)
                expected = "planned" if name in plan[kind] else "NOT PLANNED"
                report.write(f"{kind:8s} {name:50s} {expected:12s} {detail}\n")
                if name not in plan[kind]:
                    failures.append(f"{kind} {name} is not in the plan")
            for name in sorted(plan[kind] - found[kind]):
                if kind == "changed" and name in registers_new and name in registers_old:
                    report.write(f"{kind:8s} {name:50s} {'unseen':12s}\n")
                    continue
                report.write(f"{kind:8s} {name:50s} {'NOT FOUND':12s}\n")
                failures.append(f"planned {kind} {name} was not found")
        for point in sorted(macros_changed | ports_changed):
            report.write(f"point    {point:50s} NOT PLANNED  {changed[point]}\n")
            failures.append(f"{point} changed")

    counts = {kind: len(found[kind]) for kind in found}
    print(f"eco_registers: {counts['changed']} changed, {counts['new']} new, {counts['removed']} removed "
          f"registers; {len(ports_changed)} ports and {len(macros_changed)} macro pins changed; list in {arguments.out}")
    if failures:
        for failure in failures[:40]:
            print(f"eco_registers: FAIL {failure}", file=sys.stderr)
        print(f"eco_registers: FAIL {len(failures)} differences from the plan", file=sys.stderr)
        sys.exit(1)
    print("eco_registers: PASS every change is planned")


if __name__ == "__main__":
    main()
