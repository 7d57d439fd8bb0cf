#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_ports.py    Turns output ports of a netlist into plain wires
# ------------------------------------------------------------------------------
"""Usage: drop_ports.py PORT_NAME INPUT OUTPUT

The equivalence check compares the layout netlist with an RTL reference from
which the scan outputs were removed, so the netlist copy loses them too. The
port keeps its net as a wire, and its drivers stay.
"""

import re
import sys


def main(port, source, target):
    text = open(source).read()
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if module is None:
        sys.exit(f"drop_ports: no module header in {source}")

    names = [name.strip() for name in module.group(2).split(",")]
    kept = [name for name in names if re.sub(r"^\\", "", name).split("[")[0].strip() != port]
    if len(kept) == len(names):
        sys.exit(f"drop_ports: {source} has no port {port}")
    header = f"module {module.group(1)} ({', '.join(kept)});"
    text = text[:module.start()] + header + text[module.end():]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\b)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        sys.exit(f"drop_ports: found {count} output declarations of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
