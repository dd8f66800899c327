# ===========================================================================
# release13_checks.mk : the project's own checks on release 1.3's two
#                       databases, the spare base and ECO 2
# ===========================================================================

# The top Makefile includes this file after flow/spare.mk, flow/eco2.mk and
# checks/eco1_checks.mk. It is no input of any stage's content key.

# The same scripts as release 1.2's checks (checks/eco1_checks.mk), given
# each database, netlists, RTL and reports. release13_checks below makes
# the targets NAME-check-targets, NAME-check-clock, NAME-check-hold,
# NAME-check-tm2, NAME-equiv-layout, NAME-scan-flush, NAME-check-via-em and
# NAME-checks for NAME = spare and eco2:
#   $(1) name        $(2) build folder     $(3) RTL of its function
#   $(4) synthesis   $(5) chain report     $(6) synthesis hints
#   $(7) netlist that the equivalence check reads
# The spare base has release 1.2's function: its RTL and synthesis are
# release 1.2's, whose four-state reset and synthesis equivalence
# eco1-checks already run.
define release13_checks
$(1)_CHECKS  = $(2)/checks
$(1)_REPORTS = $(2)/reports
$(1)_NETLIST = $(2)/checks/netlists/6_final.v
$(1)_ENV     = $$(LAYOUT_ENV) RESULTS=$(2) REPORTS=$(2)/reports

.PHONY: $(1)-checks $(1)-check-targets $(1)-check-clock $(1)-check-hold $(1)-check-tm2 \
        $(1)-equiv-layout $(1)-scan-flush $(1)-check-via-em

$(1)-checks: $(1)-check-targets $(1)-check-clock $(1)-check-hold $(1)-check-tm2 \
             $(1)-equiv-layout $(1)-scan-flush

$(1)-check-targets: $(2)/6_final.odb $(4) | check-tools
	@$$($(1)_ENV) CHECK_DB=$(2)/6_final.odb CHECK_REPORT=$(2)/reports/targets.rpt \
	    NETLIST=$(4) $$(PNR_RUN) checks/targets.tcl > $(2)/reports/targets.log 2>&1 \
	    || { cat $(2)/reports/targets.rpt; tail -n 30 $(2)/reports/targets.log; exit 1; }
	@cat $(2)/reports/targets.rpt

$(1)-check-clock: $(2)/6_final.odb | check-tools
	@$$($(1)_ENV) FLOW_CORNERS="slow typ fast" CHECK_DB=$(2)/6_final.odb CHECK_REPORT=$(2)/reports/clock.rpt \
	    $$(PNR_RUN) checks/clock_report.tcl > $(2)/reports/clock.log 2>&1 \
	    || { tail -n 40 $(2)/reports/clock.log; exit 1; }
	@cat $(2)/reports/clock.rpt

$(1)-check-hold: $(2)/6_final.odb | check-tools
	@$$($(1)_ENV) CHECK_DB=$(2)/6_final.odb CHECK_REPORT=$(2)/reports/hold_share.rpt \
	    $$(PNR_RUN) checks/hold_share.tcl > $(2)/reports/hold_share.log 2>&1 \
	    || { tail -n 20 $(2)/reports/hold_share.log; exit 1; }
	@cat $(2)/reports/hold_share.rpt

$(1)-check-tm2: $(2)/6_final.gds
	@$$(PYTHON) checks/tm2_check.py --gds $(2)/6_final.gds --top $$(DESIGN) --report $(2)/reports/tm2.rpt

$$($(1)_NETLIST): $(2)/6_final.odb | check-tools
	@mkdir -p $(2)/checks/netlists
	@DESIGN=$$(DESIGN) FLOW_DIR=flow BLOCK_DIR=flow/$$(DESIGN) FLOW_CORNERS=slow \
	    CHECK_DB=$(2)/6_final.odb CHECK_NETLIST=$$@ \
	    $$(PNR_RUN) checks/scan_flush/write_netlist.tcl > $$(@:.v=.log) 2>&1 \
	    || { tail -n 20 $$(@:.v=.log); exit 1; }

