# Slew, capacitance and fanout repair, then setup repair with ideal clocks
source flow/common.tcl
source flow/loop.tcl

load_stage
read_mode func
set_loop_margin
set_parasitics
estimate_parasitics -placement

repair_signal_nets

repair_timing -setup -repair_tns $::env(REPAIR_TNS)
global_connect

report_stage repair
report_loop repair
write_stage
