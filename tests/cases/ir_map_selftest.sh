#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ir_map_selftest.sh    IR map on synthetic rails of known drop
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/selftest/ir_map
supply=0.7
mkdir -p "$work"

# Pins on a 1 um grid over the die, with the drop peaking at one instance in
# the east band. The low case peaks at 12 mV (2.14% at 1.25x), the high one
# at 20 mV (3.57%).
python3 - "$work" "$supply" <<'PYTHON'
import math, os, sys
work, supply = sys.argv[1], float(sys.argv[2])
for case, peak in (("low", 0.012), ("high", 0.020)):
    folder = os.path.join(work, case, "ir")
    os.makedirs(folder, exist_ok=True)
    for net, sign in (("VDD", -1), ("VSS", 1)):
        with open(os.path.join(folder, f"{net}.voltage.csv"), "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for i in range(183):
                for j in range(114):
                    x, y = 0.5 + i, 0.5 + j
                    drop = peak * (0.5 if net == "VSS" else 1.0) * math.exp(-((x - 160.5) ** 2 + (y - 57.5) ** 2) / 1800)
                    level = drop if sign > 0 else supply - drop
                    handle.write(f"cell_{i}_{j},{net},M1,{x:.4f},{y:.4f},{level:.6f}\n")
        with open(os.path.join(folder, f"{net}.current.csv"), "w") as handle:
            handle.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                         "Node1 Y location,Current\n")
            handle.write("M1,1.0000,1.0000,M2,1.0000,1.0000,1.250e-04\n")
PYTHON
[ $? -eq 0 ] || { echo "FAIL  selftest: could not write the synthetic rails"; exit 1; }

run_case() {
    python3 scripts/ir_map.py "$work/$1/ir" --supply $supply --work "$work/$1/maps" > "$work/$1.log" 2>&1
}

failed=0
if run_case low && grep -q "^PASS  ir-map: VDD drop at 1.25x the virus power .*2\.14%" "$work/low.log" \
        && grep -q "VDD worst  1 .*cell_160_57" "$work/low.log" && [ -s "$work/low/maps/VDD_drop.png" ]; then
    echo "PASS  12 mV rail passes at 2.14%, cell_160_57 worst, map written"
else
    echo "FAIL  12 mV rail not passed at 2.14% with cell_160_57 worst"; failed=1
fi
if run_case high; then
    echo "FAIL  20 mV rail passed"; failed=1
elif grep -q "^FAIL  ir-map: VDD drop at 1.25x the virus power .*3\.57%" "$work/high.log"; then
    echo "PASS  20 mV rail fails at 3.57%"
else
    echo "FAIL  20 mV rail failed, but not at 3.57%"; failed=1
fi
printf 'Instance,Terminal,Layer,X location,Y location,Voltage\ncell_0,VDD,M1,1.0,1.0,not a number\n' \
    > "$work/high/ir/VDD.voltage.csv"
if run_case high; then
    echo "FAIL  an unparsed voltage line passed"; failed=1
elif grep -q "^FAIL  ir-map: check ran .*unparsed line 2" "$work/high.log"; then
    echo "PASS  an unparsed voltage line fails"
else
    echo "FAIL  an unparsed voltage line failed for another reason"; failed=1
fi
exit $failed
