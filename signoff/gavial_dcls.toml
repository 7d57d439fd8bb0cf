# ------------------------------------------------------------------------------
# gavial_dcls.toml    Sign-off configuration of the Gavial-DCLS block
# ------------------------------------------------------------------------------

include = "signoff/gavial_dcls.limits.toml"
design  = "design.json"

# ==============================================================================
# Files
# ==============================================================================

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
