# Fill, supplies and the final database of hamadan_fde

source flow/settings.tcl
source flow/route_reports.tcl

read_corner_libraries
read_db $env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $env(OUT_DIR)/reports
file mkdir $reports

filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $env(OUT_DIR)/final.odb
write_def $env(OUT_DIR)/final.def
write_verilog $env(OUT_DIR)/final.v

# Router and wiring checks. A violation or an open net stops the stage, and make then
# deletes the database and the DEF written above.
detailed_route -check_only -output_drc $reports/drc.rpt
check_router_report $reports/drc.rpt [detailed_route_num_drvs]
source $env(HOOKS)/wiring_check.tcl
check_antennas -report_file $reports/antennas.txt

# extracted timing
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_skew > $reports/skew.txt
report_worst_slack -max > $reports/wns.txt
report_tns > $reports/tns.txt
report_worst_slack -min > $reports/hold.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $reports/worst_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} > $reports/worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
