# Repeater round of a timing ECO on a routed hamadan_fde database, on sign-off's SPEF

source flow/settings.tcl

set reports $env(OUT_DIR)/reports
file mkdir $reports
source flow/signoff_session.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Sizing cannot shorten a stage whose time goes into a long wire. Each such stage of a
# failing path (over 0.15 ns from driver to load, on a net of over 200 um) gets a buffer
# halfway along, in front of that load. The new wires are not in the SPEF, so only the
# next sign-off run tells what the repeaters gained.
set repeater_cell sg13g2_buf_8
set repeater_wire_delay 0.15
set repeater_net_length [expr {200 * $units}]

# The long nets cross the macro rows, so the halfway point often lies on a macro or on
# the placement blockage between two rows of them. The repeater then goes to the
# nearest point of the line from driver to load that keeps 10 um from both.
set macro_boxes {}
set macro_margin [expr {10 * $units}]
proc keep_clear {box} {
    lappend ::macro_boxes [list [expr {[$box xMin] - $::macro_margin}] [expr {[$box yMin] - $::macro_margin}] \
        [expr {[$box xMax] + $::macro_margin}] [expr {[$box yMax] + $::macro_margin}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        keep_clear [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    keep_clear [$blockage getBBox]
}

proc off_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

proc repeater_place {from_x from_y to_x to_y} {
    foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9} {
        set x [expr {$from_x + $share * ($to_x - $from_x)}]
        set y [expr {$from_y + $share * ($to_y - $from_y)}]
        if {[off_macros $x $y]} {
            return [list [expr {$x / $::units}] [expr {$y / $::units}]]
        }
    }
}

proc db_pin {pin} {
    sta::sta_to_db_pin $pin
}

proc drives_clock {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $net
        }
    }
}

# stages to split, as {net load x y}, worst endpoint first
set stages {}
set repeated {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set driver ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![string match */* [get_full_name $pin]]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
            set driven [get_property $point arrival]
            continue
        }
        if {$driver eq "" || [get_property $point arrival] - $driven < $repeater_wire_delay} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        set wire [[$block findNet $net] getWire]
        if {[dict exists $repeated $net] || $wire eq "NULL" || [$wire getLength] < $repeater_net_length} {
            continue
        }
        lassign [[db_pin $driver] getAvgXY] found from_x from_y
        lassign [[db_pin $pin] getAvgXY] found to_x to_y
        set place [repeater_place $from_x $from_y $to_x $to_y]
        if {$place ne ""} {
            lappend stages [list $net $pin {*}$place]
            dict set repeated $net 1
        }
    }
}

# The rows around the failing paths are full, so the cells within 30 um of a repeater
# may give way to it. Every other cell, and every register and clock cell, stays where
# it is while the repeaters are legalized.
remove_fillers
set reach [expr {30 * $units}]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set free 0
    if {![[$inst getMaster] isSequential] && [drives_clock $inst] eq ""} {
        lassign [$inst getLocation] x y
        foreach stage $stages {
            if {abs($x - [lindex $stage 2] * $units) < $reach && abs($y - [lindex $stage 3] * $units) < $reach} {
                set free 1
                break
            }
        }
    }
    if {!$free} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

global_route -start_incremental
set listing [open $reports/repeaters.txt w]
set added {}
foreach stage $stages {
    lassign $stage net pin x y
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name repeater -net_name repeater]
    lappend added [sta::sta_to_db_inst $buffer]
    puts $listing [format "%-40s %-60s at %.1f %.1f" $net [get_full_name $pin] $x $y]
}
close $listing
puts "repeaters: [llength $added] long wires split"

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# the wires of the split nets and of the new ones are laid anew
foreach buffer $added {
    foreach pin [$buffer getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antennas.txt

filler_placement $fill_cells
global_connect
check_placement

write_db $env(OUT_DIR)/final.odb
write_def $env(OUT_DIR)/final.def
write_verilog $env(OUT_DIR)/final.v
