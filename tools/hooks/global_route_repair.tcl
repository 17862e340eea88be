# Repair on the global routes, sourced by flow/route.tcl
#
# The incremental route after a repair detours some of the nets that the repair
# changed, so the repair runs again on the new routes. laypnr's begin_trial and
# end_trial take back a round that leaves setup worse than the round before. In run AF
# the rounds read -2.20, -1.96, -0.64 and then -1.31 ns.

estimate_parasitics -global_routing
set best_slack [sta::worst_slack -max]
puts [format "global route: setup %.3f ns before repair" $best_slack]
for {set round 1} {$round <= $::global_repair_rounds} {incr round} {
    begin_trial
    global_route -start_incremental
    repair_design -cap_margin $::cap_margin
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set slack [sta::worst_slack -max]
    if {$round == 1 || $slack > $best_slack} {
        end_trial -keep
        puts [format "global route round %d: setup %.3f ns, kept" $round $slack]
        set best_slack $slack
    } else {
        end_trial -undo
        puts [format "global route round %d: setup %.3f ns, taken back" $round $slack]
        break
    }
    if {$slack >= 0} {
        break
    }
}
