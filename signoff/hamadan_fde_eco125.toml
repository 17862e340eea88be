# The 125 MHz stepping: a timing ECO on the routed 120 MHz database
include = ["signoff/hamadan_fde.limits.toml", "signoff/hamadan_fde.power.toml",
           "signoff/hamadan_fde.design.toml", "$rounds/round_$round/frozen_except.toml"]
# make eco125-bench writes the design file: design.json with clk_dsp at 8.0 ns and the
# testbench copy that carries the patches of eco/
design = "build/eco125_bench/design.json"

# make passes the folder of the rounds, the round and the frozen database (-D rounds=DIR
# -D round=N -D frozen=DEF). The period is set to 8.333 only to show that the stepping's
# own target binds.
[vars]
rounds = "build/eco125"
round = "1"
frozen = "build/close/round_3/final.def"
period = "8.0"

[files]
synth = "build/synth/hamadan_fde.v"
def = "$rounds/round_$round/final.def"
gds = "$rounds/round_$round/hamadan_fde.gds"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_eco125.sdc"]
vars = { clk_dsp_period = "$period" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Logic, macro placement and the clock tree stay as in the 120 MHz database. The ECO
# only resizes and adds buffers, and moves the cells that it resized to legal places.
[frozen]
start = "$frozen"
keep = ["logic", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
reason = "the 125 MHz stepping is reached by resizing, buffering and legal moves on the routed 120 MHz database"

# clk_dsp at 125 MHz. Its setup uncertainty stays at the locked 0.25 ns, above 3% of
# 8.0 ns (0.24 ns).
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# samples in and symbols out, as shares of the 8.0 ns period
[[timing.port]]
name = ["s_axis_tvalid", "s_axis_tdata*", "s_axis_tuser*", "m_axis_tready"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["m_axis_tvalid", "m_axis_tdata*", "m_axis_tlast", "m_axis_tuser*", "s_axis_tready"]
modes = ["func"]
output_pct = [0.0, 45.0]