# Equivalence of the final netlist ($(7): the layout netlist, or its copy
# with used spare flops named as their registers) with the RTL of its
# function, scan_en at 0 and scan_out off both sides
$(1)-equiv-layout: $(7) | check-tools
	@DESIGN=$$(DESIGN) EQUIV_SYNTH=$$(SYNTH) EQUIV_CHECKER=$$(EQUIV) EQUIV_ROOT=$(2)/checks/equiv \
	    EQUIV_RTL="$(3)" EQUIV_LIBS="$$(EQUIV_LIBS)" EQUIV_HINTS=$(6) EQUIV_BUDGET_S=$$(EQUIV_BUDGET_S) \
	    EQUIV_THREADS=$$(THREADS) EQUIV_PIN="$$(PIN)" EQUIV_NAME=6_final EQUIV_NETLIST=$(7) \
	    EQUIV_SCAN=1 tclsh tools/equiv/equiv.tcl

# Scan flush through all eight chains, each held to its length in the
# chain report of the database's stage; spare flops with a tied clock
# are counted apart (design review M-2)
$(1)-scan-flush: $$($(1)_NETLIST) | check-tools
	@CHECK_NETLIST=$$($(1)_NETLIST) CHECK_CHAIN_REPORT=$(5) \
	    CHECK_WORK=$(2)/checks/scan_flush/6_final \
	    CHECK_SIM="$$(SIM_RUN)" CHECK_SIM_FLAGS="$$(SIM_GATE_FLAGS)" \
	    tclsh checks/scan_flush/scan_flush.tcl

# Via current of the grid, from the database's sign-off power analysis
$(1)-check-via-em: $(2)/6_final.odb | check-tools
	@$$(MAKE) --no-print-directory check-via-em check-via-em-bad VIA_EM_IR=$$(BUILD)/signoff/$$(DESIGN)_$(1)/ir \
	    VIA_EM_DB=$(2)/6_final.odb REPORTS=$(2)/reports VIA_EM_BAD=$(2)/checks/via_em
endef

$(eval $(call release13_checks,spare,$(SPARE_BUILD),$(ECO1_RTL),$(ECO1_BUILD)/synth.v,$(SPARE_REPORTS)/spare_scan.rpt,$(ECO1_BUILD)/stages,$(SPARE_BUILD)/checks/netlists/6_final.v))
$(eval $(call release13_checks,eco2,$(ECO2_BUILD),$(ECO2_RTL),$(ECO2_BUILD)/synth.v,$(ECO2_REPORTS)/6_1_eco2_scan.rpt,$(ECO2_BUILD)/stages,$(ECO2_BUILD)/checks/netlists/6_final_named.v))

# ECO 2's layout netlist with its four used spare flops named as the
# registers that they hold (checks/rename_spares.py), so that the
# equivalence check pairs them by name
$(ECO2_BUILD)/checks/netlists/6_final_named.v: $(ECO2_BUILD)/checks/netlists/6_final.v checks/rename_spares.py
	@python3 checks/rename_spares.py --netlist $< --map $(ECO2_REPORTS)/eco2_map.rpt --out $@

# ECO 2's synthesis and its four-state reset, against the twice-patched RTL
.PHONY: eco2-equiv eco2-equiv-synth eco2-reset-x
eco2-equiv: eco2-equiv-synth eco2-equiv-layout

eco2-equiv-synth: $(ECO2_BUILD)/synth.v | check-tools
	@DESIGN=$(DESIGN) EQUIV_SYNTH=$(SYNTH) EQUIV_CHECKER=$(EQUIV) EQUIV_ROOT=$(ECO2_BUILD)/checks/equiv \
	    EQUIV_RTL="$(ECO2_RTL)" EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_HINTS=$(ECO2_BUILD)/stages \
	    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(THREADS) EQUIV_PIN="$(PIN)" \
	    EQUIV_NAME=synth EQUIV_NETLIST=$(ECO2_BUILD)/synth.v EQUIV_SCAN=0 tclsh tools/equiv/equiv.tcl

