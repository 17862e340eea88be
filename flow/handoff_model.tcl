# Liberty timing model of a routed hamadan_fde at one corner, in a session of its own

source flow/settings.tcl

# With several corners loaded, the fast view would take the slow corner's
# clock-to-output, so each corner is written alone.
set corner $env(CORNER)
set typical_libraries [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_1p}_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_2p}_typ_1p20V_25C.lib]
foreach library [set ${corner}_libraries] {
    read_liberty $library
}
read_db $env(IN_DB)
read_spef $env(SPEF)

# The model's constraints have no driving cells, so that the inputs' arcs start from the
# block's own pins.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

write_timing_model -library_name hamadan_fde_$corner -cell_name hamadan_fde $env(OUT)
