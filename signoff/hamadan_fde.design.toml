# The block's own sign-off entries, shared by both steppings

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
