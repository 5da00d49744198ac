# Functional mode with 1.0 ns more setup uncertainty on the core clock, so
# that setup slack is negative
source constraints/mso_flat.func.sdc
set_clock_uncertainty -setup 1.25 [get_clocks core_clk]
