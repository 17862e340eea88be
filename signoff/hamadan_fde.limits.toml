# Hamadan-FDE limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 105,000 cells
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings: one clk_dsp period of the 125 MHz stepping
max_delay_ns = 8.0

# clocks, functional
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# samples in, symbols out
[[timing.port]]
name = ["s_axis_tvalid", "s_axis_tdata*", "s_axis_tuser*", "m_axis_tready"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["m_axis_tvalid", "m_axis_tdata*", "m_axis_tlast", "m_axis_tuser*", "s_axis_tready"]
modes = ["func"]
output_pct = [0.0, 45.0]

# AHB-Lite
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
output_ns = [0.0, 10.0]

# tester ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# throughput: worst block from window completion to its last symbol
[[goal]]
figure = "bench_block_cycles"
max = 8560

# outline at RTL freeze: 62% utilization outside the macros, 1.4:1 (2,913 by 2,081 um)
[[goal]]
figure = "die_area_um2"
max = 6062000
