# ===========================================================================
# xtc_b_extra.toml : the kit's extra DRC rules on revision B's final GDS
# ===========================================================================

# The tape-out check of revision B (run record R25, section 6): the
# kit's extra DRC rules, which a release of this size leaves out of
# sign-off, run once on the final GDS, beside the main rules, in sign-off's
# own drc check. make revb-extra-drc runs
#     signoff run signoff/xtc_b_extra.toml --only drc -j 2 --out build/signoff/xtc_b_extra
# and tables the markers (checks/extra_drc_summary.py). The same run on
# release 1.3 is signoff/xtc_r13_extra.toml; only [files], the name and
# the patience differ.

include = ["signoff/xtc_extra_drc.toml"]

# Time-outs
# The extra deck runs on one core when signoff has two, with a time-out of
# 180 minutes on a die over 1 mm2; patience multiplies every time-out.
# The value is set from release 1.3's run (see its run record).
patience = 4

# Built files: revision B (make revb)
[files]
synth = "build/xtc_eco2/synth.v"
def   = "build/xtc_b/6_final.def"
gds   = "build/xtc_b/6_final.gds"
