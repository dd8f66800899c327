# ===========================================================================
# power.mk : power split of a sign-off run by kind and by unit
# ===========================================================================

# The top Makefile includes this file after tools/tools.mk and
# flow/flow.mk (KIT, MACROS, PIN, FLOW_DIR). make power-split reads a
# whole sign-off run's per-instance power table (typical corner) and the
# layout's final DEF, and writes doc/power_<run>.rst (generated; the
# floorplan and clocking document includes it) and a text report beside
# the other reports. The defaults are release 1.3's (run R20); revision B's
# run is split by naming its folder, DEF and run.
POWER_SIGNOFF ?= $(BUILD)/signoff/xtc_eco2
POWER_DEF     ?= $(BUILD)/xtc_eco2/6_final.def
POWER_RUN     ?= R20
POWER_NAME     = $(shell echo $(POWER_RUN) | tr A-Z a-z)
POWER_REPORTS  = $(BUILD)/reports
POWER_LIBERTY  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_SPLIT    = $(PIN) python3 $(FLOW_DIR)/lib/power_split.py $(addprefix --liberty ,$(POWER_LIBERTY))

# The generated file's header names the command as given: the run and
# every folder set on the command line.
POWER_GIVEN    = $(foreach name,POWER_SIGNOFF POWER_DEF,$(if $(filter command line,$(origin $(name))),$(name)=$($(name))))
POWER_COMMAND  = $(strip make power-split POWER_RUN=$(POWER_RUN) $(POWER_GIVEN))

.PHONY: power-split power-split-bad

power-split:
	@mkdir -p $(POWER_REPORTS)
	$(POWER_SPLIT) --signoff $(POWER_SIGNOFF) --def $(POWER_DEF) --run $(POWER_RUN) \
	    --report $(POWER_REPORTS)/power_split_$(POWER_NAME).rpt --rst doc/power_$(POWER_NAME).rst \
	    --command "$(POWER_COMMAND)"

# The split on four bad copies of the sign-off folder: one table line with
# a column cut, one instance renamed (not in the layout), one instance's
# total raised by 1 mW, and no table at all. Each must fail, with its own
# message; a pass or another failure fails the target.
POWER_BAD = $(BUILD)/checks/power_split

power-split-bad:
	@for trial in column instance total missing; do \
	    rm -rf $(POWER_BAD)/$$trial; mkdir -p $(POWER_BAD)/$$trial/power; \
	    cp $(POWER_SIGNOFF)/report.json $(POWER_BAD)/$$trial/; \
	done
	@awk 'BEGIN {FS = OFS = "\t"} NR == 1000 {NF = 5} {print}' \
	    $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/column/power/instances.tsv
	@awk 'BEGIN {FS = OFS = "\t"} NR == 1000 {$$1 = $$1 "_renamed"} {print}' \
	    $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/instance/power/instances.tsv
	@awk 'BEGIN {FS = OFS = "\t"} NR == 1000 {$$6 = sprintf("%.9g", $$6 + 0.001)} {print}' \
	    $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/total/power/instances.tsv
	@for trial in column instance total missing; do \
	    case $$trial in \
	        column) want='not the columns';; instance) want='table instances not in the layout';; \
	        total) want='the table gives power_mw';; missing) want='cannot read';; \
	    esac; \
	    if $(POWER_SPLIT) --signoff $(POWER_BAD)/$$trial --def $(POWER_DEF) --run bad \
	           --report $(POWER_BAD)/$$trial.rpt --rst $(POWER_BAD)/$$trial.rst --command bad \
	           > $(POWER_BAD)/$$trial.log 2>&1; then \
	        echo "power split bad input: $$trial passed, it must fail"; exit 1; \
	    fi; \
	    grep -q "$$want" $(POWER_BAD)/$$trial.log \
	        || { echo "power split bad input: $$trial failed otherwise:"; tail -n 3 $(POWER_BAD)/$$trial.log; exit 1; }; \
	    echo "power split bad input: $$trial fails as it should: $$(tail -n 1 $(POWER_BAD)/$$trial.log)"; \
	done
