# ------------------------------------------------------------------------------
# Makefile    Synthesis and layout of gavial_dcls
# ------------------------------------------------------------------------------

include tools/tools.mk
include checks.mk

DESIGN_JSON    ?= design.json
FLOW_DIR       ?= build/flow
SYNTH_DIR      ?= $(FLOW_DIR)/synth
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PICTURE_PNG    ?= $(abspath $(FLOW_DIR))/placed.png
PICTURE_WIDTH  ?= 800
EQUIV_BUDGET_S ?= 3600

# The base power grid is built only for its drop map, in a folder of its own:
# make final POWER_GRID=base FLOW_DIR=build/flow_base
POWER_GRID     ?= repaired

# Top and RTL files come from the design description. The SRAM models are for
# simulation only, since synthesis takes the SRAMs from their Liberty views.
DESIGN_TOP   := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(DESIGN_JSON)'))['files'] if not f.startswith('macros/')))")

export DESIGN_TOP DESIGN_FILES FLOW_DIR SYNTH_DIR PLATFORM_DIR THREADS EQUIV_BUDGET_S POWER_GRID
export SYNTH_SDC     = constraints/func.sdc
export SDC_FUNC      = constraints/func.sdc
export SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
export EQUIV_NETLIST = $(FLOW_DIR)/placed.v

STAMPED = python3 scripts/stamped_run
LOGS    = $(FLOW_DIR)/logs
MODES   = func mbist shift capture

FLOW_INPUTS = --input flow/settings.tcl --input flow/stage.tcl --input constraints --input tools/tools.mk

.PHONY: ci signoff-bench signoff-early all synth floorplan global-place place timing ci-flow checks equivalence check-floorplan \
        check-floorplan-selftest checks-selftest equivalence-selftest picture tool-versions \
        cts repair route gds final views picture-final eco signoff macro-views macro-views-selftest bumps bumps-check bumps-check-selftest \
        pin-table pin-table-selftest picture-floorplan

all: place

# ==============================================================================
# Synthesis
# ==============================================================================

synth:
	@$(STAMPED) $(SYNTH_DIR)/synth.stamp --log $(LOGS)/synth.log \
	    --input tools/synth.tcl --input tools/tools.mk --input constraints \
	    --input $(DESIGN_JSON) $(foreach file,$(DESIGN_FILES),--input $(file)) \
	    --output $(SYNTH_DIR)/synth.v -- $(SYNTHESIS_STEP)

# ==============================================================================
# Layout stages, each from the checkpoint before it
# ==============================================================================

# $(call layout_stage,checkpoint,script,previous output,more inputs)
layout_stage = $(STAMPED) $(FLOW_DIR)/$(1).stamp --log $(LOGS)/$(1).log \
    --input $(3) --input flow/$(2).tcl $(FLOW_INPUTS) $(foreach file,$(4),--input $(file)) \
    --output $(FLOW_DIR)/$(1).odb -- env POWER_GRID=$(POWER_GRID) $(LAYOUT) flow/$(2).tcl

floorplan: synth
	@$(call layout_stage,1_floorplan,floorplan,$(SYNTH_DIR)/synth.v)
	@$(call layout_stage,2_pdn,pdn,$(FLOW_DIR)/1_floorplan.odb,flow/pdn_grid.tcl)

global-place: floorplan
	@$(call layout_stage,3_scan,scan_insert,$(FLOW_DIR)/2_pdn.odb)
	@$(call layout_stage,4_global,global_place,$(FLOW_DIR)/3_scan.odb,flow/group_buffers.tcl)
	@$(call layout_stage,5_stitch,scan_stitch,$(FLOW_DIR)/4_global.odb,flow/group_buffers.tcl flow/scan_trace.tcl)

place: global-place
	@$(call layout_stage,placed,detail_place,$(FLOW_DIR)/5_stitch.odb,flow/group_buffers.tcl flow/scan_trace.tcl)

