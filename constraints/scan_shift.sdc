# Hamadan-FDE scan shift at 25 MHz

# clocks, each on its own port
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.20 [get_clocks {clk_dsp hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: every register takes its scan input, every clock gate is open through its test
# enable, the clk_dsp reset comes straight from its pin and the macros are disabled.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester drives and samples every pin at 40% of the period. Chains 0 to 14 and the
# dsp_rst_n pin go with clk_dsp, chain 15 and the AHB pins with hclk.
set dsp_edge [at_mean_arrival clk_dsp]
set hclk_edge [at_mean_arrival hclk]
set dsp_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser m_axis_tready dsp_rst_n}]
set dsp_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set hclk_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[15]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[15]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend dsp_inputs [get_ports "scan_in\[$chain\]"]
    lappend dsp_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dsp_edge -max 16.0 $dsp_inputs
set_input_delay {*}$dsp_edge -min 0.0 $dsp_inputs
set_output_delay {*}$dsp_edge -max 16.0 $dsp_outputs
set_output_delay {*}$dsp_edge -min 0.0 $dsp_outputs
set_input_delay {*}$hclk_edge -max 16.0 $hclk_inputs
set_input_delay {*}$hclk_edge -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_edge -max 16.0 $hclk_outputs
set_output_delay {*}$hclk_edge -min 0.0 $hclk_outputs

# No chain crosses between the clocks, so only the functional crossings of the register
# bridge join them, and in shift their capture is blocked by the scan enable. They keep
# the functional mode's bound, with their hold untimed as there.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
