# Buffer trees for scan_en and the clk_dsp reset
#
# Left to design repair, the reset became chains of up to 40 small buffers across the
# die (route record G). Each net gets a tree instead: loads in groups of tree_fanout,
# found by halving along the longer side, a buffer at each group's mean position, and
# the same again on the buffers up to one root. A leaf whose loads span more than
# tree_leaf_span (half the perimeter of their bounding box) is halved again, however few
# loads it has, because a long leaf behind a small buffer is open to crosstalk.

proc pin_location {pin} {
    set box [[$pin getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits a list of {pin x y} items into groups of at most size items whose half
# perimeter is at most limit (database units), halving along the wider extent.
proc split_groups {items size limit} {
    set count [llength $items]
    lassign [span $items] width height
    if {$count == 1 || ($count <= $size && $width + $height <= $limit)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {int(round(double($count) * (($groups + 1) / 2) / $groups))}]
    concat [split_groups [lrange $sorted 0 $first-1] $size $limit] \
        [split_groups [lrange $sorted $first end] $size $limit]
}

proc centre {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $items]
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Timing-driven placement has already buffered both nets for fanout, with buffers and
# pairs of inverters. Those cells go, and their loads return to the net, before the
# tree is built. A load behind an odd number of inverters would need the complement,
# which neither net feeds anywhere.
proc remove_net_buffers {net} {
    set loads {}
    set cells {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets current inverted]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend cells $inst
                lappend nets [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend cells $inst
                lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {$inverted} {
                error "[$inst getName] takes the complement of [$net getName]"
            } else {
                lappend loads $pin
            }
        }
    }
    foreach pin $loads {
        $pin disconnect
        $pin connect $net
    }
    foreach inst $cells {
        set output [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "[$net getName]: [llength $cells] buffers and inverters removed"
}

# Macro rows 2 and 3 and row 4 split the core into three zones across which a branch
# can only pass through a channel or the spine. Left to group by distance alone, the
# reset tree of run Z went from band A to band B and back, and its worst recovery path
# ran through 40 buffers and 10 mm of wire. Each zone therefore gets a tree of its own,
# and only the zones' roots share the net.
proc zone_bounds {} {
    set block [ord::get_db_block]
    set lower [[$block findInst u_group0.u_bank3.u_macro] getBBox]
    set upper [[$block findInst u_group1.u_bank1.u_macro] getBBox]
    set row4 [[$block findInst u_group1.u_bank2.u_macro] getBBox]
    list [expr {([$lower yMax] + [$upper yMin]) / 2}] [expr {([$row4 yMin] + [$row4 yMax]) / 2}]
}

proc zone_of {y bounds} {
    lassign $bounds first second
    expr {$y < $first ? 0 : ($y < $second ? 1 : 2)}
}

# Buffers the loads of net, level by level from the leaves and zone by zone, and
# returns the buffers.
proc build_tree {net prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set bounds [zone_bounds]
    set zones {{} {} {}}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lassign [pin_location $pin] x y
            set zone [zone_of $y $bounds]
            lset zones $zone [concat [lindex $zones $zone] [list [list $pin $x $y]]]
        }
    }
    puts "$prefix: [llength [concat {*}$zones]] loads on [$net getName], [lmap zone $zones {llength $zone}] by zone"
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffers {}
    set level 0
    while {[tcl::mathfunc::max {*}[lmap zone $zones {llength $zone}]] > 1 || $level == 0} {
        set index 0
        set size [expr {min($level, [llength $::tree_buffer_sizes] - 1)}]
        set master [$db findMaster [lindex $::tree_buffer_sizes $size]]
        set limit [expr {$level == 0 ? round($::tree_leaf_span * $units) : "Inf"}]
        set next {}
        set count 0
        foreach items $zones {
            if {[llength $items] == 0 || ([llength $items] == 1 && $level > 0)} {
                lappend next $items
                continue
            }
            set buffered {}
            foreach group [split_groups $items $::tree_fanout $limit] {
                set name ${prefix}_l${level}_$index
                set buffer [odb::dbInst_create $block $master $name]
                set output [odb::dbNet_create $block ${name}_net]
                lassign [centre $group] x y
                $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $buffer setPlacementStatus PLACED
                foreach item $group {
                    set pin [lindex $item 0]
                    $pin disconnect
                    $pin connect $output
                }
                [$buffer findITerm X] connect $output
                lappend buffered [list [$buffer findITerm A] $x $y]
                lappend buffers $buffer
                incr index
                incr count
            }
            lappend next $buffered
        }
        puts "$prefix: level $level, $count [$master getName]"
        set zones $next
        incr level
    }

    # The zones' roots hang on one strong buffer beside the net's driver, so that the
    # trunks start from a buf_16 and not from the synchronizer's multiplexer.
    set roots [concat {*}$zones]
    if {[llength $roots] > 1} {
        set master [$db findMaster [lindex $::tree_buffer_sizes end]]
        set buffer [odb::dbInst_create $block $master ${prefix}_root]
        set output [odb::dbNet_create $block ${prefix}_root_net]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [pin_location $driver] x y
        } else {
            lassign [centre $roots] x y
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        foreach item $roots {
            [lindex $item 0] connect $output
        }
        [$buffer findITerm X] connect $output
        lappend buffers $buffer
        set roots [list [list [$buffer findITerm A] $x $y]]
    }
    [lindex $roots 0 0] connect $net
    return $buffers
}

# a buffer that design repair put on a tree's net, as against the tree's own buffers
proc repair_repeater {prefix inst} {
    expr {![string match ${prefix}_* [$inst getName]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

# Every net of a tree above its leaves: the inputs of the tree's buffers and the nets
# between them and the next tree buffer up, through any repeater that design repair
# put there.
proc branch_nets {prefix} {
    set branches [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        while {![dict exists $branches $net]} {
            dict set branches $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set driver [$driver getInst]
            if {![repair_repeater $prefix $driver]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    dict keys $branches
}

# The net behind a port, past the port buffer if there is one.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# The reset of clk_dsp leaves the synchronizer through the test multiplexer, the one
# load of its second stage that is not a scan input.
proc reset_net {} {
    set sync [[ord::get_db_block] findInst {u_dsp_reset_sync.sync$_DFF_P_}]
    if {$sync eq "NULL"} {
        error "no second stage of u_dsp_reset_sync"
    }
    set found {}
    foreach pin [[[$sync findITerm Q] getNet] getITerms] {
        if {[$pin isInputSignal] && [string match sg13g2_mux2_* [[[$pin getInst] getMaster] getName]]} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        error "the reset synchronizer drives [llength $found] multiplexers"
    }
    set mux [[lindex $found 0] getInst]
    return [[$mux findITerm X] getNet]
}

# Builds both trees, or builds them again in place of the last ones. The trees' own
# buffers keep their sizes. Left free, design repair turned 86 leaves and nearly every
# upper buffer of the reset tree into buf_1 behind repeaters of its own (run L), and a
# long leaf behind a buf_1 is the one most open to crosstalk.
# The roots are found once, before setup repair can buffer the synchronizer's output.
proc build_trees {} {
    if {![info exists ::tree_roots]} {
        set ::tree_roots [list scan_en_tree [port_net scan_en] dsp_reset_tree [reset_net]]
    } else {
        foreach net [concat $::tree_nets $::tree_branches] {
            $net setDoNotTouch 0
        }
        foreach inst $::tree_cells {
            $inst setDoNotTouch 0
        }
    }
    set ::tree_cells {}
    set ::tree_nets {}
    foreach {prefix net} $::tree_roots {
        remove_net_buffers $net
        set buffers [build_tree $net $prefix]
        lappend ::tree_cells {*}$buffers
        lappend ::tree_nets $net {*}[lmap inst $buffers {[$inst findITerm X] getNet}]
    }
    foreach inst $::tree_cells {
        $inst setDoNotTouch 1
    }
    global_connect
}

# the widest leaf of each tree on the placement as it stands
proc report_widest_leaves {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach {prefix root} $::tree_roots {
        set widest 0
        set name ""
        foreach inst $::tree_cells {
            if {![string match ${prefix}_l0_* [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            set items [list [list {} {*}[pin_location [$inst findITerm X]]]]
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal]} {
                    lappend items [list $pin {*}[pin_location $pin]]
                }
            }
            set width [tcl::mathop::+ {*}[span $items]]
            if {$width > $widest} {
                set widest $width
                set name [$net getName]
            }
        }
        puts [format "%s: widest leaf now %.1f um (half perimeter, driver included), %s" \
            $prefix [expr {double($widest) / $units}] $name]
    }
}

# The trees' nets stay as built once design repair has put repeaters on their long
# branches, so that setup and hold repair cannot turn them into chains. The repeaters
# stay free until the route stage sizes those of the reset tree
# (strengthen_branch_repeaters).
proc keep_tree_nets {} {
    foreach net $::tree_nets {
        $net setDoNotTouch 1
    }
    set ::tree_branches {}
    foreach {prefix root} $::tree_roots {
        foreach net [branch_nets $prefix] {
            $net setDoNotTouch 1
            lappend ::tree_branches $net
        }
    }
}

# Repeaters that design repair put on the branches of a tree (max_length and fanout
# buffers) are free cells, and repair sized them down to buf_4 and buf_1 on branches of
# 240 to 630 um. Each becomes the repeater size for its branch's length (half perimeter
# of the net's pins) and is kept from repair from here on.
proc strengthen_branch_repeaters {prefix} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set sized 0
    foreach net [branch_nets $prefix] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![repair_repeater $prefix $inst]} {
            continue
        }
        set items [lmap pin [$net getITerms] {list $pin {*}[pin_location $pin]}]
        set length [expr {double([tcl::mathop::+ {*}[span $items]]) / $units}]
        set want [expr {$length > $::reset_long_branch ? $::reset_long_repeater : $::reset_branch_repeater}]
        if {[[$inst getMaster] getName] ne $want} {
            replace_cell [$inst getName] $want
            incr sized
        }
        $inst setDoNotTouch 1
    }
    puts "$prefix: $sized repeaters on the branches resized"
}
