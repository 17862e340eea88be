# Clock trees of hamadan_fde, then setup and hold repair with both corners loaded

source flow/settings.tcl

read_corner_libraries
read_db $env(IN_DB)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set reports $env(OUT_DIR)/reports
file mkdir $reports

# The SRAM clock pins leave the net while the tree is built and join it afterwards one
# level above a leaf that clocks their own wrapper's registers. A pin then arrives one
# buffer ahead of those registers and never after them, which keeps the 1P read paths
# and the input hold of the macros in hand. Balanced as plain sinks, a pin may fall
# anywhere in the tree's skew.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {A_CLK B_CLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend macro_clock_pins $pin
            $pin disconnect
        }
    }
}

# clk_dsp and hclk enter at the north edge, so the root buffers sit there and the
# upper levels run south through the macro channels on Metal4 and Metal5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew \
    -no_inverters -apply_ndr none
report_cts -out_file $reports/cts.txt

proc load_count {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            incr count
        }
    }
    return $count
}

foreach pin $macro_clock_pins {
    set macro [$pin getInst]
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set parent ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $wrapper. $name] != 0 || [string first . $name [string length $wrapper.]] >= 0
                || ![string match $scan_flop_sizes [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]]} {
            continue
        }
        set net [[[$leaf getInst] findITerm A] getNet]
        if {[load_count $net] < $clock_leaf_size} {
            set parent $net
            break
        }
    }
    if {$parent eq ""} {
        error "no clock net with room for [$macro getName]/[[$pin getMTerm] getName]"
    }
    $pin connect $parent
    puts "[$macro getName]/[[$pin getMTerm] getName] on [$parent getName]"
}

# Every clock net above the leaves gets double width and spacing on Metal4 and
# Metal5. At the flow's average clock wire resistance the insertion delay would
# come to about 3.1 ns, over the 3.0 ns limit.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set block [ord::get_db_block]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {![$pin isOutputSignal] && ([$master isBlock] || [$master isSequential])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunk_nets
    }
}
puts "clock trunk: $trunk_nets nets on the wide rule"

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
