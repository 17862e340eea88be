# A report of the router or of the wiring check, read as the layout stages read it:
#     tclsh scripts/read_route_report.tcl router|wiring REPORT COUNT

source flow/route_reports.tcl
source tools/hooks/wiring_report.tcl

lassign $argv kind path count
switch -- $kind {
    router { check_router_report $path $count }
    wiring { check_wiring_report $path $count }
    default { error "unknown report $kind" }
}
