# ===========================================================================
# clock_tree.tcl : router options of the clock tree build
# ===========================================================================

# Skew bound
# Without -max_skew the router's tree builder spends skew on data paths.
# The bound is the clock plan's clock_skew_limit.
lappend tree_options -max_skew $clock_skew_limit
