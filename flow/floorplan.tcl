# Floorplan of hamadan_fde: outline, macro rows, pins and scan flops

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_timing_libraries
read_verilog $env(NETLIST)
link_design hamadan_fde
read_constraints

# outline, with the core on whole rows and sites
set row_height 3.78
set site_width 0.48
set core_rows [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
set core_sites [expr {int(($die_width - 2 * $core_left) / $site_width)}]
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site CoreSite

# Tracks follow the cells' grid (0.48 across, 0.42 up) instead of the LEF pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro rows run east to west, pushed west, with one channel near the middle and the
# east spine left open. A row is a list of instance patterns; the word channel stands
# for the gap through which wires and the clock trunk pass. R0 rows line up their
# bottom edges at edge_y and MX rows their top edges, so that the pin edges face a band.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc place_macro_row {orient edge_y patterns} {
    set x $::core_left
    set gap 0.0
    foreach pattern $patterns {
        if {$pattern eq "channel"} {
            set gap $::macro_channel
            continue
        }
        set inst [find_macro $pattern]
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $::units}]
        set height [expr {double([$master getHeight]) / $::units}]
        set x [expr {$x + $gap}]
        set y [expr {$orient eq "MX" ? $edge_y - $height : $edge_y}]
        set x [expr {ceil($x / 0.48 - 1e-6) * 0.48}]
        set y [expr {round($y / 0.42) * 0.42}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        set gap [expr {2 * $::macro_halo}]
    }
}

set macro_height [expr {double([[[find_macro u_ring0.*] getMaster] getHeight]) / $units}]
set row1_top [expr {$core_bottom + $macro_height}]
set row2_bottom [expr {$row1_top + $band_a}]
set row3_top [expr {$row2_bottom + $back_to_back}]
set row4_bottom [expr {$row3_top + $band_b}]
set row5_bottom [expr {$core_top - $macro_height}]
puts "band C height [format %.1f [expr {$row5_bottom - $row4_bottom - $macro_height}]] um"

place_macro_row MX $row1_top    {u_ring0.* channel u_group0.u_bank0.* u_group0.u_bank1.*}
place_macro_row R0 $row2_bottom {u_group0.u_bank2.* channel u_group0.u_bank3.* u_wmem0.*}
place_macro_row MX $row3_top    {u_group1.u_bank0.* channel u_group1.u_bank1.* u_wmem1.*}
place_macro_row R0 $row4_bottom {u_ring1.* channel u_group1.u_bank2.* u_group1.u_bank3.*}
place_macro_row R0 $row5_bottom {u_emem0.* channel u_emem1.* u_ref.*}

# Rows are cut around every macro and its halo; the halos stay free of cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each channel keeps half its area for the wires that cross the row.
proc block_channel {west_pattern east_pattern bottom top} {
    set west [[find_macro $west_pattern] getBBox]
    set east [[find_macro $east_pattern] getBBox]
    set x0 [expr {double([$west xMax]) / $::units + $::macro_halo}]
    set x1 [expr {double([$east xMin]) / $::units - $::macro_halo}]
    create_blockage -region [list $x0 $bottom $x1 $top] -max_density 50
    return "[format %.2f $x0]-[format %.2f $x1]"
}
set row1_channel [block_channel u_ring0.* u_group0.u_bank0.* $core_bottom $row1_top]
block_channel u_group0.u_bank2.* u_group0.u_bank3.* $row2_bottom $row3_top
block_channel u_ring1.* u_group1.u_bank2.* $row4_bottom [expr {$row4_bottom + $macro_height}]
set row5_channel [block_channel u_emem0.* u_emem1.* $row5_bottom $core_top]

# Rows 2 and 3 stand back to back with their pin edges facing away, so the gap between
# them serves no macro pin. Filled with logic, it overflowed on about 200 gcell edges at
# placement (route record H), nearly all of them east of the channel, so it keeps three
# quarters of its area for the wires that run along it.
set gap_bottom [expr {double([[[find_macro u_group0.u_bank3.*] getBBox] yMax]) / $units + $macro_halo}]
set gap_top [expr {double([[[find_macro u_group1.u_bank1.*] getBBox] yMin]) / $units - $macro_halo}]
set gap_east [expr {double([[[find_macro u_wmem0.*] getBBox] xMin]) / $units - $macro_halo}]
create_blockage -region [list $core_left $gap_bottom $gap_east $gap_top] -max_density 25
puts "gap of rows 2 and 3: [format %.1f $gap_bottom]-[format %.1f $gap_top] um up, west of [format %.1f $gap_east] um"

# Row 1's banks are shorter than ring 0 and stand with their pin edges on the row's
# top, which leaves a strip of 44 um under them along the core's bottom edge. Cells
# there are reached from band A only around the banks, and the multipliers of lane 0
# that the placer put there read -2.2 ns at global route (run AF), so the strip stays
# empty.
set under_west [expr {double([[[find_macro u_group0.u_bank0.*] getBBox] xMin]) / $units - $macro_halo}]
set under_east [expr {double([[[find_macro u_group0.u_bank1.*] getBBox] xMax]) / $units + $macro_halo}]
set under_top [expr {double([[[find_macro u_group0.u_bank0.*] getBBox] yMin]) / $units - $macro_halo}]
create_blockage -region [list $under_west $core_bottom $under_east $under_top]

