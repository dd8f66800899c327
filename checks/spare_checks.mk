# ===========================================================================
# spare_checks.mk : the spare rule of the own checks on bad copies
#                   (release 1.3, design review M-2)
# ===========================================================================

# The top Makefile includes this file after checks/eco1_checks.mk
# (ECO1_BUILD, and through checks/checks.mk SIM_GATE_FLAGS). It is no input
# of any stage's content key.

# The targets check and the scan flush take a scan flop whose name has the
# spare prefix and whose clock is tied as a spare, and fail on any other
# flop outside the chains; the hold share counts a spare delay cell with a
# tied input and an open output apart. checks/spare_bad.tcl makes three
# copies of a database with spares, one fault each (its header lists
# them), and these targets run the checks on them:
#   spare-check-targets-bad  the database passes; renamed and clocked fail
#                            with the MISS line that names the flop
#   spare-scan-flush-bad     the netlist passes; the netlists of renamed and
#                            clocked fail on the flop count and name the flop
#   spare-hold-share-bad     driving counts one hold cell more and one spare
#                            delay cell less than the database
# Each passes only when every case reads as stated.

# Inputs
# The spare base's final database, its layout netlist and its chain report,
# and the synthesized netlist whose cells the targets check counts (the
# spare base has release 1.2's function and synthesis). Any database with
# spares serves: give these on the command line.
SPARE_BUILD       ?= $(BUILD)/$(DESIGN)_spare
SPARE_BAD_DB      ?= $(SPARE_BUILD)/6_final.odb
SPARE_BAD_NETLIST ?= $(SPARE_BUILD)/checks/netlists/6_final.v
SPARE_BAD_CHAINS  ?= $(SPARE_BUILD)/reports/spare_scan.rpt
SPARE_BAD_SYNTH   ?= $(ECO1_BUILD)/synth.v
SPARE_BAD_WORK    ?= $(SPARE_BUILD)/checks/spare_bad
SPARE_BAD_COPIES   = $(SPARE_BAD_WORK)/renamed.odb $(SPARE_BAD_WORK)/clocked.odb \
                     $(SPARE_BAD_WORK)/driving.odb
SPARE_BAD_FAULTS   = $(SPARE_BAD_WORK)/faults.tsv

# A fault's names, from faults.tsv: $(call spare_fault,COPY,COLUMN)
spare_fault = $$(awk -F'\t' '$$1 == "$(1)" {print $$$(2)}' $(SPARE_BAD_FAULTS))

.PHONY: spare-bad-copies spare-check-targets-bad spare-scan-flush-bad spare-hold-share-bad

spare-bad-copies: $(SPARE_BAD_FAULTS)

$(SPARE_BAD_COPIES) $(SPARE_BAD_FAULTS) &: $(SPARE_BAD_DB) checks/spare_bad.tcl | check-tools
	@mkdir -p $(SPARE_BAD_WORK)
	@rm -f $(SPARE_BAD_FAULTS)
	@SPARE_BAD_DB=$(SPARE_BAD_DB) SPARE_BAD_WORK=$(SPARE_BAD_WORK) \
	    $(PNR_RUN) checks/spare_bad.tcl > $(SPARE_BAD_WORK)/spare_bad.log 2>&1 \
	    || { tail -n 20 $(SPARE_BAD_WORK)/spare_bad.log; exit 1; }
	@grep "^spare bad copies:" $(SPARE_BAD_WORK)/spare_bad.log

# Targets check
# The database itself must pass, so that a failure of a copy is its fault's.
SPARE_TARGETS = $(LAYOUT_ENV) NETLIST=$(SPARE_BAD_SYNTH)

