# Timer session on a routed hamadan_fde database, sourced by the scripts that time or
# repair on sign-off's parasitics

read_corner_libraries
read_db $env(IN_DB)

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

# The 125 MHz stepping and the closure pass CLK_DSP_PERIOD=8.0; sign-off's 8.333 ns
# holds without it.
set session_period 8.333
if {[info exists env(CLK_DSP_PERIOD)] && $env(CLK_DSP_PERIOD) ne ""} {
    set session_period $env(CLK_DSP_PERIOD)
}
set ::clock_tree_built 1
read_constraints $session_period

# The 125 MHz stepping adds its own constraints after the functional ones.
if {[info exists env(EXTRA_SDC)] && $env(EXTRA_SDC) ne ""} {
    read_sdc $env(EXTRA_SDC)
}

# The layout's constraints leave the scan pins free. Sign-off's functional mode holds
# them, and so does this session, so that its paths are the ones sign-off times.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# The port loads of the SDC come after the first reading of the parasitics, and the timer
# keeps the nets it reduced for the port budgets, so the parasitics are read again.
read_parasitics
