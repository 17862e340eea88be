# One round of a timing ECO on a routed hamadan_fde database, sized on sign-off's SPEF
# of the round before. It serves the closure at 120 MHz, which may also resize
# registers (SIZE_REGISTERS=1), delay clock taps for setup (SKEW_TAPS=1) and balance
# them again (BALANCE_TAPS=1), and the 125 MHz stepping, which may do none of these.
# Two more steps of the closure are options that the database does not use: larger
# reset repeaters (RESET_REPEATERS=1) and area recovery (RECOVER_AREA=1).

source flow/settings.tcl

set reports $env(OUT_DIR)/reports
file mkdir $reports
source flow/signoff_session.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set size_registers [expr {[info exists env(SIZE_REGISTERS)] && $env(SIZE_REGISTERS) eq "1"}]
set balancing [expr {[info exists env(BALANCE_TAPS)] && $env(BALANCE_TAPS) eq "1"}]
set reset_repeaters [expr {[info exists env(RESET_REPEATERS)] && $env(RESET_REPEATERS) eq "1"}]
set recovering [expr {[info exists env(RECOVER_AREA)] && $env(RECOVER_AREA) eq "1"}]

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
# A round of the 125 MHz stepping may aim further (SETUP_MARGIN).
set eco_setup_margin [expr {[info exists env(SETUP_MARGIN)] ? $env(SETUP_MARGIN) : 0.05}]

# A size is taken only while hold stays at 0.04 ns or more at both corners, near the
# 0.05 ns that the 120 MHz database has at the fast corner. At 0.02 ns the third trial
# round gave sign-off's fast corner exactly 0.020 ns of hold.
set eco_hold_floor 0.04

# The closure balances the taps again on the routed wires until clk_dsp's sinks, the SRAM
# clock pins with their lead among them, spread over no more than this on sign-off's SPEF.
# It leaves 0.1 ns of the specification's 0.6 ns for the rounds after and for steps that
# come out longer than clock_delay_step.
set clock_routed_skew 0.5

# The kit's Liberty gives sg13g2_buf_2 about 0.55 of its slow delay at the fast corner,
# so a delay stage that takes clock_delay_step at the slow corner takes about 0.06 ns
# there.
set clock_delay_step_fast 0.07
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

# the sinks below a clock net: registers, clock gates' loads and macros
proc clock_sinks {net} {
    set sinks {}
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
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

# the data pins of the sinks below a clock net, {inputs outputs}
proc clock_sink_pins {net} {
    set inputs {}
    set outputs {}
    foreach inst [clock_sinks $net] {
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
    list $inputs $outputs
}

proc worst_through {direction pins side scene} {
    set path [lindex [find_timing_paths $direction $pins -path_delay $side -scenes $scene] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# A delay stage takes about half as long at the fast corner as at the slow one (run W's
# mean clock arrival is 1.008 ns fast against 2.199 ns slow).
set fast_stage_share 0.5

# The tap that a clock pin of clk_dsp hangs from: the trunk buffer above its leaf
# buffers, found by walking up the clock nets
set tap_pattern {^clock_(free|gate[0-9]+)_band[0-9]+_(tap|early)[0-9]*$}
set tap_of_net {}
proc tap_of {pin} {
    set net [$pin getNet]
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::tap_of_net $name]} {
            set tap [dict get $::tap_of_net $name]
            break
        }
        lappend seen $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set tap ""
            break
        }
        set inst [$driver getInst]
        if {[regexp $::tap_pattern [$inst getName]]} {
            set tap [$inst getName]
            break
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                set net [$input getNet]
            }
        }
        set tap ""
    }
    foreach name $seen {
        dict set ::tap_of_net $name $tap
    }
    return $tap
}

# Late arrival of every clk_dsp sink, register or SRAM clock pin, by tap: {tap {arrival ...}}
proc sink_arrivals {} {
    set by_tap {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_dsp"} {
            continue
        }
        dict lappend by_tap [tap_of [sta::sta_to_db_pin $pin]] [get_property $pin arrival_max_rise]
    }
    return $by_tap
}

proc clock_spread {by_tap} {
    set all [concat {*}[dict values $by_tap]]
    list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]
}

