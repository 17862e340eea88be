# One round of a timing ECO on a routed hamadan_fde database, sized on sign-off's SPEF
# of the round before. It serves the closure at 120 MHz, which may also resize
# registers (SIZE_REGISTERS=1), and the 125 MHz stepping, which may not.

source flow/settings.tcl

set reports $env(OUT_DIR)/reports
file mkdir $reports
source flow/signoff_session.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set size_registers [expr {[info exists env(SIZE_REGISTERS)] && $env(SIZE_REGISTERS) eq "1"}]

# The clock tree and the macros stay as they are, so every cell and net of the clock
# network is kept from repair. Registers are kept from repair too unless they may be
# resized; either way they stay locked in place while their neighbours give way, because
# a register that moved would change the wiring of its clock net.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
set registers [lmap cell [all_registers] {sta::sta_to_db_inst $cell}]
set clock_cells {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
            break
        }
    }
}
set held {}
proc hold_in_place {inst} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::held $inst
    }
}
set register_names {}
foreach inst $registers {
    dict set register_names [$inst getName] 1
    if {!$size_registers} {
        $inst setDoNotTouch 1
    }
    hold_in_place $inst
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
    hold_in_place $inst
}
puts "kept in place: [llength $registers] registers and [llength $clock_cells] clock cells;\
 registers [expr {$size_registers ? "may" : "may not"}] be resized"

# the start of the round, to find what the repairs change
proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [[$inst getMaster] getName]]}
}
set start {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# failing paths by class before the repairs
proc report_failing {stage} {
    report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format summary -digits 4 > $::reports/${stage}_setup_slow_failing.txt
    foreach corner {slow fast} {
        report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -format summary -digits 4 > $::reports/${stage}_hold_${corner}_failing.txt
    }
    set summary [open $::reports/${stage}_summary.txt w]
    foreach {corner side} {slow max slow min fast min} {
        puts $summary [format "%s %s wns %.4f tns %.4f" $corner $side \
            [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]]
    }
    close $summary
}
report_failing before
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
    -digits 4 > $reports/before_setup_paths.txt

# Sign-off's SPEF times the unchanged nets to within a few ps (runs/correlation.rst).
# Sizing a cell keeps its nets' extracted wires, so the sizing below is timed as sign-off
# times it. Buffers and moved cells get new wires, which the next extraction reads, so
# the repairs aim 50 ps past the target to leave room for them.
set eco_setup_margin 0.05

# A size is taken only while hold stays at 0.04 ns or more at both corners, near the
# 0.05 ns that the 120 MHz database has at the fast corner. At 0.02 ns the third trial
# round gave sign-off's fast corner exactly 0.020 ns of hold.
set eco_hold_floor 0.04
set round_limit $env(ROUND_LIMIT)
set eco_sized {}

proc sizable {inst} {
    expr {![[sta::sta_to_db_inst $inst] isDoNotTouch] && ![get_property $inst is_macro]
          && ($::size_registers || ![get_property $inst is_sequential])}
}

# cells of the same function and larger area, delay cells left out
proc larger_cells {inst} {
    set cell [get_property $inst liberty_cell]
    set area [get_property $cell area]
    set found {}
    foreach other [sta::find_equiv_cells $cell] {
        if {[get_property $other area] > $area && ![get_property $other dont_use]
            && ![string match *dlygate* [get_name $other]]} {
            lappend found [list [get_property $other area] [get_name $other]]
        }
    }
    lmap item [lsort -real -index 0 $found] {lindex $item 1}
}

proc timing_state {} {
    list [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
}

# Room in the rows: for each row, the spans that cells take, with those that never move
# (registers, clock cells, macros with their halos, the ends of the rows) marked fixed. A
# larger size is taken only where the cell and a few neighbours on each side still fit
# between the fixed spans around them, so that legalizing moves each of them a little.
# Cells on nets of over 200 um of wire count as fixed too: one such buffer shifted by
# 2 um in a trial had its net routed again with twice the wire (182 to 390 fF).
set row_neighbours 10
set room_reach [expr {10 * [$block getDbUnitsPerMicron]}]
set long_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set long_wire 0.05
set long_net [expr {200 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc build_rows {} {
    set block $::block
    set core [$block getCoreArea]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set ::rows {}
    dict for {y spans} $segments {
        set edge [$core xMin]
        set taken {}
        foreach span [lsort -integer -index 0 $spans] {
            lappend taken [list $edge [lindex $span 0] {} 1]
            set edge [lindex $span 1]
        }
        lappend taken [list $edge [$core xMax] {} 1]
        dict set ::rows $y $taken
    }
    set ::on_long_net {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire getLength] > $::long_net} {
            foreach pin [$net getITerms] {
                dict set ::on_long_net [[$pin getInst] getName] 1
            }
        }
    }
    set halo [expr {int($::macro_halo * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            foreach y [dict keys $::rows] {
                if {$y >= [$box yMin] - $halo && $y < [$box yMax] + $halo} {
                    dict lappend ::rows $y [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] {} 1]
                }
            }
        } elseif {[dict exists $::rows [$box yMin]]} {
            set fixed [expr {[$inst getPlacementStatus] ne "PLACED" || [dict exists $::on_long_net [$inst getName]]}]
            dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] $fixed]
        }
    }
    dict for {y spans} $::rows {
        dict set ::rows $y [lsort -integer -index 0 $spans]
    }
}

