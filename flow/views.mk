# ===========================================================================
# views.mk : hand-off views of the final block and their check
# ===========================================================================

# The top Makefile sets DESIGN, BUILD, DESIGN_BUILD and CONSTRAINTS; flow.mk
# and backend.mk set FLOW_DIR, BLOCK_DIR and PYTHON; tools/tools.mk sets
# PNR_RUN, OPENROAD and PIN.

# Source and folders
# VIEWS_FROM is the final stage's files without their extension, so that
# make views builds the layout up to the final stage first. A trial can
# name a copy of them there and leave the layout alone. VIEWS_SIGNOFF is
# the folder of the whole sign-off run of that layout, whose parasitics
# the SPEF views are and the timing views are written from.
VIEWS_FROM    ?= $(DESIGN_BUILD)/6_final
VIEWS_BUILD   ?= $(BUILD)/views
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func capture shift

VIEWS_GDS      = $(VIEWS_BUILD)/$(DESIGN).gds
VIEWS_NETLISTS = $(VIEWS_BUILD)/$(DESIGN).v $(VIEWS_BUILD)/$(DESIGN)_pg.v
VIEWS_LEF      = $(VIEWS_BUILD)/$(DESIGN).lef
VIEWS_SPEF     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/spef/$(DESIGN)_$(corner).spef)
VIEWS_LIBERTY  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/lib/$(DESIGN)_$(corner).lib)
VIEWS_SDC      = $(foreach mode,$(VIEWS_MODES),\
                     $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/sdc/$(DESIGN)_$(mode)_$(corner).sdc))

VIEWS_ENV    = DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) BLOCK_DIR=$(BLOCK_DIR) \
               VIEWS_DB=$(VIEWS_FROM).odb VIEWS_DEF=$(VIEWS_FROM).def VIEWS_OUT=$(VIEWS_BUILD)
VIEWS_INPUTS = $(VIEWS_FROM).odb $(VIEWS_FROM).def $(FLOW_DIR)/views.mk /opt/signoff/sdc.tcl
VIEWS_TIMING_SCRIPTS = $(FLOW_DIR)/lib/views_timing.tcl $(FLOW_DIR)/lib/signoff_views.tcl $(FLOW_DIR)/lib/views_margin.py

# Margin of the timing models
# The models are written on sign-off's views, and views_margin.py makes
# every port figure stricter by VIEWS_MARGIN ns, so that the model's own
# error (its tables against the block's timing) cannot make a figure
# looser than sign-off's. Written without a margin, release 1.3's models
# were looser than sign-off's timing at 354 of 804 port figures, by at
# most 0.0056 ns (the early clock-to-output at the slow corner), and
# revision B's at 318, by at most 0.0044 ns (runs R35a and R35b, run
# record R35). The margin
# is the larger error rounded up to the next 5 ps. VIEWS_MARGIN_REASON is
# stated in each model.
VIEWS_MARGIN        ?= 0.010
VIEWS_MARGIN_REASON ?= the writer's largest error against sign-off, 0.0056 ns, rounded up to 5 ps (run R35a)

# Usage in a recipe: $(call views_margin,VIEWS FOLDER,CORNER)
define views_margin
	@$(PYTHON) $(FLOW_DIR)/lib/views_margin.py --margin $(VIEWS_MARGIN) --reason "$(VIEWS_MARGIN_REASON)" \
	    $(1)/lib/raw/$(DESIGN)_$(2).lib $(1)/lib/$(DESIGN)_$(2).lib
endef

# Session of a view
# A failed session leaves none of its files behind. TOOL is the router's
# command line with its script.
# Usage in a recipe: $(call views_session,TOOL SCRIPT,LOG,SETTINGS,FILES)
define views_session
	@mkdir -p $(VIEWS_BUILD)/logs
	@echo "views: $(notdir $(basename $(2))), log in $(2)"
	@$(VIEWS_ENV) $(3) $(1) > $(2) 2>&1 || { tail -n 30 $(2); rm -f $(4); exit 1; }
endef

.PHONY: views check-views check-views-bad integration-tables

views: $(VIEWS_GDS) $(VIEWS_NETLISTS) $(VIEWS_LEF) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SDC)

# Stream
# The signed-off GDS as the final stage merged it.
$(VIEWS_GDS): $(VIEWS_FROM).gds
	@mkdir -p $(dir $@)
	cp $< $@

# Netlists and LEF abstract
$(VIEWS_NETLISTS) $(VIEWS_LEF) &: $(VIEWS_INPUTS) $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/lib/views_physical.tcl | check-tools
	$(call views_session,$(PNR_RUN) $(FLOW_DIR)/lib/views_physical.tcl,$(VIEWS_BUILD)/logs/physical.log,\
	    FLOW_CORNERS=slow,$(VIEWS_NETLISTS) $(VIEWS_LEF))

