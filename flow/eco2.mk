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