# Where a cell can take a new width: "shift" if it and a few neighbours on each side still
# fit between the fixed spans around them, else the nearest free gap within reach in its
# own row or the two rows on either side as {y x}, else nothing. The reach is 10 um, and
# 60 um for a cell that drives over 50 fF of wire.
# The width that a cell at a new width and its neighbours up to the fixed spans on each
# side lack in their row, with the first and last neighbour's place: {need left right}.
proc row_window {inst width} {
    set db_inst [sta::sta_to_db_inst $inst]
    set spans [dict get $::rows [[$db_inst getBBox] yMin]]
    set index [lsearch -exact -index 2 $spans [$db_inst getName]]
    if {$index < 0} {
        return
    }
    set used $width
    set left $index
    while {$left > $index - $::row_neighbours && [lindex $spans $left-1 3] eq "0"} {
        incr left -1
        set used [expr {$used + [lindex $spans $left 1] - [lindex $spans $left 0]}]
    }
    set right $index
    while {$right < $index + $::row_neighbours && [lindex $spans $right+1 3] eq "0"} {
        incr right
        set used [expr {$used + [lindex $spans $right 1] - [lindex $spans $right 0]}]
    }
    set from [expr {$left == $index - $::row_neighbours ? [lindex $spans $left 0] : [lindex $spans $left-1 1]}]
    set to [expr {$right == $index + $::row_neighbours ? [lindex $spans $right 1] : [lindex $spans $right+1 0]}]
    list [expr {$used - ($to - $from)}] $left $right
}

proc room {inst width} {
    set window [row_window $inst $width]
    if {$window eq ""} {
        return
    }
    if {[lindex $window 0] <= 0} {
        return shift
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set box [$db_inst getBBox]
    set y [$box yMin]

    # A driver of a long wire may go further, since its wires change little by it.
    set x [$box xMin]
    set best {}
    set best_distance $::room_reach
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        with_output_to_variable text {report_net -scene slow [get_full_name $net]}
        if {[regexp {Wire capacitance:\s*([0-9.eE+-]+)} $text -> wire] && $wire > $::long_wire} {
            set best_distance $::long_reach
        }
    }
    foreach step {0 -1 1 -2 2} {
        set row_y [expr {$y + $step * $::row_height}]
        if {![dict exists $::rows $row_y]} {
            continue
        }
        set row [dict get $::rows $row_y]
        set first [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $row [expr {$x - $best_distance}]])}]
        set last [expr {min([llength $row] - 1, [lsearch -sorted -integer -index 0 -bisect $row [expr {$x + $best_distance}]] + 1)}]
        for {set i $first} {$i < $last} {incr i} {
            set gap_left [lindex $row $i 1]
            set gap_right [lindex $row $i+1 0]
            if {$gap_right - $gap_left < $width} {
                continue
            }
            set place [expr {max($gap_left, min($x, $gap_right - $width))}]
            set distance [expr {abs($place - $x) + abs($step) * $::row_height}]
            if {$distance <= $best_distance} {
                set best [list $row_y $place]
                set best_distance $distance
            }
        }
    }
    return $best
}