# ==============================================================================
# Back end: clock tree, repair, routing and GDS
# ==============================================================================

BACKEND_INPUTS = flow/group_buffers.tcl flow/scan_trace.tcl flow/clock_report.tcl \
                 flow/slack_report.tcl $(LAYOUT_SETTINGS)

cts: place
	@$(call layout_stage,6_cts,clock_tree,$(FLOW_DIR)/placed.odb,$(BACKEND_INPUTS))

repair: cts
	@$(call layout_stage,7_repair,repair,$(FLOW_DIR)/6_cts.odb,$(BACKEND_INPUTS))

route: repair
	@$(call layout_stage,final,route,$(FLOW_DIR)/7_repair.odb,$(BACKEND_INPUTS))

# The kit's cell layouts are merged in by KLayout, with the SRAMs left empty.
GDS_DEF ?= $(FLOW_DIR)/final.def
gds: route
	@$(STAMPED) $(FLOW_DIR)/final_gds.stamp --log $(LOGS)/gds.log \
	    --input $(GDS_DEF) --input scripts/def_to_gds.py --input tools/tools.mk \
	    --output $(FLOW_DIR)/final.gds -- \
	    $(GDS_STEP) -rd def=$(abspath $(GDS_DEF)) -rd out=$(abspath $(FLOW_DIR))/final.gds

final: gds

FINAL_PNG ?= $(abspath $(FLOW_DIR))/final.png
picture-final: route
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FINAL_PNG) \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) scripts/layout_picture.tcl > $(LOGS)/picture_final.log 2>&1
	@echo "picture: $(FINAL_PNG)"

# ==============================================================================
# Bump feed points
# ==============================================================================

# Sign-off feeds each rail at the M9 straps under its bump pads, so the feed
# points follow the grid stage. bumps writes them, and bumps-check fails when
# the committed file no longer matches the grid.
BUMPS_TOML ?= signoff/bumps.toml
bumps: floorplan
	python3 scripts/bump_sources.py $(FLOW_DIR)/2_pdn.def $(BUMPS_TOML) --settings flow/settings.tcl

bumps-check: floorplan
	@mkdir -p build/checks
	@python3 scripts/bump_sources.py $(FLOW_DIR)/2_pdn.def build/checks/$(notdir $(BUMPS_TOML)) \
	    --settings flow/settings.tcl
	@cmp build/checks/$(notdir $(BUMPS_TOML)) $(BUMPS_TOML) && echo "bumps-check: $(BUMPS_TOML) matches the grid"

bumps-check-selftest: floorplan
	@CHECK_WORK=$(CHECK_WORK) FLOW_DIR=$(FLOW_DIR) bash tests/cases/bumps_check_selftest.sh

# ==============================================================================
# Pin table and floorplan picture
# ==============================================================================

# The integration notes' pin table is generated from the routed DEF.
pin-table: route
	@python3 scripts/pin_table.py --def $(FLOW_DIR)/final.def --sdc func=constraints/func.sdc \
	    --sdc shift=constraints/shift.sdc --output doc/pin_table.rst

pin-table-selftest: route
	@CHECK_WORK=$(CHECK_WORK) FLOW_DIR=$(FLOW_DIR) bash tests/cases/pin_table_selftest.sh

# The README's picture leaves out the routing and the mesh, so that the
# regions, the band, the macros and the placement can be read.
FLOORPLAN_HIDE = M1 M2 M3 M4 M5 M6 M7 M8 M9 {Instances/Physical/Fill cell}
FLOORPLAN_PNG ?= $(abspath $(FLOW_DIR))/floorplan.png
picture-floorplan: route
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOORPLAN_PNG) \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_HIDE="$(FLOORPLAN_HIDE)" $(VIEWER) scripts/layout_picture.tcl \
	    > $(LOGS)/picture_floorplan.log 2>&1
	@python3 scripts/png_palette.py $(FLOORPLAN_PNG) runs/floorplan.png
	@echo "picture: runs/floorplan.png"

