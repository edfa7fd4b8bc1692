# rsc_top scan shift mode

# clk
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Shift holds scan_en high, which selects SI at every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/derates.sdc
source constraints/rsc_top_ports.sdc
source constraints/rsc_top_crossings.sdc
