# Synthesis of hamadan_fde: gatesyn tools/synth.tcl LANES OUT_DIR

lassign $argv lanes out_dir
file mkdir $out_dir

set pdk [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count 8

# libraries, slow corner, as the layout and sign-off read them; the cells set the units,
# so the macros come last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_1p.lef
read_lef $pdk/sg13g2_sram/lef/$sram_2p.lef

# Every register is mapped to sg13g2_dfrbp_1, which the floorplan swaps for sg13g2_sdfrbp_1.
# Delay cells are left to hold repair, and latches, three-state and probe cells have no use here.
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names and polarity, so that equivalence and sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of wide registers get gates of their own, but not behind a gate that the RTL placed.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -not_behind_gates

read_rtl -top hamadan_fde -parameter LANES=$lanes [lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates of the RTL stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_memories > $out_dir/memories.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/hamadan_fde.v

# counts for the run record: logic cells leave out buffers and ties
set all 0
set logic 0
set registers 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr all
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} {
        incr logic
    }
    if {[string match sg13g2_dfrbp_* $master]} {
        incr registers
    }
    if {[string match RM_IHPSG13_* $master]} {
        incr macros
    }
}
set report [open $out_dir/counts.txt w]
puts $report "lanes $lanes"
puts $report "cells $all"
puts $report "logic_cells $logic"
puts $report "registers $registers"
puts $report "macros $macros"
close $report
