# Reader of laypnr's check_wiring report, sourced by wiring_check.tcl after the finish
# stage has sourced flow/route_reports.tcl
#
# check_wiring -verbose lists every fault, one a line ("Open NET LAYER (X, Y)"; also
# Apart, DeadEnd, Island, Beside, Loop and others), then "[INFO DRT-9905] check_wiring:
# N faults." and a line of its run time. A Loop is a ring in one net's own wire: the net
# stays joined, and the router does not count it as a violation (DRT-9951), so loops are
# counted and pass. Run AU's finished layout has 16 of them. Every other fault fails, and
# so does a report without the count line, with another line, or with a count that
# differs from its lines or from the command's own.

proc check_wiring_report {path count} {
    set lines [report_lines $path "wiring report"]
    set faults {}
    set loops 0
    set total ""
    set number 0
    foreach line $lines {
        incr number
        if {$total eq "" && [regexp {^(\w+) (\S+) (\S+) \([-0-9.]+, [-0-9.]+\)$} $line -> kind net layer]} {
            if {$kind eq "Loop"} {
                incr loops
            } else {
                lappend faults "$kind $net on $layer"
            }
        } elseif {$total eq "" && [regexp {^\[INFO DRT-9905\] check_wiring: (\d+) faults?\.$} $line -> total]} {
            continue
        } elseif {[string match {\[INFO LPN-0001\] check_wiring: wall *} $line]} {
            continue
        } else {
            error "wiring report $path can't be parsed at line $number: $line"
        }
    }
    if {$total eq ""} {
        error "wiring report $path has no fault count"
    }
    if {![string is integer -strict $count] || $count != $total || [llength $faults] + $loops != $total} {
        error "wiring report $path: $total faults in the report, [expr {[llength $faults] + $loops}] listed, the check counted $count"
    }
    if {[llength $faults]} {
        error "wiring faults: [llength $faults] ($path), the first [lindex $faults 0]"
    }
    puts "wiring report $path: $loops loops and no other fault"
}
