# Slew, capacitance and fanout repair, then setup repair with ideal clocks
source flow/common.tcl
source flow/loop.tcl

load_stage
read_mode func
set_loop_margin
set_parasitics
estimate_parasitics -placement

# The func constraints hold scan_en low, and repair_design leaves a constant net alone. Its
# tree is built with the case analysis lifted, because shift mode switches it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns $::env(REPAIR_TNS)
global_connect

report_stage repair
report_loop repair
write_stage
