# Timing of a routed hamadan_fde database on sign-off's parasitics or the flow's own

source flow/settings.tcl

set reports $env(OUT_DIR)
file mkdir $reports
source flow/signoff_session.tcl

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
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format summary -digits 4 > $reports/setup_slow_failing.txt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format summary -digits 4 > $reports/hold_${corner}_failing.txt
}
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
