# Reads the hand-off views of one stepping into the layout tool or the static timer and
# tells what it found. HANDOFF names the folder.

set folder $env(HANDOFF)
if {[info commands read_lef] ne ""} {
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $folder/hamadan_fde.lef
    set master [[ord::get_db] findMaster hamadan_fde]
    if {$master eq "NULL"} {
        error "no hamadan_fde in $folder/hamadan_fde.lef"
    }
    set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    puts [format "lef hamadan_fde: %.1f by %.1f um, %d pins" \
        [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}] [llength [$master getMTerms]]]
}
foreach corner {slow typical fast} {
    set library $folder/hamadan_fde_$corner.lib
    read_liberty $library
    set cell [lindex [get_lib_cells hamadan_fde_$corner/hamadan_fde] 0]
    if {$cell eq ""} {
        error "no cell hamadan_fde in $library"
    }
    puts "liberty $corner: [llength [get_lib_pins hamadan_fde_$corner/hamadan_fde/*]] pins, area [get_property $cell area]"
}
