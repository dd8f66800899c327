# ===========================================================================
# eco1_bench.mk : the project's own bench runs on the ECO's patched copy
# ===========================================================================

# Included by the top Makefile after flow/eco1.mk, which sets ECO1_SRC and
# ECO1_RTL.

ECO1_DESIGN = eco/design_eco1.json
ECO1_CHECKS = $(ECO1_BUILD)/checks

.PHONY: eco1-bench eco1-bench-checks eco1-bench-broken

# Bench runs with the bound assertions
# Every run of the ECO's bench entries again, with the checkers of the
# patched copy's tb/xtc_checks.sv bound into the line buffer and the MAC
# lanes of the patched RTL.
eco1-bench-checks: $(ECO1_SRC)/applied | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(ECO1_RTL)" CHECK_DESIGN=$(ECO1_DESIGN) \
	    CHECK_WORK=$(ECO1_CHECKS)/runs tclsh $(ECO1_SRC)/tb/check_runs.tcl

# Bench checks on broken copies of the patched RTL
# Release 1.1's five cases, eight that break the diffusion enable and one
# that keeps pix_in_ready high as the flush starts: each copy must fail its
# scenario with the check's message.
eco1-bench-broken: $(ECO1_SRC)/applied | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(ECO1_RTL)" \
	    CHECK_WORK=$(ECO1_CHECKS)/broken tclsh $(ECO1_SRC)/tb/broken_runs.tcl

# Sign-off's function checks on the patched copy, then both of the above.
# The gate simulations wait for the ECO's netlists.
eco1-bench: $(ECO1_SRC)/applied
	$(PIN) $(SIGNOFF) run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/eco1_function -j $(THREADS)
	$(MAKE) --no-print-directory eco1-bench-checks
	$(MAKE) --no-print-directory eco1-bench-broken

# Every scenario of the patched copy at TAPS 6 and 5, against case files
# that the patched model writes at that value.
.PHONY: eco1-bench-taps
eco1-bench-taps: $(ECO1_SRC)/applied | check-tools
	@CHECK_SIM="$(SIM_RUN)" CHECK_RTL="$(ECO1_RTL)" CHECK_WORK=$(ECO1_CHECKS)/taps \
	    tclsh $(ECO1_SRC)/tb/taps_runs.tcl
