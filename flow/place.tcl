# Placement of hamadan_fde: scan chains, electrical and setup repair at the slow corner

source flow/settings.tcl

read_timing_libraries
read_db $env(IN_DB)
read_constraints
set_routing_layers -signal $signal_layers
set reports $env(OUT_DIR)/reports
file mkdir $reports

# every constant load gets a tie cell of its own
repair_tie_fanout

# Timing-driven placement may buffer any net, and put a pair of inverters between the
# two stages of a synchronizer (run AF), which the scan stitching refuses. The nets
# between the stages stay as they are.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
            && [string match $scan_flop_sizes [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
            lappend synchronizer_nets $net
        }
    }
}

global_placement -timing_driven -routability_driven -density $place_density
foreach net $synchronizer_nets {
    $net setDoNotTouch 0
}

# The datapath regions have placed their groups, and go before repair so that repair,
# the clock tree and legalization may use their area.
foreach name $datapath_regions {
    set region [[ord::get_db_block] findRegion $name]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Tied SRAM pins
#
# Tie repair gives every tied-off SRAM input (BIST, write mask and delay pins) a tie cell
# of its own: 3,049 of run AK's 4,330 ties, 22,100 um2 or 0.5% of the core outside the
# macros. The pins of one macro and one level share a tie instead, up to
# tie_share_fanout pins within tie_share_span along the pin edge. The shared nets are
# kept from repair, whose hold repair gave each pin its own tie again when the closure
# of run AO shared them (closure record AO).
proc share_tie {group} {
    set middle [lindex $group [expr {[llength $group] / 2}]]
    set net [[lindex $middle 0] getNet]
    foreach item $group {
        if {$item eq $middle} {
            continue
        }
        lassign $item pin tie
        set old_net [$pin getNet]
        $pin disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        $pin connect $net
    }
    $net setDoNotTouch 1
}

proc share_macro_ties {} {
    set block [ord::get_db_block]
    set span [expr {round($::tie_share_span * [$block getDbUnitsPerMicron])}]
    set pins 0
    set ties 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        # tied pins by tie master, each as {pin tie x}
        set tied {}
        foreach pin [$macro getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || ![$pin isInputSignal] || [llength [$net getITerms]] != 2} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [$pin getAvgXY] found x y
            dict lappend tied [[[$driver getInst] getMaster] getName] [list $pin [$driver getInst] $x]
        }
        dict for {master items} $tied {
            set group {}
            foreach item [lsort -integer -index 2 $items] {
                if {[llength $group] == $::tie_share_fanout
                        || ([llength $group] && [lindex $item 2] - [lindex $group 0 2] > $span)} {
                    share_tie $group
                    incr ties
                    set group {}
                }
                lappend group $item
                incr pins
            }
            share_tie $group
            incr ties
        }
    }
    puts "tied SRAM pins: $pins pins on $ties ties"
}
share_macro_ties

source flow/scan_stitch.tcl

buffer_ports

# The reset pin's buffer drives the synchronizer and the test multiplexer across band C,
# and as a buf_1 it left that net open to crosstalk (run AE). Left free as a buf_8, it
# was taken out by design repair, and in run AQ the pin's own wire ran 213 um behind
# the specification's buf_2 driver to a repair buffer, at 0.63 of the supply on the
# layout tool's crosstalk estimate after the clock tree. The buffer on the pin's net is
# now a buf_16 and is kept from repair, together with that net.
set reset_pin_net [[[ord::get_db_block] findBTerm dsp_rst_n] getNet]
foreach pin [$reset_pin_net getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] $reset_pin_buffer
        $inst setDoNotTouch 1
        $reset_pin_net setDoNotTouch 1
    }
}
source flow/buffer_trees.tcl

# trees, then slew, capacitance and fanout with repeaters on long wires (on the trees
# only repeaters), then setup with clocks still ideal
proc repair_placement {} {
    build_trees
    estimate_parasitics -placement
    repair_design -cap_margin $::cap_margin -max_wire_length $::max_wire_length
    detailed_placement
    keep_tree_nets
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::setup_margin
    detailed_placement
}
repair_placement

# Legalization and setup repair move registers that global placement left over the
# macro rows. In run N they took the two loads of one reset leaf (u_bin.cycle[7] and
# [8]) into bands A and B, 520 um apart, and the leaf came to 0.41 pF at global route.
# Both trees are therefore built again on the repaired placement, and setup is
# repaired once more, since design repair puts buf_1 repeaters on the long nets that
# the first setup repair made.
repair_placement
report_widest_leaves
check_placement

# timing and area
estimate_parasitics -placement
report_worst_slack -max > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -min > $reports/hold.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $reports/worst_paths.txt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $reports/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

write_db $env(OUT_DIR)/place.odb
write_def $env(OUT_DIR)/place.def
write_verilog $env(OUT_DIR)/place.v

# congestion as the global router sees it
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
