# The 125 MHz stepping: a timing ECO on the routed 120 MHz database. The design's own
# entries (macros, allowances, crossings, scan) are those of signoff/hamadan_fde.toml.
include = ["signoff/hamadan_fde.limits.toml", "signoff/hamadan_fde.power.toml",
           "build/eco125/round_$round/frozen_except.toml"]
design = "designs/hamadan_fde_eco125.json"

# make passes the round and the frozen database (-D round=N -D frozen=DEF); period is
# set to 8.333 only to show that the stepping's own target binds.
[vars]
round = "1"
frozen = "build/finish/final.def"
period = "8.0"

[files]
synth = "build/synth/hamadan_fde.v"
def = "build/eco125/round_$round/eco125.def"
gds = "build/eco125/round_$round/hamadan_fde.gds"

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

# hresetn is released on hclk and timed like the bus; in the functional mode the scan
# ports follow the clock of their chain
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# The platform's Liberty of the 1P gives A_DOUT a capacitance limit of 6.4e-14 pF; the
# kit's views are the same but for that limit (0.064 pF).
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB slave takes NONSEQ and SEQ transfers alike and BUSY as IDLE, which needs only htrans[1]"

[[retimed]]
registers = ["u_dfe.*"]
reason = "synthesis removes u_dfe.g_tap[1].u_tap.sum[0], constant from reset on; eqcheck proves the synthesized canceller equal to the RTL"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement, where the RTL ties scan_out low"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.in_reset", "u_regs.irq"]
reason = "request, acknowledge, clk_dsp reset state and interrupt are levels that pass fde_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_write", "u_bridge.hold_wdata", "u_bridge.hold_rdata"]
reason = "held from before the request rises until the acknowledge has fallen, and loaded only in the handshake"

# resets
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
modes = ["func"]
reason = "asserted and released through u_dsp_reset_sync"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n"]
modes = ["scan_shift"]
reason = "test_mode takes the clk_dsp reset from its pin, which the tester holds high while it shifts"
