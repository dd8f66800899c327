# ===========================================================================
# Makefile : synthesis, layout, tests and early sign-off of xtc
# ===========================================================================

DESIGN       := xtc
BUILD        ?= build
DESIGN_BUILD := $(BUILD)/$(DESIGN)

# Sign-off finds the built files under build/, where its configuration
# names them. Another BUILD serves only runs without sign-off.
SIGNOFF        = signoff
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# Thread counts
# Layout results depend on the thread count, which is in every layout key.
# Release 1.1's layout was made with 8 threads, its detailed route with 7
# (run record R14), so these are the defaults; CI gives the same.
THREADS       ?= 8
ROUTE_THREADS ?= 7

include tools/tools.mk

# Sources
RTL         := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC   := constraints/$(DESIGN)_func.sdc

export PDK_ROOT ?= /opt/pdk
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS      := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SLOW_VIEWS  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
               $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
               $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# Content keys
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a key file that holds one hash of its input files
# and settings. The key's rule runs on every call and rewrites the file only
# when that hash changes, so the stage's own rule sees a newer key only then.
# Two make calls side by side may run the same key's rule at once, so each
# writes its hash to a file of its own and renames it into place.
# Usage in a recipe: $(call content_key,KEY FILE,INPUT FILES,SETTINGS)
define content_key
	@mkdir -p $(dir $(1))
	@new=$$(mktemp $(1).new.XXXXXX) && \
	{ echo '$(3)'; sha256sum $(2); } | sha256sum | cut -d' ' -f1 > $$new && \
	if cmp -s $$new $(1); then rm -f $$new; else mv -f $$new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: all synth test early lock budget check-budget-bad plan-tables signoff-ports signoff-releases signoff-revb-layout signoff-revb bench bench-checks bench-taps bench-broken flow-status flow-status-bad signoff power-sources final-picture final-picture-small FORCE
FORCE:

all: synth

# Synthesis
SYNTH_INPUTS := $(RTL) $(SYNTH_SDC) constraints/$(DESIGN)_common.sdc /opt/signoff/sdc.tcl \
                $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_VIEWS)

synth: $(DESIGN_BUILD)/synth.v

