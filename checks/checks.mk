# ===========================================================================
# checks.mk : equivalence, scan flush and reset checks, and the proof of
#             the hold register's full-flag reset
# ===========================================================================

# The top Makefile includes this file after tools/tools.mk and the flow.
# It sets DESIGN, BUILD, DESIGN_BUILD, RTL, KIT and MACROS.

# Folders and stage
# Scratch work goes under BUILD/checks. LAYOUT_STAGE names the layout
# database whose netlist the scan flush and the layout equivalence read:
# the final one by default, 3_place while the flow ends at placement.
CHECKS_BUILD   = $(BUILD)/checks
LAYOUT_STAGE  ?= 6_final
LAYOUT_NETLIST = $(CHECKS_BUILD)/netlists/$(LAYOUT_STAGE).v
SCAN_REPORT    = $(DESIGN_BUILD)/reports/3_place_scan.rpt
YOSYS         ?= yosys

include tools/equiv/equiv.mk

.PHONY: scan-flush reset-x reset-x-rtl reset-x-synth hold-full hold-full-bad \
        check-via-em check-via-em-bad check-route-watch check-route-gate

# Layout netlist
# Written from the database by the router, without fill or tap cells.
$(CHECKS_BUILD)/netlists/%.v: $(DESIGN_BUILD)/%.odb | check-tools
	@mkdir -p $(dir $@)
	@DESIGN=$(DESIGN) FLOW_DIR=flow BLOCK_DIR=flow/$(DESIGN) FLOW_CORNERS=slow \
	    CHECK_DB=$< CHECK_NETLIST=$@ \
	    $(PNR_RUN) checks/scan_flush/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -n 20 $(@:.v=.log); exit 1; }

# Scan flush
# A pattern through all eight chains of the layout netlist, each held to
# its length in the chain report.
scan-flush: $(LAYOUT_NETLIST) $(SCAN_REPORT) | check-tools
	@CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_CHAIN_REPORT=$(SCAN_REPORT) \
	    CHECK_WORK=$(CHECKS_BUILD)/scan_flush/$(LAYOUT_STAGE) \
	    CHECK_SIM="$(SIM_RUN)" CHECK_SIM_FLAGS="$(SIM_GATE_FLAGS)" \
	    tclsh checks/scan_flush/scan_flush.tcl

# Reset in four states
# The RTL and the synthesized netlist, each against the reset registers of
# the RTL under rtl/.
RESET_X_ENV = CHECK_LIST_RTL="$(RTL)" CHECK_SIM="$(SIM_RUN)" CHECK_SIM_FLAGS="$(SIM_GATE_FLAGS)" \
              CHECK_YOSYS="$(PIN) $(YOSYS)"

reset-x: reset-x-rtl reset-x-synth

reset-x-rtl: | check-tools
	@$(RESET_X_ENV) CHECK_VIEW=rtl CHECK_RTL="$(RTL)" CHECK_WORK=$(CHECKS_BUILD)/reset_x/rtl \
	    tclsh checks/reset_x/reset_x.tcl

reset-x-synth: $(DESIGN_BUILD)/synth.v | check-tools
	@$(RESET_X_ENV) CHECK_VIEW=netlist CHECK_NETLIST=$< \
	    CHECK_REMOVED=$(DESIGN_BUILD)/reports/synth_removed.txt \
	    CHECK_WORK=$(CHECKS_BUILD)/reset_x/synth \
	    tclsh checks/reset_x/reset_x.tcl

# Formal proof
# sby runs one solver for each run; it finds Yosys and the solver on PATH.
# Kept here rather than in tools/tools.mk, which is an input of synthesis's
# content key.
FORMAL     = sby
FORMAL_RUN = $(PIN) $(FORMAL)

# Full flag of the hold register
# A formal proof on xtc_pktdec alone: the block as it stands and a copy
# whose hold_full_q has no reset give the same outputs out of reset
# (checks/hold_full/hold_full.tcl). hold-full-bad runs the same check on
# two copies that do change an output, which it must find. Both read the
# RTL alone and take seconds.
HOLD_FULL_ENV = CHECK_RTL="$(RTL)" CHECK_SBY="$(FORMAL_RUN)" CHECK_TIMEOUT_S=600 \
                CHECK_WORK=$(CHECKS_BUILD)/hold_full

hold-full:
	@$(HOLD_FULL_ENV) CHECK_CASES=no_reset tclsh checks/hold_full/hold_full.tcl

hold-full-bad:
	@$(HOLD_FULL_ENV) CHECK_CASES="full_at_reset ready_unreset" tclsh checks/hold_full/hold_full.tcl

# Via current of the power grid
# Each supply's via currents from sign-off's power analysis of the workload
# (its ir folder, VIA_EM_IR) against the technology LEF's limit for the
# via's cuts (checks/via_em.py). Runs after make signoff.
VIA_EM_IR ?= $(BUILD)/signoff/$(DESIGN)/ir
VIA_EM_DB ?= $(DESIGN_BUILD)/6_final.odb
TECH_LEF   = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

