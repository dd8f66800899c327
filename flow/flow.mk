# ===========================================================================
# flow.mk : floorplan, power grid, scan and placement stages
# ===========================================================================

# The top Makefile sets DESIGN, DESIGN_BUILD, KIT, MACROS, SLOW_VIEWS,
# CONSTRAINTS and content_key; tools/tools.mk sets PNR_RUN, OPENROAD_RUN
# and THREADS.

# Layout settings
FLOW_DIR     := flow
BLOCK_DIR    := $(FLOW_DIR)/$(DESIGN)
FLOW_SDC     := constraints/$(DESIGN)_func.sdc
REPORTS      := $(DESIGN_BUILD)/reports
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PLACE_MODES  := func capture shift

FAST_VIEWS   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
LAYOUT_VIEWS := $(SLOW_VIEWS) $(FAST_VIEWS) $(BLOCK_DIR)/layer_rc.tcl
LAYOUT_LEFS  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# Results depend on the thread count, so it is part of every layout key.
LAYOUT_SETTINGS = threads=$(THREADS) $(PNR_VERSION)

# The stages run at the setup corner alone. The later stages, which repair
# hold, load the fast corner too.
FLOW_ENV = DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) BLOCK_DIR=$(BLOCK_DIR) \
           FLOW_SDC=$(FLOW_SDC) RESULTS=$(DESIGN_BUILD) REPORTS=$(REPORTS) \
           FLOW_CORNERS=slow

