# ===========================================================================
# dropin_checks.mk : revision B's hand-off views against release 1.3's
# ===========================================================================

# The top Makefile includes this file after flow/views.mk (VIEWS_CORNERS)
# and tools/tools.mk (PIN). It is no input of any stage's content key.

# The targets build no view: make views VIEWS_FROM=... VIEWS_BUILD=$(NEW_VIEWS)
# writes the new side first, and make eco2-views the reference side.
#   revb-lef-compare        the LEF abstract: size, pins and their order,
#                           each pin's direction, use and port shapes
#                           exactly; fails on any of these
#   revb-lef-compare-bad    faulty copies of the new LEF: each fails for its
#                           own reason, and one with a shrunk obstruction
#                           passes with notes
#   revb-lib-windows        the Liberty views at each corner: every pin's
#                           figures listed where they differ by more than
#                           the tolerance, and the window table of
#                           WINDOWS_RST; fails on a missing pin, arc or
#                           corner file and on an unparsed table
#   revb-lib-windows-bad    faulty copies of the new Liberty views, each of
#                           which must fail for its own reason
# Another pair of views is compared by naming both folders, for example
# REF_VIEWS=$(BUILD)/views_eco2 NEW_VIEWS=$(BUILD)/views_eco1.

# Views and reports
REF_VIEWS    ?= $(BUILD)/views_eco2
NEW_VIEWS    ?= $(BUILD)/views_b
DROPIN_CHECK ?= $(NEW_VIEWS)/check
DROPIN_BAD    = $(DROPIN_CHECK)/dropin_bad
WINDOWS_RST  ?= doc/integration_windows_b.rst

# Names of both sides in the generated table, and the runs whose views
# they are. Release 1.3's views were written in run R35a on its whole
# sign-off run of ECO 2's layout of run R20. The new side's run must be
# named.
DROPIN_REF_NAME ?= Release 1.3
DROPIN_NEW_NAME ?= Revision B
DROPIN_REF_RUN  ?= run R35a
DROPIN_NEW_RUN  ?=

# Tolerance of the listed differences
# 5 ps is a tenth of the hold uncertainty (50 ps), the smallest margin
# that the chip's timing adds at the ports. 0.2 fF is about a tenth of the
# smallest pin capacitance of release 1.3's views (1.7 fF, pix_out_data[11]
# at the fast corner), and two steps of the 0.1 fF that the views print.
DROPIN_TOL_NS ?= 0.005
DROPIN_TOL_PF ?= 0.0002

# Faulty copies: the pin that is moved or removed
DROPIN_BAD_PIN     ?= pix_in_data[0]
DROPIN_BAD_LIB_PIN ?= pix_out_sof
DROPIN_TECH_LEF     = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

LEF_COMPARE = $(PIN) python3 checks/views/lef_compare.py --ref $(REF_VIEWS)/$(DESIGN).lef
LIB_WINDOWS = $(PIN) python3 checks/views/lib_windows.py --ref-dir $(REF_VIEWS) --design $(DESIGN) \
              --ref-name '$(DROPIN_REF_NAME)' --new-name '$(DROPIN_NEW_NAME)' \
              --ref-run '$(DROPIN_REF_RUN)' --new-run '$(DROPIN_NEW_RUN)' \
              --tol-ns $(DROPIN_TOL_NS) --tol-pf $(DROPIN_TOL_PF)

# Expected outcome of a faulty copy
# Passes only when the command exits with the status given and its output
# holds the phrase. Usage in a recipe:
#   $(call dropin_expect,CASE,EXIT STATUS,PHRASE,COMMAND)
define dropin_expect
	@$(4) > $(DROPIN_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(2) ] || ! grep -q -F -- '$(3)' $(DROPIN_BAD)/$(1).log; then \
	    echo "$(1): exit $$status, where exit $(2) with '$(3)' was expected"; cat $(DROPIN_BAD)/$(1).log; exit 1; \
	fi; \
	echo "$(1): exit $$status as expected: $$(grep -m 1 -F -- '$(3)' $(DROPIN_BAD)/$(1).log)"
endef

.PHONY: revb-lef-compare revb-lef-compare-bad revb-lib-windows revb-lib-windows-bad

# LEF abstract
revb-lef-compare:
	@mkdir -p $(DROPIN_CHECK)
	$(LEF_COMPARE) --new $(NEW_VIEWS)/$(DESIGN).lef --report $(DROPIN_CHECK)/lef_compare.rpt