$(DESIGN_BUILD)/synth.key: FORCE
	$(if $(RTL),,$(error no RTL under rtl/))
	$(call content_key,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(DESIGN_BUILD)/synth.v: $(DESIGN_BUILD)/synth.key | check-tools
	@echo "synthesis of $(DESIGN), log in $(DESIGN_BUILD)/synth.log"
	@$(SYNTH_RUN) > $(DESIGN_BUILD)/synth.log 2>&1 || { tail -n 30 $(DESIGN_BUILD)/synth.log; exit 1; }
	@$(SYNTH_RESULT)
	@head -n 12 $(DESIGN_BUILD)/reports/synth_area.rpt

# Floorplan, power grid and placement
include flow/flow.mk

# Clock tree, routing, final views and layout checks
include flow/backend.mk

# Netlist checks: equivalence, scan flush, four-state reset
include checks/checks.mk
include flow/views.mk
include flow/eco1.mk
include eco/eco1_bench.mk
include checks/eco1_checks.mk
include flow/spare.mk
include checks/spare_checks.mk
include flow/eco2.mk
include eco/eco2_bench.mk
include checks/release13_checks.mk
include flow/revb.mk
# Revision B's routed repair runs up to five rounds (release 1.1 and the
# ECOs: three). In run R25 its rounds read -0.682, -0.170, -0.016 and then
# +0.052 ns of setup after their routes, extracted; the fifth put a buffer
# before the one memory pin over its slew limit. The setting stays out of
# flow/revb.mk, which is an input of revision B's floorplan and placement.
revb revb-eco: export ECO_ROUNDS = 5
include checks/revb_checks.mk
include checks/dropin_checks.mk
include flow/power.mk
include checks/extra_drc.mk
include checks/power_corners.mk

# Early sign-off
# Constraints in every mode and corner, on the synthesized netlist. The
# placed DEF serves too: make early EARLY_INPUT=build/xtc/3_place.def
EARLY_INPUT ?= $(DESIGN_BUILD)/3_place.def

early: $(EARLY_INPUT)
	$(PIN) $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early -j $(THREADS)

# Sign-off's port figures of a run, for the integration notes' view
# comparison: make signoff-ports SIGNOFF_PORTS_RUN=Rn after its whole
# sign-off run writes checks/views/signoff_ports_rn.tsv (generated), which
# make integration-tables reads through INTEGRATION_SIGNOFF.
SIGNOFF_PORTS_RUN ?=

signoff-ports:
	$(if $(SIGNOFF_PORTS_RUN),,$(error name the run: make signoff-ports SIGNOFF_PORTS_RUN=Rn))
	python3 checks/views/signoff_ports.py --signoff $(BUILD)/signoff/$(DESIGN) --run $(SIGNOFF_PORTS_RUN) \
	    --out checks/views/signoff_ports_$(shell echo $(SIGNOFF_PORTS_RUN) | tr A-Z a-z).tsv

# Picture of the final layout
# Kept here, outside the stages' make files, so that adding it changes no
# stage's content key.
final-picture: $(REPORTS)/final.png

$(REPORTS)/final.png: $(DESIGN_BUILD)/6_final.def $(FLOW_DIR)/picture.tcl
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(DESIGN_BUILD)/6_final.def PICTURE=$@ \
	    $(OPENROAD_RUN) $(FLOW_DIR)/picture.tcl > $(DESIGN_BUILD)/final_picture.log 2>&1

# The README's small picture: the production layout, release 1.3 (ECO 2's
# final database), 480 pixels across (doc/images/layout.png).
README_PICTURE_BUILD = $(BUILD)/$(DESIGN)_eco2

final-picture-small: $(README_PICTURE_BUILD)/6_final.def $(FLOW_DIR)/picture.tcl
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(README_PICTURE_BUILD)/6_final.def PICTURE=doc/images/layout.png \
	    PICTURE_WIDTH=480 $(OPENROAD_RUN) $(FLOW_DIR)/picture.tcl > $(README_PICTURE_BUILD)/final_picture_small.log 2>&1

# Whole sign-off
# Release 1.1 (every stage to GDS, its repair on the routed block
# included), release 1.2 (ECO 1 on release 1.1's final database) and
# release 1.3's two steps (the spare base on release 1.2's final database,
# and ECO 2 on the spare base in metal only) and revision B (release 2.0,
# laid out afresh), then the sign-off command on each with its own
# configuration, and the project's own checks on each. Revision B's
# function, synthesis and four-state reset are ECO 2's, which eco2-checks
# runs; its views are compared with release 1.3's (checks/dropin_checks.mk).
# A failure here is the next work.
ECO1_SIGNOFF_CONFIG  = signoff/$(DESIGN)_eco1.toml
SPARE_SIGNOFF_CONFIG = signoff/$(DESIGN)_spare.toml
ECO2_SIGNOFF_CONFIG  = signoff/$(DESIGN)_eco2.toml
# The run that revision B's generated view tables name
REVB_RUN ?= make signoff

# Two lanes run side by side, each on cores of its own: releases 1.1 to
# 1.3 (their layouts, then their four sign-offs one after another) and
# revision B's layout. Revision B's sign-off follows once both lanes end,
# so that one whole sign-off runs at a time. The sources and synthesis
# that both lanes read are made first, as make test does. Thread counts
# are the Makefile's; pinning changes no result.
SIGNOFF_CPUS_RELEASES ?= 0-7
SIGNOFF_CPUS_REVB     ?= 8-14

signoff:
	$(MAKE) --no-print-directory synth eco1-src eco2-src eco2-synth
	$(MAKE) --no-print-directory -j2 --output-sync=recurse signoff-releases signoff-revb-layout
	$(MAKE) --no-print-directory signoff-revb
	@echo "signoff: five sign-off runs ended (each verdict is on its SIGNOFF line), own checks passed"

signoff-releases: export CPUS = $(SIGNOFF_CPUS_RELEASES)
signoff-releases: final eco1 spare eco2
	$(PIN) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) --no-print-directory check-targets check-clock check-hold check-tm2
	$(MAKE) --no-print-directory check-via-em check-via-em-bad
	$(MAKE) --no-print-directory equiv scan-flush reset-x
	$(PIN) $(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)_eco1
	$(MAKE) --no-print-directory eco1-checks eco1-check-via-em eco1-record eco1-record-bad
	$(PIN) $(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)_spare
	$(MAKE) --no-print-directory spare-checks spare-check-via-em spare-record spare-record-bad
	$(MAKE) --no-print-directory spare-check-targets-bad spare-scan-flush-bad spare-hold-share-bad
	$(PIN) $(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)_eco2
	$(MAKE) --no-print-directory eco2-checks eco2-equiv-layout eco2-check-via-em eco2-record eco2-record-bad
	$(MAKE) --no-print-directory eco2-gds-xor eco2-gds-xor-bad
	$(MAKE) --no-print-directory spare-check-targets-bad spare-scan-flush-bad SPARE_BAD_DB=$(ECO2_BUILD)/6_final.odb \
	    SPARE_BAD_NETLIST=$(ECO2_BUILD)/checks/netlists/6_final.v SPARE_BAD_CHAINS=$(ECO2_REPORTS)/6_1_eco2_scan.rpt \
	    SPARE_BAD_SYNTH=$(ECO2_BUILD)/synth.v SPARE_BAD_WORK=$(ECO2_BUILD)/checks/spare_bad

