# Wiring check, sourced by flow/finish.tcl: laypnr's check_wiring lists open and
# unrouted nets and wires that end without a connection.

check_wiring > $::reports/wiring.txt
