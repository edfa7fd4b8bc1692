# Setup and hold of a level read flat with its blocks' netlists, one corner a session
source scripts/check_session.tcl

set check check_flat_timing
set corner [setting $check corner]
set work [setting $check work]
set top [setting $check top]
set block [setting $check block]

load_corner $check $corner
set instances [load_netlists $check $top $block [setting $check netlists]]
set parasitics [load_parasitics $check [setting $check top_spef] [setting $check block_spef] $instances]
set sdc [setting $check sdc]
require_file $check $sdc
load_constraints $sdc $parasitics

# Slack
set figures {}
foreach {kind side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    check_fail $check "no $kind path is timed"
  }
  dict set figures $kind [list [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew} \
    -digits 1 > $work/${kind}_$corner.rpt
}
lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
set verdict [expr {$setup_wns < 0 || $hold_wns < 0 ? "FAIL" : "pass"}]
set source [expr {$parasitics ? "parasitics read, clocks propagated" : "no parasitics, ideal clocks"}]
puts [format "%s: %s %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (%s with %d %s netlists, %s)" \
  $check $verdict $corner $setup_wns $setup_tns $hold_wns $hold_tns $top [llength $instances] $block $source]
exit [expr {$verdict eq "FAIL"}]