# ==============================================================================
# Hand-off views
# ==============================================================================

HANDOFF_DIR  ?= build/handoff
HANDOFF_WORK  = $(HANDOFF_DIR)/work
VIEW_CORNERS  = SS FF TT
VIEW_MODES    = func shift

# $(call view_name,mode,corner): the functional model keeps the plain name
view_name = $(DESIGN_TOP)_$(if $(filter func,$(1)),,$(1)_)$(2)

# VIEW_SPEF_DIR names the parasitics folder of a sign-off run on the present
# final.def. The hand-off SPEF are copies of its files, and the models are
# written from them. view-files builds the views of a layout that is already
# routed, without its stages.
.PHONY: view-files
views: final
	@$(MAKE) --no-print-directory view-files

view-files:
	@$(if $(VIEW_SPEF_DIR),,$(error VIEW_SPEF_DIR must name the parasitics of a sign-off run on final.def))
	@$(STAMPED) $(HANDOFF_WORK)/views.stamp --log $(HANDOFF_WORK)/views.log \
	    --input $(FLOW_DIR)/final.odb --input flow/views.tcl $(FLOW_INPUTS) \
	    $(foreach corner,$(VIEW_CORNERS),--input $(VIEW_SPEF_DIR)/$(corner).spef) \
	    --output $(HANDOFF_DIR)/$(DESIGN_TOP).lef --output $(HANDOFF_DIR)/$(DESIGN_TOP).v \
	    --output $(HANDOFF_DIR)/$(DESIGN_TOP)_lvs.v \
	    $(foreach corner,$(VIEW_CORNERS),--output $(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef) \
	    $(foreach mode,$(MODES),--output $(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc) -- \
	    env HANDOFF_DIR=$(HANDOFF_DIR) VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) $(LAYOUT) flow/views.tcl
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(STAMPED) \
	    $(HANDOFF_WORK)/$(call view_name,$(mode),$(corner)).stamp \
	    --log $(HANDOFF_WORK)/$(call view_name,$(mode),$(corner)).log --input $(FLOW_DIR)/final.odb \
	    --input $(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef --input flow/timing_view.tcl $(FLOW_INPUTS) \
	    --output $(HANDOFF_DIR)/$(call view_name,$(mode),$(corner)).lib -- \
	    env HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$(corner) VIEW_MODE=$(mode) $(LAYOUT) flow/timing_view.tcl &&)) true
	@cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	@ls $(HANDOFF_DIR)

# ==============================================================================
# ECO on the routed design, from the sign-off parasitics
# ==============================================================================

# ECO_SIGNOFF_DIR names a sign-off run on the present final.def, whose
# parasitics and timing reports the ECO reads.
eco: route
	@$(if $(ECO_SIGNOFF_DIR),,$(error ECO_SIGNOFF_DIR must name a sign-off run on final.def))
	@$(STAMPED) $(FLOW_DIR)/9_eco.stamp --log $(LOGS)/9_eco.log \
	    --input $(FLOW_DIR)/final.odb --input $(ECO_SIGNOFF_DIR)/parasitics --input $(ECO_SIGNOFF_DIR)/timing \
	    --input flow/eco.tcl $(FLOW_INPUTS) $(foreach file,$(BACKEND_INPUTS),--input $(file)) \
	    --output $(FLOW_DIR)/9_eco.odb -- env ECO_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) $(LAYOUT) flow/eco.tcl

# ==============================================================================
# CI flow: checks after global placement, then the placed design
# ==============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or a supply pin off its net, in every mode.
checks: global-place
	@$(foreach mode,$(MODES),$(STAMPED) $(FLOW_DIR)/checks_5_stitch_$(mode).stamp \
	    --log $(LOGS)/checks_5_stitch_$(mode).log --input $(FLOW_DIR)/5_stitch.odb \
	    --input flow/checks.tcl $(FLOW_INPUTS) -- \
	    env CHECK_STAGE=5_stitch CHECK_MODE=$(mode) $(LAYOUT) flow/checks.tcl &&) true