signoff-revb-layout: export CPUS = $(SIGNOFF_CPUS_REVB)
signoff-revb-layout:
	$(MAKE) --no-print-directory revb

signoff-revb: revb
	$(PIN) $(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)_revb
	$(MAKE) --no-print-directory revb-checks revb-check-via-em revb-spare-record
	$(MAKE) --no-print-directory spare-check-targets-bad spare-scan-flush-bad SPARE_BAD_DB=$(REVB_BUILD)/6_final.odb \
	    SPARE_BAD_NETLIST=$(REVB_BUILD)/checks/netlists/6_final.v SPARE_BAD_CHAINS=$(REVB_REPORTS)/3_place_scan.rpt \
	    SPARE_BAD_SYNTH=$(ECO2_BUILD)/synth.v SPARE_BAD_WORK=$(REVB_BUILD)/checks/spare_bad
	$(MAKE) --no-print-directory eco2-views eco2-check-views eco2-check-views-bad
	$(MAKE) --no-print-directory eco2-view-drivers eco2-view-drivers-bad
	$(MAKE) --no-print-directory revb-views revb-check-views
	$(MAKE) --no-print-directory revb-lef-compare revb-lef-compare-bad revb-lib-windows revb-lib-windows-bad \
	    DROPIN_NEW_RUN="$(REVB_RUN)"

# Routing budget
# Region areas and the nets between regions of the synthesized netlist
# (flow/lib/budget.py). BUDGET_BOUNDARIES names a floorplan's boundary
# table, as the 56% attempt's floorplan wrote it (run record R9), to add the
# nets and tracks of each boundary.
BUDGET_BOUNDARIES ?=
BUDGET_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

budget: $(DESIGN_BUILD)/synth.v
	@mkdir -p $(REPORTS)
	python3 flow/lib/budget.py $< $(BUDGET_LEFS) --out $(REPORTS)/budget.rpt --tsv $(REPORTS)/budget.tsv \
	    $(if $(BUDGET_BOUNDARIES),--boundaries $(BUDGET_BOUNDARIES) --budget $(REPORTS)/routing_budget.rpt)

# The budget on two bad boundary tables, made from the 56% attempt's: a
# region name misspelled, and channel A's mouth cut to 1 um. budget.py
# must fail on each.
BUDGET_BAD = $(BUILD)/checks/budget

