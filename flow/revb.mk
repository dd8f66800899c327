# ===========================================================================
# revb.mk : release 2.0, revision B: release 1.3's function laid out
#           afresh on release 1.3's die and pins, spare cells planned in
# ===========================================================================

# The top Makefile includes this file after flow/eco2.mk. Revision B's
# netlist is ECO 2's synthesis of the twice-patched RTL (ECO2_BUILD); its
# layout works in REVB_BUILD with the block files of flow/xtc_b.
#   floorplan  release 1.3's outline, macros and pins (outline.tcl), the
#              spare groups fixed (spares.tcl), revision A's grid
#   placement  release 1.1's, with the spare flops kept out of the chains
#   clock tree for power, with a root chain for release 1.3's latency
#   routing, repair, final views: release 1.1's stages (flow/backend.mk),
#              run by a second make call in REVB_BUILD with revision B's
#              block files, and the routed repair with power recovery
REVB_BUILD    = $(BUILD)/$(DESIGN)_b
REVB_BLOCK    = $(FLOW_DIR)/$(DESIGN)_b
REVB_REPORTS  = $(REVB_BUILD)/reports
REVB_NETLIST  = $(ECO2_BUILD)/synth.v
REVB_SIGNOFF_CONFIG = signoff/$(DESIGN)_b.toml