ci-flow: checks check-floorplan equivalence

# The placed netlist against the RTL, with scan held off
equivalence: place
	@$(STAMPED) $(FLOW_DIR)/equivalence.stamp --log $(LOGS)/equivalence.log \
	    --input $(EQUIV_NETLIST) --input $(SYNTH_DIR)/stages --input tools/equivalence.sh \
	    --input tools/equivalence.yaml --input tools/drop_ports.py \
	    $(foreach file,$(DESIGN_FILES),--input $(file)) -- $(EQUIVALENCE_STEP)

# Setup and hold of the placed design in every mode, at the slow and fast corners
CORNERS = SS FF
timing: place
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(STAMPED) \
	    $(FLOW_DIR)/timing_placed_$(mode)_$(corner).stamp --log $(LOGS)/timing_placed_$(mode)_$(corner).log \
	    --input $(FLOW_DIR)/placed.odb --input flow/report_modes.tcl $(FLOW_INPUTS) \
	    --output $(FLOW_DIR)/timing_placed_$(mode)_$(corner).rpt -- \
	    env REPORT_STAGE=placed REPORT_MODE=$(mode) REPORT_CORNER=$(corner) $(LAYOUT) flow/report_modes.tcl &&)) true
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),echo "$(mode) $(corner):" && \
	    head -4 $(FLOW_DIR)/timing_placed_$(mode)_$(corner).rpt &&)) true

# The same job must refuse a placed netlist with one wrong gate.
equivalence-selftest: equivalence
	@EQUIVALENCE_STEP="$(EQUIVALENCE_STEP)" bash tests/cases/equivalence_selftest.sh

# ==============================================================================
# Floorplan and scan targets
# ==============================================================================

check-floorplan: place
	@$(STAMPED) $(FLOW_DIR)/check_floorplan.stamp --log $(LOGS)/check_floorplan.log \
	    --input $(FLOW_DIR)/placed.def --input $(FLOW_DIR)/scan_chains.txt \
	    --input $(FLOW_DIR)/floorplan.rpt --input scripts/check_floorplan.tcl $(FLOW_INPUTS) -- \
	    env CHECK_DEF=$(FLOW_DIR)/placed.def CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	    CHECK_FLOORPLAN_REPORT=$(FLOW_DIR)/floorplan.rpt CHECK_REPORT=$(FLOW_DIR)/check_floorplan.rpt \
	    $(VIEWER) scripts/check_floorplan.tcl

# Each case breaks one rule in a copy of the placed DEF or chain list, and the
# check must fail on every one of them.
check-floorplan-selftest: check-floorplan
	@VIEWER="$(VIEWER)" bash tests/cases/check_floorplan_selftest.sh

# The same for the flow checks, on broken constraints and checkpoints
checks-selftest: checks
	@LAYOUT="$(LAYOUT)" bash tests/cases/flow_checks_selftest.sh

# ==============================================================================
# Picture and versions
# ==============================================================================

picture: place
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$(PICTURE_PNG) \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1
	@echo "picture: $(PICTURE_PNG)"

tool-versions:
	@$(TOOL_VERSIONS)

# ==============================================================================
# Sign-off and continuous integration
# ==============================================================================

SIGNOFF_CONFIG   = signoff/gavial_dcls.toml
SIGNOFF_JOBS    ?= $(THREADS)
CI_SIGNOFF_CHECK = lock,design,bench,coverage,mutants

# The testbench and its mutants, on the RTL alone
signoff-bench: macro-views
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECK) --out build/signoff/ci_bench -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed design, in every mode and corner
signoff-early: place macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/ci_early -j $(SIGNOFF_JOBS)

