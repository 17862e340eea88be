# Global route, antenna repair and detailed route of hamadan_fde

source flow/settings.tcl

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
global_route -congestion_report_file $reports/congestion.rpt -verbose

# setup and hold on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

# setup, hold, slew and load on extracted wires
source $env(HOOKS)/route_repair.tcl
check_antennas -report_file $reports/antennas.txt

write_db $env(OUT_DIR)/route.odb
