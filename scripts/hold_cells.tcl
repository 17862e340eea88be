# Hold cells of a hamadan_fde layout by the class of the endpoint that they pad

source flow/settings.tcl

set layout $env(LAYOUT_IN)
if {![file exists $layout]} {
    puts "FAULT no layout $layout"
    exit 1
}
read_corner_libraries
read_db $layout
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Hold repair names its cells hold<number>. The cells of one chain are followed from
# each to the pins past the chain's end.
proc hold_cell {inst} {
    string match hold* [$inst getName]
}

proc chain_ends {inst} {
    set ends {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            if {[hold_cell [$pin getInst]]} {
                lappend nets [[[$pin getInst] getFirstOutput] getNet]
            } else {
                lappend ends $pin
            }
        }
    }
    return $ends
}

# Classes, first match wins: an SRAM input pin, a path between clocks, a scan shift
# path (into SCD), anything else.
proc end_class {pin} {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    set path [find_timing_paths -to [sta::db_to_sta_pin $pin] -path_delay min -group_path_count 1]
    if {[llength $path]} {
        set launch [get_property [lindex $path 0] startpoint_clock]
        set capture [get_property [lindex $path 0] endpoint_clock]
        if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
            return crossing
        }
    }
    if {[[$pin getMTerm] getName] eq "SCD"} {
        return scan
    }
    return other
}

set order {sram crossing scan other}
set cells {}
set area {}
set ends {}
set masters {}
foreach class $order {
    dict set cells $class 0
    dict set area $class 0.0
    dict set ends $class {}
}
set total 0
set classes {}
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
        continue
    }
    incr total
    set rank [llength $order]
    foreach pin [chain_ends $inst] {
        set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        if {![dict exists $classes $key]} {
            dict set classes $key [end_class $pin]
        }
        set class [dict get $classes $key]
        dict set ends $class $key 1
        set rank [expr {min($rank, [lsearch $order $class])}]
    }
    set class [lindex $order [expr {min($rank, [llength $order] - 1)}]]
    set master [$inst getMaster]
    dict incr cells $class
    dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / $units / $units}]
    dict incr masters "$class [$master getName]"
}

puts [format "%-10s %8s %12s %10s" class cells "area (um2)" endpoints]
foreach class $order {
    puts [format "%-10s %8d %12.0f %10d" $class [dict get $cells $class] [dict get $area $class] [dict size [dict get $ends $class]]]
}
puts [format "%-10s %8d %12.0f" total $total [tcl::mathop::+ {*}[dict values $area]]]
foreach key [lsort [dict keys $masters]] {
    puts [format "  %-34s %8d" $key [dict get $masters $key]]
}