proc cell_width {cell} {
    [[ord::get_db] findMaster $cell] getWidth
}

# Books the room that room found for a cell's new size.
proc take_room {inst cell place} {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    set y [[$db_inst getBBox] yMin]
    set spans [dict get $::rows $y]
    set index [lsearch -exact -index 2 $spans $name]
    set width [cell_width $cell]
    if {$place eq "shift"} {
        set x [lindex $spans $index 0]
        dict set ::rows $y [lreplace $spans $index $index [list $x [expr {$x + $width}] $name 0]]
        return
    }
    dict set ::rows $y [lreplace $spans $index $index]
    lassign $place row_y x
    set row [dict get $::rows $row_y]
    lappend row [list $x [expr {$x + $width}] $name 0]
    dict set ::rows $row_y [lsort -integer -index 0 $row]
}

# Cells of the same function and smaller area, largest first
proc smaller_cells {inst} {
    set cell [get_property $inst liberty_cell]
    set area [get_property $cell area]
    set found {}
    foreach other [sta::find_equiv_cells $cell] {
        if {[get_property $other area] < $area && ![get_property $other dont_use]
            && ![string match *dlygate* [get_name $other]]} {
            lappend found [list [get_property $other area] [get_name $other]]
        }
    }
    lmap item [lsort -real -decreasing -index 0 $found] {lindex $item 1}
}

# Makes room in a full row by giving neighbours with slack to spare a smaller size, and
# returns them as {name cell original} lists, or nothing, with every size taken back, if
# that does not free the width.
proc free_room {inst width} {
    set window [row_window $inst $width]
    if {$window eq ""} {
        return
    }
    lassign $window need left right
    set db_inst [sta::sta_to_db_inst $inst]
    set spans [dict get $::rows [[$db_inst getBBox] yMin]]
    lassign [timing_state] wns tns hold
    set hold_floor [expr {min($::eco_hold_floor, $hold)}]
    set sized {}
    for {set i $left} {$i <= $right && $need > 0} {incr i} {
        set name [lindex $spans $i 2]
        if {$name eq [$db_inst getName] || [dict exists $::eco_sized $name]} {
            continue
        }
        set neighbour [get_cells -quiet $name]
        if {$neighbour eq "" || ![sizable $neighbour]} {
            continue
        }
        set original [get_name [get_property $neighbour liberty_cell]]
        foreach cell [smaller_cells $neighbour] {
            replace_cell $neighbour $cell
            lassign [timing_state] new_wns new_tns new_hold
            if {$new_tns >= $tns - 0.0005 && $new_wns >= $wns - 1e-6 && $new_hold >= $hold_floor} {
                lappend sized [list $name $cell $original]
                set need [expr {$need - [cell_width $original] + [cell_width $cell]}]
                break
            }
            replace_cell $neighbour $original
        }
    }
    if {$need > 0} {
        foreach item $sized {
            replace_cell [get_cells [lindex $item 0]] [lindex $item 2]
        }
        return
    }
    return $sized
}

