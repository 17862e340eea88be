# ECO on the routed database of hamadan_fde: shared ties back to their pins, then one
# more round of the routed repair

source flow/settings.tcl
source flow/route_reports.tcl

read_corner_libraries
read_db $env(IN_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set reports $env(OUT_DIR)/reports
file mkdir $reports

# Shared SRAM ties
#
# The tie that a group of tied SRAM inputs keeps (flow/place.tcl) stays where global
# placement had put the tie of one of its pins, and 368 of run AS's 437 shared tie nets
# came out over 100 um long: the tie of eight of u_wmem1's BIST inputs stood 456 um
# below them, across rows 2 and 3, and its 1,371 um of wire put their slew at the fast
# corner 0.0045 ns over the SRAM's limit of 0.38 ns on sign-off's check of this routed
# design. A tie whose net runs over tie_return_wire goes to the middle of its pins and
# legalization gives it the nearest free site, with every other cell held in place, and
# the router lays those nets anew. The rows beside the pin edges are full, so in run AU
# the nearest free site lay up to 201 um away, and the longest shared tie net came to
# 249 um.
proc return_ties {} {
    set block [ord::get_db_block]
    set limit [expr {round($::tie_return_wire * [$block getDbUnitsPerMicron])}]
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst getFirstOutput] getNet]
        set wire [$net getWire]
        if {![$net isDoNotTouch] || $wire eq "NULL" || [$wire getLength] <= $limit} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lassign [$pin getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        set master [$inst getMaster]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
        $inst setLocation $x $y
        odb::dbWire_destroy $wire
        lappend ties $inst
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $ties $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "shared ties: [llength $ties] nets over $::tie_return_wire um, their ties returned to their pins"
}

global_route -start_incremental
return_ties
global_route -end_incremental
detailed_route -output_drc $reports/tie_route_drc.rpt -verbose 1
check_router_report $reports/tie_route_drc.rpt [detailed_route_num_drvs]

# One more round of the routed repair, with the margins of the route stage, takes up
# what routing the last repair's cells left short and routes the new cells.
source $env(HOOKS)/route_repair.tcl

report_worst_slack -max > $reports/wns.txt
report_worst_slack -min > $reports/hold.txt
report_checks -path_delay min -group_path_count 10 > $reports/worst_hold.txt

write_db $env(OUT_DIR)/eco.odb
