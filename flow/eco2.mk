# ===========================================================================
# eco2.mk : release 1.3, functional ECO 2 (CTRL held through an active
#           frame) as a metal-only change on the spare base
# ===========================================================================

# The top Makefile includes this file after flow/eco1.mk (ECO1_SOURCES,
# ECO1_PATCH) and flow/spare.mk. Release 1.1's sources stay as they are:
# eco/eco1.patch and then eco/eco2.patch are applied to a copy of rtl/,
# model/, tb/ and tests/ in ECO2_SRC; the ECO's synthesis, layout stages
# and checks work in ECO2_BUILD.
ECO2_BUILD   = $(BUILD)/$(DESIGN)_eco2
ECO2_SRC     = $(ECO2_BUILD)/src
ECO2_PATCH   = eco/eco2.patch
ECO2_RTL     = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/applied

# Twice-patched copy
# The copy is made afresh whenever a patch or a source changes.
$(ECO2_BUILD)/src.key: FORCE
	$(call content_key,$@,$(ECO1_PATCH) $(ECO2_PATCH) $(ECO1_SOURCES),eco2-src)

$(ECO2_SRC)/applied: $(ECO2_BUILD)/src.key
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl model tb tests $(ECO2_SRC)/
	@patch -s -p1 -d $(ECO2_SRC) < $(ECO1_PATCH) || { echo "eco2: $(ECO1_PATCH) does not apply"; exit 1; }
	@patch -s -p1 -d $(ECO2_SRC) < $(ECO2_PATCH) || { echo "eco2: $(ECO2_PATCH) does not apply"; exit 1; }
	@find $(ECO2_SRC) -name '*.orig' -delete
	@echo "eco2: $(ECO1_PATCH) and $(ECO2_PATCH) applied to a copy in $(ECO2_SRC)"
	@touch $@

$(ECO2_RTL): $(ECO2_SRC)/applied

# Synthesis of the twice-patched RTL
# The same script and settings as release 1.1's synthesis. Its netlist is
# ECO 2's files.synth and the source of the cones that the ECO maps onto
# spare cells. Its key is the patched RTL's content alone.
ECO2_SYNTH_INPUTS = $(ECO2_RTL) $(SYNTH_SDC) constraints/$(DESIGN)_common.sdc /opt/signoff/sdc.tcl \
                    $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_VIEWS)

.PHONY: eco2-synth
eco2-synth: $(ECO2_BUILD)/synth.v

