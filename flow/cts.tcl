# Clock trees of hamadan_fde, then setup and hold repair with both corners loaded

source flow/settings.tcl

read_corner_libraries
read_db $env(IN_DB)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set reports $env(OUT_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc microns {value} {
    expr {$value / $::units}
}

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

# A cell pin stands for its cell's centre, a macro pin for itself.
proc pin_location {pin} {
    if {[[[$pin getInst] getMaster] isBlock]} {
        lassign [$pin getAvgXY] found x y
        return [list [microns $x] [microns $y]]
    }
    lassign [box_microns [[$pin getInst] getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend found $pin
        }
    }
    return $found
}

# Macro rows and channels

# The rows are found from the placed macros, so that the trunk follows the floorplan
# when the die or the bands change. A row is a run of macros with overlapping heights,
# and its channel is the widest gap between two of its macros.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list $inst {*}[box_microns [$inst getBBox]]]
    }
}
set rows {}
foreach item [lsort -real -index 2 $macros] {
    lassign $item inst x0 y0 x1 y1
    if {[llength $rows] && $y0 < [dict get [lindex $rows end] top]} {
        set row [lindex $rows end]
        dict lappend row macros $item
        dict set row top [expr {max([dict get $row top], $y1)}]
        lset rows end $row
    } else {
        lappend rows [dict create bottom $y0 top $y1 macros [list $item] orient [$inst getOrient]]
    }
}
set index 0
foreach row $rows {
    set widest 0.0
    set previous ""
    foreach item [lsort -real -index 1 [dict get $row macros]] {
        if {$previous ne "" && [lindex $item 1] - [lindex $previous 3] > $widest} {
            set widest [expr {[lindex $item 1] - [lindex $previous 3]}]
            dict set row channel [expr {([lindex $item 1] + [lindex $previous 3]) / 2}]
        }
        set previous $item
    }
    if {![dict exists $row channel]} {
        error "macro row [format %.1f [dict get $row bottom]] has no channel"
    }
    lset rows $index $row
    puts [format "macro row %.1f-%.1f um, channel at x %.1f um" \
        [dict get $row bottom] [dict get $row top] [dict get $row channel]]
    incr index
}

# Bands

# A band is a gap between rows that a macro pin edge faces: above an MX row or below
# an R0 row. The gap of the back-to-back rows faces none. The spine node of a band
# stands between the channels of its two rows.
set bands {}
for {set index 1} {$index < [llength $rows]} {incr index} {
    set below [lindex $rows $index-1]
    set above [lindex $rows $index]
    if {[dict get $below orient] ne "MX" && [dict get $above orient] ne "R0"} {
        continue
    }
    set bottom [dict get $below top]
    set top [dict get $above bottom]
    set x [expr {([dict get $below channel] + [dict get $above channel]) / 2}]
    lappend bands [dict create bottom $bottom top $top x $x y [expr {($bottom + $top) / 2}]]
    puts [format "band %.1f-%.1f um, spine node at %.1f %.1f um" $bottom $top $x [expr {($bottom + $top) / 2}]]
}

proc nearest_band {y} {
    set best 0
    set distance 1e9
    set index 0
    foreach band $::bands {
        set gap [expr {max([dict get $band bottom] - $y, $y - [dict get $band top], 0.0)}]
        if {$gap < $distance} {
            set distance $gap
            set best $index
        }
        incr index
    }
    return $best
}

# Cells of the trunk

set trunk_cells {}
set trunk_nets {}

proc place_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::units - [$master getWidth] / 2)}] \
        [expr {round($y * $::units - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc trunk_buffer {name x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::clock_trunk_buffer] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    place_cell $buffer $x $y
    lappend ::trunk_cells $buffer
    lappend ::trunk_nets $net
    return $buffer
}

# Splits {pin x y} items into compact groups of at most size, halving along the wider
# extent.
proc split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {int(round(double($count) * (($groups + 1) / 2) / $groups))}]
    concat [split_groups [lrange $sorted 0 $first-1] $size] \
        [split_groups [lrange $sorted $first end] $size]
}