# The delay stages in front of a tap, the nearest first
proc tap_stages {tap} {
    set stages {}
    set inst $tap
    while 1 {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set stage [$driver getInst]
        if {[[$stage getMaster] getName] ne $::clock_delay_buffer
            || [string first [$tap getName]_ [$stage getName]] != 0} {
            break
        }
        lappend stages $stage
        set inst $stage
    }
    return $stages
}

# Takes a delay stage out of its chain: its load takes over its input net, whose wires
# are laid anew.
proc remove_stage {tap stage} {
    set output [[$stage findITerm X] getNet]
    set input [[$stage findITerm A] getNet]
    set load [lindex [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    foreach object [list $stage [$load getInst] $output $input] {
        $object setDoNotTouch 0
    }
    foreach net [list $output $input] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "clock balance: [$tap getName] loses [$stage getName]"
    set index [lsearch -exact $::held $stage]
    if {$index >= 0} {
        set ::held [lreplace $::held $index $index]
    }
    $load disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $load connect $input
    [$load getInst] setDoNotTouch 1
    $input setDoNotTouch 1
}

# A delay buffer at a tap's place and the clock net that it is to drive: {buffer net}
proc new_stage {tap name} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_delay_buffer] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $net setNonDefaultRule [$::block findNonDefaultRule clock_trunk]
    $buffer setLocation {*}[$tap getLocation]
    $buffer setPlacementStatus PLACED
    dict set ::skew_buffers $name 1
    list $buffer $net
}

# Puts one more delay stage in front of a tap. The tap and its input net are kept from
# repair, so they are opened for the edit.
proc insert_stage {tap name} {
    set pin [$tap findITerm A]
    set input [$pin getNet]
    lassign [new_stage $tap $name] buffer net
    $tap setDoNotTouch 0
    $input setDoNotTouch 0
    [$buffer findITerm A] connect $input
    $pin disconnect
    $pin connect $net
    [$buffer findITerm X] connect $net
    foreach object [list $tap $input $buffer $net] {
        $object setDoNotTouch 1
    }
}

# Puts a delay stage behind a tap, between it and its sinks' clock pins, so that the
# band's shared net in front of the tap keeps its wires: only the tap's own short net and
# the stage's new one are routed again. Stages in front of early taps, on the shared
# nets, had those nets laid anew in run AO (band 1's 2,658 um came back 238 um longer),
# which moved the other SRAMs of the bands and cost up to 0.10 ns of hold at their
# inputs at the fast corner.
proc insert_stage_after {tap name} {
    set output [[$tap findITerm X] getNet]
    lassign [new_stage $tap $name] buffer net
    $output setDoNotTouch 0
    if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
    }
    foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect $net
        }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    foreach object [list $output $buffer $net] {
        $object setDoNotTouch 1
    }
}

# Setup and hold of the paths that a tap's registers capture and launch:
# {capture_setup launch_setup capture_hold_slow capture_hold_fast}
proc tap_slacks {tap} {
    lassign [clock_sink_pins [[$tap findITerm X] getNet]] inputs outputs
    list [worst_through -to $inputs max slow] [worst_through -from $outputs max slow] \
        [worst_through -to $inputs min slow] [worst_through -to $inputs min fast]
}

