# rsc_top port budgets, both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The slices' timing views carry no transition limit on their pins, so the cells' own limit
# is set on the whole design. Without it the broadcast into the slices is left unbuffered.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Parser side
set_input_delay {*}$core -max 360 [get_ports {pd0_valid pd0_data[*] pd1_valid pd1_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pd0_valid pd0_data[*] pd1_valid pd1_data[*]}]
set_output_delay {*}$core -max 410 [get_ports {pd0_ready pd1_ready}]
set_output_delay {*}$core -min 0 [get_ports {pd0_ready pd1_ready}]

# Descriptor writer side
set_input_delay {*}$core -max 360 [get_ports {cd0_ready cd1_ready}]
set_input_delay {*}$core -min 0 [get_ports {cd0_ready cd1_ready}]
set_output_delay {*}$core -max 410 [get_ports {cd0_valid cd0_data[*] cd1_valid cd1_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cd0_valid cd0_data[*] cd1_valid cd1_data[*]}]

# Register port
set_input_delay {*}$register -max 2000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register -max 2000 [get_ports {csr_rdata[*] csr_ack}]
set_output_delay {*}$register -min 0 [get_ports {csr_rdata[*] csr_ack}]

# Scan
# Scan data moves only in the shift mode, at 5 ns. The functional mode only bounds the scan
# ports: the inputs have 50 ps outside, because a slice wants its scan inputs 400 ps after
# its clock and the top's wires to the southern slices take about 300 ps, and the outputs,
# which come from the southern slices across the whole top, have 300 ps outside.
# Each port counts against the clock of its chain: the register clock's flops form the last
# chain, because scan stitching gives the clock domains the free scan ports in the order of
# their names.
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < 67} {incr index} {
  lappend core_scan_in "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}
set_input_delay {*}$core -max 50 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 50 [get_ports {scan_in[67]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$register -max 300 [get_ports {scan_out[67]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[67]}]

# Resets
# Both resets are asynchronous and enter only the first stages of their synchronizers, so
# they are bounded to one core cycle and have no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