# A stage's log, with its last lines shown if it fails.
# Usage in a recipe: $(call run_stage,LOG,COMMAND)
define run_stage
	@mkdir -p $(REPORTS)
	@echo "$(notdir $(basename $(1))) of $(DESIGN), log in $(1)"
	@$(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
endef

.PHONY: floorplan place place-timing place-picture

# Floorplan
# Outline, macros, pins, scan flops and power grid.
FLOORPLAN_INPUTS := $(DESIGN_BUILD)/synth.v \
                    $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl \
                    $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan_swap.tcl \
                    $(FLOW_DIR)/lib/budget.py $(FLOW_DIR)/lib/regions.tcl \
                    $(FLOW_DIR)/lib/report.tcl $(FLOW_DIR)/flow.mk $(LAYOUT_VIEWS)

floorplan: $(DESIGN_BUILD)/2_floorplan.odb $(REPORTS)/floorplan.png

$(DESIGN_BUILD)/2_floorplan.key: $(DESIGN_BUILD)/synth.v FORCE
	$(call content_key,$@,$(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS))

$(DESIGN_BUILD)/2_floorplan.odb: $(DESIGN_BUILD)/2_floorplan.key | check-tools
	$(call run_stage,$(DESIGN_BUILD)/2_floorplan.log,\
	    $(FLOW_ENV) NETLIST=$(DESIGN_BUILD)/synth.v $(PNR_RUN) $(FLOW_DIR)/lib/floorplan.tcl)
	@cat $(REPORTS)/2_floorplan_utilization.rpt

# Placement
# Timing-driven global placement, SRAM capture flops at the pins, scan
# chains by location, the scan enable tree, design and timing repair, and
# legal placement.
PLACE_INPUTS := $(DESIGN_BUILD)/2_floorplan.key \
                $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/lib/place.tcl $(FLOW_DIR)/lib/scan.tcl \
                $(FLOW_DIR)/lib/scan_enable.tcl $(FLOW_DIR)/lib/capture.tcl $(FLOW_DIR)/lib/edit.tcl \
                $(FLOW_DIR)/lib/fanout_tree.tcl $(FLOW_DIR)/lib/ports.tcl $(FLOW_DIR)/lib/ties.tcl $(FLOW_DIR)/lib/regions.tcl \
                $(FLOW_DIR)/lib/report.tcl $(FLOW_DIR)/flow.mk $(CONSTRAINTS) /opt/signoff/sdc.tcl

place: $(DESIGN_BUILD)/3_place.odb place-timing place-picture

$(DESIGN_BUILD)/3_place.key: $(DESIGN_BUILD)/2_floorplan.odb FORCE
	$(call content_key,$@,$(PLACE_INPUTS),$(LAYOUT_SETTINGS))

$(DESIGN_BUILD)/3_place.odb: $(DESIGN_BUILD)/3_place.key | check-tools
	$(call run_stage,$(DESIGN_BUILD)/3_place.log,\
	    $(FLOW_ENV) $(PNR_RUN) $(FLOW_DIR)/lib/place.tcl)
	@cat $(REPORTS)/3_place_utilization.rpt

$(DESIGN_BUILD)/3_place.def: $(DESIGN_BUILD)/3_place.odb

# Placed timing
# One report for each sign-off mode, with its own SDC and case values.
place-timing: $(foreach mode,$(PLACE_MODES),$(REPORTS)/3_place_timing_$(mode).rpt)

# A pattern rule's key would count as intermediate and be deleted, which
# would redo the reports at every call.
.PRECIOUS: $(DESIGN_BUILD)/3_place_timing_%.key

$(DESIGN_BUILD)/3_place_timing_%.key: $(DESIGN_BUILD)/3_place.odb FORCE
	$(call content_key,$@,$(DESIGN_BUILD)/3_place.key $(BLOCK_DIR)/setup.tcl \
	    $(FLOW_DIR)/lib/timing.tcl $(FLOW_DIR)/lib/report.tcl $(CONSTRAINTS),mode=$* $(LAYOUT_SETTINGS))

$(REPORTS)/3_place_timing_%.rpt: $(DESIGN_BUILD)/3_place_timing_%.key | check-tools
	$(call run_stage,$(DESIGN_BUILD)/3_place_timing_$*.log,\
	    $(FLOW_ENV) STAGE=3_place MODE=$* $(PNR_RUN) $(FLOW_DIR)/lib/timing.tcl)
	@head -n 7 $@

# Pictures
# Drawn from DEF, which is all that the picture tool can read.
place-picture: $(REPORTS)/place.png

$(REPORTS)/floorplan.png: $(DESIGN_BUILD)/2_floorplan.odb $(FLOW_DIR)/picture.tcl
	$(call run_stage,$(DESIGN_BUILD)/floorplan_picture.log,\
	    PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(DESIGN_BUILD)/2_floorplan.def PICTURE=$@ \
	    $(OPENROAD_RUN) $(FLOW_DIR)/picture.tcl)

$(REPORTS)/place.png: $(DESIGN_BUILD)/3_place.odb $(FLOW_DIR)/picture.tcl
	$(call run_stage,$(DESIGN_BUILD)/place_picture.log,\
	    PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(DESIGN_BUILD)/3_place.def PICTURE=$@ \
	    $(OPENROAD_RUN) $(FLOW_DIR)/picture.tcl)

# Unit RC of the estimates
# flow/xtc/layer_rc.tcl is generated: rc_fit.py fits the layers' and vias'
# unit values to sign-off's slow-corner extraction of a routed layout.
# Run it after a whole sign-off run; the report compares the values in use
# with the fit, by net length.
RC_FIT_DEF  ?= $(DESIGN_BUILD)/6_final.def
RC_FIT_SPEF ?= $(BUILD)/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef

.PHONY: rc-fit
rc-fit:
	@mkdir -p $(REPORTS)
	python3 $(FLOW_DIR)/lib/rc_fit.py $(RC_FIT_DEF) $(RC_FIT_SPEF) $(BLOCK_DIR)/layer_rc.tcl \
	    $(REPORTS)/layer_rc.tcl $(REPORTS)/rc_fit.rpt
	@echo "rc-fit: fitted values in $(REPORTS)/layer_rc.tcl; copy them to $(BLOCK_DIR)/layer_rc.tcl to use them"
