# ===========================================================================
# picture.tcl : layout picture with the macros labelled
# ===========================================================================

# The router's database is not readable here, so the picture is drawn from
# the stage's DEF, with the LEF files that it names.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Image
# About 1,600 pixels across, or PICTURE_WIDTH. Supply wiring would hide the cells, so it is
# left out. Instance names are drawn where they fit, which at this scale is
# on the macros alone, so they label the macros.
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    $::env(PICTURE)
