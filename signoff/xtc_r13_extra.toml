# ===========================================================================
# xtc_r13_extra.toml : the kit's extra DRC rules on release 1.3's final GDS
# ===========================================================================

# The trial of the revision B run (signoff/xtc_b_extra.toml) on release
# 1.3's layout, whose sign-off left the extra rules out. Only [files],
# the name and the patience differ from revision B's configuration.
#     signoff run signoff/xtc_r13_extra.toml --only drc -j 2 --out build/signoff/xtc_r13_extra

include = ["signoff/xtc_extra_drc.toml"]

# Time-outs
# The extra deck runs on one core when signoff has two, with a time-out of
# 180 minutes on a die over 1 mm2. Patience 4 gives it 12 hours for this
# first run, whose length was not known.
patience = 4

# Built files: release 1.3 (ECO 2 on the spare base)
[files]
synth = "build/xtc_eco2/synth.v"
def   = "build/xtc_eco2/6_final.def"
gds   = "build/xtc_eco2/6_final.gds"
