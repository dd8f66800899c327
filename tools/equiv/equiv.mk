# ===========================================================================
# equiv.mk : equivalence rules and netlist simulation options
# ===========================================================================

# checks/checks.mk includes this file after it has set CHECKS_BUILD,
# LAYOUT_STAGE and LAYOUT_NETLIST. The top Makefile sets DESIGN, RTL, KIT,
# MACROS and DESIGN_BUILD; tools.mk sets PIN, SIM_RUN and THREADS.

# Netlist simulation
# The kit's cell models run without their specify blocks. Their delays are
# all zero, and their timing checks have no place in a zero-delay run.
SIM_GATE_FLAGS = -nospecify

# Equivalence settings
# The slow-corner Liberty of the cells and macros gives eqcheck the cell
# functions; the macros are compared at their pins. The budget leaves a
# wide margin over the few minutes that a run takes on this block.
EQUIV_LIBS     = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_BUDGET_S ?= 1800
EQUIV_ENV      = DESIGN=$(DESIGN) EQUIV_SYNTH=$(SYNTH) EQUIV_CHECKER=$(EQUIV) \
                 EQUIV_ROOT=$(CHECKS_BUILD)/equiv EQUIV_RTL="$(RTL)" \
                 EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_HINTS=$(DESIGN_BUILD)/stages \
                 EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(THREADS) EQUIV_PIN="$(PIN)"

.PHONY: equiv equiv-synth equiv-layout

# Equivalence
# The synthesized netlist is compared whole. A layout netlist is compared
# with scan_en held at 0 and scan_out taken off both sides, since the RTL
# has no scan chains.
equiv: equiv-synth equiv-layout

equiv-synth: $(DESIGN_BUILD)/synth.v | check-tools
	@$(EQUIV_ENV) EQUIV_NAME=synth EQUIV_NETLIST=$< EQUIV_SCAN=0 tclsh tools/equiv/equiv.tcl

equiv-layout: $(LAYOUT_NETLIST) | check-tools
	@$(EQUIV_ENV) EQUIV_NAME=$(LAYOUT_STAGE) EQUIV_NETLIST=$< EQUIV_SCAN=1 tclsh tools/equiv/equiv.tcl
