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

.PHONY: scan-flush reset-x reset-x-rtl reset-x-synth hold-full hold-full-bad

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
