# Utilization, clock insertion delay and skew of a hamadan_fde layout at the slow corner

source flow/settings.tcl

set layout $env(LAYOUT_IN)
set max_insertion [expr {[info exists env(MAX_INSERTION_NS)] ? $env(MAX_INSERTION_NS) : 3.0}]
set max_skew [expr {[info exists env(MAX_SKEW_NS)] ? $env(MAX_SKEW_NS) : 0.6}]
# The die was sized for 62% at the area of run L; the finished layout may land within a
# point of it either way.
set min_utilization [expr {[info exists env(MIN_UTILIZATION)] ? $env(MIN_UTILIZATION) : 61.0}]
set max_utilization [expr {[info exists env(MAX_UTILIZATION)] ? $env(MAX_UTILIZATION) : 63.0}]
set faults {}

read_timing_libraries
if {[file extension $layout] eq ".def"} {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
read_constraints
set_propagated_clock [all_clocks]

# A routed layout is read on sign-off's SPEF of the slow corner where SPEF_IN names it,
# else extracted. A globally routed one is estimated from its routes, and a placed one
# from the placement.
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}
set spef [expr {[info exists env(SPEF_IN)] ? $env(SPEF_IN) : ""}]
if {$spef ne "" && !$routed} {
    error "$layout is not routed, so sign-off's SPEF $spef cannot be of it"
}
if {$spef ne ""} {
    read_spef $spef
    puts "parasitics: sign-off's SPEF $spef"

    # A SPEF of another database leaves routed nets without parasitics. Drivers of
    # unconnected outputs have none either way.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare 0
    foreach name [split $annotation \n] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } else {
            set port [$block findBTerm [string map {\\ {}} $name]]
            set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            incr bare
        }
    }
    if {$bare} {
        lappend faults "$bare routed nets have no parasitics in $spef"
    }
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
    puts "parasitics: extracted"
} elseif {$guided} {
    estimate_parasitics -global_routing
    puts "parasitics: global routes"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement"
}

# utilization: placed standard cells over the core area outside the macros, fill left out
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set macro_area [expr {$macro_area + $width / $units * $height / $units}]
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] / $units * [$master getHeight] / $units}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (%.3f mm2 of cells, %.3f mm2 of core outside the macros)" \
    $utilization [expr {$cell_area / 1e6}] [expr {($core_area - $macro_area) / 1e6}]]
if {$utilization > $max_utilization} {
    lappend faults [format "utilization %.1f%% is above %.1f%%" $utilization $max_utilization]
} elseif {$utilization < $min_utilization} {
    lappend faults [format "utilization %.1f%% is below %.1f%%" $utilization $min_utilization]
}

# Arrival of the rising edge, late, at every register and macro clock pin. Gated
# registers count under the clock that feeds their gate. The arrivals carry the
# constraints' 5% late derate, since the targets are stated with OCV.
set arrivals {}
set macro_pins {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    foreach clock $clocks {
        set name [get_name $clock]
        dict lappend arrivals $name $arrival
        if {[$macro isBlock]} {
            dict incr macro_pins $name
        }
    }
}
if {$unclocked} {
    lappend faults "$unclocked register clock pins have no clock"
}

foreach clock [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $clock]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$latest - $earliest}]
    set macros [expr {[dict exists $macro_pins $clock] ? [dict get $macro_pins $clock] : 0}]
    puts [format "clock %-8s %6d sinks (%2d macro pins)  insertion %.3f ns  min %.3f  mean %.3f  skew %.3f ns" \
        $clock [llength $values] $macros $latest $earliest $mean $skew]
    if {$latest > $max_insertion} {
        lappend faults [format "%s insertion delay %.3f ns is above %.3f ns" $clock $latest $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend faults [format "%s skew %.3f ns is above %.3f ns" $clock $skew $max_skew]
    }
}

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    puts "clock and utilization report: [llength $faults] faults"
    exit 1
}
puts "clock and utilization report passed"