proc balance_taps {} {
    # Balance of the taps on the routed wires. The tree's balance (flow/cts.tcl) is made
    # on placement estimates, and on run AK's routed wires band 0's taps ended up to
    # 0.15 ns earlier than those estimates and band 2's up to 0.15 ns later, so that
    # clk_dsp's sinks spread over 0.657 ns, over the specification's 0.6. While they
    # spread over clock_routed_skew, the tap of the latest sink loses one delay stage,
    # which takes clock_delay_step off each of its sinks, or else the tap of the earliest
    # sink gains one behind it. The first stage of a chain, on the band's shared net,
    # stays. A tap loses a stage only if the paths that its sinks capture have the step
    # to spare beyond the round's margin, and gains one only if the paths that its sinks
    # launch have it to spare and those they capture meet hold with the later clock, at
    # each corner with that corner's step. The reset synchronizer's early tap may so
    # give up its lead, since the reset tree's recovery has over 4 ns to spare. Slacks
    # and arrivals are both read on sign-off's SPEF of the round before, as the project's
    # clock report reads the closed database. The stages are counted on the arrivals
    # before any edit, since the nets that an edit changes are timed on estimates until
    # the next extraction. The hold repair at the end of the round mends the paths that
    # an earlier clock shortens.
    set by_tap [sink_arrivals]
    set moves {}
    set slacks {}
    for {set step 0} {$step < 16} {incr step} {
        lassign [clock_spread $by_tap] earliest latest
        if {$latest - $earliest <= $::clock_routed_skew} {
            break
        }
        set late_tap ""
        set early_tap ""
        dict for {tap arrivals} $by_tap {
            if {[tcl::mathfunc::max {*}$arrivals] == $latest} {
                set late_tap $tap
            }
            if {[tcl::mathfunc::min {*}$arrivals] == $earliest} {
                set early_tap $tap
            }
        }
        foreach tap [list $late_tap $early_tap] {
            if {$tap ne "" && ![dict exists $slacks $tap]} {
                dict set slacks $tap [tap_slacks [$::block findInst $tap]]
                dict set moves $tap 0
            }
        }
        set moved ""
        if {$late_tap ne ""} {
            set done [dict get $moves $late_tap]
            lassign [dict get $slacks $late_tap] capture launch
            if {$done >= 0 && [llength [tap_stages [$::block findInst $late_tap]]] > $done + 1
                && $capture - ($done + 1) * $::clock_delay_step >= $::eco_setup_margin} {
                dict set moves $late_tap [expr {$done + 1}]
                dict set by_tap $late_tap [lmap arrival [dict get $by_tap $late_tap] {expr {$arrival - $::clock_delay_step}}]
                set moved $late_tap
            }
        }
        if {$moved eq "" && $early_tap ne ""} {
            set done [expr {-[dict get $moves $early_tap]}]
            lassign [dict get $slacks $early_tap] capture launch hold_slow hold_fast
            set later [expr {($done + 1) * $::clock_delay_step}]
            set later_fast [expr {($done + 1) * $::clock_delay_step_fast}]
            if {$done >= 0 && $launch - $later >= $::eco_setup_margin
                && $hold_slow - $later >= $::eco_hold_floor && $hold_fast - $later_fast >= $::eco_hold_floor} {
                dict set moves $early_tap [expr {-($done + 1)}]
                dict set by_tap $early_tap [lmap arrival [dict get $by_tap $early_tap] {expr {$arrival + $::clock_delay_step}}]
                set moved $early_tap
            }
        }
        if {$moved eq ""} {
            puts [format "clock balance: stops at %.3f ns below %s and %.3f ns below %s, which cannot move: %s and %s" \
                $latest [expr {$late_tap eq "" ? "no tap" : $late_tap}] $earliest [expr {$early_tap eq "" ? "no tap" : $early_tap}] \
                [expr {$late_tap eq "" ? "-" : [dict get $slacks $late_tap]}] [expr {$early_tap eq "" ? "-" : [dict get $slacks $early_tap]}]]
            break
        }
    }
    set out 0
    set in 0
    dict for {name count} $moves {
        set tap [$::block findInst $name]
        for {set i 0} {$i < $count} {incr i} {
            remove_stage $tap [lindex [tap_stages $tap] 0]
            incr out
        }
        set last $tap
        for {set i 0} {$i < -$count} {incr i} {
            insert_stage_after $last ${name}_balance$i
            set last [$::block findInst ${name}_balance$i]
            puts "clock balance: $name gains ${name}_balance$i"
            incr in
        }
    }
    lassign [clock_spread $by_tap] earliest latest
    puts [format "clock balance: %d delay stages taken out, %d put in; clk_dsp sinks foreseen from %.3f to %.3f ns, skew %.3f ns" \
        $out $in $earliest $latest [expr {$latest - $earliest}]]

    # the foreseen latest arrival of each tap's sinks, and of all
    set ::tap_latest {}
    dict for {tap arrivals} $by_tap {
        dict set ::tap_latest $tap [tcl::mathfunc::max {*}$arrivals]
    }
    set ::latest_sink $latest
}

