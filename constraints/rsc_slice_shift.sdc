# rsc_slice scan shift mode

# clk
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift holds scan_en high, which selects SI at every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/derates.sdc

# The register files have only a typical view, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source constraints/rsc_slice_ports.sdc