spare-check-targets-bad: $(SPARE_BAD_FAULTS) $(SPARE_BAD_SYNTH) | check-tools
	@$(SPARE_TARGETS) CHECK_DB=$(SPARE_BAD_DB) CHECK_REPORT=$(SPARE_BAD_WORK)/targets_good.rpt \
	    $(PNR_RUN) checks/targets.tcl > $(SPARE_BAD_WORK)/targets_good.log 2>&1 \
	    || { echo "spare targets: $(SPARE_BAD_DB) fails, so its copies show nothing"; \
	         grep "MISS" $(SPARE_BAD_WORK)/targets_good.rpt; tail -n 5 $(SPARE_BAD_WORK)/targets_good.log; exit 1; }
	@grep "spare flops, clock tied" $(SPARE_BAD_WORK)/targets_good.rpt \
	    || { echo "spare targets: $(SPARE_BAD_DB) reports no spare flop"; exit 1; }
	@for copy in renamed clocked; do \
	    if [ $$copy = renamed ]; then \
	        flop="$(call spare_fault,renamed,3)"; expected="$$flop (clock tied, no spare prefix)"; \
	    else \
	        flop="$(call spare_fault,clocked,2)"; expected="$$flop (spare prefix, clock not tied)"; \
	    fi; \
	    [ -n "$$flop" ] || { echo "spare targets bad input: no row for $$copy in $(SPARE_BAD_FAULTS)"; exit 1; }; \
	    if $(SPARE_TARGETS) CHECK_DB=$(SPARE_BAD_WORK)/$$copy.odb CHECK_REPORT=$(SPARE_BAD_WORK)/targets_$$copy.rpt \
	            $(PNR_RUN) checks/targets.tcl > $(SPARE_BAD_WORK)/targets_$$copy.log 2>&1; then \
	        echo "spare targets bad input: $$copy passed, it must fail"; exit 1; \
	    fi; \
	    grep -F "MISS" $(SPARE_BAD_WORK)/targets_$$copy.rpt | grep -F -- "$$expected" > /dev/null \
	        || { echo "spare targets bad input: $$copy fails without naming $$expected"; \
	             grep "MISS" $(SPARE_BAD_WORK)/targets_$$copy.rpt; tail -n 5 $(SPARE_BAD_WORK)/targets_$$copy.log; exit 1; }; \
	    echo "spare targets bad input: $$copy fails as it should:"; \
	    grep "MISS" $(SPARE_BAD_WORK)/targets_$$copy.rpt; \
	done

# Scan flush
# The copies' netlists come from the project's netlist writer. The given
# netlist must pass. The netlist names a cell without the database's
# escapes before brackets, so the expected name drops its backslashes.
SPARE_FLUSH = CHECK_CHAIN_REPORT=$(SPARE_BAD_CHAINS) CHECK_SIM="$(SIM_RUN)" CHECK_SIM_FLAGS="$(SIM_GATE_FLAGS)"

$(SPARE_BAD_WORK)/%.v: $(SPARE_BAD_WORK)/%.odb | check-tools
	@DESIGN=$(DESIGN) FLOW_DIR=flow BLOCK_DIR=flow/$(DESIGN) FLOW_CORNERS=slow \
	    CHECK_DB=$< CHECK_NETLIST=$@ \
	    $(PNR_RUN) checks/scan_flush/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -n 20 $(@:.v=.log); exit 1; }