$(ECO2_BUILD)/synth.key: $(ECO2_SRC)/applied FORCE
	$(call content_key,$@,$(ECO2_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.key $(ECO2_SRC)/applied | check-tools
	@echo "synthesis of $(DESIGN) with ECO 1 and ECO 2, log in $(ECO2_BUILD)/synth.log"
	@SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(ECO2_BUILD) \
	    SYNTH_THREADS=$(THREADS) $(PIN) $(SYNTH) $(SYNTH_SCRIPT) > $(ECO2_BUILD)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO2_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO2_BUILD)/synth.log
	@head -n 12 $(ECO2_BUILD)/reports/synth_area.rpt

# Plan of the change
# eco_diff.py compares release 1.2's final netlist (the spare base less its
# spares, which hold no logic) with ECO 2's synthesis; spare_map.py maps
# the copied cones onto the spare types alone and onto the nearest free
# spares of the spare base, and writes the metal-only plan. A cut may
# match only a signature with at least 64 ones and 64 zeros of its 4,096
# patterns: with every signature matched, the plan cut the held CTRL's
# cones at a start net that agreed with the frame's end only on the
# patterns drawn, and sign-off's equivalence (run R20a) found diffuse_q and
# pending_q wrong.
ECO2_MIN_ONES = 64
ECO2_START   = $(SPARE_BUILD)/6_final
ECO2_REPORTS = $(ECO2_BUILD)/reports
ECO2_TYPES   = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
               sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_8
ECO2_FLOP    = sg13g2_sdfrbpq_1
# A mapped gate whose net spans over 120 um of half-perimeter drives a
# spare leaf buffer beside it (a 1x gate took 1.1 ns into 0.1 pF).
ECO2_BUFFER  = sg13g2_buf_8
ECO2_BUFFER_LENGTH = 120
# The cones are synthesized against their inputs' arrival and outputs'
# required times in the spare base. Each input also carries the wire to
# its farthest output at 0.6 ps per um (a leaf buffer drove 0.085 pF, about
# 450 um, in 0.27 ns), and each output keeps 0.2 ns for its last wire.
ECO2_WIRE_MARGIN = 0.2
ECO2_WIRE_DELAY  = 0.0006
# Mapped for speed: with the default goal the late input (the frame's end,
# 6.2 ns) went through three gates and two buffers and missed by 0.28 ns.
ECO2_SYNTH_GOAL  = --goal speed --effort 3

.PHONY: eco2-plan eco2-place eco2-route eco2

eco2-plan: $(ECO2_BUILD)/eco2_plan.tcl

$(ECO2_BUILD)/eco2_plan.key: $(ECO2_BUILD)/synth.v $(ECO2_START).def FORCE
	$(call content_key,$@,$(ECO2_BUILD)/synth.v $(ECO1_BUILD)/6_final.v $(ECO2_START).def \
	    $(SPARE_REPORTS)/spare_groups.tsv $(FLOW_DIR)/lib/eco_diff.py $(FLOW_DIR)/lib/eco_netlist.py \
	    $(FLOW_DIR)/lib/spare_map.py $(FLOW_DIR)/lib/eco_arrivals.tcl $(SPARE_LAST).odb $(ECO1_LIBERTY) \
	    $(FLOW_DIR)/eco2.mk $(BACKEND_INPUTS),$(ECO1_TWINS) $(ECO1_HOLD) $(SYNTH_VERSION) $(BACKEND_SETTINGS) $(ECO2_SYNTH_GOAL) $(ECO2_MIN_ONES))

$(ECO2_BUILD)/eco2_plan.tcl: $(ECO2_BUILD)/eco2_plan.key | check-tools
	@mkdir -p $(ECO2_REPORTS)
	@echo "eco2 plan, reports in $(ECO2_REPORTS)/eco2_diff.rpt and eco2_map.rpt"
	@python3 $(FLOW_DIR)/lib/eco_diff.py --start $(ECO1_BUILD)/6_final.v --start-def $(ECO2_START).def \
	    --target $(ECO2_BUILD)/synth.v --liberty $(ECO1_LIBERTY) --scan-twin $(ECO1_TWINS) \
	    --hold $(ECO1_HOLD) --prefix eco2_ --min-ones $(ECO2_MIN_ONES) \
	    --plan $(ECO2_BUILD)/eco2_cones.tcl --report $(ECO2_REPORTS)/eco2_diff.rpt
	@$(ECO2_ENV) ECO_START=$(SPARE_LAST).odb ECO_SPEF=$(SPARE_LAST).spef ECO_PLAN=$(ECO2_BUILD)/eco2_cones.tcl \
	    ECO_ARRIVALS=$(ECO2_BUILD)/eco2_arrivals.tsv $(PNR_RUN) $(FLOW_DIR)/lib/eco_arrivals.tcl \
	    > $(ECO2_BUILD)/eco2_arrivals.log 2>&1 || { tail -n 20 $(ECO2_BUILD)/eco2_arrivals.log; exit 1; }
	@python3 $(FLOW_DIR)/lib/spare_map.py --plan $(ECO2_BUILD)/eco2_cones.tcl \
	    --arrivals $(ECO2_BUILD)/eco2_arrivals.tsv --wire-margin $(ECO2_WIRE_MARGIN) --wire-delay $(ECO2_WIRE_DELAY) \
	    --liberty $(firstword $(ECO1_LIBERTY)) --spares $(SPARE_REPORTS)/spare_groups.tsv \
	    --def $(ECO2_START).def --types $(ECO2_TYPES) --flop $(ECO2_FLOP) \
	    --buffer $(ECO2_BUFFER) --buffer-length $(ECO2_BUFFER_LENGTH) \
	    --synth "$(PIN) $(SYNTH) --threads $(THREADS) $(ECO2_SYNTH_GOAL)" --work $(ECO2_BUILD)/map \
	    --out $@.new --report $(ECO2_REPORTS)/eco2_map.rpt
	@mv $@.new $@
	@head -n 10 $(ECO2_REPORTS)/eco2_map.rpt

# The ECO's layout stages, working in ECO2_BUILD
ECO2_ENV    = $(LAYOUT_ENV) RESULTS=$(ECO2_BUILD) REPORTS=$(ECO2_REPORTS)
ECO2_INPUTS = $(BACKEND_INPUTS) $(FLOW_DIR)/eco2.mk

# Metal-only patch
eco2-place: $(ECO2_BUILD)/6_1_eco2.odb

$(ECO2_BUILD)/6_1_eco2.key: $(ECO2_BUILD)/eco2_plan.tcl $(ECO2_START).odb FORCE
	$(call content_key,$@,$(ECO2_BUILD)/eco2_plan.tcl $(ECO2_START).odb $(BLOCK_DIR)/eco2.tcl \
	    $(FLOW_DIR)/lib/eco_patch.tcl $(FLOW_DIR)/lib/eco_spare.tcl $(ECO2_INPUTS),$(BACKEND_SETTINGS))

$(ECO2_BUILD)/6_1_eco2.odb $(ECO2_BUILD)/6_1_eco2.def &: $(ECO2_BUILD)/6_1_eco2.key | check-tools
	@echo "6_1_eco2 of $(DESIGN), log in $(ECO2_BUILD)/6_1_eco2.log"
	@mkdir -p $(ECO2_REPORTS)
	@$(ECO2_ENV) ECO_START=$(ECO2_START).odb ECO_PLAN=$(ECO2_BUILD)/eco2_plan.tcl \
	    $(PNR_RUN) $(BLOCK_DIR)/eco2.tcl > $(ECO2_BUILD)/6_1_eco2.log 2>&1 \
	    || { tail -n 30 $(ECO2_BUILD)/6_1_eco2.log; exit 1; }
	@head -n 8 $(ECO2_REPORTS)/6_1_eco2.rpt

# Detailed route of the changed nets; no cell added
eco2-route: $(ECO2_BUILD)/6_2_eco2_route.odb

$(ECO2_BUILD)/6_2_eco2_route.key: private override THREADS := $(ROUTE_THREADS)
$(ECO2_BUILD)/6_2_eco2_route.key: $(ECO2_BUILD)/6_1_eco2.odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/eco_route_metal.tcl $(ECO2_INPUTS),$(BACKEND_SETTINGS))