check-via-em: $(VIA_EM_DB) | check-tools
	@mkdir -p $(REPORTS)
	@$(LAYOUT_ENV) CHECK_DB=$(VIA_EM_DB) CHECK_REPORT=$(REPORTS)/grid_vias.tsv \
	    $(PNR_RUN) checks/via_dump.tcl > $(REPORTS)/grid_vias.log 2>&1 \
	    || { tail -n 20 $(REPORTS)/grid_vias.log; exit 1; }
	@$(PYTHON) checks/via_em.py --lef $(TECH_LEF) --vias $(REPORTS)/grid_vias.tsv \
	    --current VDD=$(VIA_EM_IR)/VDD.current.csv --current VSS=$(VIA_EM_IR)/VSS.current.csv \
	    --report $(REPORTS)/via_em.rpt

# The via current check on two bad inputs, which it must fail: VDD's
# currents 100 times the workload's, and a via table with a cut count lost.
VIA_EM_BAD = $(BUILD)/checks/via_em

check-via-em-bad: check-via-em
	@mkdir -p $(VIA_EM_BAD)
	@awk -F, 'BEGIN {OFS = FS} NR > 1 {$$7 = $$7 * 100} {print}' $(VIA_EM_IR)/VDD.current.csv \
	    > $(VIA_EM_BAD)/VDD_x100.csv
	@awk -F'\t' 'BEGIN {OFS = FS} NR == 1 {NF = 8} {print}' $(REPORTS)/grid_vias.tsv > $(VIA_EM_BAD)/short_line.tsv
	@if $(PYTHON) checks/via_em.py --lef $(TECH_LEF) --vias $(REPORTS)/grid_vias.tsv \
	        --current VDD=$(VIA_EM_BAD)/VDD_x100.csv --report $(VIA_EM_BAD)/x100.rpt > /dev/null; then \
	    echo "via current bad input: currents x100 passed, it must fail"; exit 1; \
	fi
	@echo "via current bad input: currents x100 fail as they should: $$(grep 'vias over their limit' $(VIA_EM_BAD)/x100.rpt)"
	@if $(PYTHON) checks/via_em.py --lef $(TECH_LEF) --vias $(VIA_EM_BAD)/short_line.tsv \
	        --current VDD=$(VIA_EM_IR)/VDD.current.csv --report $(VIA_EM_BAD)/short.rpt > $(VIA_EM_BAD)/short.log 2>&1; then \
	    echo "via current bad input: a short line passed, it must fail"; exit 1; \
	fi
	@echo "via current bad input: a short line fails as it should: $$(tail -n 1 $(VIA_EM_BAD)/short.log)"

# The route watcher on two logs made from recorded counts: run R13a's
# first ten passes, which stalled between 882 and 967 and must be
# stopped, and run R8's passes to 0, which must run to their end.
WATCH_BAD    = $(BUILD)/checks/route_watch
R13A_PASSES  = 31573 33295 18178 13011 8446 1418 909 882 967 882
R8_PASSES    = 8904 1612 999 364 225 65 0 0 0 0 0

check-route-watch:
	@mkdir -p $(WATCH_BAD)
	@rm -f $(WATCH_BAD)/*.stop
	@for count in $(R13A_PASSES); do \
	    echo "[INFO DRT-0195] Start 0th optimization iteration."; \
	    echo "[INFO DRT-0199]   Number of violations = $$count."; \
	done > $(WATCH_BAD)/r13a.log
	@{ for count in $(R8_PASSES); do \
	    echo "[INFO DRT-0195] Start 0th optimization iteration."; \
	    echo "[INFO DRT-0199]   Number of violations = $$count."; \
	  done; echo "[INFO DRT-0198] Complete detail routing."; } > $(WATCH_BAD)/r8.log
	@timeout 60 $(PYTHON) $(FLOW_DIR)/lib/route_watch.py --log $(WATCH_BAD)/r13a.log --stop $(WATCH_BAD)/r13a.stop \
	    --report $(WATCH_BAD)/r13a.rpt --poll 0.05 > /dev/null \
	    || { echo "route watch: did not stop R13a's passes"; exit 1; }
	@test -f $(WATCH_BAD)/r13a.stop || { echo "route watch: R13a's passes not stopped"; exit 1; }
	@echo "route watch: R13a's passes stopped as they should: $$(cat $(WATCH_BAD)/r13a.stop)"
	@timeout 60 $(PYTHON) $(FLOW_DIR)/lib/route_watch.py --log $(WATCH_BAD)/r8.log --stop $(WATCH_BAD)/r8.stop \
	    --report $(WATCH_BAD)/r8.rpt --poll 0.05 > /dev/null
	@test ! -f $(WATCH_BAD)/r8.stop || { echo "route watch: R8's passes were stopped, they must run"; exit 1; }
	@echo "route watch: R8's passes ran to their end as they should"

# The route gate's reading of the router's overflow figures on three
# recorded texts (checks/route_gate/cases.tcl): R13o's passes, R13g's 75
# edges short of tracks stop it, and a text with no figure is an error.
check-route-gate:
	@tclsh checks/route_gate/cases.tcl
