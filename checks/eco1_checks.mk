# ===========================================================================
# eco1_checks.mk : the project's own checks on release 1.2 (ECO 1)
# ===========================================================================

# The top Makefile includes this file after flow/eco1.mk (ECO1_BUILD,
# ECO1_RTL, ECO1_REPORTS) and checks/checks.mk (EQUIV_LIBS, SIM_GATE_FLAGS).
# It is no input of any stage's content key.

# The same scripts as release 1.1's checks (backend.mk, checks/checks.mk,
# tools/equiv/equiv.mk), given the ECO's database, netlists, RTL and
# reports. Scratch work goes under ECO1_CHECKS.
ECO1_CHECKS  = $(ECO1_BUILD)/checks
ECO1_NETLIST = $(ECO1_CHECKS)/netlists/6_final.v
ECO1_SCAN    = $(ECO1_REPORTS)/6_1_eco1_scan.rpt
ECO1_CHECK_ENV = $(LAYOUT_ENV) RESULTS=$(ECO1_BUILD) REPORTS=$(ECO1_REPORTS)

.PHONY: eco1-checks eco1-check-targets eco1-check-clock eco1-check-hold eco1-check-tm2 \
        eco1-equiv eco1-equiv-synth eco1-equiv-layout eco1-scan-flush eco1-reset-x \
        eco1-check-via-em

eco1-checks: eco1-check-targets eco1-check-clock eco1-check-hold eco1-check-tm2 \
             eco1-equiv eco1-scan-flush eco1-reset-x

# Targets: pins, chains and layers of the final database; utilization as
# the ECO's synthesis and the final cells give it.
eco1-check-targets: $(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/synth.v | check-tools
	@$(ECO1_CHECK_ENV) CHECK_DB=$(ECO1_BUILD)/6_final.odb CHECK_REPORT=$(ECO1_REPORTS)/targets.rpt \
	    NETLIST=$(ECO1_BUILD)/synth.v $(PNR_RUN) checks/targets.tcl > $(ECO1_REPORTS)/targets.log 2>&1 \
	    || { cat $(ECO1_REPORTS)/targets.rpt; tail -n 30 $(ECO1_REPORTS)/targets.log; exit 1; }
	@cat $(ECO1_REPORTS)/targets.rpt

# Clock report: each macro's clock advance inside its window, slow and fast
eco1-check-clock: $(ECO1_BUILD)/6_final.odb | check-tools
	@$(ECO1_CHECK_ENV) FLOW_CORNERS="slow typ fast" CHECK_DB=$< CHECK_REPORT=$(ECO1_REPORTS)/clock.rpt \
	    $(PNR_RUN) checks/clock_report.tcl > $(ECO1_REPORTS)/clock.log 2>&1 \
	    || { tail -n 40 $(ECO1_REPORTS)/clock.log; exit 1; }
	@cat $(ECO1_REPORTS)/clock.rpt

# Hold-buffer share under 2%
eco1-check-hold: $(ECO1_BUILD)/6_final.odb | check-tools
	@$(ECO1_CHECK_ENV) CHECK_DB=$< CHECK_REPORT=$(ECO1_REPORTS)/hold_share.rpt \
	    $(PNR_RUN) checks/hold_share.tcl > $(ECO1_REPORTS)/hold_share.log 2>&1 \
	    || { tail -n 20 $(ECO1_REPORTS)/hold_share.log; exit 1; }
	@cat $(ECO1_REPORTS)/hold_share.rpt

# No shape on TopMetal2
eco1-check-tm2: $(ECO1_BUILD)/6_final.gds
	@$(PYTHON) checks/tm2_check.py --gds $< --top $(DESIGN) --report $(ECO1_REPORTS)/tm2.rpt

# Layout netlist, without fill and tap cells
$(ECO1_NETLIST): $(ECO1_BUILD)/6_final.odb | check-tools
	@mkdir -p $(dir $@)
	@DESIGN=$(DESIGN) FLOW_DIR=flow BLOCK_DIR=flow/$(DESIGN) FLOW_CORNERS=slow \
	    CHECK_DB=$< CHECK_NETLIST=$@ \
	    $(PNR_RUN) checks/scan_flush/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -n 20 $(@:.v=.log); exit 1; }

# Equivalence with the patched RTL: the ECO's synthesis, and its final
# netlist with scan_en at 0 and scan_out off both sides.
ECO1_EQUIV_ENV = DESIGN=$(DESIGN) EQUIV_SYNTH=$(SYNTH) EQUIV_CHECKER=$(EQUIV) \
                 EQUIV_ROOT=$(ECO1_CHECKS)/equiv EQUIV_RTL="$(ECO1_RTL)" \
                 EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_HINTS=$(ECO1_BUILD)/stages \
                 EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(THREADS) EQUIV_PIN="$(PIN)"