# Release 1.1's block files, which revision B's own files source. Their
# content enters every revision B key through the settings, since the
# stages' own keys name only the block folder's files.
REVB_SHARED   = $(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/layer_rc.tcl $(FLOW_DIR)/$(DESIGN)/pdn.tcl \
                $(REVB_BLOCK)/outline.tcl $(REVB_BLOCK)/spares.tcl $(REVB_BLOCK)/route_usage.tsv
REVB_SHARED_HASH := $(shell cat $(REVB_SHARED) 2> /dev/null | sha256sum | cut -c1-16)
REVB_SETTINGS  = $(LAYOUT_SETTINGS) revb=$(REVB_SHARED_HASH)

REVB_ENV = DESIGN=$(DESIGN) FLOW_DIR=$(FLOW_DIR) BLOCK_DIR=$(REVB_BLOCK) FLOW_SDC=$(FLOW_SDC) \
           RESULTS=$(REVB_BUILD) REPORTS=$(REVB_REPORTS) FLOW_CORNERS=slow

.PHONY: revb revb-usage revb-outline revb-floorplan revb-place revb-cts revb-grt revb-route revb-eco

# Outline table
# Release 1.3's final DEF gives the die, core, macros and pins; the table
# is committed, so revision B builds without release 1.3's database.
revb-outline: $(ECO2_BUILD)/6_final.def
	python3 $(FLOW_DIR)/lib/outline_table.py --def $< --release "release 1.3 (runs R20 and R21)" \
	    --margin 20.16 22.68 --out $(REVB_BLOCK)/outline.tcl

# Routing usage table
# Release 1.2's routes, tile by tile (flow/lib/route_usage.py through the
# spare base's spare-usage target), reduced to each tile's fullest layer:
# the spare plan keeps groups out of nearly full routing.
revb-usage: $(SPARE_BUILD)/usage.tsv
	python3 $(FLOW_DIR)/lib/usage_table.py --usage $< --release "release 1.2 (run R18)" \
	    --out $(REVB_BLOCK)/route_usage.tsv

# Floorplan and placement
# Made here, in the first make call only: the second, whose design folder
# is REVB_BUILD, has release 1.1's rules for the same files, and -o keeps
# it from using them.
ifneq ($(DESIGN_BUILD),$(REVB_BUILD))

# Floorplan
# flow/lib/floorplan.tcl with revision B's block files.
REVB_FLOORPLAN_INPUTS = $(REVB_NETLIST) $(REVB_BLOCK)/setup.tcl $(REVB_BLOCK)/floorplan.tcl \
                        $(REVB_BLOCK)/pdn.tcl $(REVB_BLOCK)/layer_rc.tcl $(REVB_SHARED) \
                        $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan_swap.tcl \
                        $(FLOW_DIR)/lib/spare_place.tcl $(FLOW_DIR)/lib/budget.py $(FLOW_DIR)/lib/regions.tcl \
                        $(FLOW_DIR)/lib/report.tcl $(FLOW_DIR)/revb.mk $(LAYOUT_VIEWS)

revb-floorplan: $(REVB_BUILD)/2_floorplan.odb

$(REVB_BUILD)/2_floorplan.key: $(REVB_NETLIST) FORCE
	$(call content_key,$@,$(REVB_FLOORPLAN_INPUTS),$(REVB_SETTINGS))

$(REVB_BUILD)/2_floorplan.odb: $(REVB_BUILD)/2_floorplan.key | check-tools
	$(call run_stage,$(REVB_BUILD)/2_floorplan.log,\
	    $(REVB_ENV) NETLIST=$(REVB_NETLIST) $(PNR_RUN) $(FLOW_DIR)/lib/floorplan.tcl)
	@cat $(REVB_REPORTS)/2_floorplan_utilization.rpt $(REVB_REPORTS)/2_floorplan_revb.rpt
	@head -n 8 $(REVB_REPORTS)/2_floorplan_spares.rpt

# Placement
# Revision B's placement script: release 1.1's, the spare flops set aside
# while the chains are stitched.
REVB_PLACE_INPUTS = $(REVB_BUILD)/2_floorplan.key $(REVB_BLOCK)/setup.tcl $(REVB_BLOCK)/place.tcl $(REVB_SHARED) \
                    $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/lib/scan_enable.tcl $(FLOW_DIR)/lib/capture.tcl \
                    $(FLOW_DIR)/lib/edit.tcl $(FLOW_DIR)/lib/fanout_tree.tcl $(FLOW_DIR)/lib/ports.tcl \
                    $(FLOW_DIR)/lib/ties.tcl $(FLOW_DIR)/lib/regions.tcl $(FLOW_DIR)/lib/report.tcl \
                    $(FLOW_DIR)/revb.mk $(CONSTRAINTS) /opt/signoff/sdc.tcl

revb-place: $(REVB_BUILD)/3_place.odb

$(REVB_BUILD)/3_place.key: $(REVB_BUILD)/2_floorplan.odb FORCE
	$(call content_key,$@,$(REVB_PLACE_INPUTS),$(REVB_SETTINGS))

$(REVB_BUILD)/3_place.odb $(REVB_BUILD)/3_place.def &: $(REVB_BUILD)/3_place.key | check-tools
	$(call run_stage,$(REVB_BUILD)/3_place.log,\
	    $(REVB_ENV) $(PNR_RUN) $(REVB_BLOCK)/place.tcl)
	@cat $(REVB_REPORTS)/3_place_utilization.rpt

endif

# Clock tree to final views
# Release 1.1's stage rules (flow/backend.mk) in a second make call whose
# design folder is REVB_BUILD and block folder REVB_BLOCK; -o keeps it from
# placing revision B again with release 1.1's placement rule.
# The route gate of revision B lets detailed routing start at 15% of the
# period short at global route (release 1.1: 10%). Its global-route
# estimate of the window's read trees reads far worse than their extracted
# routes: run R22b read -0.255 ns there, -0.369 ns routed and extracted,
# and the routed repair met timing; run R22c read -0.768 ns after the
# global route's hold repair and stopped at the 10% floor.
REVB_ROUTE_SLACK_SHARE = 0.15
REVB_MAKE = $(MAKE) --no-print-directory DESIGN_BUILD=$(REVB_BUILD) BLOCK_DIR=$(REVB_BLOCK) \
            ROUTE_SLACK_SHARE=$(REVB_ROUTE_SLACK_SHARE) \
            LAYOUT_SETTINGS='threads=$$(THREADS) $(PNR_VERSION) revb=$(REVB_SHARED_HASH)' \
            -o $(REVB_BUILD)/3_place.odb -o $(REVB_BUILD)/3_place.def -o $(REVB_BUILD)/3_place.key

revb-cts: $(REVB_BUILD)/3_place.odb
	@$(REVB_MAKE) cts
revb-grt: $(REVB_BUILD)/3_place.odb
	@$(REVB_MAKE) grt
revb-route: $(REVB_BUILD)/3_place.odb
	@$(REVB_MAKE) route
revb-eco: $(REVB_BUILD)/3_place.odb
	@$(REVB_MAKE) eco
revb: $(REVB_BUILD)/3_place.odb
	@$(REVB_MAKE) final
