# Global routing, then repair on its parasitics
source flow/backend.tcl
source flow/loop.tcl
source flow/hold.tcl

load_corners_stage
read_clocked_mode func
set_parasitics

# Routing resources
# The clock runs from M4 up, where the tree's wire estimate (M5) lies.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_ADJUSTMENT)

# Clock wires at double spacing
# The tree builder gives the clock nets a non-default rule. At the end of each round of
# congestion passes that leaves overflow, the router takes the rule off three or so clock nets
# and starts the round again (GRT-0273), which with the top's hundreds of clock nets did not
# end. CLOCK_NDR = no takes the rules off every net beforehand.
if {[env_list CLOCK_NDR] eq "no"} {
  set plain 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "global_route: non-default rules taken off $plain nets"
}

pin_access

# The router stops with an error on any overflow left after its ROUTE_ITERATIONS congestion
# passes, unless ROUTE_OVERFLOW is yes: the overflow then goes to the detailed router and its
# figures into the stage report.
utl::teeStringBegin
set overflow [expr {[env_list ROUTE_OVERFLOW] eq "yes" ? "-allow_congestion" : ""}]
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) {*}$overflow \
  -congestion_report_file $stage_dir/congestion.rpt -verbose
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing
report_stage global_route_before_repair
report_corners global_route_before_repair

# Overflow of the first route, from the router's own summary, into the stage report
proc report_router {route_log args} {
  set report [open $::stage_dir/global_route.rpt a]
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s} $line] || [regexp {GRT-0(096|011|012|018)} $line]} {
      puts $report "router: [string trim $line]"
    }
  }
  foreach line $args {
    puts $report $line
  }
  close $report
}

# Repair
# GLOBAL_ROUTE_REPAIR = no hands the routed guides to the detailed router unrepaired. The
# top's guides of the release run at 0201482 left an overflow of 134,288, and their estimate
# put the slice clock pins at 403.0 to 598.0 ps against 368.9 to 369.9 ps at the tree stage,
# an estimate that rests on the overflowed guides; its repair_design then worked on 70,472
# nets for over 40 minutes without a line of progress.
proc reroute_changes {} {
  global_route -start_incremental
  detailed_placement -max_displacement $::env(DETAIL_DISPLACEMENT)
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
}

# The func constraints hold scan_en low, and repair_design leaves a constant net alone, so
# the enable's tree is repaired with the case analysis lifted, as in the repair stage.
# The extracted wires of the first routed slice broke the 320 ps slew limit on 252 pins that
# this estimate had put under it (worst 406 ps), so the repair keeps SLEW_MARGIN percent.
proc repair_on_guides {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  reroute_changes

  set_loop_margin
  repair_timing -setup -repair_tns $::env(REPAIR_TNS) -setup_margin $::env(SETUP_MARGIN)
  reroute_changes

  repair_hold_with_shift
  reroute_changes
}

set repair_note {}
if {[env_list GLOBAL_ROUTE_REPAIR] eq "no"} {
  set repair_note [list "repair: not run (GLOBAL_ROUTE_REPAIR = no)"]
} else {
  repair_on_guides
}

check_placement -verbose
global_connect

# Antennas
# The ASAP7 technology has no antenna rules, so a violation here means a changed LEF.
set antenna_violations [check_antennas -report_file $stage_dir/antennas.rpt]
if {$antenna_violations} {
  error "global_route: $antenna_violations antenna violations, see $stage_dir/antennas.rpt"
}

report_stage global_route
report_corners global_route
report_loop global_route

report_router $route_log {*}$repair_note

write_stage
