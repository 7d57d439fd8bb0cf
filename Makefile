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
export SYNTH_SDC     = constraints/synth.sdc
export SDC_FUNC      = constraints/func.sdc
export SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
export EQUIV_NETLIST = $(FLOW_DIR)/placed.v

STAMPED = python3 scripts/stamped_run
LOGS    = $(FLOW_DIR)/logs
MODES   = func mbist shift capture

# FLOW_TRIAL names a file of settings for a trial in a flow folder of its own.
FLOW_TRIAL ?=
SYNTH_TRIAL ?=
export FLOW_TRIAL SYNTH_TRIAL
FLOW_INPUTS = --input flow/settings.tcl --input flow/stage.tcl --input constraints --input tools/tools.mk \
              $(if $(FLOW_TRIAL),--input $(FLOW_TRIAL))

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
	    --input $(DESIGN_JSON) $(foreach file,$(DESIGN_FILES),--input $(file)) $(if $(SYNTH_TRIAL),--input $(SYNTH_TRIAL)) \
	    --output $(SYNTH_DIR)/synth.v -- $(SYNTHESIS_STEP)

# ==============================================================================
# Layout stages, each from the checkpoint before it
# ==============================================================================

# $(call layout_stage,checkpoint,script,previous output,more inputs)
layout_stage = $(STAMPED) $(FLOW_DIR)/$(1).stamp --log $(LOGS)/$(1).log \
    --input $(3) --input flow/$(2).tcl $(FLOW_INPUTS) $(foreach file,$(4),--input $(file)) \
    --output $(FLOW_DIR)/$(1).odb -- env POWER_GRID=$(POWER_GRID) $(LAYOUT) flow/$(2).tcl

floorplan: synth
	@$(call layout_stage,1_floorplan,floorplan,$(SYNTH_DIR)/synth.v,flow/frozen_pins.tcl)
	@$(call layout_stage,2_pdn,pdn,$(FLOW_DIR)/1_floorplan.odb,flow/pdn_grid.tcl)

global-place: floorplan
	@$(call layout_stage,3_scan,scan_insert,$(FLOW_DIR)/2_pdn.odb)
	@$(call layout_stage,4_global,global_place,$(FLOW_DIR)/3_scan.odb,flow/group_buffers.tcl $(LAYOUT_SETTINGS))
	@$(call layout_stage,5_stitch,scan_stitch,$(FLOW_DIR)/4_global.odb,flow/group_buffers.tcl flow/scan_trace.tcl)

place: global-place
	@$(call layout_stage,placed,detail_place,$(FLOW_DIR)/5_stitch.odb,flow/group_buffers.tcl flow/scan_trace.tcl)

# ==============================================================================
# Back end: clock tree, repair, routing and GDS
# ==============================================================================

BACKEND_INPUTS = flow/group_buffers.tcl flow/scan_trace.tcl flow/clock_report.tcl \
                 flow/slack_report.tcl $(LAYOUT_SETTINGS) $(TREE_REPAIR)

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
# Frozen pins
# ==============================================================================

# The floorplan places every signal pin as release 1.2 placed it. frozen-pins
# writes flow/frozen_pins.tcl from the rebuilt 1.2 layout, and
# frozen-pins-check fails when the committed file no longer matches it.
FROZEN_PINS_DEF ?= $(RELEASE_1_2_LAYOUT).def
.PHONY: frozen-pins frozen-pins-check frozen-pins-selftest
frozen-pins: release-1-2
	python3 scripts/frozen_pins.py $(FROZEN_PINS_DEF) flow/frozen_pins.tcl

frozen-pins-check: release-1-2
	@mkdir -p build/checks
	@python3 scripts/frozen_pins.py $(FROZEN_PINS_DEF) build/checks/frozen_pins.tcl > /dev/null
	@sed 1,4d build/checks/frozen_pins.tcl > build/checks/frozen_pins_built.txt
	@sed 1,4d flow/frozen_pins.tcl | cmp - build/checks/frozen_pins_built.txt && \
	    echo "frozen-pins-check: flow/frozen_pins.tcl matches the pins of release 1.2"

frozen-pins-selftest:
	@CHECK_WORK=$(CHECK_WORK) bash tests/cases/frozen_pins_selftest.sh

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
# Power by group and unit
# ==============================================================================

