# Global route, antenna repair and detailed route of hamadan_fde

source flow/settings.tcl
source flow/route_reports.tcl

read_corner_libraries
read_db $env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set reports $env(OUT_DIR)/reports
file mkdir $reports

# Metal2 carries the pin access of every cell and of the SRAMs, and crowding it slows
# detailed routing, so global routing keeps part of it back. At 0.3 and more the
# channel of rows 2 and 3 went over its adjusted capacity on hundreds of edges.
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The reset's branches above the leaves run up to a millimetre beside busy wires, and
# the layout tool's crosstalk estimate found them open to a swing of 0.7 to 0.8 of the
# supply. They get twice the spacing. The leaves are grouped within 150 um.
source flow/buffer_trees.tcl
create_ndr -name reset_spacing -spacing *2
set branches [branch_nets dsp_reset_tree]
foreach net $branches {
    assign_ndr -ndr reset_spacing -net [$net getName]
}
puts "reset branches with double spacing: [llength $branches]"

# Double spacing alone left repair repeaters of buf_4 and buf_1 on branches of 238 to
# 632 um at 0.62 to 0.64 of the supply (run AQ). On run AQ's routed wires, a buf_16 on
# a branch of 502 um and a buf_8 on one of 238 um ended their warnings, so every
# repeater on a branch is made at least a buf_8 before the branches are routed.
strengthen_branch_repeaters dsp_reset_tree
detailed_placement
global_route -congestion_report_file $reports/congestion.rpt -verbose

# setup and hold on the global routes, in rounds
source $env(HOOKS)/global_route_repair.tcl

# Aiming at 8.0 ns took run AF to 63.6% of the core outside the macros, over the
# floorplan's 63%, so paths with slack beyond the margin are to give it back as area.
# On runs AJ and AK this gave nothing back (route record AK).
global_route -start_incremental
repair_timing -recover_power $area_recovery -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_wns.txt
report_tns > $reports/global_tns.txt
report_worst_slack -min > $reports/global_hold.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $reports/global_paths.txt
write_db $env(OUT_DIR)/global_route.odb

# Detailed routing starts only on timing that is nearly met.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $route_setup_floor} {
    error "setup slack [format %.3f $setup_slack] ns at global route"
}

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_router_report $reports/route_drc.rpt [detailed_route_num_drvs]

# setup, hold, slew and load on extracted wires
source $env(HOOKS)/route_repair.tcl
check_antennas -report_file $reports/antennas.txt

write_db $env(OUT_DIR)/route.odb
