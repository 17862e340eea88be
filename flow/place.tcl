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
source flow/buffer_trees.tcl

# The trees' own buffers keep their sizes. Left free, design repair turned 86 leaves
# and nearly every upper buffer of the reset tree into buf_1 behind repeaters of its
# own (run L), and a long leaf behind a buf_1 is the one most open to crosstalk.
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}

# slew, capacitance and fanout, with repeaters on long wires; on the two trees only
# repeaters
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement

# The trees' nets stay as built from here on, so that setup and hold repair cannot turn
# their branches into chains. Repeaters that design repair put on the long branches
# stay free.
foreach net $tree_nets {
    $net setDoNotTouch 1
}

# setup, with clocks still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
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
