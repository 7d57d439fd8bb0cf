# ------------------------------------------------------------------------------
# checks.mk    Own sign-off checks of gavial_dcls and their self-tests
# ------------------------------------------------------------------------------

CHECK_WORK    ?= build/checks
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_DEF     ?= $(FLOW_DIR)/final.def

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

OWN_CHECKS = scan-sim xprop-sim bist-sim toggle-rate slvt-share clock-skew separation outline ir-map

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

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
	    --netlist $(FINAL_NETLIST) --placed $(FLOW_DIR)/placed.v --work $(CHECK_WORK)/xprop_sim)

bist-sim:
	@$(call own_check,bist_sim,CHECK_SIMULATION="$(CHECK_SIMULATION)" python3 scripts/bist_sim.py \
	    --netlist $(FINAL_NETLIST) --placed $(FLOW_DIR)/placed.v --work $(CHECK_WORK)/bist_sim)

toggle-rate:
	@$(call own_check,toggle_rate,CHECK_SIMULATION="$(CHECK_SIMULATION)" CHECK_ACTIVITY="$(CHECK_ACTIVITY)" \
	    python3 scripts/toggle_rate.py --netlist $(FINAL_NETLIST) --placed $(FLOW_DIR)/placed.v \
	    --work $(CHECK_WORK)/toggle_rate)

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

clock-skew:
	@$(call own_check,clock_skew,CLOCK_DEF=$(CLOCK_DEF) $(VIEWER) scripts/clock_skew.tcl)

ir-map:
	@$(call own_check,ir_map,python3 scripts/ir_map.py "$(IR_DIR)" --supply $(IR_SUPPLY_V) \
	    --work $(CHECK_WORK)/ir_map)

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
