# ===========================================================================
# extra_drc.mk : the kit's extra DRC rules, run once on a whole final GDS
# ===========================================================================

# The top Makefile includes this file. It is no input of any stage's
# content key.
#
# A release of over 10,000 cells leaves the kit's extra rules
# (sg13g2_maximal.drc) out of sign-off. revb-extra-drc runs sign-off's
# own drc check, with the extra rules, in a configuration of its own
# (EXTRA_DRC_CONFIG, [decks] extra_rules = true), and then
# checks/extra_drc_summary.py, which tables the markers by rule and fails
# on any marker that checks/extra_drc_known.tsv does not classify.
#
#   make revb-extra-drc                        revision B (build/xtc_b/)
#   make revb-extra-drc EXTRA_DRC_CONFIG=signoff/xtc_r13_extra.toml \
#        EXTRA_DRC_OUT=$(BUILD)/signoff/xtc_r13_extra EXTRA_DRC_DB=$(BUILD)/xtc_eco2
#                                              the same on release 1.3
#   make extra-drc-summary                     the summary alone, on a finished run
#   make extra-drc-summary-bad                 the summary on a bad copy: must fail
#
# Time: release 1.3 took the time that the run record "The kit's extra DRC
# rules on release 1.3" gives, with 2 cores. With 2 cores sign-off runs
# the extra deck as one job on one core; with more it cuts the deck into
# six jobs, which take more memory side by side.

EXTRA_DRC_CONFIG  ?= signoff/xtc_b_extra.toml
EXTRA_DRC_OUT     ?= $(BUILD)/signoff/xtc_b_extra
EXTRA_DRC_DB      ?= $(BUILD)/xtc_b
EXTRA_DRC_CORES   ?= 2
EXTRA_DRC_KNOWN   ?= checks/extra_drc_known.tsv
EXTRA_DRC_REPORT  ?= $(EXTRA_DRC_OUT).summary.rpt
EXTRA_DRC_LEFS    ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
EXTRA_DRC_PYTHON  ?= $(or $(PYTHON_EXE),python3)
EXTRA_DRC_SUMMARY  = $(EXTRA_DRC_PYTHON) checks/extra_drc_summary.py --known $(EXTRA_DRC_KNOWN) \
                     --def $(EXTRA_DRC_DB)/6_final.def --lef $(EXTRA_DRC_LEFS) --top $(DESIGN)

.PHONY: revb-extra-drc extra-drc-summary extra-drc-summary-bad

# Sign-off exits 1 when the decks mark anything (SIGNOFF FAIL): the
# summary then judges the markers. Any other failure stops here, and a
# drc check that did not run to its end fails the summary. The built
# files are no prerequisites, so that this target never starts a layout
# stage: make revb (or the release's own target) builds them first.
revb-extra-drc:
	@for file in $(EXTRA_DRC_DB)/6_final.gds $(EXTRA_DRC_DB)/6_final.def; do \
	    test -f $$file || { echo "extra DRC: $$file is missing; build it first"; exit 1; }; done
	@mkdir -p $(dir $(EXTRA_DRC_OUT))
	@echo "extra DRC: $(EXTRA_DRC_CONFIG) on $(EXTRA_DRC_DB), log $(EXTRA_DRC_OUT).log"
	@start=$$(date +%s); \
	/usr/bin/time -v -o $(EXTRA_DRC_OUT).time $(PIN) $(SIGNOFF) run $(EXTRA_DRC_CONFIG) --only drc \
	    -j $(EXTRA_DRC_CORES) --out $(EXTRA_DRC_OUT) > $(EXTRA_DRC_OUT).log 2>&1; \
	status=$$?; tail -n 5 $(EXTRA_DRC_OUT).log; \
	echo "extra DRC: sign-off exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -le 1
	$(EXTRA_DRC_SUMMARY) --run $(EXTRA_DRC_OUT) --report $(EXTRA_DRC_REPORT)

extra-drc-summary:
	$(EXTRA_DRC_SUMMARY) --run $(EXTRA_DRC_OUT) --report $(EXTRA_DRC_REPORT)

# A bad copy of the run: its report and marker databases, with one marker
# of a rule that the table does not know. The summary must fail on it.
EXTRA_DRC_BAD = $(BUILD)/signoff/extra_drc_bad

extra-drc-summary-bad:
	@rm -rf $(EXTRA_DRC_BAD)
	$(EXTRA_DRC_PYTHON) checks/extra_drc_bad.py --run $(EXTRA_DRC_OUT) --out $(EXTRA_DRC_BAD)
	@if $(EXTRA_DRC_SUMMARY) --run $(EXTRA_DRC_BAD) --report $(EXTRA_DRC_BAD).summary.rpt \
	        > $(EXTRA_DRC_BAD).log 2>&1; then \
	    echo "extra-drc-summary-bad: the summary passed a marker that the table does not know"; exit 1; \
	fi
	@grep "match no row" $(EXTRA_DRC_BAD).log
	@echo "extra-drc-summary-bad: the summary failed on the bad copy, as it must"