$(ECO2_BUILD)/6_2_eco2_route.odb: private override THREADS := $(ROUTE_THREADS)
$(ECO2_BUILD)/6_2_eco2_route.odb $(ECO2_BUILD)/6_2_eco2_route.def &: $(ECO2_BUILD)/6_2_eco2_route.key | check-tools
	@echo "6_2_eco2_route of $(DESIGN) at $(THREADS) threads, log in $(ECO2_BUILD)/6_2_eco2_route.log"
	@$(ECO2_ENV) ECO_INPUT=$(ECO2_BUILD)/6_1_eco2.odb ECO_OUTPUT=$(ECO2_BUILD)/6_2_eco2_route \
	    $(PNR_RUN) $(FLOW_DIR)/lib/eco_route_metal.tcl > $(ECO2_BUILD)/6_2_eco2_route.log 2>&1 \
	    || { tail -n 30 $(ECO2_BUILD)/6_2_eco2_route.log; exit 1; }
	@cat $(ECO2_BUILD)/6_2_eco2_route.status

# Final views of ECO 2
ECO2_LAST  = $(ECO2_BUILD)/6_2_eco2_route
ECO2_FINAL = $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_final.v $(ECO2_BUILD)/6_final.gds

eco2: $(ECO2_BUILD)/6_final.gds

$(ECO2_BUILD)/6_final.key: $(ECO2_LAST).odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/eco_final.tcl $(FLOW_DIR)/lib/merge_gds.py $(ECO2_INPUTS),$(BACKEND_SETTINGS))

$(ECO2_FINAL) &: $(ECO2_BUILD)/6_final.key | check-tools
	@echo "6_final of $(DESIGN) with ECO 2, log in $(ECO2_BUILD)/6_final.log"
	@$(ECO2_ENV) ECO_INPUT=$(ECO2_LAST).odb $(PNR_RUN) $(FLOW_DIR)/lib/eco_final.tcl > $(ECO2_BUILD)/6_final.log 2>&1 \
	    || { tail -n 30 $(ECO2_BUILD)/6_final.log; exit 1; }
	@grep -h "^merge:" $(ECO2_BUILD)/6_final.log