spare-scan-flush-bad: $(SPARE_BAD_WORK)/renamed.v $(SPARE_BAD_WORK)/clocked.v $(SPARE_BAD_NETLIST) \
                      $(SPARE_BAD_CHAINS) | check-tools
	@$(SPARE_FLUSH) CHECK_NETLIST=$(SPARE_BAD_NETLIST) CHECK_WORK=$(SPARE_BAD_WORK)/flush_good \
	    tclsh checks/scan_flush/scan_flush.tcl > $(SPARE_BAD_WORK)/flush_good.log 2>&1 \
	    || { echo "spare scan flush: $(SPARE_BAD_NETLIST) fails, so its copies show nothing"; \
	         tail -n 5 $(SPARE_BAD_WORK)/flush_good.log; exit 1; }
	@grep "spare flops, clock tied" $(SPARE_BAD_WORK)/flush_good.log \
	    || { echo "spare scan flush: $(SPARE_BAD_NETLIST) reports no spare flop"; exit 1; }
	@for copy in renamed clocked; do \
	    if [ $$copy = renamed ]; then \
	        flop="$(call spare_fault,renamed,3)"; expected="$$flop has a tied clock and no spare prefix"; \
	    else \
	        flop="$(call spare_fault,clocked,2)"; expected="$$flop has the spare prefix and a clock that is not tied"; \
	    fi; \
	    [ -n "$$flop" ] || { echo "spare scan flush bad input: no row for $$copy in $(SPARE_BAD_FAULTS)"; exit 1; }; \
	    expected=$$(printf '%s' "$$expected" | tr -d '\\'); \
	    if $(SPARE_FLUSH) CHECK_NETLIST=$(SPARE_BAD_WORK)/$$copy.v CHECK_WORK=$(SPARE_BAD_WORK)/flush_$$copy \
	            tclsh checks/scan_flush/scan_flush.tcl > $(SPARE_BAD_WORK)/flush_$$copy.log 2>&1; then \
	        echo "spare scan flush bad input: $$copy passed, it must fail"; exit 1; \
	    fi; \
	    { grep -F -- "$$expected" $(SPARE_BAD_WORK)/flush_$$copy.log \
	      && grep "scan flops, .*the chains hold" $(SPARE_BAD_WORK)/flush_$$copy.log \
	      && grep -x "SCAN FLUSH FAIL" $(SPARE_BAD_WORK)/flush_$$copy.log; } > /dev/null \
	        || { echo "spare scan flush bad input: $$copy fails without the flop count and $$expected"; \
	             tail -n 5 $(SPARE_BAD_WORK)/flush_$$copy.log; exit 1; }; \
	    echo "spare scan flush bad input: $$copy fails as it should:"; \
	    grep -e "^scan flush: .*spare" -e "the chains hold" $(SPARE_BAD_WORK)/flush_$$copy.log; \
	done

# Hold share
# The share stays under its limit with one cell more, so the copy does not
# fail: the figures show that the joined spare delay cell counts as a hold
# cell and no longer as a spare.

# A figure of a hold share report: $(call hold_figure,REPORT,LABEL)
hold_figure = $$(grep "^$(2)" $(1) | awk '{print $$NF}')

spare-hold-share-bad: $(SPARE_BAD_FAULTS) | check-tools
	@for copy in good driving; do \
	    db=$(SPARE_BAD_WORK)/$$copy.odb; [ $$copy = good ] && db=$(SPARE_BAD_DB); \
	    $(LAYOUT_ENV) CHECK_DB=$$db CHECK_REPORT=$(SPARE_BAD_WORK)/hold_$$copy.rpt \
	        $(PNR_RUN) checks/hold_share.tcl > $(SPARE_BAD_WORK)/hold_$$copy.log 2>&1 \
	        || { echo "spare hold share: $$copy fails"; tail -n 12 $(SPARE_BAD_WORK)/hold_$$copy.log; exit 1; }; \
	done
	@good_hold=$(call hold_figure,$(SPARE_BAD_WORK)/hold_good.rpt,hold cells); \
	good_spare=$(call hold_figure,$(SPARE_BAD_WORK)/hold_good.rpt,spare delay cells); \
	bad_hold=$(call hold_figure,$(SPARE_BAD_WORK)/hold_driving.rpt,hold cells); \
	bad_spare=$(call hold_figure,$(SPARE_BAD_WORK)/hold_driving.rpt,spare delay cells); \
	echo "spare hold share: hold cells $$good_hold and $$bad_hold, spare delay cells $${good_spare:-none} and $${bad_spare:-none}"; \
	if [ -z "$$good_hold" ] || [ -z "$$bad_hold" ] || [ -z "$$good_spare" ]; then \
	    echo "spare hold share: a figure is missing from the reports"; exit 1; \
	fi; \
	if [ "$$bad_hold" -ne $$((good_hold + 1)) ] || [ "$${bad_spare:-0}" -ne $$((good_spare - 1)) ]; then \
	    echo "spare hold share bad input: $(call spare_fault,driving,2) is not counted as a hold cell"; exit 1; \
	fi; \
	echo "spare hold share bad input: $(call spare_fault,driving,2), joined to $(call spare_fault,driving,3), counts as a hold cell as it should"
