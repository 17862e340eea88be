# Hold ECO on the routed database of hamadan_fde

source flow/settings.tcl

read_corner_libraries
read_db $env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set reports $env(OUT_DIR)/reports
file mkdir $reports

# One more round of the routed repair, with the margins of the route stage, takes up
# what routing the last repair's cells left short and routes the new cells.
source $env(HOOKS)/route_repair.tcl

report_worst_slack -max > $reports/wns.txt
report_worst_slack -min > $reports/hold.txt
report_checks -path_delay min -group_path_count 10 > $reports/worst_hold.txt

write_db $env(OUT_DIR)/eco.odb
