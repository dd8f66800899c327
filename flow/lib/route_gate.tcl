# ===========================================================================
# route_gate.tcl : the router's own overflow figures and the list of gcell
# edges over the derated capacity, for the route gate of global_route.tcl
# ===========================================================================

# Router's overflow
# TEXT is what one global_route call printed. The router ends a route with
# GRT-9010 when every edge over the adjusted (derated) capacity still has
# free tracks:
#   N gcell edges exceed the adjusted capacity by T tracks; all have free tracks.
# and otherwise with its last round's GRT-9038:
#   Overflow: T tracks on N gcell edges, S edges short of tracks.
# A route with no overflow ends with the congestion table (GRT-0096) whose
# Total row has no congestion. Returns a dict: edges (over the derate),
# tracks (over the derate) and short (edges whose demand exceeds their
# tracks). Text with none of the three is an error: no figure, no gate.
proc router_overflow {text} {
    set edges ""
    foreach line [split $text "\n"] {
        if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks} \
                $line -> edges tracks]} {
            set short 0
        } elseif {[regexp {GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks} \
                $line -> tracks edges short]} {
        } elseif {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)} $line -> h v total]} {
            if {$total == 0} {
                set edges 0
                set tracks 0
                set short 0
            }
        }
    }
    if {$edges eq ""} {
        error "route gate: no overflow figure (GRT-9010, GRT-9038 or a clean GRT-0096 table) in the router's output"
    }
    return [dict create edges $edges tracks $tracks short $short]
}

proc format_overflow {overflow} {
    dict with overflow {
        return "$edges gcell edges over the derated capacity by $tracks tracks, $short short of free tracks (router's count)"
    }
}

# Edges over the derate
# Lists each entry of the router's congestion report (one per gcell and
# direction, all layers of that direction together) with its place, its
# capacity and usage, and, for each routing layer of that direction, the
# tracks that cross the gcell and the listed nets whose guides lie on that
# layer there. The router's own count comes first; its report may list
# fewer edges (up to 14% fewer in run R13b). An entry that does not parse
# is an error.
proc write_overflow_edges {congestion report overflow} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set handle [open $congestion]
    set lines [split [read $handle] "\n"]
    close $handle

    # Entries of the congestion report
    set entries {}
    set entry {}
    foreach line $lines {
        if {[regexp {^violation type: (Horizontal|Vertical) congestion} $line -> direction]} {
            set entry [dict create direction $direction]
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                regsub {^net:} $source {} name
                lappend nets $name
            }
            dict set entry nets $nets
        } elseif {[regexp {^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> cap use over]} {
            dict set entry capacity $cap
            dict set entry usage $use
        } elseif {[regexp {^\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            dict set entry box [list $x0 $y0 $x1 $y1]
            foreach key {direction nets capacity box} {
                if {![dict exists $entry $key]} {
                    error "route gate: congestion report entry without $key: $entry"
                }
            }
            lappend entries $entry
            set entry {}
        } elseif {[string trim $line] ne ""} {
            error "route gate: unparsed line in $congestion: $line"
        }
    }

    # Routing layers by direction
    # Signal layers are those of setup.tcl's signal_layers, such as
    # Metal2-TopMetal1.
    set tech [$block getTech]
    lassign [split $::signal_layers -] bottom top
    set low  [[$tech findLayer $bottom] getRoutingLevel]
    set high [[$tech findLayer $top] getRoutingLevel]
    set layers {Horizontal {} Vertical {}}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set level [$layer getRoutingLevel]
        if {$level < $low || $level > $high} {
            continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            dict lappend layers Horizontal $layer
        } else {
            dict lappend layers Vertical $layer
        }
    }

    set out [open $report w]
    puts $out "Gcell edges over the derated capacity after global route"
    puts $out "router's count: [format_overflow $overflow]"
    puts $out "congestion report entries: [llength $entries]"
    puts $out ""
    puts $out [format "%-10s %-28s %8s %6s  %s" direction "gcell (um)" capacity usage "layer: tracks / listed nets with a guide there"]
    foreach entry $entries {
        lassign [dict get $entry box] x0 y0 x1 y1
        set direction [dict get $entry direction]
        set per_layer {}
        foreach layer [dict get $layers $direction] {
            set tracks [gcell_tracks $block $layer $direction $x0 $y0 $x1 $y1 $dbu]
            set nets 0
            foreach name [dict get $entry nets] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "route gate: net $name of the congestion report is not in the design"
                }
                foreach guide [$net getGuides] {
                    if {[[$guide getLayer] getName] ne [$layer getName]} {
                        continue
                    }
                    set box [$guide getBox]
                    if {[$box xMin] < $x1 * $dbu && [$box xMax] > $x0 * $dbu &&
                        [$box yMin] < $y1 * $dbu && [$box yMax] > $y0 * $dbu} {
                        incr nets
                        break
                    }
                }
            }
            lappend per_layer "[$layer getName]: $tracks / $nets"
        }
        puts $out [format "%-10s %-28s %8d %6d  %s" $direction "($x0, $y0)-($x1, $y1)" \
            [dict get $entry capacity] [dict get $entry usage] [join $per_layer ", "]]
    }
    close $out
}

# Tracks of one layer that run through a gcell in the layer's direction
proc gcell_tracks {block layer direction x0 y0 x1 y1 dbu} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    if {$direction eq "Horizontal"} {
        set coords [$grid getGridY]
        set low  [expr {$y0 * $dbu}]
        set high [expr {$y1 * $dbu}]
    } else {
        set coords [$grid getGridX]
        set low  [expr {$x0 * $dbu}]
        set high [expr {$x1 * $dbu}]
    }
    set count 0
    foreach coord $coords {
        if {$coord >= $low && $coord < $high} {
            incr count
        }
    }
    return $count
}
