# rsc_slice functional mode

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The functional mode holds scan_en low: the scan multiplexers pass D and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.sdc

# The register files have only a typical view, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source constraints/rsc_slice_ports.sdc