# POWER_RUN names a sign-off run with its power check, on this flow's layout.
POWER_RUN ?= $(SIGNOFF_OUT)
.PHONY: power-breakdown power-tools-selftest
power-breakdown:
	@python3 scripts/power_breakdown.py --run $(POWER_RUN) --registers $(SYNTH_DIR)/registers.txt \
	    --out $(POWER_RUN)/breakdown.txt

# Flop toggle rate of the virus window from a sign-off run's activity
TOGGLE_RUN ?= $(SIGNOFF_OUT)
.PHONY: activity-toggle
activity-toggle:
	@python3 scripts/activity_toggle.py --activity $(TOGGLE_RUN)/activity/activity.tcl --netlist $(FLOW_DIR)/final.v

power-tools-selftest:
	@CHECK_WORK=$(CHECK_WORK) bash tests/cases/power_tools_selftest.sh

# ==============================================================================
# Hold slack lost between repair and sign-off
# ==============================================================================

# HOLD_SPEF_DIR names the parasitics of a sign-off run on final.def. Each
# mode's near endpoints are read at the repair stage and on the routed
# layout, and the report gives the repair margin that keeps HOLD_GOAL_PS at
# sign-off (flow/hold_report.tcl, scripts/hold_loss.py).
HOLD_MODES   = func shift capture
HOLD_GOAL_PS = 10
HOLD_WORK    = $(FLOW_DIR)/hold_loss
.PHONY: hold-loss
hold-loss:
	@$(if $(HOLD_SPEF_DIR),,$(error HOLD_SPEF_DIR must name the parasitics of a sign-off run on final.def))
	@mkdir -p $(HOLD_WORK)
	@$(foreach mode,$(HOLD_MODES),env HOLD_STAGE=7_repair HOLD_MODE=$(mode) HOLD_TABLE=$(HOLD_WORK)/repair_$(mode).tsv \
	    $(LAYOUT) flow/hold_report.tcl > $(HOLD_WORK)/repair_$(mode).log 2>&1 && \
	    env HOLD_STAGE=final HOLD_MODE=$(mode) HOLD_SPEF_DIR=$(HOLD_SPEF_DIR) HOLD_TABLE=$(HOLD_WORK)/signoff_$(mode).tsv \
	    $(LAYOUT) flow/hold_report.tcl > $(HOLD_WORK)/signoff_$(mode).log 2>&1 &&) true
	@python3 scripts/hold_loss.py --repair $(foreach mode,$(HOLD_MODES),$(HOLD_WORK)/repair_$(mode).tsv) \
	    --signoff $(foreach mode,$(HOLD_MODES),$(HOLD_WORK)/signoff_$(mode).tsv) \
	    --margin $$(sed -n 's/^set hold_margin *\([0-9.]*\).*/\1/p' flow/settings.tcl) --goal $(HOLD_GOAL_PS) \
	    --out $(FLOW_DIR)/hold_loss.rpt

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

SIGNOFF_CONFIG   = signoff/gavial_dcls_lp.toml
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

# Every result from a clean checkout: release 1.2 rebuilt from its commit
# (the frozen start), the re-spin's layout to GDS, its whole sign-off, then
# the views and the own checks, which read sign-off's parasitics and IR
# output. Every part always runs, and the target fails if any fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. The
# estimate at the grid's design point fails above 3% at 1.25 times.
SIGNOFF_OUT   ?= build/signoff/full
SIGNOFF_FLAGS ?=
SIGNOFF_SPEF   = VIEW_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
signoff: release-1-2 frozen-pins-check final picture-final macro-views bumps-check
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS); signoff_code=$$?; \
	    $(MAKE) --no-print-directory view-files $(SIGNOFF_SPEF); views_code=$$?; \
	    $(MAKE) --no-print-directory -k own-checks check-views IR_DIR=$(SIGNOFF_OUT)/ir $(SIGNOFF_SPEF); \
	        own_code=$$?; \
	    $(MAKE) --no-print-directory ir-estimate IR_DIR=$(SIGNOFF_OUT)/ir \
	        IR_ESTIMATE_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef; estimate_code=$$?; \
	    $(MAKE) --no-print-directory activity-toggle TOGGLE_RUN=$(SIGNOFF_OUT); toggle_code=$$?; \
	    echo "signoff: exit codes: sign-off $$signoff_code, views $$views_code, own checks $$own_code," \
	        "estimate $$estimate_code, activity toggle $$toggle_code"; \
	    [ $$signoff_code -eq 0 ] && [ $$views_code -eq 0 ] && [ $$own_code -eq 0 ] && [ $$estimate_code -eq 0 ] \
	        && [ $$toggle_code -eq 0 ]