# Tries each larger size of a cell that fits its row, and keeps the one that gains the
# most setup TNS at the slow corner, without a worse setup WNS and without hold under
# its floor.
proc size_cell {inst} {
    lassign [timing_state] wns tns hold
    set hold_floor [expr {min($::eco_hold_floor, $hold)}]
    set original [get_name [get_property $inst liberty_cell]]
    set best $original
    set best_tns $tns
    foreach cell [larger_cells $inst] {
        set place [room $inst [cell_width $cell]]
        if {$place eq ""} {
            continue
        }
        replace_cell $inst $cell
        lassign [timing_state] new_wns new_tns new_hold
        if {$new_tns > $best_tns + 0.0005 && $new_wns >= $wns - 1e-6 && $new_hold >= $hold_floor} {
            set best $cell
            set best_place $place
            set best_tns $new_tns
        }
    }
    replace_cell $inst $best

    # With no room for any larger size, the next size up gets room from its neighbours.
    set next [lindex [larger_cells $inst] 0]
    if {$best eq $original && $next ne "" && [room $inst [cell_width $next]] eq ""} {
        set freed [free_room $inst [cell_width $next]]
        if {[llength $freed]} {
            replace_cell $inst $next
            lassign [timing_state] new_wns new_tns new_hold
            if {$new_tns > $tns + 0.0005 && $new_wns >= $wns - 1e-6 && $new_hold >= $hold_floor} {
                set best $next
                set best_place shift
                foreach item $freed {
                    take_room [get_cells [lindex $item 0]] [lindex $item 1] shift
                    dict set ::eco_sized [lindex $item 0] [lindex $item 1]
                }
            } else {
                replace_cell $inst $original
                foreach item $freed {
                    replace_cell [get_cells [lindex $item 0]] [lindex $item 2]
                }
            }
        }
    }
    if {$best ne $original} {
        take_room $inst $best $best_place
        dict set ::eco_sized [get_full_name $inst] $best
    }
}

proc path_class {start end} {
    if {![string match */* $start] || ![string match */* $end]} {
        return ports
    }
    if {[string match *.u_macro/* $start]} {
        return "SRAM read"
    }
    if {[string match u_regs.rdata* $end]} {
        return read-back
    }
    if {[string match *multiplier* $start] || [string match *multiplier* $end]} {
        return multipliers
    }
    return others
}

# Sizes the cells along the worst path of every failing endpoint of one class, worst
# endpoint first. The path is looked up again for each endpoint, because the sizes of
# the ones before have changed it.
proc size_class {class} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0] {
        set start [get_full_name [get_property $end startpoint]]
        set pin [get_full_name [get_property $end endpoint]]
        if {[path_class $start $pin] eq $class} {
            lappend ends $pin
        }
    }
    foreach pin $ends {
        set path [lindex [find_timing_paths -to [get_pins -quiet $pin] -path_delay max -scenes slow] 0]
        if {$path eq "" || [get_property $path slack] >= 0} {
            continue
        }
        set cells {}
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[string match */* $name] && [get_property [get_property $point pin] direction] eq "output"} {
                lappend cells [get_property [get_property $point pin] instance]
            }
        }
        foreach inst $cells {
            if {[dict size $::eco_sized] >= $::round_limit} {
                return
            }
            if {[sizable $inst]} {
                size_cell $inst
            }
        }
    }
    puts [format "sized %s: setup WNS %.4f TNS %.4f, %d cells sized" $class \
        [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [dict size $::eco_sized]]
}

remove_fillers
global_route -start_incremental

# Useful skew at the taps, in the closure alone. Where the registers of a tap miss setup
# as captures while the paths that they launch could lose one delay stage, the tap gets
# one more delay buffer in front, as the tree's balance adds them (flow/cts.tcl). The
# paths into the tap must still meet hold with the later clock at both corners, and the
# hold repair at the end of the round brings those under its floor back to it.
set skew_buffers {}
proc drives_clock {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $net
        }
    }
}

