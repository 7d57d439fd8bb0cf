# ------------------------------------------------------------------------------
# gavial_dcls.limits.toml    Specification limits of the Gavial-DCLS block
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

[power]
macro_mw.fakeregfile_64x64 = 1.2    # 64x64 two-port, at 800 MHz
macro_mw.fakeram_256x64    = 2.0    # 256x64 single-port, at 800 MHz

# ==============================================================================
# Clocks
# ==============================================================================

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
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

# South: register ring, on ring_clk
[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_id"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# South: scan, shifted at 100 MHz on core_clk
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Every other port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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