ci: signoff-bench directed-mutants directed-mutants-selftest ci-flow signoff-early check-floorplan-selftest \
    checks-selftest macro-views-selftest bumps-check bumps-check-selftest rst-check rst-check-selftest \
    virus-order-selftest power-tools-selftest frozen-pins-selftest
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
# Directed mutants of the keyed fault clear
# ==============================================================================

# Sign-off's draw of mutants seldom lands on the keyed fault clear, so that
# logic has directed mutants of its own (tests/mutants/fault_clear.txt).
DIRECTED_MUTANTS     ?= tests/mutants/fault_clear.txt
DIRECTED_MUTANT_WORK ?= $(CHECK_WORK)/directed_mutants

.PHONY: directed-mutants directed-mutants-selftest

directed-mutants:
	@$(call own_check,directed_mutants,CHECK_SIMULATION="$(CHECK_SIMULATION)" python3 scripts/directed_mutants.py \
	    --design $(DESIGN_JSON) --mutants $(DIRECTED_MUTANTS) --work $(DIRECTED_MUTANT_WORK) $(DIRECTED_MUTANT_FLAGS))

directed-mutants-selftest:
	@CHECK_WORK=$(CHECK_WORK) CHECK_SIMULATION="$(CHECK_SIMULATION)" bash tests/cases/directed_mutants_selftest.sh

# ==============================================================================
# Released layouts, each rebuilt from its release commit
# ==============================================================================

# The main sources and flow no longer give the released layouts, so each
# release is exported from its commit into build/release/VERSION and built
# there with that tree's own Makefile. A checkout without the history fails
# with a message. RELEASE_THREADS fixes the thread count of the rebuild,
# since the layouts repeat exactly only at the count they were built with.
RELEASE_DIR      ?= build/release
RELEASE_THREADS  ?= 8
RELEASE_1_0       = 12899cd331fdb476301175c64f202fc2e1126346
RELEASE_1_1       = ad36ff4ded16032a4182fc6fa12e4b9ef64b260a
RELEASE_1_2       = e6ceb8b
RELEASE_1_2_LAYOUT = $(RELEASE_DIR)/1.2/build/eco/final

# $(call release_export,version,commit)
release_export = git cat-file -e $(2)^{commit} 2>/dev/null || { \
        echo "release-$(subst .,-,$(1)): commit $(2) of release $(1) is not in this checkout's history;" \
             "clone the repository with its history (no --depth) to rebuild it" >&2; exit 1; }; \
    mkdir -p $(RELEASE_DIR)/$(1) && git archive --format=tar $(2) | tar -x -C $(RELEASE_DIR)/$(1)

.PHONY: release-1-0 release-1-1 release-1-2 release-1-2-record

release-1-0:
	@$(call release_export,1.0,$(RELEASE_1_0))
	$(MAKE) -C $(RELEASE_DIR)/1.0 final THREADS=$(RELEASE_THREADS)

release-1-1:
	@$(call release_export,1.1,$(RELEASE_1_1))
	$(MAKE) -C $(RELEASE_DIR)/1.1 final THREADS=$(RELEASE_THREADS)

# Release 1.2: the routed layout of 1.1 with the ECO of that tree's eco/
release-1-2:
	@$(call release_export,1.2,$(RELEASE_1_2))
	$(MAKE) -C $(RELEASE_DIR)/1.2 eco-layout THREADS=$(RELEASE_THREADS)

# The rebuilt 1.2 layout against its record: sign-off of that tree's own
# configuration, with the checks that give the recorded layout figures (cell
# area, slack, power) and the record check, which holds them within 2% of
# the recorded ones. Release 1.2 was recorded after its release commit, so
# the check reads this checkout's runs/signoff.csv, which holds those rows.
# The lock check is left out: the exported tree has no locked files beside it.
RELEASE_RECORD_CHECKS = size,placement,slack,power,record
release-1-2-record: release-1-2
	$(MAKE) -C $(RELEASE_DIR)/1.2 macro-views
	cp runs/signoff.csv $(RELEASE_DIR)/1.2/runs/signoff.csv
	cd $(RELEASE_DIR)/1.2 && signoff run signoff/gavial_dcls_eco1.toml --only $(RELEASE_RECORD_CHECKS) \
	    --out build/signoff/record -j $(SIGNOFF_JOBS)
