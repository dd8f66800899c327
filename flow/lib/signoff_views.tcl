# ===========================================================================
# signoff_views.tcl : a timing session on sign-off's own views, one corner
# ===========================================================================

# The hand-off timing views and their check time the block on the views
# that sign-off's timing reads: the final DEF with the kit's LEF, the flow
# platform's cell and SRAM Liberty of the corner and sign-off's
# parasitics of that corner. These are the inputs that sign-off's timing
# script lists for each mode and corner (timing/MODE/CORNER/sta.tcl in its
# run folder). The layout flow reads the kit's Liberty, revision 0.1.4,
# where the platform's are revision 0.1.3, and its own extraction; on
# those its port figures differ from sign-off's by up to 0.1 ns.

set signoff_views(platform_lib) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set signoff_views(kit)          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set signoff_views(macros)       {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Corners: sign-off's name, which its parasitics carry, and the SRAM view.
# The SRAMs' fast view is at -55 C, the nearest to the cells' -40 C.
set signoff_views(corners) {
    slow {name slow_1p08V_125C sram slow_1p08V_125C}
    typ  {name typ_1p20V_25C   sram typ_1p20V_25C}
    fast {name fast_1p32V_m40C sram fast_1p32V_m55C}
}

# Modes of the sign-off configurations: the SDC files, read in this order,
# and the values of scan_en and test_mode that the case file holds.
set signoff_views(modes) {
    func    {sdc {xtc_case.sdc xtc_func.sdc} scan_en 0 test_mode 0}
    capture {sdc {xtc_case.sdc xtc_test.sdc} scan_en 0 test_mode 1}
    shift   {sdc {xtc_case.sdc xtc_test.sdc} scan_en 1 test_mode 1}
}
set signoff_views(constraints) constraints

# Sign-off's name of a corner (slow, typ or fast)
proc signoff_corner_name {corner} {
    if {![dict exists $::signoff_views(corners) $corner]} {
        error "signoff views: unknown corner '$corner'"
    }
    return [dict get $::signoff_views(corners) $corner name]
}

# The corner's Liberty: cells first, then the SRAMs
proc signoff_read_libraries {corner} {
    set name [signoff_corner_name $corner]
    set sram [dict get $::signoff_views(corners) $corner sram]
    read_liberty $::signoff_views(platform_lib)/sg13g2_stdcell_$name.lib
    foreach macro $::signoff_views(macros) {
        read_liberty $::signoff_views(platform_lib)/${macro}_$sram.lib
    }
}

# The kit's LEF: technology, cells and SRAMs
proc signoff_read_lefs {} {
    set kit $::signoff_views(kit)
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $::signoff_views(macros) {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# A mode's constraints as sign-off reads them: on the routed layout with its
# tree built, the case file first. The parasitics are read again after the
# SDC, since a load set after them is timed wrongly until then. With
# tree_built 0 the port delays count from the clock port's edge instead of
# the mean register clock arrival, as a Liberty view's tables do. A session
# on a view's top module, which has no parasitics, gives an empty spef.
proc signoff_read_mode {mode spef {tree_built 1}} {
    if {![dict exists $::signoff_views(modes) $mode]} {
        error "signoff views: unknown mode '$mode'"
    }
    set settings [dict get $::signoff_views(modes) $mode]
    set ::clock_tree_built    $tree_built
    set ::env(CASE_SCAN_EN)   [dict get $settings scan_en]
    set ::env(CASE_TEST_MODE) [dict get $settings test_mode]
    foreach sdc [dict get $settings sdc] {
        uplevel #0 [list read_sdc $::signoff_views(constraints)/$sdc]
    }
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
    }
}
