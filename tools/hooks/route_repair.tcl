# Routed repair, sourced by flow/route.tcl after detailed routing
#
# laypnr's own repair_routed_timing extracts the routed wires, repairs setup, hold and
# the slew and load limits on them, and routes the changed nets again. OpenROAD has no
# single command for it. The estimate from global routes missed a few long nets by up
# to 0.35 ns (route record F), which this pass takes up.

widen_macro_hold $::routed_hold_margin
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::routed_hold_margin \
    -design_args [list -cap_margin $::cap_margin] \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [list -output_drc $::reports/route_drc.rpt]
