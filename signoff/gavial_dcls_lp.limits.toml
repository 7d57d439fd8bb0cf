# ------------------------------------------------------------------------------
# gavial_dcls_lp.limits.toml    Specification limits, power recovery re-spin
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000

# ==============================================================================
# Power grid and routing
# ==============================================================================

# The specification allows 3% at 1.25 times the virus power. Static drop is
# linear in load current, so 3% / 1.25 = 2.4% holds at the virus power itself.
[limits]
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each figure is the SRAM's whole power in the analysis, at 800 MHz. Sign-off
# adds it to whatever power the macro's Liberty carries, so the Liberty that
# the configuration names for a macro must carry no power of its own.
[power]
macro_mw.fakeregfile_64x64 = 1.2    # 64x64 two-port
macro_mw.fakeram_256x64    = 2.0    # 256x64 single-port

# Power is judged over the virus run's measurement window alone: 2,400 core
# cycles, after reset and set-up and before the drain
from_ns = 589.375
to_ns   = 3589.375

# ==============================================================================
# Clocks
# ==============================================================================

# Scan shift and scan capture run at 100 MHz on the core clock pin. In both,
# the test clock mux puts the ring domain on core_clk.
[[timing.clock]]
name           = "core_clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ==============================================================================
# Port budgets
# ==============================================================================

# West: decoded instructions, from the abutting decoder
[[timing.port]]
name      = "dec_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# East: issue packets out, consumer ready in
[[timing.port]]
name      = "iss_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# East: write-back releases
[[timing.port]]
name      = "wb_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# East: branch outcomes
[[timing.port]]
name      = "br_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# East: fault flag to the distant safety manager
[[timing.port]]
name      = "fault_flag"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.680]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# South: register ring, 4.5 ns each way. Each link is valid/ready, so the
# ready of the incoming link is an output and that of the outgoing link an
# input. In capture the ring domain runs on core_clk at the scan period.
[[timing.port]]
name      = "ring_in_ready"
modes     = ["func", "mbist", "capture"]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_ready"
modes     = ["func", "mbist", "capture"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "mbist", "capture"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "mbist", "capture"]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_id"
modes     = ["func", "mbist", "capture"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# South: scan, shifted at 100 MHz on core_clk; scan_out is also strobed after
# a capture cycle
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_out*"
modes     = ["capture"]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan capture: the tester applies the functional inputs and strobes the
# functional outputs once a 10 ns cycle, with the scan pins' 4.5 ns
[[timing.port]]
name      = "dec_*"
modes     = ["capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "iss_*"
modes     = ["capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "wb_*"
modes     = ["capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "br_*"
modes     = ["capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "fault_flag"
modes     = ["capture"]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Every other port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ==============================================================================
# Outline, fixed at RTL freeze
# ==============================================================================

# 1.6:1 at 53% utilization of the frozen netlist: 183.60 um by 114.75 um
[[goal]]
figure = "die_area_um2"
min    = 21060
max    = 21075

# ==============================================================================
# Goals measured by the testbench
# ==============================================================================

# Virus workload: one warp instruction a cycle at 800 MHz
[[goal]]
figure = "bench_issue_mips"
min    = 800

# Idle, ready warp: west capture to east issue
[[goal]]
figure = "bench_issue_latency_cycles"
max    = 8

# Mismatching primary packet on the east edge to fault_flag
[[goal]]
figure = "bench_fault_latency_cycles"
max    = 5

# ==============================================================================
# Power recovery
# ==============================================================================

# At most 90% of the released layout's 36.58 mW over the same window, with
# the SRAMs at their fixed figures
[[goal]]
figure = "power_mw"
max    = 32.9

# Margin kept for chip-level timing, where hold inside the block reads a few
# picoseconds worse than alone, and for later ECOs
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_ns"
min    = 0.025