eco2-reset-x: $(ECO2_BUILD)/synth.v | check-tools
	@$(ECO1_RESET_X_ENV) CHECK_LIST_RTL="$(ECO2_RTL)" CHECK_VIEW=rtl CHECK_RTL="$(ECO2_RTL)" \
	    CHECK_WORK=$(ECO2_BUILD)/checks/reset_x/rtl tclsh checks/reset_x/reset_x.tcl
	@$(ECO1_RESET_X_ENV) CHECK_LIST_RTL="$(ECO2_RTL)" CHECK_VIEW=netlist CHECK_NETLIST=$(ECO2_BUILD)/synth.v \
	    CHECK_REMOVED=$(ECO2_BUILD)/reports/synth_removed.txt CHECK_WORK=$(ECO2_BUILD)/checks/reset_x/synth \
	    tclsh checks/reset_x/reset_x.tcl

eco2-checks: eco2-equiv-synth eco2-reset-x

# Records of the two steps
# The spare base against release 1.2's final DEF (flow/lib/eco_record.py:
# no start cell moved, resized or removed; cells added and fill), the
# spares by type and region and the logic cells' distance to them
# (flow/lib/spare_record.py), with release 1.2's ten dead cells listed as
# spares. ECO 2 against the spare base: the same record (cells added must
# be 0) and the masks that changed (flow/lib/eco_layers.py). Each record
# fails on a moved start cell; the -bad targets show it on a copy with one
# cell moved by a site.
ECO1_DEAD = $(shell awk '/^Start cells left dead/{f=1;next} f&&NF==0{exit} f{print $$1}' $(ECO1_REPORTS)/eco1_diff.rpt 2>/dev/null)

.PHONY: spare-record spare-record-bad eco2-record eco2-record-bad eco2-gds-xor eco2-gds-xor-bad

spare-record: $(SPARE_BUILD)/6_final.def $(ECO1_BUILD)/6_final.def
	@python3 $(FLOW_DIR)/lib/eco_record.py --start $(ECO1_BUILD)/6_final.def \
	    --final $(SPARE_BUILD)/6_final.def --report $(SPARE_REPORTS)/spare_record.rpt
	@python3 $(FLOW_DIR)/lib/spare_record.py --spares $(SPARE_REPORTS)/spare_groups.tsv \
	    --def $(SPARE_BUILD)/6_final.def --regions $(DESIGN_BUILD)/members.tsv --dead $(ECO1_DEAD) \
	    --report $(SPARE_REPORTS)/spare_distance.rpt

spare-record-bad: $(SPARE_BUILD)/6_final.def $(ECO1_BUILD)/6_final.def
	@mkdir -p $(SPARE_BUILD)/checks/record
	@python3 checks/def_move_cell.py --def $(SPARE_BUILD)/6_final.def --name 'u_pktdec.diffuse_q$$_DFFE_PP1P_' \
	    --dx 480 --out $(SPARE_BUILD)/checks/record/moved.def
	@if python3 $(FLOW_DIR)/lib/eco_record.py --start $(ECO1_BUILD)/6_final.def \
	        --final $(SPARE_BUILD)/checks/record/moved.def --report $(SPARE_BUILD)/checks/record/moved.rpt \
	        > $(SPARE_BUILD)/checks/record/moved.log 2>&1; then \
	    echo "record bad input: a moved start cell passed, it must fail"; exit 1; \
	fi
	@echo "record bad input: a moved start cell fails as it should: $$(cat $(SPARE_BUILD)/checks/record/moved.log)"

eco2-record: $(ECO2_BUILD)/6_final.def $(SPARE_BUILD)/6_final.def
	@python3 $(FLOW_DIR)/lib/eco_record.py --start $(SPARE_BUILD)/6_final.def \
	    --final $(ECO2_BUILD)/6_final.def --report $(ECO2_REPORTS)/eco2_record.rpt
	@grep -q "^cells added, fill aside *0$$" $(ECO2_REPORTS)/eco2_record.rpt \
	    || { echo "eco2 record: ECO 2 added cells"; exit 1; }
	@python3 $(FLOW_DIR)/lib/eco_layers.py --start $(SPARE_BUILD)/6_final.def \
	    --final $(ECO2_BUILD)/6_final.def --report $(ECO2_REPORTS)/eco2_layers.rpt

