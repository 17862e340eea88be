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

# Sign-off of run I still found an SRAM data input 10 fs short of hold at the fast
# corner where the routed repair had read 0.15 ns, so one more round of the routed
# repair pads hold to 0.2 ns, 0.05 ns beyond that gap, and routes the new
# cells.
set routed_hold_margin 0.2
source $env(HOOKS)/route_repair.tcl

report_worst_slack -max > $reports/wns.txt
report_worst_slack -min > $reports/hold.txt
report_checks -path_delay min -group_path_count 10 > $reports/worst_hold.txt

write_db $env(OUT_DIR)/eco.odb