check-budget-bad: $(DESIGN_BUILD)/synth.v
	@mkdir -p $(BUDGET_BAD)
	@sed 's/slot 0 logic,/slot 0 logc,/' runs/r09/boundaries.tsv > $(BUDGET_BAD)/misspelled.tsv
	@awk -F'\t' 'BEGIN {OFS = FS} $$1 == "channel A mouth" {$$5 = $$3 + 1} {print}' \
	    runs/r09/boundaries.tsv > $(BUDGET_BAD)/narrow_mouth.tsv
	@for trial in misspelled narrow_mouth; do \
	    if python3 flow/lib/budget.py $< $(BUDGET_LEFS) --out $(BUDGET_BAD)/$$trial.rpt \
	           --boundaries $(BUDGET_BAD)/$$trial.tsv --budget $(BUDGET_BAD)/$$trial.budget \
	           > $(BUDGET_BAD)/$$trial.log 2>&1; then \
	        echo "budget bad input: $$trial passed, it must fail"; exit 1; \
	    fi; \
	    echo "budget bad input: $$trial fails as it should: $$(tail -n 1 $(BUDGET_BAD)/$$trial.log)"; \
	done

# Plan tables of the floorplan document, section 7 (generated)
# The outline of a fifth-attempt build's floorplan beside runs R8 and R9f,
# the cells that each layout step added in R8, R9f and that build, its
# placed regions and its routing budget beside its global route's demand.
# BUILD names that build: this commit with runs/r13/locked_die_flow.patch
# applied and `make route THREADS=8`, which stops at the route gate
# (run R13l). PLAN_R8 and PLAN_R9F name build folders of those runs: R8's
# is `make final` at this commit, R9f's `make route THREADS=8` at this
# commit with the patches of runs/r09 applied. PLAN_RUN names the run in
# runs/runs.rst.
PLAN_R8  ?=
PLAN_R9F ?=
PLAN_RUN ?=
PLAN_LEFS = $(BUDGET_LEFS)
PLAN_STAGES = floorplan=2_floorplan.def placement=3_place.def clock-tree=4_cts.def \
              global-route=5_1_grt.def final=6_final.def
# This build's stages: final only where the build reached it.
PLAN_BUILD_STAGES = $(if $(wildcard $(DESIGN_BUILD)/6_final.def),$(PLAN_STAGES),$(filter-out final=6_final.def,$(PLAN_STAGES)))

plan-tables: FORCE
	@test -n "$(PLAN_R8)" -a -n "$(PLAN_R9F)" -a -n "$(PLAN_RUN)" \
	    || { echo "plan-tables: give PLAN_R8, PLAN_R9F and PLAN_RUN"; exit 1; }
	python3 flow/lib/outline.py --lef $(PLAN_LEFS) \
	    --label R8 --def $(PLAN_R8)/xtc/2_floorplan.def --margin 20.16 22.68 --netlist $(PLAN_R8)/xtc/synth.v \
	    --label R9f --def $(PLAN_R9F)/xtc/2_floorplan.def --margin 18.24 18.90 --netlist $(PLAN_R9F)/xtc/synth.v \
	    --label "$(PLAN_RUN)" --def $(DESIGN_BUILD)/2_floorplan.def --margin 20.16 22.68 --netlist $(DESIGN_BUILD)/synth.v \
	    --label "$(PLAN_RUN), sliced netlist" --def $(DESIGN_BUILD)/2_floorplan.def --margin 20.16 22.68 \
	    --netlist $(PLAN_R9F)/xtc/synth.v --out doc/plan_outline.rst > /dev/null
	python3 flow/lib/growth.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --title "run R8" \
	    --stage $(foreach s,$(PLAN_STAGES),$(subst =,=$(PLAN_R8)/xtc/,$(s))) \
	    --out $(REPORTS)/growth_r8.rpt --rst doc/plan_growth_r8.rst
	python3 flow/lib/growth.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --title "run R9f" \
	    --stage $(foreach s,$(filter-out final=6_final.def,$(PLAN_STAGES)),$(subst =,=$(PLAN_R9F)/xtc/,$(s))) \
	    --out $(REPORTS)/growth_r9f.rpt --rst doc/plan_growth_r9f.rst
	python3 flow/lib/growth.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --title "run $(PLAN_RUN)" \
	    --stage $(foreach s,$(PLAN_BUILD_STAGES),$(subst =,=$(DESIGN_BUILD)/,$(s))) \
	    --out $(REPORTS)/growth.rpt --rst doc/plan_growth.rst
	python3 flow/lib/region_plan.py $(DESIGN_BUILD)/3_place.def $(DESIGN_BUILD)/members.tsv $(PLAN_LEFS) \
	    --merge "register file=^(slice [0-9]+|window select)$$" \
	    --title "run $(PLAN_RUN), placement" --out $(REPORTS)/regions.rpt --rst doc/plan_regions.rst
	python3 flow/lib/budget_rst.py $(REPORTS)/routing_budget.rpt $(REPORTS)/5_1_boundaries.rpt \
	    doc/plan_budget.rst --title "run $(PLAN_RUN)"