eco2-record-bad: $(ECO2_BUILD)/6_final.def $(SPARE_BUILD)/6_final.def
	@mkdir -p $(ECO2_BUILD)/checks/record
	@python3 checks/def_move_cell.py --def $(ECO2_BUILD)/6_final.def --name 'u_pktdec.diffuse_q$$_DFFE_PP1P_' \
	    --dx 480 --out $(ECO2_BUILD)/checks/record/moved.def
	@if python3 $(FLOW_DIR)/lib/eco_record.py --start $(SPARE_BUILD)/6_final.def \
	        --final $(ECO2_BUILD)/checks/record/moved.def --report $(ECO2_BUILD)/checks/record/moved.rpt \
	        > $(ECO2_BUILD)/checks/record/moved.log 2>&1; then \
	    echo "record bad input: a moved cell passed, it must fail"; exit 1; \
	fi
	@echo "record bad input: a moved cell fails as it should: $$(cat $(ECO2_BUILD)/checks/record/moved.log)"

# Front-end layers and the contact layer of ECO 2's GDS equal the spare
# base's (checks/gds_xor.py); the -bad target adds one active square to a
# copy, which must fail.
eco2-gds-xor: $(ECO2_BUILD)/6_final.gds $(SPARE_BUILD)/6_final.gds
	@$(PIN) $(PYTHON) checks/gds_xor.py --start $(SPARE_BUILD)/6_final.gds --final $(ECO2_BUILD)/6_final.gds \
	    --top $(DESIGN) --report $(ECO2_REPORTS)/gds_xor.rpt | tail -n 1

eco2-gds-xor-bad: $(ECO2_BUILD)/6_final.gds $(SPARE_BUILD)/6_final.gds
	@mkdir -p $(ECO2_BUILD)/checks/xor
	@$(PIN) $(PYTHON) checks/gds_xor.py --start $(SPARE_BUILD)/6_final.gds --final $(ECO2_BUILD)/6_final.gds \
	    --top $(DESIGN) --bad $(ECO2_BUILD)/checks/xor/bad.gds
	@if $(PIN) $(PYTHON) checks/gds_xor.py --start $(SPARE_BUILD)/6_final.gds --final $(ECO2_BUILD)/checks/xor/bad.gds \
	        --top $(DESIGN) --report $(ECO2_BUILD)/checks/xor/bad.rpt > $(ECO2_BUILD)/checks/xor/bad.log 2>&1; then \
	    echo "gds xor bad input: a copy with an added active square passed, it must fail"; exit 1; \
	fi
	@echo "gds xor bad input: fails as it should: $$(tail -n 1 $(ECO2_BUILD)/checks/xor/bad.log)"

# Hand-off views of both steps, and the view check on them
.PHONY: spare-views spare-check-views eco2-views eco2-check-views eco2-check-views-bad \
        eco2-view-drivers eco2-view-drivers-bad
