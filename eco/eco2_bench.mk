# ===========================================================================
# eco2_bench.mk : the project's own bench runs on ECO 2's patched copy
# ===========================================================================

# Included by the top Makefile after flow/eco2.mk, which sets ECO2_BUILD,
# ECO2_SRC and ECO2_RTL. The copy holds release 1.1's tree with
# eco/eco1.patch and then eco/eco2.patch applied.

ECO2_DESIGN = eco/design_eco2.json
ECO2_CHECKS = $(ECO2_BUILD)/checks

# Sign-off configuration of the function checks. signoff/xtc_eco2.toml
# names ECO 2's design file; until it is on the branch, ECO2_FUNCTION_CONFIG
# can name another configuration of the same design on the command line.
ECO2_FUNCTION_CONFIG ?= signoff/$(DESIGN)_eco2.toml

.PHONY: eco2-bench eco2-bench-checks eco2-bench-broken eco2-bench-taps

# Bench runs with the bound assertions
# Every run of ECO 2's bench entries again, with the checkers of the patched
# copy's tb/xtc_checks.sv (C1, C4 and C17) bound into the patched RTL.
eco2-bench-checks: $(ECO2_SRC)/applied | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(ECO2_RTL)" CHECK_DESIGN=$(ECO2_DESIGN) \
	    CHECK_WORK=$(ECO2_CHECKS)/runs tclsh $(ECO2_SRC)/tb/check_runs.tcl

# Bench checks on broken copies of the patched RTL
# Release 1.1's five cases, ECO 1's nine (two rewritten and one with a new
# message for the held CTRL) and ten that break the held CTRL: each of the
# 24 copies must fail its scenario with the check's message.
eco2-bench-broken: $(ECO2_SRC)/applied | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(ECO2_RTL)" \
	    CHECK_WORK=$(ECO2_CHECKS)/broken tclsh $(ECO2_SRC)/tb/broken_runs.tcl

# Sign-off's function checks on the patched copy, then both of the above.
# The gate simulations wait for the ECO's netlists.
eco2-bench: $(ECO2_SRC)/applied
	$(PIN) $(SIGNOFF) run $(ECO2_FUNCTION_CONFIG) --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/eco2_function -j $(THREADS)
	$(MAKE) --no-print-directory eco2-bench-checks
	$(MAKE) --no-print-directory eco2-bench-broken

# Every scenario of the patched copy at TAPS 6 and 5, against case files
# that the patched model writes at that value.
eco2-bench-taps: $(ECO2_SRC)/applied | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(ECO2_RTL)" CHECK_WORK=$(ECO2_CHECKS)/taps \
	    tclsh $(ECO2_SRC)/tb/taps_runs.tcl
