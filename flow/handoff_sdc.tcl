# Hand-off constraints of one hamadan_fde mode, with every budget written as a number

source flow/settings.tcl

read_timing_libraries
read_db $env(IN_DB)

# Before the tree is built, the port budgets count from the clock's own edge, so the
# constraints as read hold plain numbers and no reference pin inside the block.
if {[info exists env(CLK_DSP_PERIOD)] && $env(CLK_DSP_PERIOD) ne ""} {
    set clk_dsp_period $env(CLK_DSP_PERIOD)
}
foreach sdc $env(SDC) {
    read_sdc $sdc
}
write_sdc -digits 4 $env(OUT)

# The reasons of the exceptions stand in the project's constraints, which write_sdc drops.
set handle [open $env(OUT)]
set text [read $handle]
close $handle
set handle [open $env(OUT) w]
puts $handle "# Hamadan-FDE, from [join $env(SDC) {, }]: the reasons of the exceptions stand there"
puts -nonewline $handle $text
close $handle