# Parasitics
# Sign-off's own extraction of the layout, one file a corner, as its whole
# run left them under sign-off's name of the corner. The timing views
# below are written from them.
define views_spef_rule
$(VIEWS_BUILD)/spef/$(DESIGN)_$(1).spef: $(VIEWS_SIGNOFF)/parasitics/$(2).spef $(VIEWS_FROM).def
	@mkdir -p $$(dir $$@)
	@grep -q '^\*DESIGN "$(DESIGN)"' $$< || { echo "views: $$< is not a SPEF of $(DESIGN)"; exit 1; }
	cp $$< $$@
endef
$(eval $(call views_spef_rule,slow,slow_1p08V_125C))
$(eval $(call views_spef_rule,typ,typ_1p20V_25C))
$(eval $(call views_spef_rule,fast,fast_1p32V_m40C))

# Timing models
# Func mode, one corner a session, so that no view can take another
# corner's clock-to-output. The router's timer writes each model on
# sign-off's views (flow/lib/signoff_views.tcl); views_margin.py then adds
# the stated margin.
$(VIEWS_BUILD)/lib/$(DESIGN)_%.lib: $(VIEWS_BUILD)/spef/$(DESIGN)_%.spef $(VIEWS_INPUTS) $(VIEWS_TIMING_SCRIPTS) \
                                    $(CONSTRAINTS) | check-tools
	$(call views_session,$(PNR_RUN) $(FLOW_DIR)/lib/views_timing.tcl,$(VIEWS_BUILD)/logs/liberty_$*.log,\
	    VIEWS_KIND=liberty VIEWS_MODE=func VIEWS_CORNER=$*,$@ $(@:.lib=.sdc))
	$(call views_margin,$(VIEWS_BUILD),$*)

# Constraints as signed off
# One session for each mode and corner, as sign-off reads them: the port
# delays count from the register clock pin nearest the mean clock arrival
# at that corner.
$(VIEWS_BUILD)/sdc/$(DESIGN)_%.sdc: $(VIEWS_SPEF) $(VIEWS_INPUTS) $(VIEWS_TIMING_SCRIPTS) \
                                    $(CONSTRAINTS) | check-tools
	$(call views_session,$(PNR_RUN) $(FLOW_DIR)/lib/views_timing.tcl,$(VIEWS_BUILD)/logs/sdc_$*.log,\
	    VIEWS_KIND=sdc VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)),$@)

# View check
# The LEF and Liberty views read back with OpenROAD, sign-off's timer, and
# held to the final netlist and, port by port, to sign-off's own timing at
# each corner: the block timed as sign-off times it, equal to every port
# path of sign-off's timing tables (checks/views/check.tcl). VIEWS_CHECKED
# names the folder of views that it reads.
VIEWS_CHECKED ?= $(VIEWS_BUILD)
VIEWS_TIMER    = $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
VIEWS_CHECK_ENV = DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) BLOCK_DIR=$(BLOCK_DIR) \
                  CHECK_DEF=$(VIEWS_FROM).def CHECK_CORNERS="$(VIEWS_CORNERS)" CHECK_TIMER="$(VIEWS_TIMER)" \
                  CHECK_SIGNOFF=$(VIEWS_SIGNOFF) CHECK_MARGIN=$(VIEWS_MARGIN)

check-views: views | check-tools
	@$(VIEWS_CHECK_ENV) CHECK_VIEWS=$(VIEWS_CHECKED) CHECK_WORK=$(VIEWS_CHECKED)/check \
	    CHECK_REPORT=$(VIEWS_CHECKED)/check/views.rpt tclsh checks/views/check.tcl

# Bad input
# Corrupted copies of the views under VIEWS_TRIALS, each of which the view
# check must fail for its own reason. One of them makes an input of the
# slow model looser than sign-off's timing by 0.002 ns; it reads the
# figures of make check-views, which therefore runs first.
VIEWS_TRIALS ?= $(BUILD)/views_test/bad

check-views-bad: views | check-tools
	@$(VIEWS_CHECK_ENV) CHECK_VIEWS=$(VIEWS_BUILD) CHECK_TRIALS=$(VIEWS_TRIALS) \
	    tclsh checks/views/bad_input.tcl

# Input drivers of the timing models
# The models written again with every port undriven (VIEWS_DRIVERS=none)
# must equal the hand-off views, so that no driving cell of the signed-off
# constraints is counted into the block's arcs. The bad input is a copy of
# the driver-free slow model with one arc's value changed.
VIEWS_DRIVERS_BUILD ?= $(VIEWS_BUILD)_drivers
VIEWS_DRIVERS_LIB    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DRIVERS_BUILD)/lib/$(DESIGN)_$(corner).lib)