proc centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Connects the {pin x y} items to the output of driver, through as many levels of
# trunk buffers as the fanout limit needs.
proc drive_items {driver items prefix} {
    set level 0
    while {[llength $items] > $::clock_leaf_size} {
        set next {}
        set index 0
        foreach group [split_groups $items $::clock_leaf_size] {
            lassign [centre $group] x y
            set buffer [trunk_buffer ${prefix}_b${level}_$index $x $y]
            set net [[$buffer findITerm X] getNet]
            foreach item $group {
                [lindex $item 0] connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set items $next
        incr level
    }
    set net [[$driver findITerm X] getNet]
    foreach item $items {
        [lindex $item 0] connect $net
    }
}

# Taps of one band

# The sinks of a band fall into three kinds of taps. Registers go to taps of up to
# clock_tap_size, below which the tree builder builds the leaves. The gates that stay
# beside their registers get a tap each, so that their registers can be balanced with
# the rest; left among the registers, a gate is balanced like a register and its own
# registers come one gate and one tree later. The SRAM clock pins and the
# reset synchronizer get early taps, one for each macro, behind one driver for the band
# (below).
proc early_register {name} {
    foreach pattern $::clock_early_registers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc sink_groups {items} {
    set leaves {}
    set gates {}
    set early {}
    foreach item $items {
        set inst [[lindex $item 0] getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict lappend early [$inst getName] $item
        } elseif {[$master getName] eq $::clock_gate} {
            lappend gates $item
        } elseif {[early_register [$inst getName]]} {
            dict lappend early registers $item
        } else {
            lappend leaves $item
        }
    }
    set groups [list tap [split_groups $leaves $::clock_tap_size]]
    if {[llength $gates]} {
        lappend groups gates [lmap item $gates {list $item}]
    }
    if {[llength $early]} {
        lappend groups early [dict values $early]
    }
    return $groups
}

# Trunks

# clk_dsp enters at the north edge. A root buffer at the pin drives one trunk for the
# free clock and one for each large clock gate, which moves to the root. Each trunk
# runs on the wide rule to a node at each band it serves, and from there along the
# band to taps, each over at most clock_tap_size sinks of one band. The tree builder
# then builds the leaves below each tap. A gate left beside its registers would need a
# tree of its own across the die below it, which is what made the earlier trees 16
# levels deep. The node of the band next to the root stands below the root, the
# others on the spine between the channels. hclk serves one corner of band C and gets
# the same build, so that its small gates are balanced too.
proc build_trunk {port prefix} {
    set clock_net [[$::block findBTerm $port] getNet]
    set pin_box [[[$::block findBTerm $port] getBPins] getBBox]
    lassign [box_microns $pin_box] pin_x0 pin_y0 pin_x1 pin_y1
    set root_x [expr {($pin_x0 + $pin_x1) / 2}]
    set root_y [expr {min($pin_y0, [microns [$::core yMax]]) - $::clock_root_offset}]
    set root_band [nearest_band $root_y]

    set sources [list [list ${prefix}_free $clock_net]]
    foreach pin [loads $clock_net] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] ne $::clock_gate} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {[llength [loads $gated]] > $::clock_trunk_gate_size} {
            lappend sources [list ${prefix}_gate[llength $sources] $gated $inst]
        }
    }

    set root [odb::dbInst_create $::block [$::db findMaster $::clock_root_buffer] ${prefix}_root]
    place_cell $root $root_x $root_y
    lappend ::trunk_cells $root
    set root_net [odb::dbNet_create $::block ${prefix}_root_net]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    lappend ::trunk_nets $root_net

    set offset 0
    foreach source $sources {
        lassign $source name net gate
        set sinks {}
        foreach pin [loads $net] {
            if {$gate eq "" && [lsearch -exact [lmap item $sources {lindex $item 2}] [$pin getInst]] >= 0} {
                continue
            }
            lappend sinks [list $pin {*}[pin_location $pin]]
        }

        # driver of the trunk at the root, behind its gate
        set x [expr {$root_x + $offset}]
        incr offset 12
        set driver [trunk_buffer ${name}_trunk $x [expr {$root_y - 6}]]
        if {$gate eq ""} {
            [$driver findITerm A] connect $root_net
        } else {
            place_cell $gate $x [expr {$root_y - 2}]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $root_net
            [$driver findITerm A] connect $net
            lappend ::trunk_cells $gate
            lappend ::trunk_nets $net
        }

        # taps by band
        set by_band {}
        foreach item $sinks {
            dict lappend by_band [nearest_band [lindex $item 2]] $item
        }
        set nodes {}
        foreach band [lsort -integer [dict keys $by_band]] {
            set items [dict get $by_band $band]
            foreach item $items {
                [lindex $item 0] disconnect
            }
            set taps {}
            foreach {kind groups} [sink_groups $items] {
                set index 0
                set buffers {}
                foreach group $groups {
                    lassign [centre $group] x y
                    set tap [trunk_buffer ${name}_band${band}_$kind$index $x $y]
                    set tap_net [[$tap findITerm X] getNet]
                    foreach item $group {
                        [lindex $item 0] connect $tap_net
                    }
                    lappend buffers [list [$tap findITerm A] $x $y]
                    incr index
                }
                # The early taps of a band share one driver and its delay chain.
                if {$kind eq "early"} {
                    lassign [centre $buffers] x y
                    set tap [trunk_buffer ${name}_band${band}_early $x $y]
                    drive_items $tap $buffers ${name}_band${band}_early
                    set buffers [list [list [$tap findITerm A] $x $y]]
                }
                foreach buffer $buffers {
                    set tap_net [[[[lindex $buffer 0] getInst] findITerm X] getNet]
                    lappend ::tap_nets $tap_net
                    dict set ::tap_kinds $tap_net $kind
                    dict set ::tap_clocks $tap_net $port
                    lappend taps $buffer
                }
            }
            set x [expr {$band == $root_band ? $root_x : [dict get [lindex $::bands $band] x]}]
            set y [dict get [lindex $::bands $band] y]
            set node [trunk_buffer ${name}_band$band $x $y]
            drive_items $node $taps ${name}_band$band
            lappend nodes [list [$node findITerm A] $x $y]
            puts "$name: band $band, [llength $items] sinks on [llength $taps] taps"
        }
        drive_items $driver $nodes $name
    }
    [$root findITerm A] connect $clock_net
}