# the data pins of the sinks below a clock net, {inputs outputs}
proc clock_sink_pins {net} {
    set inputs {}
    set outputs {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set below [drives_clock $inst]
            if {$below ne ""} {
                lappend nets $below
                continue
            }
            foreach data [$inst getITerms] {
                set data_net [$data getNet]
                if {$data_net eq "NULL" || [$data_net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set name [string map {[ \\[ ] \\]} [$inst getName]/[[$data getMTerm] getName]]
                if {[$data isOutputSignal]} {
                    lappend outputs [get_pins $name]
                } else {
                    lappend inputs [get_pins $name]
                }
            }
        }
    }
    list $inputs $outputs
}

proc worst_through {direction pins side scene} {
    set path [lindex [find_timing_paths $direction $pins -path_delay $side -scenes $scene] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# A delay stage takes about half as long at the fast corner as at the slow one (run W's
# mean clock arrival is 1.008 ns fast against 2.199 ns slow).
set fast_stage_share 0.5

if {[info exists env(SKEW_TAPS)] && $env(SKEW_TAPS) eq "1"} {
    set listing [open $reports/skew.txt w]
    set rule [$block findNonDefaultRule clock_trunk]
    foreach tap [$block getInsts] {
        if {![regexp {_tap[0-9]+$} [$tap getName]] || [[$tap getMaster] getName] ne $clock_trunk_buffer} {
            continue
        }
        lassign [clock_sink_pins [[$tap findITerm X] getNet]] inputs outputs
        set capture_setup [worst_through -to $inputs max slow]
        set launch_setup [worst_through -from $outputs max slow]
        set hold_slow [worst_through -to $inputs min slow]
        set hold_fast [worst_through -to $inputs min fast]
        set taken [expr {$capture_setup < 0 && $launch_setup >= $clock_delay_step + $eco_setup_margin
                         && $hold_slow >= $clock_delay_step && $hold_fast >= $clock_delay_step * $fast_stage_share}]
        puts $listing [format "%-32s capture setup %+.3f launch setup %+.3f capture hold %+.3f slow %+.3f fast %s" \
            [$tap getName] $capture_setup $launch_setup $hold_slow $hold_fast [expr {$taken ? "one stage later" : ""}]]
        if {!$taken} {
            continue
        }
        # the tap and its input net are kept from repair, so they are opened for the edit
        set pin [$tap findITerm A]
        set input [$pin getNet]
        set name [$tap getName]_skew
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $net setNonDefaultRule $rule
        $buffer setLocation {*}[$tap getLocation]
        $buffer setPlacementStatus PLACED
        $tap setDoNotTouch 0
        $input setDoNotTouch 0
        [$buffer findITerm A] connect $input
        $pin disconnect
        $pin connect $net
        [$buffer findITerm X] connect $net
        foreach object [list $tap $input $buffer $net] {
            $object setDoNotTouch 1
        }
        dict set skew_buffers $name 1
    }
    close $listing
    puts "useful skew: [dict size $skew_buffers] taps one delay stage later"
}
build_rows

# Loads and slews over their limits come first, because sign-off fails them whatever the
# slack. The driver of each such net gets the smallest larger size that mends it.
proc limit_violations {} {
    set found {}
    foreach kind {-max_capacitance -max_slew} {
        with_output_to_variable text {report_check_types $kind -violators}
        foreach line [split $text \n] {
            if {[llength $line] >= 4 && [string match */* [lindex $line 0]] && [lindex $line end] eq "(VIOLATED)"} {
                set net [get_nets -of_objects [get_pins [lindex $line 0]]]
                foreach pin [get_pins -of_objects $net -filter "direction == output"] {
                    dict set found [get_full_name [get_property $pin instance]] 1
                }
            }
        }
    }
    dict keys $found
}

proc mend_limits {} {
    foreach name [limit_violations] {
        set inst [get_cells $name]
        if {![sizable $inst]} {
            puts "limit: $name is kept from sizing"
            continue
        }
        set original [get_name [get_property $inst liberty_cell]]
        foreach cell [larger_cells $inst] {
            set place [room $inst [cell_width $cell]]
            if {$place eq ""} {
                continue
            }
            replace_cell $inst $cell
            if {$name ni [limit_violations]} {
                take_room $inst $cell $place
                dict set ::eco_sized $name $cell
                break
            }
            replace_cell $inst $original
        }
    }
    puts "limits: [llength [limit_violations]] drivers still over, [dict size $::eco_sized] cells sized"
}
mend_limits

# Setup by class, with the setup uncertainty raised by the margin while the cells are
# sized: the read-back, the lane multipliers, SRAM reads, ports, then the rest. The
# uncertainty returns to that of constraints/func_eco125.sdc after.
set setup_uncertainty 0.25
set_clock_uncertainty -setup [expr {$setup_uncertainty + $eco_setup_margin}] [get_clocks clk_dsp]
foreach pass {1 2} {
    foreach class {read-back multipliers "SRAM read" ports others} {
        size_class $class
    }
}
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_dsp]

# Buffering (REPAIR_BUFFERS=1). Sizing leaves the long wires of the failing paths as
# they are, so the layout's own repair may then split them and size further, with no
# logic rebuilt and no cell moved. The nets that it changes are timed on their global
# routes, which read lighter than sign-off's extraction, so it aims 0.1 ns past the
# target.
set_opt_config -keep_logic 1 -keep_tie_cells 1 -keep_port_buffers 1 -copy_registers off
if {[info exists env(REPAIR_BUFFERS)] && $env(REPAIR_BUFFERS) eq "1"} {
    repair_timing -setup -sequence {size buffer} -setup_margin 0.1 -skip_size_down -skip_gate_cloning
    puts [format "buffered: setup WNS %.4f TNS %.4f" [sta::worst_slack -max -scene slow] \
        [sta::total_negative_slack -max -scene slow]]
}

# Smaller neighbours can break a limit, which is mended as before.
mend_limits

# Hold last, at both corners. Without buffering, the layout's own setup repair is left
# out: it times the nets that sizing touched on global routes in place of sign-off's
# SPEF, and lost up to 0.2 ns on them.
repair_timing -hold -hold_margin $eco_hold_floor -hold_missed_only -skip_cell_moves
report_failing repaired

# what the repairs changed
set changed {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
        dict set changed $name added
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name resized
    }
}
set removed 0
foreach name [dict keys $start] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
if {[dict size $changed] + $removed > $round_limit} {
    error "the repairs changed [expr {[dict size $changed] + $removed}] instances, over the round's $round_limit"
}

# New and resized cells are legalized, and their neighbours give way within the room
# that the sizing left. Registers, clock cells, macros and the cells on long nets stay
# locked, and are set back to placed after. A resized register is legalized like any
# resized cell.
dict for {name kind} $changed {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach name [dict keys $on_long_net] {
    set inst [$block findInst $name]
    if {![dict exists $changed $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && ![dict exists $changed $name]
        && [lrange [dict get $start $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict set changed $name moved
    }
}

# The wires of every net on a changed cell are taken out, so that the router lays them
# anew to the new pins and places. Of the clock nets, only those of resized registers and
# of the taps' new delay buffers are laid anew.
set rerouted {}
dict for {name kind} $changed {
    set inst [$block findInst $name]
    set register [expr {[dict exists $register_names $name] || [dict exists $skew_buffers $name]}]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && !$register} {
            continue
        }
        if {![dict exists $rerouted [$net getName]]} {
            set wire [$net getWire]
            dict set rerouted [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
set listing [open $reports/changed.txt w]
dict for {name kind} $changed {
    puts $listing "$kind $name"
}
close $listing
puts "changed [dict size $changed] instances and removed $removed; [dict size $rerouted] nets to route again"

global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# wire of the routed nets before and after, longest growth first
set units [$block getDbUnitsPerMicron]
set growth {}
dict for {name before} $rerouted {
    set wire [[$block findNet $name] getWire]
    set after [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    lappend growth [list [expr {($after - $before) / double($units)}] $name [expr {$before / double($units)}]]
}
set listing [open $reports/rerouted.txt w]
foreach item [lsort -real -decreasing -index 0 $growth] {
    puts $listing [format "%-40s %9.1f um before %+9.1f um" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
}
close $listing
check_antennas -report_file $reports/antennas.txt

filler_placement $fill_cells
global_connect
check_placement

write_db $env(OUT_DIR)/final.odb
write_def $env(OUT_DIR)/final.def
write_verilog $env(OUT_DIR)/final.v
