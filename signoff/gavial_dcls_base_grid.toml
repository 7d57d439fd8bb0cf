# ------------------------------------------------------------------------------
# gavial_dcls_base_grid.toml    Power and IR drop of the base power grid
# ------------------------------------------------------------------------------

# The base grid, before the hot-spot repair, is built in a folder of its own
# (make final POWER_GRID=base FLOW_DIR=build/flow_base) and judged here for
# its drop map only, with --only power,ir. Its bumps land on its own straps.
include = ["signoff/gavial_dcls.limits.toml", "signoff/bumps_base.toml"]
design  = "design.json"

[vars]
layout = "build/flow_base/final"

[files]
synth = "build/flow/synth/synth.v"
def   = "$layout.def"
gds   = "$layout.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[power]
mode     = "func"
workload = "test=virus"

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
lib   = "build/macro_views/fakeregfile_64x64.lib"

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
lib   = "build/macro_views/fakeram_256x64.lib"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
