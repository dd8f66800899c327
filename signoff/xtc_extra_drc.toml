# ===========================================================================
# xtc_extra_drc.toml : the common part of the two configurations that run
#                      the kit's extra DRC rules once on a whole GDS
# ===========================================================================

# Included by signoff/xtc_b_extra.toml (revision B) and
# signoff/xtc_r13_extra.toml (release 1.3, the trial of the same run).
# Each of those names its own built files and its patience.
#
# These configurations serve the drc check alone:
#     signoff run signoff/xtc_b_extra.toml --only drc -j 2 --out DIR
# The other checks need the modes, scan and crossing entries of the
# release's own configuration, which these files leave out.

include = ["signoff/xtc.limits.toml", "signoff/xtc_power.toml"]
design  = "eco/design_eco2.json"

# Platform views
# The same technology and cell LEF as the release configurations.
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# Decks
# Over 10,000 cells a release leaves the kit's extra rules
# (rule_decks/sg13g2_maximal.drc) out, and the release configurations set
# extra_rules = false for every run. Here they run, beside the main rules.
# This run is no release (no --release), so the key takes effect.
[decks]
extra_rules = true

# Memories
# The kit's SRAMs are black boxes: the deck sees their outline metal near
# the rest of the layout, not their inside.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
