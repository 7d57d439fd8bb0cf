# ------------------------------------------------------------------------------
# gavial_dcls_eco1.toml    Sign-off of the first ECO, keyed fault clear
# ------------------------------------------------------------------------------

include = ["signoff/gavial_dcls_eco1.limits.toml", "signoff/bumps.toml", "signoff/gavial_dcls_eco1.frozen.toml"]
design  = "eco/design.json"

# ==============================================================================
# Files
# ==============================================================================

# The ECO's final layout, and the patched RTL synthesized with the flow's
# settings, from which its cones were taken
[vars]
layout = "build/eco/final"
start  = "build/flow/final"

[files]
synth = "build/eco/synth/synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ==============================================================================
# Power and IR drop
# ==============================================================================

# Activity comes from the virus run, and the bumps from signoff/bumps.toml.
[power]
mode     = "func"
workload = "test=virus"

# ==============================================================================
# Macros
# ==============================================================================

# The specification's SRAM figures are each macro's whole power, so sign-off
# reads the kit's SRAM Liberty without its power groups (make macro-views).
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
lib   = "build/macro_views/fakeregfile_64x64.lib"

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
lib   = "build/macro_views/fakeram_256x64.lib"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

# In test mode the reset pins bypass their synchronizers and reach every
# register, so the tester owns their timing there.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only with the clock stopped"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "each reset pin enters its domain through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_clk_rst.u_core_reset_sync.stable", "u_clk_rst.u_ring_reset_sync.stable"]
reason = "the synchronized reset of each domain passes to the other through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.control_ack", "u_ring.control_toggle", "u_ring.status_ack", "u_ring.status_toggle"]
reason = "toggle handshake of the control and status words, each toggle through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.control_mask", "u_ring.control_inject", "u_ring.control_arm", "u_ring.control_clear", "u_ring.control_clear_select", "u_ring.control_bist"]
reason = "control word, held from the toggle's change until its acknowledge returns, taken when the synchronized toggle differs"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.status_hold"]
reason = "status word, held from the toggle's change until its acknowledge returns, taken when the synchronized toggle differs"

# ==============================================================================
# Frozen start: the routed layout of release 1.1
# ==============================================================================

# The ECO may change the signal layers M1 to M7 with their vias V1 to V6, and
# the cells. The layers named below carry only the grid and stay as released.
[frozen]
start  = "$start.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]
reason = "functional ECO on every signal layer (M1 to M7, V1 to V6) and the base layers; the grid layers above M7 stay as released"

# ==============================================================================
# Frozen figures
# ==============================================================================

# The ECO copies 495 gates and adds 18 registers (513 cells) and sweeps 332
# gates, so each bound is twice that count. The first ECO trial (run 44)
# rerouted 1,171 nets, more than the 838 whose pins changed, because the
# router also moves neighbouring wires and clock trunks. No start cell may
# move.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1026

[[goal]]
figure = "cells_removed"
max    = 664

[[goal]]
figure = "nets_rerouted"
max    = 2342