eco1-equiv: eco1-equiv-synth eco1-equiv-layout

eco1-equiv-synth: $(ECO1_BUILD)/synth.v | check-tools
	@$(ECO1_EQUIV_ENV) EQUIV_NAME=synth EQUIV_NETLIST=$< EQUIV_SCAN=0 tclsh tools/equiv/equiv.tcl

eco1-equiv-layout: $(ECO1_NETLIST) | check-tools
	@$(ECO1_EQUIV_ENV) EQUIV_NAME=6_final EQUIV_NETLIST=$< EQUIV_SCAN=1 tclsh tools/equiv/equiv.tcl

# Scan flush through all eight chains, each held to its length in the
# chain report that the ECO stage wrote
eco1-scan-flush: $(ECO1_NETLIST) $(ECO1_BUILD)/6_1_eco1.odb | check-tools
	@CHECK_NETLIST=$(ECO1_NETLIST) CHECK_CHAIN_REPORT=$(ECO1_SCAN) \
	    CHECK_WORK=$(ECO1_CHECKS)/scan_flush/6_final \
	    CHECK_SIM="$(SIM_RUN)" CHECK_SIM_FLAGS="$(SIM_GATE_FLAGS)" \
	    tclsh checks/scan_flush/scan_flush.tcl

# Reset in four states: the patched RTL and the ECO's synthesis, each
# against the reset registers of the patched RTL
ECO1_RESET_X_ENV = CHECK_LIST_RTL="$(ECO1_RTL)" CHECK_SIM="$(SIM_RUN)" CHECK_SIM_FLAGS="$(SIM_GATE_FLAGS)" \
                   CHECK_YOSYS="$(PIN) $(YOSYS)"

eco1-reset-x: $(ECO1_BUILD)/synth.v | check-tools
	@$(ECO1_RESET_X_ENV) CHECK_VIEW=rtl CHECK_RTL="$(ECO1_RTL)" CHECK_WORK=$(ECO1_CHECKS)/reset_x/rtl \
	    tclsh checks/reset_x/reset_x.tcl
	@$(ECO1_RESET_X_ENV) CHECK_VIEW=netlist CHECK_NETLIST=$(ECO1_BUILD)/synth.v \
	    CHECK_REMOVED=$(ECO1_BUILD)/reports/synth_removed.txt CHECK_WORK=$(ECO1_CHECKS)/reset_x/synth \
	    tclsh checks/reset_x/reset_x.tcl

# Via current of the grid, from the ECO's sign-off power analysis; and the
# same check on the two bad inputs of release 1.1's check-via-em-bad.
ECO1_IR = $(BUILD)/signoff/$(DESIGN)_eco1/ir

eco1-check-via-em: $(ECO1_BUILD)/6_final.odb | check-tools
	@$(MAKE) --no-print-directory check-via-em check-via-em-bad VIA_EM_IR=$(ECO1_IR) \
	    VIA_EM_DB=$(ECO1_BUILD)/6_final.odb REPORTS=$(ECO1_REPORTS) VIA_EM_BAD=$(ECO1_CHECKS)/via_em

# Record of the change
# Cells kept, moved, resized, removed and added, fill removed and added,
# nets added and routed anew, from release 1.1's final DEF and the ECO's
# (flow/lib/eco_record.py). It fails when a start cell moved, changed or
# went away; eco1-record-bad runs it on a copy of the ECO's DEF with one
# start cell moved by one site, which it must fail.
eco1-record: $(ECO1_BUILD)/6_final.def $(DESIGN_BUILD)/6_final.def
	@python3 $(FLOW_DIR)/lib/eco_record.py --start $(DESIGN_BUILD)/6_final.def \
	    --final $(ECO1_BUILD)/6_final.def --report $(ECO1_REPORTS)/eco1_record.rpt

eco1-record-bad: $(ECO1_BUILD)/6_final.def $(DESIGN_BUILD)/6_final.def
	@mkdir -p $(ECO1_CHECKS)/record
	@python3 checks/def_move_cell.py --def $(ECO1_BUILD)/6_final.def --name 'u_cdiff.s5_sol$$_DFF_PP0_' \
	    --dx 480 --out $(ECO1_CHECKS)/record/moved.def
	@if python3 $(FLOW_DIR)/lib/eco_record.py --start $(DESIGN_BUILD)/6_final.def \
	        --final $(ECO1_CHECKS)/record/moved.def --report $(ECO1_CHECKS)/record/moved.rpt \
	        > $(ECO1_CHECKS)/record/moved.log 2>&1; then \
	    echo "record bad input: a moved start cell passed, it must fail"; exit 1; \
	fi
	@echo "record bad input: a moved start cell fails as it should: $$(cat $(ECO1_CHECKS)/record/moved.log)"

