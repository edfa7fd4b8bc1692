# Well taps
source flow/common.tcl

load_stage
set primary [lindex $::env(SYNTH_FLAVOURS) 0]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary -endcap_master TAPCELL_ASAP7_75t_$primary
global_connect
check_supplies floorplan

report_stage taps
write_stage
