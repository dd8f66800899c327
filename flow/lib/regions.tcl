# ===========================================================================
# regions.tcl : placement fences of the floorplan and their members
# ===========================================================================

# A fence is an odb region with one box and one group. The placer keeps a
# group's cells inside its box and every other cell outside it. Boxes are
# in microns.

# Reads the member table of budget.py: instance name, tab, region name.
proc read_members {file} {
    set members [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] name region
        dict lappend members $region $name
    }
    close $handle
    return $members
}

# Creates a fence and adds the named instances that the flow may still
# move. Fixed and firm cells, such as the macros' capture flops, stay out:
# they stand where their pins need them.
proc create_fence {name box instances} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set added 0
    foreach name $instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "regions: no instance $name for fence [$group getName]"
        }
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        $group addInst $inst
        incr added
    }
    return $added
}

# Cells that the flow added (buffers of repair and of the scan enable tree,
# hold delay cells) join no group, so the legalizer would push any of them
# that stand inside a fence out of it, up to a channel's width away. Each
# such cell that stands inside a fence joins that fence's group first.
# Called before every legal placement.
proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach fence $fences {
            lassign $fence group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "regions: $joined added cells joined the fence they stand in"
    return $joined
}

# Ends every fence: its cells leave their groups, and the groups and
# regions go. The fences shape global placement only. A fence bars the
# cells that later steps add (the clock tree's buffers, repair's) from its
# box, so the tree fed the fenced west channel from buffers across the
# line buffer, and the channel's clock came 1.1 ns late at global route
# (run R13h).
proc dissolve_fences {} {
    set block [ord::get_db_block]
    set count 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
        incr count
    }
    puts "regions: $count fences ended after placement"
    return $count
}
