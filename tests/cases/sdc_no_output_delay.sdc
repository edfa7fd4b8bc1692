# Inputs constrained, outputs left without a delay
create_clock -name clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 550 [all_inputs -no_clocks]