# Faulty LEF copies
# The moved pin goes one routing track of its layer (the kit's pitch,
# which the block's tracks use) along the edge. The copies are made from
# the new LEF, so the shrunk obstruction passes only where the new LEF
# itself passes revb-lef-compare.
revb-lef-compare-bad:
	@mkdir -p $(DROPIN_BAD)
	$(PIN) python3 checks/views/lef_bad.py --lef $(NEW_VIEWS)/$(DESIGN).lef --tech-lef $(DROPIN_TECH_LEF) \
	    --pin '$(DROPIN_BAD_PIN)' --out $(DROPIN_BAD)
	$(call dropin_expect,moved_pin,1,FAIL pin $(DROPIN_BAD_PIN): PORT shapes differ,\
	    $(LEF_COMPARE) --new $(DROPIN_BAD)/moved_pin.lef --report $(DROPIN_BAD)/moved_pin.rpt)
	$(call dropin_expect,no_pins,1,no pins in MACRO,\
	    $(LEF_COMPARE) --new $(DROPIN_BAD)/no_pins.lef --report $(DROPIN_BAD)/no_pins.rpt)
	$(call dropin_expect,truncated,1,file ends before END,\
	    $(LEF_COMPARE) --new $(DROPIN_BAD)/truncated.lef --report $(DROPIN_BAD)/truncated.rpt)
	$(call dropin_expect,obs_outside,1,OBS outside the SIZE,\
	    $(LEF_COMPARE) --new $(DROPIN_BAD)/obs_outside.lef --report $(DROPIN_BAD)/obs_outside.rpt)
	$(call dropin_expect,obs_inside,0,lef compare: PASS,\
	    $(LEF_COMPARE) --new $(DROPIN_BAD)/obs_inside.lef --report $(DROPIN_BAD)/obs_inside.rpt)
	@echo "revb-lef-compare-bad: every faulty copy read as expected; logs in $(DROPIN_BAD)"

# Liberty windows
revb-lib-windows:
	$(if $(DROPIN_NEW_RUN),,$(error name the new views' layout run: make revb-lib-windows DROPIN_NEW_RUN='run Rn'))
	$(LIB_WINDOWS) --new-dir $(NEW_VIEWS) --corners $(VIEWS_CORNERS) --report-dir $(DROPIN_CHECK) \
	    --rst $(WINDOWS_RST)

# Faulty Liberty copies
# Each case writes its reports and table beside its copy, never to doc/.
revb-lib-windows-bad: DROPIN_NEW_RUN = faulty copy
revb-lib-windows-bad:
	@mkdir -p $(DROPIN_BAD)
	$(PIN) python3 checks/views/lib_bad.py --views $(NEW_VIEWS) --design $(DESIGN) --pin '$(DROPIN_BAD_LIB_PIN)' \
	    --out $(DROPIN_BAD)/lib
	$(call dropin_expect,missing_pin,1,pin $(DROPIN_BAD_LIB_PIN) missing in,\
	    $(LIB_WINDOWS) --new-dir $(DROPIN_BAD)/lib/missing_pin --corners slow \
	    --report-dir $(DROPIN_BAD)/lib/missing_pin --rst $(DROPIN_BAD)/lib/missing_pin/windows.rst)
	$(call dropin_expect,missing_corner,1,missing corner file,\
	    $(LIB_WINDOWS) --new-dir $(DROPIN_BAD)/lib/missing_corner --corners $(VIEWS_CORNERS) \
	    --report-dir $(DROPIN_BAD)/lib/missing_corner --rst $(DROPIN_BAD)/lib/missing_corner/windows.rst)
	$(call dropin_expect,bad_number,1,unparsed table,\
	    $(LIB_WINDOWS) --new-dir $(DROPIN_BAD)/lib/bad_number --corners slow \
	    --report-dir $(DROPIN_BAD)/lib/bad_number --rst $(DROPIN_BAD)/lib/bad_number/windows.rst)
	$(call dropin_expect,short_row,1,unparsed table,\
	    $(LIB_WINDOWS) --new-dir $(DROPIN_BAD)/lib/short_row --corners slow \
	    --report-dir $(DROPIN_BAD)/lib/short_row --rst $(DROPIN_BAD)/lib/short_row/windows.rst)
	@echo "revb-lib-windows-bad: every faulty copy read as expected; logs in $(DROPIN_BAD)"
