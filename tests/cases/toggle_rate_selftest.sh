#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# toggle_rate_selftest.sh    Toggle count on activity files of known rate
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/selftest/toggle_rate
mkdir -p "$work"

# Four flops over 100 cycles. The low file toggles them 100 times (25%), the
# high one 160 times (40%), and the last one leaves a flop out.
cat > "$work/four_flops.v" <<'VERILOG'
module gavial_dcls (core_clk, d);
 input core_clk;
 input d;
 wire \u_primary.a ;
 wire \u_shadow.b ;
 wire \u_input.c ;
 wire \u_ring.e ;
 SDFHx1_ASAP7_75t_R \u_primary.a$_DFF_P_  (.CLK(core_clk), .QN(\u_primary.a ), .D(d), .SE(1'b0), .SI(d));
 SDFHx2_ASAP7_75t_L \u_shadow.b$_DFF_P_  (.CLK(core_clk), .QN(\u_shadow.b ), .D(d), .SE(1'b0), .SI(d));
 SDFHx1_ASAP7_75t_R \u_input.c$_DFF_P_  (.CLK(core_clk), .QN(\u_input.c ), .D(d), .SE(1'b0), .SI(d));
 SDFHx4_ASAP7_75t_R \u_ring.e$_DFF_P_  (.CLK(core_clk), .QN(\u_ring.e ), .D(d), .SE(1'b0), .SI(d));
endmodule
VERILOG

write_saif() {
    local file=$1; shift
    {
        printf '(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(TIMESCALE 1 ps)\n(DURATION 125000)\n'
        printf '(INSTANCE toggle_window\n(INSTANCE tb\n(INSTANCE dut\n(NET\n'
        printf '(core_clk (T0 62500) (T1 62500) (TX 0) (TC 200))\n'
        for entry in "$@"; do
            printf '(%s (T0 62500) (T1 62500) (TX 0) (TC %s))\n' "${entry%%=*}" "${entry#*=}"
        done
        printf ')\n)\n)\n)\n)\n'
    } > "$file"
}
write_saif "$work/low.saif"     'u_primary\.a=10' 'u_shadow\.b=10' 'u_input\.c=80' 'u_ring\.e=0'
write_saif "$work/high.saif"    'u_primary\.a=40' 'u_shadow\.b=40' 'u_input\.c=80' 'u_ring\.e=0'
write_saif "$work/missing.saif" 'u_primary\.a=40' 'u_shadow\.b=40' 'u_input\.c=80'

run_case() {
    python3 scripts/toggle_rate.py --netlist "$work/four_flops.v" --saif "$work/$1.saif" --cycles 100 \
        --work "$work/$1" > "$work/$1.log" 2>&1
}

failed=0
if run_case high && grep -q "^PASS  toggle-rate: average flop toggle rate .*40.0%" "$work/high.log"; then
    echo "PASS  40% activity passes at 40.0%"
else
    echo "FAIL  40% activity does not pass at 40.0%"; failed=1
fi
if run_case low; then
    echo "FAIL  25% activity passed"; failed=1
elif grep -q "^FAIL  toggle-rate: average flop toggle rate .*25.0%" "$work/low.log"; then
    echo "PASS  25% activity fails at 25.0%"
else
    echo "FAIL  25% activity failed, but not on the rate"; failed=1
fi
if run_case missing; then
    echo "FAIL  activity without one flop passed"; failed=1
elif grep -q "^FAIL  toggle-rate: check ran .*not in the activity file" "$work/missing.log"; then
    echo "PASS  activity without one flop fails on the missing output"
else
    echo "FAIL  activity without one flop failed, but not on the missing output"; failed=1
fi

# The two-state run must not fall back to four states without its options.
if env -u CHECK_TWO_STATE CHECK_SIMULATION=true CHECK_ACTIVITY=none python3 scripts/toggle_rate.py --two-state \
        --netlist "$work/four_flops.v" --work "$work/two_state" > "$work/two_state.log" 2>&1; then
    echo "FAIL  two-state run without its options passed"; failed=1
elif grep -q "^FAIL  toggle-rate: check ran .*CHECK_TWO_STATE is not set" "$work/two_state.log"; then
    echo "PASS  two-state run without its options fails"
else
    echo "FAIL  two-state run without its options failed, but not on them"; failed=1
fi
exit $failed