$(VIEWS_DRIVERS_BUILD)/lib/$(DESIGN)_%.lib: $(VIEWS_BUILD)/spef/$(DESIGN)_%.spef $(VIEWS_INPUTS) \
                                            $(VIEWS_TIMING_SCRIPTS) $(CONSTRAINTS) | check-tools
	@mkdir -p $(VIEWS_DRIVERS_BUILD)/spef
	@ln -sfn $(abspath $<) $(VIEWS_DRIVERS_BUILD)/spef/$(notdir $<)
	$(call views_session,$(PNR_RUN) $(FLOW_DIR)/lib/views_timing.tcl,$(VIEWS_BUILD)/logs/liberty_undriven_$*.log,\
	    VIEWS_OUT=$(VIEWS_DRIVERS_BUILD) VIEWS_DRIVERS=none VIEWS_KIND=liberty VIEWS_MODE=func VIEWS_CORNER=$*,$@ $(@:.lib=.sdc))
	$(call views_margin,$(VIEWS_DRIVERS_BUILD),$*)

.PHONY: check-view-drivers check-view-drivers-bad

check-view-drivers: $(VIEWS_LIBERTY) $(VIEWS_DRIVERS_LIB)
	@checks/views/drivers.sh $(DESIGN) $(VIEWS_BUILD) $(VIEWS_DRIVERS_BUILD) $(VIEWS_CORNERS)

check-view-drivers-bad: $(VIEWS_LIBERTY) $(VIEWS_DRIVERS_LIB)
	@rm -rf $(VIEWS_DRIVERS_BUILD)_bad
	@mkdir -p $(VIEWS_DRIVERS_BUILD)_bad/lib
	@cp $(VIEWS_DRIVERS_BUILD)/lib/$(DESIGN)_slow.lib $(VIEWS_DRIVERS_BUILD)_bad/lib/
	@sed -i '0,/values("\([0-9.]*\)/s//values("9\1/' $(VIEWS_DRIVERS_BUILD)_bad/lib/$(DESIGN)_slow.lib
	@if cmp -s $(VIEWS_DRIVERS_BUILD)/lib/$(DESIGN)_slow.lib $(VIEWS_DRIVERS_BUILD)_bad/lib/$(DESIGN)_slow.lib; then \
	    echo "view drivers bad input: the copy was not changed"; exit 1; \
	fi
	@if checks/views/drivers.sh $(DESIGN) $(VIEWS_BUILD) $(VIEWS_DRIVERS_BUILD)_bad slow; then \
	    echo "view drivers bad input: a changed model passed, it must fail"; exit 1; \
	fi
	@echo "view drivers bad input: fails as it should"

# Integration notes' tables
# The port and keep-out tables that doc/integration.rst includes, from the
# Liberty views, the view check's figures and the final DEF
# (checks/views/integration_tables.py). The target builds nothing: make
# views and make check-views write its inputs first. INTEGRATION_RUN names
# the run of the layout, which the tables state with the commit that the
# table of runs gives it; INTEGRATION_SIGNOFF holds sign-off's port figures
# of a run, for the comparison.
INTEGRATION_PORTS   ?= doc/integration_ports.rst
INTEGRATION_KEEPOUT ?= doc/integration_keepout.rst
INTEGRATION_DEF     ?= $(VIEWS_FROM).def
INTEGRATION_SIGNOFF ?= checks/views/signoff_ports_r8.tsv
INTEGRATION_RUN     ?=
# the kit's cell Liberty of each corner, for the constraints' driving cell
INTEGRATION_KIT_LIBS = slow=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       typ=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       fast=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
INTEGRATION_LEFS     = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                       $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

integration-tables:
	$(if $(INTEGRATION_RUN),,$(error name the layout's run: make integration-tables INTEGRATION_RUN=Rn))
	python3 checks/views/integration_tables.py --views $(VIEWS_BUILD) --design $(DESIGN) \
	    --def $(INTEGRATION_DEF) $(foreach lib,$(INTEGRATION_KIT_LIBS),--kit-lib $(lib)) \
	    $(foreach lef,$(INTEGRATION_LEFS),--lef $(lef)) --signoff $(INTEGRATION_SIGNOFF) \
	    --chip-margin 1.0 --run $(INTEGRATION_RUN) --runs runs/runs.rst \
	    --out-ports $(INTEGRATION_PORTS) --out-keepout $(INTEGRATION_KEEPOUT)
