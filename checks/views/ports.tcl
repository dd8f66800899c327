# ===========================================================================
# ports.tcl : port list of a gate netlist's top module
# ===========================================================================

# Ports of the module that a netlist file opens with, as a list of
# {name direction msb lsb}, msb and lsb empty for a single bit. The header
# is the port list and one declaration a line, up to the first wire or
# cell; any other line there is an error.
proc netlist_ports {path} {
    set handle [open $path]
    set line_number 0
    set module ""
    set listed {}
    set declared {}
    while {[gets $handle line] >= 0} {
        incr line_number
        if {$module eq ""} {
            if {![regexp {^module\s+(\S+)\s*\((.*)$} $line -> module rest]} {
                close $handle
                error "$path:$line_number: no module at the start of the netlist"
            }
            set header $rest
            while {![string match *)\;* $header] && [gets $handle line] >= 0} {
                incr line_number
                append header " " $line
            }
            if {![regexp {^(.*)\)\s*;\s*$} $header -> names]} {
                close $handle
                error "$path:$line_number: unparsed port list of module $module"
            }
            set listed [lsort [split [string map {, " "} $names]]]
            set listed [lsearch -all -inline -not -exact $listed ""]
            continue
        }
        if {[regexp {^\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)\s*;\s*$} $line -> direction msb lsb name]} {
            lappend declared [list $name $direction $msb $lsb]
        } elseif {[regexp {^\s*(input|output|inout)\s+(\S+)\s*;\s*$} $line -> direction name]} {
            lappend declared [list $name $direction {} {}]
        } elseif {[regexp {^\s*(wire|supply0|supply1)\s} $line] || [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
            break
        } else {
            close $handle
            error "$path:$line_number: unparsed line in the header of module $module: $line"
        }
    }
    close $handle
    set names [lsort [lmap port $declared {lindex $port 0}]]
    if {$names ne $listed} {
        error "$path: the port list of $module and its declarations differ"
    }
    return $declared
}

# One {name direction} a bit, with bus bits named name[i]
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend bits [list $name $direction]
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index $msb} {$index != $lsb + $step} {incr index $step} {
            lappend bits [list "$name\[$index\]" $direction]
        }
    }
    return $bits
}
