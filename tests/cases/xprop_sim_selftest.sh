#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# xprop_sim_selftest.sh    Unknown-output check against an undriven ready
# ------------------------------------------------------------------------------
set -uo pipefail

netlist=${CHECK_NETLIST:?the netlist comes from checks.mk}
work=${CHECK_WORK:-build/checks}/selftest/xprop_sim
mkdir -p "$work"

# The port buffer of wb_ready loses its input, which leaves the port unknown.
python3 - "$netlist" "$work/open_ready.v" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
cell = re.search(r"\n\s*BUF\w+ (\S+)\s*\(([^;]*?\.Y\(wb_ready\)[^;]*)\);", text)
if cell is None:
    sys.exit("no buffer drives wb_ready")
pins = re.sub(r"\.A\([^()]*\)", ".A(selftest_open)", cell.group(2), count=1)
text = text[:cell.start(2)] + pins + text[cell.end(2):]
first_wire = text.index("\n wire ")
text = text[:first_wire] + "\n wire selftest_open;" + text[first_wire:]
open(target, "w").write(text)
print(f"cut the input of {cell.group(1)}")
PYTHON
[ $? -eq 0 ] || { echo "FAIL  selftest: could not build the netlist with an open input"; exit 1; }

python3 scripts/xprop_sim.py --only netlist --netlist "$work/open_ready.v" --work "$work/run" > "$work/open_ready.log" 2>&1
code=$?
rule="netlist: outputs known after reset"
if [ $code -eq 0 ]; then
    echo "FAIL  xprop-sim passed a netlist with wb_ready undriven"; exit 1
elif grep -E "^FAIL  xprop-sim: $rule .*wb_ready" "$work/open_ready.log" > /dev/null; then
    echo "PASS  open wb_ready fails on '$(grep -E "^FAIL  xprop-sim: $rule" "$work/open_ready.log" | cut -c18-)'"
else
    echo "FAIL  the netlist with wb_ready undriven failed, but not on wb_ready"; exit 1
fi