if {[info exists env(SKEW_TAPS)] && $env(SKEW_TAPS) eq "1"} {
    set tap_latest {}
    if {$balancing} {
        balance_taps
    }
    # Useful skew below keeps within the balanced spread: a tap may end one stage later
    # only if its sinks then still end before the latest sink. A stage can come out
    # longer than clock_delay_step (0.2 ns in front of a gated tap of band 2 in run AO,
    # whose new net was 114 um long); the next round's balance then sees it.

    set listing [open $reports/skew.txt w]
    set useful 0
    foreach tap [$block getInsts] {
        if {![regexp {_tap[0-9]+$} [$tap getName]] || [[$tap getMaster] getName] ne $clock_trunk_buffer} {
            continue
        }
        lassign [tap_slacks $tap] capture_setup launch_setup hold_slow hold_fast
        set room_in_skew [expr {!$balancing || ([dict exists $tap_latest [$tap getName]]
            && [dict get $tap_latest [$tap getName]] + $clock_delay_step <= $latest_sink)}]
        set taken [expr {$capture_setup < 0 && $launch_setup >= $clock_delay_step + $eco_setup_margin
                         && $hold_slow >= $clock_delay_step && $hold_fast >= $clock_delay_step * $fast_stage_share
                         && $room_in_skew}]
        puts $listing [format "%-32s capture setup %+.3f launch setup %+.3f capture hold %+.3f slow %+.3f fast %s" \
            [$tap getName] $capture_setup $launch_setup $hold_slow $hold_fast [expr {$taken ? "one stage later" : ""}]]
        if {$taken} {
            insert_stage $tap [$tap getName]_skew
            incr useful
        }
    }
    close $listing
    puts "useful skew: $useful taps one delay stage later"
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

# Area recovery (RECOVER_AREA=1, the first two closure rounds, which size nothing else). Placement and routing aim at
# 8.0 ns with a margin for the wires to come, and leave cells sized for paths that then
# gained slack: run AK ended at 64.0% of the core, over the floorplan's 63%, and the
# layout tool's own recovery gave nothing back on a design that meets its target. On
# sign-off's SPEF, each cell whose outputs have recover_slack of setup slack at the slow
# corner or more takes the next smaller size of its function, all at once. The smaller
# size is taken back on every path that then ends under recover_floor, on every path that
# ends under the hold floor at either corner, and at every driver over a limit, until
# none of these is left; a second pass then goes one size further. Registers, clock cells
# and the drivers of long nets keep their sizes. A smaller cell keeps its pins' places
# closely, so its wires stay as extracted. On run AK's routed design, at 0.5 and 0.15 ns
# one pass gave 12,500 um2 back, at 0.3 and 0.1 ns 16,100 um2; run AO, routed with less
# margin, gave 6,800 um2 at 0.3 and 0.1 ns. The next extraction, which times the nets
# that the smaller cells changed, is the closure's next round, which recovers once more.
set recover_slack 0.2
set recover_floor 0.1
set recovered {}

# The worst setup slack at a cell's outputs
proc output_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cell_named {name} {
    get_cells -quiet [string map {[ \\[ ] \\]} $name]
}

proc take_back {names} {
    set count 0
    foreach name $names {
        if {[dict exists $::recovered $name]} {
            replace_cell [cell_named $name] [dict get $::recovered $name]
            dict unset ::recovered $name
            incr count
        }
    }
    return $count
}

# the cells along the worst path of each end under a slack
proc cells_on_paths {side scene floor} {
    set names {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $floor] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[string match */* [get_full_name $pin]]} {
                lappend names [get_full_name [get_property $pin instance]]
            }
        }
    }
    return $names
}

proc recover_area {pass} {
    lassign [timing_state] wns tns hold
    set hold_floor [expr {min($::eco_hold_floor, $hold)}]
    set area 0.0
    set trial {}
    foreach db_inst [$::block getInsts] {
        set name [$db_inst getName]
        if {[is_fill $db_inst] || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]
            || [dict exists $::register_names $name] || [dict exists $::on_long_net $name]} {
            continue
        }
        set inst [cell_named $name]
        if {$inst eq "" || ![sizable $inst] || [output_slack $inst] < $::recover_slack} {
            continue
        }
        set smaller [lindex [smaller_cells $inst] 0]
        if {$smaller ne ""} {
            dict set trial $name [get_name [get_property $inst liberty_cell]]
            replace_cell $inst $smaller
        }
    }
    puts "area recovery, pass $pass: [dict size $trial] cells one size smaller"
    # what take_back undoes is this pass's step alone
    set earlier $::recovered
    set ::recovered $trial
    for {set round 1} {$round <= 20} {incr round} {
        set back [take_back [cells_on_paths max slow $::recover_floor]]
        foreach scene {slow fast} {
            incr back [take_back [cells_on_paths min $scene $hold_floor]]
        }
        incr back [take_back [limit_violations]]
        puts "area recovery, pass $pass, round $round: $back taken back"
        if {$back == 0} {
            break
        }
    }
    dict for {name original} $::recovered {
        set inst [cell_named $name]
        set cell [get_property $inst liberty_cell]
        set area [expr {$area + [get_property [lindex [get_lib_cells */$original] 0] area] - [get_property $cell area]}]
        take_room $inst [get_name $cell] shift
        if {![dict exists $earlier $name]} {
            dict set earlier $name $original
        }
    }
    puts [format "area recovery, pass %d: %d cells kept smaller, %.0f um2; setup WNS %.4f TNS %.4f, hold %.4f" \
        $pass [dict size $::recovered] $area {*}[timing_state]]
    set ::recovered $earlier
}
if {$recovering} {
    recover_area 1
    recover_area 2
}

