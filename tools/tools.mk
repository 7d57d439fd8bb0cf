# ------------------------------------------------------------------------------
# tools.mk    Tool commands of the gavial_dcls build
# ------------------------------------------------------------------------------

# Every tool runs on a fixed thread count, so that runs repeat exactly.
THREADS ?= 4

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
