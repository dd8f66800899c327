# ===========================================================================
# spare.mk : release 1.3, step 1: the spare base (spare groups in free
#            sites of release 1.2's final database)
# ===========================================================================

# The top Makefile includes this file after flow/eco1.mk (ECO1_BUILD,
# ECO1_INPUTS). The spare base's stages work in SPARE_BUILD; they start
# from release 1.2's final database, which make eco1 builds.
SPARE_BUILD   = $(BUILD)/$(DESIGN)_spare
SPARE_REPORTS = $(SPARE_BUILD)/reports
SPARE_START   = $(ECO1_BUILD)/6_final
SPARE_ENV     = $(LAYOUT_ENV) RESULTS=$(SPARE_BUILD) REPORTS=$(SPARE_REPORTS)
SPARE_INPUTS  = $(BACKEND_INPUTS) $(FLOW_DIR)/spare.mk

.PHONY: spare spare-usage spare-place spare-route

# Routing usage of release 1.2, tile by tile: the spare plan keeps groups
# out of nearly full routing.
spare-usage: $(SPARE_BUILD)/usage.tsv

$(SPARE_BUILD)/usage.key: $(SPARE_START).def FORCE
	$(call content_key,$@,$(SPARE_START).def $(FLOW_DIR)/lib/route_usage.py,tile=14.4)

$(SPARE_BUILD)/usage.tsv: $(SPARE_BUILD)/usage.key
	@python3 $(FLOW_DIR)/lib/route_usage.py --def $(SPARE_START).def --tile 14.4 --out $@.new
	@mv $@.new $@

# Spare groups, fill, global routes of the tie nets
spare-place: $(SPARE_BUILD)/6_1_spare.odb

$(SPARE_BUILD)/6_1_spare.key: $(SPARE_BUILD)/usage.tsv $(SPARE_START).odb FORCE
	$(call content_key,$@,$(SPARE_BUILD)/usage.tsv $(SPARE_START).odb $(BLOCK_DIR)/spare.tcl \
	    $(FLOW_DIR)/lib/spare_place.tcl $(FLOW_DIR)/lib/eco_patch.tcl $(SPARE_INPUTS),$(BACKEND_SETTINGS))

$(SPARE_BUILD)/6_1_spare.odb $(SPARE_BUILD)/6_1_spare.def &: $(SPARE_BUILD)/6_1_spare.key | check-tools
	@echo "6_1_spare of $(DESIGN), log in $(SPARE_BUILD)/6_1_spare.log"
	@mkdir -p $(SPARE_REPORTS)
	@$(SPARE_ENV) SPARE_START=$(SPARE_START).odb SPARE_USAGE=$(SPARE_BUILD)/usage.tsv \
	    $(PNR_RUN) $(BLOCK_DIR)/spare.tcl > $(SPARE_BUILD)/6_1_spare.log 2>&1 \
	    || { tail -n 30 $(SPARE_BUILD)/6_1_spare.log; exit 1; }
	@head -n 8 $(SPARE_REPORTS)/6_1_spare.rpt

# Detailed route of the tie nets, antennas, fill, extracted timing
spare-route: $(SPARE_BUILD)/6_2_spare_route.odb

$(SPARE_BUILD)/6_2_spare_route.key: private override THREADS := $(ROUTE_THREADS)
$(SPARE_BUILD)/6_2_spare_route.key: $(SPARE_BUILD)/6_1_spare.odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/eco_route.tcl $(SPARE_INPUTS),$(BACKEND_SETTINGS))

$(SPARE_BUILD)/6_2_spare_route.odb: private override THREADS := $(ROUTE_THREADS)
$(SPARE_BUILD)/6_2_spare_route.odb $(SPARE_BUILD)/6_2_spare_route.def &: $(SPARE_BUILD)/6_2_spare_route.key | check-tools
	@echo "6_2_spare_route of $(DESIGN) at $(THREADS) threads, log in $(SPARE_BUILD)/6_2_spare_route.log"
	@$(SPARE_ENV) ECO_INPUT=$(SPARE_BUILD)/6_1_spare.odb ECO_OUTPUT=$(SPARE_BUILD)/6_2_spare_route \
	    $(PNR_RUN) $(FLOW_DIR)/lib/eco_route.tcl > $(SPARE_BUILD)/6_2_spare_route.log 2>&1 \
	    || { tail -n 30 $(SPARE_BUILD)/6_2_spare_route.log; exit 1; }
	@cat $(SPARE_BUILD)/6_2_spare_route.status

# Final views of the spare base
SPARE_LAST  = $(SPARE_BUILD)/6_2_spare_route
SPARE_FINAL = $(SPARE_BUILD)/6_final.odb $(SPARE_BUILD)/6_final.def $(SPARE_BUILD)/6_final.v $(SPARE_BUILD)/6_final.gds

spare: $(SPARE_BUILD)/6_final.gds

$(SPARE_BUILD)/6_final.key: $(SPARE_LAST).odb FORCE
	$(call content_key,$@,$< $(FLOW_DIR)/lib/eco_final.tcl $(FLOW_DIR)/lib/merge_gds.py $(SPARE_INPUTS),$(BACKEND_SETTINGS))

$(SPARE_FINAL) &: $(SPARE_BUILD)/6_final.key | check-tools
	@echo "6_final of $(DESIGN), spare base, log in $(SPARE_BUILD)/6_final.log"
	@$(SPARE_ENV) ECO_INPUT=$(SPARE_LAST).odb $(PNR_RUN) $(FLOW_DIR)/lib/eco_final.tcl > $(SPARE_BUILD)/6_final.log 2>&1 \
	    || { tail -n 30 $(SPARE_BUILD)/6_final.log; exit 1; }
	@grep -h "^merge:" $(SPARE_BUILD)/6_final.log
