# ===========================================================================
# eco1.mk : release 1.2, functional ECO 1 (diffusion enable)
# ===========================================================================

# The top Makefile sets DESIGN, BUILD, DESIGN_BUILD, RTL, SYNTH_SDC,
# SYNTH_SCRIPT, SYNTH_SETTINGS and content_key; tools/tools.mk sets the
# tools. Release 1.1's sources stay as they are: eco/eco1.patch is applied
# to a copy of rtl/, model/, tb/ and tests/ in ECO1_SRC, and the ECO's
# synthesis, layout stages and checks work in ECO1_BUILD.
ECO1_BUILD   = $(BUILD)/$(DESIGN)_eco1
ECO1_SRC     = $(ECO1_BUILD)/src
ECO1_PATCH   = eco/eco1.patch
ECO1_SOURCES = $(RTL) $(sort $(wildcard model/*.py tb/*.sv tb/*.tcl tests/cases/*))
ECO1_RTL     = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_SRC)/applied

# Patched copy
# The copy is made afresh whenever the patch or a source changes.
$(ECO1_BUILD)/src.key: FORCE
	$(call content_key,$@,$(ECO1_PATCH) $(ECO1_SOURCES),eco1-src)

$(ECO1_SRC)/applied: $(ECO1_BUILD)/src.key
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb tests $(ECO1_SRC)/
	@patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH) || { echo "eco1: $(ECO1_PATCH) does not apply"; exit 1; }
	@find $(ECO1_SRC) -name '*.orig' -delete
	@echo "eco1: $(ECO1_PATCH) applied to a copy in $(ECO1_SRC)"
	@touch $@

$(ECO1_RTL): $(ECO1_SRC)/applied

# Synthesis of the patched RTL
# The same script and settings as release 1.1's synthesis. Its netlist is
# the ECO's files.synth: the reference of the ECO's equivalence and the
# source of the cells that the ECO copies into the routed database.
ECO1_SYNTH_INPUTS = $(ECO1_PATCH) $(SYNTH_SDC) constraints/$(DESIGN)_common.sdc /opt/signoff/sdc.tcl \
                    $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_VIEWS) $(ECO1_SOURCES)

eco1-synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.key: FORCE
	$(call content_key,$@,$(ECO1_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.key $(ECO1_SRC)/applied | check-tools
	@echo "synthesis of $(DESIGN) with ECO 1, log in $(ECO1_BUILD)/synth.log"
	@SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(ECO1_BUILD) \
	    SYNTH_THREADS=$(THREADS) $(PIN) $(SYNTH) $(SYNTH_SCRIPT) > $(ECO1_BUILD)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO1_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO1_BUILD)/synth.log
	@head -n 12 $(ECO1_BUILD)/reports/synth_area.rpt