spare-views: $(SPARE_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(SPARE_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_spare VIEWS_BUILD=$(BUILD)/views_spare

spare-check-views: $(SPARE_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-views VIEWS_FROM=$(SPARE_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_spare VIEWS_BUILD=$(BUILD)/views_spare

eco2-views: $(ECO2_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO2_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco2 VIEWS_BUILD=$(BUILD)/views_eco2

eco2-check-views: $(ECO2_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-views VIEWS_FROM=$(ECO2_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco2 VIEWS_BUILD=$(BUILD)/views_eco2

eco2-check-views-bad: $(ECO2_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-views-bad VIEWS_FROM=$(ECO2_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco2 VIEWS_BUILD=$(BUILD)/views_eco2 \
	    VIEWS_TRIALS=$(BUILD)/views_eco2_test/bad

eco2-view-drivers: $(ECO2_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-view-drivers VIEWS_FROM=$(ECO2_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco2 VIEWS_BUILD=$(BUILD)/views_eco2

eco2-view-drivers-bad: $(ECO2_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-view-drivers-bad VIEWS_FROM=$(ECO2_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco2 VIEWS_BUILD=$(BUILD)/views_eco2

# Integration tables of release 1.3 (ECO 2 on the spare base)
# Sign-off's port figures of ECO 2's whole run (ECO2_PORTS_RUN names it),
# then the port and keep-out tables from ECO 2's views, as
# eco1-integration-tables does for release 1.2. Both tables are generated
# files (doc/integration_ports_eco2.rst, doc/integration_keepout_eco2.rst).
ECO2_PORTS_RUN ?=
ECO2_PORTS_TSV  = checks/views/signoff_ports_$(shell echo $(ECO2_PORTS_RUN) | tr A-Z a-z).tsv

.PHONY: eco2-integration-tables
eco2-integration-tables:
	$(if $(ECO2_PORTS_RUN),,$(error name ECO 2's run: make eco2-integration-tables ECO2_PORTS_RUN=Rn))
	python3 checks/views/signoff_ports.py --signoff $(BUILD)/signoff/$(DESIGN)_eco2 --run $(ECO2_PORTS_RUN) \
	    --out $(ECO2_PORTS_TSV)
	@$(MAKE) --no-print-directory integration-tables VIEWS_BUILD=$(BUILD)/views_eco2 \
	    INTEGRATION_DEF=$(ECO2_BUILD)/6_final.def INTEGRATION_RUN=$(ECO2_PORTS_RUN) \
	    INTEGRATION_SIGNOFF=$(ECO2_PORTS_TSV) INTEGRATION_PORTS=doc/integration_ports_eco2.rst \
	    INTEGRATION_KEEPOUT=doc/integration_keepout_eco2.rst

# ECO 2's new paths and the clocks of its spare flops (checks/eco_paths.tcl):
# each data pin that the plan drove anew, and each spare flop that it
# clocked, with the flow's extraction of the routed stage
ECO2_ENDS  = $(shell sed -n 's/^eco_connect {\(.*\)} D {.*}$$/\1\/D/p' $(ECO2_BUILD)/eco2_plan.tcl 2>/dev/null)
ECO2_FLOPS = $(shell sed -n 's/^eco_spare_clock {\([^}]*\)}.*$$/\1/p' $(ECO2_BUILD)/eco2_plan.tcl 2>/dev/null)

.PHONY: eco2-paths
eco2-paths: $(ECO2_BUILD)/6_final.odb | check-tools
	@$(eco2_ENV) CHECK_DB=$(ECO2_BUILD)/6_final.odb CHECK_SPEF=$(ECO2_BUILD)/6_2_eco2_route \
	    CHECK_ENDS='$(ECO2_ENDS)' CHECK_FLOPS='$(ECO2_FLOPS)' CHECK_REPORT=$(ECO2_REPORTS)/eco2_paths.rpt \
	    $(PNR_RUN) checks/eco_paths.tcl > $(ECO2_REPORTS)/eco2_paths.log 2>&1 \
	    || { tail -n 20 $(ECO2_REPORTS)/eco2_paths.log; exit 1; }
	@cat $(ECO2_REPORTS)/eco2_paths.rpt

# Picture of the spare base with its groups marked (doc/images/spare_base.png)
.PHONY: spare-picture
spare-picture: $(SPARE_BUILD)/6_final.def
	$(PIN) $(PYTHON) $(FLOW_DIR)/lib/spare_picture.py --def $(SPARE_BUILD)/6_final.def --lef $(LAYOUT_LEFS) \
	    --map $(PLATFORM_DIR)/sg13g2.map --spares $(SPARE_REPORTS)/spare_groups.tsv \
	    --out doc/images/spare_base.png --width 1200
