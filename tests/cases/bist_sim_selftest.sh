#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bist_sim_selftest.sh    BIST simulation against a stuck SRAM data bit
# ------------------------------------------------------------------------------
set -uo pipefail

netlist=${CHECK_NETLIST:?the netlist comes from checks.mk}
work=${CHECK_WORK:-build/checks}/selftest/bist_sim
mkdir -p "$work"

# Bit 63 of the write data of primary bank 1 is tied low, so the passing run
# must report a failure of SRAM 1.
python3 - "$netlist" "$work/stuck_bit.v" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
macro = re.search(r"\\u_primary\.u_ibuf\.g_bank\[1\]\.u_sram\.u_macro\s*\(", text)
if macro is None:
    sys.exit("no primary bank 1")
pin = re.compile(r"\.wdata_in\(\{\s*([^,\s]+ ?)\s*,")
found = pin.search(text, macro.end())
text = text[:found.start(1)] + "1'b0" + text[found.end(1):]
open(target, "w").write(text)
print(f"tied {found.group(1).strip()} low at primary bank 1")
PYTHON
[ $? -eq 0 ] || { echo "FAIL  selftest: could not build the netlist with a stuck bit"; exit 1; }

python3 scripts/bist_sim.py --netlist "$work/stuck_bit.v" --work "$work/run" > "$work/stuck_bit.log" 2>&1
code=$?
rule="passing BIST: BIST_STATUS"
if [ $code -eq 0 ]; then
    echo "FAIL  bist-sim passed a netlist with a stuck SRAM data bit"; exit 1
elif grep -E "^FAIL  bist-sim: $rule" "$work/stuck_bit.log" > /dev/null; then
    echo "PASS  stuck bit fails on '$(grep -E "^FAIL  bist-sim: $rule" "$work/stuck_bit.log" | cut -c17-)'"
else
    echo "FAIL  the netlist with a stuck bit failed, but not on the passing run's status"; exit 1
fi
