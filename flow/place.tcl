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

source flow/scan_stitch.tcl

buffer_ports

# The reset pin's buffer drives the synchronizer and the test multiplexer across band C,
# and as a buf_1 it left that net open to crosstalk (run AE).
foreach pin [[[[ord::get_db_block] findBTerm dsp_rst_n] getNet] getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] sg13g2_buf_8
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
