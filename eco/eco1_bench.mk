# ===========================================================================
# eco1_bench.mk : the project's own bench runs on the ECO's patched copy
# ===========================================================================

# Included by the top Makefile after flow/eco1.mk, which sets ECO1_SRC and
# ECO1_RTL.
