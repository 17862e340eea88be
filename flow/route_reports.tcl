# Readers of the router's violation report, sourced by the stages that route

proc report_lines {path kind} {
    if {[catch {open $path} channel]} {
        error "$kind $path can't be read: $channel"
    }
    set lines [split [read -nonewline $channel] \n]
    close $channel
    return $lines
}

# The report holds one entry for each violation: a "violation type:" line and indented
# lines under it, the last of which gives its box and layer. A clean route leaves the
# file empty, so a report that is missing, cut short or out of step with the router's
# own count fails as well as one that lists a violation.
proc check_router_report {path count} {
    set lines [report_lines $path "router report"]
    set violations {}
    set unboxed 0
    set number 0
    foreach line $lines {
        incr number
        if {!$unboxed && [regexp {^violation type: (.+)$} $line -> type]} {
            lappend violations $type
            set unboxed 1
        } elseif {$unboxed && [regexp {^\s+bbox = .* on Layer (\S+)$} $line -> layer]} {
            lset violations end "[lindex $violations end] on $layer"
            set unboxed 0
        } elseif {!$unboxed || ![regexp {^\s+\S} $line]} {
            error "router report $path can't be parsed at line $number: $line"
        }
    }
    if {$unboxed} {
        error "router report $path ends inside an entry"
    }
    if {![string is integer -strict $count]} {
        error "router report $path: the router gave no count of violations ($count)"
    }
    set listed [llength $violations]
    if {$listed || $count} {
        set first [expr {$listed ? ", the first [lindex $violations 0]" : ""}]
        error "router violations: $count ($listed listed in $path)$first"
    }
    puts "router report $path: no violations"
}
