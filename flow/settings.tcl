# Settings of the hamadan_fde layout, by stage

# kit: the flow platform's LEF where it has one, as sign-off reads it, else the kit's. The
# 1P Liberty comes from the kit, because the platform's copy gives A_DOUT a limit of
# 6.4e-14 pF that no wire meets.
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit $pdk_root/ihp-sg13g2/libs.ref
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/$sram_1p.lef \
    $kit/sg13g2_sram/lef/$sram_2p.lef]
set slow_libraries [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib]
set scan_flop sg13g2_sdfrbp_1
set scan_flop_sizes sg13g2_sdfrbp_*
set clock_gate sg13g2_slgcp_1

# Ports, cells and macros are timed at the slow corner alone up to placement.
proc read_timing_libraries {} {
    foreach library $::slow_libraries {
        read_liberty $library
    }
}

# The layout reads the functional constraints with scan_en and test_mode left free.
proc read_constraints {} {
    set ::scan_free 1
    read_sdc constraints/func.sdc
    source $::platform/setRC.tcl
    set_dont_use {
        sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_*
        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    }
}

# floorplan: outline until RTL freeze, core on the site grid
set die_width 2870.0
set die_height 2050.0
set core_left 15.36
set core_bottom 15.12
set macro_halo 10.0
set macro_channel 100.0

# routing: signals stay on Metal1 to Metal5, TopMetal2 is left to the chip
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 40.0

# placement
set place_density 0.72
set scan_chains_dsp 15
