#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ir_estimate_selftest.sh    IR estimate on broken activity, bumps and summaries
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/selftest/ir_estimate
scope=toggle_window/tb/dut
bumps=${IR_ESTIMATE_BUMPS:-signoff/bumps.toml}
netlist=${FLOW_DIR:-build/flow}/final.v
mkdir -p "$work"

# Activity of the core clock and one input alone, so that no flop output is
# annotated. The scope of the wrong file misses the bench's top.
write_saif() {
    {
        printf '(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
        printf '(TIMESCALE 1 ps)\n(DURATION 125000)\n(INSTANCE %s\n(INSTANCE tb\n(INSTANCE dut\n(NET\n' "$2"
        printf '(core_clk (T0 62500) (T1 62500) (TX 0) (TC 200))\n'
        printf '(dec_valid (T0 62500) (T1 62500) (TX 0) (TC 40))\n'
        printf ')\n)\n)\n)\n)\n'
    } > "$1"
}
write_saif "$work/ports.saif" toggle_window
write_saif "$work/wrong_scope.saif" window

cat > "$work/off_strap.toml" <<'TOML'
[power]
sources.VDD = [["M9", -50.0, -50.0]]
sources.VSS = [["M9", -40.0, -50.0]]
TOML

prepare() {
    python3 scripts/ir_estimate_inputs.py --saif "$work/$2" --scope $scope --netlist "$netlist" --bumps "$3" \
        --rules "$PLATFORM_DIR/rcx_patterns.rules" --work "$work/$1" > "$work/$1.log" 2>&1
}

run_virus() {
    env IR_ESTIMATE_CASE=virus IR_ESTIMATE_SAIF="$work/$1/virus_pins.saif" IR_ESTIMATE_DIR="$work/$1" \
        IR_ESTIMATE_SCOPE=$scope MACRO_VIEW_DIR="${MACRO_VIEW_DIR:-build/macro_views}" \
        $LAYOUT flow/ir_estimate.tcl >> "$work/$1.log" 2>&1
}

failed=0
if prepare wrong_scope wrong_scope.saif "$bumps"; then
    echo "FAIL  a SAIF without the bench's scope passed"; failed=1
elif grep -q "^FAIL  ir-estimate: check ran .*no nets under scope $scope" "$work/wrong_scope.log"; then
    echo "PASS  a SAIF without the bench's scope fails on the scope"
else
    echo "FAIL  a SAIF without the bench's scope failed, but not on the scope"; failed=1
fi
if prepare ports ports.saif "$bumps" && run_virus ports; then
    echo "FAIL  a SAIF without flop outputs passed"; failed=1
elif grep -q "^FAIL  ir-estimate: check ran .*virus: 0 of [0-9]* flop outputs annotated" "$work/ports.log"; then
    echo "PASS  a SAIF without flop outputs fails on the annotation"
else
    echo "FAIL  a SAIF without flop outputs failed, but not on the annotation"; failed=1
fi
if prepare off_strap ports.saif "$work/off_strap.toml" && run_virus off_strap; then
    echo "FAIL  a feed point off the straps passed"; failed=1
elif grep -q "^FAIL  ir-estimate: check ran .*feed point (-50.0000, -50.0000) of VDD lies off its M9 straps" \
        "$work/off_strap.log"; then
    echo "PASS  a feed point off the straps fails"
else
    echo "FAIL  a feed point off the straps failed, but not on the feed point"; failed=1
fi

# A summary with one line the report does not know
mkdir -p "$work/summary"
for case in virus virus_flops toggle30; do
    mkdir -p "$work/summary/$case"
    printf 'case %s\nparasitics estimate_parasitics -placement\nregister_outputs twelve\ndone\n' $case \
        > "$work/summary/$case/summary.txt"
done
if python3 scripts/ir_estimate_report.py "$work/summary" --supply 0.7 --signoff-drop VDD=1 --signoff-drop VSS=1 \
        > "$work/summary.log" 2>&1; then
    echo "FAIL  an unparsed summary line passed"; failed=1
elif grep -q "^FAIL  ir-estimate: check ran .*unparsed line 3 of" "$work/summary.log"; then
    echo "PASS  an unparsed summary line fails"
else
    echo "FAIL  an unparsed summary line failed for another reason"; failed=1
fi

# Complete summaries whose 30% case drops 20 mV against 12 mV for the virus
# flops, so that 14 mV of sign-off drop scales to 4.2% at 1.25 times
mkdir -p "$work/design_point"
for case in virus virus_flops toggle30; do
    mkdir -p "$work/design_point/$case"
    case $case in
        virus) volts=0.690 ;;
        virus_flops) volts=0.688 ;;
        toggle30) volts=0.680 ;;
    esac
    {
        printf 'case %s\nlayout final.odb\nparasitics read_spef TT.spef\nsources VDD 1\nsources VSS 1\n' $case
        printf 'register_outputs 10\nannotated 10\nflop_toggle 0.3\ncell_mw 1.0 2\nsram_mw 1.0 1 0.0\ndone\n'
    } > "$work/design_point/$case/summary.txt"
    printf 'Instance,Terminal,Layer,X location,Y location,Voltage\ncell,VDD,M1,1.0,1.0,%s\n' $volts \
        > "$work/design_point/$case/VDD.voltage.csv"
    printf 'Instance,Terminal,Layer,X location,Y location,Voltage\ncell,VSS,M1,1.0,1.0,%s\n' \
        "$(python3 -c "print(f'{0.7 - $volts:.3f}')")" > "$work/design_point/$case/VSS.voltage.csv"
done
if python3 scripts/ir_estimate_report.py "$work/design_point" --supply 0.7 --signoff-drop VDD=14 \
        --signoff-drop VSS=14 > "$work/design_point.log" 2>&1; then
    echo "FAIL  a design point over the bar passed"; failed=1
elif grep -q "^FAIL  ir-estimate: VDD design point at 1.25x .* 4.17% (at most 3.0%)" "$work/design_point.log" &&
        grep -q "^FAIL  ir-estimate: VSS design point at 1.25x .* 4.17% (at most 3.0%)" "$work/design_point.log"; then
    echo "PASS  a design point over the bar fails on both rails"
else
    echo "FAIL  a design point over the bar failed, but not on the bar"; failed=1
fi
exit $failed
