# ------------------------------------------------------------------------------
# gavial_dcls_lp.toml    Sign-off of the layouts in the released outline (releases 1.3 and 1.4)
# ------------------------------------------------------------------------------

include = ["signoff/gavial_dcls_lp.limits.toml", "signoff/bumps.toml"]
design  = "design.json"

# ==============================================================================
# Files
# ==============================================================================

# The re-spin's layout from the main sources, and the released 1.2 layout
# rebuilt from its release commit (make release-1-2), against which the
# outline, pins and grid are held
[vars]
layout = "build/flow/final"
synth  = "build/flow/synth/synth.v"
start  = "build/release/1.2/build/eco/final"

[files]
synth = "$synth"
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
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the resets only with the clock stopped"

# scan_en is timed in shift mode, not held, so the search takes it at 0 there
# and finds the functional pins at the flops' data inputs.
[[crossing]]
scheme = "other"
from   = ["dec_valid", "dec_warp", "dec_instr", "iss_ready", "wb_valid", "wb_warp", "wb_reg", "br_valid", "br_warp",
          "br_taken_mask", "br_fallthrough_pc", "ring_in_valid", "ring_in_data", "ring_out_ready", "ring_id"]
modes  = ["shift"]
reason = "while the chains shift, scan_en selects every flop's scan input, and the functional pins move with the neighbouring blocks' own shifting on the same core clock; shift.sdc bounds their paths by one shift period"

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
# Frozen: outline, pins and grid of release 1.2
# ==============================================================================

# The re-spin is a new layout inside the released outline, so its cells,
# clock tree and signal wiring are new. What the chip's floorplan and bump
# plan rest on stays as released:
# - ports, pins and pin order: the chip's wiring meets the same pin shapes;
# - outline: the die fixed at RTL freeze, 183.60 x 114.75 um;
# - M8 and M9: the mesh's top straps, under the chip's bumps and its own
#   straps; no signal is routed above M7;
# - V8: the vias between the M8 and M9 straps, which carry the bump current
#   down into the block.
[frozen]
start  = "$start.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "power re-spin: a new layout in the released outline; ports, pins, pin order, outline and the grid's M8 and M9 straps with their V8 vias stay as in release 1.2, so that the layout drops into the chip's floorplan and bump plan"
