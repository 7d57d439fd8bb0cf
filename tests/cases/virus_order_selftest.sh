#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# virus_order_selftest.sh    Virus issue order on a reordering bank arbiter
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/selftest/virus_order
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
rm -rf "$work"
mkdir -p "$work/mutant"

if [ -z "${CHECK_SIMULATION:-}" ]; then
    echo "FAIL  CHECK_SIMULATION is not set"; exit 1
fi
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
        echo "FAIL  kit cell model $cells/asap7sc7p5t_$model.v is missing"; exit 1
    fi
done

# Mutant copy of the RTL
cp rtl/*.v "$work/mutant/"
python3 - "$work/mutant/instr_buffer.v" <<'PYTHON' || { echo "FAIL  mutant could not be written"; exit 1; }
import sys

path = sys.argv[1]
text = open(path).read()
edits = [
    ("            assign local_grant = pick_from & ~(pick_from - 1'b1);\n",
     "            reg [2:0] turn;\n"
     "            assign local_grant = local_request & (turn < BANK_WARPS ? (1 << turn) : 0);\n"),
    ("                if (rst) begin\n"
     "                    higher <= {BANK_WARPS{1'b0}};\n"
     "                end else if (|local_grant) begin\n"
     "                    higher <= ~((local_grant << 1) - 1'b1);\n"
     "                end",
     "                if (rst || turn == MEMBERS) begin\n"
     "                    turn <= 3'd0;\n"
     "                end else begin\n"
     "                    turn <= turn + 3'd1;\n"
     "                end\n"
     "                higher <= {BANK_WARPS{1'b0}};"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{path}: arbiter text not found")
    text = text.replace(old, new)
open(path, "w").write(text)
PYTHON

# One virus run on the RTL in the given folder
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
run_virus() {
    local rtl=$1 log=$2
    local files
    files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")
    $CHECK_SIMULATION gavial_dcls_tb "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        $files $bench +test=virus +period_ns=$period > "$log" 2>&1
}

failed=0
if run_virus rtl "$work/rtl.log" && tail -1 "$work/rtl.log" | grep -q "^BENCH PASS"; then
    echo "PASS  virus run passes on the RTL"
else
    echo "FAIL  virus run does not pass on the RTL, see $work/rtl.log"; failed=1
fi
if run_virus "$work/mutant" "$work/mutant.log"; then
    echo "FAIL  virus run passed with a time-slot bank arbiter"; failed=1
elif grep -q "^BENCH FAIL virus order: " "$work/mutant.log"; then
    echo "PASS  time-slot bank arbiter fails on the virus order"
    grep -m1 "^BENCH FAIL" "$work/mutant.log"
else
    echo "FAIL  time-slot bank arbiter failed, but not on the virus order, see $work/mutant.log"; failed=1
fi
exit $failed
