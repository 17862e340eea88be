# Hamadan-FDE functional mode at 125 MHz, read after constraints/func.sdc

# The specification's limits hold clk_dsp's setup uncertainty to at least 0.25 ns, which
# is 3% of the 120 MHz period. At 8.0 ns, 3% would be 0.24 ns, so 0.25 ns stays.
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