# The specification's SRAM figures are each macro's whole power, and sign-off
# adds them to the power that the macro's Liberty carries. Sign-off therefore
# reads run-time copies of the kit's SRAM Liberty without power groups, and
# each copy must equal the kit's file in every other group and attribute.
MACRO_VIEW_DIR = build/macro_views
MACRO_LIBS     = fakeregfile_64x64 fakeram_256x64
macro-views:
	@mkdir -p $(MACRO_VIEW_DIR)
	@$(foreach macro,$(MACRO_LIBS),python3 scripts/macro_power_view.py \
	    $(PLATFORM_DIR)/lib/NLDM/$(macro).lib $(MACRO_VIEW_DIR)/$(macro).lib && \
	    python3 scripts/liberty_compare.py $(PLATFORM_DIR)/lib/NLDM/$(macro).lib $(MACRO_VIEW_DIR)/$(macro).lib &&) true

macro-views-selftest: macro-views
	@MACRO_VIEW_DIR=$(MACRO_VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) bash tests/cases/liberty_compare_selftest.sh

# Every result from a clean checkout: the 1.1 layout to GDS, the ECO on it,
# the whole sign-off of the ECO (the released design), then the views and the
# own checks, which read sign-off's parasitics and IR output. Every part
# always runs, and the target fails if any fails. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv. The estimate at the grid's
# design point fails above 3% at 1.25 times.
SIGNOFF_OUT   ?= build/signoff/full
SIGNOFF_FLAGS ?=
SIGNOFF_SPEF   = VIEW_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
ECO_CHECKS     = FLOW_DIR=$(ECO_DIR) CHECK_DESIGN=$(ECO_DESIGN_JSON) BIST_BENCH=$(ECO_SRC)/tb/gavial_bist_tb.sv \
                 ID_VERSION=2 CHECK_WORK=build/checks_eco
signoff: eco-layout eco-before eco-picture eco-frozen-check macro-views bumps-check
	@signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS); signoff_code=$$?; \
	    $(MAKE) --no-print-directory view-files $(ECO_CHECKS) $(SIGNOFF_SPEF); views_code=$$?; \
	    $(MAKE) --no-print-directory -k own-checks check-views $(ECO_CHECKS) IR_DIR=$(SIGNOFF_OUT)/ir $(SIGNOFF_SPEF); \
	        own_code=$$?; \
	    $(MAKE) --no-print-directory ir-estimate $(ECO_CHECKS) IR_DIR=$(SIGNOFF_OUT)/ir \
	        IR_ESTIMATE_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef; estimate_code=$$?; \
	    echo "signoff: exit codes: sign-off $$signoff_code, views $$views_code, own checks $$own_code," \
	        "estimate $$estimate_code"; \
	    [ $$signoff_code -eq 0 ] && [ $$views_code -eq 0 ] && [ $$own_code -eq 0 ] && [ $$estimate_code -eq 0 ]

# Release 1.1 alone, as it was signed off, from the same checkout
SIGNOFF_1_1_OUT ?= build/signoff/full_1_1
signoff-1-1: final picture-final macro-views bumps-check
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_1_1_OUT) -j $(SIGNOFF_JOBS); signoff_code=$$?; \
	    $(MAKE) --no-print-directory view-files VIEW_SPEF_DIR=$(SIGNOFF_1_1_OUT)/parasitics \
	        HANDOFF_DIR=build/handoff_1_1; views_code=$$?; \
	    $(MAKE) --no-print-directory -k own-checks check-views IR_DIR=$(SIGNOFF_1_1_OUT)/ir \
	        VIEW_SPEF_DIR=$(SIGNOFF_1_1_OUT)/parasitics CLOCK_SPEF_DIR=$(SIGNOFF_1_1_OUT)/parasitics \
	        HANDOFF_DIR=build/handoff_1_1; own_code=$$?; \
	    $(MAKE) --no-print-directory ir-estimate IR_DIR=$(SIGNOFF_1_1_OUT)/ir \
	        IR_ESTIMATE_SPEF=$(SIGNOFF_1_1_OUT)/parasitics/TT.spef; estimate_code=$$?; \
	    echo "signoff-1-1: exit codes: sign-off $$signoff_code, views $$views_code, own checks $$own_code," \
	        "estimate $$estimate_code"; \
	    [ $$signoff_code -eq 0 ] && [ $$views_code -eq 0 ] && [ $$own_code -eq 0 ] && [ $$estimate_code -eq 0 ]

