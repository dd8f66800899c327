# ===========================================================================
# tools.mk : the machine's EDA tools and their command lines
# ===========================================================================

# Threads and cores
# THREADS is the thread count of every tool. CPUS, when set, pins each tool
# run to those cores (a taskset list such as 8-11).
THREADS ?= 4
CPUS    ?=
PIN      = $(if $(CPUS),taskset -c $(CPUS))

# Tools
SYNTH    = gatesyn
PNR      = laypnr
OPENROAD = openroad
SIM      = poppy
EQUIV    = eqcheck

# Versions, for the content keys of the stages that each tool runs
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -n 1)
PNR_VERSION   = $(shell $(PNR) --version 2>&1 | head -n 1)

# Synthesis
# The script reads its settings from the environment. The netlist does not
# depend on the thread count, so THREADS stays out of the content key.
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_SETTINGS = top=$(DESIGN) sdc=$(SYNTH_SDC) $(SYNTH_VERSION)
SYNTH_RUN      = SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SYNTH_SDC) \
                 SYNTH_OUT=$(DESIGN_BUILD) SYNTH_THREADS=$(THREADS) \
                 $(PIN) $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_RESULT   = grep -h "FLOW-040" $(DESIGN_BUILD)/synth.log

# Layout
# The router takes OpenROAD's command line and Tcl. OpenROAD itself only
# draws pictures, from DEF, since it can't read the router's database.
PNR_RUN      = $(PIN) $(PNR) -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Router settings of its own, read by the layout stages through their hooks
PNR_HOOKS = tools/pnr_hooks

# Simulation, equivalence and formal proof
SIM_RUN   = $(PIN) $(SIM) sim
# The thread count of an equivalence run is the job file's own key.
EQUIV_RUN = $(PIN) $(EQUIV) --config
# sby runs one solver for each run; it finds Yosys and the solver on PATH.
FORMAL     = sby
FORMAL_RUN = $(PIN) $(FORMAL)

# Tool check
# A missing tool stops the build here rather than in the middle of a stage.
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(OPENROAD) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
