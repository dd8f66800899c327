# ===========================================================================
# cases.tcl : the route gate's reading of the router's overflow figures
# (flow/lib/route_gate.tcl, router_overflow) on three recorded texts
# ===========================================================================
# Run with tclsh from the project's root. Exits 1 on the first case that
# the gate reads wrongly.
#   R13o: every edge over the derate has free tracks -> 0 short, passes
#   R13g: its last round left 75 edges short of tracks -> 75 short, stops
#   a text with no overflow figure -> an error, no gate
source flow/lib/route_gate.tcl

proc expect {name text short} {
    if {[catch {router_overflow $text} overflow]} {
        if {$short eq "error"} {
            puts "route gate case $name: no figure, an error as it should ($overflow)"
            return
        }
        puts "route gate case $name: unexpected error: $overflow"
        exit 1
    }
    if {$short eq "error" || [dict get $overflow short] != $short} {
        puts "route gate case $name: read [format_overflow $overflow], expected $short short"
        exit 1
    }
    set verdict [expr {$short > 0 ? "stops" : "passes"}]
    puts "route gate case $name: [format_overflow $overflow]; the gate $verdict as it should"
}

expect R13o {[INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
[INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.} 0
expect R13g {[INFO GRT-9038] Overflow: 397 tracks on 387 gcell edges, 75 edges short of tracks.
[INFO GRT-9038] Overflow: 396 tracks on 386 gcell edges, 75 edges short of tracks.} 75
expect no_figure {[INFO GRT-0018] Total wirelength: 9439120 um} error
puts "route gate cases: pass"