ci: signoff-bench eco-bench eco-mutants eco-checks-selftest eco-equivalence ci-flow signoff-early check-floorplan-selftest checks-selftest \
    macro-views-selftest bumps-check bumps-check-selftest rst-check rst-check-selftest virus-order-selftest
	@echo "ci: 15 passed, 0 failed"

# ==============================================================================
# Documents and the virus run
# ==============================================================================

# The Debian package python3-docutils serves the system Python only.
RST_PYTHON ?= /usr/bin/python3

.PHONY: rst-check rst-check-selftest virus-order-selftest

rst-check:
	@$(RST_PYTHON) scripts/check_rst.py doc runs

rst-check-selftest:
	@CHECK_WORK=$(CHECK_WORK) RST_PYTHON=$(RST_PYTHON) bash tests/cases/rst_check_selftest.sh

# The virus run must fail on its issue order with the RTL's bank read arbiter
# replaced by a fixed turn of six cycles.
virus-order-selftest:
	@CHECK_WORK=$(CHECK_WORK) CHECK_SIMULATION="$(CHECK_SIMULATION)" bash tests/cases/virus_order_selftest.sh

# ==============================================================================
# Release 1.2: functional ECO on the routed layout of 1.1
# ==============================================================================

# The frozen RTL, model and testbench rebuild 1.1. The ECO's sources are a
# copy under build/eco/src with the patches of eco/ applied.
ECO_DIR         ?= build/eco
ECO_SRC          = $(ECO_DIR)/src
ECO_DESIGN_JSON  = eco/design.json
ECO_CONFIG       = signoff/gavial_dcls_eco1.toml
ECO_PATCHES      = $(sort $(wildcard eco/*.patch))

ECO_DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(ECO_DESIGN_JSON)'))['files'] if not f.startswith('macros/')))")
ECO_START        = $(FLOW_DIR)/final.odb
ECO_LOGS         = $(ECO_DIR)/logs
ECO_LAYOUT       = env ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(LAYOUT)
ECO_INPUTS       = $(FLOW_INPUTS) --input flow/eco_paths.tcl --input flow/scan_trace.tcl

.PHONY: eco-sources eco-bench release-1-1-bench eco-synth eco-registers eco-cones eco-sweep eco-place \
        eco-scan eco-route eco-final eco-gds eco-layout eco-before eco-picture signoff-1-1 eco-equivalence eco-mutants eco-frozen eco-frozen-check eco-checks-selftest eco-pictures-runs

eco-sources:
	@ECO_SRC=$(ECO_SRC) bash scripts/eco_sources.sh

# The patched testbench and its mutants, on the patched RTL
eco-bench: eco-sources macro-views
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench -j $(SIGNOFF_JOBS)

# Sign-off's draw of mutants seldom lands on the patch, so the new logic has
# directed mutants of its own (eco/mutants.txt).
ECO_MUTANT_WORK ?= build/checks_eco/eco_mutants
eco-mutants: eco-sources
	@$(call own_check,eco_mutants,CHECK_SIMULATION="$(CHECK_SIMULATION)" python3 scripts/eco_mutants.py \
	    --design $(ECO_DESIGN_JSON) --mutants eco/mutants.txt --work $(ECO_MUTANT_WORK) $(ECO_MUTANT_FLAGS))

# The register plan, the frozen exceptions and the mutant check, each on a
# broken input
eco-checks-selftest: eco-synth synth
	@CHECK_WORK=$(CHECK_WORK) ECO_DIR=$(ECO_DIR) CHECK_SIMULATION="$(CHECK_SIMULATION)" \
	    bash tests/cases/eco_checks_selftest.sh

# The frozen 1.1 bench, kept runnable outside CI
release-1-1-bench: signoff-bench

# The resynthesized patched netlist against the patched RTL, with scan held
# off, as for the CI flow's netlist
eco-equivalence: eco-synth
	@$(STAMPED) $(ECO_DIR)/equivalence.stamp --log $(ECO_LOGS)/equivalence.log \
	    --input $(ECO_DIR)/synth/synth.v --input $(ECO_DIR)/synth/stages --input tools/equivalence.sh \
	    --input tools/equivalence.yaml --input tools/drop_ports.py \
	    $(foreach file,$(ECO_DESIGN_FILES),--input $(file)) -- \
	    env DESIGN_FILES="$(ECO_DESIGN_FILES)" EQUIV_NETLIST=$(ECO_DIR)/synth/synth.v \
	    SYNTH_DIR=$(ECO_DIR)/synth EQUIV_WORK=$(ECO_DIR)/equivalence $(EQUIVALENCE_STEP)

# The patched RTL with the flow's synthesis settings
eco-synth: eco-sources
	@$(STAMPED) $(ECO_DIR)/synth/synth.stamp --log $(ECO_LOGS)/synth.log \
	    --input tools/synth.tcl --input tools/tools.mk --input constraints \
	    --input $(ECO_DESIGN_JSON) $(foreach file,$(ECO_DESIGN_FILES),--input $(file)) \
	    --output $(ECO_DIR)/synth/synth.v -- \
	    env DESIGN_FILES="$(ECO_DESIGN_FILES)" SYNTH_DIR=$(ECO_DIR)/synth $(SYNTHESIS_STEP)

# Registers whose next state changed, held to the plan in eco/registers.txt
eco-registers: eco-synth synth
	@$(STAMPED) $(ECO_DIR)/registers.stamp --log $(ECO_LOGS)/registers.log \
	    --input $(SYNTH_DIR)/synth.v --input $(ECO_DIR)/synth/synth.v --input eco/registers.txt \
	    --input scripts/eco_registers.py --input scripts/eco_netlist.py --output $(ECO_DIR)/registers.txt -- \
	    python3 scripts/eco_registers.py --old $(SYNTH_DIR)/synth.v --new $(ECO_DIR)/synth/synth.v \
	    --plan eco/registers.txt --platform $(PLATFORM_DIR) --out $(ECO_DIR)/registers.txt

# $(call eco_stage,checkpoint,script,previous output,more inputs)
eco_stage = $(STAMPED) $(ECO_DIR)/$(1).stamp --log $(ECO_LOGS)/$(1).log \
    --input $(3) --input flow/$(2).tcl $(ECO_INPUTS) $(foreach file,$(4),--input $(file)) \
    --output $(ECO_DIR)/$(1).odb -- $(ECO_LAYOUT) flow/$(2).tcl

# The cones go into the routed layout of 1.1, and each step saves its layout.
eco-cones: eco-registers route
	@$(STAMPED) $(ECO_DIR)/cones.stamp --log $(ECO_LOGS)/cones_tcl.log \
	    --input $(ECO_DIR)/synth/synth.v --input $(ECO_DIR)/registers.txt --input scripts/eco_cones.py \
	    --input scripts/eco_netlist.py --output $(ECO_DIR)/cones.tcl -- \
	    python3 scripts/eco_cones.py --netlist $(ECO_DIR)/synth/synth.v --registers $(ECO_DIR)/registers.txt \
	    --platform $(PLATFORM_DIR) --tag eco1 --out $(ECO_DIR)/cones.tcl
	@$(call eco_stage,1_cones,eco_cones,$(ECO_START),$(ECO_DIR)/cones.tcl)

eco-sweep: eco-cones
	@$(call eco_stage,2_sweep,eco_sweep,$(ECO_DIR)/1_cones.odb)

eco-place: eco-sweep
	@$(call eco_stage,3_place,eco_place,$(ECO_DIR)/2_sweep.odb)

eco-scan: eco-place
	@$(call eco_stage,4_scan,eco_scan,$(ECO_DIR)/3_place.odb)

eco-route: eco-scan
	@$(call eco_stage,5_route,eco_route,$(ECO_DIR)/4_scan.odb)

eco-final: eco-route
	@$(call eco_stage,final,eco_final,$(ECO_DIR)/5_route.odb)
	@cp $(FLOW_DIR)/floorplan.rpt $(ECO_DIR)/floorplan.rpt

eco-gds: eco-final
	@$(STAMPED) $(ECO_DIR)/final_gds.stamp --log $(ECO_LOGS)/gds.log \
	    --input $(ECO_DIR)/final.def --input scripts/def_to_gds.py --input tools/tools.mk \
	    --output $(ECO_DIR)/final.gds -- \
	    $(GDS_STEP) -rd def=$(abspath $(ECO_DIR)/final.def) -rd out=$(abspath $(ECO_DIR))/final.gds

eco-layout: eco-gds

# The frozen check's exceptions name the cells that the sweep removed and the
# registers that the ECO added. eco-frozen writes them, and eco-frozen-check
# fails when the committed file no longer matches the ECO's layout.
ECO_FROZEN_TOML ?= signoff/gavial_dcls_eco1.frozen.toml
eco-frozen: eco-scan
	python3 scripts/eco_frozen.py --removed $(ECO_DIR)/removed_cells.txt --added $(ECO_DIR)/new_registers.txt \
	    --out $(ECO_FROZEN_TOML)

eco-frozen-check: eco-scan
	@mkdir -p build/checks
	@python3 scripts/eco_frozen.py --removed $(ECO_DIR)/removed_cells.txt --added $(ECO_DIR)/new_registers.txt \
	    --out build/checks/$(notdir $(ECO_FROZEN_TOML)) > /dev/null
	@sed 1,4d build/checks/$(notdir $(ECO_FROZEN_TOML)) > build/checks/frozen_built.txt
	@sed 1,4d $(ECO_FROZEN_TOML) | cmp - build/checks/frozen_built.txt && \
	    echo "eco-frozen-check: $(ECO_FROZEN_TOML) matches the ECO's layout"

# The routed picture and the README's floorplan picture of the released
# layout, each reduced to a small palette in runs/
ECO_PNG ?= $(abspath $(ECO_DIR))/final.png
ECO_FLOORPLAN_PNG ?= $(abspath $(ECO_DIR))/floorplan.png
eco-picture: eco-final
	@mkdir -p $(ECO_LOGS)
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(ECO_PNG) \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) scripts/layout_picture.tcl > $(ECO_LOGS)/picture.log 2>&1
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(ECO_FLOORPLAN_PNG) \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_HIDE="$(FLOORPLAN_HIDE)" $(VIEWER) scripts/layout_picture.tcl \
	    > $(ECO_LOGS)/picture_floorplan.log 2>&1
	@echo "picture: $(ECO_PNG) $(ECO_FLOORPLAN_PNG)"

eco-pictures-runs: eco-picture
	@python3 scripts/png_palette.py $(ECO_PNG) runs/final.png
	@python3 scripts/png_palette.py $(ECO_FLOORPLAN_PNG) runs/floorplan.png
	@python3 scripts/eco_picture.py --def $(ECO_DIR)/final.def --placement $(ECO_DIR)/placement.rpt \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --out runs/eco_cells.png

# The same path report on the start layout, for the before-and-after table
eco-before: route
	@$(STAMPED) $(ECO_DIR)/before.stamp --log $(ECO_LOGS)/before.log \
	    --input $(ECO_START) --input flow/eco_before.tcl $(ECO_INPUTS) --output $(ECO_DIR)/paths_before.rpt -- \
	    $(ECO_LAYOUT) flow/eco_before.tcl
