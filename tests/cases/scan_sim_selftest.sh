#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_sim_selftest.sh    Shift simulation against two crossed chains
# ------------------------------------------------------------------------------
set -uo pipefail

netlist=${CHECK_NETLIST:?the netlist comes from checks.mk}
chains=${SCAN_CHAINS:?the chain list comes from checks.mk}
work=${CHECK_WORK:-build/checks}/selftest/scan_sim
mkdir -p "$work"

# The first flops of chains 2 and 9 trade their SI nets, so each chain shifts
# the other's pattern.
python3 - "$netlist" "$chains" "$work/crossed.v" <<'PYTHON'
import re, sys
netlist, chains, target = sys.argv[1:]
first = {}
current = None
for line in open(chains):
    header = re.match(r"chain\s+(\d+)\s", line)
    if header:
        current = int(header.group(1))
    elif line.strip() and current is not None and current not in first:
        first[current] = line.strip().replace("\\", "")
text = open(netlist).read()
spans = {}
for chain in (2, 9):
    cell = re.search(r"\\" + re.escape(first[chain]) + r" \s*\((.*?)\);", text, re.S)
    pin = re.search(r"\.SI\(([^()]*)\)", cell.group(1))
    spans[chain] = (cell.start(1) + pin.start(1), cell.start(1) + pin.end(1), pin.group(1))
(a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans.values())
text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
open(target, "w").write(text)
print(f"crossed SI of {first[2]} and {first[9]}")
PYTHON
[ $? -eq 0 ] || { echo "FAIL  selftest: could not build the crossed netlist"; exit 1; }

python3 scripts/scan_sim.py --netlist "$work/crossed.v" --chains "$chains" --work "$work/run" > "$work/crossed.log" 2>&1
code=$?
failed=0
if [ $code -eq 0 ]; then
    echo "FAIL  scan-sim passed a netlist with crossed chains"; failed=1
fi
for chain in " 2" " 9"; do
    if grep -E "^FAIL  scan-sim: chain $chain " "$work/crossed.log" > /dev/null; then
        echo "PASS  crossed netlist fails on '$(grep -E "^FAIL  scan-sim: chain $chain " "$work/crossed.log" | cut -c17-)'"
    else
        echo "FAIL  crossed netlist does not fail on chain$chain"; failed=1
    fi
done
others=$(grep -cE "^FAIL  scan-sim: chain" "$work/crossed.log")
[ "$others" -eq 2 ] || { echo "FAIL  $others chains failed, 2 expected"; failed=1; }
exit $failed
