# ===========================================================================
# backend.mk : clock tree, routing, final views and layout checks
# ===========================================================================

# Folders and settings
# flow.mk sets the folders, the flow SDC, the kit's platform and LEFs; the
# defaults here hold where it is not included. Every layout script reads
# its folders and the flow SDC from the environment, with the slow and fast
# corners loaded. PNR_HOOKS is the folder of the router's own settings,
# which the tools keep; without it the stages use plain OpenROAD commands.
# Detailed routing starts only if global-route setup slack is within
# ROUTE_SLACK_SHARE of the period. 10%: with estimates fitted to
# sign-off's extraction, R7's global route left one endpoint at -0.358 ns
# (TNS -0.362 ns), a read path of the window that the ECO repairs on the
# extracted layout; 5% would have stopped it.
FLOW_DIR          ?= flow
BLOCK_DIR         ?= $(FLOW_DIR)/$(DESIGN)
FLOW_SDC          ?= constraints/$(DESIGN)_func.sdc
REPORTS           ?= $(DESIGN_BUILD)/reports
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS       ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
LAYOUT_SETTINGS   ?= threads=$(THREADS) $(PNR_VERSION)
PYTHON            ?= $(or $(PYTHON_EXE),python3)
PNR_HOOKS         ?=
ROUTE_SLACK_SHARE ?= 0.10
# The global route stage's database, the detailed route's input
GRT_DB             = $(DESIGN_BUILD)/5_1_antennas.odb

LAYOUT_ENV = DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) BLOCK_DIR=$(BLOCK_DIR) \
             FLOW_SDC=$(FLOW_SDC) RESULTS=$(DESIGN_BUILD) REPORTS=$(REPORTS) \
             FLOW_CORNERS="slow fast" PNR_HOOKS=$(PNR_HOOKS) PYTHON=$(PYTHON) \
             ROUTE_SLACK_SHARE=$(ROUTE_SLACK_SHARE)

