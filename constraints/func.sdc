# Hamadan-FDE functional mode

# clk_dsp, 120 MHz; the timing ECO sets clk_dsp_period to 8.0 before reading this file
if {![info exists clk_dsp_period]} {
    set clk_dsp_period 8.333
}
create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup [expr {ceil(3.0 * $clk_dsp_period) / 100.0}] [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# hclk, 50 MHz AHB fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode. The flow sets scan_free to leave both pins open, so that the
# shift paths get hold repair and scan_en gets a buffer tree before the modes are split.
if {!([info exists scan_free] && $scan_free)} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival, since the front end and the trellis
# decoder are balanced to the same tree point.
source /opt/signoff/sdc.tcl

# samples and symbols
set dsp_edge [at_mean_arrival clk_dsp]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_input_delay {*}$dsp_edge -max [expr {0.40 * $clk_dsp_period}] $stream_inputs
set_input_delay {*}$dsp_edge -min 0.0 $stream_inputs
set_output_delay {*}$dsp_edge -max [expr {0.45 * $clk_dsp_period}] $stream_outputs
set_output_delay {*}$dsp_edge -min 0.0 $stream_outputs

# AHB-Lite; hresetn is released on hclk and is timed like the bus
set hclk_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$hclk_edge -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0.0 $ahb_outputs

# Scan ports of chains 0 to 14 follow clk_dsp and those of chain 15 follow hclk. In this
# mode only the last register of each chain drives its output.
set dsp_scan_inputs {}
set dsp_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend dsp_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend dsp_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dsp_edge -max [expr {0.40 * $clk_dsp_period}] $dsp_scan_inputs
set_input_delay {*}$dsp_edge -min 0.0 $dsp_scan_inputs
set_output_delay {*}$dsp_edge -max [expr {0.40 * $clk_dsp_period}] $dsp_scan_outputs
set_output_delay {*}$dsp_edge -min 0.0 $dsp_scan_outputs
set_input_delay {*}$hclk_edge -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_edge -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -min 0.0 [get_ports {scan_out[15]}]

# dsp_rst_n is asynchronous and, with test_mode low, reaches only the first stage of
# u_dsp_reset_sync, so its delay is bounded like a crossing and its hold is not timed.
# The bound names that flop, because the layout leaves test_mode free and would
# otherwise hold the pin's path through the test multiplexer to every reset pin to 8 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports dsp_rst_n] -to [get_cells {u_dsp_reset_sync.meta*}]
set_false_path -hold -from [get_ports dsp_rst_n]

# The register bridge holds address and data stable while its request and acknowledge
# pass two-flop synchronizers, so each crossing is bounded to one 125 MHz period and its
# hold is not timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]

# The same bound for the acknowledge, the read data, the reset state and the interrupt
# on their way into hclk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
