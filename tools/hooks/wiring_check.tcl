# Wiring check, sourced by flow/finish.tcl: laypnr's check_wiring lists open and
# unrouted nets and wires that end without a connection, and returns their count.

source $::env(HOOKS)/wiring_report.tcl

set wiring_faults [check_wiring -verbose > $::reports/wiring.txt]
check_wiring_report $::reports/wiring.txt $wiring_faults