# Inputs shared by every stage
# The thread count and the router's version are in LAYOUT_SETTINGS: the
# detailed router's result depends on both.
BACKEND_INPUTS   = $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/lib/backend.tcl $(FLOW_DIR)/backend.mk \
                   $(FLOW_DIR)/lib/hold_sinks.tcl $(FLOW_DIR)/lib/regions.tcl \
                   $(CONSTRAINTS) /opt/signoff/sdc.tcl $(wildcard tools/tools.mk $(PNR_HOOKS)/*.tcl)
BACKEND_SETTINGS = $(LAYOUT_SETTINGS) hooks=$(PNR_HOOKS) slack_share=$(ROUTE_SLACK_SHARE)

# Stage run
# Usage in a recipe: $(call layout_stage,SCRIPT,LOG)
define layout_stage
	@echo "$(notdir $(2:.log=)) of $(DESIGN), log in $(2)"
	@mkdir -p $(REPORTS)
	@$(LAYOUT_ENV) $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

.PHONY: cts grt route eco final checks check-clock check-hold check-tm2 check-targets check-targets-bad

cts:   $(DESIGN_BUILD)/4_cts.odb
grt:   $(GRT_DB)
route: $(DESIGN_BUILD)/5_route.odb
eco:   $(DESIGN_BUILD)/5_2_eco.odb
final: $(DESIGN_BUILD)/6_final.gds

# Clock tree
$(DESIGN_BUILD)/4_cts.key: $(DESIGN_BUILD)/3_place.odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/cts.tcl $(BLOCK_DIR)/clock.tcl $(BACKEND_INPUTS),$(BACKEND_SETTINGS))

$(DESIGN_BUILD)/4_cts.odb $(DESIGN_BUILD)/4_cts.def &: $(DESIGN_BUILD)/4_cts.key | check-tools
	$(call layout_stage,$(FLOW_DIR)/lib/cts.tcl,$(DESIGN_BUILD)/4_cts.log)
	@cat $(REPORTS)/4_cts_macro_advance.rpt

# Global route
# Global route, repair on the global routes, the route gate and the
# antenna diodes. The congestion map is drawn whenever global routing ran,
# also when the gate stopped the stage.
$(DESIGN_BUILD)/5_1_grt.key: $(DESIGN_BUILD)/4_cts.odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/global_route.tcl $(FLOW_DIR)/lib/route_gate.tcl $(FLOW_DIR)/lib/congestion_map.py $(BACKEND_INPUTS),$(BACKEND_SETTINGS))

$(GRT_DB): $(DESIGN_BUILD)/5_1_grt.key | check-tools
	@echo "5_1_grt of $(DESIGN), log in $(DESIGN_BUILD)/5_1_grt.log"
	@mkdir -p $(REPORTS)
	@$(LAYOUT_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/global_route.tcl > $(DESIGN_BUILD)/5_1_grt.log 2>&1; \
	status=$$?; \
	if [ -f $(REPORTS)/5_1_congestion.rpt ]; then \
	    $(PYTHON) $(FLOW_DIR)/lib/congestion_map.py \
	        --def $(DESIGN_BUILD)/5_1_grt.def --lef $(LAYOUT_LEFS) --map $(PLATFORM_DIR)/sg13g2.map \
	        --report $(REPORTS)/5_1_congestion.rpt --out $(REPORTS)/5_1_congestion.png; \
	fi; \
	if [ $$status -ne 0 ]; then tail -n 30 $(DESIGN_BUILD)/5_1_grt.log; exit $$status; fi
	@grep -h "^global route" $(DESIGN_BUILD)/5_1_grt.log

# Detailed route
# ROUTE_THREADS is the detailed router's thread count (THREADS unless
# given), so that two routes can share the machine's cores while the
# stages before them keep the thread count that made them. It is private
# to this stage: the stages before keep THREADS. The route watcher runs
# beside the router and stops a route that has stopped converging
# (flow/lib/route_watch.py).
ROUTE_THREADS ?= $(THREADS)
ROUTE_STOP     = $(DESIGN_BUILD)/5_route.stop

$(DESIGN_BUILD)/5_route.key: private override THREADS := $(ROUTE_THREADS)
$(DESIGN_BUILD)/5_route.key: $(GRT_DB) FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/route.tcl $(FLOW_DIR)/lib/route_watch.py $(BACKEND_INPUTS),$(BACKEND_SETTINGS))

$(DESIGN_BUILD)/5_route.odb: private override THREADS := $(ROUTE_THREADS)
$(DESIGN_BUILD)/5_route.def: private override THREADS := $(ROUTE_THREADS)
$(DESIGN_BUILD)/5_route.odb $(DESIGN_BUILD)/5_route.def &: $(DESIGN_BUILD)/5_route.key | check-tools
	@echo "5_route of $(DESIGN) at $(THREADS) threads, log in $(DESIGN_BUILD)/5_route.log"
	@mkdir -p $(REPORTS)
	@rm -f $(ROUTE_STOP) $(DESIGN_BUILD)/5_route.log
	@$(PYTHON) $(FLOW_DIR)/lib/route_watch.py --log $(DESIGN_BUILD)/5_route.log --stop $(ROUTE_STOP) \
	    --report $(REPORTS)/5_2_route_passes.rpt & watcher=$$!; \
	$(LAYOUT_ENV) ROUTE_STOP_FILE=$(ROUTE_STOP) $(PNR_RUN) $(FLOW_DIR)/lib/route.tcl > $(DESIGN_BUILD)/5_route.log 2>&1; \
	status=$$?; \
	kill $$watcher 2> /dev/null; \
	cat $(REPORTS)/5_2_route_passes.rpt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(DESIGN_BUILD)/5_route.log; exit $$status; fi
	@grep -h "Number of violations =" $(DESIGN_BUILD)/5_route.log | tail -n 1

# Repair on the routed block
# Each round runs in a session of its own and the next starts from its
# database, until timing is met or ECO_ROUNDS have run. A miss that stays
# is left to sign-off and its pending list.
ECO_ROUNDS ?= 3

$(DESIGN_BUILD)/5_2_eco.key: $(DESIGN_BUILD)/5_route.odb FORCE
	$(call content_key,$@,$< $(BLOCK_DIR)/eco.tcl $(FLOW_DIR)/lib/ports.tcl $(FLOW_DIR)/lib/edit.tcl $(BACKEND_INPUTS),$(BACKEND_SETTINGS) rounds=$(ECO_ROUNDS))

$(DESIGN_BUILD)/5_2_eco.odb $(DESIGN_BUILD)/5_2_eco.def &: $(DESIGN_BUILD)/5_2_eco.key | check-tools
	@mkdir -p $(REPORTS)
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    echo "5_2_eco of $(DESIGN), round $$round, log in $(DESIGN_BUILD)/5_2_eco_$$round.log"; \
	    $(LAYOUT_ENV) ECO_ROUND=$$round $(PNR_RUN) $(BLOCK_DIR)/eco.tcl > $(DESIGN_BUILD)/5_2_eco_$$round.log 2>&1 \
	        || { tail -n 30 $(DESIGN_BUILD)/5_2_eco_$$round.log; exit 1; }; \
	    cat $(DESIGN_BUILD)/5_2_eco.status; \
	    grep -q " met$$" $(DESIGN_BUILD)/5_2_eco.status && break; \
	done; true

# Final views
FINAL_VIEWS = $(DESIGN_BUILD)/6_final.odb $(DESIGN_BUILD)/6_final.def $(DESIGN_BUILD)/6_final.v $(DESIGN_BUILD)/6_final.gds

$(DESIGN_BUILD)/6_final.key: $(DESIGN_BUILD)/5_2_eco.odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/final.tcl $(FLOW_DIR)/lib/merge_gds.py $(BACKEND_INPUTS),$(BACKEND_SETTINGS))

$(FINAL_VIEWS) &: $(DESIGN_BUILD)/6_final.key | check-tools
	$(call layout_stage,$(FLOW_DIR)/lib/final.tcl,$(DESIGN_BUILD)/6_final.log)
	@grep -h "^merge:" $(DESIGN_BUILD)/6_final.log

# Layout checks
# The project's own figures that sign-off does not measure. Each check
# writes its report and exits non-zero on a miss. The clock report and
# the hold share read the final database unless CLOCK_DB or HOLD_DB names
# another; the targets read the placed database, as CI does.
CLOCK_DB   ?= $(DESIGN_BUILD)/6_final.odb
HOLD_DB    ?= $(DESIGN_BUILD)/6_final.odb
TARGETS_DB ?= $(DESIGN_BUILD)/3_place.odb
TM2_GDS    ?= $(DESIGN_BUILD)/6_final.gds

checks: check-targets check-clock check-hold check-tm2

check-clock: $(CLOCK_DB) | check-tools
	@mkdir -p $(REPORTS)
	@$(LAYOUT_ENV) FLOW_CORNERS="slow typ fast" CHECK_DB=$(CLOCK_DB) CHECK_REPORT=$(REPORTS)/clock.rpt \
	    $(PNR_RUN) checks/clock_report.tcl > $(REPORTS)/clock.log 2>&1 \
	    || { tail -n 40 $(REPORTS)/clock.log; exit 1; }
	@cat $(REPORTS)/clock.rpt

check-hold: $(HOLD_DB) | check-tools
	@mkdir -p $(REPORTS)
	@$(LAYOUT_ENV) CHECK_DB=$(HOLD_DB) CHECK_REPORT=$(REPORTS)/hold_share.rpt \
	    $(PNR_RUN) checks/hold_share.tcl > $(REPORTS)/hold_share.log 2>&1 \
	    || { tail -n 20 $(REPORTS)/hold_share.log; exit 1; }
	@cat $(REPORTS)/hold_share.rpt

check-tm2: $(TM2_GDS)
	@mkdir -p $(REPORTS)
	@$(PYTHON) checks/tm2_check.py --gds $(TM2_GDS) --top $(DESIGN) --report $(REPORTS)/tm2.rpt

check-targets: $(TARGETS_DB) | check-tools
	@mkdir -p $(REPORTS)
	@$(LAYOUT_ENV) CHECK_DB=$(TARGETS_DB) CHECK_REPORT=$(REPORTS)/targets.rpt NETLIST=$(DESIGN_BUILD)/synth.v \
	    $(PNR_RUN) checks/targets.tcl > $(REPORTS)/targets.log 2>&1 \
	    || { tail -n 30 $(REPORTS)/targets.log; exit 1; }
	@cat $(REPORTS)/targets.rpt

# The targets check on a copy of the placed design whose narrowed halo no
# longer closes its channel (checks/targets_bad.tcl); it must fail.
TARGETS_BAD = $(BUILD)/checks/targets_bad

check-targets-bad: $(TARGETS_DB) | check-tools
	@mkdir -p $(TARGETS_BAD)
	@$(LAYOUT_ENV) CHECK_DB=$(TARGETS_DB) BAD_DB=$(TARGETS_BAD)/narrowed.odb \
	    $(PNR_RUN) checks/targets_bad.tcl > $(TARGETS_BAD)/make.log 2>&1 \
	    || { tail -n 20 $(TARGETS_BAD)/make.log; exit 1; }
	@if $(LAYOUT_ENV) CHECK_DB=$(TARGETS_BAD)/narrowed.odb CHECK_REPORT=$(TARGETS_BAD)/targets.rpt \
	        NETLIST=$(DESIGN_BUILD)/synth.v $(PNR_RUN) checks/targets.tcl > $(TARGETS_BAD)/targets.log 2>&1; then \
	    echo "targets bad input: the check passed, it must fail"; exit 1; \
	fi
	@grep "MISS" $(TARGETS_BAD)/targets.rpt | head -n 3
	@echo "targets bad input: fails as it should"
