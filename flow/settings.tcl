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
set fast_libraries [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_1p}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${sram_2p}_fast_1p32V_m55C.lib]
set scan_flop sg13g2_sdfrbp_1
set scan_flop_sizes sg13g2_sdfrbp_*
set clock_gate sg13g2_slgcp_1

# Ports, cells and macros are timed at the slow corner alone up to placement.
proc read_timing_libraries {} {
    foreach library $::slow_libraries {
        read_liberty $library
    }
}

# From the clock tree on, setup is repaired at the slow corner and hold at both.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach library $::slow_libraries {
        read_liberty -corner slow $library
    }
    foreach library $::fast_libraries {
        read_liberty -corner fast $library
    }
}

# The layout reads the functional constraints with scan_en and test_mode left free, and
# at the 125 MHz stepping's period, so that the 120 MHz database carries the margin that
# the stepping's ECO needs (specification, section Floorplan). Timing on sign-off's
# parasitics passes its own period.
set layout_clk_dsp_period 8.0

proc read_constraints {{period ""}} {
    set ::scan_free 1
    set ::clk_dsp_period [expr {$period eq "" ? $::layout_clk_dsp_period : $period}]
    read_sdc constraints/func.sdc
    if {$::clk_dsp_period < 8.333} {
        read_sdc constraints/func_eco125.sdc
    }
    source $::platform/setRC.tcl

    # The platform gives each cut a tenth of the resistance that the kit's technology LEF
    # and sign-off's extraction give it, which read a long clock trunk leg with a hundred
    # cuts 0.26 ns early, so the cuts take the LEF's values (ohms).
    foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
        set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    }
    set_max_transition $::max_transition [current_design]
    set_dont_use {
        sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_*
        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    }
}

# floorplan: the outline of the RTL freeze, core on the site grid, band C takes the rest
set die_width 2913.0
set die_height 2081.0
set core_left 15.36
set core_bottom 15.12
set macro_halo 10.0
set macro_channel 100.0
set band_a 455.0
set back_to_back 392.0
set band_b 455.0

# datapath regions
set datapath_density 0.65
set bin_spine_width 150.0
set bin_sum_height 140.0
set lane_centre 1100.0
set datapath_regions {u_bin_branch0 u_bin_branch1 u_bin_sum u_est_reference}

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
# At 0.72 the placement of run AF left 9.5% of the die over what detailed routing can
# fill, and its routes detoured by up to 2.8 ns at 8.0 ns; 0.66 left 5.5%.
set place_density 0.66
set tie_share_fanout 8
set tie_share_span 40.0
set tie_return_wire 100.0
set scan_chains_dsp 15

# A buf_1 slews about 6.2 ns/pF at the slow corner, and a signal wire adds 0.173 fF/um.
# Run L's worst buf_1 load grew 2.2 times from placement (about 135 fF for its pins
# 761 um apart across row 4) to sign-off (300.9 fF). A wire of 650 um is 112 fF at
# placement and about 250 fF at 2.2 times, which leaves room for eight loads under
# 270 fF, and a buf_1 drives it with those loads in about 1.0 ns. Placement repair
# holds every net to both, and every later repair to the transition limit, since the
# clock tree's setup repair had put a buf_1 on 0.33 pF in run N.
set max_transition 1.0
set max_wire_length 650

# buffer trees of scan_en and the clk_dsp reset: groups of 8 at the Liberty fanout
# limit, small buffers at the leaves and larger ones where the wires grow longer
set tree_fanout 8
set tree_leaf_span 150.0
set tree_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the reset's pin buffer, and the repeaters on the reset tree's branches: a buf_8, or a
# buf_16 on a branch longer than reset_long_branch (flow/route.tcl)
set reset_pin_buffer sg13g2_buf_16
set reset_branch_repeater sg13g2_buf_8
set reset_long_repeater sg13g2_buf_16
set reset_long_branch 300.0

# clock trunk: buffers at the root, the band nodes and the taps, gates that move to
# the root, and the sinks of one band below a tap
set clock_trunk_buffer sg13g2_buf_16
set clock_root_offset 10.0
set clock_trunk_gate_size 64
set clock_tap_size 512
set clock_early_registers {u_dsp_reset_sync.*}

# clock balance: buffers in front of the taps that end early, about 110 ps each at the
# slow corner, and the lead of the SRAM clock pins and the reset synchronizer
set clock_delay_buffer sg13g2_buf_2
set clock_delay_step 0.11
set clock_macro_lead 0.30

# clock tree: leaves of 8 at the Liberty fanout limit, and a skew aim that leaves
# room for routing under the specification's 0.6 ns. With buf_16 on its list, the tree
# builder made 565 of its cells buf_16 (84,400 um2 of tree cells in run AQ). Without it,
# and with a clock slew limit of 0.25 ns at the registers (an aim of 167 ps in place of
# the libraries' 84 ps), buf_2 and buf_4 took their place: 69,400 um2 in run AS, with
# the latest register 0.05 ns later. buf_4 and buf_8 alone put it 0.37 ns later, and
# buf_2 at the leaves 0.50 ns later (trials on run AK's placement, route record AS).
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_subtree_root_buffer sg13g2_buf_8
set clock_sink_slew 0.25
set clock_leaf_size 8
set clock_leaf_diameter 60
set clock_buffer_distance 600
set clock_max_skew 0.25
set clock_trunk_layers Metal4-Metal5

# Sign-off's extraction read the routed design of run F 0.27 ns slower on the worst
# setup path than the flow's own, and six loads 6% heavier (route record F), so every
# repair aims at 0.3 ns of setup slack and keeps 10% of each capacitance limit in hand.
set setup_margin 0.3
set cap_margin 10

# The SRAM inputs want up to 1.05 ns of hold at the slow corner and 0.40 ns at the fast
# one. A margin of 0.1 ns covers the step from estimated to extracted wires there.
set hold_margin 0.1

# Sign-off's extraction read one scan path's hold 0.11 ns worse at the fast corner than
# the routed repair's own (run H), so the repairs on routed wires keep 0.12 ns. A
# shift path (Q straight into SCD) meets hold by 0.15 to 0.20 ns at the fast corner
# with no cell at all, and a wider margin pads nearly every one of them. The SRAM
# inputs alone keep 0.2 ns, with which run L passed sign-off there after run I had
# missed by 10 fs at 0.15 ns.
set routed_hold_margin 0.12
set macro_hold_margin 0.2

# The wider margin of the SRAM inputs is extra hold uncertainty at the SRAM clock pins
# in the layout's own session, on top of the constraints' 0.05 ns.
proc widen_macro_hold {margin} {
    set pins [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
    set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin - $margin}] $pins
}

# global route
set route_adjustments {Metal2 0.2}

# Repair rounds on the global routes, each taken back if it leaves setup worse, and
# the share of paths with slack that then give area back
set global_repair_rounds 4
set area_recovery 100

# Detailed routing starts only within 1 ns of setup at global route. Runs O, U and W read
# -0.75, -0.10 and -0.55 ns there and ended at +0.34, +0.27 and +0.32 ns after the routed
# repair, while the runs that missed by 1.5 ns and more (J, M, Q, V) had no such reach.
set route_setup_floor -1.0

# extraction, as sign-off does it
set extraction_rules $platform/rcx_patterns.rules

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# finish: decap cells break the Metal1 spacing rule M1.b, so rows get plain fill alone
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
