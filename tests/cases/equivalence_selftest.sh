#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equivalence_selftest.sh    Equivalence job against a netlist with one wrong gate
# ------------------------------------------------------------------------------
set -uo pipefail

flow_dir=${FLOW_DIR:-build/flow}
step=${EQUIVALENCE_STEP:?the equivalence command comes from the Makefile}
mkdir -p "$flow_dir/selftest"

# The first two-input NAND of the primary copy becomes an AND.
python3 - "$flow_dir/placed.v" "$flow_dir/selftest/wrong_gate.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
gate = re.search(r"NAND2x\w+_ASAP7_75t_[RL] (\\u_primary\.\S+)", text)
if gate is None:
    sys.exit("no NAND2 in the primary copy")
text = text[:gate.start()] + "AND2x2_ASAP7_75t_R " + gate.group(1) + text[gate.end():]
open(sys.argv[2], "w").write(text)
print(f"changed {gate.group(1)} from NAND2 to AND2")
PYTHON
[ $? -eq 0 ] || exit 1

EQUIV_NETLIST=$flow_dir/selftest/wrong_gate.v EQUIV_WORK=$flow_dir/selftest/equivalence \
    $step > "$flow_dir/selftest/equivalence.log" 2>&1
code=$?
# 1 is a difference found and 2 a search without an answer. Every other code
# means the job itself was refused, which proves nothing.
case $code in
    1|2) echo "pass  the netlist with a wrong gate is not proved equal (exit code $code)" ;;
    0)   echo "FAIL  the netlist with a wrong gate was proved equal"; exit 1 ;;
    *)   echo "FAIL  the job was refused (exit code $code), see $flow_dir/selftest/equivalence.log"; exit 1 ;;
esac
