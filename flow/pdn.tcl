# Power grid of hamadan_fde

source flow/settings.tcl

read_db $env(IN_DB)

# supplies; VDDARRAY! of the SRAMs is on the same supply as their periphery
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under TopMetal1 straps that run north to south and are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4 across the whole macro, VDD! under the
# pin edge and VDDARRAY! over the rest. Metal5 straps east to west cross both, and at a
# 40 um pitch every macro gets at least one VDD strap over its VDD! pins in either
# orientation.
define_pdn_grid -name sram -macro -cells [list $sram_1p $sram_2p] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -starts_with POWER \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(OUT_DIR)/pdn.odb
