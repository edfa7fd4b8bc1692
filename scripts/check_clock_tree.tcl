# Clock insertion and skew of a level with its tree built, one corner a session
source scripts/check_session.tcl

set check check_clock_tree
set corner [setting $check corner]
set work [setting $check work]
set insertion_limit [setting $check insertion]
set skew_limit [setting $check skew]

# Design and parasitics
load_corner $check $corner
if {[info exists ::env(CHECK_DATABASE)]} {
  set database [setting $check database]
  require_file $check $database
  read_db $database
  set spef [setting $check spef]
  if {$spef eq "estimate"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set origin "[file tail $database], wires estimated from placement"
  } else {
    load_parasitics $check $spef none {}
    set origin "[file tail $database], parasitics read"
  }
} else {
  set top [setting $check top]
  set block [setting $check block]
  set instances [load_netlists $check $top $block [setting $check netlists]]
  set parasitics [load_parasitics $check [setting $check top_spef] [setting $check block_spef] $instances]
  set origin [expr {$block eq "none" ? "$top netlist" : "$top with [llength $instances] $block netlists"}]
  append origin [expr {$parasitics ? ", parasitics read" : ", no parasitics"}]
}
set sdc [setting $check sdc]
require_file $check $sdc
load_constraints $sdc 1

# Insertion and skew are those of the tree itself, so the derates are taken off again.
unset_timing_derate

# Latency of each clock at its registers
set figures {}
set faults {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $name -clock_pins]
  if {![llength $sinks]} {
    continue
  }

  # A register on the clock port's own net means that no tree was built. The port's net
  # carries the port's name in every netlist that the flow writes.
  set port_nets [lmap source [get_property $clock sources] {get_full_name $source}]
  set on_port_net 0
  foreach pin $sinks {
    if {[get_full_name [get_nets -of_objects $pin]] in $port_nets} {
      incr on_port_net
    }
  }
  if {$on_port_net} {
    lappend faults "$on_port_net registers of $name sit on its port net"
  }

  sta::redirect_string_begin
  report_clock_latency -clock $name -digits 1
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise\n.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $report -> earliest latest skew]} {
    check_fail $check "unreadable clock latency report of $name:\n$report"
  }
  set report_file [open $work/clock_latency_${name}_$corner.rpt w]
  puts $report_file $report
  close $report_file
  if {$latest > $insertion_limit} {
    lappend faults "$name insertion $latest ps over $insertion_limit"
  }
  if {$skew > $skew_limit} {
    lappend faults "$name skew $skew ps over $skew_limit"
  }
  lappend figures [format "%s insertion %.1f ps (limit %s), skew %.1f ps (limit %s) over %d registers" \
    $name $latest $insertion_limit $skew $skew_limit [llength $sinks]]
}
if {![llength $figures]} {
  check_fail $check "no clock reaches a register"
}
set verdict [expr {[llength $faults] ? "FAIL" : "pass"}]
foreach fault $faults {
  puts "  $fault"
}
puts "$check: $verdict $corner corner: [join $figures {, }] ($origin)"
exit [expr {$verdict eq "FAIL"}]
