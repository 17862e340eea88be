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

write_db $env(OUT_DIR)/floorplan.odb
