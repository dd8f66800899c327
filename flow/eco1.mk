# ===========================================================================
# eco1.mk : release 1.2, functional ECO 1 (diffusion enable)
# ===========================================================================

# The top Makefile sets DESIGN, BUILD, DESIGN_BUILD, RTL, SYNTH_SDC,
# SYNTH_SCRIPT, SYNTH_SETTINGS and content_key; tools/tools.mk sets the
# tools. Release 1.1's sources stay as they are: eco/eco1.patch is applied
# to a copy of rtl/, model/, tb/ and tests/ in ECO1_SRC, and the ECO's
# synthesis, layout stages and checks work in ECO1_BUILD.
ECO1_BUILD   = $(BUILD)/$(DESIGN)_eco1
ECO1_SRC     = $(ECO1_BUILD)/src
ECO1_PATCH   = eco/eco1.patch
ECO1_SOURCES = $(RTL) $(sort $(wildcard model/*.py tb/*.sv tb/*.tcl tests/cases/*))
ECO1_RTL     = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_SRC)/applied

# Patched copy
# The copy is made afresh whenever the patch or a source changes.
$(ECO1_BUILD)/src.key: FORCE
	$(call content_key,$@,$(ECO1_PATCH) $(ECO1_SOURCES),eco1-src)

$(ECO1_SRC)/applied: $(ECO1_BUILD)/src.key
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb tests $(ECO1_SRC)/
	@patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH) || { echo "eco1: $(ECO1_PATCH) does not apply"; exit 1; }
	@find $(ECO1_SRC) -name '*.orig' -delete
	@echo "eco1: $(ECO1_PATCH) applied to a copy in $(ECO1_SRC)"
	@touch $@

$(ECO1_RTL): $(ECO1_SRC)/applied

# Synthesis of the patched RTL
# The same script and settings as release 1.1's synthesis. Its netlist is
# the ECO's files.synth: the reference of the ECO's equivalence and the
# source of the cells that the ECO copies into the routed database.
# Its key is the patched RTL's content, so that a change of the patch's
# bench or model alone does not synthesize again.
ECO1_SYNTH_INPUTS = $(ECO1_RTL) $(SYNTH_SDC) constraints/$(DESIGN)_common.sdc /opt/signoff/sdc.tcl \
                    $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_VIEWS)

eco1-synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.key: $(ECO1_SRC)/applied FORCE
	$(call content_key,$@,$(ECO1_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.key $(ECO1_SRC)/applied | check-tools
	@echo "synthesis of $(DESIGN) with ECO 1, log in $(ECO1_BUILD)/synth.log"
	@SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(ECO1_BUILD) \
	    SYNTH_THREADS=$(THREADS) $(PIN) $(SYNTH) $(SYNTH_SCRIPT) > $(ECO1_BUILD)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO1_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO1_BUILD)/synth.log
	@head -n 12 $(ECO1_BUILD)/reports/synth_area.rpt

# Plan of the change
# eco_diff.py compares release 1.1's final netlist with the ECO's
# synthesis and writes the plan that the ECO stage carries out, with its
# report (registers added, pins moved, cones copied, the estimate of cells
# added, and the check of the plan by simulation). Only scan_en is held
# (at 0, as the equivalence checks hold it): test_mode stays free, so that
# a net behind the reset bypass (test_mode ? rst_n : synchronizer) is
# never taken for the synchronizer's output.
ECO1_START   = $(DESIGN_BUILD)/6_final
ECO1_REPORTS = $(ECO1_BUILD)/reports
ECO1_LIBERTY = $(filter %.lib,$(SLOW_VIEWS))
ECO1_TWINS   = sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 \
               sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
ECO1_HOLD    = scan_en=0

.PHONY: eco1-plan eco1-place

eco1-plan: $(ECO1_BUILD)/eco1_plan.tcl

$(ECO1_BUILD)/eco1_plan.key: $(ECO1_BUILD)/synth.v $(ECO1_START).v FORCE
	$(call content_key,$@,$(ECO1_BUILD)/synth.v $(ECO1_START).v $(ECO1_START).def \
	    $(FLOW_DIR)/lib/eco_diff.py $(FLOW_DIR)/lib/eco_netlist.py $(ECO1_LIBERTY) $(FLOW_DIR)/eco1.mk,$(ECO1_TWINS) $(ECO1_HOLD))

$(ECO1_BUILD)/eco1_plan.tcl: $(ECO1_BUILD)/eco1_plan.key
	@mkdir -p $(ECO1_REPORTS)
	@echo "eco1 plan, report in $(ECO1_REPORTS)/eco1_diff.rpt"
	@python3 $(FLOW_DIR)/lib/eco_diff.py --start $(ECO1_START).v --start-def $(ECO1_START).def \
	    --target $(ECO1_BUILD)/synth.v --liberty $(ECO1_LIBERTY) --scan-twin $(ECO1_TWINS) \
	    --hold $(ECO1_HOLD) --plan $@.new --report $(ECO1_REPORTS)/eco1_diff.rpt
	@mv $@.new $@
	@head -n 10 $(ECO1_REPORTS)/eco1_diff.rpt

# The ECO's layout stages
# The same settings, thread count and router as release 1.1's stages,
# working in ECO1_BUILD.
ECO1_ENV = $(LAYOUT_ENV) RESULTS=$(ECO1_BUILD) REPORTS=$(ECO1_REPORTS)
ECO1_INPUTS = $(BACKEND_INPUTS) $(FLOW_DIR)/eco1.mk

# Patch and placement
eco1-place: $(ECO1_BUILD)/6_1_eco1.odb

$(ECO1_BUILD)/6_1_eco1.key: $(ECO1_BUILD)/eco1_plan.tcl $(ECO1_START).odb FORCE
	$(call content_key,$@,$(ECO1_BUILD)/eco1_plan.tcl $(ECO1_START).odb $(BLOCK_DIR)/eco1.tcl \
	    $(FLOW_DIR)/lib/eco_patch.tcl $(ECO1_INPUTS),$(BACKEND_SETTINGS))

$(ECO1_BUILD)/6_1_eco1.odb $(ECO1_BUILD)/6_1_eco1.def &: $(ECO1_BUILD)/6_1_eco1.key | check-tools
	@echo "6_1_eco1 of $(DESIGN), log in $(ECO1_BUILD)/6_1_eco1.log"
	@mkdir -p $(ECO1_REPORTS)
	@$(ECO1_ENV) ECO_START=$(ECO1_START).odb ECO_PLAN=$(ECO1_BUILD)/eco1_plan.tcl \
	    $(PNR_RUN) $(BLOCK_DIR)/eco1.tcl > $(ECO1_BUILD)/6_1_eco1.log 2>&1 \
	    || { tail -n 30 $(ECO1_BUILD)/6_1_eco1.log; exit 1; }
	@head -n 12 $(ECO1_REPORTS)/6_1_eco1.rpt

# Detailed route of the changed nets, antennas, fill, extracted timing
.PHONY: eco1-route
eco1-route: $(ECO1_BUILD)/6_2_eco1_route.odb

$(ECO1_BUILD)/6_2_eco1_route.key: private override THREADS := $(ROUTE_THREADS)
$(ECO1_BUILD)/6_2_eco1_route.key: $(ECO1_BUILD)/6_1_eco1.odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/eco_route.tcl $(ECO1_INPUTS),$(BACKEND_SETTINGS))

$(ECO1_BUILD)/6_2_eco1_route.odb: private override THREADS := $(ROUTE_THREADS)
$(ECO1_BUILD)/6_2_eco1_route.odb $(ECO1_BUILD)/6_2_eco1_route.def &: $(ECO1_BUILD)/6_2_eco1_route.key | check-tools
	@echo "6_2_eco1_route of $(DESIGN) at $(THREADS) threads, log in $(ECO1_BUILD)/6_2_eco1_route.log"
	@$(ECO1_ENV) ECO_INPUT=$(ECO1_BUILD)/6_1_eco1.odb ECO_OUTPUT=$(ECO1_BUILD)/6_2_eco1_route \
	    $(PNR_RUN) $(FLOW_DIR)/lib/eco_route.tcl > $(ECO1_BUILD)/6_2_eco1_route.log 2>&1 \
	    || { tail -n 30 $(ECO1_BUILD)/6_2_eco1_route.log; exit 1; }
	@cat $(ECO1_BUILD)/6_2_eco1_route.status

# Repair that moves no start cell
# At the slow and fast corners, on the routed ECO with its extraction: the
# ECO's cells are sized and its nets buffered, start cells and nets are
# dont_touch (flow/lib/eco_repair.tcl). The stage's report lists what it
# added or changed.
.PHONY: eco1-repair
eco1-repair: $(ECO1_BUILD)/6_3_eco1_repair.odb

$(ECO1_BUILD)/6_3_eco1_repair.key: private override THREADS := $(ROUTE_THREADS)
$(ECO1_BUILD)/6_3_eco1_repair.key: $(ECO1_BUILD)/6_2_eco1_route.odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/eco_repair.tcl $(FLOW_DIR)/lib/hold_sinks.tcl $(ECO1_INPUTS),$(BACKEND_SETTINGS))

$(ECO1_BUILD)/6_3_eco1_repair.odb: private override THREADS := $(ROUTE_THREADS)
$(ECO1_BUILD)/6_3_eco1_repair.odb $(ECO1_BUILD)/6_3_eco1_repair.def &: $(ECO1_BUILD)/6_3_eco1_repair.key | check-tools
	@echo "6_3_eco1_repair of $(DESIGN) at $(THREADS) threads, log in $(ECO1_BUILD)/6_3_eco1_repair.log"
	@$(ECO1_ENV) ECO_INPUT=$(ECO1_BUILD)/6_2_eco1_route ECO_OUTPUT=$(ECO1_BUILD)/6_3_eco1_repair \
	    ECO_PLAN=$(ECO1_BUILD)/eco1_plan.tcl $(PNR_RUN) $(FLOW_DIR)/lib/eco_repair.tcl \
	    > $(ECO1_BUILD)/6_3_eco1_repair.log 2>&1 \
	    || { tail -n 30 $(ECO1_BUILD)/6_3_eco1_repair.log; exit 1; }
	@cat $(ECO1_BUILD)/6_3_eco1_repair.status

# Final views of the ECO
# The last ECO stage's database, filled, as DEF, netlist and merged GDS.
ECO1_LAST  = $(ECO1_BUILD)/6_3_eco1_repair
ECO1_FINAL = $(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final.def $(ECO1_BUILD)/6_final.v $(ECO1_BUILD)/6_final.gds

.PHONY: eco1
eco1: $(ECO1_BUILD)/6_final.gds

$(ECO1_BUILD)/6_final.key: $(ECO1_LAST).odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/eco_final.tcl $(FLOW_DIR)/lib/merge_gds.py $(ECO1_INPUTS),$(BACKEND_SETTINGS))

$(ECO1_FINAL) &: $(ECO1_BUILD)/6_final.key | check-tools
	@echo "6_final of $(DESIGN) with ECO 1, log in $(ECO1_BUILD)/6_final.log"
	@$(ECO1_ENV) ECO_INPUT=$(ECO1_LAST).odb $(PNR_RUN) $(FLOW_DIR)/lib/eco_final.tcl > $(ECO1_BUILD)/6_final.log 2>&1 \
	    || { tail -n 30 $(ECO1_BUILD)/6_final.log; exit 1; }
	@grep -h "^merge:" $(ECO1_BUILD)/6_final.log
