# ------------------------------------------------------------------------------
# tools.mk    Tool commands of the gavial_dcls build
# ------------------------------------------------------------------------------

# Every tool runs on a fixed thread count, so that runs repeat exactly.
THREADS ?= 8

# ==============================================================================
# Commands
# ==============================================================================

SYNTHESIS   = gatesyn
LAYOUT      = laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR   = poppy
EQUIVALENCE = eqcheck
VIEWER      = openroad -threads $(THREADS) -no_splash -exit

# ==============================================================================
# Steps
# ==============================================================================

# Synthesis reads its settings from the environment of the Makefile.
SYNTHESIS_STEP   = $(SYNTHESIS) tools/synth.tcl

# Equivalence of the last netlist of the CI flow against the RTL
EQUIVALENCE_STEP = bash tools/equivalence.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version; openroad -version

# Router settings and the router's own tree repair, which OpenROAD's
# commands cannot make, for the stages from placement on
export LAYOUT_SETTINGS = tools/layout_settings.tcl
export TREE_REPAIR     = tools/tree_repair.tcl

# Final GDS: the routed DEF merged with the kit's cell layouts
GDS_STEP = klayout -zz -r scripts/def_to_gds.py

# ==============================================================================
# Own checks
# ==============================================================================

# Four-state simulation without cell timing, from an all-X start. The top
# module follows on the command line, then the files and plusargs.
CHECK_SIMULATION = $(SIMULATOR) sim --threads $(THREADS) -nospecify --seed 1 --top

# Two-state simulation from a random start, for the virus activity of the
# design-point estimate. The testbench releases the core reset at 15.6 ns,
# before the ring reset has crossed into the core domain, and from an all-X
# start the inferred clock gates then hold unknowns that silicon never has.
CHECK_TWO_STATE  = --two-state=random:1 --two-state-module $(DESIGN_TOP)

# Toggle counts of one scope over a window, written as SAIF. The check fills
# in the file, the scope and both ends of the window in ps.
CHECK_ACTIVITY   = --activity {file} --activity-scope {scope} --activity-from {start} -timeout {end}
