# ===========================================================================
# setup.tcl : router settings that every layout stage reads
# ===========================================================================

# Crosstalk cures
# The router buffers nets against switching neighbours unless told not to.
# No limit of the specification asks for it, and at one top level it took
# 17,000 buffers and overflowed global routing.
set_signoff_parts -noise_cures 0
