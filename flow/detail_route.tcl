# Detailed routing
source flow/backend.tcl

load_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# DETAIL_ITERATIONS bounds the router's optimization passes (its own default is 64).
detailed_route -output_drc $stage_dir/drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $::env(DETAIL_ITERATIONS)

set markers [check_routed detail_route]

report_stage detail_route
set report [open $stage_dir/detail_route.rpt a]
foreach channel [list stdout $report] {
  puts $channel "router violations: $markers"
}
close $report
write_stage