# IR-drop feed points
# signoff/xtc_power.toml is generated from the floorplan's grid and
# committed; run this after a change of the grid.
power-sources: $(DESIGN_BUILD)/2_floorplan.def
	python3 flow/lib/power_sources.py --def $< --out signoff/$(DESIGN)_power.toml

# Locked files and the testbench on the RTL
lock:
	$(SIGNOFF) lock

# Sign-off takes the bench as a black box. The bench's assertions on the
# shared macros bind into the design, so they run in the project's own
# runs after it, with the broken copies that each must catch.
bench:
	$(PIN) $(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench -j $(THREADS)
	$(MAKE) --no-print-directory bench-checks
	$(MAKE) --no-print-directory bench-broken

# Flow status
# The routed block fails here on a router violation, and on negative slack
# in the flow's own timing unless the sign-off slack item is pending. The
# final database comes from the last round of the routed repair, so the
# violations counted are those of that round's detailed route, one entry a
# violation in its report (FLOW_STATUS_DRC). A missing report fails.
FLOW_STATUS_DRC ?= $(REPORTS)/5_3_eco_drc.rpt

flow-status: $(DESIGN_BUILD)/6_final.gds
	@test -f $(FLOW_STATUS_DRC) || { echo "flow status: no router report $(FLOW_STATUS_DRC)"; exit 1; }
	@count=$$(grep -c "^violation type:" $(FLOW_STATUS_DRC)); \
	echo "flow status: $$count router violations in $(FLOW_STATUS_DRC)"; \
	test "$$count" -eq 0 || { echo "flow status: router violations left"; exit 1; }
	@cat $(DESIGN_BUILD)/5_2_eco.status
	@grep -q " met$$" $(DESIGN_BUILD)/5_2_eco.status || grep -q "^xtc:slack[: ]" signoff/pending \
	    || { echo "flow status: negative slack not listed in signoff/pending"; exit 1; }
	@echo "flow status: pass"

# Bad input of the flow status: a copy of the repair's router report with
# one violation marker added must fail it.
FLOW_STATUS_BAD = $(DESIGN_BUILD)/checks/flow_status_bad

flow-status-bad: $(DESIGN_BUILD)/6_final.gds
	@mkdir -p $(FLOW_STATUS_BAD)
	@cp $(REPORTS)/5_3_eco_drc.rpt $(FLOW_STATUS_BAD)/5_3_eco_drc.rpt
	@printf '%s\n' "violation type: Short" "    srcs: net_a net_b" \
	    "    bbox = ( 100.0, 100.0 ) - ( 100.2, 100.2 ) on Layer Metal2" >> $(FLOW_STATUS_BAD)/5_3_eco_drc.rpt
	@if $(MAKE) --no-print-directory flow-status FLOW_STATUS_DRC=$(FLOW_STATUS_BAD)/5_3_eco_drc.rpt \
	        > $(FLOW_STATUS_BAD)/flow_status.log 2>&1; then \
	    echo "flow status bad input: a report with one violation passed, it must fail"; exit 1; \
	fi
	@echo "flow status bad input: one violation fails as it should: $$(grep 'router violations' $(FLOW_STATUS_BAD)/flow_status.log | head -n 1)"

# CI test
# The shared sources first: the locked files, both patched copies and
# ECO 2's synthesis, which revision B's layout starts from. Then three
# lanes side by side, each pinned: the function benches, the chain of
# releases 1.1 to 1.3, and revision B. A lane's steps run in order and its
# first failure stops it; make then lets the other lanes end and fails.
# Revision B's lane ends last, in its detailed route, so it also takes the
# bench lane's cores, which that lane leaves after 15 to 18 minutes (runs
# R29 and R30). The bench lane also runs revision B's bench, which needs
# only the patched copy. Layout results depend on the thread count, not on the cores, so a
# lane on other cores builds the same databases.
TEST_CPUS_RELEASES ?= 0-6
TEST_CPUS_REVB     ?= 7-14
TEST_CPUS_BENCH    ?= 12-14

.PHONY: test test-bench test-releases test-revb revb-early revb-bench

test:
	$(MAKE) --no-print-directory lock
	$(MAKE) --no-print-directory eco1-src eco2-src eco2-synth
	$(MAKE) --no-print-directory -j3 --output-sync=recurse test-bench test-releases test-revb
	@echo "test: 3 of 3 lanes passed"

test-bench:
	$(MAKE) --no-print-directory bench CPUS=$(TEST_CPUS_BENCH)
	$(MAKE) --no-print-directory eco1-bench CPUS=$(TEST_CPUS_BENCH)
	$(MAKE) --no-print-directory eco2-bench CPUS=$(TEST_CPUS_BENCH)
	$(MAKE) --no-print-directory revb-bench CPUS=$(TEST_CPUS_BENCH)
	@echo "test lane bench: 4 of 4 steps passed"

test-releases: export CPUS = $(TEST_CPUS_RELEASES)
test-releases:
	$(MAKE) --no-print-directory synth floorplan place
	$(MAKE) --no-print-directory check-budget-bad
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-targets check-targets-bad
	$(MAKE) --no-print-directory check-route-watch check-route-gate
	$(MAKE) --no-print-directory final flow-status flow-status-bad
	$(MAKE) --no-print-directory check-clock check-hold check-tm2
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory hold-full hold-full-bad
	$(MAKE) --no-print-directory scan-flush reset-x
	$(MAKE) --no-print-directory eco1 eco1-record eco1-record-bad
	$(MAKE) --no-print-directory eco1-equiv
	$(MAKE) --no-print-directory spare spare-record spare-record-bad
	$(MAKE) --no-print-directory spare-check-targets-bad spare-scan-flush-bad spare-hold-share-bad
	$(MAKE) --no-print-directory eco2 eco2-record eco2-record-bad
	$(MAKE) --no-print-directory eco2-equiv
	$(MAKE) --no-print-directory eco2-gds-xor eco2-gds-xor-bad
	@echo "test lane releases: 17 of 17 steps passed"

# The early check reads the placed DEF while the tree is built from the
# placed database, so the two run side by side in one make call, which
# builds the placement's key once for both. Run R30 had the early check's
# 83 s between them.
test-revb: export CPUS = $(TEST_CPUS_REVB)
test-revb:
	$(MAKE) --no-print-directory revb-place
	$(MAKE) --no-print-directory -j2 --output-sync=target revb-early revb-route
	$(MAKE) --no-print-directory revb-equiv-route
	@echo "test lane revision B: 4 of 4 steps passed"

# Revision B's early sign-off (constraints and taps on the placed DEF) and
# its bench (sign-off's function checks on the twice-patched copy that it
# implements)
revb-early: $(REVB_BUILD)/3_place.def
	$(PIN) $(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early_b -j $(THREADS)

revb-bench: $(ECO2_SRC)/applied
	$(PIN) $(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_b -j $(THREADS)

# Bench at TAPS 6 and 5
# Every scenario on a copy of the bench with TAPS set on the design,
# against case files of the reference model at that value.
bench-taps: | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(RTL)" CHECK_WORK=$(BUILD)/checks/taps \
	    tclsh tb/taps_runs.tcl

# Bench runs with the bound assertions
# Every run of the bench in design.json again, with the checkers of
# tb/xtc_checks.sv bound into the line buffer and the MAC lanes.
bench-checks: | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(RTL)" CHECK_WORK=$(BUILD)/checks/runs \
	    tclsh tb/check_runs.tcl

# Bench checks on broken RTL
# Copies of the RTL with one line broken each, on which the bench's
# assertions and the capture and race scenarios must fail.
bench-broken: | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(RTL)" CHECK_WORK=$(BUILD)/checks/broken \
	    tclsh tb/broken_runs.tcl
