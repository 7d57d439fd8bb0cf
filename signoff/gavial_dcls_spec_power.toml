# ------------------------------------------------------------------------------
# gavial_dcls_spec_power.toml    Power and IR at the specified SRAM power
# ------------------------------------------------------------------------------

# The kit's SRAM models carry power tables of their own (1.345 pJ on each
# clock edge, 4.3 mW for a 64x64 two-port macro under the virus load), to
# which sign-off adds the specification's macro figures. This configuration
# judges power and IR drop with the macro Liberty stripped of its power by
# scripts/macro_power_view.py (make ir-spec-power), so that each SRAM draws
# exactly the specification's 1.2 mW or 2.0 mW. Run it with --only power,ir.

include = ["signoff/gavial_dcls.limits.toml", "signoff/bumps.toml"]
design  = "design.json"

[vars]
layout = "build/flow/final"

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
lib   = "build/ir_spec/fakeregfile_64x64.lib"

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]
lib   = "build/ir_spec/fakeram_256x64.lib"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
