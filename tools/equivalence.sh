#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equivalence.sh    Equivalence of the CI flow netlist and the RTL
# ------------------------------------------------------------------------------
set -euo pipefail

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
work=$(realpath -m "${EQUIV_WORK:-$FLOW_DIR/eqcheck}")
rm -rf "$work"
mkdir -p "$work/in"

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in R L; do
    for family in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                  OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                  SEQ_${vt}VT_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$family")
    done
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeram_256x64.lib")

# Reference without the scan outputs, which the RTL ties low. The SRAMs stay
# library cells and are compared at their pins.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN_TOP" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $DESIGN_FILES

# Netlist copy without them, and the synthesis stages as hints
python3 tools/drop_ports.py scan_out "$EQUIV_NETLIST" "$work/in/net.v"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

# eqcheck reads plain Liberty
mkdir -p "$work/in/lib"
quoted=()
for lib in "${libs[@]}"; do
    plain=$work/in/lib/$(basename "${lib%.gz}")
    if [[ $lib == *.gz ]]; then gzip -dc "$lib" > "$plain"; else cp "$lib" "$plain"; fi
    quoted+=("'in/lib/$(basename "$plain")'")
done
lib_list=$(IFS=,; echo "${quoted[*]}" | sed "s/,/, /g")

sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET_S:-3600}|" -e "s|@IGNORED@|TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L|" \
    tools/equivalence.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
