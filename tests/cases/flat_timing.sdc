# Constraints of flat_timing_top.v: the core clock and budgets as the top's
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk -max 360 [get_ports data_in]
set_input_delay -clock clk -min 50 [get_ports data_in]
set_output_delay -clock clk -max 410 [get_ports data_out*]
set_output_delay -clock clk -min 0 [get_ports data_out*]
source constraints/derates.sdc