.PHONY: eco1-record eco1-record-bad eco1-views eco1-check-views eco1-check-views-bad

# Hand-off views of release 1.2, and the view check on them
ECO1_VIEWS = $(BUILD)/views_eco1

eco1-views: $(ECO1_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO1_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco1 VIEWS_BUILD=$(ECO1_VIEWS)

eco1-check-views: $(ECO1_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-views VIEWS_FROM=$(ECO1_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco1 VIEWS_BUILD=$(ECO1_VIEWS)

eco1-check-views-bad: $(ECO1_BUILD)/6_final.odb
	@$(MAKE) --no-print-directory check-views-bad VIEWS_FROM=$(ECO1_BUILD)/6_final VIEWS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)_eco1 VIEWS_BUILD=$(ECO1_VIEWS) \
	    VIEWS_TRIALS=$(BUILD)/views_eco1_test/bad

# Residue loop's clear select before and after the ECO (design review E-2):
# the worst slow-corner setup path from s5_sol into left_half_q on release
# 1.1's final database, and from s5_clear_left on the ECO's,
# each with the flow's extraction of its last stage. In the ECO s5_sol no
# longer reaches the loop.
.PHONY: eco1-loop
eco1-loop: $(ECO1_BUILD)/6_final.odb
	@$(LAYOUT_ENV) CHECK_DB=$(DESIGN_BUILD)/6_final.odb CHECK_SPEF=$(DESIGN_BUILD)/5_2_eco \
	    CHECK_FROM='u_cdiff.s5_sol$$_DFF_PP0_' CHECK_REPORT=$(ECO1_REPORTS)/loop_before.rpt \
	    $(PNR_RUN) checks/loop_slack.tcl > $(ECO1_REPORTS)/loop_before.log 2>&1 \
	    || { tail -n 20 $(ECO1_REPORTS)/loop_before.log; exit 1; }
	@$(LAYOUT_ENV) CHECK_DB=$(ECO1_BUILD)/6_final.odb CHECK_SPEF=$(ECO1_LAST) \
	    CHECK_FROM='u_cdiff.s5_clear_left$$_DFF_PP0_' CHECK_REPORT=$(ECO1_REPORTS)/loop_after.rpt \
	    $(PNR_RUN) checks/loop_slack.tcl > $(ECO1_REPORTS)/loop_after.log 2>&1 \
	    || { tail -n 20 $(ECO1_REPORTS)/loop_after.log; exit 1; }
	@head -n 3 $(ECO1_REPORTS)/loop_before.rpt | tail -n 1
	@head -n 3 $(ECO1_REPORTS)/loop_after.rpt | tail -n 1

# Integration tables of release 1.2
# Sign-off's port figures of the ECO's whole run (ECO1_PORTS_RUN names it),
# then the port and keep-out tables from the ECO's views, as make
# signoff-ports and make integration-tables do for release 1.1. Both
# tables are generated files (doc/integration_ports_eco1.rst,
# doc/integration_keepout_eco1.rst).
ECO1_PORTS_RUN ?=
ECO1_PORTS_TSV  = checks/views/signoff_ports_$(shell echo $(ECO1_PORTS_RUN) | tr A-Z a-z).tsv

.PHONY: eco1-integration-tables
eco1-integration-tables:
	$(if $(ECO1_PORTS_RUN),,$(error name the ECO's run: make eco1-integration-tables ECO1_PORTS_RUN=Rn))
	python3 checks/views/signoff_ports.py --signoff $(BUILD)/signoff/$(DESIGN)_eco1 --run $(ECO1_PORTS_RUN) \
	    --out $(ECO1_PORTS_TSV)
	@$(MAKE) --no-print-directory integration-tables VIEWS_BUILD=$(ECO1_VIEWS) \
	    INTEGRATION_DEF=$(ECO1_BUILD)/6_final.def INTEGRATION_RUN=$(ECO1_PORTS_RUN) \
	    INTEGRATION_SIGNOFF=$(ECO1_PORTS_TSV) INTEGRATION_PORTS=doc/integration_ports_eco1.rst \
	    INTEGRATION_KEEPOUT=doc/integration_keepout_eco1.rst