set tap_nets {}
set tap_kinds {}
set tap_clocks {}
build_trunk clk_dsp clock
build_trunk hclk hclk

# The leaves: below the register taps, and below each gate that stayed beside its
# registers.
set leaf_nets {}
foreach net $tap_nets {
    switch [dict get $tap_kinds $net] {
        tap {
            lappend leaf_nets $net
        }
        gates {
            foreach pin [loads $net] {
                lappend leaf_nets [[[$pin getInst] findITerm GCLK] getNet]
            }
        }
    }
}
puts "clock trunk: [llength $trunk_cells] cells, [llength $tap_nets] taps, [llength $leaf_nets] nets for the leaves"

detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Leaves

set_max_transition -clock_path $clock_sink_slew [all_clocks]
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] \
    -buf_list $clock_buffers -root_buf $clock_subtree_root_buffer \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew \
    -no_inverters -apply_ndr none
report_cts -out_file $reports/cts.txt

# Balance of the taps

# The taps differ in their way from the root and in the depth of their leaves. Each
# tap whose latest register comes early gets a chain of buffers in front of it, in
# two rounds, so that all taps end within about one buffer of the latest. The early
# taps end clock_macro_lead ahead of that. An SRAM's input hold (up to 1.05 ns at the
# slow corner) then starts that much before its wrapper's registers launch, and the
# 1P read gains the same. The reset synchronizer gains it on the recovery paths of
# the reset tree, which cross the die.
proc arrival {pin} {
    get_property [sta::db_to_sta_pin $pin] arrival_max_rise
}

proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach pin [loads $current] {
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [$master getName] ne $::clock_gate || [$master isBlock]} {
                lappend found $pin
            } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $found
}

proc latest_below {net} {
    tcl::mathfunc::max {*}[lmap pin [registers_below $net] {arrival $pin}]
}

set delay_master [$db findMaster $clock_delay_buffer]
set delay_count 0
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set latest {}
    foreach net $tap_nets {
        dict set latest $net [latest_below $net]
    }
    set targets {}
    dict for {net time} $latest {
        set clock [dict get $tap_clocks $net]
        if {[dict get $tap_kinds $net] ne "early" && (![dict exists $targets $clock] || $time > [dict get $targets $clock])} {
            dict set targets $clock $time
        }
    }
    foreach net $tap_nets {
        set target [dict get $targets [dict get $tap_clocks $net]]
        set aim [expr {[dict get $tap_kinds $net] eq "early" ? $target - $clock_macro_lead : $target}]
        set stages [expr {int(($aim - [dict get $latest $net]) / $clock_delay_step)}]
        set pin [[[$net getFirstOutput] getInst] findITerm A]
        lassign [pin_location $pin] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name [string range [$net getName] 0 end-4]_delay${round}_$stage
            set buffer [odb::dbInst_create $block $delay_master $name]
            set delay_net [odb::dbNet_create $block ${name}_net]
            $delay_net setSigType CLOCK
            place_cell $buffer $x $y
            [$buffer findITerm A] connect [$pin getNet]
            $pin disconnect
            $pin connect $delay_net
            [$buffer findITerm X] connect $delay_net
            set pin [$buffer findITerm A]
            lappend trunk_cells $buffer
            lappend trunk_nets $delay_net
            incr delay_count
        }
    }
    dict for {clock target} $targets {
        puts [format "clock balance, round %d: latest register of %s at %.3f ns" $round $clock $target]
    }
    puts "clock balance, round $round: $delay_count delay buffers"
}

# The trunk and every clock net above the leaves get double width and spacing on
# Metal4 and Metal5, which halves the resistance of the long trunk legs.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set rule [$block findNonDefaultRule clock_trunk]
set wide_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach pin [loads $net] {
        set master [[$pin getInst] getMaster]
        if {![$master isBlock] && [$master isSequential] && [$master getName] ne $clock_gate} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $rule
        incr wide_nets
    }
}
puts "clock trunk: $wide_nets nets on the wide rule"

# Repairs after the tree must not resize or remove the trunk.
foreach inst $trunk_cells {
    $inst setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# setup at the slow corner, then hold at both
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# tree and timing
estimate_parasitics -placement
report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt
report_worst_slack -max > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -min > $reports/hold.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $reports/worst_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} > $reports/worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

write_db $env(OUT_DIR)/cts.odb