# Repeaters of the reset tree (RESET_REPEATERS=1). The layout tool's crosstalk estimate warned
# on the reset branches of every routed run, and on run AO's routed design the nets that
# it named were all branch nets behind a repeater that design repair had put in before the
# branches were kept from repair: a buf_1 at the end of 208 to 235 um of wire (0.65 to
# 0.67 of the supply), and a buf_4 at the end of 504 um (0.64). Each repeater on a
# branch net (those with the reset's spacing rule) is given at least reset_repeater, and
# reset_long_repeater where its net has over reset_long_wire of wire; the tree's own
# buffers are sized by the tree.
set reset_repeater sg13g2_buf_4
set reset_long_repeater sg13g2_buf_8
set reset_long_wire 400
proc strengthen_reset_repeaters {} {
    set rule [$::block findNonDefaultRule reset_spacing]
    if {$rule eq "NULL"} {
        error "no net has the reset's spacing rule"
    }
    set units [$::block getDbUnitsPerMicron]
    set sized 0
    set branches 0
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] ne $rule} {
            continue
        }
        incr branches
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
            continue
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($units)}]
        set want [expr {$length > $::reset_long_wire ? $::reset_long_repeater : $::reset_repeater}]
        set inst [cell_named [[$driver getInst] getName]]
        set cell [get_property $inst liberty_cell]
        set target [lindex [get_lib_cells */$want] 0]
        if {[get_property $cell area] >= [get_property $target area]} {
            continue
        }
        set place [room $inst [cell_width $want]]
        if {$place eq ""} {
            puts "reset repeater: no room for $want at [get_full_name $inst]"
            continue
        }
        replace_cell $inst $want
        take_room $inst $want $place
        dict set ::eco_sized [get_full_name $inst] $want
        incr sized
    }
    puts "reset repeaters: $sized of the drivers of $branches branch nets made larger"
}
if {$reset_repeaters} {
    strengthen_reset_repeaters
}

mend_limits

# Setup by class, with the setup uncertainty raised by the margin while the cells are
# sized: the read-back, the lane multipliers, SRAM reads, ports, then the rest. The
# uncertainty returns to that of constraints/func_eco125.sdc after.
#
# A round that recovers area sizes nothing for setup: its recovery, and in round 1 the
# reset repeaters and the tap balance, change some 2,000 cells and 4,300 nets, and in
# run AO the sizing of such a round, timed on SPEF that those reroutes then made stale,
# left sign-off 0.29 ns short at 8.0 ns on a lane multiplier that had missed by
# 0.01 ns. Sizing starts once recovery is over, on the SPEF of the changed layout.
set setup_uncertainty 0.25
if {!$recovering} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $eco_setup_margin}] [get_clocks clk_dsp]
    foreach pass {1 2} {
        foreach class {read-back multipliers "SRAM read" ports others} {
            size_class $class
        }
    }
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_dsp]
}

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
# The cells that the area recovery made smaller do not count against the round's limit.
set repaired $removed
dict for {name kind} $changed {
    if {$kind ne "resized" || ![dict exists $recovered $name] || [dict exists $eco_sized [get_full_name [cell_named $name]]]} {
        incr repaired
    }
}
puts "round limit: $repaired instances counted, [dict size $recovered] made smaller besides"
if {$repaired > $round_limit} {
    error "the repairs changed $repaired instances, over the round's $round_limit"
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
