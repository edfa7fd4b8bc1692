# rsc_top functional mode

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# The functional mode holds scan_en low: the scan multiplexers pass D and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.sdc
source constraints/rsc_top_ports.sdc
source constraints/rsc_top_crossings.sdc
