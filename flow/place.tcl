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

global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl

buffer_ports

# slew, capacitance and fanout, scan_en and the resets included
estimate_parasitics -placement
repair_design
detailed_placement

# setup, with clocks still ideal
estimate_parasitics -placement
repair_timing -setup
detailed_placement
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
