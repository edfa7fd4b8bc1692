# Timing-driven global placement
source flow/common.tcl

load_stage
read_mode func
set_parasitics
source flow/port_registers.tcl

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
set primary [lindex $::env(SYNTH_FLAVOURS) 0]
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_$primary -buffer_name scan_en_buffer

global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_stage global_place
write_stage
