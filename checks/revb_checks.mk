# ===========================================================================
# revb_checks.mk : the project's own checks on revision B (release 2.0)
# ===========================================================================

# The top Makefile includes this file after flow/revb.mk and
# checks/release13_checks.mk. It is no input of any stage's content key.

# The same scripts as release 1.3's checks (release13_checks in
# checks/release13_checks.mk): targets, clock report with the macro clock
# advance, hold share, TopMetal2, equivalence of the final netlist with
# the twice-patched RTL, scan flush with the spare rule, via current. The
# chain report is the placement's, where revision B's chains are stitched.
$(eval $(call release13_checks,revb,$(REVB_BUILD),$(ECO2_RTL),$(ECO2_BUILD)/synth.v,$(REVB_REPORTS)/3_place_scan.rpt,$(ECO2_BUILD)/stages,$(REVB_BUILD)/checks/netlists/6_final.v))

# The checks read revision B's own block files (its clock plan, for the
# clock report's advance window).
revb_ENV = $(LAYOUT_ENV) BLOCK_DIR=$(REVB_BLOCK) RESULTS=$(REVB_BUILD) REPORTS=$(REVB_REPORTS)

# Spare record
# The spares by type and region, and every logic cell's distance to its
# nearest group (flow/lib/spare_record.py), against 100 um.
.PHONY: revb-spare-record
revb-spare-record: $(REVB_BUILD)/6_final.def
	@python3 $(FLOW_DIR)/lib/spare_record.py --spares $(REVB_BUILD)/spare_groups.tsv \
	    --def $(REVB_BUILD)/6_final.def --regions $(REVB_BUILD)/members.tsv \
	    --report $(REVB_REPORTS)/spare_distance.rpt
	@head -n 20 $(REVB_REPORTS)/spare_distance.rpt

# Hand-off views and their check
.PHONY: revb-views revb-check-views revb-check-views-bad
revb-views: $(REVB_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(REVB_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_revb VIEWS_BUILD=$(BUILD)/views_b \
	    BLOCK_DIR=$(REVB_BLOCK)

revb-check-views: $(REVB_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-views VIEWS_FROM=$(REVB_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_revb VIEWS_BUILD=$(BUILD)/views_b \
	    BLOCK_DIR=$(REVB_BLOCK)

revb-check-views-bad: $(REVB_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-views-bad VIEWS_FROM=$(REVB_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_revb VIEWS_BUILD=$(BUILD)/views_b \
	    BLOCK_DIR=$(REVB_BLOCK) VIEWS_TRIALS=$(BUILD)/views_b_test/bad

# Equivalence of the routed netlist (CI)
# CI runs revision B's flow through detailed routing; the netlist of the
# routed database, before the routed repair, is proved equal to the
# twice-patched RTL with the same script as the final netlist's.
REVB_ROUTE_NETLIST = $(REVB_BUILD)/checks/netlists/5_route.v

$(REVB_ROUTE_NETLIST): $(REVB_BUILD)/5_route.odb | check-tools
	@mkdir -p $(dir $@)
	@DESIGN=$(DESIGN) FLOW_DIR=flow BLOCK_DIR=flow/$(DESIGN) FLOW_CORNERS=slow \
	    CHECK_DB=$< CHECK_NETLIST=$@ \
	    $(PNR_RUN) checks/scan_flush/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -n 20 $(@:.v=.log); exit 1; }

.PHONY: revb-equiv-route
revb-equiv-route: $(REVB_ROUTE_NETLIST) | check-tools
	@DESIGN=$(DESIGN) EQUIV_SYNTH=$(SYNTH) EQUIV_CHECKER=$(EQUIV) EQUIV_ROOT=$(REVB_BUILD)/checks/equiv \
	    EQUIV_RTL="$(ECO2_RTL)" EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_HINTS=$(ECO2_BUILD)/stages \
	    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(THREADS) EQUIV_PIN="$(PIN)" \
	    EQUIV_NAME=5_route EQUIV_NETLIST=$(REVB_ROUTE_NETLIST) EQUIV_SCAN=1 tclsh tools/equiv/equiv.tcl

# Picture of revision B with its spare groups marked (doc/images/revb.png)
.PHONY: revb-picture
revb-picture: $(REVB_BUILD)/6_final.def
	$(PIN) $(PYTHON) $(FLOW_DIR)/lib/spare_picture.py --def $(REVB_BUILD)/6_final.def --lef $(LAYOUT_LEFS) \
	    --map $(PLATFORM_DIR)/sg13g2.map --spares $(REVB_BUILD)/spare_groups.tsv \
	    --out doc/images/revb.png --width 1200
