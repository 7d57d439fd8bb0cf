# ------------------------------------------------------------------------------
# checks.mk    Own sign-off checks of gavial_dcls and their self-tests
# ------------------------------------------------------------------------------

CHECK_WORK    ?= build/checks
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_DEF     ?= $(FLOW_DIR)/final.def

CHECK_DESIGN  ?= design.json
BIST_BENCH    ?= tb/gavial_bist_tb.sv
ID_VERSION    ?= 2

# Until layout writes the final netlist and DEF, the placed ones stand in.
# The clock check needs a tree and takes the final DEF alone.
SIM_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(FLOW_DIR)/placed.v)
CHECK_DEF   ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(FLOW_DIR)/placed.def)
CLOCK_DEF   ?= $(FINAL_DEF)

# The clock tree orders each chain by leaf, so the routed design has its own list.
SCAN_CHAINS ?= $(if $(wildcard $(FLOW_DIR)/scan_chains_final.txt),$(FLOW_DIR)/scan_chains_final.txt,$(FLOW_DIR)/scan_chains.txt)
CLOCK_SELFTEST_DEF ?= $(firstword $(wildcard $(FINAL_DEF) $(FLOW_DIR)/6_cts.def))

# IR output of the newest sign-off run that has one, at the typical corner
IR_DIR      ?= $(firstword $(shell ls -td build/signoff/*/ir 2>/dev/null))
IR_SUPPLY_V ?= 0.70

OWN_CHECKS = scan-sim xprop-sim bist-sim toggle-rate toggle-rate-two-state slvt-share clock-skew separation outline ir-map

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS)) \
        check-views check-views-selftest

# $(call own_check,name,command) keeps the whole log and prints the verdicts.
own_check = mkdir -p $(CHECK_WORK) && { $(2) > $(CHECK_WORK)/$(1).log 2>&1; code=$$?; \
    grep -E '^(PASS|FAIL|info) |: [0-9]+ failed$$' $(CHECK_WORK)/$(1).log | tee $(CHECK_WORK)/$(1).rpt; \
    [ $$code -eq 0 ] || echo "$(1): exit code $$code, see $(CHECK_WORK)/$(1).log"; exit $$code; }

stand_in = $(if $(wildcard $(1)),,echo "info  $(1) not written yet, $(2) used" &&)

own-checks: $(OWN_CHECKS)

own-checks-selftest: $(addsuffix -selftest,$(OWN_CHECKS))

# ==============================================================================
# Simulation of the netlist
# ==============================================================================

scan-sim:
	@$(call own_check,scan_sim,CHECK_SIMULATION="$(CHECK_SIMULATION)" python3 scripts/scan_sim.py \
	    --netlist $(FINAL_NETLIST) --placed $(FLOW_DIR)/placed.v --chains $(SCAN_CHAINS) \
	    --work $(CHECK_WORK)/scan_sim)

xprop-sim:
	@$(call own_check,xprop_sim,CHECK_SIMULATION="$(CHECK_SIMULATION)" python3 scripts/xprop_sim.py \
	    --netlist $(FINAL_NETLIST) --placed $(FLOW_DIR)/placed.v --design $(CHECK_DESIGN) --id-version $(ID_VERSION) --work $(CHECK_WORK)/xprop_sim)

bist-sim:
	@$(call own_check,bist_sim,CHECK_SIMULATION="$(CHECK_SIMULATION)" python3 scripts/bist_sim.py \
	    --netlist $(FINAL_NETLIST) --placed $(FLOW_DIR)/placed.v --bench $(BIST_BENCH) --work $(CHECK_WORK)/bist_sim)

toggle-rate:
	@$(call own_check,toggle_rate,CHECK_SIMULATION="$(CHECK_SIMULATION)" CHECK_ACTIVITY="$(CHECK_ACTIVITY)" \
	    python3 scripts/toggle_rate.py --netlist $(FINAL_NETLIST) --placed $(FLOW_DIR)/placed.v \
	    --design $(CHECK_DESIGN) --work $(CHECK_WORK)/toggle_rate)

toggle-rate-two-state:
	@$(call own_check,toggle_rate_two_state,CHECK_SIMULATION="$(CHECK_SIMULATION)" CHECK_ACTIVITY="$(CHECK_ACTIVITY)" \
	    CHECK_TWO_STATE="$(CHECK_TWO_STATE)" python3 scripts/toggle_rate.py --two-state --netlist $(FINAL_NETLIST) \
	    --placed $(FLOW_DIR)/placed.v --design $(CHECK_DESIGN) --work $(CHECK_WORK)/toggle_rate_two_state)

# ==============================================================================
# Layout
# ==============================================================================

slvt-share:
	@$(call stand_in,$(FINAL_DEF),$(CHECK_DEF)) $(call own_check,slvt_share,python3 scripts/slvt_share.py $(CHECK_DEF))

separation:
	@$(call stand_in,$(FINAL_DEF),$(CHECK_DEF)) $(call own_check,separation,CHECK_DEF=$(CHECK_DEF) \
	    $(VIEWER) scripts/separation.tcl)

outline:
	@$(call stand_in,$(FINAL_DEF),$(CHECK_DEF)) $(call own_check,outline,CHECK_DEF=$(CHECK_DEF) \
	    CHECK_FLOORPLAN_REPORT=$(FLOW_DIR)/floorplan.rpt $(VIEWER) scripts/outline.tcl)

# CLOCK_SPEF_DIR names the parasitics of a sign-off run on CLOCK_DEF.
CLOCK_SPEF_DIR ?=
clock-skew:
	@$(call own_check,clock_skew,CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) $(VIEWER) scripts/clock_skew.tcl)

ir-map:
	@$(call own_check,ir_map,python3 scripts/ir_map.py "$(IR_DIR)" --supply $(IR_SUPPLY_V) \
	    --work $(CHECK_WORK)/ir_map)

# ==============================================================================
# Hand-off views
# ==============================================================================

# The views need the routed layout, so the check stays out of OWN_CHECKS and
# its self-test out of own-checks-selftest. KLayout's Python module reads the GDS.
VIEWS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
VIEW_REFERENCE ?= $(HANDOFF_DIR)/work/reference
CHECK_VIEWS     = $(VIEWS_PYTHON) scripts/check_views.py --top $(DESIGN_TOP) --corners $(VIEW_CORNERS) \
                  --modes $(MODES) --liberty-modes $(VIEW_MODES) --settings flow/settings.tcl \
                  --reference $(VIEW_REFERENCE)

# The models are held to port tables of the routed netlist with the
# parasitics of VIEW_SPEF_DIR, one session for each mode and corner.
.PHONY: view-reference
view-reference:
	@$(if $(VIEW_SPEF_DIR),,$(error VIEW_SPEF_DIR must name the parasitics of a sign-off run on final.def))
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(STAMPED) \
	    $(VIEW_REFERENCE)/port_$(mode)_$(corner).stamp --log $(VIEW_REFERENCE)/port_$(mode)_$(corner).log \
	    --input $(FLOW_DIR)/final.odb --input $(VIEW_SPEF_DIR)/$(corner).spef --input flow/port_reference.tcl \
	    $(FLOW_INPUTS) --output $(VIEW_REFERENCE)/port_$(mode)_$(corner).tsv -- \
	    env VIEW_CORNER=$(corner) VIEW_MODE=$(mode) VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) \
	    REFERENCE_TABLE=$(VIEW_REFERENCE)/port_$(mode)_$(corner).tsv $(LAYOUT) flow/port_reference.tcl &&)) true

check-views: view-reference
	@$(call own_check,views,$(CHECK_VIEWS) --views $(HANDOFF_DIR))

# Each case links the views into a folder of its own with one file broken.
# VIEWS_RELEASE names a set of models written from the router's extraction.
VIEWS_RELEASE ?= build/handoff
check-views-selftest: view-reference
	@HANDOFF_DIR=$(HANDOFF_DIR) DESIGN_TOP=$(DESIGN_TOP) CHECK_VIEWS="$(CHECK_VIEWS)" \
	    VIEWS_RELEASE=$(VIEWS_RELEASE) VIEWS_REFERENCE=$(VIEW_REFERENCE) VIEWS_WORK=$(CHECK_WORK)/views_selftest \
	    bash tests/cases/check_views_selftest.sh

# ==============================================================================
# Self-tests: each check on a broken copy of its input must fail on its rule
# ==============================================================================

SELFTEST_ENV = CHECK_WORK=$(CHECK_WORK) CHECK_SIMULATION="$(CHECK_SIMULATION)" VIEWER="$(VIEWER)"

scan-sim-selftest:
	@$(SELFTEST_ENV) CHECK_NETLIST=$(SIM_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) bash tests/cases/scan_sim_selftest.sh

xprop-sim-selftest:
	@$(SELFTEST_ENV) CHECK_NETLIST=$(SIM_NETLIST) bash tests/cases/xprop_sim_selftest.sh

bist-sim-selftest:
	@$(SELFTEST_ENV) CHECK_NETLIST=$(SIM_NETLIST) bash tests/cases/bist_sim_selftest.sh

toggle-rate-selftest:
	@$(SELFTEST_ENV) bash tests/cases/toggle_rate_selftest.sh

toggle-rate-two-state-selftest: toggle-rate-selftest

slvt-share-selftest:
	@$(SELFTEST_ENV) CHECK_DEF=$(CHECK_DEF) bash tests/cases/slvt_share_selftest.sh

separation-selftest:
	@$(SELFTEST_ENV) CHECK_DEF=$(CHECK_DEF) bash tests/cases/separation_selftest.sh

outline-selftest:
	@$(SELFTEST_ENV) CHECK_DEF=$(CHECK_DEF) CHECK_FLOORPLAN_REPORT=$(FLOW_DIR)/floorplan.rpt \
	    bash tests/cases/outline_selftest.sh

clock-skew-selftest:
	@$(SELFTEST_ENV) CLOCK_DEF=$(CLOCK_SELFTEST_DEF) bash tests/cases/clock_skew_selftest.sh

ir-map-selftest:
	@$(SELFTEST_ENV) bash tests/cases/ir_map_selftest.sh

# ==============================================================================
# IR drop estimate at 30% flop toggle
# ==============================================================================

# The virus SAIF of toggle-rate-two-state, on the same final netlist, feeds three
# activity cases of the routed design. The ratio of the 30% case's drop to
# the virus case's then scales sign-off's drop, read from IR_DIR or given per
# rail in mV, for example IR_SIGNOFF_DROP_MV="VDD=11.85 VSS=12.79". IR_ESTIMATE_SPEF may name
# a sign-off run's SPEF of the same layout in place of placement estimates.
IR_ESTIMATE_WORK   ?= $(CHECK_WORK)/ir_estimate
IR_ESTIMATE_SAIF   ?= $(CHECK_WORK)/toggle_rate_two_state/virus.saif
IR_ESTIMATE_SCOPE  ?= toggle_window/tb/dut
IR_ESTIMATE_BUMPS  ?= signoff/bumps.toml
IR_ESTIMATE_ODB    ?= $(FLOW_DIR)/final.odb
IR_ESTIMATE_SPEF   ?=
IR_SIGNOFF_DROP_MV ?=
IR_ESTIMATE_FLAGS  ?=

.PHONY: ir-estimate ir-estimate-selftest grid-trial

# $(call ir_estimate_case,case,SAIF)
ir_estimate_case = env IR_ESTIMATE_CASE=$(1) IR_ESTIMATE_SAIF=$(2) IR_ESTIMATE_DIR=$(IR_ESTIMATE_WORK) \
    IR_ESTIMATE_SCOPE=$(IR_ESTIMATE_SCOPE) IR_ESTIMATE_SPEF=$(IR_ESTIMATE_SPEF) IR_SUPPLY_V=$(IR_SUPPLY_V) \
    IR_ESTIMATE_ODB=$(IR_ESTIMATE_ODB) MACRO_VIEW_DIR=$(MACRO_VIEW_DIR) $(LAYOUT) flow/ir_estimate.tcl

# A step that stops, even without a verdict of its own, leaves a FAIL line.
# The report fails when the design point of either rail is above its bar.
ir-estimate:
	@$(call own_check,ir_estimate,( ( python3 scripts/ir_estimate_inputs.py --saif $(IR_ESTIMATE_SAIF) \
	    --scope $(IR_ESTIMATE_SCOPE) --netlist $(FINAL_NETLIST) --bumps $(IR_ESTIMATE_BUMPS) \
	    --rules $(PLATFORM_DIR)/rcx_patterns.rules --work $(IR_ESTIMATE_WORK) && \
	    $(call ir_estimate_case,virus,$(IR_ESTIMATE_WORK)/virus_pins.saif) && \
	    $(call ir_estimate_case,virus_flops,$(IR_ESTIMATE_WORK)/virus_registers.saif) && \
	    $(call ir_estimate_case,toggle30,$(IR_ESTIMATE_SAIF)) || \
	    { code=$$?; printf 'FAIL  ir-estimate: %-34s %s\n' "every step finished" "no, exit code $$code"; exit $$code; } ) && \
	    python3 scripts/ir_estimate_report.py $(IR_ESTIMATE_WORK) --supply $(IR_SUPPLY_V) $(IR_ESTIMATE_FLAGS) \
	    $(foreach drop,$(IR_SIGNOFF_DROP_MV),--signoff-drop $(drop)) --signoff-ir "$(IR_DIR)" ))

# Each case runs the estimate on a broken SAIF, bump file or summary.
ir-estimate-selftest:
	@$(SELFTEST_ENV) LAYOUT="$(LAYOUT)" MACRO_VIEW_DIR=$(MACRO_VIEW_DIR) IR_ESTIMATE_BUMPS=$(IR_ESTIMATE_BUMPS) \
	    bash tests/cases/ir_estimate_selftest.sh

# ==============================================================================
# Power grid trials
# ==============================================================================

# A trial redraws the grid of the routed layout from the settings in
# GRID_TRIAL (flow/grid_trials/NAME.tcl), finds its feed points and runs the
# estimate on it, with the trial's own virus drop in place of sign-off's. The
# SAIF and the parasitics are those of the layout that the trial starts from.
GRID_TRIAL     ?=
GRID_TRIAL_DIR  = $(CHECK_WORK)/grid_trials/$(basename $(notdir $(GRID_TRIAL)))

grid-trial:
	@$(if $(GRID_TRIAL),,$(error GRID_TRIAL must name a file of flow/grid_trials))
	@mkdir -p $(GRID_TRIAL_DIR)
	@env GRID_TRIAL=$(GRID_TRIAL) GRID_TRIAL_DIR=$(GRID_TRIAL_DIR) $(LAYOUT) flow/grid_trial.tcl \
	    > $(GRID_TRIAL_DIR)/grid.log 2>&1 || { echo "grid-trial: see $(GRID_TRIAL_DIR)/grid.log"; exit 1; }
	@python3 scripts/bump_sources.py $(GRID_TRIAL_DIR)/grid.def $(GRID_TRIAL_DIR)/bumps.toml --settings flow/settings.tcl
	@$(MAKE) --no-print-directory ir-estimate CHECK_WORK=$(GRID_TRIAL_DIR) IR_ESTIMATE_SAIF=$(IR_ESTIMATE_SAIF) \
	    IR_ESTIMATE_ODB=$(GRID_TRIAL_DIR)/grid.odb IR_ESTIMATE_BUMPS=$(GRID_TRIAL_DIR)/bumps.toml \
	    IR_ESTIMATE_FLAGS=--trial IR_DIR=