# The spine starts east of the longest row of each edge.
set row1_east [expr {double([[[find_macro u_group0.u_bank1.*] getBBox] xMax]) / $units + $macro_halo}]
set row5_east [expr {double([[[find_macro u_ref.*] getBBox] xMax]) / $units + $macro_halo}]

# pins by side: samples west into bands A and B, symbols east, bus, clocks and resets
# north through the gaps of row 5, scan south through the gaps of row 1
proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set band_a_pins "[expr {$row1_top + $macro_halo}]-[expr {$row2_bottom - $macro_halo}]"
set band_b_pins "[expr {$row3_top + $macro_halo}]-[expr {$row4_bottom - $macro_halo}]"
set_io_pin_constraint -region left:$band_a_pins \
    -pin_names [concat s_axis_tvalid s_axis_tready s_axis_tuser [bits s_axis_tdata 0 23]]
set_io_pin_constraint -region left:$band_b_pins -pin_names [bits s_axis_tdata 24 47]
set_io_pin_constraint -region right:* \
    -pin_names [concat m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser [bits m_axis_tdata 0 15]]
set_io_pin_constraint -region top:$row5_channel -pin_names {clk_dsp dsp_rst_n}
set_io_pin_constraint -region top:[format %.2f $row5_east]-$core_right -pin_names [concat \
    hclk hresetn hsel htrans\[0\] htrans\[1\] hwrite hready hreadyout hresp irq \
    [bits haddr 0 15] [bits hsize 0 2] [bits hwdata 0 31] [bits hrdata 0 31]]
set_io_pin_constraint -region bottom:$row1_channel -pin_names [concat [bits scan_in 0 7] [bits scan_out 0 7]]
set_io_pin_constraint -region bottom:[format %.2f $row1_east]-$core_right \
    -pin_names [concat scan_en test_mode [bits scan_in 8 15] [bits scan_out 8 15]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/scan_swap.tcl

# A 1P read leaves under a nanosecond for the wire from the macro pin to its read
# register, and input hold at the pins wants short wires too. Each SRAM wrapper's
# registers therefore stay in a strip in front of its macro's pin edge.
set strip_depth 50.0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set box [$macro getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set gap [expr {round($macro_halo * $units)}]
    set depth [expr {round(($macro_halo + $strip_depth) * $units)}]
    if {[$macro getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] + $gap}]
        set y1 [expr {[$box yMax] + $depth}]
    } else {
        set y0 [expr {[$box yMin] - $depth}]
        set y1 [expr {[$box yMin] - $gap}]
    }
    set region [odb::dbRegion_create $block $wrapper]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $wrapper]
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $wrapper. $name] == 0 && [string first . $name [string length $wrapper.]] < 0
                && [string match $scan_flop_sizes [[$inst getMaster] getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "strip of $wrapper: $members registers"
}

# The register file reads the weight memories of rows 2 and 3 and the estimate and
# reference memories of row 5, and answers the bridge, whose bus pins lie north of the
# spine. Its registers, read-back stages included, are kept where band C meets the
# spine, beside row 4 and below the strips of row 5. The weight memories' read data
# reach them up the spine and row 5's along band C, and none crosses a macro row. In
# band C further west (run M) the register file drew the bridge and the fill of ring 1
# after it, and twice as many nets crossed row 4 through its channel.
set row4_box [[find_macro u_group1.u_bank3.*] getBBox]
set regs_west [expr {double([$row4_box xMax]) / $units + $macro_halo}]
set regs_bottom [expr {double([[[find_macro u_ring1.*] getBBox] yMin]) / $units}]
set regs_top [expr {$row5_bottom - $macro_halo - $strip_depth}]
set regs_region [odb::dbRegion_create $block u_regs]
$regs_region setRegionType INCLUSIVE
odb::dbBox_create $regs_region [expr {round($regs_west * $units)}] [expr {round($regs_bottom * $units)}] \
    [expr {round($row5_east * $units)}] [expr {round($regs_top * $units)}]
set regs_group [odb::dbGroup_create $regs_region u_regs]
foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]] && [string match $scan_flop_sizes [[$inst getMaster] getName]]} {
        $regs_group addInst $inst
    }
}
puts [format "region of u_regs: %d registers, x %.1f-%.1f, y %.1f-%.1f um" [llength [$regs_group getInsts]] \
    $regs_west $row5_east $regs_bottom $regs_top]

# Datapath regions (specification, section Floorplan). A group holds the named registers
# and the logic of their fan-in cones that no other group shares, and its box is sized
# for that area at datapath_density. The placer closes a region to every other cell, so
# the regions hold during global placement alone and place.tcl releases them.
proc is_register {inst} {
    string match $::scan_flop_sizes [[$inst getMaster] getName]
}

