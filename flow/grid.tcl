# Power grid
source flow/common.tcl

load_stage
source $::env(GRID_SCRIPT)
check_supplies floorplan

report_stage grid
write_stage
