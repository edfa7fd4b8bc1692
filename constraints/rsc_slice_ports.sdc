# rsc_slice port budgets, both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
# Inputs arrive 550 ps after the mean arrival at the registers. Outputs are valid 300 ps
# after it, which leaves the top 609 ps of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 609 $outputs
set_output_delay {*}$outside -min 0 $outputs