proc cone_cells {registers} {
    set cells [dict create]
    set nets {}
    foreach register $registers {
        lappend nets [[$register findITerm D] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[dict exists $cells $inst] || [is_register $inst] || [[$inst getMaster] isBlock]
                    || [string match *gcp* [[$inst getMaster] getName]]} {
                continue
            }
            dict set cells $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    dict keys $cells
}

# The operand registers (y, w and the reference) join without their cones, which are
# the read multiplexers of the banks and are best left near the banks.
proc registers_named {prefixes} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set inst_name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                lappend registers $inst
                break
            }
        }
    }
    return $registers
}

set datapath_groups {}
proc define_group {name results operands} {
    set registers [registers_named $results]
    set cells [cone_cells $registers]
    lappend registers {*}[registers_named $operands]
    dict set ::datapath_groups $name [list $registers $cells]
}

define_group u_bin_branch0 {u_bin.p0_} {u_bin.y0_q u_bin.w0_q}
define_group u_bin_branch1 {u_bin.p1_} {u_bin.y1_q u_bin.w1_q}
define_group u_bin_sum {u_bin.z_q} {}
define_group u_est_reference {u_est.yr_re u_est.yr_im} {u_est.y_q u_est.reference_q u_est.reference_odd}
foreach lane {0 1} {
    define_group u_lane${lane}_multipliers [list u_lane${lane}.g_multiplier u_lane${lane}.u_butterfly] \
        [list u_lane${lane}.multiplier_]
}

# A cell in the cones of two groups joins neither.
set owners [dict create]
dict for {name members} $datapath_groups {
    foreach inst [lindex $members 1] {
        dict lappend owners $inst $name
    }
}
dict for {name members} $datapath_groups {
    lassign $members registers cells
    set own {}
    foreach inst $cells {
        if {[llength [dict get $owners $inst]] == 1} {
            lappend own $inst
        }
    }
    dict set datapath_groups $name [list $registers $own]
}

# Boxes are given by one fixed edge or centre across and a span up; the width follows
# from the group's area.
proc place_group {name anchor side y0 y1} {
    if {$name ni $::datapath_regions} {
        return
    }
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [dict get $::datapath_groups $name] registers cells
    set members [concat $registers $cells]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set width [expr {$area / $::datapath_density / ($y1 - $y0)}]
    switch $side {
        east    { set x0 [expr {$anchor - $width}]; set x1 $anchor }
        west    { set x0 $anchor; set x1 [expr {$anchor + $width}] }
        centre  { set x0 [expr {$anchor - $width / 2}]; set x1 [expr {$anchor + $width / 2}] }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    set group [odb::dbGroup_create $region $name]
    set listing [open $::env(OUT_DIR)/$name.members w]
    foreach inst $members {
        $group addInst $inst
        puts $listing [$inst getName]
    }
    close $listing
    puts [format "region %s: %d registers, %d cells, %.0f um2, x %.1f-%.1f, y %.1f-%.1f um" $name \
        [llength $registers] [llength $cells] $area $x0 $x1 $y0 $y1]
}

# Between the strips of its macro rows, each band leaves this much height.
set strip_edge [expr {$macro_halo + $strip_depth}]
lassign [list [expr {$row1_top + $strip_edge}] [expr {$row2_bottom - $strip_edge}]] band_a_bottom band_a_top
lassign [list [expr {$row3_top + $strip_edge}] [expr {$row4_bottom - $strip_edge}]] band_b_bottom band_b_top

# Bin pass: each branch's multipliers at the east end of its band, where the weight
# memories' pins are, reaching into the spine. The sum sits in the spine between rows
# 2 and 3, so that the p0 and p1 registers each launch a wire of about half the rows'
# height into its adders.
set bin_east [expr {$row1_east + $bin_spine_width}]
place_group u_bin_branch0 $bin_east east $band_a_bottom $band_a_top
place_group u_bin_branch1 $bin_east east $band_b_bottom $band_b_top
set bin_branch1_west [expr {double([[lindex [[[ord::get_db_block] findRegion u_bin_branch1] getBoundaries] 0] xMin]) / $units}]
set rows_middle [expr {($row2_bottom + $row3_top) / 2}]
place_group u_bin_sum $row1_east west \
    [expr {$rows_middle - $bin_sum_height / 2}] [expr {$rows_middle + $bin_sum_height / 2}]

# Estimator: the spectrum times the reference in band B, west of branch 1. Both branches' y registers join it, so that branch 0's spectrum crosses rows 2
# and 3 on its way into the y registers and not inside the multiplier.
set est_east [expr {$bin_branch1_west - $macro_halo}]
place_group u_est_reference $est_east east $band_b_bottom $band_b_top

# Lanes: the three twiddle multipliers of each lane with their operand and butterfly
# registers, in the middle of the lane's band. Their boxes overflowed global routing
# (run AD), so datapath_regions leaves them out and they only keep their cones out of
# the other groups.
place_group u_lane0_multipliers $lane_centre centre $band_a_bottom $band_a_top
place_group u_lane1_multipliers $lane_centre centre $band_b_bottom $band_b_top

write_db $env(OUT_DIR)/floorplan.odb
