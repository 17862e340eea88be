# Timing of a routed hamadan_fde database on sign-off's parasitics or the flow's own

source flow/settings.tcl

read_corner_libraries
read_db $env(IN_DB)
set reports $env(OUT_DIR)
file mkdir $reports

# Sign-off writes one SPEF a corner, named after the kit's corners. Without SPEF_DIR the
# routed wires are extracted with the flow's own rules, as flow/finish.tcl does.
set spef_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
proc read_parasitics {} {
    if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
        dict for {corner name} $::spef_corners {
            read_spef -corner $corner $::env(SPEF_DIR)/$name.spef
        }
    } else {
        extract_parasitics -for_timing -ext_model_file $::extraction_rules
    }
}
read_parasitics

# The constraints of the functional mode as sign-off reads them, with the scan pins held
# by case analysis. The 125 MHz stepping passes CLK_DSP_PERIOD=8.0.
if {[info exists env(CLK_DSP_PERIOD)] && $env(CLK_DSP_PERIOD) ne ""} {
    set clk_dsp_period $env(CLK_DSP_PERIOD)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# The port loads of the SDC come after the first reading of the parasitics, and the timer
# keeps the nets it reduced for the port budgets, so the parasitics are read again.
read_parasitics

# summary by corner
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
    foreach side {max min} {
        set slack [sta::worst_slack -$side -scene $corner]
        set total [sta::total_negative_slack -$side -scene $corner]
        puts $summary [format "%s %s wns %.4f tns %.4f" $corner $side $slack $total]
    }
}
foreach clock {clk_dsp hclk} {
    puts $summary "$clock budgets from [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
close $summary

# worst endpoints, late at the slow corner and early at both
report_checks -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
    -format end -digits 4 > $reports/setup_slow_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 5000 -endpoint_path_count 1 \
    -format end -digits 4 > $reports/hold_fast_ends.txt
report_checks -path_delay min -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
    -format end -digits 4 > $reports/hold_slow_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 4 > $reports/setup_slow_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
    -digits 4 > $reports/hold_fast_paths.txt
report_check_types -max_capacitance -max_slew -max_fanout -violators -digits 4 > $reports/electrical.txt

# Loads named in LOAD_PINS, one driver pin a line, at the slow corner
if {[info exists env(LOAD_PINS)] && $env(LOAD_PINS) ne ""} {
    set loads [open $reports/loads.txt w]
    set source [open $env(LOAD_PINS)]
    foreach pin_name [split [string trim [read $source]] \n] {
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        with_output_to_variable text {report_net -scene slow -digits 4 [get_full_name $net]}
        if {![regexp {Total capacitance:\s*([-0-9.eE+]+)} $text -> total]} {
            error "no capacitance for $pin_name"
        }
        puts $loads "$pin_name [get_full_name $net] $total"
    }
    close $source
    close $loads
}
